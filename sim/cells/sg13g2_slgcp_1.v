// simulation model for the project's own runs; sign-off brings the kit's
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @(*) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
