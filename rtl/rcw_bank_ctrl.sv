module rcw_bank_ctrl (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic             rd_valid,
  input  logic [1:0]       rd_bank,
  input  logic [9:0]       rd_addr,
  input  logic [5:0]       rd_offset,
  input  logic [3:0]       rd_width,
  input  logic             rd_two_words,
  input  logic             head_valid,
  input  logic [63:0]      head_data,
  input  logic [1:0]       head_bank,
  input  logic [9:0]       head_addr,
  input  logic             head_marker,
  output logic             head_write,
  output logic             wr_done,
  input  logic             bist_mode,
  input  logic             bist_capture,
  output logic [3:0]       bank_men,
  output logic [3:0]       bank_wen,
  output logic [3:0]       bank_ren,
  output logic [3:0][9:0]  bank_addr,
  output logic [63:0]      bank_din,
  input  logic [3:0][63:0] bank_dout,
  output logic [3:0][63:0] captured,
  output logic             fetch_valid,
  output logic [1:0]       fetch_bank,
  output logic [5:0]       fetch_offset,
  output logic [3:0]       fetch_width
);

  // command port
  logic       command_valid;
  logic [1:0] command_bank;
  logic [9:0] command_addr;
  logic [5:0] command_offset;
  logic [3:0] command_width;
  logic       command_two_words;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    command_bank <= rd_bank;
    command_addr <= rd_addr;
    command_offset <= rd_offset;
    command_width <= rd_width;
    command_two_words <= rd_two_words;
  end

  // second word
  logic       second_valid;
  logic [1:0] second_bank;
  logic [9:0] second_addr;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= command_valid & command_two_words;
    end
  end

  always_ff @(posedge clk_core) begin
    second_bank <= command_bank;
    second_addr <= command_addr + 10'd1;
  end

  // arbitration, reads first
  logic       read_active;
  logic [1:0] read_bank;
  logic [9:0] read_addr;
  logic [3:0] read_select;
  logic [3:0] write_select;

  assign read_active = command_valid | second_valid;
  assign read_bank = second_valid ? second_bank : command_bank;
  assign read_addr = second_valid ? second_addr : command_addr;
  assign head_write = head_valid & ~bist_mode & ~(read_active & (read_bank == head_bank));

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign read_select[b] = read_active & ~bist_mode & (read_bank == 2'(b));
    assign write_select[b] = head_write & (head_bank == 2'(b));
    assign bank_men[b] = read_select[b] | write_select[b];
    assign bank_wen[b] = write_select[b];
    assign bank_ren[b] = read_select[b];
    assign bank_addr[b] = read_select[b] ? read_addr : head_addr;
  end

  assign bank_din = head_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wr_done <= 1'b0;
    end else begin
      wr_done <= head_write & head_marker;
    end
  end

  // read data capture, no logic in front of these registers
  logic [3:0] capture_enable;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
    end else begin
      capture_enable <= read_select | {4{bist_capture}};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic        capture_clk;
    logic [63:0] word;

    rcw_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (capture_enable[b]),
      .test_enable (test_scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= bank_dout[b];
    end

    assign captured[b] = word;
  end

  // command fields follow the first word
  logic       access_valid;
  logic [1:0] access_bank;
  logic [5:0] access_offset;
  logic [3:0] access_width;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      access_valid <= command_valid;
      fetch_valid <= access_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    access_bank <= command_bank;
    access_offset <= command_offset;
    access_width <= command_width;
    fetch_bank <= access_bank;
    fetch_offset <= access_offset;
    fetch_width <= access_width;
  end

  // the top spaces read commands by two cycles at least
  read_spacing: assert property (@(posedge clk_core) disable iff (!rst_n)
    !(command_valid && access_valid));

endmodule
