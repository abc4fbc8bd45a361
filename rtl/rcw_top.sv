module rcw_top #(
  parameter int NUM_BINS = 64
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [511:0] fft_data,
  input  logic         fft_sof,
  input  logic         fft_eoc,

  input  logic         dop_req_valid,
  output logic         dop_req_ready,
  input  logic [6:0]   dop_req_bin,
  input  logic         dop_req_release,
  output logic         dop_valid,
  input  logic         dop_ready,
  output logic [255:0] dop_data,
  output logic         dop_last,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic         test_mbist,
  input  logic [95:0]  test_scan_in,
  output logic [95:0]  test_scan_out,
  output logic         test_mbist_done,
  output logic         test_mbist_fail
);

  // resets
  logic       core_rst_n;
  logic       mode_load;
  logic       logic_rst_n;
  logic [3:0] part_rst_n;
  logic       core_port_rst_n;
  logic       cfg_port_rst_n;

  rcw_reset_ctrl u_reset_ctrl (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .mode_load       (mode_load),
    .logic_rst_n     (logic_rst_n),
    .part_rst_n      (part_rst_n),
    .core_port_rst_n (core_port_rst_n),
    .cfg_port_rst_n  (cfg_port_rst_n)
  );

  // memory test
  logic        bist_mode;
  logic        bist_write;
  logic        bist_read;
  logic [9:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_compare;
  logic [15:0] bist_fail;
  logic [15:0] mbist_flags;
  logic        run;

  rcw_mbist_ctrl u_mbist_ctrl (
    .clk              (clk_core),
    .mode_load        (mode_load),
    .rst_n            (logic_rst_n),
    .test_mbist       (test_mbist),
    .bist_mode        (bist_mode),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_compare     (bist_compare),
    .bist_fail        (bist_fail),
    .done             (test_mbist_done),
    .fail             (test_mbist_fail),
    .fail_flags       (mbist_flags)
  );

  assign run = !bist_mode;

  // register port
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_busy;
  logic [31:0] access_rdata;

  rcw_reg_port u_reg_port (
    .clk_cfg         (clk_cfg),
    .clk_core        (clk_core),
    .cfg_port_rst_n  (cfg_port_rst_n),
    .core_port_rst_n (core_port_rst_n),
    .core_rst_n      (core_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_busy     (access_busy),
    .access_rdata    (access_rdata)
  );

  // register file
  logic        stage_write;
  logic [3:0]  word_index;
  logic [31:0] stage_data;
  logic [31:0] stage_word;
  logic [31:0] table_word;
  logic        commit_start;
  logic        commit_busy;
  logic        commit_done;
  logic        width_error;
  logic        budget_error;
  logic [13:0] committed_bits;
  logic [3:0]  buffer_state;
  logic        hunting;
  logic        error_sof;
  logic        error_eoc;
  logic        error_bin;
  logic        frame_written;
  logic        frame_released;

  rcw_reg_file #(
    .NUM_BINS (NUM_BINS)
  ) u_reg_file (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_busy    (access_busy),
    .access_rdata   (access_rdata),
    .stage_write    (stage_write),
    .word_index     (word_index),
    .stage_data     (stage_data),
    .stage_word     (stage_word),
    .table_word     (table_word),
    .commit_start   (commit_start),
    .commit_busy    (commit_busy),
    .commit_done    (commit_done),
    .width_error    (width_error),
    .budget_error   (budget_error),
    .committed_bits (committed_bits),
    .buffer_state   (buffer_state),
    .hunting        (hunting),
    .mbist_mode     (bist_mode),
    .mbist_done     (test_mbist_done),
    .mbist_fail     (test_mbist_fail),
    .mbist_flags    (mbist_flags),
    .error_sof      (error_sof),
    .error_eoc      (error_eoc),
    .error_bin      (error_bin),
    .frame_written  (frame_written),
    .frame_released (frame_released)
  );

  // width and offset tables
  logic        copy_valid;
  logic        copy_buffer;
  logic        write_buffer;
  logic [6:0]  write_bin;
  logic [3:0]  write_width;
  logic        offset_write;
  logic        offset_buffer;
  logic [6:0]  offset_bin;
  logic [12:2] offset_value;
  logic        read_buffer;
  logic [6:0]  read_bin;
  logic [3:0]  read_width;
  logic [12:0] read_offset;

  rcw_width_tables #(
    .NUM_BINS (NUM_BINS)
  ) u_width_tables (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_scan_en),
    .stage_write    (stage_write),
    .word_index     (word_index),
    .stage_data     (stage_data),
    .stage_word     (stage_word),
    .table_word     (table_word),
    .commit_start   (commit_start),
    .commit_busy    (commit_busy),
    .commit_done    (commit_done),
    .width_error    (width_error),
    .budget_error   (budget_error),
    .committed_bits (committed_bits),
    .copy_valid     (copy_valid),
    .copy_buffer    (copy_buffer),
    .write_buffer   (write_buffer),
    .write_bin      (write_bin),
    .write_width    (write_width),
    .offset_write   (offset_write),
    .offset_buffer  (offset_buffer),
    .offset_bin     (offset_bin),
    .offset_value   (offset_value),
    .read_buffer    (read_buffer),
    .read_bin       (read_bin),
    .read_width     (read_width),
    .read_offset    (read_offset)
  );

  // input port
  logic [3:0]   wr_almost_full;
  logic [3:0]   wr_done;
  logic         buffer_free;
  logic         free_buffer;
  logic         release_active;
  logic         release_buffer;
  logic [3:0]   release_chirp;
  logic         frame_start;
  logic         frame_complete;
  logic         frame_abandon;
  logic         event_buffer;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [6:0]   beat_bin;
  logic [3:0]   beat_chirp;
  logic         beat_buffer;
  logic         beat_first;
  logic         beat_flush;
  logic         beat_frame_end;

  rcw_input_port #(
    .NUM_BINS (NUM_BINS)
  ) u_input_port (
    .clk            (clk_core),
    .rst_n          (logic_rst_n),
    .test_enable    (test_scan_en),
    .run            (run),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .fft_sof        (fft_sof),
    .fft_eoc        (fft_eoc),
    .almost_full    (|wr_almost_full),
    .buffer_free    (buffer_free),
    .free_buffer    (free_buffer),
    .release_active (release_active),
    .release_buffer (release_buffer),
    .release_chirp  (release_chirp),
    .frame_start    (frame_start),
    .frame_complete (frame_complete),
    .frame_abandon  (frame_abandon),
    .event_buffer   (event_buffer),
    .error_sof      (error_sof),
    .error_eoc      (error_eoc),
    .hunting        (hunting),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_bin       (beat_bin),
    .beat_chirp     (beat_chirp),
    .beat_buffer    (beat_buffer),
    .beat_first     (beat_first),
    .beat_flush     (beat_flush),
    .beat_frame_end (beat_frame_end)
  );

  // write address
  logic         wr_valid;
  logic [511:0] wr_samples;
  logic [3:0]   wr_width;
  logic [1:0]   wr_bank;
  logic [9:0]   wr_addr;
  logic [5:0]   wr_offset;
  logic         wr_pad;
  logic         wr_flush;
  logic         wr_frame_end;

  rcw_write_addr u_write_addr (
    .clk            (clk_core),
    .rst_n          (logic_rst_n),
    .test_enable    (test_scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_bin       (beat_bin),
    .beat_chirp     (beat_chirp),
    .beat_buffer    (beat_buffer),
    .beat_first     (beat_first),
    .beat_flush     (beat_flush),
    .beat_frame_end (beat_frame_end),
    .copy_valid     (copy_valid),
    .copy_buffer    (copy_buffer),
    .lookup_buffer  (write_buffer),
    .lookup_bin     (write_bin),
    .lookup_width   (write_width),
    .offset_write   (offset_write),
    .offset_buffer  (offset_buffer),
    .offset_bin     (offset_bin),
    .offset_value   (offset_value),
    .wr_valid       (wr_valid),
    .wr_samples     (wr_samples),
    .wr_width       (wr_width),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_offset      (wr_offset),
    .wr_pad         (wr_pad),
    .wr_flush       (wr_flush),
    .wr_frame_end   (wr_frame_end)
  );

  // frame buffers
  logic       release_accept;
  logic       release_issued;
  logic       open_valid;
  logic       open_valid_next;
  logic       open_buffer;
  logic [1:0] landed;

  rcw_frame_ctrl u_frame_ctrl (
    .clk            (clk_core),
    .rst_n          (logic_rst_n),
    .frame_start    (frame_start),
    .frame_complete (frame_complete),
    .frame_abandon  (frame_abandon),
    .event_buffer   (event_buffer),
    .release_accept (release_accept),
    .release_issued (release_issued),
    .wr_done        (wr_done),
    .buffer_free    (buffer_free),
    .free_buffer    (free_buffer),
    .open_valid     (open_valid),
    .open_valid_next (open_valid_next),
    .open_buffer    (open_buffer),
    .landed         (landed),
    .buffer_state   (buffer_state),
    .frame_written  (frame_written),
    .frame_released (frame_released)
  );

  // read scheduler
  logic       rd_valid;
  logic [1:0] rd_bank;
  logic [9:0] rd_addr;
  logic [5:0] rd_offset;
  logic [3:0] rd_width;
  logic       rd_two_words;
  logic       credit_return;
  logic       zero_valid;

  rcw_read_sched #(
    .NUM_BINS (NUM_BINS)
  ) u_read_sched (
    .clk             (clk_core),
    .rst_n           (logic_rst_n),
    .run             (run),
    .dop_req_valid   (dop_req_valid),
    .dop_req_ready   (dop_req_ready),
    .dop_req_bin     (dop_req_bin),
    .dop_req_release (dop_req_release),
    .open_valid_next (open_valid_next),
    .open_buffer     (open_buffer),
    .landed          (landed),
    .release_accept  (release_accept),
    .release_issued  (release_issued),
    .release_active  (release_active),
    .release_buffer  (release_buffer),
    .release_chirp   (release_chirp),
    .error_bin       (error_bin),
    .lookup_buffer   (read_buffer),
    .lookup_bin      (read_bin),
    .lookup_width    (read_width),
    .lookup_offset   (read_offset),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_offset       (rd_offset),
    .rd_width        (rd_width),
    .rd_two_words    (rd_two_words),
    .credit_return   (credit_return),
    .zero_valid      (zero_valid)
  );

  // response buffer and merge
  logic [3:0]   rsp_valid;
  logic [511:0] rsp_data;

  rcw_rsp_buffer u_rsp_buffer (
    .clk           (clk_core),
    .rst_n         (logic_rst_n),
    .test_enable   (test_scan_en),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .zero_valid    (zero_valid),
    .credit_return (credit_return),
    .dop_valid     (dop_valid),
    .dop_ready     (dop_ready),
    .dop_data      (dop_data),
    .dop_last      (dop_last)
  );

  // partitions, each with four channels
  rcw_part u_part0 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[0]),
    .wr_valid       (wr_valid),
    .wr_samples     (wr_samples[127:0]),
    .wr_width       (wr_width),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_offset      (wr_offset),
    .wr_pad         (wr_pad),
    .wr_flush       (wr_flush),
    .wr_frame_end   (wr_frame_end),
    .wr_almost_full (wr_almost_full[0]),
    .wr_done        (wr_done[0]),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_offset      (rd_offset),
    .rd_width       (rd_width),
    .rd_two_words   (rd_two_words),
    .rsp_valid      (rsp_valid[0]),
    .rsp_data       (rsp_data[127:0]),
    .bist_enable    (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_fail      (bist_fail[3:0]),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in[15:0]),
    .test_scan_out  (test_scan_out[15:0])
  );

  rcw_part u_part1 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[1]),
    .wr_valid       (wr_valid),
    .wr_samples     (wr_samples[255:128]),
    .wr_width       (wr_width),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_offset      (wr_offset),
    .wr_pad         (wr_pad),
    .wr_flush       (wr_flush),
    .wr_frame_end   (wr_frame_end),
    .wr_almost_full (wr_almost_full[1]),
    .wr_done        (wr_done[1]),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_offset      (rd_offset),
    .rd_width       (rd_width),
    .rd_two_words   (rd_two_words),
    .rsp_valid      (rsp_valid[1]),
    .rsp_data       (rsp_data[255:128]),
    .bist_enable    (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_fail      (bist_fail[7:4]),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in[31:16]),
    .test_scan_out  (test_scan_out[31:16])
  );

  rcw_part u_part2 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[2]),
    .wr_valid       (wr_valid),
    .wr_samples     (wr_samples[383:256]),
    .wr_width       (wr_width),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_offset      (wr_offset),
    .wr_pad         (wr_pad),
    .wr_flush       (wr_flush),
    .wr_frame_end   (wr_frame_end),
    .wr_almost_full (wr_almost_full[2]),
    .wr_done        (wr_done[2]),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_offset      (rd_offset),
    .rd_width       (rd_width),
    .rd_two_words   (rd_two_words),
    .rsp_valid      (rsp_valid[2]),
    .rsp_data       (rsp_data[383:256]),
    .bist_enable    (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_fail      (bist_fail[11:8]),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in[47:32]),
    .test_scan_out  (test_scan_out[47:32])
  );

  rcw_part u_part3 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[3]),
    .wr_valid       (wr_valid),
    .wr_samples     (wr_samples[511:384]),
    .wr_width       (wr_width),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_offset      (wr_offset),
    .wr_pad         (wr_pad),
    .wr_flush       (wr_flush),
    .wr_frame_end   (wr_frame_end),
    .wr_almost_full (wr_almost_full[3]),
    .wr_done        (wr_done[3]),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_offset      (rd_offset),
    .rd_width       (rd_width),
    .rd_two_words   (rd_two_words),
    .rsp_valid      (rsp_valid[3]),
    .rsp_data       (rsp_data[511:384]),
    .bist_enable    (bist_mode),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_fail      (bist_fail[15:12]),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in[63:48]),
    .test_scan_out  (test_scan_out[63:48])
  );

  // the top's own chains are stitched by the flow
  assign test_scan_out[95:64] = '0;

endmodule
