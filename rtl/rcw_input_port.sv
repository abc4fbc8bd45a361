module rcw_input_port #(
  parameter int NUM_BINS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         run,

  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [511:0] fft_data,
  input  logic         fft_sof,
  input  logic         fft_eoc,

  input  logic         almost_full,
  input  logic         buffer_free,
  input  logic         free_buffer,
  input  logic         release_active,
  input  logic         release_buffer,
  input  logic [3:0]   release_chirp,

  output logic         frame_start,
  output logic         frame_complete,
  output logic         frame_abandon,
  output logic         event_buffer,
  output logic         error_sof,
  output logic         error_eoc,
  output logic         hunting,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [6:0]   beat_bin,
  output logic [3:0]   beat_chirp,
  output logic         beat_buffer,
  output logic         beat_first,
  output logic         beat_flush,
  output logic         beat_frame_end
);

  localparam logic [6:0] LAST_BIN = 7'(NUM_BINS - 1);

  logic       accept;
  logic       in_frame;
  logic       quiet;
  logic [6:0] bin;
  logic [3:0] chirp;
  logic       last_bin;
  logic       write_buffer;

  assign accept = fft_valid & fft_ready;

  // framing
  logic sof_beat;
  logic eoc_bad;
  logic stray_beat;
  logic write_beat;

  assign sof_beat = accept & fft_sof;
  assign eoc_bad = sof_beat ? fft_eoc : fft_eoc != last_bin;
  assign stray_beat = accept & !fft_sof & !in_frame;
  assign write_beat = accept & (fft_sof | in_frame) & !eoc_bad;

  assign frame_start = sof_beat & !fft_eoc;
  assign frame_abandon = accept & in_frame & (fft_sof | eoc_bad);
  assign frame_complete = write_beat & !fft_sof & last_bin & chirp == 4'd15;
  assign event_buffer = in_frame ? write_buffer : free_buffer;

  // position of the next beat
  logic [6:0] next_bin;

  assign next_bin = fft_sof ? 7'd1 : last_bin ? 7'd0 : bin + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      hunting <= 1'b1;
      quiet <= 1'b1;
      bin <= '0;
      chirp <= '0;
      last_bin <= 1'b0;
      write_buffer <= 1'b0;
      error_sof <= 1'b0;
      error_eoc <= 1'b0;
    end else begin
      error_sof <= (accept & fft_sof & in_frame) | (stray_beat & !quiet);
      error_eoc <= accept & (fft_sof | in_frame) & eoc_bad;

      if (frame_start) begin
        write_buffer <= event_buffer;
        in_frame <= 1'b1;
        hunting <= 1'b0;
        quiet <= 1'b0;
      end else if (frame_complete) begin
        in_frame <= 1'b0;
      end else if (frame_abandon | stray_beat) begin
        in_frame <= 1'b0;
        hunting <= 1'b1;
      end else if (sof_beat) begin
        hunting <= 1'b1;
        quiet <= 1'b0;
      end

      if (write_beat) begin
        bin <= next_bin;
        last_bin <= next_bin == LAST_BIN;
        if (fft_sof) begin
          chirp <= '0;
        end else if (last_bin) begin
          chirp <= chirp + 4'd1;
        end
      end
    end
  end

  // A released buffer takes chirp n only after the release request has
  // issued its read of chirp n.
  logic handover_hold;
  logic ready_next;

  assign handover_hold = release_active && release_buffer == write_buffer && chirp >= release_chirp;
  assign ready_next = run & !accept & !almost_full & (in_frame ? !handover_hold : buffer_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      fft_ready <= ready_next;
      beat_valid <= write_beat;
    end
  end

  // beat register
  logic beat_clk;

  rcw_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (write_beat),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fft_data;
    beat_bin <= fft_sof ? 7'd0 : bin;
    beat_chirp <= fft_sof ? 4'd0 : chirp;
    beat_buffer <= event_buffer;
    beat_first <= fft_sof;
    beat_flush <= !fft_sof & last_bin;
    beat_frame_end <= !fft_sof & last_bin & chirp == 4'd15;
  end

  accept_respects_handover: assert property (@(posedge clk) disable iff (!rst_n)
    (write_beat && !fft_sof && release_active && release_buffer == write_buffer) |-> chirp < release_chirp);

  frame_start_has_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    (frame_start && !in_frame) |-> buffer_free);

endmodule
