module rcw_write_fifo #(
  parameter int WIDTH = 77,
  parameter int DEPTH = 40,
  parameter int THRESHOLD = 26
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             head_taken,
  output logic             almost_full
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     pop;

  // entries
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    rcw_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign storage[i] = entry;
  end

  // pointers and count
  // the count covers the entries only, the head register is one word beyond it
  assign pop = (count != '0) & (~head_valid | head_taken);
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      almost_full <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      almost_full <= (count_next >= COUNT_WIDTH'(THRESHOLD));
      head_valid <= (count != '0) | (head_valid & ~head_taken);
    end
  end

  // head register
  logic head_clk;

  rcw_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (pop),
    .test_enable (test_scan_en),
    .gated_clk   (head_clk)
  );

  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest = oldest | (storage[i] & {WIDTH{read_pointer == POINTER_WIDTH'(i)}});
    end
  end

  always_ff @(posedge head_clk) begin
    head_entry <= oldest;
  end

  never_full_push: assert property (@(posedge clk_core) disable iff (!rst_n)
    push |-> (count < COUNT_WIDTH'(DEPTH)));

endmodule
