module rcw_width_tables #(
  parameter int NUM_BINS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        stage_write,
  input  logic [3:0]  word_index,
  input  logic [31:0] stage_data,
  output logic [31:0] stage_word,
  output logic [31:0] table_word,

  input  logic        commit_start,
  output logic        commit_busy,
  output logic        commit_done,
  output logic        width_error,
  output logic        budget_error,
  output logic [13:0] committed_bits,

  input  logic        copy_valid,
  input  logic        copy_buffer,

  input  logic        write_buffer,
  input  logic [6:0]  write_bin,
  output logic [3:0]  write_width,

  input  logic        offset_write,
  input  logic        offset_buffer,
  input  logic [6:0]  offset_bin,
  input  logic [12:2] offset_value,

  input  logic        read_buffer,
  input  logic [6:0]  read_bin,
  output logic [3:0]  read_width,
  output logic [12:0] read_offset
);

  localparam int WORDS = (NUM_BINS + 7) / 8;
  localparam logic [3:0] RESET_WIDTH = 4'd7;
  localparam logic [14:0] BUDGET = 15'(64 * NUM_BINS);
  localparam logic [13:0] RESET_BITS = 14'((4 + 8 * 7) * NUM_BINS);
  localparam logic [6:0] LAST_BIN = 7'(NUM_BINS - 1);

  logic [3:0] stage [NUM_BINS];
  logic [3:0] committed [NUM_BINS];
  logic [3:0] frame_width [2][NUM_BINS];
  logic [12:2] frame_offset [2][NUM_BINS];

  // staging table, one gate per register word
  for (genvar i = 0; i < WORDS; i++) begin : g_stage_word
    logic word_clk;

    rcw_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_write && word_index == 4'(i)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    for (genvar j = 0; j < 8; j++) begin : g_entry
      if (8 * i + j < NUM_BINS) begin : g_used
        logic [3:0] width;

        always_ff @(posedge word_clk or negedge rst_n) begin
          if (!rst_n) begin
            width <= RESET_WIDTH;
          end else begin
            width <= stage_data[4 * j +: 4];
          end
        end

        assign stage[8 * i + j] = width;
      end
    end
  end

  // committed table
  logic commit_copy;
  logic committed_clk;

  // Both tables keep their gates open in reset, so that a simulation that
  // starts from random values with the reset already low still clears them.
  rcw_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit_copy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (committed_clk)
  );

  for (genvar i = 0; i < NUM_BINS; i++) begin : g_committed
    always_ff @(posedge committed_clk or negedge rst_n) begin
      if (!rst_n) begin
        committed[i] <= RESET_WIDTH;
      end else begin
        committed[i] <= stage[i];
      end
    end
  end

  // register reads
  logic [32 * 16 - 1:0] stage_flat;
  logic [32 * 16 - 1:0] committed_flat;

  always_comb begin
    stage_flat = '0;
    committed_flat = '0;
    for (int i = 0; i < NUM_BINS; i++) begin
      stage_flat[4 * i +: 4] = stage[i];
      committed_flat[4 * i +: 4] = committed[i];
    end
  end

  assign stage_word = stage_flat[32 * word_index +: 32];
  assign table_word = committed_flat[32 * word_index +: 32];

  // serial check of the staging table
  logic [3:0]  check_width;
  logic [6:0]  check_bin;
  logic        check_finish;
  logic [14:0] check_position;
  logic        check_width_bad;
  logic [7:0]  check_size;
  logic        check_pad;
  logic [14:0] check_start;
  logic        check_ok;

  assign check_width = stage_flat[4 * check_bin +: 4];
  assign check_size = {1'b0, check_width, 3'b100};
  assign check_pad = ({2'b00, check_position[5:0]} + check_size) > 8'd128;
  assign check_start = check_pad ? {check_position[14:6] + 9'd1, 6'b0} : check_position;
  assign check_ok = !check_width_bad && check_position <= BUDGET;
  assign commit_copy = check_finish & check_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      check_finish <= 1'b0;
      commit_done <= 1'b0;
      width_error <= 1'b0;
      budget_error <= 1'b0;
      committed_bits <= RESET_BITS;
    end else begin
      commit_done <= check_finish;

      if (commit_start) begin
        commit_busy <= 1'b1;
      end else if (check_finish) begin
        commit_busy <= 1'b0;
      end

      check_finish <= commit_busy && !check_finish && check_bin == LAST_BIN;

      if (check_finish) begin
        width_error <= check_width_bad;
        budget_error <= check_position > BUDGET;
      end

      if (commit_copy) begin
        committed_bits <= check_position[13:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      check_bin <= '0;
      check_position <= '0;
      check_width_bad <= 1'b0;
    end else if (commit_busy && !check_finish) begin
      check_bin <= check_bin + 7'd1;
      check_position <= check_start + 15'(check_size);
      if (check_width < 4'd4 || check_width > 4'd12) begin
        check_width_bad <= 1'b1;
      end
    end
  end

  // frame buffer tables

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic copy_clk;

    rcw_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_valid && copy_buffer == 1'(b)),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );

    for (genvar i = 0; i < NUM_BINS; i++) begin : g_width
      logic [3:0] width;

      always_ff @(posedge copy_clk) begin
        width <= committed[i];
      end

      assign frame_width[b][i] = width;
    end

    for (genvar i = 0; i < NUM_BINS; i++) begin : g_offset
      logic offset_clk;

      rcw_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (offset_write && offset_buffer == 1'(b) && offset_bin == 7'(i)),
        .test_enable (test_enable),
        .gated_clk   (offset_clk)
      );

      logic [12:2] offset;

      always_ff @(posedge offset_clk) begin
        offset <= offset_value;
      end

      assign frame_offset[b][i] = offset;
    end
  end

  // The writer's last lookups of a frame fall in the cycle in which a request
  // taken right after the frame completes looks up the same buffer, so the
  // writer and the reader each have their own read mux.
  logic [511:0] width_flat [2];

  always_comb begin
    width_flat[0] = '0;
    width_flat[1] = '0;
    for (int i = 0; i < NUM_BINS; i++) begin
      width_flat[0][4 * i +: 4] = frame_width[0][i];
      width_flat[1][4 * i +: 4] = frame_width[1][i];
    end
  end

  assign write_width = width_flat[write_buffer][4 * write_bin +: 4];
  assign read_width = width_flat[read_buffer][4 * read_bin +: 4];

  // Every block is 4 + 8w bits and padding jumps to a word boundary, so
  // offsets are multiples of 4 and their two low bits are not stored.
  logic [11 * 256 - 1:0] offset_flat;

  always_comb begin
    offset_flat = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < NUM_BINS; i++) begin
        offset_flat[11 * (128 * b + i) +: 11] = frame_offset[b][i];
      end
    end
  end

  assign read_offset = {offset_flat[11 * {read_buffer, read_bin} +: 11], 2'b00};

endmodule
