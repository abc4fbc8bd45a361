module rcw_packer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        block_valid,
  input  logic [99:0] block_data,
  input  logic [3:0]  block_width,
  input  logic [1:0]  block_bank,
  input  logic [9:0]  block_addr,
  input  logic [5:0]  block_offset,
  input  logic        block_pad,
  input  logic        block_flush,
  input  logic        block_frame_end,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [1:0]  word_bank,
  output logic [9:0]  word_addr,
  output logic        word_marker
);

  // place the block at its offset
  logic [6:0]   block_size;
  logic [7:0]   block_end;
  logic [127:0] block_placed;

  assign block_size = {block_width, 3'b100};
  assign block_end = {2'b00, block_offset} + {1'b0, block_size};
  assign block_placed = {28'd0, block_data} << block_offset;

  logic         place_valid;
  logic [127:0] place_data;
  logic [1:0]   place_bank;
  logic [9:0]   place_addr;
  logic [9:0]   place_next_addr;
  logic         place_fresh;
  logic         place_pad;
  logic         place_flush;
  logic         place_frame_end;
  logic         place_below;
  logic         place_above;
  logic         place_double;
  logic         place_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= block_valid;
    end
  end

  rcw_clock_gate u_place_gate (
    .clk         (clk_core),
    .enable      (block_valid),
    .test_enable (test_scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_data <= block_placed;
    place_bank <= block_bank;
    place_addr <= block_addr;
    place_next_addr <= block_addr + 10'd1;
    place_fresh <= (block_offset == 6'd0);
    place_pad <= block_pad;
    place_flush <= block_flush;
    place_frame_end <= block_frame_end;
    place_below <= (block_end < 8'd64);
    place_above <= (block_end > 8'd64);
    place_double <= block_end[7];
  end

  // word being filled
  logic [63:0] partial_word;
  logic [1:0]  partial_bank;
  logic [9:0]  partial_addr;

  logic [63:0] low_word;
  logic [63:0] high_word;

  assign low_word = (partial_word & {64{~place_fresh}}) | place_data[63:0];
  assign high_word = place_data[127:64];

  logic partial_clk;

  rcw_clock_gate u_partial_gate (
    .clk         (clk_core),
    .enable      (place_valid),
    .test_enable (test_scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_word <= place_below ? low_word : high_word;
    partial_addr <= place_below ? place_addr : place_next_addr;
    partial_bank <= place_bank;
  end

  // words of this block in order: pad word, low word, high word
  logic        emit_pad;
  logic        emit_low;
  logic        emit_high;
  logic [76:0] pad_record;
  logic [76:0] low_record;
  logic [76:0] high_record;
  logic [2:0][76:0] slot;
  logic [1:0]  new_count;

  assign emit_pad = place_valid & place_pad;
  assign emit_low = place_valid & (~place_below | place_flush);
  assign emit_high = place_valid & (place_double | (place_flush & place_above));

  assign pad_record = {1'b0, partial_bank, partial_addr, partial_word};
  assign low_record = {place_frame_end & ~emit_high, place_bank, place_addr, low_word};
  assign high_record = {place_frame_end, place_bank, place_next_addr, high_word};

  assign slot[0] = emit_pad ? pad_record : low_record;
  assign slot[1] = emit_pad ? low_record : high_record;
  assign slot[2] = high_record;
  assign new_count = {1'b0, emit_pad} + {1'b0, emit_low} + {1'b0, emit_high};

  // output queue, one word a cycle into the write FIFO
  // three entries cover a pad and flush block behind a two-word block, because
  // blocks come at most every second cycle and a chirp start emits one word at most
  logic [1:0]       queue_count;
  logic [2:0][76:0] queue_entry;
  logic [1:0]       remaining;

  assign remaining = queue_count - {1'b0, (queue_count != 2'd0)};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= remaining + new_count;
    end
  end

  always_ff @(posedge clk_core) begin
    queue_entry[0] <= (remaining != 2'd0) ? queue_entry[1] : slot[0];
    queue_entry[1] <= (remaining == 2'd2) ? queue_entry[2] : ((remaining == 2'd1) ? slot[0] : slot[1]);
    queue_entry[2] <= (remaining == 2'd2) ? slot[0] : ((remaining == 2'd1) ? slot[1] : slot[2]);
  end

  assign word_valid = (queue_count != 2'd0);
  assign {word_marker, word_bank, word_addr, word_data} = queue_entry[0];

  queue_fits: assert property (@(posedge clk_core) disable iff (!rst_n)
    ({1'b0, remaining} + {1'b0, new_count} <= 3'd3));

endmodule
