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
@@ -3,6 +3,8 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  // the register port's core-side reset (low with rst_n or the register port's reset)
+  input  logic        port_rst_n,
 
   input  logic        access_valid,
   input  logic        access_write,
@@ -34,6 +36,7 @@
   input  logic        error_sof,
   input  logic        error_eoc,
   input  logic        error_bin,
+  input  logic        error_lost,
   input  logic        frame_written,
   input  logic        frame_released
 );
@@ -44,7 +47,9 @@
   localparam logic [7:0] ADDR_COMMIT = 8'h03;
   localparam logic [7:0] ADDR_MBIST = 8'h04;
   localparam logic [7:0] ADDR_FRAMES = 8'h05;
-  localparam logic [31:0] ID_VALUE = {24'h524301, 8'(NUM_BINS)};
+  // bits [15:8]: the layout revision, 0x02 after the metal-only change that added FRAMING.lost and ended the
+  // acknowledge of a COMMIT cut by a register port reset
+  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h02, 8'(NUM_BINS)};
 
   logic write_access;
   logic stage_range;
@@ -62,7 +67,7 @@
   assign access_busy = commit_busy;
 
   // status registers
-  logic [2:0]  framing;
+  logic [3:0]  framing;
   logic [15:0] frames_written;
   logic [15:0] frames_released;
   logic        framing_clear;
@@ -70,24 +75,29 @@
 
   assign framing_clear = write_access & access_addr == ADDR_FRAMING;
 
+  // The register port's reset clears the wait. A COMMIT cut from its handshake then ends without
+  // acknowledging a later access.
+  always_ff @(posedge clk or negedge port_rst_n) begin
+    if (!port_rst_n) begin
+      commit_wait <= 1'b0;
+    end else if (commit_start) begin
+      commit_wait <= 1'b1;
+    end else if (commit_done) begin
+      commit_wait <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       framing <= '0;
       frames_written <= '0;
       frames_released <= '0;
-      commit_wait <= 1'b0;
       access_done <= 1'b0;
     end else begin
-      framing <= (framing & ~(framing_clear ? access_wdata[2:0] : 3'b000)) | {error_bin, error_eoc, error_sof};
+      framing <= (framing & ~(framing_clear ? access_wdata[3:0] : 4'b0000)) | {error_lost, error_bin, error_eoc, error_sof};
       frames_written <= frames_written + 16'(frame_written);
       frames_released <= frames_released + 16'(frame_released);
 
-      if (commit_start) begin
-        commit_wait <= 1'b1;
-      end else if (commit_done) begin
-        commit_wait <= 1'b0;
-      end
-
       access_done <= (access_valid & !commit_start) | (commit_wait & commit_done);
     end
   end
@@ -100,7 +110,7 @@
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
@@ -144,6 +145,7 @@
   ) u_reg_file (
     .clk            (clk_core),
     .rst_n          (core_rst_n),
+    .port_rst_n     (core_port_rst_n),
     .access_valid   (access_valid),
     .access_write   (access_write),
     .access_addr    (access_addr),
@@ -170,6 +172,7 @@
     .mbist_flags    (mbist_flags),
     .error_sof      (error_sof),
     .error_eoc      (error_eoc),
+    .error_lost     (error_lost),
     .error_bin      (error_bin),
     .frame_written  (frame_written),
     .frame_released (frame_released)
@@ -267,6 +270,7 @@
     .event_buffer   (event_buffer),
     .error_sof      (error_sof),
     .error_eoc      (error_eoc),
+    .error_lost     (error_lost),
     .hunting        (hunting),
     .beat_valid     (beat_valid),
     .beat_data      (beat_data),
