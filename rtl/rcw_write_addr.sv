module rcw_write_addr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_bin,
  input  logic [3:0]   beat_chirp,
  input  logic         beat_buffer,
  input  logic         beat_first,
  input  logic         beat_flush,
  input  logic         beat_frame_end,

  output logic         copy_valid,
  output logic         copy_buffer,
  output logic         lookup_buffer,
  output logic [6:0]   lookup_bin,
  input  logic [3:0]   lookup_width,
  output logic         offset_write,
  output logic         offset_buffer,
  output logic [6:0]   offset_bin,
  output logic [12:2]  offset_value,

  output logic         wr_valid,
  output logic [511:0] wr_samples,
  output logic [3:0]   wr_width,
  output logic [1:0]   wr_bank,
  output logic [9:0]   wr_addr,
  output logic [5:0]   wr_offset,
  output logic         wr_pad,
  output logic         wr_flush,
  output logic         wr_frame_end
);

  // The committed widths reach the buffer's table at the edge that moves
  // the frame's first beat into the first stage, ahead of its lookup.
  assign copy_valid = beat_valid & beat_first;
  assign copy_buffer = beat_buffer;

  // first stage
  logic         block_valid;
  logic [511:0] block_data;
  logic [6:0]   block_bin;
  logic [3:0]   block_chirp;
  logic         block_buffer;
  logic         block_flush;
  logic         block_frame_end;
  logic         block_clk;

  rcw_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data <= beat_data;
    block_bin <= beat_bin;
    block_chirp <= beat_chirp;
    block_buffer <= beat_buffer;
    block_flush <= beat_flush;
    block_frame_end <= beat_frame_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= beat_valid;
    end
  end

  assign lookup_buffer = block_buffer;
  assign lookup_bin = block_bin;

  // running sum with padding
  logic [12:0] position;
  logic [12:0] current;
  logic [6:0]  size;
  logic        pad;
  logic [12:0] start;

  assign current = (block_bin == 7'd0) ? 13'd0 : position;
  assign size = {lookup_width, 3'b100};
  assign pad = ({2'b00, current[5:0]} + {1'b0, size}) > 8'd128;
  assign start = pad ? {current[12:6] + 7'd1, 6'b0} : current;

  always_ff @(posedge clk) begin
    if (block_valid) begin
      position <= start + 13'(size);
    end
  end

  // command register at the partition ports
  logic       command_clk;
  logic [6:0] command_bin;
  logic       command_first_chirp;

  rcw_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    wr_samples <= block_data;
    wr_width <= lookup_width;
    wr_bank <= block_chirp[1:0];
    wr_addr <= {block_buffer, block_chirp[3:2], start[12:6]};
    wr_offset <= start[5:0];
    wr_pad <= pad;
    wr_flush <= block_flush;
    wr_frame_end <= block_frame_end;
    command_bin <= block_bin;
    command_first_chirp <= block_chirp == 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= block_valid;
    end
  end

  // offsets of chirp 0 go into the buffer's table a cycle later
  assign offset_write = wr_valid & command_first_chirp;
  assign offset_buffer = wr_addr[9];
  assign offset_bin = command_bin;
  assign offset_value = {wr_addr[6:0], wr_offset[5:2]};

endmodule
