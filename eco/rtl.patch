--- a/rtl/rcw_input_port.sv
+++ b/rtl/rcw_input_port.sv
@@ -25,6 +25,7 @@
   output logic         event_buffer,
   output logic         error_sof,
   output logic         error_eoc,
+  output logic         error_lost,
   output logic         hunting,
 
   output logic         beat_valid,
@@ -60,6 +61,9 @@
   assign stray_beat = accept & !fft_sof & !in_frame;
   assign write_beat = accept & (fft_sof | in_frame) & !eoc_bad;
 
+  // a beat discarded while hunting after a core reset, before any beat with fft_sof high
+  assign error_lost = stray_beat & quiet;
+
   assign frame_start = sof_beat & !fft_eoc;
   assign frame_abandon = accept & in_frame & (fft_sof | eoc_bad);
   assign frame_complete = write_beat & !fft_sof & last_bin & chirp == 4'd15;
--- a/rtl/rcw_reg_file.sv
+++ b/rtl/rcw_reg_file.sv
@@ -34,6 +34,7 @@
   input  logic        error_sof,
   input  logic        error_eoc,
   input  logic        error_bin,
+  input  logic        error_lost,
   input  logic        frame_written,
   input  logic        frame_released
 );
@@ -44,7 +45,8 @@
   localparam logic [7:0] ADDR_COMMIT = 8'h03;
   localparam logic [7:0] ADDR_MBIST = 8'h04;
   localparam logic [7:0] ADDR_FRAMES = 8'h05;
-  localparam logic [31:0] ID_VALUE = {24'h524301, 8'(NUM_BINS)};
+  // bits [15:8]: the layout revision, 0x02 after the metal-only change that added FRAMING.lost
+  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h02, 8'(NUM_BINS)};
 
   logic write_access;
   logic stage_range;
@@ -62,7 +64,7 @@
   assign access_busy = commit_busy;
 
   // status registers
-  logic [2:0]  framing;
+  logic [3:0]  framing;
   logic [15:0] frames_written;
   logic [15:0] frames_released;
   logic        framing_clear;
@@ -78,7 +80,7 @@
       commit_wait <= 1'b0;
       access_done <= 1'b0;
     end else begin
-      framing <= (framing & ~(framing_clear ? access_wdata[2:0] : 3'b000)) | {error_bin, error_eoc, error_sof};
+      framing <= (framing & ~(framing_clear ? access_wdata[3:0] : 4'b0000)) | {error_lost, error_bin, error_eoc, error_sof};
       frames_written <= frames_written + 16'(frame_written);
       frames_released <= frames_released + 16'(frame_released);
 
@@ -100,7 +102,7 @@
     case (access_addr)
       ADDR_ID:      read_value = ID_VALUE;
       ADDR_STATUS:  read_value = {24'd0, mbist_fail, mbist_done, mbist_mode, hunting, buffer_state};
-      ADDR_FRAMING: read_value = {29'd0, framing};
+      ADDR_FRAMING: read_value = {28'd0, framing};
       ADDR_COMMIT:  read_value = {2'd0, committed_bits, 14'd0, budget_error, width_error};
       ADDR_MBIST:   read_value = {14'd0, mbist_fail, mbist_done, mbist_flags};
       ADDR_FRAMES:  read_value = {frames_released, frames_written};
--- a/rtl/rcw_top.sv
+++ b/rtl/rcw_top.sv
@@ -135,6 +135,7 @@
   logic        hunting;
   logic        error_sof;
   logic        error_eoc;
+  logic        error_lost;
   logic        error_bin;
   logic        frame_written;
   logic        frame_released;
@@ -170,6 +171,7 @@
     .mbist_flags    (mbist_flags),
     .error_sof      (error_sof),
     .error_eoc      (error_eoc),
+    .error_lost     (error_lost),
     .error_bin      (error_bin),
     .frame_written  (frame_written),
     .frame_released (frame_released)
@@ -267,6 +269,7 @@
     .event_buffer   (event_buffer),
     .error_sof      (error_sof),
     .error_eoc      (error_eoc),
+    .error_lost     (error_lost),
     .hunting        (hunting),
     .beat_valid     (beat_valid),
     .beat_data      (beat_data),
