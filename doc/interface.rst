Interface
=========

The range-cube writer is seen from outside as ``rcw_top``. It takes range
bins on the ``fft_`` port, returns bins in corner-turn order on the ``dop_``
port, and is configured over the ``cfg_`` register port. This document gives
every port of both levels, the register map, and the outcome wherever two
requests can meet on one address or resource. The data formats, the
compression arithmetic and the derivations are in the Plan.

All data ports are synchronous to the rising edge of ``clk_core``, except the
register port, which is synchronous to ``clk_cfg``. A transfer on a
valid/ready pair takes place at a rising edge at which both are high. Cycle
numbers below count rising edges of ``clk_core``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_BINS``
     - 64 in this design (64 to 128 accepted), set in ``rcw_top``
     - range bins per chirp, and the frame budget of ``NUM_BINS`` x 64 bits
       per chirp and partition
   * - chirps per frame
     - 16
     - fixed
   * - ``RD_LATENCY``
     - 7
     - cycles from ``rd_valid`` to ``rsp_valid`` at a partition
   * - ``WFIFO_DEPTH``
     - 40
     - write FIFO entries per partition
   * - scan chains
     - 16 per partition, 32 of the top's own
     - ``test_scan_in`` and ``test_scan_out`` widths

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - north
     - core clock, 103 MHz (9.708 ns)
   * - ``clk_cfg``
     - in
     - 1
     - north
     - register port clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - north
     - core reset, active low, asserted asynchronously
   * - ``rst_cfg_n``
     - in
     - 1
     - north
     - register port reset, active low, asserted asynchronously
   * - ``fft_valid``
     - in
     - 1
     - west
     - a range bin is offered
   * - ``fft_ready``
     - out
     - 1
     - west
     - registered; the bin is accepted at an edge where both are high
   * - ``fft_data``
     - in
     - 512
     - west
     - channel c in bits [32c+31:32c] as {Q, I}, 16-bit two's complement
   * - ``fft_sof``
     - in
     - 1
     - west
     - first beat of a frame (bin 0 of chirp 0)
   * - ``fft_eoc``
     - in
     - 1
     - west
     - last beat of a chirp (bin ``NUM_BINS`` - 1)
   * - ``dop_req_valid``
     - in
     - 1
     - east
     - a corner-turn request is offered
   * - ``dop_req_ready``
     - out
     - 1
     - east
     - registered; the request is accepted at an edge where both are high
   * - ``dop_req_bin``
     - in
     - 7
     - east
     - range bin of the request
   * - ``dop_req_release``
     - in
     - 1
     - east
     - this request is the last one for its frame buffer
   * - ``dop_valid``
     - out
     - 1
     - east
     - an output beat is offered
   * - ``dop_ready``
     - in
     - 1
     - east
     - the Doppler engine takes the beat
   * - ``dop_data``
     - out
     - 256
     - east
     - eight channels, channel k of the beat in bits [32k+31:32k] as {Q, I}
   * - ``dop_last``
     - out
     - 1
     - east
     - last beat of a request (beat 31)
   * - ``cfg_req``
     - in
     - 1
     - north
     - access request, held until ``cfg_ack`` is high
   * - ``cfg_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - north
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - north
     - access done, held until ``cfg_req`` is low
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - west
     - scan test mode
   * - ``test_scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mbist``
     - in
     - 1
     - west
     - memory test mode, sampled while ``rst_core_n`` is low
   * - ``test_scan_in``
     - in
     - 96
     - west
     - chain inputs; bits [16p+15:16p] feed partition p, bits [95:64] the
       top's own chains
   * - ``test_scan_out``
     - out
     - 96
     - east
     - chain outputs, in the same order
   * - ``test_mbist_done``
     - out
     - 1
     - east
     - the memory test has finished
   * - ``test_mbist_fail``
     - out
     - 1
     - east
     - the memory test found a fault in any bank

Input port
~~~~~~~~~~

One beat carries one range bin of all 16 channels. Beats of a frame come in
the order bin 0 to ``NUM_BINS`` - 1 of chirp 0, then of chirp 1, up to chirp
15. ``fft_sof`` is high on the first beat of the frame only, and ``fft_eoc``
on the last beat of each chirp only.

``fft_ready`` is a register. It is low in the cycle after every accepted beat,
so at most one beat is accepted every two cycles. It is also low while any
partition's write FIFO is almost full, while no frame buffer is free for a
new frame, while a beat would be written into a chirp of a released buffer
that the release request has not yet read (see Frame buffers), during a core
reset and in MBIST mode. At the sustained rate of one beat every two cycles
with any width table within the budget, ``fft_ready`` falls only between
frames, when no buffer is free.

After a core reset the input port is hunting. It accepts and discards beats
until one with ``fft_sof`` high, which starts a frame. A frame that breaks the
framing rules is abandoned: the error bit is set, the frame buffer returns to
empty without being marked full, and the port hunts again. The framing rules
are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``fft_sof`` high on a beat other than the first of a frame
     - ``FRAMING.sof`` set; the current frame is abandoned and this beat starts
       a new frame
   * - ``fft_sof`` low on the beat after a complete frame, or while hunting
     - beat discarded; ``FRAMING.sof`` set, except while hunting after a
       core reset before any beat with ``fft_sof`` high has been accepted:
       there revision 0x02 sets ``FRAMING.lost`` and revision 0x01 sets
       nothing
   * - ``fft_eoc`` low on bin ``NUM_BINS`` - 1, or high on any other bin
     - ``FRAMING.eoc`` set; the frame is abandoned, this beat discarded, and
       the port hunts

After a core reset the port is quiet until it accepts a beat with
``fft_sof`` high, whether or not that beat starts a frame: with ``fft_eoc``
high it sets ``FRAMING.eoc``, and beats discarded after it set
``FRAMING.sof``, not ``FRAMING.lost``. Each accepted beat with ``fft_sof``
low while the port is quiet sets ``FRAMING.lost`` (revision 0x02), so the
host can tell that the range FFT sent data before the block was ready.

A ``FRAMING`` bit is set at a ``clk_core`` rising edge and reads set from
the cycle after it. ``lost`` is set at the edge that accepts the beat
(``fft_valid`` and ``fft_ready`` high), ``sof`` and ``eoc`` one edge later,
and ``bin`` one edge after the edge that accepts its request.
A beat with ``fft_sof`` low that is discarded while the port hunts or is
quiet never sets ``eoc``, whatever its ``fft_eoc``.

An access started on an idle register port (``cfg_ack`` low for at least 4
``clk_cfg`` cycles, both resets high) is carried out at the fourth
``clk_core`` rising edge after the ``clk_cfg`` rising edge at which the
block first samples ``cfg_req`` high (two synchronizer stages, the access,
and the write or the read). A write changes the register at that edge, and
a read returns the value that the register held just before it. A
``clk_core`` edge at the same instant as that ``clk_cfg`` edge may count
either way, so a bench must not rely on one. An access started earlier
waits for the previous handshake to clear, and its edge is later. A bit
that is set at the edge at which a write of 1 clears it stays set: a beat
with ``fft_sof`` low accepted at that edge keeps ``lost`` set, and one
accepted one edge earlier is cleared; for ``sof`` and ``eoc`` the beat that
wins is the one accepted one edge before, and for ``bin`` the request
accepted one edge before.

Port timing
~~~~~~~~~~~

The range FFT and the Doppler engine clock their port registers at 5.1 ns
insertion delay from the common clock source at the slow corner, while this
block's port registers are planned at 4.3 ns. The 0.8 ns difference is
allowed for in the port constraints: it is added to the input delay of the
``fft_`` and ``dop_`` inputs for setup, and subtracted from the minimum
output delay of the ``fft_`` and ``dop_`` outputs for hold. At the fast
corner the difference is scaled by the ratio of fast to slow clock buffer
delay. The budgets themselves are 3.9 ns at the FFT port and 4.4 ns at the
Doppler port, counted from the mean clock arrival at the port registers.

Output port
~~~~~~~~~~~

A request names a bin and returns its 16 chirps in order, two beats per
chirp, 32 beats in all. Beat 2n carries channels 0 to 7 of chirp n, beat
2n + 1 channels 8 to 15, and ``dop_last`` is high on beat 31. Beats of
successive requests follow in the order the requests were accepted.
``dop_valid``, ``dop_data`` and ``dop_last`` are held while ``dop_valid``
is high and ``dop_ready`` low.

``dop_req_ready`` is a register. It is high when the request queue (two
entries, the request whose read commands are being issued included) has
room and a frame buffer is open for reading (see Frame buffers). A request
whose bin is ``NUM_BINS`` or above is accepted, returns 32 beats of zero
samples, and sets ``FRAMING.bin``.

The corner-turn latency is counted from the cycle in which a request is
accepted to the cycle in which its first beat is offered on ``dop_valid``.
It is 12 cycles when the request queue and the response buffer are empty,
``dop_ready`` is high and the request does not wait for a frame to be
completely written. The bound is 13.

At the sustained rate, requests arrive back to back and ``dop_ready`` is
high. The output then delivers one bin-chirp every two cycles, without a gap
between requests or at a frame buffer swap. The exception is a frame whose
chirps end in 12-bit blocks at ``NUM_BINS`` of 88 or more: the chirp 15
reads of its first request wait for the frame's last words, so the output
can pause before beat 30, by at most 36 cycles at a time and 36 cycles in
all over a sustained run (Plan, Both sides at full rate). The sustained
rate stays at two cycles per bin-chirp.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on ``clk_cfg``. The host drives
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, holds
them until ``cfg_ack`` is high, then lowers ``cfg_req``. The block lowers
``cfg_ack`` after it has seen ``cfg_req`` low. A new access may start once
``cfg_ack`` is low. ``cfg_rdata`` holds the read data while ``cfg_ack`` is
high. The register file is in ``clk_core``, so an access takes about six
``clk_cfg`` cycles. A write to ``COMMIT`` is acknowledged only after the
check and the copy have finished.

Register map
~~~~~~~~~~~~

Word addresses on ``cfg_addr``. Unused addresses read as zero and ignore
writes. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5243_rrnn
     - bits [7:0] ``NUM_BINS`` (0x40), bits [15:8] the layout revision
       ``rr`` (see Revisions), bits [31:16] 0x5243
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [1:0] state of buffer 0, [3:2] state of buffer 1 (0 empty, 1 writing,
       2 full, 3 reading), [4] input hunting, from a core reset, an
       abandoned frame or a discarded beat until a frame starts, [5] MBIST
       mode, [6] MBIST done,
       [7] MBIST fail
   * - 0x02
     - ``FRAMING``
     - RW1C
     - 0
     - sticky error bits: [0] ``sof``, [1] ``eoc``, [2] ``bin``, [3]
       ``lost`` (revision 0x02; 0 in revision 0x01); writing 1 clears a
       bit, and a bit set in the cycle of the clear stays set (see Input
       port)
   * - 0x03
     - ``COMMIT``
     - RW
     - bits [29:16] 60 x ``NUM_BINS`` (0x0F00_0000 with ``NUM_BINS`` = 64),
       the rest 0
     - write (any data): check the staging table and copy it to the
       committed table; read: [0] last commit rejected for a width outside 4
       to 12, [1] last commit rejected over the budget, each bit judged on
       its own, the running sum taken over the staged widths as written;
       [29:16] the end of the committed table's running sum in bits,
       skipped bits included
   * - 0x04
     - ``MBIST``
     - RO
     - 0
     - [15:0] fail flag of bank k of partition p at bit 4p + k, [16] done,
       [17] fail
   * - 0x05
     - ``FRAMES``
     - RO
     - 0
     - [15:0] frames written, counted at the edge that accepts a frame's
       last beat; [31:16] frame buffers released, counted at the edge at
       which the release request's chirp 0 command is issued; both
       wrapping
   * - 0x10 to 0x1F
     - ``STAGE[i]``
     - RW
     - 0x7777_7777
     - staging widths of bins 8i to 8i + 7, bin 8i + j in bits [4j+3:4j]
   * - 0x20 to 0x2F
     - ``TABLE[i]``
     - RO
     - 0x7777_7777
     - committed widths, in the same layout

Entries of ``STAGE`` and ``TABLE`` at bins of ``NUM_BINS`` and above read as
zero and ignore writes. The reset table holds width 7 in every bin, which is
60 bits a bin and lies within the budget.

A commit checks every staging entry in turn, one bin a cycle, for a width
from 4 to 12 and for the budget. When both hold, the staging table is copied
into the committed table in one cycle and both error bits of ``COMMIT`` are
cleared. Otherwise the matching error bit is set and the committed table is
unchanged. The next frame to start takes the committed table.

Revisions
~~~~~~~~~

The layout revision in ``ID`` bits [15:8] tells apart layouts of one
design that differ in function. A revision changes only the metal layers,
so both come from the same base layers.

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - ``ID`` with ``NUM_BINS`` = 64
     - Differences
   * - 0x01
     - release 1.4
     - 0x5243_0140
     - ``FRAMING`` bit 3 reads 0; a beat discarded while the port is quiet
       after a core reset sets no bit. A ``COMMIT`` cut by ``rst_cfg_n``
       after the core has taken it acknowledges the next access, when its
       own check and copy end, so a ``COMMIT`` written next can be
       acknowledged before its own check has run
   * - 0x02
     - the metal-only change on release 1.4's base layers
     - 0x5243_0240
     - ``FRAMING.lost`` (bit 3), set by a beat with ``fft_sof`` low accepted
       while the port is quiet after a core reset (see Input port). A
       ``COMMIT`` cut by ``rst_cfg_n`` completes without an acknowledge, as
       Where requests meet states

Every other register, port and cycle is the same in both revisions.
Releases 1.5 and 1.6 are both revision 0x02: release 1.6 differs from
release 1.5 only by a spare inverter's input joined to one net as an
antenna load (Physical design, section Metal-only change), which changes
no function.

Partition ports
---------------

Every partition input other than ``clk_core``, ``rst_n`` and the test
controls is registered at the partition's edge, and every output comes from
a register. All pins lie on the south edge, inputs on its western half and
outputs on its eastern half.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset pipeline, asserted asynchronously, released
       in the same cycle at every partition
   * - ``wr_valid``
     - in
     - 1
     - a block is written
   * - ``wr_samples``
     - in
     - 128
     - four channels, channel j as {Q, I} in bits [32j+31:32j]
   * - ``wr_width``
     - in
     - 4
     - mantissa width w of the block, 4 to 12
   * - ``wr_bank``
     - in
     - 2
     - bank of the block's chirp (chirp mod 4)
   * - ``wr_addr``
     - in
     - 10
     - word address in the bank of the block's first word
   * - ``wr_offset``
     - in
     - 6
     - bit offset of the block in that word
   * - ``wr_pad``
     - in
     - 1
     - emit the word being filled before this block, which starts a new word
   * - ``wr_flush``
     - in
     - 1
     - last block of a chirp: emit the word being filled after this block
   * - ``wr_frame_end``
     - in
     - 1
     - last block of a frame: its last word carries the frame-end marker
   * - ``wr_almost_full``
     - out
     - 1
     - the write FIFO is at or above its threshold
   * - ``wr_done``
     - out
     - 1
     - one-cycle pulse when the word with the frame-end marker has been
       written to its bank
   * - ``rd_valid``
     - in
     - 1
     - a read command
   * - ``rd_bank``
     - in
     - 2
     - bank
   * - ``rd_addr``
     - in
     - 10
     - word address of the block's first word
   * - ``rd_offset``
     - in
     - 6
     - bit offset of the block in that word
   * - ``rd_width``
     - in
     - 4
     - mantissa width of the block
   * - ``rd_two_words``
     - in
     - 1
     - the block continues in the word at ``rd_addr`` + 1
   * - ``rsp_valid``
     - out
     - 1
     - restored samples of a read, ``RD_LATENCY`` cycles after its command
   * - ``rsp_data``
     - out
     - 128
     - four channels, channel j as {Q, I} in bits [32j+31:32j]
   * - ``bist_enable``
     - in
     - 1
     - memory test mode; drives the banks' ``A_BIST_EN`` through a register
   * - ``bist_write``
     - in
     - 1
     - write the pattern to ``bist_addr`` in all four banks
   * - ``bist_read``
     - in
     - 1
     - read ``bist_addr`` in all four banks
   * - ``bist_addr``
     - in
     - 10
     - word address
   * - ``bist_pattern``
     - in
     - 1
     - data background: every bit of the word written, or expected
   * - ``bist_compare``
     - in
     - 1
     - with ``bist_read``: compare the data read with the pattern
   * - ``bist_fail``
     - out
     - 4
     - sticky per bank: a compared read differed; cleared by reset
   * - ``test_mode``
     - in
     - 1
     - scan test mode
   * - ``test_scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``test_scan_in``
     - in
     - 16
     - chain inputs
   * - ``test_scan_out``
     - out
     - 16
     - chain outputs

Write command
~~~~~~~~~~~~~

A write command carries one block, that is one bin of one chirp for the
partition's four channels. Commands come at most every second cycle. The
top computes the block's place in the chirp's bit stream, so the partition
only compresses, packs and stores:

* The block is 4 + 8w bits. It occupies bits ``wr_offset`` and up of word
  ``wr_addr`` and, where ``wr_offset`` + 4 + 8w > 64, the low bits of word
  ``wr_addr`` + 1 in the same bank. It never reaches a third word.
* A command with ``wr_offset`` = 0 and ``wr_pad`` = 0 starts a chirp, and
  drops any partly filled word. With ``wr_pad`` = 1 the partly filled word
  is emitted first, unchanged in its unused bits.
* A word is emitted to the write FIFO as soon as its 64 bits are filled,
  and with ``wr_flush`` the partly filled word is emitted after the block.
  Unused bits of an emitted word are zero.
* With ``wr_frame_end`` the last word that this command emits carries the
  frame-end marker. ``wr_done`` pulses once that word has been written.
  ``wr_frame_end`` is only set together with ``wr_flush``.
* ``wr_pad`` is only set on a block that starts a new word while a partly
  filled word is held, and ``wr_offset`` is nonzero only while one is held.

Read command
~~~~~~~~~~~~

A read command names one block. The partition reads word ``rd_addr`` of bank
``rd_bank`` one cycle after the command is registered, and word
``rd_addr`` + 1 in the next cycle where ``rd_two_words`` is set. Reads take
the bank before the write FIFO, so their timing is fixed: ``rsp_valid`` is
high exactly ``RD_LATENCY`` cycles after ``rd_valid``, and ``rsp_data``
carries the restored samples. There is no back-pressure on ``rsp_``. The top
issues at most one read command every two cycles, and two commands in a row
never name the same bank.

Memory test port
~~~~~~~~~~~~~~~~

The ``bist_`` inputs drive all four banks at once. An operation at the port
reaches the banks after a fixed number of register stages, and the result of
a compared read reaches ``bist_fail`` a fixed number of cycles later.
``bist_enable`` changes only while the partition is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read command and write FIFO head on one bank in one cycle
     - the read is carried out, the write waits; the FIFO keeps its order
   * - Read of a word that is still in the write FIFO
     - cannot occur: requests are accepted for a frame once its last beat is
       accepted, chirp 15 commands wait for ``wr_done`` from all four
       partitions, and the words of chirps 0 to 14 have reached their banks
       before the frame's last beat (see the plan)
   * - Write into a released buffer against the release request's reads
     - the writer is held until the release request's read command for the
       same chirp has been issued; the read reaches the bank first
   * - Commit against a frame start
     - a frame whose first beat is accepted after ``cfg_ack`` has risen for
       the commit uses the new table; one accepted before ``cfg_req`` rose
       uses the old table; in between the order is free, and the frame uses
       one table or the other, never a mixture
   * - Staging write during a commit
     - cannot occur: the commit is acknowledged only after its copy, and the
       port carries one access at a time
   * - Commit while both buffers are busy
     - allowed; frames in progress and frames being read keep their own
       tables
   * - Request against release
     - a request is bound to the open buffer when it is accepted; after a
       release request, no request is accepted until the other buffer is
       full
   * - Writer against reader at a swap
     - a buffer becomes readable in the cycle after its last beat is
       accepted; the released buffer becomes free for the writer once the
       release request's chirp 0 command has been issued
   * - Register access against ``rst_core_n``
     - no access is acknowledged while the core is in reset; an access in
       flight is carried out once the core has left reset; writes are safe
       to repeat, except that a write that clears ``FRAMING.lost`` and is
       repeated after a core reset can erase a ``lost`` set since the reset
   * - Register access against ``rst_cfg_n``
     - the register port's handshake is cleared; an access whose request the
       core has already taken is completed in the core and its acknowledge
       discarded; an access raised after the reset is taken only once a
       cut ``COMMIT``'s check and copy have ended
   * - Memory test against functional traffic
     - in MBIST mode ``fft_ready``, ``dop_req_ready`` and ``dop_valid`` stay
       low; ``cfg_`` reads work and writes to ``STAGE`` and ``COMMIT`` are
       ignored
   * - Core reset in mid-traffic
     - ``fft_ready``, ``dop_req_ready`` and ``dop_valid`` fall asynchronously
       and stay low until the reset has passed the partitions' reset
       pipeline; frames and requests in progress are lost, both buffers are
       empty, and the committed table returns to its reset value; in
       revision 0x02 ``FRAMING.lost`` is set once the port has accepted a
       beat of the interrupted frame after the reset, and since the
       register port leaves reset later than the input port, the first
       access after the reset can already read it set. With the source idle
       the reset clears it, and an access whose ``cfg_req`` rises in the
       first ``clk_cfg`` cycle after the reset is released reads 0

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through a two-stage synchronizer in each clock domain. Each reset is
synchronized into both domains, so either reset clears both sides of the
register handshake. The core reset reaches the partitions through a
pipeline of equal depth, and the core ports accept nothing until the last
stage has been released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First access after release
   * - ``rst_core_n``
     - 2 ``clk_cfg`` cycles (80 ns)
     - ``fft_``, ``dop_req_`` ports: ready stays low for the first 4
       ``clk_core`` edges after the release (two synchronizer stages and
       the two-stage reset pipeline to the partitions) and rises at most 8
       cycles after it; register port: acknowledged within 4 ``clk_cfg``
       cycles plus the access time
   * - ``rst_cfg_n``
     - 2 ``clk_cfg`` cycles (80 ns)
     - register port: a request in the first ``clk_cfg`` cycle after the
       release is carried out

Both clocks must run while a reset is low.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_mbist``
   * - func
     - 0
     - 0
     - 0
   * - shift
     - 1
     - 1
     - 0
   * - mbist
     - 0
     - 0
     - 1

MBIST runs March C- on all 16 banks at once when the core leaves reset with
``test_mbist`` high. ``test_mbist_done`` rises when it ends, and
``test_mbist_fail`` with it where any bank failed. Both hold until the next
core reset. In ``test_mode`` the reset synchronizers are bypassed, so that
``rst_core_n`` and ``rst_cfg_n`` control every register directly. With
``test_mode`` high and ``test_scan_en`` low (capture) the logic works as in
func apart from that bypass.
