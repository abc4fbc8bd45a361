module rcw_reg_file #(
  parameter int NUM_BINS = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_busy,
  output logic [31:0] access_rdata,

  output logic        stage_write,
  output logic [3:0]  word_index,
  output logic [31:0] stage_data,
  input  logic [31:0] stage_word,
  input  logic [31:0] table_word,
  output logic        commit_start,
  input  logic        commit_busy,
  input  logic        commit_done,
  input  logic        width_error,
  input  logic        budget_error,
  input  logic [13:0] committed_bits,

  input  logic [3:0]  buffer_state,
  input  logic        hunting,
  input  logic        mbist_mode,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [15:0] mbist_flags,

  input  logic        error_sof,
  input  logic        error_eoc,
  input  logic        error_bin,
  input  logic        frame_written,
  input  logic        frame_released
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_FRAMING = 8'h02;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_MBIST = 8'h04;
  localparam logic [7:0] ADDR_FRAMES = 8'h05;
  localparam logic [31:0] ID_VALUE = {24'h524301, 8'(NUM_BINS)};

  logic write_access;
  logic stage_range;
  logic table_range;

  assign write_access = access_valid & access_write;
  assign stage_range = access_addr[7:4] == 4'h1;
  assign table_range = access_addr[7:4] == 4'h2;

  // staging writes and commit are locked out in MBIST mode
  assign stage_write = write_access & stage_range & !mbist_mode;
  assign word_index = access_addr[3:0];
  assign stage_data = access_wdata;
  assign commit_start = write_access & access_addr == ADDR_COMMIT & !mbist_mode;
  assign access_busy = commit_busy;

  // status registers
  logic [2:0]  framing;
  logic [15:0] frames_written;
  logic [15:0] frames_released;
  logic        framing_clear;
  logic        commit_wait;

  assign framing_clear = write_access & access_addr == ADDR_FRAMING;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= '0;
      frames_written <= '0;
      frames_released <= '0;
      commit_wait <= 1'b0;
      access_done <= 1'b0;
    end else begin
      framing <= (framing & ~(framing_clear ? access_wdata[2:0] : 3'b000)) | {error_bin, error_eoc, error_sof};
      frames_written <= frames_written + 16'(frame_written);
      frames_released <= frames_released + 16'(frame_released);

      if (commit_start) begin
        commit_wait <= 1'b1;
      end else if (commit_done) begin
        commit_wait <= 1'b0;
      end

      access_done <= (access_valid & !commit_start) | (commit_wait & commit_done);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_STATUS:  read_value = {24'd0, mbist_fail, mbist_done, mbist_mode, hunting, buffer_state};
      ADDR_FRAMING: read_value = {29'd0, framing};
      ADDR_COMMIT:  read_value = {2'd0, committed_bits, 14'd0, budget_error, width_error};
      ADDR_MBIST:   read_value = {14'd0, mbist_fail, mbist_done, mbist_flags};
      ADDR_FRAMES:  read_value = {frames_released, frames_written};
      default: begin
        if (stage_range) begin
          read_value = stage_word;
        end else if (table_range) begin
          read_value = table_word;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= read_value;
    end
  end

endmodule
