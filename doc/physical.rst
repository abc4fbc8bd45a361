Physical design
===============

The range-cube writer is built in IHP SG13G2 as two levels. The partition
``rcw_part`` is hardened once, with four banks and the logic of four
channels, and is placed four times in the top ``rcw_top``. The partition
routes on Metal1 to Metal5 and draws its supply straps, which are its
supply pins, on TopMetal1. The top routes on TopMetal1 and TopMetal2 as
well, over the partitions too, and its supply grid meets the partitions'
straps at their ends. Sizes below are derived from the
plan's estimates. Where a run replaces an estimate, the measured figure is
recorded in runs/ and the derivation is repeated with it.

Partition floorplan
-------------------

Core size
~~~~~~~~~

The partition is a 3:2 rectangle at 52% utilization, counted as cells and
macros over the core. The cells are estimated at 0.6 mm² after repair,
write FIFO included. Each bank (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) is
784.48 x 336.46 µm, so the four take 1.056 mm². The core needs
(0.6 + 1.056) / 0.52 = 3.18 mm², which at 3:2 is 2190 x 1460 µm
(3.197 mm², 51.8% utilized). The cell area is the plan's estimate.

The core was sized once more from the first full synthesis, whose cells
come to 0.426 mm² with scan flops, or 0.460 mm² with the 8% that repair
and the clock tree add. With the banks that gives
(0.460 + 1.056) / 0.52 = 2.916 mm², which at 3:2, on the grid of 0.48 µm
sites and 3.78 µm rows, is 4356 sites by 369 rows, or 2090.88 x 1394.82 µm.
The core is frozen at that size, and with the 7.56 µm and 7.68 µm core
spaces the partition is 2106.24 x 1409.94 µm (2.970 mm²). The floorplan
still estimates the utilization from each netlist and stops outside 50 to
54%, so a netlist that no longer fits the frozen core is caught before
placement.

Regions
~~~~~~~

The banks form a 2 x 2 block against the north edge. The northern pair is
placed R0 and the southern pair MX. A bank has its 350 signal pins on Metal2
along one long edge, so in this arrangement every bank pin faces a shared
channel between the two rows. Coordinates below are from the south-west
corner of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - x (µm)
     - y (µm)
     - Contents
   * - stream band
     - 0 to 2190
     - 0 to 637
     - input registers, compressor, packer and write FIFO in the west,
       expander and output registers in the east
   * - west corridor
     - 0 to 290
     - 637 to 1460
     - write path from the FIFO to the channel
   * - east corridor
     - 1900 to 2190
     - 637 to 1460
     - read path from the channel to the expander
   * - southern banks (MX)
     - 290 to 1074 and 1116 to 1900
     - 637 to 974
     - banks 2 and 3
   * - channel
     - 290 to 1900
     - 974 to 1124
     - bank controller, DOUT capture registers, BIST port, extractor
   * - northern banks (R0)
     - 290 to 1074 and 1116 to 1900
     - 1124 to 1460
     - banks 0 and 1
   * - gap between the bank columns
     - 1074 to 1116
     - 637 to 1460
     - routing only

The channel is 150 µm high. Its cells are about 0.08 mm² (some 600 bank
input and capture registers, the extractor's two-word join and shifter, and
the BIST compare), which fill about 100 µm of its 1610 µm length at 50%
density. At the channel's centre about 330 nets run east to west (the write
word and address of the eastern banks, the western banks' read data and the
extractor's result). On Metal3 and Metal5 at 0.42 µm pitch they need about
70 µm, under half of the channel's horizontal tracks, which leaves room for
the Metal5 supply straps and the escape of 1400 bank pins.

The corridors take the width that the bank block leaves,
(2190 - 2 x 784.48 - 41) / 2 = 290 µm. The write and read paths each need
under 200 vertical tracks there, so the corridors hold logic as well. The
41 µm gap between the bank columns is too narrow for logic between two
macros and is blocked for placement. It keeps about 170 vertical tracks of
Metal2 and Metal4 between the channel and the stream band. Every other gap
narrower than 50 µm between a bank and another bank or the core edge is
blocked in the same way.

Pins
~~~~

All pins lie on the south edge, on Metal2 and Metal4. The 213 inputs,
clock and reset included, take the western half and the 151 outputs the
eastern half, each ordered along the edge like its partner logic in the
spine. ``clk_core`` sits at the middle of the edge. Mirroring about x keeps
this order in the southern row of the top.

Top floorplan
-------------

The four partitions sit in two rows on either side of a horizontal spine.
The northern row (``u_part0`` west, ``u_part1`` east) is placed R0 and the
southern row (``u_part2`` west, ``u_part3`` east) MX, so every partition's
pin edge faces the spine. The spine holds all of the top's own logic in
data-flow order, from the FFT port at its west end to the Doppler port at
its east end.

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine's height is set by the west edge, which carries the 516 FFT pins
and 99 test inputs. With a pin on every second 0.42 µm track of Metal3 and
Metal5 (0.84 µm pitch), the 615 pins need 308 x 0.84 = 259 µm. About 20 µm
at each end keeps them clear of the partitions' corners, so the spine is
300 µm. The east edge needs less (366 pins, 154 µm). The spine's 1.32 mm²
holds the top's cells, about 0.5 mm² if they average the partition's cell
size (an estimate until the first synthesis, recorded in runs/), at about
40%. About 650 nets cross its centre from west to east, under half of its
Metal3 and Metal5 tracks.

The two columns are 30 µm apart in both rows. The channel between
``u_part0`` and ``u_part1`` brings the register port, both clocks and both
resets from the north edge down to the spine. Its 79 nets take 64% of the
124 vertical tracks that Metal2 and Metal4 have in 30 µm. The channels keep
standard-cell rows, so the clock and the register port can be buffered
along them. The partitions also keep 30 µm from the west and east die
edges.

Margins of 100 µm along the north and south edges carry the supply buses.
The north edge pins (79, on Metal2 and Metal4 at 0.96 µm pitch) span about
40 µm above the central channel and turn into it within the margin.

Die size
~~~~~~~~

The die is 30 + 2190 + 30 + 2190 + 30 = 4470 µm wide and
100 + 1460 + 300 + 1460 + 100 = 3420 µm high, 15.29 mm². The spine runs
from y = 1560 to 1860 µm.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (µm)
     - Orientation
   * - ``u_part0``
     - (30, 1860)
     - R0
   * - ``u_part1``
     - (2250, 1860)
     - R0
   * - ``u_part2``
     - (30, 100)
     - MX
   * - ``u_part3``
     - (2250, 100)
     - MX

Power grid
----------

The five VDD and five VSS taps, three of each on the north edge and two on
the south edge, are where the pad ring's straps land. Their positions are
fixed at RTL freeze and recorded with the top's floorplan, and they are the
sources of every IR run of the top. The top's analysis sees a partition only
at its pins, so the top must carry the current from north to south over the
partitions in its own metal. The partition therefore stops at Metal5,
although TopMetal1 is allowed to it.

Load
~~~~

The grid is sized for the estimate below until the workload run gives the
power from its own activity, recorded in runs/. The bank figures come from
the macro's characterized model, 111 pJ a write and 92 pJ a read at the
typical corner. At the frame budget a partition writes half a word a cycle,
and at the widest widths nearly every read command takes two words, one
every two cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - banks of one partition
     - 0.5 writes and 1.0 read a cycle, 15 mW
   * - logic and clock of one partition
     - 6 mW
   * - one partition
     - 21 mW, 17.5 mA
   * - the top's own logic
     - 8 mW
   * - whole
     - 92 mW, 77 mA at 1.2 V

Budgets
~~~~~~~

Static IR drop may reach 2% of 1.2 V per rail at 1.25 times the workload's
power. Drop is proportional to the load, so at the workload's power the
limit is 2% / 1.25 = 1.6% (19.2 mV). The drops of the two levels lie in
series on every path from a tap to a cell and add, so the 1.6% is shared
out. The top gets three quarters because its current runs 1.6 mm from a bus
to the die's centre, while no point of a partition is more than about
70 µm of metal from a TopVia1 landing.

Current density may reach 70% of the LEF limit at 1.25 times the power,
which is 56% at the workload's power. Every strap and via belongs to one
level, so this limit is not shared and holds at each level.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
     - Whole
   * - IR drop per rail, workload's power
     - 0.4% (4.8 mV)
     - 1.2% (14.4 mV)
     - 1.6% (19.2 mV)
   * - IR drop per rail, 1.25 times the power
     - 0.5%
     - 1.5%
     - 2.0% (24 mV)
   * - current density, workload's power
     - 56% of the limit
     - 56% of the limit
     - 56% of the limit
   * - current density, 1.25 times the power
     - 70%
     - 70%
     - 70%

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Extent
   * - Metal1
     - horizontal
     - 0.44 µm
     - 3.78 µm (rows)
     - cell rails
   * - Metal4
     - vertical
     - 1.6 µm
     - 60 µm
     - logic areas, stopped at the banks
   * - Metal5
     - horizontal
     - 2.0 µm
     - 37.8 µm
     - whole core and across the banks
   * - TopMetal1
     - vertical
     - 24 µm
     - 178.04 µm
     - whole block, edge to edge, joined to Metal5 by TopVia1; the supply
       pins (section Fill and density)

The Metal5 straps cross the banks' Metal4 supply pins, which are 2.81 µm
wide and run north to south. VSS pins and four of the VDD pins run the
full height of a bank. The other 64 VDD pins cover only the 38.8 µm next to
the signal pins, and the ``VDDARRAY`` pins cover the rest. Both are joined
to VDD, so a VDD strap must cross that 38.8 µm band in every bank. At a
pitch of 37.8 µm (ten rows) VDD straps are 189.0 µm apart, within 0.2 µm of
the distance between the two rows' bands, so the offset taken from the
placed banks centres one strap in both. The pairs take about 12% of the
Metal5 tracks and 6% of Metal4.

At the estimated load the partition's drop stays under 0.5 mV. A bank's
3.2 mA enters through some 600 Via4 arrays where Metal5 crosses its pins,
and a cell's current reaches a Metal4 strap within 30 µm of rail. The drop
along the Metal5 pins between two TopVia1 landings is about 0.03 mV at the
100 µm pitch of the top's straps. The partition's analysis includes it,
because it feeds the partition at those landings.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Extent
   * - Metal1, Metal4, Metal5
     - as in the partition
     - as in the partition
     - as in the partition
     - spine and channels
   * - TopMetal1
     - vertical
     - 10 µm
     - 178.04 µm, on the partitions' straps' centres
     - spine, channels and margins, joined to the spine's Metal5 by TopVia1;
       each ends on a partition strap of its net (section Fill and density)
   * - TopMetal2
     - horizontal
     - 10 µm
     - 200 µm
     - spine, channels and margins, not over the partitions; joined to
       TopMetal1 by TopVia2
   * - TopMetal2 buses
     - horizontal
     - 40 µm
     - one VDD and one VSS bus in each margin
     - north and south margins, joined to the taps

Each partition has about 800 TopVia1 landings per rail. The estimate below
assumes evenly spread taps, with the north bus carrying three fifths of the
current.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Drop at 77 mA
   * - north bus (46 mA, taps 1490 µm apart)
     - 1.0 mV
   * - south bus (31 mA, taps 2235 µm apart)
     - 1.6 mV
   * - TopMetal1 between the buses (3220 µm, 0.21 ohm per square)
     - 1.5 mV
   * - TopVia1 and TopVia2 arrays
     - 0.1 mV
   * - worst path
     - 3.2 mV (0.27%)

The rest of the 14.4 mV share is held for the real tap positions and the
measured power. If both south taps lay together at the middle of the edge,
the south bus alone would drop about 6 mV, and the TopMetal2 straps would
have to spread the load. At the
estimated load the metal runs at about 1% of its current limit and the most
loaded vias at under 20%, even with the LEF's cut limits taken per unit cut
area.

Drop and current density as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's analysis is fed at its five taps per rail. The partition's is fed
where the top feeds it, at the TopVia1 landings of the top's TopMetal1
straps on its Metal5 pins. Its sign-off configuration includes
``signoff/rcw_part.sources.toml``, which ``make part-sources`` writes from
the top's grid settings, the partition placements of the top's floorplan and
the partition's LEF. It holds one Metal5 source at every landing of
``u_part0``, 588 per rail (21 straps over 28 pins), and ``make
part-sources-check`` compares the landings of all four instances with the
TopVia1 arrays of the top's routed DEF. A mirrored instance lands on the
same partition points as the instance north of it. The eastern column lands
36.48 µm further west on every pin, because the columns are 2136.48 µm
apart, which is no whole number of strap pitches.

The table gives the worst figures at 1.25 times the workload's power, from
the power check on the partition's run I1 (the P3 layout fed at the
landings) and the top's run T3. Current density is in percent of the
technology LEF's DC limit, per cut for the vias. Via1 to Via3 form one stack
under each Metal4 strap and carry the same current.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
   * - IR drop
     - 0.516 mV (0.043%)
     - 0.550 mV (0.046%)
     - 3.641 mV (0.303%)
     - 2.837 mV (0.236%)
   * - Metal1
     - 8.1%
     - 7.9%
     - 11.9%
     - 12.0%
   * - Via1 to Via3
     - 1.2%
     - 1.5%
     - 2.0%
     - 2.1%
   * - Metal4
     - 2.2%
     - 2.0%
     - 1.7%
     - 1.8%
   * - Via4
     - 0.9%
     - 0.9%
     - 1.5%
     - 1.7%
   * - Metal5
     - 1.5%
     - 1.9%
     - 30.1%
     - 21.7%
   * - TopVia1
     -
     -
     - 1.8%
     - 0.7%
   * - TopMetal1
     -
     -
     - 3.3%
     - 3.4%
   * - TopVia2
     -
     -
     - 0.3%
     - 0.2%
   * - TopMetal2
     -
     -
     - 2.5%
     - 2.4%

The whole chip drops 3.641 + 0.516 = 4.157 mV (0.35%) on VDD and
2.837 + 0.550 = 3.388 mV (0.28%) on VSS. The top's Metal5 figures are
partition pins as the top's analysis sees them. It draws a partition's load
at one node on each pin, on the partition's centre line, so the current
that the cells draw along the pins is the partition's figure.

Clock trees
-----------

Both clocks enter on the north edge above the central channel. ``clk_core``
runs down the channel to the centre of the spine, where it splits west and
east to the four partition clock pins and to the top's own registers. The
register port's ``clk_cfg`` side sits in the spine at the foot of the
channel, and ``clk_cfg`` reaches only that logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion
     - Skew
   * - partition
     - 2.0 ns from its ``clk_core`` pin to every register and bank clock pin
     - 0.4 ns
   * - top
     - 2.3 ns to the partition clock pins, 4.3 ns to its own registers
     - 0.3 ns
   * - whole
     - 4.3 ns planned, 5.1 ns limit
     - 0.7 ns planned, 0.8 ns limit

A partition's tree starts at the middle of its south edge. The bank clock
pins are about 1.55 mm of route away (1.12 mm north to the northern banks
and 0.42 mm along them), and the farthest register, in a corridor by the
north edge, about 2.5 mm. Each bank's ``A_CLK`` and ``A_BIST_CLK`` pins lie
1.5 µm apart at the middle of its pin edge and are driven by one leaf
buffer. The 2.0 ns and 0.4 ns are the plan's estimates until the
partition's tree is built, and its measured figures are recorded in runs/.

The top's tree reaches the partition pins over about 3.0 mm (1.7 mm down
the channel and 1.1 mm along the spine to each side), in 2.3 ns. The top's
own registers are balanced to the partitions' registers at
2.3 + 2.0 = 4.3 ns, not to the partition pins. The tree is built with each
partition pin's measured insertion delay as the delay of that sink, so the
balance holds whatever the partitions measure.

The 0.8 ns between the planned 4.3 ns and the 5.1 ns limit covers the 5%
late derate (0.22 ns), the difference between the partitions' estimated
and measured trees, and the top's detailed routing. The skews of the two
levels add to 0.7 ns against the 0.8 ns limit. Insertion and skew across
the hierarchy are measured by the flat timing script.

Both neighbours are built to 5.1 ns insertion, so their port registers are
clocked 0.8 ns after the top's mean arrival of 4.3 ns.

Timing between the levels
-------------------------

Partition ports
~~~~~~~~~~~~~~~

Every partition port other than the clock, reset and test controls is
registered at the partition's edge, so every net between the levels runs
from a register to a register. The period less uncertainty, 9.408 ns, is
split as below. The -min values allow for port registers up to 0.3 ns from
the mean arrival at either level. The top places a register of each
command and response path within about 2.5 mm of the partition pins it
serves.

.. list-table::
   :header-rows: 1

   * - Direction
     - Top's share
     - Partition's share
     - Partition SDC
   * - into the partition (``wr_``, ``rd_``, ``bist_``)
     - 6.0 ns, clock to output of a spine register and the route
     - 3.4 ns, pin to edge register
     - input -max 6.0 ns, -min -0.3 ns
   * - out of the partition (``wr_almost_full``, ``wr_done``, ``rsp_``,
       ``bist_fail``)
     - 6.0 ns, the route and the setup of a spine register
     - 3.4 ns, edge register to pin
     - output -max 6.0 ns, -min -0.3 ns

The scan ports are timed in shift mode at 40% of the 40 ns period from
each side, like the top's test ports. ``rst_n`` is released from the top's
reset pipeline and is timed like the other inputs.

Top ports
~~~~~~~~~

Port delays count from the mean clock arrival at the top's registers. A
neighbour's register is clocked 0.8 ns later, so its data leaves 0.8 ns
later than the budget assumes, and it also captures 0.8 ns later. The SDC
therefore adds 0.8 ns to the -max of every input from a neighbour and takes
it from the -min of every output to one. The extra setup time that this
gives the outputs is not claimed. At the other corners both trees are shorter
in the same proportion, so the 0.8 ns is scaled by the delay of the clock
buffers (``sg13g2_buf_8`` and ``sg13g2_buf_16``) against the slow corner's,
to 0.53 ns at the typical corner and 0.37 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - SDC -max
     - SDC -min
   * - ``fft_valid``, ``fft_data``, ``fft_sof``, ``fft_eoc``
     - input 3.9 ns
     - 4.7 ns
     - 0
   * - ``fft_ready``
     - output 3.9 ns
     - 3.9 ns
     - -0.8 ns
   * - ``dop_req_valid``, ``dop_req_bin``, ``dop_req_release``,
       ``dop_ready``
     - input 4.4 ns
     - 5.2 ns
     - 0
   * - ``dop_req_ready``, ``dop_valid``, ``dop_data``, ``dop_last``
     - output 4.4 ns
     - 4.4 ns
     - -0.8 ns
   * - ``cfg_``
     - 20 ns each way
     - 20 ns
     - 0
   * - ``test_``
     - 40% of the period
     - 40%
     - 0

Scan and clock gating
---------------------

Every flip-flop is scan-replaced after the floorplan, and the chains are
stitched by location after global placement. A chain holds flops of one
clock domain, at most about 500. It never ends on the first stage of a
synchronizer, because that flop would then drive the scan output as well
as its second stage. In the partition a chain takes the flops of each clock
branch (the tree of one clock gate, or the clock's free tree) in compact
clusters of up to eight within 60 µm before it moves to the nearest next
cluster, so that few shift paths cross between two gates' trees; at the
top, whose spine has no routing to spare for the longer chain wires, the
chains keep the plain nearest-neighbour order (section Cells by class).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Scan ports
     - Flops (estimate)
   * - partition
     - ``clk_core``
     - 16
     - ``test_scan_in[15:0]``, ``test_scan_out[15:0]``
     - about 5,500
   * - top
     - ``clk_core``
     - 31
     - bits 64 to 94 of ``test_scan_in`` and ``test_scan_out``
     - about 10,000
   * - top
     - ``clk_cfg``
     - 1
     - bit 95
     - register port side only

A partition holds about 3,100 flops in its write FIFO (40 words of 77 bits
with address, bank and marker), so 16 chains of 500 leave room for the
rest. The top's registers are mostly its four width tables
(4 x 128 x 4 bits), the offset tables of both buffers (2 x 128 x 13 bits)
and the response buffer (6 x 512 bits). The flop counts of the first
synthesis, recorded in runs/, replace these estimates. A partition's chains
stay inside it, and their ports pass through the spine from the west pins
and to the east pins without registers. A chain of 500 flops shifts in
20 µs at 25 MHz.

Register groups with an enable are gated by ``rcw_clock_gate``
(``sg13g2_slgcp_1``), whose test enable is ``test_scan_en``, so every gate
is open during shift.

Input ports' first cells
~~~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty models, which the hand-off gives the chip team, lump the
wire from an input port to its first cell into the port's pin capacitance,
which the driving cell outside then sees whole, while the layout's timing
sees a resistive line. Where that wire is long, the two disagree: on the
Doppler request inputs of the east edge and the scan inputs of the spine's
chains on the west edge, whose first cells the timing-driven global
placement put 1.0 to 2.8 mm inside, by up to 0.078 ns. So at placement
(``flow/rcw_top/ports.tcl``) the buffer that an input drives alone moves to
the core edge at its port when it lies more than 300 µm from it, an
antenna diode goes beside it on the port's net (that net climbs to the
upper metals at the die edge and has no diffusion below them), and the
port's net is kept from further buffering. The other inputs' first cells
lie within about 260 µm of their ports and stay where they are. In the
final layout of T10 the farthest first cell of any input lies 347 µm from
its pin (``test_scan_in[31]``), after legalization and the later repairs.
In release 1.2's layout (R3) the lone buffers of 39 inputs lay beyond the
300 µm after the second placement and moved to their ports with a diode
each; the farthest first cell of any input lies 185 µm from its pin
(``cfg_wdata[0]``).

Timing ECO on the routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's repairs work on nominal RC; the sign-off corners scale every
capacitance by 1.12 (slow) and 0.88 (fast). After detailed routing both
levels therefore have an ECO stage (``flow/eco.tcl``): it extracts the
routed layout, reads a scaled copy at each corner, repairs capacitance and
slew with 5% in hand, setup to 0.30 ns and hold to 0.06 ns (as margin in
the clocks' uncertainty, without padding) without moving placed cells,
legalizes the new and resized cells only, and routes the nets whose pins
changed. The 0.30 ns is the gap measured between this view and the flat
timing on the worst flat path of T9 (0.215 ns) with some room; the 0.06 ns
leaves 0.01 ns over the goal of +0.05 ns. The partition got the stage in
release 1.2: without it, its detailed routes left a memory data input at
+0.036 ns of hold and one net at 393 fF against the 300 fF limit at
sign-off (T22).

Cells by class
--------------

``scripts/cell_classes.py`` sorts a layout's placed cells, as the sign-off
command's ``placed_cells`` counts them (without fill, banks and partitions),
into classes from the final DEF and netlist; ``scripts/hold_classes.tcl``
sorts the hold paths of a stage's database by the pin that they end at and
the module of its register. A chain of hold cells that reaches a scan input
and a functional pin counts as functional. Release 1.1's figures come from
its flow rebuilt in a worktree at its records' commit (cfeb9ae), whose
placed counts equal R2's; release 1.2's from the release run R3. The trials
are in runs/closure.rst, section Release 1.2.

.. list-table:: Placed cells by class, release 1.1 and release 1.2
   :header-rows: 1

   * - Class
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - registers and clock gates
     - 5,079
     - 5,079
     - 8,939
     - 8,939
   * - synthesized logic
     - 9,193
     - 9,227
     - 7,413
     - 7,441
   * - fan-out, slew and setup buffers of the repairs
     - 3,143
     - 3,146
     - 4,044
     - 4,339
   * - scan-enable tree
     - 980
     - 966
     - 1,589
     - 1,634
   * - clock tree
     - 1,099
     - 945
     - 1,531
     - 1,539
   * - buffer tree on the constant
     - 892
     - 0
     - 1,390
     - 0
   * - tie cells
     - 517
     - 1,141
     - 1
     - 1,009
   * - port buffers
     - 362
     - 362
     - 1,024
     - 1,019
   * - antenna diodes
     - 3
     - 4
     - 1,537
     - 1,102
   * - hold repair on scan shift paths (``SCD``)
     - 57
     - 133
     - 3,231
     - 672
   * - hold repair on functional paths and ports
     - 57
     - 212
     - 2,363
     - 678
   * - all
     - 21,382
     - 21,215
     - 33,062
     - 28,372

Causes and what was done
~~~~~~~~~~~~~~~~~~~~~~~~

Each class was read at its stage; these are the causes found and the
changes that release 1.2 keeps.

*Buffer trees on constants.* Synthesis gives each level one tie cell of
each polarity. The timing-driven global placement ran its own repair and
kept it: on the single tie net it built a tree of 1,389 buffers at the top
and 892 in the partition (after which the partition's place stage added
516 tie cells), and it rebuilt the synthesized buffers as inverters (the
partition went from 875 to 2,776 ``sg13g2_inv_1`` and from 1,356 to 500
``sg13g2_buf_2`` in that one step). Now a first placement weights the nets
by timing and leaves the netlist alone; ``flow/ties.tcl`` then cuts each
constant's loads by recursive halving into the fewest clusters of eight or
fewer, each with a tie cell at its centre (687 in a partition for 5,492
loads, 1,009 at the top for 8,067), and the repairs keep the clusters
(the hook ``keep_tie_cells`` of tools/layout_hooks.tcl, listed in tools/README.rst). The repair still gives each memory
input its own tie cell, 454 more in a partition. No buffer stands on a
constant. The synthesized inner buffers are removed and the wide nets
buffered on the placement: at the partition by the place stage's repair, at
the top by a second placement with the placer's own repair, since the
top's spine did not route with the buffers added after placement (T13).

*Hold repair on scan shift paths.* A shift path's own hold slack at the
fast corner is about 0.13 to 0.15 ns: the flop's clock-to-output of about
0.14 ns against a hold time of about -0.09 ns on ``SCD``, less the
constraints' 0.05 ns of uncertainty and the 5% derates on the two clock
paths below the point where they part (the timer credits the common path
back, 0.158 ns on one path read in full). The top's flow asked 0.15 ns of
hold slack, so at the tree stage of release 1.1 2,388 of the response
buffer's 4,102 shift ends fell under it, 4 under 0.10 ns. The top's margin
is now 0.10 ns, which with the uncertainty leaves 0.05 ns over the sign-off
goal of +0.05 ns. Nearly every shift path in the response buffer crosses
between two entries' clock gates (3,736 of 4,171 in T11), and after global
routing the ends under 0.10 ns were all such crossings. Chains that take
each clock branch's flops in clusters of up to eight within 60 µm cut the
top's shift hold cells to about 300 (T22) but doubled its chain wire (343 mm
against 181 mm) in a spine that the routes already fill, and nets detoured
over the partitions beyond the capacitance limit; the partition keeps that
order, the top the plain one. Of the 672 shift hold cells left at the
top, most pad paths into the response buffer's gated entries from
registers of other branches (merge and pointer registers, spine samples,
the MBIST pattern), which the tree stage's hold repair takes on after its
setup repair; at the tree stage itself only 33 of the buffer's shift ends
lie under the margin at the fast corner (T31). Stitching the chains behind
the tree by its leaves did not help (T34: 1,503).

*Hold padding beyond the margin.* The repair pads ends that meet its margin
narrowly, for coupling and variation, which no sign-off check asks for:
about 200 to 800 cells at the top's ECO and 120 at the partition's in the
trials. Now the
margin goes into the clocks' hold uncertainty for the repair and the repair
aims just under zero, where it pads nothing more (``repair_hold`` in
``flow/kit.tcl``). At the top's tree stage it still did: in release 1.3's
layouts 880 of that stage's 1,535 hold cells stood one each before a scan
input of the response buffer whose slack met the margin (941 in the final
layout, of 1,009 on shift paths). Since T63, after release 1.3, the top's
tree stage gives cells only to the ends under its margin (the hook
``hold_at_missed_ends`` of tools/, set by ``tree_hold_at_missed_ends`` in
``flow/rcw_top/settings.tcl``): 626 cells there, and in the final top 938
hold cells, 227 on shift paths, with flat timing at +0.511 ns setup and
+0.069 ns hold (runs/closure.rst, section The top's hold cells kept in
hand). The route and ECO stages and the partition repair as before. No
release holds T63 yet.

*Hold repair at the ports.* The sign-off command reads the top's
constraints once a corner, and the neighbours' late clock arrival there is
0.80 ns at the slow corner and 0.37 ns at the fast one. The flow read them
once, with the slow corner's 0.80 ns on the hold side of the outputs at the
fast corner too, where hold binds, and the FFT data and Doppler request
inputs had 0.1 ns of hold more than the other ports. So ``dop_data`` and
the other outputs were padded about 0.43 ns beyond what sign-off asks. Now
the flow takes the slow corner's offset on the setup side and the fast
corner's on the hold side, and the ports get the general margin.

*The partition's clock tree.* Without the placer's buffers the tree builder
kept skew on purpose, which took 1,364 and 1,635 buffers in trials against
1,099 balanced; the partition asks for none (``-max_skew 0``).

*Antenna diodes.* A diode stood beside every partition input and every gate
that a partition drives. A net whose pins all lie within 100 µm of each
other carries about 20 µm² of metal on one layer at the least width,
against 0.18 µm² of gate of a partition's input buffer, a ratio of about
110 against the limit of 200; its partition pins now get none (433 pins in
R3), and the strict antenna deck judges the result (A4).

*The clock root's delay chain.* The flow's timer removes the common-path
pessimism at hold, as the sign-off command's does (``clock reconvergence
pessimism`` in every hold path report), so the 20 buffers that all of the
top's registers share cost no hold by pessimism. Built without the chain
(T18, otherwise as T14), the top's latest register was clocked at about
2.6 ns at the slow corner behind the tree against about 4.7 ns with it
(the chain's 20 buffers take about 2 ns there), and the top had 2,357 hold
cells against 2,727 (T14). The chain stays, since both neighbours'
port budgets count from the planned 4.3 ns.

*Hold found on global routes.* The tree stage times the clock trunks from
the placement, and the top's upper trunk nets, which carry a non-default
rule, came out 37% to 63% heavier on global routes (0.130, 0.259 and
0.377 pF against 0.095, 0.159 and 0.240 pF on the three nets into one FFT
data register in T14), so that register was clocked 0.244 ns later against
the ports' reference at the fast corner than the tree stage had seen, and
the route stage's repair to 0.10 ns added 449 hold cells in T33.
Rebalancing the tree on global routes (``repair_clock_tree``) did not lower
the skew (0.385 to 0.381 ns), nor did a tree without the non-default rule
(T21) lower the count. Since the ECO stage judges the extracted wires at
the corners' RC, the top now repairs hold to 0.05 ns on global routes and
leaves the last 0.06 ns to the ECO: the route stage adds 37 hold cells and
the ECO none (T35).

Required port delay
~~~~~~~~~~~~~~~~~~~

The delay that each port class needs, summed over its ends, is what its
ends lack of the flow's 0.10 ns margin at the fast corner behind the tree
(T22, ``scripts/hold_classes.tcl``); the cells are R3's hold cells on that
class. The FFT data inputs take most of theirs in their port buffers, which
the repair resized to delay cells.

.. list-table::
   :header-rows: 1

   * - Port class
     - Ends under 0.10 ns
     - Worst slack
     - Delay needed
     - Hold cells in R3
   * - ``fft_data`` into ``u_input_port``
     - 512 of 529
     - -0.108 ns
     - 76.8 ns in all, 0.150 ns an end
     - 337, beside port buffers resized to delay cells
   * - ``dop_data`` out of the response buffer
     - 191 of 256
     - -0.284 ns
     - 61.9 ns in all, 0.32 ns an end that lacks
     - 334
   * - ``dop_valid``, ``dop_last``, ``fft_ready``
     - 0
     - +0.191 ns
     - none at the tree stage
     - 1

Placement and power
-------------------

Release 1.2's partition drew 16.02 mW at the workload against release
1.1's 15.65 mW, for 167 fewer placed cells. Run W1 rebuilt release 1.1's
partition at its commit and read every net's switching power (activity
times capacitance, from the power check's own inputs) in both layouts; the
sums equal the check's figures within 0.016 mW.

.. list-table:: Power by the nets that each group drives, W1 (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
     - Change
   * - repair buffers, their own power and their nets
     - 0.931
     - 1.359
     - +0.428
   * - registers and their output nets
     - 8.100
     - 7.948
     - -0.151
   * - clock tree and clock gates
     - 2.552
     - 2.589
     - +0.037
   * - hold cells
     - 0.012
     - 0.047
     - +0.036
   * - synthesized logic
     - 1.153
     - 1.164
     - +0.011
   * - banks and port buffers
     - 2.906
     - 2.908
     - +0.003

Most of the rise is wire on a few busy nets, not the buffers themselves.
Counted by the signal at the root of each buffer tree, trees rooted in
synthesized logic gained 12.4 pF of wire (+0.229 mW) against 0.5 pF of
pins, with 1,579 buffers against 1,539. The registers' fall is only the
register output wire that now sits behind a repair buffer. Of 235 nets
that grew by more than 300 µm (+0.55 mW, less 0.20 mW on nets that grew
shorter), 97 mux outputs into the extractor, switching 18.4 times a
microsecond, carry 0.30 mW, and 50 packer outputs into the write FIFO
0.11 mW. The cause is the first global placement. Release 1.2 keeps the
1,636 inner buffers of synthesis through it and runs it without the
placer's repair, so each buffer holds its loads together and the busy mux
logic lands away from its loads. Weighted by activity, the synthesized
nets' half-perimeter is 5.3% longer after that placement at the same plain
length, and the place stage's buffers on those long nets then carry 0.47 fF
of wire per µm against 0.32 fF. Buffer internal power (buf_1 in place of
inverter pairs, more hold cells) adds about 0.1 mW.

The partition's core is frozen, so a cell saved buys no area, only its
own power, and the choice of placement was made on power first. Three
placements that keep the inner buffers out of the first global placement
were built. The first (W1) failed a bank output's capacitance limit at
15.980 mW. The second, which adds a second placement with the placer's own
repair (W1), drew 15.875 mW with 417 more cells. Rebuilt on this release's
flow (T46), it drew 16.001 mW against 16.006 mW with 486 more cells and
failed a bank address's slew limit: the data nets lose about 0.2 mW, but
the clock tree built on the new placement draws 0.14 to 0.16 mW more,
since the gated branches come out heavier, and another set of extractor
mux outputs is stretched. None of them saves more power than the clock
tree's spread between layouts, so release 1.3 keeps release 1.2's
placement and repair. What was not tried is a region that holds the
extractor's mux logic next to its registers. The rows' decap cells add
0.077 mW of leakage to each partition (section Fill and density). The
partition's own TopMetal1 straps, drawn over its routed Metal5 wires,
raise the extracted capacitance of the wires below them: R9 read
16.037 mW on the same placement and routes that drew 16.006 mW in R7.

Spare cells
-----------

Each level carries groups of spare cells for later changes to the metal
layers alone. A group holds one cell of each kind below, named
``spare_G_KIND`` (group ``G``), with every input on a tie cell and every
output open.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
   * - ``sg13g2_inv_2``
     - inversion, or a polarity fix in front of any other spare
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - any two-input function, with the inverter
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - a qualified term (and-or-invert, or-and-invert) in one stage, as the
       design's enables and clears are built
   * - ``sg13g2_mux2_2``
     - a changed select or a bypass
   * - ``sg13g2_buf_4``
     - a long or branched net, or the output of the group's weaker cells
   * - ``sg13g2_sdfrbpq_1``
     - a register stage, with reset and scan inputs like every flop of the
       design

The library has no or-and-invert gate of drive 2, so ``sg13g2_o21ai_1``
drives a long net through the group's buffer.

Reach
~~~~~

A group must lie close enough to every register of its level that a
change can route to a spare and back without a new buffer. At the slow
corner, with an input transition of 0.17 ns, the weakest outputs of the
mix other than ``sg13g2_o21ai_1`` reach 1.0 ns of delay or transition at
these loads (the kit's slow Liberty):

.. list-table::
   :header-rows: 1

   * - Output
     - Load at 1.0 ns transition
     - Load at 1.0 ns delay
   * - ``sg13g2_sdfrbpq_1`` Q
     - 0.158 pF
     - 0.146 pF
   * - ``sg13g2_a21oi_2`` Y
     - 0.154 pF
     - 0.189 pF
   * - ``sg13g2_nor2_2`` Y
     - 0.156 pF
     - 0.193 pF

Of 0.146 pF, two input pins take about 0.010 pF, which leaves 0.136 pF of
wire, or 786 µm at the platform's 0.173 fF/µm. A route to the spare and
back is twice the Manhattan distance, and 30% is allowed for detours on
the routed layers, so the reach is 786 / 2 / 1.3 = 302 µm. The wire's own
delay at that length is about 0.1 ns. The reach is set to 300 µm at both
levels (``spare_reach``), which is about a tenth of the 9.708 ns period
spent on the spare and its wire.

Placement
~~~~~~~~~

``flow/spares.tcl`` places the groups at the place stage, after detailed
placement and before the clock tree. The groups sit on a checkerboard of
lattice points ``spare_pitch`` apart, taking every point whose column and
row add up to an even number, so that each group serves a diamond of
Manhattan radius ``spare_pitch``. Of the spots within a quarter pitch of a
point that lie on a row and at least 10 µm from a bank, a partition or a
placement blockage, the one with the least placed cell area in the 60 µm
around it is taken, as the placement's measure of routing demand. Where a
register then still lies further than nine tenths of the reach from every
group, a group is added at that register, until none is left. The cells
of a group are legalized alone into free sites near their spot, with every
other cell locked, so that the spares move none of the placed design.

Each group's inputs go to one tie net, which the tie clusters of
``flow/ties.tcl`` cut into ties of at most eight loads, about four a
group. The gates are set dont_touch, so that no repair removes or resizes
them. The flip-flops are not, since the tree builder stops on a
dont_touch flop. Their clock pin is tied low and their reset pin high, and
their scan enable and scan input are tied low, so they are off the clock
tree and out of the scan chains. On the tree, each spare flop would take a
clock pin and a leaf load at every cycle and the tree builder would balance
it, for a register that may never be used. A change that uses one must
connect its clock pin to a leaf net of the tree near the group, whose
fanout limit is eight, and accept the leaf's added load, and connect its
reset pin to the level's reset net.

The partition's pitch is the reach itself. The top's registers lie in the
300 µm spine, so its pitch of 140 µm is set by the count of about 1% of
its placed cells rather than by the reach.

.. list-table:: Spare cells as built (T61 to T63, the layouts of R9 to R12, which place the same cells)
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Their tie cells
     - Worst register to a group
   * - partition
     - 29 (16 on the lattice)
     - 232
     - 116
     - 259.4 µm
   * - top
     - 47 (all on the lattice)
     - 376
     - 188
     - 192.8 µm

``scripts/check_floorplan.py`` checks every group's mix, every spare
input's tie and every register's distance to a group on the placed DEF,
and fails with a reach of 150 µm (``make check-floorplan-bad``). At the top,
the route stage reports the groups against the global route's congestion:
in T45, 6 of the 47 lay within 30 µm of a gcell over its adjusted capacity,
all with free tracks; in T61, 3 of the 47, the worst gcell 38 tracks over
(a metal-only change there should route through the spare's neighbours'
layers or pick the next group). ``scripts/cell_classes.py`` counts the spares and
their ties as a class of their own, so the counts without spares stand
beside the sign-off command's ``placed_cells``, which includes them.

Fill and density
----------------

The kit's density rules ask, over the whole layout, for 35% to 55% of
Activ, at least 15% of GatPoly, 35% to 60% of each of Metal1 to Metal5,
and 25% to 70% of TopMetal1 and TopMetal2, and, in every window of
800 x 800 µm, 25% to 65% of Activ and 25% to 75% of each of Metal1 to
Metal5. Drawn shapes and fill (datatype 22) count alike. Each level draws
its own fill, so that each GDS passes the rules as it is handed over.

Rows
~~~~

The rows hold decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``)
wherever no logic stands, and filler cells only in the gaps of one or two
sites. They are placed before detailed routing, so that the routes keep
their Metal1 spacing to them. The sign-off command allows no device layer
of fill over a cell, and the rows cover most of each level, so the rows'
own cells must carry the Activ density: with plain filler cells the
partition's GDS held 31.2% of Activ, and with decap cells 36.8%.

Fill shapes
~~~~~~~~~~~

``flow/fill.py`` adds the fill to each level's GDS, in the level's own top
cell, after the GDS is streamed from the routed database. It works in tiles
of about 200 µm on a grid of squares, from which it takes away the sized
shapes of the same layer, the layers that the kit's rules keep fill away
from, and the keep-outs below. It starts with a space of 2 µm to the
layer's own shapes (5 µm on TopMetal1 and TopMetal2) and narrows it to the
kit's least only in tiles that stay under the target density, so that
signal wires see little of it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pieces
     - Space to the layer's shapes
     - Drawn at
   * - Metal1 to Metal5
     - pieces up to 4.4 x 3.18 µm on a 5.0 x 3.78 µm grid, 0.6 µm apart
     - 2.0 µm, or 1.0 µm where a tile stays under 45%
     - both levels; at the top outside the partitions
   * - TopMetal1, TopMetal2
     - pieces up to 9 x 9 µm on a 12 µm grid, 3.0 µm apart
     - 5.0 µm, or 3.0 µm where a tile stays under 30%
     - the top, outside the partitions
   * - Activ
     - pieces up to 4.4 µm on a 5 µm grid, 0.6 µm apart
     - 1.0 µm, and 1.1 µm to GatPoly and contacts
     - outside every cell's outline: the die's margins and the channels

Fill stays out of each bank and 10 µm around it on the layers that the
bank draws (Activ to Metal4; Metal5 is filled over the banks, where the
partition's straps already cross them), out of 5 µm around each signal
pin of the level, and 2 µm inside the die's edge. Each piece is a
rectangle: a piece that the keep-outs bend is cut into rectangles, each
drawn 0.21 µm in on every side, since the kit's extra rules measure the
least width of a bent piece across its inner corner. GatPoly gets no fill,
since the cells give each level more than the 15% that the rules ask. At
the top, Metal1 to Metal5 and Activ stay 5 µm clear of each partition,
which carries its own fill.

TopMetal1 and TopMetal2 over the partitions carry the top's routes where
the spine has no room (235 mm in R3, up to 900 µm in from the partitions'
pin edges). The kit's global rules TM1.c and TM2.c ask for 25% of each
layer, and the sign-off command applies them to the partition's GDS alone
too, which drew neither layer in release 1.2 (0%). The requirements let
the partition use TopMetal1 but not TopMetal2, and the locked limits keep
its supply nets at or below TopMetal1. ``flow/partition_straps.txt`` gives
the shapes on both layers in the partition's own frame:

.. list-table::
   :header-rows: 1

   * - Kind
     - Layer and direction
     - Width and step
     - Drawn by
   * - the partition's supply straps and its only supply pins, VSS first
     - TopMetal1, north to south, out to the partition's edges
     - 24 µm, 89.02 µm (27.3% of the outline)
     - the partition's straps stage on its routed database
       (``flow/rcw_part/straps.tcl``), joined to its Metal5 straps by TopVia1
   * - the partition's TopMetal2 fill
     - TopMetal2, east to west, 10 µm inside the outline
     - 28 µm, 100 µm, between the places of the top's TopMetal2 straps
       (26.9% of the outline)
     - ``flow/fill.py`` in the partition's GDS, as floating drawn metal
       (datatype 0), since the kit allows TopMetal2 filler no wider than
       10 µm (TM2Fil.a1); the partition's abstract blocks each band and 3 µm
       beside it on TopMetal2 (``flow/rcw_part/abstract.tcl``)

The step of TopMetal1 divides the distance between the two columns of
partitions (2,136.48 µm = 24 x 89.02 µm), and the TopMetal2 centres lie
symmetric about the spine's centre line, so that all four placements, the
southern two mirrored, see the same shapes. No shape is wider than 30 µm,
above which the kit's rule Slt.c asks for slits. The straps are drawn
after routing, on the ECO stage's database, since the partition routes no
signal above Metal5: drawn in its grid stage instead, they changed every
cell of the global placement and left a worse ECO (T61a). The Metal5
straps stop being pins there, and the partition's abstract keeps only the
pins on TopMetal1, so that the top routes over the partitions on TopMetal1
between the straps, with 5 µm of space beside them for the wide-metal rule
(``flow/route.tcl``), and on TopMetal2 between the fill's bands.

The top draws no supply metal over a partition. Its TopMetal1 straps run
on the partitions' centres in the spine, the channels and the margins, and
its grid stage (``flow/rcw_top/grid.tcl``) joins each partition strap at
both ends: by a piece of the top's strap width from the partition's edge,
1 µm into the strap, to the top's strap of the same net beyond it, or,
where the partition's edge lies on the core's, to the ring's bus of that
net in the margin, with a TopVia2 array there. It stops if a partition
strap finds no strap or bus of its net beyond either end, or if any supply
metal of the top lies over a partition. TopMetal2 straps over the
partitions between the bands, joined to the partitions' straps by TopVia2,
the kit's usual way, failed twice: pdngen's macro grid refuses the join
(PDN-0006, since the fill's blockages lie across the pins), and with the
vias drawn by the grid stage the straps and bands together took a fifth of
the top's TopMetal2 routing room and global routing failed (T61b, total
congestion 1,938). Earlier ways, recorded in runs/closure.rst: bands of
fill on both layers beside the top's straps (T47 to T49, global routing
failed), copies of the top's straps in the partition's GDS (R7, the top's
lvs read 152 faults, each top strap touching metal inside a partition
that is not one of its pins), and the partition's own straps on both
layers as its pins (T55 to T60, R8 failed the locked supply-layer limit).

The top fills TopMetal1 and TopMetal2 only outside the partitions, like
the lower layers; over them the partitions' straps and bands give both
layers their share.

Timing with fill
~~~~~~~~~~~~~~~~

The sign-off command extracts the routed database, which holds no fill,
so its slacks leave the fill out; so do the hand-off's SPEF and Liberty
views. ``make fill-timing`` measures the fill's effect on each level: it
reads the fill of the level's GDS (``scripts/fill_boxes.py``), adds every
rectangle to the database as one grounded net, which is the most that
floating fill can add, extracts again with the finish stage's rules, and
reports the worst setup and hold at the slow and fast corners without and
with it (``scripts/fill_timing.tcl``). ``make flat-timing-fill`` then runs
the flat timing across the hierarchy on both levels' SPEF with fill. The
partition's TopMetal1 straps are in its database and in every extraction;
its TopMetal2 bands are fill and counted with it. The top's routes over a
partition are extracted with the top, which sees the partition's
abstract, so their coupling to the partition's own wires is in neither
level's figures.

``make fill-timing`` in the release run R12, on release 1.4's layouts
(the partition's is release 1.3's), in the flow's own extraction, worst
slack in ns without and with the fill:

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Without fill
     - With fill
     - Change
   * - partition, slow, setup
     - +0.902
     - +0.891
     - -0.011
   * - partition, fast, hold
     - +0.115
     - +0.120
     - +0.005
   * - top, slow, setup
     - +0.594
     - +0.548
     - -0.046
   * - top, fast, hold
     - +0.064
     - +0.064
     - +0.000

The flat timing on the same layouts (``make flat-timing`` and ``make
flat-timing-fill`` in R12) met setup at +0.511 ns without fill and
+0.377 ns with it at the slow corner, hold at +0.069 ns and +0.070 ns at
the fast corner, insertion 4.832 ns and 4.934 ns, and skew across the
hierarchy 0.357 ns and 0.335 ns, all within the margins of +0.30 ns,
+0.05 ns, 5.1 ns and 0.8 ns. The sign-off figures of both levels are
R12's (runs/release_r12.txt). In release 1.3 (R11) the fill took the top's
setup from +0.607 ns to +0.518 ns, and the flat timing read +0.493 ns and
+0.360 ns.

Fill in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill is drawn in the GDS alone, so the database of a later change
holds none, and its router sees only the design's own wires. A change to
the metal layers is made on the routed database (section Metal-only
change), and the GDS is streamed again from it. ``flow/fill.py`` then
clears every fill layer of the new GDS and draws it anew. Each tile's fill
depends only on the shapes within the tile and a few micrometres around
it, so the fill comes out the same except in the tiles that the changed
wires cross, and it keeps its space to the new wires there. Activ and
GatPoly fill depend on the cells alone, which a metal-only change does not
move, so they come out the same. ``make eco-layers`` compares the two GDS
files layer by layer, and the density rules are run again on the new GDS.

Metal-only change
-----------------

A change of function after the base layers are fixed is made on the
released top's routed database with the spare cells and wiring alone.
Revision 0x02 (``FRAMING.lost``, the layout revision in ``ID``, and a
``COMMIT`` cut by ``rst_cfg_n`` that completes without an acknowledge,
Interface, Revisions) is the first. Its RTL, model and bench changes are patches in ``eco/``,
which ``make eco-sources`` applies to a copy under ``build/eco/src``, so
``rtl/``, ``model/`` and ``tb/`` stay as released and ``make`` still
builds release 1.4's top unchanged. ``make eco-synth`` synthesizes the
patched RTL as the reference of the equivalence proof, and ``make
eco-top`` makes the change in the stages below, in ``build/rcw_top_eco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - spares
     - ``flow/rcw_top/eco_spares.tcl``
     - the patch's connections on the base DEF, the changed nets unrouted
       (``9_eco_patched.def``), and lists of the changed nets and the
       spares used
   * - route
     - ``flow/rcw_top/eco_route.tcl``
     - the changed nets routed alone in a scratch session
       (``9_eco_scratch.def``)
   * - splice
     - ``flow/eco_splice.py``
     - the patched DEF with the routed nets' entries of the scratch DEF
       (``9_eco_routed.def``)
   * - finish
     - ``flow/rcw_top/eco_finish.tcl``
     - database, DEF, netlist and parasitics, with the reports of the
       finish stage and the paths into the changed registers
   * - GDS
     - ``flow/merge_gds.py``, ``flow/fill.py``
     - the changed top's GDS with its fill drawn anew

Mapping
~~~~~~~

The spares stage finds every net from the registers that it serves, not
from the netlist's generated names, and stops where the base netlist is
not built as the mapping expects. It takes for each function the free
spare (every input on a tie cell, the output open) that lies nearest to
the farthest of the cells it joins. Places are lower-left corners in µm.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Place
     - Connections
   * - ``error_lost`` = stray beat and quiet
     - ``spare_22_mux2_2``
     - 2051.0, 1538.5
     - selects on the ``quiet`` register's output (which holds quiet
       inverted), passes the stray beat term of ``error_sof`` when quiet,
       and its tied-low input otherwise
   * - keep = not (``FRAMING`` clear and write data bit 3)
     - ``spare_24_nand2_2``
     - 2142.2, 1670.8
     - the clear of ``FRAMING`` bits 0 to 2, and ``hold_wdata[3]``
   * - next state, inverted
     - ``spare_24_a21oi_2``
     - 2144.6, 1678.3
     - ``lost`` and keep, or ``error_lost``
   * - next state
     - ``spare_24_inv_2``
     - 2144.6, 1674.5
     - to the register's D
   * - ``FRAMING.lost``
     - ``spare_24_sdfrbpq_1``
     - 2155.2, 1674.5
     - clock, reset and scan below
   * - read data bit 3
     - ``spare_24_mux2_2``
     - 2160.0, 1685.9
     - ``lost`` at ``FRAMING``'s select, the old term of bit 3 otherwise
   * - read data bit 9
     - ``spare_23_mux2_2``
     - 2043.8, 1784.2
     - high at ``ID``'s select, the old term of bit 9 otherwise; bit 8's
       term has its ``ID`` input tied high (``tie_spare_23_high``)
   * - ``COMMIT``'s wait cleared by the register port's reset
     - none
     - 
     - the reset pin of ``commit_wait`` moves from the register file's
       reset net to the register port's core-side reset (``_09589_``, the
       net of ``ack_core``), which then drives 6 pins
   * - antenna load on the input of ``rebuffer39584``
     - ``spare_28_inv_2``
     - 2589.1, 1538.5
     - its input joins ``net39583``, the net between the inverter pair
       that carries ``u_write_addr``'s ``wr_samples[500]`` to partition
       3's ``wr_samples[116]``; its output stays open

The antenna load mends a fault of the base's routes, not of its
function. ``net39583`` runs 1.4 mm and climbs to TopMetal2 and back, so
that at TopMetal1 the input of ``rebuffer39584`` (``sg13g2_inv_1``,
0.24 µm² of gate) holds two TopMetal1 wires but not its driver, which
joins it only through TopMetal2. The strict antenna deck reads a
cumulative ratio of 194.0 on TopMetal1 there in the base's GDS, as does
the router's check, under the limit of 200; another measurement of the
same GDS read 235, which the project's checks do not reproduce (Open
items in the README). Since TopVia1 and the layers above stay as the base has
them, the net keeps every wire and gains the input of the nearest free
spare inverter (0.48 µm² of gate) by a branch on Metal2 to Metal4: the
deck then reads 74.4 at ``rebuffer39584`` and 82.8 at the spare's input
(T67, on a window of the GDS around the net with the deck's bar set
low). The stage finds the net from partition 3's pin and stops where the
inverter pair is not built as expected.

.. image:: images/rcw_top_eco_antenna.png
   :width: 800
   :alt: the antenna load's branch, on Metal4 down from the net's Metal3 and on Metal3 east to the spare

The second picture of ``make eco-picture`` (T67) shows the branch between
x 2530 and 2610 µm and y 1530 and 1570 µm: from the net's Metal3 wire
beside ``rebuffer39584`` (top left) down on Metal4 and east on Metal3 to
the spare's input (right); the short wires at the right edge are the
rerouted tie net that the spare's input left.

The register's clock pin joins ``clknet_leaf_62_clk_core``, the ungated
leaf of ``framing[0]``, which then drives 8 sinks, the fanout limit; with
the added load the leaf's sinks keep at least +0.146 ns of hold at their D
and SCD pins at the fast corner (``make eco-report``, T67), against
+0.05 ns. Its reset pin joins the nearest reset net of the register file with room
(``net41984``), and it sits in scan chain 75 between ``framing[0]`` and
``framing[1]``, on the same leaf, so no lockup latch is needed. The stage
walks the chain from port to port and prints its length, 282 flip-flops
against 281 before. The scan shift simulation traces the chains from the
changed netlist.

No pin of the change lies further than 300 µm from the nearest other pin
of its net, so no spare buffer repeats a net. The longest new net is
``error_lost``, 233 µm from the input port's ``quiet`` register to the
register file's group, whose wire delay is 0.003 ns at the slow corner
(``make eco-report``). The path from ``fft_sof`` to the new register has
1.456 ns of setup slack at the slow corner. The register port's core-side reset,
which ``commit_wait`` now joins, keeps 4.172 ns of recovery slack at the
slow corner and 0.365 ns of removal slack at the fast corner at its
sinks (``make eco-report``, T67).

.. image:: images/rcw_top_eco.png
   :width: 900
   :alt: the wires and vias that revision 0x02 adds, in the spine between x 1400 and 2300 um

The picture (``make eco-picture``, ``scripts/eco_picture.py``) shows the
wires and vias that the change adds between x 1400 and 2300 µm and y 1480
and 1840 µm, on the main build (T67): the stray beat's net routed again
from the input port's gate in the west, and the new nets about the
register file in the east. The partitions lie above and below.

Routing
~~~~~~~

The router takes up the wires of neighbours and clock trunks around the
nets it routes, however those wires are marked. The route stage therefore
reads the patched DEF in a scratch session, makes every other signal net a
special net with its wires as special wires, which the router keeps, and
routes the changed nets on Metal2 to Metal5 only, so that TopMetal1,
TopMetal2 and their vias stay as they are. A spare's output was never
routed, so another net's wire may pass over it and leave the router no
access point (seen on the first trial, on ``spare_24_inv_2``). Nets with a
wire on Metal1 or Metal2 within 0.5 µm of a used spare's output are
therefore routed again too. Only the routed nets' entries are taken from
the scratch DEF, so every other net keeps the base's wires exactly.

A branch, such as the antenna load's, joins a spare's input to a net that
keeps every wire, TopMetal ones included. In the scratch session that
net's wires become fixed wires of the net itself, its other pins leave it,
and a pin of the session placed on the net's own Metal3 or Metal4 wire
nearest to the spare is the branch's other end; the router then lays only
the branch, and ``flow/eco_splice.py`` adds its wires to all of the net's
own (``eco_branches.txt``). The route stage lays all the change's nets
in one session, so release 1.6, which adds the antenna load, has its
other changed nets routed anew as well: their wires differ from release
1.5's, on the same layers.

The changed nets are 31: 7 new nets from the spares' outputs, 9 nets of
the base logic that gain or lose a pin (``net39583`` among them, which
keeps its wires and gains the antenna load's branch), 10 tie nets (8 that
lose spare inputs, one high tie that gains two pins and one that loses the
flip-flop's reset), the clock leaf, the reset net, the scan enable and
the scan input that the register joins, and the register port's
core-side reset, which ``commit_wait`` joins. The reset net that
``commit_wait`` leaves is the one that the new register joins. The
antenna load's output stays open, so no net is freed beside it. With up
to two nets beside each of the 7 outputs this allows 45; the bound on
``nets_rerouted`` stays at the 43 of release 1.5. In T67 the stage freed 5
nets beside the outputs, 36 in all.

Checks of a change
~~~~~~~~~~~~~~~~~~

The change has its own sign-off configuration, ``signoff/rcw_top_eco.toml``,
with the top's locked limits, the patched design and bench, the patched
RTL's synthesis as ``files.synth``, goals of no cell added, removed, moved
or resized and the bound on ``nets_rerouted``, and a ``[frozen]`` table
against the base's routed DEF that keeps the ports, the placement, the
base layers, the pins and their order, the outline and the clock tree
(except the one spare flip-flop that it gains), with the TopMetal layers
and their vias. ``make eco-signoff`` runs it whole and with the release
bars, then the own checks on the changed top (``make eco-checks``), and
``make drc-extra-eco`` the kit's extra rules. ``make eco-layers`` lists the
mask layers that differ between the base's and the changed GDS and fails
where a layer below Metal1, its fill or a placed cell differs (``make
eco-layers-bad``); ``make eco-splice-bad`` holds the splice of a branch to
a small case, in which a branch without a route must stop it. In T66 and T67 Metal1 to Metal5, Via1 to Via4 and the Metal2 to
Metal4 fill differ, and no other layer.

A later change follows the same steps: patches in ``eco/`` with a review
of the mapping, a spares script that finds its nets by query, the route,
splice and finish stages as they are, a configuration of its own whose
``[frozen]`` start is the released change's DEF, and the checks above.

As built
--------

The figures above are the plan's derivations. The layouts of the first
whole sign-off runs (P1 for the partition, T1 for the top, in runs/) differ
from them as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Derived
     - As built
   * - partition core
     - 2190 x 1460 µm
     - 2090.88 x 1394.82 µm, frozen, 52.5% utilized (cells 0.476 mm²)
   * - gap between the bank columns
     - 41 µm
     - 50 µm, with the lower-layer routing reserve kept to where cells sit
   * - partition Metal5 straps
     - 2.0 µm at 37.8 µm
     - 4.0 µm at 50 µm
   * - top die
     - 4470 x 3420 µm
     - 4322.72 x 3322.28 µm, side margins of 40 µm, frozen: the partition
       and the die are checked against these sizes at every floorplan
   * - TopMetal2 supply buses
     - 40 µm
     - 30 µm, 5 µm apart, the VDD bus outside the VSS bus on both edges
   * - spine Metal5 straps
     - 2.0 µm at 37.8 µm
     - 2.0 µm at 37.8 µm
   * - partition clock tree
     - 2.0 ns, 0.4 ns skew
     - 1.06 to 1.46 ns, 0.16 ns skew at the registers (P1)
   * - top registers
     - 4.3 ns
     - 4.30 ns mean, set by a buffer chain at the top of the top's tree
   * - insertion and skew across the hierarchy
     - 5.1 ns, 0.8 ns
     - 4.856 ns, 0.522 ns (flat timing, X1)
   * - scan chains
     - 16 per partition, 32 of the top's own
     - partition 314 or 315 flops; top 31 of 280 or 281 flops on
       ``clk_core`` and one of 81 on ``clk_cfg``

Supply taps
~~~~~~~~~~~

The taps are on TopMetal2, at 0.17, 0.50 and 0.83 of the die's width on the
north edge and at 1/4 and 3/4 on the south edge. They are the power sources
of the top's sign-off configuration, and the floorplan check holds that
configuration, this table and the settings' shares equal, and each tap on
its bus. Coordinates are in µm in the layout's frame, in which the die
spans 0.32 to 4323.04 in x and 2.06 to 3324.34 in y.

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
