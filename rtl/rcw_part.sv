module rcw_part (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [127:0] wr_samples,
  input  logic [3:0]   wr_width,
  input  logic [1:0]   wr_bank,
  input  logic [9:0]   wr_addr,
  input  logic [5:0]   wr_offset,
  input  logic         wr_pad,
  input  logic         wr_flush,
  input  logic         wr_frame_end,
  output logic         wr_almost_full,
  output logic         wr_done,
  input  logic         rd_valid,
  input  logic [1:0]   rd_bank,
  input  logic [9:0]   rd_addr,
  input  logic [5:0]   rd_offset,
  input  logic [3:0]   rd_width,
  input  logic         rd_two_words,
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [9:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_compare,
  output logic [3:0]   bist_fail,
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [15:0]  test_scan_in,
  output logic [15:0]  test_scan_out
);

  // scan chains are stitched after placement
  assign test_scan_out = '0;

  // compress
  logic        block_valid;
  logic [99:0] block_data;
  logic [3:0]  block_width;
  logic [1:0]  block_bank;
  logic [9:0]  block_addr;
  logic [5:0]  block_offset;
  logic        block_pad;
  logic        block_flush;
  logic        block_frame_end;

  rcw_compressor #(
    .TAG_WIDTH (21)
  ) u_compressor (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .wr_valid     (wr_valid),
    .wr_samples   (wr_samples),
    .wr_width     (wr_width),
    .wr_tag       ({wr_frame_end, wr_flush, wr_pad, wr_offset, wr_addr, wr_bank}),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_width  (block_width),
    .block_tag    ({block_frame_end, block_flush, block_pad, block_offset, block_addr, block_bank})
  );

  // pack
  logic        word_valid;
  logic [63:0] word_data;
  logic [1:0]  word_bank;
  logic [9:0]  word_addr;
  logic        word_marker;

  rcw_packer u_packer (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .test_scan_en    (test_scan_en),
    .block_valid     (block_valid),
    .block_data      (block_data),
    .block_width     (block_width),
    .block_bank      (block_bank),
    .block_addr      (block_addr),
    .block_offset    (block_offset),
    .block_pad       (block_pad),
    .block_flush     (block_flush),
    .block_frame_end (block_frame_end),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_bank       (word_bank),
    .word_addr       (word_addr),
    .word_marker     (word_marker)
  );

  // queue the words
  logic        head_valid;
  logic [63:0] head_data;
  logic [1:0]  head_bank;
  logic [9:0]  head_addr;
  logic        head_marker;
  logic        head_write;

  rcw_write_fifo #(
    .WIDTH     (77),
    .DEPTH     (40),
    .THRESHOLD (26)
  ) u_write_fifo (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .push         (word_valid),
    .push_entry   ({word_marker, word_bank, word_addr, word_data}),
    .head_valid   (head_valid),
    .head_entry   ({head_marker, head_bank, head_addr, head_data}),
    .head_taken   (head_write),
    .almost_full  (wr_almost_full)
  );

  // banks
  logic             bist_mode;
  logic             bist_capture;
  logic             bank_bist_men;
  logic             bank_bist_wen;
  logic             bank_bist_ren;
  logic [9:0]       bank_bist_addr;
  logic [63:0]      bank_bist_din;
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0]       bank_ren;
  logic [3:0][9:0]  bank_addr;
  logic [63:0]      bank_din;
  logic [3:0][63:0] bank_dout;
  logic [3:0][63:0] captured;
  logic             fetch_valid;
  logic [1:0]       fetch_bank;
  logic [5:0]       fetch_offset;
  logic [3:0]       fetch_width;

  rcw_bank_ctrl u_bank_ctrl (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_offset    (rd_offset),
    .rd_width     (rd_width),
    .rd_two_words (rd_two_words),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_bank    (head_bank),
    .head_addr    (head_addr),
    .head_marker  (head_marker),
    .head_write   (head_write),
    .wr_done      (wr_done),
    .bist_mode    (bist_mode),
    .bist_capture (bist_capture),
    .bank_men     (bank_men),
    .bank_wen     (bank_wen),
    .bank_ren     (bank_ren),
    .bank_addr    (bank_addr),
    .bank_din     (bank_din),
    .bank_dout    (bank_dout),
    .captured     (captured),
    .fetch_valid  (fetch_valid),
    .fetch_bank   (fetch_bank),
    .fetch_offset (fetch_offset),
    .fetch_width  (fetch_width)
  );

  rcw_sram u_sram0 (
    .rst_n     (rst_n),
    .clk       (clk_core),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din),
    .dout      (bank_dout[0]),
    .bist_en   (bist_mode),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_din  (bank_bist_din)
  );

  rcw_sram u_sram1 (
    .rst_n     (rst_n),
    .clk       (clk_core),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din),
    .dout      (bank_dout[1]),
    .bist_en   (bist_mode),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_din  (bank_bist_din)
  );

  rcw_sram u_sram2 (
    .rst_n     (rst_n),
    .clk       (clk_core),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[2]),
    .din       (bank_din),
    .dout      (bank_dout[2]),
    .bist_en   (bist_mode),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_din  (bank_bist_din)
  );

  rcw_sram u_sram3 (
    .rst_n     (rst_n),
    .clk       (clk_core),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[3]),
    .din       (bank_din),
    .dout      (bank_dout[3]),
    .bist_en   (bist_mode),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_din  (bank_bist_din)
  );

  // memory test
  rcw_bist_port u_bist_port (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_fail      (bist_fail),
    .captured       (captured),
    .bist_mode      (bist_mode),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_din  (bank_bist_din),
    .bist_capture   (bist_capture)
  );

  // read back
  logic        extract_valid;
  logic [99:0] extract_block;
  logic [12:4] extract_select;

  rcw_extractor u_extractor (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_scan_en   (test_scan_en),
    .fetch_valid    (fetch_valid),
    .fetch_bank     (fetch_bank),
    .fetch_offset   (fetch_offset),
    .fetch_width    (fetch_width),
    .captured       (captured),
    .extract_valid  (extract_valid),
    .extract_block  (extract_block),
    .extract_select (extract_select)
  );

  rcw_expander u_expander (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_scan_en   (test_scan_en),
    .extract_valid  (extract_valid),
    .extract_block  (extract_block),
    .extract_select (extract_select),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );

endmodule
