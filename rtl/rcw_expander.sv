module rcw_expander (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         extract_valid,
  input  logic [99:0]  extract_block,
  input  logic [12:4]  extract_select,
  output logic         rsp_valid,
  output logic [127:0] rsp_data
);

  // unpack by width and sign-extend
  logic [3:0]       exponent;
  logic [7:0][15:0] extended;
  logic [7:0][15:0] restored;

  assign exponent = extract_block[3:0];

  always_comb begin
    extended = '0;
    for (int width = 4; width <= 12; width++) begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 16; i++) begin
          extended[k][i] = extended[k][i] | (extract_select[width] & extract_block[4 + width*k + ((i < width) ? i : width - 1)]);
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_restore
    assign restored[k] = extended[k] << exponent;
  end

  logic expand_valid;
  logic [127:0] expanded;
  logic expand_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      expand_valid <= 1'b0;
    end else begin
      expand_valid <= extract_valid;
    end
  end

  rcw_clock_gate u_expand_gate (
    .clk         (clk_core),
    .enable      (extract_valid),
    .test_enable (test_scan_en),
    .gated_clk   (expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    expanded <= restored;
  end

  // output register
  logic output_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= expand_valid;
    end
  end

  rcw_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (expand_valid),
    .test_enable (test_scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_data <= expanded;
  end

endmodule
