module rcw_extractor (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic             fetch_valid,
  input  logic [1:0]       fetch_bank,
  input  logic [5:0]       fetch_offset,
  input  logic [3:0]       fetch_width,
  input  logic [3:0][63:0] captured,
  output logic             extract_valid,
  output logic [99:0]      extract_block,
  output logic [12:4]      extract_select
);

  // first word held while the second is captured
  logic        held_valid;
  logic [1:0]  held_bank;
  logic [5:0]  held_offset;
  logic [3:0]  held_width;
  logic [63:0] held_word;
  logic        held_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    held_bank <= fetch_bank;
    held_offset <= fetch_offset;
    held_width <= fetch_width;
  end

  rcw_clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (fetch_valid),
    .test_enable (test_scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= captured[fetch_bank];
  end

  // join and realign
  // for a one-word block the upper half is stale, and the expander never looks at it
  logic [127:0] joined;
  logic [99:0]  aligned;
  logic [12:4]  width_select;

  assign joined = {captured[held_bank], held_word};
  assign aligned = 100'(joined >> held_offset);

  always_comb begin
    for (int width = 4; width <= 12; width++) begin
      width_select[width] = (held_width == 4'(width));
    end
  end

  logic extract_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= held_valid;
    end
  end

  rcw_clock_gate u_extract_gate (
    .clk         (clk_core),
    .enable      (held_valid),
    .test_enable (test_scan_en),
    .gated_clk   (extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    extract_block <= aligned;
    extract_select <= width_select;
  end

endmodule
