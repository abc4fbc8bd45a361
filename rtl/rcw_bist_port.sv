module rcw_bist_port (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [9:0]       bist_addr,
  input  logic             bist_pattern,
  input  logic             bist_compare,
  output logic [3:0]       bist_fail,
  input  logic [3:0][63:0] captured,
  output logic             bist_mode,
  output logic             bank_bist_men,
  output logic             bank_bist_wen,
  output logic             bank_bist_ren,
  output logic [9:0]       bank_bist_addr,
  output logic [63:0]      bank_bist_din,
  output logic             bist_capture
);

  // test mode follows the port without reset
  // it changes only while the partition is in reset, when no bank is accessed
  always_ff @(posedge clk_core) begin
    bist_mode <= bist_enable;
  end

  // operation register, drives the banks directly
  logic       write_request;
  logic       read_request;
  logic       compare_request;
  logic [9:0] address;
  logic       pattern;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
      compare_request <= 1'b0;
    end else begin
      write_request <= bist_write;
      read_request <= bist_read;
      compare_request <= bist_read & bist_compare;
    end
  end

  always_ff @(posedge clk_core) begin
    address <= bist_addr;
    pattern <= bist_pattern;
  end

  assign bank_bist_men = write_request | read_request;
  assign bank_bist_wen = write_request;
  assign bank_bist_ren = read_request;
  assign bank_bist_addr = address;
  assign bank_bist_din = {64{pattern}};
  assign bist_capture = read_request;

  // expected word travels with the read
  logic check_read;
  logic check_capture;
  logic expect_read;
  logic expect_capture;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_capture <= 1'b0;
    end else begin
      check_read <= compare_request;
      check_capture <= check_read;
    end
  end

  always_ff @(posedge clk_core) begin
    expect_read <= pattern;
    expect_capture <= expect_read;
  end

  // compare and keep
  logic [3:0] mismatch;

  for (genvar b = 0; b < 4; b++) begin : g_compare
    assign mismatch[b] = check_capture & (captured[b] != {64{expect_capture}});
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
