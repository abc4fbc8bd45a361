Design review
=============

The plan was reviewed before any design work against the requirements
alone. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across the levels and corners,
the clock and power plans, and the design's own hazards. Findings DR-1 to
DR-9 come from that review and R2-1 to R2-5 from a second reading of the
corrected plan. Every fix below is part of the plan, the interface or the
physical design. The last column names what covers each case (testbench
runs by their plusarg), not its result.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Bins 0 to 38 at 12 bits and the rest at 4 bits fit the budget (8168
       of 8192 bits). Padding makes every wide block two words, so the wide
       zone writes one word a cycle into one bank while reads take a
       quarter of it. About 21 words back up against an 8-word FIFO, and
       ``fft_ready`` falls for 7 to 19% of each chirp.
     - high
     - Write FIFO of 40 words with its almost-full threshold derived from
       the words in flight. Padded rates stated (Plan, Write FIFO).
     - ``+test=zones`` with that table scaled to ``NUM_BINS`` and concurrent two-word reads,
       ``in_cycles_per_beat`` at 2.0
   * - DR-2
     - A release request is accepted in cycle 0 and the next request in
       cycle 32 while the buffer is still being read, so its first chirps
       issue before the swap. Requests behind a release could read the old
       frame, mix two frames, or stall both sides at every frame change.
     - high
     - A request is bound to a buffer when accepted and reads its width and
       offset once. After a release, requests are accepted only into the
       next full buffer. The released buffer goes to the writer after the
       release request's chirp 0 command.
     - ``+test=workload`` over three or more frames at full rate on both
       sides, checked beat for beat across each swap, and ``+test=swap``
       with a request in the first cycle a frame is full
   * - DR-3
     - The write port had no bank, so chirps 0 to 3 reached the same
       in-bank address and chirp 1 overwrote chirp 0. A frame declared full
       after a fixed delay is read too early when the write FIFO is backed
       up.
     - medium
     - ``wr_bank`` on the write port. The last word of a frame carries a
       marker, and each partition reports ``wr_done`` once it is in its
       bank.
     - ``+test=swap``, reading every chirp of a frame whose last chirp ends
       in a wide zone, from the first cycle the frame is full
   * - DR-4
     - The core raises the acknowledge, a core reset clears it 20 ns later,
       and the second ``clk_cfg`` synchronizer stage still raises
       ``cfg_ack`` during the reset. Neither side of the handshake saw the
       other's reset, so a write could be lost or repeated.
     - medium
     - Each reset is synchronized into the other domain and clears that
       side of the handshake. Address and data holding flops are not reset,
       the minimum reset lengths cover both synchronizers, and register
       writes are safe to repeat.
     - ``+test=reset_traffic`` and ``+test=reset_sweep``, each reset alone and both together at minimum
       length, from a random start state, in every cycle of a register
       transfer, with an access in the first cycle after each reset
   * - DR-5
     - A commit while buffer A is read with table T0 and buffer B written
       with T1 had nowhere to go, and the prefix sum updated in place moved
       bin 10 of A from word 9 to word 20 during its readout.
     - medium
     - A commit carries widths only. It is checked serially against the
       budget and copied in one cycle to a committed table, which the next
       frame start takes. Offsets come from the write address's running
       sum.
     - ``+test=commit`` with both buffers busy, exactly at the budget, one
       bin over it, and with a width outside 4 to 12
   * - DR-6
     - A sequencer that raises ``A_BIST_EN`` with the first write at
       address 0 and drops it after the last read changes the enable next
       to an access. The macro's datasheet forbids this, and neither
       timing analysis nor the model shows it. ``A_BIST_CLK`` was left
       unconnected.
     - medium
     - ``A_BIST_EN`` comes from a register that follows ``test_mbist`` and
       is set in reset. Both memory enables are low for a cycle on each
       side of a change. ``A_BIST_CLK`` is on the ``A_CLK`` leaf.
     - ``+test=mbist`` with an assertion at every bank that no access falls
       within one cycle of an ``A_BIST_EN`` change, and the same assertion
       in the MBIST simulation of the final netlist
   * - DR-7
     - North to south straps on TopMetal2 run against the layer's
       direction and are not built, so the north row and the spine are fed
       only down the 30 µm channel. About 34 mA through 2.2 ohm of channel
       TopMetal1 drops 75 mV against the top's share of 14.4 mV.
     - high
     - The partition stops at Metal5, where its supply pins are. The top
       owns TopMetal1 (north to south) and TopMetal2 (east to west) in their
       preferred directions, with TopMetal2 buses at the taps (Physical
       design, Power grid).
     - The top's IR and current-density run at the recorded taps, with its
       maps, and the grid check at both levels
   * - DR-8
     - With the top's registers balanced to the partition clock pins, they
       are clocked at 2.3 ns and the partitions' registers at 4.6 ns. That
       leaves about 2.3 ns of skew between the levels and about 0.65 ns of
       hold violation at the fast corner on every net from the top into a
       partition.
     - high
     - The top's registers are balanced to the partitions' registers using
       each partition pin's measured insertion delay, and the insertion
       budget is split again (Physical design, Clock trees).
     - The flat timing script across the hierarchy in every mode and
       corner, with its skew and insertion figures
   * - DR-9
     - A registered pop from the merge to each partition's response FIFO
       lets one entry leave every two cycles. One spine register makes the
       loop three cycles, and a frame then takes 6144 cycles to read
       against 4096 to write.
     - medium
     - Responses return at a fixed latency with no back-pressure across the
       boundary, into a six-entry response buffer in the top. The read
       scheduler issues a command only when it holds a credit.
     - ``out_cycles_per_bin_chirp`` of ``+test=workload`` at 2.0, and
       ``+test=random`` with long random stretches of ``dop_ready`` low
   * - R2-1
     - The released buffer goes to the writer after the release request's
       chirp 0 command, and ``dop_ready`` then stays low for 600 cycles.
       The reads of chirps 1 and 2 wait behind the stalled output, and the
       writer reaches those chirps first and overwrites blocks not yet
       read.
     - high
     - A beat of chirp n is accepted into a released buffer only after the
       release request's chirp n command has been issued (Plan, Request
       binding and release).
     - ``+test=swap`` with ``dop_ready`` low for 20 x ``NUM_BINS`` cycles after the
       release request's chirp 0 command
   * - R2-2
     - The staging table holds 39 bins at 12 bits and 89 at 4 bits, which
       fits. After the serial check has passed bin 39, a staging write sets
       it to 12 bits, and the copy commits a table of 8260 bits against
       8192, which overruns the chirp's 128 words.
     - medium
     - ``COMMIT`` is acknowledged only after the check and the copy, so no
       staging write can fall between them.
     - ``+test=commit`` with a staging write right after the commit's
       acknowledge
   * - R2-3
     - Port hold was signed off against neighbours clocked at 4.3 ns,
       while they are built to 5.1 ns. A ``dop_data`` flop launching at
       4.3 ns with about 0.4 ns of delay changes before the Doppler
       register, clocked at 5.1 ns, captures. The FFT inputs lose 0.8 ns of
       setup in the same way.
     - high
     - The neighbours' clock arrival is fixed at 5.1 ns. The SDC adds the
       0.8 ns difference to the -max of the inputs from both neighbours and
       takes it from the -min of the outputs to them, scaled at the fast
       corner (Physical design, Timing between the levels).
     - Timing sign-off of the top in every mode and corner, and the flat
       timing script
   * - R2-4
     - The outcome of an ``fft_sof`` or ``fft_eoc`` mismatch was not
       defined. A core reset at bin 57 of chirp 5, with the FFT carrying
       on, restarts the bin count mid-frame and shifts every later frame.
     - high
     - After reset the input discards beats until ``fft_sof``. A later
       mismatch sets a ``FRAMING`` bit and abandons the frame without
       marking it full, and the input restarts at the next ``fft_sof``
       (Interface, Input port).
     - ``+test=reset_traffic`` with a core reset at bin 57 of chirp 5 and the FFT
       continuing, and the framing errors of ``+test=framing``
   * - R2-5
     - With the wide zone at the end of the chirp, the last words reach the
       banks about 37 cycles after the last beat. Full was declared only
       after ``wr_done``, so the release request's chirp 0 command came
       about 4 cycles late in every second frame and the turnaround
       overran its spare cycles.
     - medium
     - Requests are accepted for a frame once its last beat is accepted,
       and only chirp 15 commands wait for ``wr_done`` from all four
       partitions. Chirps 0 to 14 are in their banks long before (Plan,
       Frame buffers).
     - ``+test=zones`` with the wide zone last, and
       ``in_cycles_per_beat`` of ``+test=workload``

Metal-only change of revision 0x02
----------------------------------

The change request for ``FRAMING.lost`` and the layout revision in ``ID``
was reviewed by reading it against the specification and the RTL alone.
Findings ER-1 to ER-5 come from that review, and the text of the change
(Interface, Input port, Register map and Revisions) holds their fixes.
Findings EM-1 to EM-9 come from one round of review of the mapping of the
RTL patch onto the top's spare cells, before the patch was made on the
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - ``lost`` was defined as a beat discarded while hunting after reset,
       but the port hunts again after every framing error. A core reset,
       then a beat with ``fft_sof`` and ``fft_eoc`` high, then one with
       ``fft_sof`` low, would set ``lost`` where the RTL's ``quiet`` has
       already ended.
     - high
     - ``lost`` is set only while the port is quiet: from a core reset
       until it accepts any beat with ``fft_sof`` high. That sequence sets
       ``eoc`` and then ``sof``, never ``lost``.
     - ``+test=framing`` with that sequence, on the patched bench
   * - ER-2
     - The reset rows said that a core reset clears ``lost``. In
       mid-traffic the source keeps sending, the port leaves reset before
       the register port, and the first access reads ``lost`` set.
     - medium
     - The row on a core reset in mid-traffic says so, and that with the
       source idle the first access reads 0.
     - ``+test=reset_traffic`` and ``+test=reset_sweep``, on the patched
       bench
   * - ER-3
     - The spare flip-flop could take its clock from any nearby leaf. A
       leaf behind a clock gate would clock it only while that gate is
       enabled, and the bit would never be set.
     - high
     - The clock pin goes to the ungated leaf that clocks ``framing[0]``,
       which has room under the fanout limit of 8.
     - The sign-off command's equiv check (clock and edge of every
       register) on the changed top
   * - ER-4
     - The shared top configuration named ``design`` and ``[files]``.
       Included files add up and none can override another, so a
       configuration of the changed top could not name its own.
     - medium
     - Each top configuration names its own design and files, and the
       shared file holds neither.
     - ``signoff validate`` on every top configuration, and the sign-off
       runs of both tops
   * - ER-5
     - The change described ``lost`` only in the RTL patch, so the
       specification of the main tree would not describe the chip that is
       released.
     - medium
     - The interface document describes both revisions, and integration
       is told how to tell them apart.
     - Interface, Revisions, and the integration notes
   * - EM-1
     - The input port's ``quiet`` register is held inverted, since the
       kit's scan flip-flop has a reset and no set. A mapping that took its
       output as ``quiet`` would set ``lost`` on stray beats after a frame
       and never before one.
     - high
     - The mux that forms ``error_lost`` selects on the register's output
       as not-quiet, and the stage stops unless ``error_sof`` is built from
       that output as expected.
     - The equiv and rtl checks of the changed top, and
       ``+test=framing`` (a stray beat after a frame)
   * - EM-2
     - A spare's output was never routed, so wires of other nets could pass
       over it and leave the router no access point.
     - medium
     - The routing stage also takes up the nets with a wire on Metal1 or
       Metal2 within 0.5 µm of a used spare's output, and the bound on
       ``nets_rerouted`` allows for them.
     - The routing and goals checks of the changed top
   * - EM-3
     - An eighth sink on a clock leaf reaches the libraries' fanout limit,
       and its load delays the other sinks of the leaf, which could then
       lose hold.
     - medium
     - The stage stops on a leaf that already has 8 sinks. The hold of
       every sink of the leaf is read after the change.
     - The slack and electrical checks of the changed top, and flat timing
   * - EM-4
     - The new register must be cleared by the core reset, as ``framing``
       is. A reset net of the register port's clock would clear it at a
       configuration reset too.
     - medium
     - The reset pin goes to the nearest reset net of the register file's
       own registers that has room under the fanout limit.
     - The equiv check (reset of every register) and the four-state
       simulation of the changed top
   * - EM-5
     - The ID's select net could have loads besides bit 8, which the
       change would then alter.
     - low
     - Only the select input of bit 8's own term is tied high, so no
       other load of the select net changes, and the net also drives the
       new mux of bit 9.
     - The equiv and rtl checks, and the ``ID`` read of the patched bench
       on the changed netlist
   * - EM-6
     - Read data bit 3 passes ``lost`` through a mux on FRAMING's select
       in place of the old term. That holds only if every other term of
       bit 3 is 0 at address 0x02.
     - medium
     - The mux keeps the old term at every other address; the proof of the
       changed netlist against the patched RTL decides the rest.
     - The equiv and rtl checks of the changed top
   * - EM-7
     - A register stitched into a chain of another clock, or between a
       chain's end and its port buffer, would break shift or need a lockup
       latch.
     - medium
     - The register goes between ``framing[0]`` and ``framing[1]``, which
       share its clock leaf, in chain 75, which grows by one.
     - Scan shift simulation of the changed top, which traces the chains
       from the netlist
   * - EM-8
     - ``error_lost`` runs from the input port to the register file. A
       net longer than the spares' reach would be slow and, on a gate
       input with no diode, could break the antenna rules.
     - medium
     - The spare that forms it lies next to the ``quiet`` register, and the
       stage stops where a pin of the change lies further than 300 µm from
       the nearest pin of its net.
     - The antenna check of the changed top and the strict antenna deck
       on its GDS
   * - EM-9
     - Routing the change could alter a layer below Metal1 or the
       TopMetal layers, which the change must leave as they are.
     - high
     - The change's nets are routed on Metal2 to Metal5 only, and no cell
       is added, removed, moved or resized.
     - The frozen check (base layers, TopMetal layers) and the layer
       comparison of the two GDS files (``make eco-layers``)
