module rcw_compressor #(
  parameter int TAG_WIDTH = 21
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 test_scan_en,
  input  logic                 wr_valid,
  input  logic [127:0]         wr_samples,
  input  logic [3:0]           wr_width,
  input  logic [TAG_WIDTH-1:0] wr_tag,
  output logic                 block_valid,
  output logic [99:0]          block_data,
  output logic [3:0]           block_width,
  output logic [TAG_WIDTH-1:0] block_tag
);

  // port register
  logic                 port_valid;
  logic [127:0]         port_samples;
  logic [3:0]           port_width;
  logic [TAG_WIDTH-1:0] port_tag;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    port_samples <= wr_samples;
    port_width <= wr_width;
    port_tag <= wr_tag;
  end

  // shared exponent
  logic [14:0] magnitude_bits;
  logic [4:0]  bit_length;
  logic [3:0]  exponent;

  always_comb begin
    magnitude_bits = '0;
    for (int k = 0; k < 8; k++) begin
      magnitude_bits = magnitude_bits | (port_samples[16*k +: 15] ^ {15{port_samples[16*k+15]}});
    end
  end

  always_comb begin
    bit_length = 5'd1;
    for (int i = 0; i < 15; i++) begin
      if (magnitude_bits[i]) begin
        bit_length = 5'(i + 2);
      end
    end
  end

  assign exponent = (bit_length > {1'b0, port_width}) ? 4'(bit_length - {1'b0, port_width}) : 4'd0;

  logic                 scale_valid;
  logic [127:0]         scale_samples;
  logic [3:0]           scale_exponent;
  logic [3:0]           scale_width;
  logic [TAG_WIDTH-1:0] scale_tag;
  logic                 scale_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= port_valid;
    end
  end

  rcw_clock_gate u_scale_gate (
    .clk         (clk_core),
    .enable      (port_valid),
    .test_enable (test_scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_samples <= port_samples;
    scale_exponent <= exponent;
    scale_width <= port_width;
    scale_tag <= port_tag;
  end

  // shift right by the exponent
  // the sample is doubled first so that the bit below the cut lands in bit 0
  logic [7:0][12:0] scaled;
  logic [7:0]       negative;

  for (genvar k = 0; k < 8; k++) begin : g_round
    logic signed [16:0] doubled;

    assign doubled = {scale_samples[16*k +: 16], 1'b0};
    assign scaled[k] = 13'(doubled >>> scale_exponent);
    assign negative[k] = scale_samples[16*k+15];
  end

  logic                 layout_valid;
  logic [7:0][12:0]     layout_scaled;
  logic [7:0]           layout_negative;
  logic [3:0]           layout_exponent;
  logic [3:0]           layout_width;
  logic [12:4]          layout_select;
  logic [TAG_WIDTH-1:0] layout_tag;
  logic                 layout_clk;
  logic [12:4]          width_select;

  always_comb begin
    for (int width = 4; width <= 12; width++) begin
      width_select[width] = (scale_width == 4'(width));
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      layout_valid <= 1'b0;
    end else begin
      layout_valid <= scale_valid;
    end
  end

  rcw_clock_gate u_layout_gate (
    .clk         (clk_core),
    .enable      (scale_valid),
    .test_enable (test_scan_en),
    .gated_clk   (layout_clk)
  );

  always_ff @(posedge layout_clk) begin
    layout_scaled <= scaled;
    layout_negative <= negative;
    layout_exponent <= scale_exponent;
    layout_width <= scale_width;
    layout_select <= width_select;
    layout_tag <= scale_tag;
  end

  // round half up, saturate and lay out the block
  // rounding can carry a positive value to exactly 2^(w-1), whose low w bits
  // inverted are the saturated value 2^(w-1) - 1
  logic [7:0][11:0] rounded;
  logic [7:0]       saturate;
  logic [7:0][11:0] mantissa;
  logic [99:0]      block;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rounded[k] = 12'((layout_scaled[k] + 13'd1) >> 1);
      saturate[k] = 1'b0;
      for (int width = 4; width <= 12; width++) begin
        saturate[k] = saturate[k] | (layout_select[width] & rounded[k][width-1]);
      end
      saturate[k] = saturate[k] & ~layout_negative[k];
      mantissa[k] = rounded[k] ^ {12{saturate[k]}};
    end
  end

  always_comb begin
    block = '0;
    block[3:0] = layout_exponent;
    for (int width = 4; width <= 12; width++) begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < width; i++) begin
          block[4 + width*k + i] = block[4 + width*k + i] | (layout_select[width] & mantissa[k][i]);
        end
      end
    end
  end

  logic block_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= layout_valid;
    end
  end

  rcw_clock_gate u_block_gate (
    .clk         (clk_core),
    .enable      (layout_valid),
    .test_enable (test_scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data <= block;
    block_width <= layout_width;
    block_tag <= layout_tag;
  end

endmodule
