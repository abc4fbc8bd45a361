Closure of the frozen design
============================

The runs below took the RTL frozen at ``1a438bf`` from two passing sign-off
runs (P3, T3) with a failing flat timing run (X3) to the release. The RTL
did not change. Each class of fault was closed in the flow or the
constraints, and each trial named here was a full rebuild of the affected
level from committed scripts, judged by the sign-off command's timing
(``--only slack,electrical``) and by the project's flat timing.

Frozen outline
--------------

The partition's core was derived from the synthesized cell area on every
run, so a netlist change would have moved the partition, the top's die and
the recorded supply taps. The core is now a fixed 2090.88 x 1394.82 µm in
the partition's settings (the size that the first full synthesis gave at
52% and 3:2, derived in the physical design document), and the floorplan
stops when the netlist's estimated utilization leaves 50 to 54%. The top
stops when the partition's abstract or its own die differs from the frozen
numbers. The floorplan check compares both outlines with the settings and
the supply taps of the sign-off configuration with the document's table,
the settings' shares and the TopMetal2 buses of the placed DEF. Its bad
cases, a core 3.78 µm taller and a tap 10 µm off its bus, fail as they
must::

  rcw_part: core 2090.88 x 1394.82 um, frozen at 2090.88 x 1398.60 um
  rcw_part: FAIL (1 faults)
  rcw_top: the document's tap table differs from the configuration
  rcw_top: VDD tap at 2161.5, 3266.3 is on no VDD bus (buses at [42.06, 3276.34])
  rcw_top: FAIL (2 faults)

With the fixed numbers the partition rebuilt to the same layout as P3
(setup +1.1862, hold +0.08843 ns in the command's timing), and the top's
die stayed at 4322.72 x 3322.28 µm.

Fast hold across the hierarchy
------------------------------

X3 missed fast-corner hold by 8 ps from ``fft_data[211]`` to
``u_input_port.beat_data[211]``. The input delays count from the mean clock
arrival of the port registers, and that register was clocked 0.27 ns after
the mean, while the top's flow repaired hold to 0.1 ns against the plain
budget. Flat timing now prints the worst setup and hold slack of every port
class and of the partition pins, so the same pattern shows wherever it lies.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in the top's flow
     - Flat setup (slow)
     - Flat hold (fast)
     - Command's top timing
   * - X3 (T3)
     - hold margin 0.1 ns, setup 0.05 ns
     - +0.148
     - -0.008 (fft in)
     - +0.462 / +0.071
   * - T4a
     - every input 0.15 ns more, general hold margin 0.15 ns
     - -0.223 (fft in)
     - +0.072
     - not run
   * - T4b
     - every input 0.1 ns more
     - -0.232 (``fft_sof``)
     - +0.053
     - not run
   * - T4c
     - ``fft_data`` and ``dop_req_bin`` 0.1 ns more
     - +0.099
     - +0.038
     - +0.088 / +0.037
   * - T4d
     - as T4c, general margins 0.25 ns setup, 0.15 ns hold
     - +0.287 (+0.248 with the final script, R1)
     - +0.072
     - +0.409 / +0.099

In T4a and T4b the repair put a 0.95 ns delay cell on ``fft_sof``, whose
other paths run through the frame counter of the register file to a
register clocked 0.4 ns before the mean, so setup failed. The data buses go
straight to their port registers, so only they get the extra margin. In
T4c the command's timing found ``dop_ready`` reaching a clock gate of the
response buffer through a single-strength input buffer that drove 207 fF
(0.84 ns), which the flow's nominal extraction had left within its 0.05 ns
setup margin. A setup margin of 0.25 ns and a hold margin of 0.15 ns at the
top close both gaps. Raising the partition's hold margin to 0.15 ns as well
(trial P4) moved its worst hold, into ``A_DIN[54]`` of bank 3, from +0.088
to +0.062 ns, so the partition keeps 0.1 ns.

Fast-corner hold by class in T4d's flat timing, functional mode (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - X3
     - T4d
   * - ``fft_`` inputs
     - -0.008
     - +0.134
   * - ``dop_`` inputs
     - +0.106
     - +0.152
   * - ``cfg_`` inputs
     - +0.252
     - +0.243
   * - ``test_`` inputs
     - +0.438
     - +0.389
   * - into the partitions
     - +0.102
     - +0.122
   * - out of the partitions
     - +0.185
     - +0.163
   * - worst of all
     - -0.008
     - +0.072 (scan path in ``u_rsp_buffer``)

Antennas at the partition edges (A0, A1)
----------------------------------------

The kit's antenna deck counts a diode that shares a net with a gate, but at
the top a gate behind a partition input, or the driver behind a partition
output, is joined to the top's wire only through the partition's higher
metal, so a diode beside it may not yet be connected when a lower layer is
etched. ``make antenna-strict`` (``scripts/antenna_strict.sh``) runs the
kit's deck on the top's GDS in a stricter form. The deck joins the layers
one by one from Metal1 up and takes each layer's cumulative ratio on the
nets as joined so far. The kit's form lets a whole net count as protected
when any diffusion of over 0.16 µm2 (a diode or a driver's drain) lies on
it, and then holds it to the looser bar for protected nets. The stricter
form counts a layer's area as zero only where the net, as joined up to that
layer, already reaches such a diffusion, and holds every net to the bar for
nets without a diode. A gate behind a partition pin is then judged
unprotected on every layer below the one that joins it to its driver or
diode. A cumulative ratio over 200 fails; one up to 220 would stand and be
listed. Its bad case, a gate under a 10,000 µm2 Metal1 plate
(``make antenna-strict-bad``), fails with ratios of 19,231 on every layer.

The top's flow puts an antenna diode beside each partition input and each
gate that a partition drives (1,453 ``sg13g2_antennanp`` cells), then lets
the router repair what remains (72 more). The two runs below measured what
that changes on the final layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Markers over 200
     - Up to 220, standing
     - Time
   * - A0
     - the top's flow without the diodes beside the partitions (a trial copy
       of the repository with ``flow/rcw_top/antennas.tcl`` emptied)
     - 0
     - 0
     - 1,462 s
   * - A1
     - the final top GDS, whose DEF is that of R1
     - 0
     - 0
     - 1,625 s

Both pass, so the wire that a gate behind a partition edge carries before
it reaches its driver or diode stays under the bar even without the diodes
beside the partitions; the diodes stay. No net stands between 200 and 220.

Extra DRC rules at the top (D1)
-------------------------------

The top's whole and release runs leave out the kit's extra rules, as a
release of over 10,000 cells does. D1 ran them once, ``make drc-extra``
(``signoff/rcw_top_drc.toml``, ``--only drc`` with its own output folder,
``-j 4``, ``patience = 4``), on the final top GDS, whose DEF is byte for byte that of the
release run R1. It passed::

  PASS  drc          3 of 3 items passed, 3899 s
        note: black boxes, not checked inside: rcw_part (passed in .../signoff/rcw_part/report.json)
        note: density was not checked
  deck: ran 862 KLayout rules

The partition was a black box, as in the whole runs, and its own run, with
the same 862 rules, passed. The decks' marker files hold 11 markers of the
min-area rules M3.d and M5.d, all inside the partitions' outlines, which
the command does not count; nothing else was marked.

An earlier attempt, on an earlier layout of the T4 series, had its first
extra part killed for memory after 9,951 s. The partition's report was
being rewritten by another run at that time, so the command found no
passing partition run and checked the whole die flat, the SRAM macros'
insides included. It listed 16,384 (capped) ``metal1_pin_Offgrid``
markers, which lie in Metal1 pin boxes of the kit's ``RM_IHPSG13_1P_BLDRV``
cell inside the macros (1,024 a macro, 1 nm off the 5 nm grid), a layout
that the project does not draw and the command treats as a black box. The
extra rules now need the partition's whole run in ``build/signoff/rcw_part``
first, and no other run writing there.

Release run (R1)
----------------

R1 is the release run: a clean clone of commit ``4577399`` into an empty
folder, then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` and
``make handoff``, from 16:27 to 17:35 UTC for the first. The clone rebuilt
both levels from synthesis, with the thread count pinned at 8, and its
final DEFs and netlists are byte for byte those of T4d and P3 on which D1,
A1 and E1 ran (their GDS files differ only in the date records of the
stream). ``runs/signoff.csv`` came back unchanged from the ``--record``
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold (ns)
     - Time of the longest check
   * - partition, whole, ``--record``
     - SIGNOFF PASS, 29 passed; N/A frozen, rebuilt, levels, faults, record
     - +1.186, +0.088
     - drc, 1,201 s
   * - top, whole, ``--record``
     - SIGNOFF PASS, 30 passed; N/A frozen, rebuilt, faults, record
     - +0.409, +0.099
     - mutants, 1,362 s
   * - partition, ``--release``
     - SIGNOFF PASS, 30 passed; N/A frozen, rebuilt, levels, faults
     - +1.186, +0.088
     - mutants, 598 s
   * - top, ``--release``
     - SIGNOFF PASS, 31 passed; N/A frozen, rebuilt, faults
     - +0.409, +0.099
     - mutants, 1,129 s
   * - own checks
     - flat timing, scan shift, power check, four-state and MBIST (a bit
       held at 0 and one at 1) on the final netlists: all pass
     - flat +0.248, +0.072
     - 

The check lines and verdicts are in ``runs/release_r1.txt``. At the top,
``levels`` found the partition's whole run of the same clone on the same
GDS and RTL. The goals passed at both levels: the rates and latency of the
bench workload, and the die areas, 14,361,286 µm2 at the top (at most
14,370,000) and 2,969,670 µm2 for the partition (at most 2,970,000).

The Liberty check of R1's hand-off (T5, T6)
-------------------------------------------

``make handoff`` after R1 failed its Liberty check: on 11 inputs the top's
model and its layout disagreed by more than the 0.050 ns bound, by up to
0.078 ns (``dop_req_bin[3]``, shift, slow, setup; +0.068 ns for hold at
the slow corner). All 11 are inputs on the east edge (``dop_req_bin[0]``
to ``[5]``, ``dop_req_release`` and four ``test_scan_in`` bits), whose nets
ran about 1.1 mm along the channel between the eastern partitions to their
first cell, a buffer that the timing-driven global placement had put near
the spine, with 0.20 to 0.27 pF of wire. The model lumps that wire into the
pin's capacitance, which the driving cell outside sees whole, while the
layout's timing sees it as a resistive line. The earlier pass, 0.038 ns, was
on the views of an older layout.

The fix is in the top's flow (``flow/rcw_top/ports.tcl``, sourced by the
placement stage after ``buffer_ports``): the buffer that an input port
drives alone, whichever step inserted it, moves to the core edge at its
port, and the port's net is marked so that no later repair buffers it or
removes that buffer. 668 buffers moved. The rebuilt top (T5) passed the
Liberty check at 0.012 ns and flat timing, but the command's electrical
check found ``u_part0/rsp_data[35]`` at 311 fF at the slow corner against
its limit of 300 fF: the slow extraction is 1.12 times the nominal, 278 fF,
which the router-stage repair, holding 20% back, had let pass. T6 holds 30%
back at the top.

.. list-table::
   :header-rows: 1

   * - Layout
     - Command's timing, setup / hold
     - Electrical
     - Flat setup / hold
     - Liberty check (scaled nominal SPEF)
   * - T4d (R1)
     - +0.409 / +0.099
     - clean
     - +0.248 / +0.072
     - 0.078 ns with the command's extraction, FAIL
   * - T5
     - +0.349 / +0.098
     - 311 fF on one partition output, FAIL
     - +0.116 / +0.053
     - 0.012 ns
   * - T6
     - +0.425 / +0.102
     - clean
     - +0.222 / +0.056
     - 0.012 ns
   * - T7
     - +0.063 / +0.107
     - clean
     - -0.169 (``fft_`` in) / +0.072
     - not run

T6 went into a second release run, which was stopped, because the strict
antenna deck (``make antenna-strict``, 1,754 s) failed on T6's GDS: two
input nets on the north edge, ``cfg_wdata`` bits, now ran from the port
over the supply buses to a buffer at the core edge with no diffusion on
the net below TopMetal2, at cumulative ratios of 295.7 and 316.9 against
the bar of 200. T7 added an antenna diode beside each moved buffer (668),
which cleared that by construction, but the diodes moved the port logic
along the edges, and flat timing failed setup by 0.169 ns on ``fft_``
inputs and 0.107 ns on ``dop_`` outputs, with the command's setup at
+0.063 ns. No time was left for a fourth layout and its release run, so
the flow change was reverted and the release keeps T4d, whose layouts R1
signed off, with the Liberty check open in ``signoff/pending``. The three
trials are listed there.

The partition did not change in any of them: its DEF and its views are
byte for byte P3's.

After the revert (H1b, R1b)
---------------------------

With the flow back at R1's, the working tree rebuilt the T4d and P3 DEFs
byte for byte. H1b ran ``make handoff`` there with the target that judges
every view: 38 of the 39 files passed the manifest's checks, and the
Liberty check failed as in H1, at 0.078 ns on the same 11 inputs. R1b ran
``signoff run --release`` at both levels on those layouts with the Liberty
row in ``signoff/pending``; both passed (SIGNOFF PASS, 30 and 31 checks;
``runs/release_r1.txt``), so the command's release bars do not cover the
open row, and the design is still not signed off.

A fourth trial after the release (T8)
-------------------------------------

T8, in a copy of the repository outside it, took T6's flow and added a
diode only where the port lies more than 60 µm from its moved buffer, that
is beyond the supply buses on the north and south edges (44 of the 668
buffers). The command's timing passed (setup +0.179 ns, hold +0.106 ns),
but its electrical check found ``u_part0/rsp_data[15]`` at 310 fF against
300 fF despite the 30% capacitance margin, and flat timing failed setup by
0.045 ns on an ``fft_`` input (hold +0.072 ns). The strict antenna deck failed on T8's GDS as well, with 20 markers over the bar, the worst a net of the east edge at a ratio of 740.1: there the buffer lies within 60 µm of its port, but the port net still climbs to TopMetal2, so the diode is needed at every moved buffer, as in T7. T8 was not kept.
Moving the port buffers reshapes the placement along every edge, and the
top's slack at the ports and on the partitions' long outputs is too thin
for that without a closure pass of its own (setup and capacitance repair
against the slow corner's extraction rather than the nominal one).

Port buffers beyond reach, and the routed ECO (T9, T10)
-------------------------------------------------------

T5 to T8 moved every input port's lone buffer (668) and reshaped the
placement along every edge. A listing of T4d's final database showed that
only 32 inputs had their first cell more than 300 µm from the port, all
between 740 and 1,216 µm away: ``dop_req_bin[0]`` to ``[6]`` and
``dop_req_release`` on the east edge and the spine chains' ``test_scan_in``
bits on the west edge; every other input's first cell lay within 256 µm.
After ``buffer_ports`` the same listing at the placement stage gives 34
lone buffers beyond 300 µm (the two reset inputs as well, whose buffers the
later repairs bring nearer). T9 moves only those 34 to the core edge at
their ports, puts an antenna diode beside each on the port's net, which T8
had shown to be needed wherever such a buffer moves, and keeps the port's
net (``flow/rcw_top/ports.tcl``, reach 300 µm in the top's settings).

T9's layout passed the Liberty check at 0.011 ns and the command's slack
and electrical checks (setup +0.198 ns, hold +0.109 ns), but flat timing
failed setup by 6 ps at the slow corner, from ``fft_sof`` to
``u_read_sched.dop_req_ready``. The command timed the same path at
+0.198 ns. Two causes were read off the two reports: the flat session reads
the kit's cell Liberty, revision 0.1.4, while the flow and the command read
the flow platform's copy, revision 0.1.3, which gave that path 3.6% less
data delay; and the path's first cell, the ``buffer_ports`` buffer of
``fft_sof``, an ``sg13g2_buf_1``, drove 0.112 pF with a 0.71 ns slew. The
flow's own view of the routed T9 with the corners' scaled capacitance,
0.209 ns on that path, agreed with the command, so the flow had no reason
to touch it.

T10 adds a timing ECO stage after detailed routing (``flow/eco.tcl``): it
extracts the routed top, reads the capacitance scaled by 1.12 and 0.88 at
the two corners, repairs capacitance and slew with 5% in hand and setup to
0.30 ns, the measured 0.215 ns gap to the flat session with room, and hold
to 0.03 ns, without moving placed cells; then it legalizes only the new and
resized cells and routes again the nets whose pins changed. On T9's routed
database it changed 7 cells (two capacitance buffers and one resize, one
setup resize, three hold buffers) and routed 14 nets again, with no router
markers or antenna violations left, and its worst slow setup in that view
went from 0.210 to 0.380 ns. The partition was not rebuilt: its DEF and
views are byte for byte P3's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Command's timing, setup / hold
     - Electrical
     - Flat setup / hold
     - Liberty check
   * - T9
     - +0.198 / +0.109
     - clean
     - -0.006 / +0.072
     - 0.011 ns
   * - T10
     - +0.481 / +0.109
     - clean
     - +0.275 / +0.072
     - 0.011 ns

The flat insertion delay at the slow corner rose from T4d's 4.792 ns to
5.023 ns in T9 and T10 (limit 5.1 ns); the latest clock pin is still a
register of ``u_rsp_buffer``. Read in the flow's view with the slow
corner's scaled capacitance, the whole rise sits in one trunk buffer of the
top's tree, ``clkbuf_2_0_0_clk_core`` (``sg13g2_buf_16``), which the tree
builder placed anew on the changed placement: it takes 0.382 ns in T10
against 0.184 ns in T4d, and every register below it is that much later.
The skew did not change (0.514 against 0.512 ns). The 0.077 ns left to the
limit is listed in the integration notes' open items.

Release run R2 and its hand-off (H2)
------------------------------------

R2 is the release run of release 1.1: a clean clone of commit ``ff04f6b``
(the T10 flow, with ``signoff/pending`` empty) into an empty build folder
ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from 22:01 to
22:48 UTC on 23 December 2026, and then ``make handoff`` (H2, to 22:53) in
the same clone. Its DEFs and netlists are byte for byte those of T10 and P3
in the working tree.

* SIGNOFF PASS at both levels in the whole runs with ``--record``
  (partition +1.186 / +0.088 ns, 29 checks; top +0.481 / +0.109 ns, 30
  checks) and in the ``--release`` runs (30 and 31 checks). The record
  renewed ``runs/signoff.csv``: the top's setup, hold, power (82.71 mW),
  cell area, wire length and endpoint counts changed, the partition's
  figures did not.
* Own checks: flat timing passed (setup +0.275 ns, hold +0.072 ns,
  insertion 5.023 / 2.123 ns, skew 0.514 / 0.208 ns); the power check
  passed (VDD 3.921 mV, VSS 3.438 mV whole chip at 1.25 times); scan shift
  through 16 and 96 chains; the four-state reset check; MBIST in 10,266
  cycles, with a bit held at 0 in bank 9 and one held at 1 in bank 6 each
  reported.
* H2: every view of both levels was built and judged, and the Liberty
  check passed at 0.013 ns (``dop_data[0]``, slow setup) against the bound
  of 0.050 ns (``runs/release_r2_liberty.txt``). The manifest lists 40
  files under commit ``ff04f6be2046-dirty``: the only change in the clone
  was ``runs/signoff.csv``, which the ``--record`` run had rewritten and
  which was then committed with these records.

The check lines and verdicts are in ``runs/release_r2.txt``. The strict
antenna deck ran on the same GDS in the working tree (A3, 1,146 s): 29
rules, 0 markers over the bar, ``ANTENNA PASS``. The typical corner of the
flat timing, added after R2's commit, ran on the same netlists and SPEF
files in the working tree (F1) and passed in every mode (setup +2.171 ns,
hold +0.136 ns, insertion 3.167 ns, skew 0.333 ns).

Density rules (K1)
------------------

No metal or active fill is drawn at either level. K1 ran the kit's density
rules (``run_drc.py --density_only``, 4 threads, 2,470 s) on the top's GDS
of T10, with the partitions merged in, to measure what fill the chip team
or a later release must add. It fails, as expected without fill, with 293
markers: the global minimum density on Activ (29.04% against 35%), Metal1
to Metal5 (23.73, 14.60, 17.18, 22.10 and 18.22% against 35%), TopMetal1
(21.73%) and TopMetal2 (24.39%) against 25%, and 283 window markers of the
rules M1Fil.h to M5Fil.h. GatPoly (22.82% against a minimum of 15%) and
every maximum pass. ``make density`` repeats the run; it is outside CI and
``make signoff``.

Partition views at the corners' RC (V1)
---------------------------------------

The partition's timing views are written with its nominal extraction at
every corner. V1 measured what that leaves out: the same script wrote the
slow and fast views in sessions of their own from a copy of the nominal
SPEF with every capacitance scaled by 1.12 and 0.88, and every arc was
compared with the released view, value by value over each table (so the
figures are the largest over all slews and loads, not at the operating
point). At the slow corner the scaled view is slower by up to 0.117 ns in
clock-to-output (``bist_fail[0]``, 0.122 ns on ``test_scan_out[9]``), its
setup constraints are larger by up to 0.054 ns and its hold constraints
smaller by up to 0.041 ns, and the clock tree path is 0.038 ns longer. At
the fast corner clock-to-output is faster by up to 0.049 ns (0.050 ns on
``test_scan_out[14]``), hold larger by up to 0.020 ns and setup smaller by
up to 0.025 ns. The top's own sign-off therefore reads the partition edges
slightly optimistically at both corners; the flat timing, which reads the
partitions' netlists with the scaled SPEF, met them with +0.585 ns setup
into and +1.104 ns out of the partitions at the slow corner, and +0.105 ns
and +0.160 ns hold at the fast corner (R2). The views were not kept, since
new views would change the top's inputs and need a new top layout and
release.

Extra DRC rules on release 1.1 (D2)
-----------------------------------

D2 ran the command of ``make drc-extra`` (``signoff run
signoff/rcw_top_drc.toml --only drc -j 6``) in R2's clone as soon as the
whole runs had ended, beside ``make handoff`` and without make, so that no
second make checked the stages at the same time. It passed::

  PASS  drc          3 of 3 items passed, 2272 s
        note: black boxes, not checked inside: rcw_part (passed in .../signoff/rcw_part/report.json)
        note: density was not checked
  deck: ran 862 KLayout rules

As in D1, the decks' marker files hold min-area markers that the command
does not count, 9 this time (one M3.d, eight M5.d), and a script that
compared their centres with the partitions' placements in the top's DEF
found all 9 inside the outlines of ``u_part1``, ``u_part2`` and
``u_part3``, where the black boxes cut the partition's shapes; the
partition's own run, with the same rules, passed. Nothing else was marked.

Release 1.2
-----------

Release 1.2 recovers cells and power without giving away margin; the RTL
is unchanged. Each trial below rebuilt both levels (or the top alone on
the partition of the row above) in a worktree of its own at 8 threads, and
was read with ``scripts/cell_classes.py`` and ``scripts/hold_classes.tcl``;
where the last column names the sign-off command, ``signoff run ...
--only slack,electrical`` ran on it. Cell counts are the command's
``placed_cells``. What each trial found is in doc/physical.rst, section
Cells by class.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Partition cells
     - Top cells
     - Result
   * - T11
     - one placement without the placer's repair, one tie cell a load merged
       by the repair, top hold margin 0.10 ns, neighbour offsets split by
       side, no extra port hold margin
     - 21,833
     - 29,340
     - tree skew on purpose in the partition (1,635 buffers); 935 shift hold
       cells at the top
   * - T12
     - chains by clock-branch clusters: whole branches, then clusters within
       60 µm
     - 
     - 
     - the top's chain wire 679 mm and 356 mm against 181 mm; global routing
       overflowed in the spine both times
   * - T13
     - plain chains, the partition's tree without skew on purpose, own tie
       clusters, synthesis buffers removed
     - 21,029
     - 
     - the top's global routing overflowed (Metal3 reserve 0.5)
   * - T14
     - T13 with a Metal3 reserve of 0.4 at the top
     - 21,029
     - 29,715
     - routed; 1,315 shift hold cells
   * - T15
     - T14 with an incremental placement after the place stage's repair
     - 21,111
     - 29,279
     - input buffers up to 2.0 mm from their ports
   * - T16
     - T15 with a clustered scan-enable tree, repair of failing paths only,
       partition hold margin 0.08 ns
     - 21,171
     - 
     - the repair added 571 buffers to the clustered tree; the top overflowed
   * - T17
     - T15 with the far input buffers moved back to their ports
     - 21,111
     - 32,349
     - 4,736 hold cells at the top
   * - T18
     - T14 without the clock root's delay chain
     - 21,029
     - 29,155
     - latest top register at about 2.6 ns against 4.7 ns with the chain
       (slow corner, behind the tree); 2,357 hold cells against 2,727
   * - T19
     - T14 without hold repair behind the tree at the top
     - 21,029
     - 30,048
     - 2,248 hold cells on global routes, 827 at the ECO
   * - T20
     - T14 with repair of failing paths only at placement
     - 21,249
     - 29,235
     - not kept
   * - T21
     - T14 without the non-default rule on the top's tree
     - 21,029
     - 29,647
     - no fewer hold cells on global routes
   * - T22
     - T14 with chains by clusters within 60 µm at both levels
     - 21,059
     - 28,081
     - sign-off command: partition hold +0.036 ns and one net at 393 fF;
       top nets up to 431 fF against 300 fF
   * - T23
     - T22 with the ECO stage in the partition
     - 21,180
     - 29,545
     - partition passes (+0.706 ns, +0.103 ns); top nets up to 538 fF, routed
       over the partitions
   * - T24
     - T23 with the plain chain order at the top
     - 21,180
     - 28,762
     - top nets up to 401 fF
   * - T25
     - estimates at the corners' scaled RC
     - 21,877
     - 
     - partition setup +0.32 ns at the flow's finish and 705 hold cells;
       the top's run did not finish
   * - T26
     - T23 with hold repair without padding
     - 21,215
     - 
     - the top overflowed
   * - T27
     - T26 with the plain order and two placements at the top, the second
       with the placer's repair, Metal3 reserve 0.5
     - 21,215
     - 29,442
     - top nets up to 424 fF
   * - T28
     - T27 with the tie tree, Metal3 reserve 0.4
     - 21,215
     - 30,355
     - sign-off command passes: setup +0.362 ns, hold +0.081 ns
   * - T29
     - T27 with the tie tree
     - 21,215
     - 30,145
     - nets up to 387 fF; setup +0.269 ns
   * - T30
     - T28 with chains by clusters at the top
     - 21,215
     - 30,729
     - passes, setup +0.272 ns
   * - T31
     - T27 with clustered ties and a Metal3 reserve of 0.4
     - 21,215
     - 29,715
     - passes: setup +0.386 ns, hold +0.101 ns
   * - T32
     - T31 with no clock-tree change in setup repair
     - 21,215
     - 29,272
     - passes: +0.385 ns, +0.092 ns
   * - T33
     - T32 with no antenna diode on partition nets within 60 µm
     - 21,215
     - 29,343
     - passes: +0.447 ns, +0.106 ns (partition +0.698 ns, +0.085 ns)
   * - T34
     - T33 with the chains stitched behind the tree, by its leaves
     - 21,228
     - 30,110
     - 1,503 shift hold cells, 406 mm of chain wire; not kept
   * - T35
     - T33 with hold repaired to 0.05 ns on the top's global routes (the ECO
       keeps 0.06 ns on the extracted wires) and no antenna diode on
       partition nets within 100 µm
     - 21,215
     - 28,372
     - passes: +0.483 ns, +0.103 ns; 37 hold cells on global routes against
       449; kept for release 1.2
   * - T36
     - the release partition with hold margins of 0.08 ns behind the tree and
       0.05 ns on global routes (partition alone, during R3)
     - 21,085
     - 
     - sign-off command, power, slack and electrical only: 15.988 mW, setup
       +0.556 ns, hold +0.087 ns; not kept
   * - T37
     - the release partition with a second placement with the placer's own
       repair, as at the top (partition alone, during R3)
     - 21,288
     - 
     - 15.949 mW, setup +0.558 ns, hold +0.095 ns; not kept

The runs differ by more than their changes: with the spine near its
routing capacity, a small change moves the router's detours, and with them
the hold repair on global routes and the nets that the sign-off command's
extraction reads over the partitions' own wires. A first release run on
T33's commit was stopped after six minutes, in its flow, when T35 passed;
T35's layouts are those of the release run R3.

Release 1.2 against release 1.1 (R3 and R2)
-------------------------------------------

R3 ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a clean
clone of ``d51f6f948851dc901055da7108486e2259986047`` (04:45 to 05:36 UTC on
24 December 2026; excerpts in release_r3.txt): SIGNOFF PASS at both levels
in the whole runs and in the ``--release`` runs, and every own check passed.
Its DEFs are byte for byte those of T35. The cells by class, release 1.1
against release 1.2, are in doc/physical.rst, section Cells by class; the
rest, by the sign-off command unless named otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R2; F2 for flat)
     - Release 1.2 (R3)
   * - placed cells, partition / top / all levels
     - 21,382 / 33,062 / 118,590
     - 21,215 / 28,372 / 113,232
   * - hold cells at the top, shift paths / functional
     - 3,231 / 2,363
     - 672 / 678
   * - setup, partition / top / flat (slow)
     - +1.186 / +0.481 / +0.324 ns
     - +0.698 / +0.483 / +0.469 ns
   * - hold, partition / top / flat (fast)
     - +0.088 / +0.109 / +0.090 ns
     - +0.085 / +0.103 / +0.074 ns
   * - insertion across the hierarchy, slow / typical / fast (flat)
     - 4.978 / 3.133 / 2.098 ns
     - 4.744 / 2.949 / 1.959 ns
   * - skew across the hierarchy, slow / typical / fast (flat)
     - 0.498 / 0.320 / 0.199 ns
     - 0.305 / 0.193 / 0.121 ns
   * - power of a partition: all (clock, registers, combinational, banks)
     - 15.65 mW (2.55, 8.10, 2.19, 2.81)
     - 16.02 mW (2.59, 7.95, 2.67, 2.81)
   * - power of the top with its partitions; its own logic (clock,
       registers, combinational)
     - 82.71 mW; 20.09 mW (4.60, 11.66, 3.84)
     - 83.94 mW; 19.87 mW (4.69, 11.63, 3.55)
   * - static drop at 1.25 times, whole chip, VDD / VSS (power check)
     - 0.327% / 0.286%
     - 0.319% / 0.291%
   * - worst current density (power check)
     - 30.1%
     - 30.6%
   * - cell area, partition / top
     - 477,855 / 791,550 µm²
     - 478,633 / 751,760 µm²

The partition's power rose by 0.37 mW: by instance, the buffers that its
place stage's repair puts on the placed nets draw 1.08 mW where release
1.1's placer-built trees drew 0.80 mW with their inverters (T36 and T37, in
signoff/pending, tried two other ways). The top's own logic draws 0.23 mW
less, but its clock group 0.09 mW more; the whole chip draws 1.23 mW more.

``make handoff`` in R3's clone (H3) wrote the 40 files and passed every
check; the top's Liberty models agree with the layout's timing within
0.010 ns (``dop_data[140]``, slow setup; release_r3_liberty.txt). The
manifest names ``d51f6f948851-dirty``, since the record of R3 had rewritten
``runs/signoff.csv`` in the clone, which was committed with the records.
The strict antenna deck passed on R3's GDS with no marker (A4, 995 s).

Extra DRC rules on release 1.2 (D3)
-----------------------------------

D3 ran the command of ``make drc-extra`` (``signoff run
signoff/rcw_top_drc.toml --only drc -j 6``) in R3's clone as soon as its
whole runs had ended, beside ``make handoff`` and without make, as D2 did.
It passed::

  PASS  drc          3 of 3 items passed, 3046 s
        note: black boxes, not checked inside: rcw_part (passed in .../signoff/rcw_part/report.json)
        note: density was not checked
  deck: ran 862 KLayout rules

The decks' marker files hold 4 min-area markers that the command does not
count (two M3.d, two M5.d); their centres, compared by hand with the
partitions' placements in the top's DEF, lie inside the outlines of
``u_part0`` and ``u_part2``, where the black boxes cut the partition's
shapes, as in D1 and D2. Nothing else was marked.
Release 1.3
-----------

Release 1.3 makes both levels ready for tapeout: spare cells at both
levels, decap cells in the rows, fill in each level's GDS and the kit's
density rules in both sign-off configurations. The RTL is unchanged. The
trials rebuilt both levels in the main build or in a worktree, at 8
threads, and were read with ``scripts/cell_classes.py``,
``scripts/hold_classes.tcl`` and the sign-off command's ``--only`` runs.

Spare cells first went in before the place stage's repair (T38 to T41).
The legalizer then moved the design's own cells around them, and the top
came out with 1,300 to 2,800 hold cells at the tree stage where release
1.2 had 1,313. Two causes were read from the hold paths. The partition's
tree came out one level shallower (its mean latency at the slow corner
fell from 1.404 ns to about 1.30 ns), so the partition's response data
reached the top's spine samples about 0.1 ns earlier, and 142 ends there
fell under 0.05 ns. And about 2,900 shift ends into the response buffer
lie between +0.10 and +0.15 ns at the fast corner at the tree stage, so
the top's margin of 0.10 ns turned a few tens of picoseconds of placement
noise into hundreds of cells. The fixes were a chain at the partition's
clock pin to a mean latency of 1.45 ns (1.461 ns with one buffer), a top
margin of 0.08 ns at the tree stage, and spares legalized alone into free
sites after detailed placement, with every placed cell locked (T44). The
top then had 27,825 placed cells without spares and 817 hold cells, and
its clock registers lay 394 ps apart (388 ps in R3). T45 chose each top
group's spot by the congestion of a global route of the placed design
(6 of 47 groups lie within 30 µm of a gcell over its adjusted capacity at
the route stage, all with free tracks).

Sign-off on T41's partition (T43) read a bank input's hold at +0.045 ns
and a bank output at 64.48 fF against 64 fF, both where the ECO had seen
margin, so the partition's ECO margins went to 0.08 ns and 10%.

The first fill (K2) broke three kinds of rule on the partition. Pieces
bent around wires had an inner corner under the kit's least fill width;
every piece is now a rectangle. Metal5 was under 25% in two windows over
the banks, where the fill had kept out of the banks on every layer; the
banks draw nothing above Metal4, so Metal5 is now filled over them. And
the partition's GDS has no TopMetal1 or TopMetal2. Three layouts gave the
partition bands of those layers between the top's straps (T47 to T49);
each failed the top's global routing, against a total congestion of 1,552
in T45, because the top routes on both layers up to 900 µm into every
partition (doc/physical.rst, section Fill and density). TM1.c and TM2.c of
the partition's GDS stood in ``signoff/pending`` through R5, and T50 to T52
then gave the partition the top's own straps over it (below).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Partition cells without spares
     - Top cells without spares
     - Result
   * - T38
     - spares before the place stage's repair, decap cells, the top's
       signal layers cut to Metal5
     - 21,010
     - 28,842
     - the top's global overflow 12,446 tracks against 1,001 in R3; its routes
       use TopMetal1 and TopMetal2 over the partitions, so the layers stay
   * - T39
     - layers restored, top spare pitch 130 µm
     - 20,994
     - 29,660
     - 2,302 hold cells at the top's tree stage; the partition's tree one level
       shallower
   * - T41
     - partition latency held at 1.45 ns, top pitch 140 µm
     - 
     - 
     - 2,812 hold cells at the top's tree stage
   * - T42
     - top hold margin 0.08 ns at the tree stage
     - 
     - 28,995
     - 1,334 hold cells at the tree stage, 702 on global routes
   * - T44
     - spares legalized alone after detailed placement; partition ECO margins
     - 21,163
     - 27,825
     - 817 hold cells at the top; partition 16.006 mW, setup +0.845 ns, hold
       +0.085 ns
   * - T45
     - top spare spots by a global route's congestion
     - 21,163
     - 27,867
     - 804 hold cells; release 1.3's layouts
   * - T46
     - W1's second trial on T44's flow
     - 21,649
     - 
     - 16.001 mW, slew fail on a bank address; not kept
   * - T47 to T49
     - partition fill on TopMetal1 and TopMetal2 in bands
     - 
     - 
     - the top's global routing fails; dropped
   * - T50
     - the partition's GDS carries the top's straps over it: TopMetal1 18 µm
       every 66.765 µm, TopMetal2 14 µm every 50 µm
     - 21,163
     - 
     - the top's global routing fails (total congestion 2,065)
   * - T51
     - TopMetal1 36 µm every 133.53 µm, TopMetal2 28 µm every 100 µm
     - 21,163
     - 
     - routed (congestion 1,432); a TopMetal1 strap over 35 µm, which Slt.i
       would ask to slit
   * - T52
     - TopMetal1 34 µm
     - 21,163
     - 28,039
     - routed (congestion 1,005); the partition's run R6 failed Slt.c.TM1
   * - T53
     - TopMetal1 24 µm every 89.02 µm
     - 21,163
     - 
     - routed (congestion 506); the top's setup +0.317 ns at sign-off
   * - T54
     - the top's ECO setup margin 0.45 ns
     - 21,163
     - 28,585
     - setup +0.517 ns, hold +0.081 ns at sign-off; R7: the top's LVS
       fails on the copies
   * - T55, T56
     - the partition's own straps as its supply pins; the ECO repeated on
       its own routes
     - 21,328
     - 
     - partition hold +0.086 ns; the top's setup -0.016 ns on the reset's
       recovery
   * - T57 to T60
     - the ECO removes rebuffer chains; capacitance margin 20%; blockages
       beside the partitions' straps
     - 21,328
     - 28,702
     - pass at sign-off (--only slack,electrical); the top's setup +0.238 ns;
       release 1.3's layouts

R4 and R5 were release runs of the layouts of T45 (``c5ca7d4`` and
``b6df815``). R4 was stopped once the kit's density deck failed two Metal2
and Metal3 windows of the top (K3), which denser lower-metal fill mended.
In R5 the partition came out SIGNOFF OPEN on its two pending density rows
and the top SIGNOFF FAIL, since its drc's KLayout was killed at 17.4 GB
(exit -9) while the extra-rules run D5 ran beside it, which was killed in
turn, and its lvs found no clean run of the partition to take the
partition's GDS from. Since then the top's runs go alone, at ``-j 4``.

The partition's top layers (T50 to T52)
---------------------------------------

The sign-off command applies the kit's global rules TM1.c and TM2.c to the
partition's GDS alone, and release 1.2's partition drew neither layer,
while the top's straps crossed it 10 µm wide every 50 µm on both. These
straps are metal that lies over the partition in the chip, so from T50 on
the partition's GDS draws them too, clipped to its outline, and the top
widens its own straps over each partition to the same rectangles
(``flow/partition_straps.txt``; doc/physical.rst, section Fill and
density). The partition's database and abstract are unchanged, so its
layout and timing views are those of T45; only its GDS gains the copies.
For the four placements to see one set of rectangles, the TopMetal1 step
divides the distance between the two columns of partitions (2,136.48 µm,
16 x 133.53 µm) and the TopMetal2 centres lie symmetric about the spine's
centre line, since the southern partitions are mirrored. In T50 straps
every 50 µm on TopMetal2, each widened to 14 µm, took 18% of that layer's
capacity from the top's global router, which failed with a total
congestion of 2,065 (1,061 on Metal5 in the spine, where the spine's
TopMetal2 straps went from 6 to 7). Fewer, wider straps (T51: TopMetal2
every 100 µm, 28 µm wide; TopMetal1 every 133.53 µm, 36 µm) took
less room than release 1.2's, with 3 straps of 10 µm across the spine, and
routed with a congestion of 1,432 against R5's 1,537. The kit's rule Slt.i
asks for slits in metal over 35 x 35 µm, which its deck only checks where
slits are drawn, so T52 narrowed TopMetal1 to 34 µm: 25.8% of the
partition's TopMetal1 and 27.8% of its TopMetal2, against 25%, and a
congestion of 1,005, with setup +0.630 ns and hold +0.100 ns at the top's
ECO stage. In the release run of these layouts (R6) the partition passed
the density rules and every extra rule but one: the kit's extra rule
Slt.c allows TopMetal1 30 µm wide without slits, and the partition's run,
which takes the extra rules, marked all 16 straps (T51's 36 µm would have
failed it too). R6 was stopped in the top's run. T53 drew TopMetal1 24 µm
wide every 89.02 µm (24 steps between the columns; 27.3% of the
partition), and routed with a congestion of 506. The top's sign-off slack
then read +0.317 ns: the worst path is the core reset's synchronizer
through a chain of the repair's ``sg13g2_buf_1`` into a recovery check in
the width tables, which the ECO had taken only to its margin of 0.30 ns
on its scaled wire loads. The fill takes up to 0.091 ns more from the
top's worst setup (make fill-timing on T52), so the ECO's setup margin is
now 0.45 ns (T54: +0.517 ns, hold +0.081 ns at sign-off, 14 cells changed
by the ECO).

The top's hold cells moved with each new placement: 804 in T45 (270 on
the shift paths), 1,183 in T52 (605) and 1,664 in T54 (488 shift, 1,176
functional: 553 into the response buffer's data pins, 284 on the ``dop_data``
ports, 278 into ``u_input_port``). At
the tree stage of T52 the repair found 716 ends under the margin, as in
T45 (704), but inserted 1,057 cells against 703. The top's placed cells
without spares rose from 27,867 (T45) to 28,585, within the goal of
29,000 but above release 1.2's 28,372; the rise is hold repair
(``signoff/pending``, goal_scan_hold_cells_top).

R7 and the partition's own straps (T55 to T60)
----------------------------------------------

R7 ran the release on T54's layouts. The partition's runs passed, whole and
``--release``, with the density rules and the extra rules. The top's whole
run passed every check but one, its drc with the density rules included
(2,140 s at ``-j 4``, alone on the machine) and its check of levels among
them: lvs failed ``macro/rcw_part`` with 152 faults, one for each strap of
the top over a partition, each "a wire touches its inner TopMetal1" (or
TopMetal2). The copies in the partition's GDS are metal inside the
partition that is not one of its pins, and the command holds the top's
wires off such metal. R7 was stopped in the top's ``--release`` run. The
strict antenna deck passed on R7's GDS (A7).

From T55 the straps are the partition's own: its grid draws them on the
same places, joins them to its Metal5 by its own vias, and makes them its
supply pins, and its abstract keeps only those pins on TopMetal1 and
TopMetal2, so that the top still routes over the partitions between them.
pdngen stops the top's straps short of a partition, since it takes the
partition's straps for obstructions, so the top's grid stage draws a piece
of its strap from each end of every partition strap to the top's strap
beyond it, and checks the nets (TopMetal1 starts with VSS in the partition,
TopMetal2 with VDD, as the top's pattern gives). The top's grid, macros,
power and drop checks passed on it (sign-off ``--only``), although the
flow's own ``check_power_grid`` lists the partitions' pins as unconnected,
since it joins a macro's pins only through vias.

The partition's layout changed with its new vias and straps, which its own
extraction now sees above its Metal5 wires: its setup fell from +0.845 ns
to +0.586 ns, and its ECO left a bank data input at +0.020 ns of hold after
the routes, -0.015 ns at sign-off (T55). The ECO stage now repeats on its
own routes, up to three rounds, while the fast corner's hold lies more than
5 ps under its margin or the slow corner's setup more than 20 ps under
its margin: the second round took the partition to +0.110 ns in its own
view and +0.086 ns at sign-off (T56). A margin of 0.15 ns at once instead
added 420 hold cells and still left +0.030 ns. At the top, T56's new
placement left the core reset's recovery into the response buffer at
-0.016 ns, through chains of ``sg13g2_buf_1`` rebuffer cells that the
repairs of the earlier stages had strung on the reset's fan-out and that
the ECO's repair left alone. The ECO now removes the rebuffer cells on paths
under its setup margin before its repairs, which buffer those nets again
(T57, +0.318 ns; T58 with a second round, +0.528 ns). Upsizing those
buffers to drive 4 in place made the path slower, 0.01 ns in the flow's
view, and was dropped. T58 then failed the electrical check on one
partition output, ``u_part2/rsp_data[35]``, 345 fF at sign-off against
300 fF, on a net that crosses a partition beside its straps: the sign-off
extraction sees the partition's straps, the flow's sees only their pins in
the abstract. A capacitance margin of 20% in the ECO (T59) put a buffer on
the net that read 375 fF in turn, so T60 gave the partitions' straps the
routing blockages that the top's own wide supply wires have (5 µm of space
on both layers, ``wide_spacing``): the electrical check passed, and the
top's setup came out at +0.238 ns, hold +0.075 ns, at sign-off. That setup
misses the +0.30 ns margin, before the fill's share (``signoff/pending``).
T60's layouts are release 1.3's candidate, run in R8.
