--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,7 +9,8 @@
 up, saturation), the running sum of block offsets with padding, the budget
 and width checks of a commit, and helpers for width tables and the register
 view. The bench reads ``NUM_BINS`` from the ``ID`` register after reset and
-overrides no parameter.
+overrides no parameter. It expects layout revision 0x02 in ``ID`` bits
+[15:8], so ``ID`` reads 0x5243_0240 at ``NUM_BINS`` = 64.
 
 Each run is selected by ``+test=NAME`` and has a fixed ``+seed=N``, so it
 repeats exactly. The simulator appends ``+period_ns`` for ``clk_core``
@@ -61,7 +62,10 @@
        ``clk_cfg`` cycles (4 more after a core reset, and the serial check
        for ``COMMIT``), and read data stable while ``cfg_ack`` is high. Every
        read of ``ID``, ``COMMIT``, ``STAGE``, ``TABLE`` and unused addresses
-       is compared with the register model.
+       is compared with the register model. A ``COMMIT`` outside MBIST mode
+       is acknowledged no earlier than ``NUM_BINS`` cycles after its
+       earliest access edge, the fourth ``clk_core`` edge after the first
+       ``clk_cfg`` edge that sees its ``cfg_req`` high with both resets high.
    * - ``test_mbist_done``, ``test_mbist_fail``
      - Low outside MBIST mode and during a core reset. In MBIST mode
        ``test_mbist_done`` stays high once it has risen. ``test_mbist_fail``
@@ -72,6 +76,17 @@
        cycle of or the cycle after a change of ``A_BIST_EN``, judged by the
        bank model from the third clock edge on, resets included.
 
+The register model keeps every ``FRAMING`` bit, ``lost`` included, and each
+run reads ``FRAMING`` at points where no beat or request is near the read.
+``lost`` is set at the edge that accepts a beat with ``fft_sof`` low while the
+port is quiet, and ``sof`` and ``eoc`` one edge after the beat that breaks
+the framing. A write of 1 clears a bit at the fourth ``clk_core`` rising edge
+after the ``clk_cfg`` rising edge that first samples the request, before the
+bits that this edge sets, so those stay set. The bench places the clear at
+that edge only for a request raised after at least 4 idle ``clk_cfg`` cycles
+with both resets high. Any other ``FRAMING`` write is applied to the model at
+its acknowledge.
+
 The corner-turn latency of every request that finds the queue empty, the
 output idle and ``dop_ready`` high until its first beat must be exactly 12
 cycles, as specified, which is inside the bound of 13. A run stops with
@@ -146,23 +161,40 @@
        and offsets.
      - DR-2, DR-3, request binding and release
    * - ``+test=reset_traffic +seed=4``
-     - Starts from random inputs with both resets high. A core reset alone
-       at bin 57 of chirp 5 with reads and register reads running, after
-       which the input discards until ``fft_sof`` without setting
-       ``FRAMING.sof`` and the next frame is read back correctly with the
-       reset table. A register port reset alone with both data ports busy,
-       and an access in the first ``clk_cfg`` cycle after it. Both resets
-       together in mid-traffic.
+     - Starts from random inputs with both resets high. The first frame
+       breaks the framing, and ``FRAMING`` is read once the next one is
+       full. A core reset alone at bin 57 of chirp 5 with reads and register
+       reads running, after which the input discards until ``fft_sof``,
+       setting ``FRAMING.lost`` and not ``FRAMING.sof``, and the next frame
+       is read back correctly with the reset table. A register port reset
+       alone with both data ports busy, and an access in the first
+       ``clk_cfg`` cycle after it. Both resets together in mid-traffic.
+       Last, a core reset in chirp 15 with the register port idle while the
+       source sends at full rate, so the input port takes a beat as soon as
+       it opens. The first access, posted in the first ``clk_cfg`` cycle
+       after the release, must read ``FRAMING`` as 0x8.
      - DR-4, core reset in mid-traffic
    * - ``+test=reset_sweep +seed=5 +verilator+rand+reset+2
        +verilator+seed+5``
-     - From a random start state. A write to ``STAGE[2]`` with a core reset, a register port reset, or
+     - From a random start state. A beat without ``fft_sof`` after a
+       complete frame sets ``FRAMING.sof`` and not ``FRAMING.lost``. A write
+       to ``STAGE[2]`` with a core reset, a register port reset, or
        both, started in each of ten ``clk_cfg`` cycles of the access, all at
        the minimum length of 80 ns, half of them released in the high phase
        of ``clk_cfg`` with the next access posted at once. An access in
        flight at a core reset must be carried out once the core is out of
        reset. After a register port reset the word holds the old or the new
-       value and stays so. Then a frame is written and read.
+       value and stays so. A ``COMMIT`` of a legal table is cut by a
+       register port reset of 80 ns, once with ``cfg_req`` held high through
+       a reset during the check, then in each ``clk_cfg`` cycle of the
+       handshake and in the first cycle after it, each followed by a
+       ``COMMIT`` raised in the first ``clk_cfg`` cycle after the release.
+       None may be acknowledged before its own check could have run, and
+       ``TABLE`` then holds the table. Then a beat sets ``FRAMING.lost``
+       while the port is quiet, and a core reset with the source idle clears
+       it. ``FRAMING`` must read 0 in the first access, posted in the first
+       ``clk_cfg`` cycle after the release. Then a frame is written and
+       read.
      - DR-4, register access against either reset
    * - ``+test=commit +seed=6``
      - Rejected commits over the budget by 8 bits and with widths 3 and 13,
@@ -174,13 +206,22 @@
        table.
      - DR-5, width-table commit
    * - ``+test=framing +seed=7``
-     - ``fft_sof`` inside a frame (the frame restarts), ``fft_eoc`` early
-       and missing (the frame is abandoned and never readable, beats are
-       dropped until ``fft_sof``), ``fft_sof`` together with ``fft_eoc``
-       while hunting and inside a frame, beats without ``fft_sof`` after a
-       complete frame, and the write-one-to-clear rule of each ``FRAMING``
-       bit. Where ``NUM_BINS`` is below 128, requests for bins past it.
-     - Input framing rules
+     - Beats without ``fft_sof`` while the port is quiet after the reset
+       set ``FRAMING.lost`` only. Two writes of 0x8 to ``FRAMING`` follow,
+       each with one such beat placed by counting ``clk_core`` rising edges
+       from the ``clk_cfg`` edge that samples the request. A beat at the
+       fourth edge, where the write takes effect, leaves ``lost`` set, and
+       a beat one edge earlier is cleared. Then ``fft_sof`` inside a frame
+       (the frame restarts), ``fft_eoc`` early and missing (the frame is
+       abandoned and never readable, beats are dropped until ``fft_sof``),
+       ``fft_sof`` together with ``fft_eoc`` while hunting and inside a
+       frame, beats without ``fft_sof`` after a complete frame (``sof``, not
+       ``lost``), and the write-one-to-clear rule of each ``FRAMING`` bit.
+       Where ``NUM_BINS`` is below 128, requests for bins past it. Last, a
+       core reset and a single beat with ``fft_sof`` and ``fft_eoc``, which
+       sets ``eoc``, then a beat without ``fft_sof``, which sets ``sof`` and
+       not ``lost``.
+     - Input framing rules, ``FRAMING.lost``
    * - ``+test=mbist +seed=8 +verilator+rand+reset+2
        +verilator+seed+8``
      - From a random start state. A core reset with ``test_mbist`` high, then the data ports must stay
@@ -201,9 +242,12 @@
        ``NUM_BINS`` is below 128), and a commit in mid-frame.
      - DR-9, back-pressure
    * - ``+test=registers +seed=10``
-     - Reset values, unused addresses and read-only registers after writes,
-       ``STAGE`` words with every bit pattern and entries past ``NUM_BINS``,
-       and ``STATUS`` and ``FRAMES`` through two frames and their release.
+     - ``ID`` with the layout revision, and reset values. ``FRAMING.lost``
+       set by beats while the port is quiet, kept by a write of 0xFFFF_FFF7
+       and cleared by a write of 0x8. Unused addresses and read-only
+       registers after writes, ``STAGE`` words with every bit pattern and
+       entries past ``NUM_BINS``, and ``STATUS`` and ``FRAMES`` through two
+       frames and their release.
      - Register map
    * - ``+test=random +seed=11``
      - The random run with other data, gaps and bins.
@@ -216,16 +260,35 @@
 
 The twelve runs take about 5.5 s together in Verilator on the RTL at
 ``NUM_BINS`` = 64 (the bench check's ``rtl_simulation_s`` in the top's mutant
-run below). The MBIST run is the longest, at 37,162 core cycles.
+run below). The MBIST run is the longest, at 37,162 core cycles. With the
+cases of revision 0x02 they take about 4 s (``rtl_simulation_s`` in the change's
+own configuration, whose bench check takes 24 s with the build).
 
 Choices where the specification is open
 ---------------------------------------
 
-The register map gives ``COMMIT`` a reset value of 0, but its field [28:16]
-holds the bits per chirp of the committed table, which is 60 x ``NUM_BINS``
-after reset. The bench leaves that field unchecked from a core reset until
-the first accepted commit. A table of exactly 8192 bits (``NUM_BINS`` = 128)
-does not fit a 13-bit field, so bit 29 is accepted as its top bit there.
+The bench leaves ``COMMIT`` bits [29:16] unchecked from a core reset until
+the first accepted commit.
+
+A read returns the register's value from just before the edge of its
+access. The first access after a core reset in mid-frame is expected to find
+``lost`` set because the input port opens within 8 ``clk_core`` cycles of the release,
+while the register port waits two ``clk_cfg`` edges for its own
+synchronizer before it samples the request.
+
+A new access may start once ``cfg_ack`` is low. On the RTL, however, a
+write raised in the ``clk_cfg`` cycle in which ``cfg_ack`` is first seen
+low took effect later than the fourth ``clk_core`` edge after the edge that
+first sampled it, because the block was still finishing the previous
+handshake. The edge-exact cases therefore raise their write on a register
+port that has been idle for 4 ``clk_cfg`` cycles.
+
+The access edge is specified only for a request raised on an idle port with
+both resets high. The bench bounds the acknowledge of every ``COMMIT`` from
+the earliest edge that this rule would give. In the first cycles after a
+reset the register port waits two more ``clk_cfg`` edges for its
+synchronizer, so there the bound is about 8 ``clk_core`` cycles looser than
+it need be.
 
 The hunting bit of ``STATUS`` is checked while hunting after a reset or a
 framing error and inside a frame, not between two frames. An ``fft_sof``
@@ -234,7 +297,7 @@
 hunts.
 
 The buffer fields of ``STATUS`` are compared as a pair in either order,
-because which buffer takes the first frame is not specified.
+because either buffer may take a frame when both are empty.
 
 The first 4 edges after a core reset are counted from the first rising edge
 of ``clk_core`` after ``rst_core_n`` rises, so ``fft_ready`` and
@@ -371,3 +434,35 @@
 issuing chirps 1 to 15 after its buffer is handed to the writer, and the
 next frame start copies a new width table into that buffer and rewrites its
 offsets during chirp 0.
+
+Faults of revision 0x02
+-----------------------
+
+Two deliberate faults of the change are kept in ``tests/faults/`` as patches
+of ``eco/rtl.patch``. Each is applied to a copy of the project before
+``make eco-sources``, and the bench must fail on it.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Patch
+     - Fault
+     - Failing runs
+   * - ``lost_clear_wins.patch``
+     - a write of 1 to bit 3 wins over a beat that sets ``lost`` at the
+       same edge
+     - ``framing`` (the beat at the edge of the clearing write)
+   * - ``lost_after_frame.patch``
+     - ``lost`` is set by every discarded beat without ``fft_sof``, not only
+       while the port is quiet
+     - ``framing``, ``reset_sweep`` and both ``reset_traffic`` runs
+
+On release 1.4's RTL every run fails at its first ``ID`` read (0x5243_0140).
+With only the revision in ``ID`` changed to 0x02, five runs fail on
+``FRAMING.lost``: ``framing``, ``registers``, ``reset_sweep`` and both
+``reset_traffic`` runs. With the whole change but ``commit_wait`` reset by the
+core reset alone, as in release 1.4, only ``reset_sweep`` fails, on the
+acknowledge of a ``COMMIT`` raised after a register port reset that cut a
+check. In the change's configuration the mutant check caught 29
+of 30 mutants over all modules and 17 of 20 in control logic, and the four
+survivors are those described above.
--- a/tb/rcw_tb.sv
+++ b/tb/rcw_tb.sv
@@ -75,6 +75,7 @@
   localparam real RESET_NS = 80.0;
   localparam int CFG_ACCESS_LIMIT = 12;
   localparam int MARCH_CUT = 2000;
+  localparam int CFG_QUIET = 4;
 
   // run settings
   string test_name;
@@ -134,6 +135,7 @@
   } request_t;
 
   longint edge_count;
+  longint core_rises;
   bit reset_seen;
   bit core_in_reset;
   logic reset_at_rise;
@@ -173,7 +175,11 @@
   logic [1:0] commit_error_model;
   int commit_bits_model;
   bit commit_bits_known;
-  logic [2:0] framing_model;
+  logic [3:0] framing_model;
+  logic [3:0] framing_late;
+  bit framing_clear_due;
+  bit framing_clear_applied;
+  logic [3:0] framing_clear_mask;
   int frames_written_model;
   int frames_released_model;
 
@@ -207,6 +213,10 @@
   logic source_eoc;
   bit source_restart;
   bit source_stray;
+  logic [1:0] single_beats [$];
+  bit source_single;
+  int placed_beat_offset;
+  bit placed_beat_taken;
 
   // request source and output sink
   typedef struct {
@@ -249,6 +259,18 @@
   bit cfg_commit_in_flight;
   bit cfg_check_reads;
   bit background_stop;
+  int cfg_quiet_cycles;
+  bit cfg_raised_quiet;
+  bit cfg_sampled;
+  real cfg_sample_time;
+  longint cfg_sample_rises;
+  bit cfg_hold_in_reset;
+  bit commit_sampled;
+  real commit_sample_time;
+  longint commit_sample_rises;
+  real core_rise_time;
+  real cfg_edge_time;
+  longint cfg_edge_rises;
 
   initial begin
     clk_core = 1'b0;
@@ -295,7 +317,9 @@
     commit_error_model = 2'b00;
     commit_bits_model = table_bits(reset_table(), num_bins);
     commit_bits_known = 0;
-    framing_model = 3'b000;
+    framing_model = 4'b0000;
+    framing_late = 4'b0000;
+    framing_clear_due = 0;
     frames_written_model = 0;
     frames_released_model = 0;
   endfunction
@@ -347,7 +371,7 @@
 
   function automatic void store_beat(logic [511:0] data, logic eoc);
     if (eoc !== (port_bin == num_bins - 1)) begin
-      framing_model[FRAMING_EOC] = 1'b1;
+      framing_late[FRAMING_EOC] = 1'b1;
       abandon_frame();
       port_state = PORT_HUNT;
       return;
@@ -410,7 +434,7 @@
     in_beats++;
     if (port_state == PORT_FRAME) begin
       if (sof) begin
-        framing_model[FRAMING_SOF] = 1'b1;
+        framing_late[FRAMING_SOF] = 1'b1;
         abandon_frame();
         start_frame(data, eoc);
       end else begin
@@ -419,8 +443,10 @@
     end else begin
       if (sof)
         start_frame(data, eoc);
-      else if (port_state != PORT_HUNT_RESET)
-        framing_model[FRAMING_SOF] = 1'b1;
+      else if (port_state == PORT_HUNT_RESET)
+        framing_model[FRAMING_LOST] = 1'b1;
+      else
+        framing_late[FRAMING_SOF] = 1'b1;
     end
   endfunction
 
@@ -656,6 +682,7 @@
     source_data = random_beat();
     source_stray = 0;
     source_restart = 0;
+    source_single = 0;
     if (frame_start && source_stray_beats > 0) begin
       source_sof = 1'b0;
       source_eoc = 1'b0;
@@ -663,6 +690,12 @@
       source_offering = 1;
       return;
     end
+    if (frame_start && single_beats.size() > 0) begin
+      {source_sof, source_eoc} = single_beats[0];
+      source_single = 1;
+      source_offering = 1;
+      return;
+    end
     if (frame_start && source_frames == 0)
       return;
     source_sof = frame_start;
@@ -692,6 +725,10 @@
       source_stray_beats--;
       return;
     end
+    if (source_single) begin
+      void'(single_beats.pop_front());
+      return;
+    end
     if (source_bin == 0 && source_chirp == 0)
       source_frames--;
     if (source_restart) begin
@@ -731,6 +768,7 @@
     bit take_input;
     bit take_request;
     bit take_beat;
+    bit placed_beat_due;
 
     ready_in = fft_ready;
     ready_request = dop_req_ready;
@@ -783,8 +821,27 @@
     check_output(valid_out, data_out, last_out);
     check_mbist_pins(test_mbist_done, test_mbist_fail);
 
+    // a write's clear comes before the FRAMING bits that this edge sets, which then stay set
+    if (framing_clear_due && core_rises + 1 == cfg_sample_rises + 4) begin
+      framing_model = framing_model & ~framing_clear_mask;
+      framing_clear_due = 0;
+      framing_clear_applied = 1;
+    end
+    framing_model = framing_model | framing_late;
+    framing_late = 4'b0000;
+
     // input source
-    if (!source_offering && source_gap_percent < 100 && random_below(100) >= source_gap_percent)
+    placed_beat_due = placed_beat_offset > 0 && cfg_sampled && core_rises + 1 == cfg_sample_rises + placed_beat_offset;
+    if (placed_beat_due) begin
+      placed_beat_offset = 0;
+      if (source_offering || source_stray_beats > 0 || source_bin != 0 || source_chirp != 0 || ready_in !== 1'b1) begin
+        fail("bench: the input port cannot take the placed beat");
+        placed_beat_due = 0;
+      end else begin
+        single_beats.push_front(2'b00);
+      end
+    end
+    if (!source_offering && (placed_beat_due || (source_gap_percent < 100 && random_below(100) >= source_gap_percent)))
       source_next_beat();
     fft_valid = source_offering;
     fft_data = source_offering ? source_data : '0;
@@ -833,6 +890,8 @@
     end
 
     after_beat = take_input;
+    if (placed_beat_due)
+      placed_beat_taken = take_input;
     if (take_input) begin
       accept_input(source_data, source_sof, source_eoc);
       source_advance();
@@ -844,6 +903,18 @@
   always @(posedge clk_core)
     reset_at_rise <= rst_core_n;
 
+  // a clk_core edge at the instant of the sampling clk_cfg edge is not after it, whichever block runs first
+  always @(posedge clk_core) begin
+    core_rises++;
+    core_rise_time = $realtime;
+    if ($realtime == cfg_sample_time)
+      cfg_sample_rises = core_rises;
+    if ($realtime == commit_sample_time)
+      commit_sample_rises = core_rises - 1;
+    if ($realtime == cfg_edge_time)
+      cfg_edge_rises = core_rises;
+  end
+
   always @(negedge clk_core) begin
     core_step();
     ->core_tick;
@@ -890,7 +961,9 @@
         end
       end
     end else if (access.addr == ADDR_FRAMING) begin
-      framing_model = framing_model & ~access.data[2:0];
+      if (!framing_clear_applied)
+        framing_model = framing_model & ~access.data[3:0];
+      framing_clear_due = 0;
     end
   endfunction
 
@@ -910,9 +983,19 @@
     if (!reset_seen)
       return;
 
+    if (rst_cfg_n !== 1'b1 || rst_core_n !== 1'b1 || cfg_state != CFG_IDLE)
+      cfg_quiet_cycles = 0;
+    else
+      cfg_quiet_cycles++;
+
     if (rst_cfg_n !== 1'b1) begin
       if (ack !== 1'b0)
         fail("cfg_ack high during a register port reset");
+      // a request held through the reset is taken afresh once the port is out of it
+      if (cfg_hold_in_reset && cfg_state == CFG_REQ) begin
+        cfg_timer = 0;
+        return;
+      end
       if (cfg_state != CFG_IDLE) begin
         if (cfg_current.write && cfg_current.addr >= ADDR_STAGE && cfg_current.addr < ADDR_STAGE + 16)
           stage_known[cfg_current.addr - ADDR_STAGE] = 0;
@@ -952,6 +1035,13 @@
               fail($sformatf("read of address %h gave %h, expected %h (mask %h)", cfg_current.addr, rdata,
                              value, mask));
           end
+          if (cfg_commit_in_flight && !mbist_mode) begin
+            if (!commit_sampled)
+              fail("COMMIT acknowledged before its request was sampled out of reset");
+            else if (cfg_edge_rises - commit_sample_rises < 4 + num_bins)
+              fail($sformatf("COMMIT acknowledged %0d clk_core edges after it was sampled, too early for %0d bins",
+                             cfg_edge_rises - commit_sample_rises, num_bins));
+          end
           if (cfg_current.write)
             register_written(cfg_current);
           cfg_req = 1'b0;
@@ -988,9 +1078,42 @@
       cfg_timer = 0;
       cfg_core_reset_hit = (rst_core_n !== 1'b1);
       cfg_commit_in_flight = cfg_current.write && cfg_current.addr == ADDR_COMMIT;
+      cfg_raised_quiet = cfg_quiet_cycles >= CFG_QUIET;
+      cfg_sampled = 0;
+      commit_sampled = 0;
+      framing_clear_applied = 0;
     end
   endfunction
 
+  // A write takes effect at the fourth clk_core edge after the clk_cfg edge that first samples its request. The
+  // model places a FRAMING clear there only for a request raised on an idle port out of reset, and otherwise
+  // at the acknowledge.
+  always @(posedge clk_cfg) begin
+    // A COMMIT's check starts no earlier than the fourth clk_core edge after the first edge here that sees its
+    // request with both resets high, and its cfg_ack rises at an edge here. A clk_core edge at the same instant
+    // counts as after the first and before the second.
+    cfg_edge_time = $realtime;
+    cfg_edge_rises = core_rises;
+    if (rst_cfg_n !== 1'b1 || rst_core_n !== 1'b1) begin
+      commit_sampled = 0;
+    end else if (cfg_state == CFG_REQ && cfg_commit_in_flight && !commit_sampled) begin
+      commit_sampled = 1;
+      commit_sample_time = $realtime;
+      commit_sample_rises = (core_rise_time == $realtime) ? core_rises - 1 : core_rises;
+    end
+
+    if (cfg_state == CFG_REQ && !cfg_sampled) begin
+      cfg_sampled = 1;
+      cfg_sample_time = $realtime;
+      cfg_sample_rises = core_rises;
+      if (cfg_raised_quiet && rst_core_n === 1'b1 && rst_cfg_n === 1'b1 && cfg_current.write
+          && cfg_current.addr == ADDR_FRAMING) begin
+        framing_clear_due = 1;
+        framing_clear_mask = cfg_current.data[3:0];
+      end
+    end
+  end
+
   always @(negedge clk_cfg) begin
     cfg_step();
     ->cfg_tick;
@@ -1106,10 +1229,17 @@
   endtask
 
   task automatic wait_source_idle();
-    while (source_frames > 0 || source_offering || source_stray_beats > 0 || source_bin != 0 || source_chirp != 0)
+    while (source_frames > 0 || source_offering || source_stray_beats > 0 || single_beats.size() > 0
+           || source_bin != 0 || source_chirp != 0)
       @(core_tick);
   endtask
 
+  task automatic send_single_beat(logic sof, logic eoc);
+    single_beats.push_back({sof, eoc});
+    wait_source_idle();
+    cycles(4);
+  endtask
+
   // reset asserted in the high phase of clk_core, so that no predicted transfer is cut short
   task automatic assert_resets(bit core, bit cfg);
     @(posedge clk_core);
@@ -1220,7 +1350,32 @@
   endtask
 
   task automatic check_framing(string what);
-    reg_expect(ADDR_FRAMING, {29'd0, framing_model}, what);
+    reg_expect(ADDR_FRAMING, {28'd0, framing_model}, what);
+  endtask
+
+  // the model is compared after the read, since beats may still arrive while the read is in flight
+  task automatic expect_framing(logic [3:0] value, string what);
+    logic [31:0] data;
+    reg_read(ADDR_FRAMING, data);
+    if (framing_model !== value)
+      fail($sformatf("bench: FRAMING model %b where the case needs %b (%0s)", framing_model, value, what));
+    if (data !== {28'd0, value})
+      fail($sformatf("%0s: read %h, expected %h", what, data, {28'd0, value}));
+  endtask
+
+  // a write of 1 to FRAMING.lost with a beat without fft_sof at the given edge after the request is sampled
+  task automatic clear_lost_with_beat(int offset);
+    int id;
+    cfg_cycles(CFG_QUIET + 1);
+    placed_beat_offset = offset;
+    placed_beat_taken = 0;
+    id = cfg_post(1, ADDR_FRAMING, 32'h8);
+    cfg_wait(id);
+    cycles(4);
+    if (placed_beat_offset != 0 || !placed_beat_taken)
+      fail($sformatf("bench: no beat taken at edge %0d after the clearing write was sampled", offset));
+    if (!framing_clear_applied)
+      fail("bench: the clearing write was not placed at its edge");
   endtask
 
   task automatic check_frames(string what);
@@ -1376,6 +1531,7 @@
     inject_bin = 3;
     send_frames(3);
     wait_frames(1);
+    check_framing("FRAMING after beats discarded behind the early fft_eoc");
     plan_frame_reads(40, 2, 0);
     background_stop = 0;
     fork
@@ -1430,6 +1586,20 @@
     plan_frame_reads(12, 2, 0);
     wait_reads_done();
     check_status("STATUS after the reset runs");
+
+    // Core reset in mid-frame with the register port idle. The source goes on with the frame at full rate, so a
+    // beat is taken as soon as the input port opens, before the register port leaves reset.
+    cfg_cycles(CFG_QUIET);
+    source_gap_percent = 0;
+    send_frames(1);
+    wait_port_at(CHIRPS - 1, 0);
+    assert_resets(1, 0);
+    #(RESET_NS);
+    release_in_cfg_high(1, 0);
+    expect_framing(4'b1000, "FRAMING in the first access after a core reset in mid-frame");
+    wait_source_idle();
+    cycles(4);
+    check_framing("FRAMING after the rest of the frame");
   endtask
 
   // a write of a STAGE word, with one reset started in each clk_cfg cycle of the access
@@ -1442,6 +1612,9 @@
     bit acked;
     width_table_t over;
     int in_flight [3];
+    int cut_cycles;
+    int cut_before_ack;
+    bit cut_after_handshake;
 
     // a rejected commit and a FRAMING bit, both cleared by every core reset
     over = widest_table();
@@ -1452,7 +1625,7 @@
     source_stray_beats = 1;
     wait_source_idle();
     cycles(4);
-    check_framing("FRAMING before the sweep");
+    expect_framing(4'b0001, "FRAMING after a beat between frames, before the sweep");
 
     for (int kind = 0; kind < 3; kind++) begin
       in_flight[kind] = 0;
@@ -1510,6 +1683,55 @@
     $display("resets with the write in flight: %0d core, %0d register port, %0d both of 10 each", in_flight[0],
              in_flight[1], in_flight[2]);
 
+    // A COMMIT cut by a register port reset is completed in the core without an acknowledge. A COMMIT raised in
+    // the first clk_cfg cycle after the release is acknowledged only after its own check.
+    load_table(random_valid_table());
+
+    // request held high through a reset during the check
+    cfg_cycles(CFG_QUIET);
+    cfg_hold_in_reset = 1;
+    id = cfg_post(1, ADDR_COMMIT, 32'h1);
+    @(cfg_tick);
+    cfg_cycles(2);
+    assert_resets(0, 1);
+    #(RESET_NS);
+    release_in_cfg_high(0, 1);
+    cfg_wait(id);
+    cfg_hold_in_reset = 0;
+
+    // a reset in each clk_cfg cycle of the handshake and in the first cycle after it
+    cut_cycles = 0;
+    cut_before_ack = 0;
+    cut_after_handshake = 0;
+    while (!cut_after_handshake) begin
+      cfg_cycles(CFG_QUIET);
+      id = cfg_post(1, ADDR_COMMIT, 32'h1);
+      @(cfg_tick);
+      cfg_cycles(cut_cycles);
+      cut_before_ack += (cfg_state == CFG_REQ) ? 1 : 0;
+      cut_after_handshake = cfg_completed > id;
+      assert_resets(0, 1);
+      #(RESET_NS);
+      release_in_cfg_high(0, 1);
+      reg_write(ADDR_COMMIT, 32'h1);
+      cut_cycles++;
+    end
+    $display("register port resets in %0d clk_cfg cycles of a COMMIT, %0d before its acknowledge", cut_cycles,
+             cut_before_ack);
+    reg_read(ADDR_COMMIT, value);
+    for (int i = 0; i < 16; i++)
+      reg_read(ADDR_TABLE + 8'(i), value);
+
+    // lost set after the last reset, then a core reset with the source idle and a read in the first cycle after it
+    source_stray_beats = 1;
+    wait_source_idle();
+    cycles(4);
+    expect_framing(4'b1000, "FRAMING after a beat while the port is quiet");
+    assert_resets(1, 0);
+    #(RESET_NS);
+    release_in_cfg_high(1, 0);
+    expect_framing(4'b0000, "FRAMING in the first access after a core reset with the source idle");
+
     // the data ports still work
     commit_table(random_valid_table(), 2'b00);
     send_frames(1);
@@ -1583,6 +1805,19 @@
   task automatic run_framing();
     source_full_scale = 0;
     source_gap_percent = 0;
+
+    // beats without fft_sof while the port is quiet after the reset
+    source_stray_beats = 3;
+    wait_source_idle();
+    cycles(4);
+    expect_framing(4'b1000, "FRAMING after beats while the port is quiet");
+
+    // a beat at the edge where the clearing write takes effect wins, one edge earlier it is cleared
+    clear_lost_with_beat(4);
+    expect_framing(4'b1000, "FRAMING after a beat at the edge of the clearing write");
+    clear_lost_with_beat(3);
+    expect_framing(4'b0000, "FRAMING after a beat one edge before the clearing write");
+
     commit_table(random_valid_table(), 2'b00);
 
     // fft_sof inside a frame restarts it
@@ -1649,22 +1884,30 @@
       fail("bench: an abandoned frame was counted");
 
     // beats without fft_sof after a complete frame
-    reg_write(ADDR_FRAMING, 32'h7);
+    reg_write(ADDR_FRAMING, 32'hf);
     send_frames(1);
     wait_frames(2);
     source_stray_beats = 3;
     wait_source_idle();
     cycles(4);
-    check_framing("FRAMING after beats between frames");
+    expect_framing(4'b0001, "FRAMING after beats between frames");
     send_frames(1);
     plan_frame_reads(20, 0, 1);
     wait_frames(3);
     plan_frame_reads(20, 0, 1);
     wait_reads_done();
     check_framing("FRAMING after the reads");
-    reg_write(ADDR_FRAMING, 32'h7);
+    reg_write(ADDR_FRAMING, 32'hf);
     check_framing("FRAMING after clearing all");
     check_frames("FRAMES after the framing runs");
+
+    // after a core reset, fft_sof with fft_eoc ends the quiet, so a later beat without fft_sof sets sof
+    pulse_resets(1, 0, RESET_NS);
+    wait_ready_after_reset();
+    send_single_beat(1'b1, 1'b1);
+    expect_framing(4'b0010, "FRAMING after fft_sof with fft_eoc as the first beat after a core reset");
+    send_single_beat(1'b0, 1'b0);
+    expect_framing(4'b0011, "FRAMING after a beat without fft_sof behind it");
   endtask
 
   // a March from a core reset over one bank whose output bit is stuck
@@ -1776,6 +2019,7 @@
     logic [7:0] unused [$];
 
     // reset values
+    reg_expect(ADDR_ID, {16'h5243, LAYOUT_REVISION, 8'(num_bins)}, "ID");
     check_status("STATUS after reset");
     check_framing("FRAMING after reset");
     check_frames("FRAMES after reset");
@@ -1786,6 +2030,16 @@
     end
     reg_read(ADDR_COMMIT, data);
 
+    // FRAMING.lost is cleared by a write of 1 to bit 3 only
+    source_stray_beats = 2;
+    wait_source_idle();
+    cycles(4);
+    expect_framing(4'b1000, "FRAMING after beats while the port is quiet");
+    reg_write(ADDR_FRAMING, 32'hffff_fff7);
+    expect_framing(4'b1000, "FRAMING after a write of 1 to every other bit");
+    reg_write(ADDR_FRAMING, 32'h8);
+    expect_framing(4'b0000, "FRAMING after a write of 1 to bit 3");
+
     // unused addresses and read-only registers
     for (int a = 6; a < 16; a++)
       unused.push_back(8'(a));
@@ -1859,6 +2113,7 @@
   initial begin
     failures = 0;
     edge_count = 0;
+    core_rises = 0;
     reset_seen = 0;
     core_in_reset = 0;
     release_edge = 0;
@@ -1884,6 +2139,9 @@
     source_stray_beats = 0;
     source_restart = 0;
     source_stray = 0;
+    source_single = 0;
+    placed_beat_offset = 0;
+    placed_beat_taken = 0;
     source_data = '0;
     source_sof = 0;
     source_eoc = 0;
@@ -1906,6 +2164,19 @@
     cfg_captured = '0;
     cfg_commit_in_flight = 0;
     cfg_check_reads = 0;
+    cfg_quiet_cycles = 0;
+    cfg_raised_quiet = 0;
+    cfg_sampled = 0;
+    cfg_sample_time = -1.0;
+    cfg_sample_rises = 0;
+    cfg_hold_in_reset = 0;
+    commit_sampled = 0;
+    commit_sample_time = -1.0;
+    commit_sample_rises = 0;
+    core_rise_time = -1.0;
+    cfg_edge_time = -1.0;
+    cfg_edge_rises = 0;
+    framing_clear_applied = 0;
     reset_core_model();
     clear_statistics();
 
