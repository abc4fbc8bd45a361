Integration
===========

The range-cube writer is delivered in IHP SG13G2 as the top ``rcw_top``,
which holds four placements of the partition ``rcw_part``. Both levels are
handed over. Runs named below (R3, H3 and so on) are those of the table
of runs; R14 is the release run of release 1.6
(``bcacf6fb473b8521d3808f72815e1f5dbd8ef9ad``, revision 0x02 with the
antenna load): the sign-off command on the partition and the changed top,
the own checks on the changed top, ``make handoff`` and ``make
drc-extra-eco`` (D9) in a clean clone, with the strict antenna deck on
the changed top's GDS (A14); its partition and base top are byte for byte
those of R13, the release run of release 1.5. R12 is the release run of
release 1.4 (``e25509a1ad0f49f852f54a8fe9b06b0896b5418c``): ``make
signoff``, ``make handoff`` and ``make drc-extra`` (D7) in a clean clone,
with the strict antenna deck on the top's GDS (A10). R11 was that of release 1.3 (D6 and
A9), R9 and R10 ran its earlier candidates. R3 and H3 were those of
release 1.2. R2 and H2 were the runs of release 1.1, R1 and H1 those of release
1.0.

Hand-off views
--------------

``make handoff`` writes the views of each level (``rcw_part`` and
``rcw_top`` in place of ``LEVEL``) into ``build/handoff/LEVEL/`` and lists
them with their kind, corner, mode, SHA-256, source and commit in
``build/handoff/manifest.csv``. A commit with uncommitted changes is marked
``-dirty``. The target fails when a view is missing, empty, or lacks what
its kind must hold.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - final layout with the layouts of its cells and macros merged in
   * - ``LEVEL.lef``
     - abstract, with every layer that the level uses blocked over its
       whole area; the partition's TopMetal1 holds only its supply pins
       and its TopMetal2 only the blockages of its bands
   * - ``LEVEL_CORNER.lib``
     - timing model of each corner (slow, typical, fast)
   * - ``LEVEL.v``, ``LEVEL_logic.v``
     - final netlist, with every cell and without the spacer, well tap, end
       cap and antenna cells
   * - ``LEVEL_CORNER.spef``
     - parasitics of each corner
   * - ``LEVEL_MODE_CORNER.sdc``
     - plain constraints of each mode (func, shift, mbist) and corner

Each Liberty model is written in a session of its own, so that every corner
gets its own clock-to-output. The top's models read a copy of its SDC with
no driving cell on the clock ports, because a model writer can count that
driver into every arc. The partition's models read its SDC with no driving
cell at all, and are timed with its nominal extraction at every corner. In
every mode and corner, each port's worst setup and hold slack on the top's
models must agree with its netlist within 0.050 ns, the hold uncertainty
(``rcw_top_liberty_check.txt``).

On release 1.2's layout (H3) every port agrees within 0.010 ns, the largest
difference being ``dop_data[140]`` in slow setup; on release 1.3's (R10
and R11), within 0.037 ns, and on release 1.4's (R12) within 0.047 ns,
both on ``dop_req_bin[6]`` in slow setup. Release 1.0 failed this
check by 0.078 ns on 11 inputs whose first cell lay about 1.1 mm inside the
die; the top's flow now places the lone buffer of such an input at its port
(Physical design document, section Input ports' first cells). In R3's
layout every input's first cell lies within 185 µm of its port, measured
between the pin and the cell's corner. The paths under
the constraints' exceptions, from the resets, are listed in that table
without the bound, because a model keeps the clock latency inside its arcs.
``make handoff`` writes the folder only when every view passes its checks
and the Liberty check passes.

The SPEF of a corner is the sign-off command's extraction where that run
read the same DEF, and otherwise the flow's nominal SPEF with every
capacitance scaled by 1.12 (slow) or 0.88 (fast). The plain SDC files are
written on the final database with the corner's parasitics, so every port
delay refers to a register of that corner's tree. A plain timer must find
the same worst slack with each of them as with the mode's own SDC.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Interconnect
   * - slow
     - 1.08 V, 125 C
     - max RC
   * - typical
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - min RC

Setup and hold are judged at the slow and fast corners, with 5% early and
late derates on cells and nets. Power is taken at the typical corner. The
kit's fast model of the SRAM is characterized at -55 C.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func, mbist
     - shift
     - Source
   * - ``clk_core``
     - 9.708 ns (103 MHz)
     - 40 ns (25 MHz)
     - common to the range FFT and the Doppler engine
   * - ``clk_cfg``
     - 40 ns (25 MHz)
     - 40 ns
     - asynchronous to ``clk_core``

Both clock ports are on the north edge. Uncertainty is 0.3 ns for setup and
0.05 ns for hold. Only the register port's own side runs on ``clk_cfg``,
and its crossings pass two-stage synchronizers.

The ports are timed register to register with the neighbours. The range FFT
and the Doppler engine must clock their port registers 5.1 ns after the
common clock source at the slow corner. The constraints assume that this is
0.8 ns after the mean arrival at this block's port registers, planned at
4.3 ns. At the typical and fast corners they assume 0.53 ns and 0.37 ns,
which is the 0.8 ns scaled by the delay of the clock buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
     - Run
   * - mean clk_core arrival at the top's registers, slow
     - 4.3 ns
     - 4.388 ns (after the clock tree, nominal RC)
     - R3, top
   * - latest clk_core arrival at any flop or SRAM clock pin, slow, typical
       and fast
     - 5.1 ns at most
     - 4.744 ns, 2.949 ns, 1.959 ns
     - R3, flat timing
   * - skew across the hierarchy, slow, typical and fast
     - 0.8 ns at most
     - 0.305 ns, 0.193 ns, 0.121 ns
     - R3, flat timing

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in both clock domains. Both clocks must run while a
reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After the release
   * - ``rst_core_n``
     - 80 ns (2 ``clk_cfg`` cycles)
     - ``fft_ready`` and ``dop_req_ready`` are low at the first 4
       ``clk_core`` edges and rise at most 8 cycles after the release, and
       a register access is acknowledged within 4 ``clk_cfg`` cycles plus
       the access time
   * - ``rst_cfg_n``
     - 80 ns (2 ``clk_cfg`` cycles)
     - a register request in the first ``clk_cfg`` cycle is carried out

No order of release is required. The data ports and the partitions follow
``rst_core_n`` alone, through the synchronizer and a two-stage pipeline of
equal depth to each partition and to the top's datapath. Each side of the
register port stays in reset until both resets are released into its
domain. In ``test_mode`` the reset pins drive every register directly.

Port timing
-----------

Every port delay counts from the mean clock arrival at the block's port
registers. The constraints drive every input with ``sg13g2_buf_4`` and
load every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, input and output
     - Modes
   * - ``fft_``
     - clk_core
     - 3.9 ns
     - func, mbist
   * - ``dop_``
     - clk_core
     - 4.4 ns
     - func, mbist
   * - ``cfg_``
     - clk_cfg
     - 20 ns
     - all
   * - ``test_`` ports, ``fft_`` and ``dop_`` in shift
     - clk_core, and clk_cfg for bit 95 of the scan ports
     - 40% of the clock period (3.88 ns on ``clk_core`` outside shift)
     - all
   * - ``rst_core_n``, ``rst_cfg_n``
     - both
     - release within 9.708 ns, no hold
     - all

The neighbour's later clock is added to the maximum delay of every ``fft_``
and ``dop_`` input (4.7 ns and 5.2 ns at the slow corner) and subtracted
from the minimum delay of every output to them (-0.8 ns); at the typical
and fast corners with 0.53 ns and 0.37 ns. The layout flow reads the
constraints once for both of its corners and takes the slow corner's offset
on the setup side and the fast corner's on the hold side, where each binds;
the sign-off command and these figures read them once a corner. ``test_mode``,
``test_scan_en`` and ``test_mbist`` are held constant in each mode, as the
Interface document gives under Test modes. The top's own sign-off (R3) met
every mode at +0.483 ns setup and +0.103 ns hold. The flat timing of both
levels together (R3, on the libraries that the sign-off command reads) met
setup at +0.469 ns and hold at +0.074 ns, and at the typical corner
+2.199 ns and +0.110 ns. Its
worst slacks by port class, setup at the slow corner and hold at the fast
corner over the modes func and mbist, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Inputs, setup / hold
     - Outputs, setup / hold
   * - ``fft_``
     - +0.469 / +0.162
     - +3.075 / +0.241
   * - ``dop_``
     - +0.475 / +0.222
     - +1.640 / +0.148
   * - ``cfg_``
     - +15.267 / +0.245
     - +16.762 / +0.518
   * - ``test_``
     - +22.021 / +0.418
     - +19.825 / +1.079
   * - partition pins
     - +1.255 / +0.251 (into)
     - +0.988 / +0.140 (out of)

Supply
------

The pad ring's straps must land on the top's TopMetal2 buses at the ten
taps below. The taps are the sources of every drop analysis of the top and
were fixed at RTL freeze. Coordinates are in µm in the layout's frame, in
which the die spans 0.32 to 4323.04 in x and 2.06 to 3324.34 in y.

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

The buses are 30 µm wide and 5 µm apart in the top's grid settings. On both
edges the VDD bus lies outside the VSS bus, so a strap to a VSS tap must
pass the VDD bus.

The power of the workload for the whole block is 83.94 mW at the typical
corner (the top's sign-off run R3), 69.95 mA per rail at 1.2 V. The split
between the taps comes from the top's drop analysis in the same run, with
each tap as an ideal source: the current of a tap is the sum over the
segments and vias that leave its 30 x 30 µm box on TopMetal2, and the taps
of each rail add up to the rail's current within 0.01 mA (``make
power-check``, which fails when they differ by more than 1%).

.. list-table::
   :header-rows: 1

   * - Tap (x, y of VDD; VSS at the same x)
     - VDD, workload
     - VSS, workload
     - VDD, 1.25 times
     - VSS, 1.25 times
   * - north, x 734.9
     - 12.79 mA
     - 12.87 mA
     - 15.99 mA
     - 16.09 mA
   * - north, x 2161.5
     - 11.03 mA
     - 10.84 mA
     - 13.79 mA
     - 13.55 mA
   * - north, x 3588.1
     - 12.37 mA
     - 12.39 mA
     - 15.47 mA
     - 15.49 mA
   * - south, x 1080.8
     - 17.03 mA
     - 17.33 mA
     - 21.29 mA
     - 21.67 mA
   * - south, x 3242.3
     - 16.73 mA
     - 16.51 mA
     - 20.91 mA
     - 20.64 mA
   * - all five
     - 69.95 mA
     - 69.95 mA
     - 87.45 mA
     - 87.44 mA

Each half of the die draws about the same current (36.2 mA through the
north taps and 33.8 mA through the south ones on VDD), so each of the two
south taps carries more than each of the three north ones.

At 1.25 times the workload, the drops of the top and of the partition fed
at its TopVia1 landings add up to 3.826 mV (0.319%) on VDD and 3.492 mV
(0.291%) on VSS against 2% of the supply, and the worst current density is
30.6% of the LEF limit, on a partition's Metal5 pin as the top's analysis
sees it (``make power-check`` on R3). The maps of R3 are in the power check
record of runs/. The pad ring and the package are outside these figures.

Scan
----

Shift mode holds ``test_mode`` and ``test_scan_en`` high, ``test_mbist``
low and both resets high, with both clocks at 40 ns (25 MHz).
``test_scan_en`` is also the test enable of every clock gate. The
partitions' chains pass through the spine without registers.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan port bits
     - Clock
     - Flops per chain
   * - partition, alone
     - 0 to 15 of its own ports
     - clk_core
     - 315 on bit 0, 314 on the others
   * - top, through ``u_part0`` to ``u_part3``
     - 16p to 16p + 15 for ``u_partp``
     - clk_core
     - 315 on bits 0, 16, 32 and 48, 314 on the others
   * - top, own registers
     - 64 to 94
     - clk_core
     - 280 on bits 70, 74, 78, 82, 86, 90 and 94, 281 on the others
   * - top, register port side
     - 95
     - clk_cfg
     - 81

A load of the longest chain takes 315 cycles (12.6 µs). The shift
simulation of the final netlists (R1, R2, and again R3) measured every chain
at its traced length. It ran without timing, and hold on the scan paths rests on the
static timing of the shift mode. No capture cycle was simulated, and
capture (``test_mode`` high, ``test_scan_en`` low) is not a timed mode.

Memory test
-----------

MBIST runs March C- on all 16 banks at once, 10 times 1024 operations at
the functional period. ``test_mbist`` is set high while ``rst_core_n`` is
low and kept steady until the test ends, with ``test_mode`` and
``test_scan_en`` low, and the test starts when the core leaves reset.
``test_mbist_done`` rises 10,266 ``clk_core`` cycles after the release
(R1, R2, R3), and ``test_mbist_fail`` rises with it where any bank failed. Both
hold until the next core reset, which with ``test_mbist`` low returns the
block to functional mode. A fail bit per bank is read from the ``MBIST``
register (bit 4p + k for bank k of partition p). The simulation of the
final netlists passed (R1, R2, R3). With bit 37 of word 517 of bank 9 held at 0 it
reported bank 9 alone, and with bit 12 of the same word of bank 6 held at 1
it reported bank 6 alone.

In MBIST mode ``fft_ready``, ``dop_req_ready`` and ``dop_valid`` stay low.
Register reads work, and writes to ``STAGE`` and ``COMMIT`` are ignored.

Frame capacity
--------------

``NUM_BINS``, a parameter of ``rcw_top``, is 64 in this design. A frame
then holds 64 range bins of 16 chirps, and the budget of a chirp is
4096 bits per partition, padding included. At full rate a frame takes 2048
cycles each way. Each bank uses 64 of the 128 words of every chirp slot,
half of its 1024 words. A request on the 7-bit ``dop_req_bin`` for bin 64
or above returns zero samples and sets ``FRAMING.bin``.

At 128 the banks are used in full, a frame holds 128 bins and takes 4096
cycles each way, and the budget is 8192 bits. The partition does not
change, because its write FIFO is sized for 128 bins. The top grows by
42 register bits a bin in its width and offset tables.

.. list-table::
   :header-rows: 1

   * - ``NUM_BINS``
     - Top cells (S1)
     - Top registers (S1)
   * - 64
     - 17,187
     - 8,766
   * - 128
     - 22,689
     - 11,178

The top at 128 bins was placed once (L1, +0.48 ns setup) on the floorplan
of that time. The die has since been frozen with the top at 64 bins, so
another value needs a new synthesis, layout and sign-off of the top.

Spare cells and fill
--------------------

Each level carries spare cells for later changes to the metal layers
alone: 29 groups in each partition and 47 in the top's spine, eight cells
a group (``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``,
``sg13g2_buf_4`` and the scan flop with reset ``sg13g2_sdfrbpq_1``), named
``spare_G_KIND``. Every register of a level lies within 300 µm of a group.
The inputs are tied (the flop's reset high, its clock, scan enable and
data low), the outputs are open, and the flops are off the clock tree and
out of the scan chains. The places of all groups are listed in
doc/spare_cells.rst, and their use in the Physical design document,
section Spare cells.

Each level's GDS holds its own fill, drawn after the GDS is streamed from
the routed database: metal fill on Metal1 to Metal5 in the partition, on
Metal1 to Metal5, TopMetal1 and TopMetal2 in the top's spine, channels and
margins (none over the partitions); Activ fill outside the cells; and
decap cells in every free site of the rows. The partition's GDS also holds
floating TopMetal2 bands, 28 µm wide every 100 µm east to west and 10 µm
inside its outline (``flow/partition_straps.txt``), so that it holds the
quarter of TopMetal2 that the kit's density rules ask of it, and its
abstract blocks each band and 3 µm beside it on TopMetal2. The
partition's supply pins are its own TopMetal1 straps, 24 µm wide every
89.02 µm north to south, VSS first, from its southern edge to its northern
edge; the top joins each at both ends and draws no supply metal over a
partition. A partition placed elsewhere than the top's four places needs
a top whose TopMetal1 straps or buses meet its straps' ends, and whose
TopMetal2 keeps off the bands. The chip must not add fill to either level.
The sign-off extraction, and so the SPEF and Liberty views of the
hand-off, leave the fill and the bands out; their effect on the worst
paths is in the Physical design document, section Timing with fill.

Layout revisions
----------------

``ID`` bits [15:8] give the layout revision, so the chip's software tells
the revisions apart by reading ``ID`` (0x5243_0140 for revision 0x01,
0x5243_0240 for revision 0x02, with ``NUM_BINS`` = 64). Revision 0x02 adds
``FRAMING.lost`` (bit 3), which a beat with ``fft_sof`` low sets when the
input port accepts it while it is quiet after a core reset (Interface,
Input port and Revisions). In revision 0x01 a ``COMMIT`` cut by
``rst_cfg_n`` after the core has taken it acknowledges the next access
when its check ends, so a ``COMMIT`` written next can be acknowledged
before its own check has run. Revision 0x02 acknowledges every ``COMMIT``
only after its own check and copy. Both revisions have the same ports, pins,
outline, placement and partitions, and the same timing views of the
partition.

.. list-table::
   :header-rows: 1

   * - Revision
     - Built by
     - State
   * - 0x01
     - ``make top`` (release 1.4)
     - signed off
   * - 0x02
     - ``make eco-top``, on release 1.4's routed top
     - release 1.5, signed off in R13

``make handoff`` writes the views of revision 0x02 (the changed top with
the partition), with its Liberty check: in R13 they passed, within
0.047 ns, as release 1.4's did in R12. Release
1.4's views come with ``HANDOFF_TOP=build/rcw_top
HANDOFF_TOP_SIGNOFF=build/signoff/rcw_top``.

Revision 0x02 changes only the masks of Metal1 to Metal5 and Via1 to
Via4, with the metal fill of Metal2 to Metal4 drawn anew where its wires
pass (``make eco-layers``); every layer up to and including Cont, the
Activ and GatPoly fill, and TopMetal1, TopMetal2 and their vias are
unchanged. It uses 8 of the top's 376 spare cells: for its function the
flip-flop, the NAND, the and-or-invert gate and the inverter of group 24
and the muxes of groups 22, 23 and 24, all in the spine next to the
register file and the input port; and in release 1.6 the inverter of
group 28, whose input is an antenna load on ``net39583`` and whose output
is open. 368 spares are left, among them 46 flip-flops and 44 muxes. The partitions' spares are all unused. Scan chain 75 (bit 75 of the
scan ports) holds 282 flip-flops in revision 0x02 against 281 in revision
0x01.

Open items at release
---------------------

Release 1.6 (revision 0x02 with the antenna load) is signed off in R14
(runs/release_r14.txt): the partition passed whole and the changed top whole and ``--release``, with the density rules; every own check passed on the changed top; ``make handoff`` passed; and the strict antenna deck on its GDS (A14) found no marker. In the same clone the kit's extra DRC rules with the density rules on the changed top (D9) found no marker. The partition and release 1.4's top are R13's layouts byte for byte, signed off there. The change keeps
every cell of release 1.4, whose figures follow. Against release 1.3 only
the top's cells changed in release 1.4: 938 hold cells in place of 1,873,
227 of them on the scan shift paths in place of 1,009, 4,241 repair
buffers in place of 4,224, 1,550 buffers of the scan enable in place of
1,543 and 1,070 antenna diodes in place of 1,075, so 27,748 placed cells
without spares in place of 28,664 (runs/closure.rst, section Release 1.4
against release 1.3). ``signoff/pending`` lists the goals that the release
misses (placed cells of a partition and of all levels, the partition's
power), each with its figure, cause and attempts. What the chip team should know
besides:

* The GDS of release 1.4 and of release 1.5 carries an antenna fault at
  the input of ``rebuffer39584`` (``net39583``): another measurement of
  the GDS read a cumulative ratio of 235 on TopMetal1 against the limit of
  200. Release 1.6 mends it with a spare inverter's input as antenna load;
  use release 1.6's GDS. The project's strict antenna deck and the
  router's check read 194.0 there on release 1.4's GDS, under the limit,
  and the difference from 235 was not explained, so a fault of that kind
  elsewhere would not be caught by the project's checks. The strict deck
  with its bar lowered to 160 marks gate shapes at 290 places of the
  changed top with cumulative ratios from 160.6 to 199.0 and none higher
  (A15, on T67's GDS). Release 1.4's top is the frozen base of the
  metal-only change, so its own GDS keeps the fault.

* Over a partition the top routes on TopMetal1 between the partition's
  straps, 5 µm off them, and on TopMetal2 between its bands. The pad ring
  and the package are outside every drop figure.
* The partition's timing models are written with its nominal extraction at
  every corner, so the top's own sign-off sees the partitions' arcs with
  nominal wire RC at the slow and fast corners; views written with the
  corners' RC differed by up to 0.117 ns in clock-to-output and 0.054 ns in
  setup over their tables on release 1.1 (V1). Flat timing, which reads the
  partitions' netlists and their SPEF scaled to each corner, covers the
  hierarchy at +0.511 ns (+0.377 ns with fill) setup and +0.069 ns (+0.070 ns with fill) hold (R12). It scales only the
  capacitance of the nominal extraction, by 1.12 and 0.88. It reads the
  libraries that the sign-off command reads (cell library revision 0.1.3);
  the kit's later revision 0.1.4 gives the cross-check F3.
* On the kit's later cell library revision (0.1.4), which neither the flow
  nor the sign-off command reads, the flat timing of release 1.2's layouts
  (R3) met setup at +0.230 ns at the slow corner, 0.24 ns under the signed
  +0.469 ns (F3, not run again on release 1.3), on a path of the frame counter's increment inside the top
  (``u_read_sched.entry[0][2]`` to ``u_reg_file.frames_released[15]``).
* The top's routes fill the spine between the partitions. Where a net
  detours over a partition, the sign-off command's extraction, which sees
  the partition's own wires below it, reads far more capacitance than the
  flow's, which sees the partition's abstract; in trials such nets reached
  up to 0.54 pF against the 0.30 pF limit (runs/closure.rst, T22 to T29).
  The released layout passes the electrical check, but a change to the top
  can bring such nets back. The partitions' TopMetal1 and TopMetal2 stay
  open to these routes between the partitions' straps and bands; wider
  bands, or the top's own TopMetal2 straps over the partitions, made the
  top's global routing fail (runs/closure.rst, T47 to T49 and T61b).
* The scan shift was simulated without timing, and no capture cycle or
  ATPG pattern was run; hold on the scan paths rests on the static timing
  of the shift mode.
* Mutants that no legal stimulus reaches survive, with the argument for
  each, in the Testbench document, section Known survivors.
* The placed cell counts (21,511 a partition and 28,312 at the top by the
  sign-off command's count in R12, 21,163 and 27,748 without the spare
  cells and their ties, 112,400 over all levels without them) are well above the
  estimates, which the synthesized counts meet (81,509 against 82,000); the
  classes are in the Physical design document, section Cells by class.
