module rcw_read_sched #(
  parameter int NUM_BINS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        dop_req_valid,
  output logic        dop_req_ready,
  input  logic [6:0]  dop_req_bin,
  input  logic        dop_req_release,

  input  logic        open_valid_next,
  input  logic        open_buffer,
  input  logic [1:0]  landed,
  output logic        release_accept,
  output logic        release_issued,
  output logic        release_active,
  output logic        release_buffer,
  output logic [3:0]  release_chirp,
  output logic        error_bin,

  output logic        lookup_buffer,
  output logic [6:0]  lookup_bin,
  input  logic [3:0]  lookup_width,
  input  logic [12:0] lookup_offset,

  output logic        rd_valid,
  output logic [1:0]  rd_bank,
  output logic [9:0]  rd_addr,
  output logic [5:0]  rd_offset,
  output logic [3:0]  rd_width,
  output logic        rd_two_words,

  input  logic        credit_return,
  output logic        zero_valid
);

  localparam int RD_LATENCY = 7;
  localparam int CREDITS = 6;

  typedef struct packed {
    logic [6:0] bin;
    logic       buffer;
    logic       last;
    logic       zero;
  } request_t;

  // request queue, entry 0 is issuing
  request_t   entry [2];
  logic [1:0] entry_valid;
  logic [3:0] chirp;
  logic       accept;
  logic       issue;
  logic       pop;
  request_t   incoming;

  assign accept = dop_req_valid & dop_req_ready;
  assign pop = issue & chirp == 4'd15;

  assign incoming.bin = dop_req_bin;
  assign incoming.buffer = open_buffer;
  assign incoming.last = dop_req_release;
  assign incoming.zero = {1'b0, dop_req_bin} >= 8'(NUM_BINS);

  logic [1:0] valid_after_pop;
  logic [1:0] valid_next;

  assign valid_after_pop = pop ? {1'b0, entry_valid[1]} : entry_valid;
  assign valid_next = accept ? {valid_after_pop[0], 1'b1} : valid_after_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      chirp <= '0;
      dop_req_ready <= 1'b0;
      error_bin <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (issue) begin
        chirp <= chirp + 4'd1;
      end
      dop_req_ready <= run & open_valid_next & !valid_next[1];
      error_bin <= accept & incoming.zero;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (accept && !valid_after_pop[0]) begin
      entry[0] <= incoming;
    end
    if (accept && valid_after_pop[0]) begin
      entry[1] <= incoming;
    end
  end

  assign release_accept = accept & dop_req_release;

  // release progress seen by the writer
  assign release_issued = issue & entry[0].last & chirp == 4'd0;
  assign release_active = entry_valid[0] & entry[0].last & chirp != 4'd0;
  assign release_buffer = entry[0].buffer;
  assign release_chirp = chirp;

  // credits for response buffer entries
  logic [2:0] credits;
  logic       slot_taken;
  logic       data_ready;

  assign data_ready = entry[0].zero | chirp != 4'd15 | landed[entry[0].buffer];
  assign issue = entry_valid[0] & credits != 3'd0 & !slot_taken & data_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
      slot_taken <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(issue) + 3'(credit_return);
      slot_taken <= issue;
      rd_valid <= issue & !entry[0].zero;
    end
  end

  // offset lookup and command register
  logic [6:0] word;
  logic [7:0] block_end;

  assign lookup_buffer = entry[0].buffer;
  assign lookup_bin = entry[0].bin;
  assign block_end = {2'b00, lookup_offset[5:0]} + {1'b0, lookup_width, 3'b100};

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_bank <= chirp[1:0];
      rd_addr[9:7] <= {entry[0].buffer, chirp[3:2]};
    end
    if (issue && chirp == 4'd0) begin
      word <= lookup_offset[12:6];
      rd_offset <= lookup_offset[5:0];
      rd_width <= lookup_width;
      rd_two_words <= block_end > 8'd64;
    end
  end

  assign rd_addr[6:0] = word;

  // zero responses for bins out of range, aligned with rsp_valid
  logic [RD_LATENCY:0] zero_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_delay <= '0;
    end else begin
      zero_delay <= {zero_delay[RD_LATENCY - 1:0], issue & entry[0].zero};
    end
  end

  assign zero_valid = zero_delay[RD_LATENCY];

  credit_range: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 3'(CREDITS));

  commands_apart: assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |=> !rd_valid);

  queue_order: assert property (@(posedge clk) disable iff (!rst_n)
    entry_valid[1] |-> entry_valid[0]);

endmodule
