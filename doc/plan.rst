Plan
====

The range-cube writer sits between the range FFT and the Doppler engine of a
16-channel imaging radar. It takes one range bin of all channels at a time,
compresses each bin with block floating point, stores two frames of 16 chirps
in sixteen single-port SRAMs, and reads them back one bin at a time in
corner-turn order. It runs on ``clk_core`` at 103 MHz in IHP SG13G2.

The design has two levels. The partition ``rcw_part`` handles four channels
and holds four banks. It is hardened once and placed four times. The top
``rcw_top`` holds the control shared by all channels: the input port, the
width tables and write addresses, the frame buffers, the read scheduler, the
response buffer and output merge, the register port, the MBIST controller
and reset control. Ports and registers are given in the Interface document,
and the floorplan, power grid, clock trees and scan in Physical design.

Data formats
------------

An input beat is one range bin of 16 channels. Channel c occupies
``fft_data[32c+31:32c]`` as {Q, I}, each a 16-bit two's complement value.
Partition p takes channels 4p to 4p + 3, which are ``fft_data[128p+127:128p]``.

Compression
~~~~~~~~~~~

A block is one bin of one partition. It holds a 4-bit exponent e in bits
[3:0], followed by eight mantissas of w bits each in the order I0, Q0, I1,
Q1, I2, Q2, I3, Q3, where the digit is the partition's channel. Mantissa k
lies in bits [4 + kw + w - 1 : 4 + kw]. A block has 4 + 8w bits, 36 to 100.

The signed bit length of a value v is the least n >= 1 with
-2^(n-1) <= v <= 2^(n-1) - 1. Let L be the largest signed bit length among
the block's eight values. Then:

* e = max(0, L - w), from 0 to 12;
* each mantissa is floor((v + r) / 2^e) with r = 2^(e-1) for e > 0 and
  r = 0 for e = 0, that is the value shifted right by e with round half up;
* the result is saturated to the w-bit signed range
  [-2^(w-1), 2^(w-1) - 1]. Only a positive value can saturate, and only
  when rounding carries it to 2^(w-1).

The expander returns each mantissa sign-extended and shifted left by e. The
result always fits 16 bits, because the mantissa has at most L - e
significant bits. For e = 0 the block is lossless.

Packing
~~~~~~~

The blocks of one chirp and partition are packed LSB first into a bit
stream, so that bit k of the stream is bit k mod 64 of word k / 64. A block
that would touch three words starts at the next word boundary instead, so
every block lies in one or two words. This happens when the block starts at
bit offset o within a word and o + 4 + 8w > 128, which needs w >= 8 and is
certain for w = 12 at o > 28. The skipped bits are zero and are counted in
the offsets.

The offset of bin b is the stream position of its block. It is found by a
running sum over the bins in order: start at 0, and for each bin take the
current position s, its size n = 4 + 8w, and the word offset o = s mod 64.
If o + n > 128, the block starts at s' = s - o + 64, else at s' = s. The
next position is s' + n.

A chirp needs ceil(end / 64) words, where end is the position after the
last block. The frame budget is ``NUM_BINS`` x 64 bits per chirp and
partition, padding included, so a table fits when end <= 64 x ``NUM_BINS``.
Note that a run of 11-bit or 12-bit blocks pads at every block, so each such
block costs 128 bits. Example for ``NUM_BINS`` = 128, budget 8192: bins 0
to 38 at 12 bits and the rest at 4 bits end at 39 x 128 - 28 + 89 x 36 =
8168 and fit; 40 bins at 12 bits end at 8260 and do not.

Bank and address map
~~~~~~~~~~~~~~~~~~~~

Chirp n of a frame is stored in bank n mod 4 of every partition. Within a
bank the word address is {frame buffer (1 bit), chirp[3:2] (2 bits), word
(7 bits)}. At ``NUM_BINS`` = 128 two frames of 16 chirps fill the 1024 words
of each bank exactly. Below 128 the words from ``NUM_BINS`` to 127 of each
chirp are unused.

Output beats
~~~~~~~~~~~~

An output beat carries eight channels in the input's format. A bin-chirp is
two beats, channels 0 to 7 first (partitions 0 and 1), then channels 8 to
15. A request returns chirps 0 to 15 of its bin, 32 beats, with ``dop_last``
on the last.

Sizing
------

``NUM_BINS`` is a parameter of ``rcw_top``, 128 planned and 64 to 128
accepted. It sets the width tables, the offset tables and the frame budget,
and so most of the top's registers. The first synthesis of the top alone
(partitions as black boxes, slow corner, 9.708 ns) gave:

.. list-table::
   :header-rows: 1

   * - ``NUM_BINS``
     - Cells
     - Registers
   * - 128
     - 22,689
     - 11,178
   * - 64
     - 17,187
     - 8,766

The estimate of 14,000 cells cannot be reached at any accepted value,
because about 5,900 registers do not depend on ``NUM_BINS``: the input
register and two write stages (1,536), the response spine register (512),
the six response buffer entries (3,072), the merge register (512) and the
output register (256). ``NUM_BINS`` is therefore set to 64, the value that
comes nearest. A frame then holds 64 bins of 16 chirps, and each bank uses
64 of the 128 words of every chirp slot. The partition came to 15,838 cells
against its estimate of 17,000.

Frame buffers
-------------

Each of the two frame buffers is empty, writing, full or reading.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - empty
     - writing
     - a beat with ``fft_sof`` is accepted and this buffer is the writer's
       next, which is the empty buffer; with both empty either may be
       taken, and ``STATUS`` shows which; the committed width table is
       copied into the buffer's width table in the same cycle
   * - writing
     - full
     - the frame's last beat (bin ``NUM_BINS`` - 1 of chirp 15, with
       ``fft_eoc``) is accepted
   * - writing
     - empty
     - the frame is abandoned on a framing error
   * - full
     - reading
     - no other buffer is reading; requests are then accepted and bound to
       this buffer
   * - reading
     - empty
     - the release request's chirp 0 command has been issued

The buffer's offset table is filled by the write address's running sum
during chirp 0, one bin per beat, so the offset of bin b is in place before
bin b of chirp 1 is written, and long before the buffer can be read.

Full is declared at the last beat, ahead of the last words reaching the
banks. Each partition reports ``wr_done`` when the word carrying the frame-end
marker has been written, and the read scheduler holds every chirp 15 command
of the buffer until all four partitions have reported. Chirps 0 to 14 need
no such wait: the last word of chirp 14 enters the write FIFO about 11 cycles
after its beat, which is at least 2 x ``NUM_BINS`` = 128 cycles before the
frame's last beat, and the FIFO (40 words, drained at 0.75 words a cycle or
more while reads take a quarter of each bank) empties in at most 54 cycles.

Request binding and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is bound to the reading buffer when it is accepted, and the width
and offset of its bin are read from that buffer's tables once, for all 16
chirps. ``dop_req_ready`` is high while a buffer is reading and not yet
released, and the request queue has room. A request with
``dop_req_release`` is the last for its buffer. After it no request is
accepted until the other buffer is full and becomes the reading buffer.

The released buffer is handed to the writer once the release request's
chirp 0 command has been issued. From then on the writer may accept a beat
of chirp n into that buffer only once the release request's chirp n command
has been issued. The command reaches the bank at the partition 2 cycles
after it is issued, and a write reaches the write FIFO about 11 cycles after
its beat is accepted and cannot overtake a read, so the old block is read
before it is overwritten, whatever the output's back-pressure. At full rate
on both sides the release request has issued all 16 commands within 32
cycles, while the writer reaches chirp 1 only ``NUM_BINS`` beats later, so the
rule never stalls the writer.

Both sides at full rate
~~~~~~~~~~~~~~~~~~~~~~~

Writing a frame takes 16 x ``NUM_BINS`` beats at two cycles each, which is
32 x ``NUM_BINS`` cycles, and reading it takes ``NUM_BINS`` requests of 32
cycles. Let the writer start frame k + 1 at W and the reader start frame k
at R. The reader's first request of frame k is accepted at the edge after
the frame's last beat, and the next beat starts frame k + 1 one edge
later, so W = R + 1. Frame k + 1 is full at W + 32 ``NUM_BINS`` - 1, as the
reader finishes frame k. The writer needs frame k's buffer at W + 32
``NUM_BINS``, which the reader hands over at R + 32 ``NUM_BINS`` - 32 plus
about 3 cycles. Neither side waits for the other.

Since the first request of a frame starts right after its last beat, its
chirp 15 commands wait for ``wr_done`` (see Frame buffers). The frame's
last word enters the write FIFO about 11 cycles after its beat and leaves it
at most 54 cycles later, and ``wr_done`` releases the commands about 2
cycles after that, some 67 cycles after the last beat. Without the wait the
chirp 15 command would be issued about 31 cycles after it, so beat 30 can
be late by at most 36 cycles. The wait matters only where the FIFO is still
well filled at the frame's end, which is the case when the chirps end in
12-bit blocks at ``NUM_BINS`` of 88 or more. A pause leaves the reader
later for good, and the next frame's first request starts that much later
after its last beat, so the pauses of a sustained run add up to no more
than the longest wait, 36 cycles. The input never stalls, and the sustained
rate stays at two cycles per bin-chirp.

Width-table commit
~~~~~~~~~~~~~~~~~~

The register port writes a staging table. A write to ``COMMIT`` starts a
serial check, one bin a cycle, of each width against the range 4 to 12 and
of the running sum against the budget. On success the staging table is
copied into the committed table in one cycle. A table over the budget, or
with a width outside 4 to 12, is rejected with an error bit, and the
committed table is unchanged. The commit is acknowledged only after the
copy or rejection, so no staging write can fall between check and copy.
The next frame start copies the committed table into its buffer, so frames
in progress and frames being read keep their own tables.

Write path
----------

The input port registers the beat, counts bins and chirps, and checks the
framing. The write address computes each block's word address, bit offset,
padding and chirp-end flush from the buffer's width table by the running
sum, and sends one write command to each partition. Each partition
compresses, packs and queues the words in its write FIFO, which writes a
bank whenever no read holds it.

Write FIFO
~~~~~~~~~~

In a zone of 11-bit or 12-bit blocks the packer emits two words per block,
one word a cycle into one bank, and reads take up to a quarter of that bank,
so the bank is asked for 1.25 accesses a cycle. The worst table within the
budget is 39 bins at 12 bits followed by 89 at 4 bits. Over the wide zone
of 78 cycles the FIFO drains 0.75 words a cycle, so the backlog grows by
0.25 a cycle to about 20 words, plus a word or two of chirp-end flush.
At ``NUM_BINS`` = 64 the worst table is 19 bins at 12 bits followed by 45
at 4 bits (4024 of 4096 bits), whose backlog is about 10 words. The FIFO
is sized for 128 bins, so the same partition serves every accepted value.

``wr_almost_full`` is a register that is set when the FIFO holds 26 or more
words. It rises at the edge at which the count reaches 26, and the top's
``fft_ready`` register falls one edge later, so a beat can still be accepted
at that edge. A beat takes at most 11 cycles from acceptance to the packer's
output (the top may use 5 stages and uses 3, the partition uses 6), so at
most six beats are still on their way. They bring at most 13 words, two each and one chirp-end
flush, and the packer's output queue holds at most one more. 26 + 14 = 40,
so the FIFO cannot overflow even if the banks take nothing. The worst
table's backlog of about 21 words stays below the threshold, so the input
does not stall.

Read path
---------

The read path is fixed by the latency bound of 13 cycles and by the SRAM
access time. The slow-corner clock-to-output of a bank is about 7.3 ns, or
7.7 ns with the 5% derate, against a period of 9.708 ns less 0.3 ns
uncertainty. Read data is therefore captured in registers at the DOUT pins
with no logic in front of them, and selection and realignment happen in the
next cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Level
   * - 0
     - request accepted and registered
     - top
   * - 1
     - offset lookup, command for one chirp registered
     - top
   * - 2
     - command registered at the partition port (``rd_valid`` high)
     - partition
   * - 3
     - arbitration, first word read
     - partition
   * - 4
     - first word captured at DOUT, second word read
     - partition
   * - 5
     - second word captured, first word held
     - partition
   * - 6
     - extractor register
     - partition
   * - 7
     - expander register
     - partition
   * - 8
     - output register
     - partition
   * - 9
     - response spine register (``rsp_valid`` high at the partition port)
     - top
   * - 10
     - response buffer, bypassed when empty, and merge register
     - top
   * - 11
     - output register
     - top
   * - 12
     - first beat on ``dop_valid``
     - top

A row gives the cycle in which a register is loaded, at the edge that ends
the cycle. The first beat is offered in cycle 12, one cycle inside the bound
of 13. The command for each chirp is issued every two cycles, and
consecutive chirps are in different banks, so a bank sees at most two reads
in eight cycles.

Response buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Responses come back from the partitions at a fixed latency with no
back-pressure. The read scheduler issues a command only when it holds a
credit for a free entry of the response buffer. An entry's credit returns
when its bin-chirp moves on into the merge register. A command issued in
cycle 1 frees its entry in cycle 10 at the earliest, and the freed credit
can be used by a command in cycle 11, so at one command every two cycles
five entries are in use. The buffer has six entries, one more than the
loop needs, so the loop between the levels never sets the output rate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - mbist
   * - clk_core
     - ``clk_core``
     - 9.708 ns
     - 40 ns
     - 9.708 ns
   * - clk_cfg
     - ``clk_cfg``
     - 40 ns
     - 40 ns
     - 40 ns

The two clocks are asynchronous. Only the register port runs on clk_cfg,
and the register file is in clk_core. The handshake crosses by two-stage
synchronizers (``rcw_sync``) on the request and acknowledge levels, and the
address and data are held stable by the protocol while they are sampled.

Each reset is asserted asynchronously and released through a synchronizer
in both domains, where it clears that side of the register handshake, so a
stale acknowledge is never seen. The flops that hold the address and data
of an access are not reset. An access in flight when the core is reset is
carried out after the core has left reset. The partitions leave reset in
the same cycle, because they get one synchronized reset through pipelines
of equal depth. Minimum reset lengths are given in the Interface document, section Resets.

In MBIST mode the functional ports accept nothing. Each bank's A_BIST_EN
comes from a register that follows ``bist_enable``, which the top loads from
``test_mbist`` only while the core is in reset, so it never changes next to
a memory access. Both memory enables are held low for at least one cycle on
each side of a change of A_BIST_EN. A_BIST_CLK is on the same clock leaf as
A_CLK. The controller runs March C- with all-zero and all-one words:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), 10 x 1024
operations.

Every flip-flop is scan-replaced after the floorplan and stitched by
location after the first global placement. A chain holds one clock domain
and at most about 500 flops, and never ends on a synchronizer's first
stage. Register groups with an enable are gated by ``rcw_clock_gate``
(sg13g2_slgcp_1, test enable on ``test_scan_en``).

RTL freeze
----------

The RTL is frozen at commit ``1a438bf``. From then on an RTL change needs a
reason from a report, a review or a failing test, and is made as an ECO
where the frozen design must still rebuild. The supply taps are fixed with
it, on TopMetal2 at the top's edges (µm from the die's south-west corner):

.. list-table::
   :header-rows: 1

   * - Edge
     - x
     - VDD y
     - VSS y
   * - north
     - 734.9, 2161.5, 3588.1
     - 3276.3
     - 3241.3
   * - south
     - 1080.8, 3242.3
     - 42.1
     - 77.1
