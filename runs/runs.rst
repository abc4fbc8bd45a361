Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Slacks are in ns: setup at the slow corner, hold at the fast
corner, with ideal clocks up to placement and propagated clocks after the
clock tree. Overflow is the global router's count of tracks over the
adjusted capacity, with the edges that lack real tracks in parentheses.
DRC counts the router's and the sign-off decks' markers. Records of the
runs are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - partition 15,838 cells; top 22,689 at 128 bins, 17,187 at 64
     - trial_synthesis.rst
   * - L1
     - partition
     - placement
     - +1.00
     - 0
     - -0.54
     - 
     - 
     - 52.0% utilization
     - back_end.rst
   * - L1
     - top (128 bins)
     - placement
     - +0.48
     - 0
     - -0.70
     - 
     - 
     - 95% with partitions
     - back_end.rst
   * - L2
     - partition
     - global route
     - 
     - 
     - 
     - 1,371 (20 um gap), 2,749 (40 um), 946 (50 um)
     - 
     - 
     - back_end.rst
   * - L3
     - top
     - global route
     - 
     - 
     - 
     - 77,000, GRT-0116 stop; then about 1,600 (4)
     - 
     - 
     - back_end.rst
   * - L4
     - top
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - top registers at 2.5 ns, then 4.30 ns
     - back_end.rst
   * - P1
     - partition
     - sign-off
     - +1.178
     - 0
     - +0.085
     - 
     - 0
     - 52.5%, cells 0.476 mm2
     - back_end.rst
   * - T1
     - top
     - sign-off
     - +0.19
     - 0
     - +0.080
     - 
     - 0
     - die 14.36 mm2, cells 0.766 mm2
     - back_end.rst
   * - X1
     - both
     - flat timing on P1 and T1
     - +0.029
     - 0
     - +0.022
     - 
     - 
     - insertion 4.856, skew 0.522
     - flat_timing.rst
   * - P2
     - partition
     - sign-off, with --record
     - +1.186
     - 0
     - +0.088
     - 
     - 0
     - 
     - back_end.rst; FAIL only on a stale pending row for record
   * - P3
     - partition
     - sign-off, with --record
     - +1.186
     - 0
     - +0.088
     - 
     - 0
     - 52.6%, cells 0.478 mm2
     - SIGNOFF PASS
   * - T3
     - top
     - sign-off, with --record
     - +0.462
     - 0
     - +0.071
     - 
     - 0
     - die 14.36 mm2, cells 0.760 mm2
     - SIGNOFF PASS
   * - X3
     - both
     - flat timing on P3 and T3
     - +0.148
     - 0
     - -0.008
     - 
     - 
     - insertion 4.834, skew 0.467
     - flat_timing.rst, FAIL
   * - S3
     - both
     - own scripts on P3 and T3
     - 
     - 
     - 
     - 
     - 
     - 
     - scan_shift.rst, power_check.rst; all pass but flat timing
   * - I1
     - partition
     - grid, power and ir checks on P3, fed at the top's TopVia1 landings
     - 
     - 
     - 
     - 
     - 
     - drop 0.516 mV VDD, 0.550 mV VSS at 1.25 times
     - power_check.rst
   * - E1
     - partition
     - grid, power and ir checks on the final layout, fed at the eastern column's landings
     - 
     - 
     - 
     - 
     - 
     - drop 0.498 mV VDD, 0.560 mV VSS at 1.25 times
     - power_check.rst
   * - T4a
     - top
     - flow trial: every input 0.15 ns more hold margin, general 0.15 ns
     - -0.223 (flat, fft in)
     - 
     - +0.072 (flat)
     - 
     - 
     - 
     - closure.rst
   * - T4b
     - top
     - flow trial: every input 0.1 ns more
     - -0.232 (flat, fft_sof)
     - 
     - +0.053 (flat)
     - 
     - 
     - 
     - closure.rst
   * - T4c
     - top
     - flow trial: fft_data and dop_req_bin 0.1 ns more
     - +0.088 (command), +0.099 (flat)
     - 
     - +0.037 (command), +0.038 (flat)
     - 
     - 
     - 
     - closure.rst
   * - T4d
     - top
     - flow trial: as T4c with general margins 0.25 ns setup, 0.15 ns hold; whole run with --record
     - +0.409 (command), +0.248 (flat)
     - 0
     - +0.099 (command), +0.072 (flat)
     - 
     - 0
     - die 14.36 mm2, cells 0.798 mm2
     - closure.rst; SIGNOFF PASS
   * - P4
     - partition
     - flow trial: hold margin 0.15 ns
     - 
     - 
     - +0.062
     - 
     - 
     - 
     - closure.rst; not kept
   * - A0
     - top
     - strict antenna deck on a trial copy of the flow without the diodes beside the partitions
     - 
     - 
     - 
     - 
     - 0 over 200, 0 up to 220
     - 
     - closure.rst
   * - A1
     - top
     - strict antenna deck on the final GDS (same DEF as R1)
     - 
     - 
     - 
     - 
     - 0 over 200, 0 up to 220
     - 
     - closure.rst
   * - D1
     - top
     - drc check with the kit's extra rules on the final GDS (same DEF as R1)
     - 
     - 
     - 
     - 
     - 0 counted (862 rules, 3,899 s)
     - 
     - closure.rst; drc PASS
   * - R1
     - partition
     - release run: whole run with --record in a clean clone, then --release
     - +1.186
     - 0
     - +0.088
     - 
     - 0
     - 52.6%, cells 0.478 mm2
     - closure.rst
   * - R1
     - top
     - release run: whole run with --record in a clean clone, then --release
     - +0.409
     - 0
     - +0.099
     - 
     - 0
     - die 14.36 mm2, cells 0.798 mm2
     - closure.rst
   * - R1
     - both
     - own checks of the release run: flat timing, power check, scan shift, four-state and MBIST on the final netlists
     - +0.248 (flat)
     - 0
     - +0.072 (flat)
     - 
     - 
     - insertion 4.792, skew 0.512
     - closure.rst, flat_timing.rst, scan_shift.rst, power_check.rst
   * - H1
     - both
     - make handoff in the same clean clone
     - 
     - 
     - 
     - 
     - 
     - views of both levels; Liberty check 0.078 ns over the bound of 0.050, FAIL
     - closure.rst, release_r1_liberty.txt
   * - T5
     - top
     - flow trial: input ports' buffers at the ports
     - +0.349 (command), +0.116 (flat)
     - 0
     - +0.098 (command), +0.053 (flat)
     - 
     - 
     - Liberty check 0.012 ns; one partition output 311 fF at the slow corner, FAIL
     - closure.rst
   * - T6
     - top
     - flow trial: as T5, capacitance margin 30%
     - +0.425 (command), +0.222 (flat)
     - 0
     - +0.102 (command), +0.056 (flat)
     - 
     - 
     - Liberty check 0.012 ns
     - closure.rst
   * - A2
     - top
     - strict antenna deck on T6's GDS
     - 
     - 
     - 
     - 
     - 4 gate markers on 2 nets, ratios 295.7 and 316.9, FAIL
     - 
     - closure.rst
   * - T7
     - top
     - flow trial: as T6, a diode beside each moved buffer
     - +0.063 (command), -0.169 (flat)
     - -0.530 (flat)
     - +0.107 (command), +0.072 (flat)
     - 
     - 
     - reverted
     - closure.rst
   * - H1b
     - both
     - make handoff on the T4d and P3 layouts in the working tree, after the revert
     - 
     - 
     - 
     - 
     - 
     - 38 of 39 files pass; Liberty check 0.078 ns, FAIL
     - closure.rst
   * - R1b
     - both
     - signoff run --release at both levels on the T4d and P3 layouts, with the Liberty row in pending
     - +1.186, +0.409
     - 0
     - +0.088, +0.099
     - 
     - 0
     - SIGNOFF PASS at both levels
     - closure.rst
   * - T8
     - top
     - flow trial after the release, in a copy: as T6, diodes only beyond the supply buses
     - +0.179 (command), -0.045 (flat)
     - -0.045 (flat)
     - +0.106 (command), +0.072 (flat)
     - 
     - strict antenna: 20 markers, worst ratio 740.1, FAIL
     - one partition output 310 fF at the slow corner, FAIL; not kept
     - closure.rst
   * - T9
     - top
     - flow trial: an input's lone buffer more than 300 µm from its port moves there with a diode (34 inputs)
     - +0.198 (command), -0.006 (flat)
     - -0.006 (flat)
     - +0.109 (command), +0.072 (flat)
     - 
     - 
     - Liberty check 0.011 ns, pass; electrical clean; flat setup FAIL; not kept alone
     - closure.rst
   * - T10
     - top
     - T9 and a timing ECO on the routed top against the scaled corner extraction (7 cells changed, 14 nets routed again)
     - +0.481 (command), +0.275 (flat)
     - 0
     - +0.109 (command), +0.072 (flat)
     - 
     - 
     - Liberty check 0.011 ns, electrical clean, flat timing pass
     - closure.rst
   * - R2
     - both
     - release run: make signoff in a clean clone of ff04f6b (T10, P3)
     - +1.186, +0.481; flat +0.275
     - 0
     - +0.088, +0.109; flat +0.072
     - 
     - 0
     - SIGNOFF PASS at both levels, whole and --release; own checks pass
     - closure.rst, release_r2.txt
   * - H2
     - both
     - make handoff after R2, in the same clone
     - 
     - 
     - 
     - 
     - 
     - 40 files; Liberty check 0.013 ns, pass
     - closure.rst, release_r2_liberty.txt
   * - A3
     - top
     - strict antenna deck on T10's GDS
     - 
     - 
     - 
     - 
     - 0 markers
     - 1,146 s
     - closure.rst
   * - F1
     - both
     - flat timing at the typical corner on T10 and P3
     - +2.171
     - 0
     - +0.136
     - 
     - 
     - insertion 3.167 ns, skew 0.333 ns
     - closure.rst, flat_timing.rst
   * - K1
     - top
     - the kit's density rules (make density, as run by hand before the target existed) on T10's GDS
     - 
     - 
     - 
     - 
     - 293 markers
     - FAIL: no fill is drawn; Activ 29.0%, Metal1 to Metal5 14.6 to 23.7% against 35%, TopMetal1 21.7% and TopMetal2 24.4% against 25%
     - closure.rst
   * - V1
     - partition
     - its slow and fast timing views written from the nominal SPEF scaled by 1.12 and 0.88, compared with the released views (not kept)
     - 
     - 
     - 
     - 
     - 
     - arcs differ by up to +0.117 ns (slow clock-to-output), +0.054 ns setup, -0.041 ns hold
     - closure.rst
   * - D2
     - top
     - make drc-extra's command (--only drc with the extra rules, -j 6) in R2's clone, after its whole runs
     - 
     - 
     - 
     - 
     - 0 counted (9 min-area markers inside the partitions' outlines)
     - drc PASS, 862 rules, 2,272 s
     - closure.rst
   * - F2
     - both
     - make flat-timing with the platform's libraries on release 1.1's layouts, rebuilt at the start of release 1.2's work
     - flat +0.324
     - 0
     - flat +0.090
     - 
     - 
     - FLAT PASS; insertion 4.978 ns, skew 0.498 ns (slow)
     - flat_timing.rst
   * - T11
     - both
     - first placement without the placer's repair, one tie cell a load, top hold margin 0.10 ns, neighbour offsets split by side
     - 
     - 
     - 
     - 
     - 
     - partition 21,833, top 29,340 placed cells; tree skew on purpose in the partition (1,635 buffers)
     - closure.rst
   * - T12
     - top
     - chains by clock-branch clusters (whole branches; clusters within 60 µm)
     - 
     - 
     - 
     - overflow, stopped
     - 
     - chain wire 679 mm and 356 mm against 181 mm; the spine did not route
     - closure.rst
   * - T14
     - both
     - tie clusters, synthesis buffers removed, partition tree without skew on purpose, top Metal3 reserve 0.4
     - 
     - 
     - 
     - 1,278 (top)
     - 
     - partition 21,029, top 29,715 placed cells (commit 9f85027)
     - closure.rst
   * - T18
     - top
     - T14 without the clock root's delay chain
     - 
     - 
     - 
     - 
     - 
     - 29,155 placed cells, 2,357 hold cells against 2,727
     - closure.rst
   * - T22
     - both
     - T14 with chains by clock-branch clusters within 60 µm (commit 633dfa2)
     - +0.708, +0.494
     - 0
     - +0.036, +0.094
     - 
     - 
     - sign-off command, slack and electrical only: partition hold under the goal and one net at 393 fF; top nets up to 431 fF (FAIL)
     - closure.rst
   * - T23
     - both
     - T22 with the ECO stage in the partition (commit 7bd13a9)
     - +0.706, +0.437
     - 0
     - +0.103, +0.101
     - 1,471 (top)
     - 
     - partition passes; top nets up to 538 fF over the partitions (FAIL)
     - closure.rst
   * - T28
     - top
     - two placements at the top, the tie tree, plain chains, Metal3 reserve 0.4
     - +0.362
     - 0
     - +0.081
     - 
     - 
     - slack and electrical pass; 30,355 placed cells
     - closure.rst
   * - T31
     - top
     - T28 with the ties clustered
     - +0.386
     - 0
     - +0.101
     - 536
     - 
     - slack and electrical pass; 29,715 placed cells
     - closure.rst
   * - T33
     - both
     - T31 with no clock-tree change in setup repair and no antenna diode on partition nets within 60 µm; hold repair without padding at both levels (release 1.2's partition)
     - +0.698, +0.447; flat +0.435
     - 0
     - +0.085, +0.106; flat +0.074
     - 
     - 
     - slack and electrical pass; 21,215 and 29,343 placed cells; flat insertion 4.732 ns, skew 0.304 ns
     - closure.rst, flat_timing.rst
   * - T34
     - both
     - T33 with the chains stitched behind the tree, by its leaves
     - 
     - 
     - 
     - 
     - 
     - 21,228 and 30,110 placed cells, 1,503 shift hold cells; not kept
     - closure.rst
   * - T35
     - top
     - T33 with hold repaired to 0.05 ns on global routes and no antenna diode on partition nets within 100 µm (release 1.2's top)
     - +0.483
     - 0
     - +0.103
     - 
     - 
     - slack and electrical pass; 28,372 placed cells, 37 hold cells on global routes
     - closure.rst
   * - R3
     - both
     - release run: make signoff in a clean clone of d51f6f948851dc901055da7108486e2259986047 (T35, T33's partition)
     - +0.698, +0.483; flat +0.469
     - 0
     - +0.085, +0.103; flat +0.074
     - 
     - 0
     - SIGNOFF PASS at both levels, whole and --release; own checks pass; 21,215 and 28,372 placed cells
     - closure.rst, release_r3.txt
   * - T36
     - partition
     - R3's partition with hold margins 0.08 ns behind the tree and 0.05 ns on global routes
     - +0.556
     - 0
     - +0.087
     - 
     - 
     - 21,085 placed cells, 15.988 mW; not kept
     - closure.rst
   * - T37
     - partition
     - R3's partition with a second placement with the placer's own repair
     - +0.558
     - 0
     - +0.095
     - 
     - 
     - 21,288 placed cells, 15.949 mW; not kept
     - closure.rst
   * - A4
     - top
     - strict antenna deck on R3's GDS
     - 
     - 
     - 
     - 
     - 0 markers
     - ANTENNA PASS, 29 rules, 995 s
     - closure.rst

   * - H3
     - both
     - make handoff after R3, in the same clone
     - 
     - 
     - 
     - 
     - 
     - 40 files; Liberty check 0.010 ns, pass
     - closure.rst, release_r3_liberty.txt
   * - F3
     - both
     - make flat-timing-kit in R3's clone: the kit's cell library revision 0.1.4, as a cross-check
     - flat +0.230
     - 0
     - flat +0.061
     - 
     - 
     - FLAT PASS; insertion 4.786 ns, skew 0.316 ns (slow); setup 0.24 ns under the signed figure
     - flat_timing.rst
   * - D3
     - top
     - make drc-extra's command (--only drc with the extra rules, -j 6) in R3's clone, after its whole runs
     - 
     - 
     - 
     - 
     - 0 counted (4 min-area markers inside the partitions' outlines)
     - drc PASS, 862 rules, 3,046 s
     - closure.rst
   * - W1
     - partition
     - release 1.1's partition rebuilt at ff04f6be and release 1.2's, each net's switching power from the power check's own inputs; two trials with synthesis's inner buffers removed before the first placement, the second with the placer's repair in a second placement
     - +1.120, +0.937
     - 0
     - +0.069, +0.083
     - 
     - 
     - 15.980 mW (capacitance fail on a bank output) and 15.875 mW, 21,477 and 21,632 placed cells; not kept
     - closure.rst
   * - T38
     - both
     - spare cells placed before the place stage's repair, decap cells in the rows, the top's signal layers cut to Metal5
     - 
     - 
     - 
     - 12,446 (0)
     - 
     - the top's global routes 12 times R3's overflow: release 1.2's top routes 235 mm on TopMetal1 and TopMetal2 over the partitions; layers restored
     - closure.rst
   * - T39
     - both
     - T38 with the top's layers restored and a spare pitch of 130 µm at the top
     - 
     - 
     - 
     - 790 (0)
     - 
     - top 29,660 placed cells without spares, 2,302 hold cells at the tree stage; the partition's tree one level shallower (150 ps less latency)
     - closure.rst
   * - T41
     - both
     - T39 with the partition's mean latency held at 1.45 ns by a chain at its clock pin, spare pitch 140 µm at the top
     - 
     - 
     - 
     - 1,575 (0)
     - 
     - top 2,812 hold cells at the tree stage, the shift ends into the response buffer at +0.10 to +0.15 ns
     - closure.rst
   * - T42
     - top
     - T41 with a hold margin of 0.08 ns at the tree stage
     - 
     - 
     - 
     - 1,483 (0)
     - 
     - 28,995 placed cells without spares, 1,334 hold cells at the tree stage and 702 on global routes
     - closure.rst
   * - T43
     - partition
     - sign-off command (--only) on T41's partition
     - +0.602
     - 0
     - +0.045
     - 
     - 
     - electrical fail (a bank output 64.48 fF against 64); 16.063 mW; ECO margins raised
     - closure.rst
   * - T44
     - both
     - spares legalized alone into free sites after detailed placement, the placed design locked; partition ECO margins 0.08 ns and 10%
     - +0.845, +0.404
     - 0
     - +0.085, +0.088
     - 1,590 (0)
     - 
     - partition 21,163 and top 27,825 placed cells without spares, 817 hold cells at the top; 16.006 mW a partition, the top's own 19.297 mW
     - closure.rst
   * - T45
     - top
     - T44 with each spare group at the spot that a global route of the placed design finds least crowded
     - 
     - 
     - 
     - 1,537 (0)
     - 
     - 27,867 placed cells without spares, 804 hold cells; 6 of 47 groups within 30 µm of gcells over capacity
     - closure.rst
   * - T46
     - partition
     - W1's second trial on T44's flow
     - +0.620
     - 0
     - +0.090
     - 
     - 
     - 16.001 mW, 21,649 placed cells without spares, slew fail on a bank address; not kept
     - closure.rst
   * - K2
     - partition
     - sign-off command, --only drc,lvs, density on, on T44's partition with the first fill
     - 
     - 
     - 
     - 
     - 347 counted
     - LVS pass; drc fail: minimum fill width on Metal2 to Metal4 (bent pieces), Metal5 under 25% in two windows over the banks, TM1.c and TM2.c (0%)
     - closure.rst
   * - T47
     - both
     - the partition fills TopMetal1 and TopMetal2 in one band of each 100 µm between the top's straps; the top's routes blocked on the bands, 3 µm wider
     - 
     - 
     - 
     - 
     - 
     - the top's global routing fails (GRT-0116) with a total congestion of 3,746 (TopMetal2 493)
     - closure.rst
   * - T48
     - both
     - T47 with the first 100 µm from the pin edge left to the top
     - 
     - 
     - 
     - 
     - 
     - global routing fails, total congestion 4,207 (TopMetal2 1,002)
     - closure.rst
   * - T49
     - both
     - T47 with no routing reserve on TopMetal1 and TopMetal2 and blockages 1.5 µm wider
     - 
     - 
     - 
     - 
     - 
     - global routing fails, total congestion 3,060 (Metal3 1,377, Metal5 1,639); bands dropped
     - closure.rst
   * - R4
     - both
     - release run in a clean clone of c5ca7d40c0a19178a122932da373fb440f0f4ebe (T45's layouts with the first committed fill), stopped during the top's run
     - +0.845
     - 0
     - +0.085
     - 
     - partition: TM1.c, TM2.c (pending)
     - partition SIGNOFF OPEN on its two pending density rows, 28 checks passed; stopped once K3 failed the top
     - closure.rst
   * - K3
     - both
     - the kit's density deck (run_drc.py --density_only) on R4's GDS
     - 
     - 
     - 
     - 
     - top: M2Fil.h in 6 windows (20.6% to 24.5%), M3Fil.h in 1 (23.5%); partition: TM1.c, TM2.c
     - Metal1 to Metal3 fill made denser (b6df815)
     - closure.rst
   * - R5
     - both
     - release run in a clean clone of b6df8155bd2d9024a396f76efca9b42df3306ae8 (make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6), with D5 and A6 beside it
     - +0.845, +0.552
     - 0
     - +0.085, +0.082
     - 
     - partition: TM1.c, TM2.c (then pending); top: not counted
     - partition SIGNOFF OPEN, 28 checks passed; top SIGNOFF FAIL: its drc's KLayout was killed at 17.4 GB (exit -9) while D5 ran beside it, and lvs found no clean run of the partition; own scripts passed (flat timing +0.588 and hold +0.101 ns, with fill +0.520 and +0.105)
     - closure.rst
   * - A6
     - top
     - strict antenna deck on R5's GDS (scripts/antenna_strict.sh)
     - 
     - 
     - 
     - 
     - 0
     - pass
     - closure.rst
   * - D5
     - top
     - sign-off command, --only drc with the kit's extra rules (signoff/rcw_top_drc.toml, -j 4), on R5's GDS
     - 
     - 
     - 
     - 
     - not counted
     - fail: KLayout killed (exit -9) in the fifth part of the extra rules after 6,197 s, with the main rules' run at 17 GB beside it; no verdict on the rules
     - closure.rst
   * - T50
     - both
     - the partition's GDS carries the top's TopMetal1 and TopMetal2 straps over it (flow/partition_straps.txt): TopMetal1 18 µm every 66.765 µm, TopMetal2 14 µm every 50 µm
     - 
     - 
     - 
     - 
     - 
     - the top's global routing fails (GRT-0116) with a total congestion of 2,065 (Metal5 1,061, Metal3 615, TopMetal2 318): TopMetal2's capacity fell 18%
     - closure.rst
   * - T51
     - both
     - T50 with TopMetal1 36 µm every 133.53 µm and TopMetal2 28 µm every 100 µm
     - +0.620
     - 0
     - +0.090
     - 1,432 (0)
     - 0
     - routed; TopMetal1 straps of 36 µm over 35 µm, where Slt.i asks for slits; the partition's TM1.c and TM2.c 27.35% and 27.80% (kit density deck)
     - closure.rst
   * - T52
     - both
     - T51 with TopMetal1 34 µm (2aea2f2)
     - +0.630
     - 0
     - +0.100
     - 1,005 (0)
     - 0
     - routed; the partition's straps 25.8% and 27.8% of its outline
     - closure.rst
   * - R6
     - both
     - release run in a clean clone of b2bb2363febb3809d2916c68fc3e739243d50e38 (T52's layouts; make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4), stopped during the top's run
     - +0.845
     - 0
     - +0.085
     - 
     - partition: 16 (Slt.c.TM1)
     - partition SIGNOFF FAIL on Slt.c.TM1 alone (TopMetal1 straps of 34 µm, over the 30 µm that the kit allows without slits); density (TM1.c, TM2.c) and every other rule passed; the top's run stopped
     - closure.rst
   * - T53
     - both
     - T52 with TopMetal1 24 µm every 89.02 µm
     - +0.317
     - 0
     - +0.081
     - 506 (0)
     - 0
     - top's sign-off --only slack,electrical: setup +0.317 ns before the fill, under the +0.30 ns that the fill's 0.09 ns needs; worst path the core reset's recovery into the width tables
     - closure.rst
   * - T54
     - top
     - T53 with the top's ECO setup margin 0.45 ns (8dedb1c)
     - +0.517
     - 0
     - +0.081
     - 506 (0)
     - 0
     - top's sign-off --only slack,electrical: pass; 28,585 placed cells without spares, 1,664 hold cells (488 shift)
     - closure.rst
   * - A7
     - top
     - strict antenna deck on R7's GDS (scripts/antenna_strict.sh, in R7's clone)
     - 
     - 
     - 
     - 
     - 0
     - pass, 1,460 s
     - closure.rst
   * - R7
     - both
     - release run in a clean clone of 8dedb1cbc83bea967355def3ac33f29a8434eea2 (T54's layouts; make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4), stopped in the top's --release run
     - +0.845, +0.517
     - 0
     - +0.085, +0.081
     - 
     - 0 at both levels (density included)
     - partition SIGNOFF PASS, whole and --release (density and extra rules pass); top SIGNOFF FAIL on one item, lvs macro/rcw_part: 152 faults, each of the top's straps touching the partition's copy of it, metal inside the partition that is not a pin; the top's drc with density passed (2,140 s), and its levels
     - closure.rst
   * - T55
     - both
     - the partition's own TopMetal1 and TopMetal2 straps as its supply pins (its abstract keeps only the pins on those layers); the top joins them at their ends
     - +0.586
     - 0
     - -0.015
     - 1,214 (0)
     - 0
     - partition's sign-off --only slack,electrical: hold -0.015 ns on a bank data input (u_sram3 A_DIN[2]), which the ECO had left at +0.020 ns after its routes; the kit's density deck on the partition: TopMetal1 27.35%, TopMetal2 27.80%, every rule passes
     - closure.rst
   * - T56
     - both
     - T55 with the ECO stage repeated on its own routes while hold or setup stay under the margins
     - +0.586, -0.016
     - 0
     - +0.086, +0.083
     - 
     - 0
     - partition passes (ECO round 2: +0.110 ns in the flow); the top's setup -0.016 ns at sign-off on the core reset's recovery into the response buffer, through chains of the repair's rebuffer cells that the ECO's repair leaves alone
     - closure.rst
   * - T57
     - top
     - T56 with the ECO first removing the rebuffer cells on paths under the setup margin, so that its repairs buffer those nets again
     - +0.318
     - 0
     - +0.083
     - 
     - 0
     - top's sign-off --only slack,electrical: setup +0.318 ns; the ECO had stopped at +0.38 ns in its own view, 0.07 ns short of its margin
     - closure.rst
   * - T58
     - top
     - T57 with the ECO repeated until setup is within 20 ps of its margin (two rounds)
     - +0.528
     - 0
     - +0.083
     - 
     - 0
     - electrical fail: u_part2/rsp_data[35] drives 345 fF at sign-off against 300 fF, on a net that crosses a partition
     - closure.rst
   * - T59
     - top
     - T58 with the top's ECO capacitance margin 20%
     - +0.530
     - 0
     - +0.083
     - 
     - 0
     - electrical fail: the buffer that the ECO put on that net drives 375 fF at sign-off, where the flow's extraction read under 240 fF
     - closure.rst
   * - T60
     - both
     - T59 with routing blockages beside the partitions' TopMetal1 and TopMetal2 straps, as beside the top's own wide supply wires (e063012)
     - +0.586, +0.238
     - 0
     - +0.086, +0.075
     - 934 (0)
     - 0
     - top's sign-off --only slack,electrical: pass; partition 21,328 and top 28,702 placed cells without spares, the top's hold cells 1,978 (637 shift); release 1.3's layouts, whose top setup misses the +0.30 ns margin
     - closure.rst
   * - R8
     - both
     - release run in a clean clone of e063012bbc8865964732f46ca159f0d26ee5655d (T60's layouts; make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4), stopped in the top's whole run
     - +0.586, +0.238
     - 0
     - +0.086, +0.075
     - 
     - 0 (partition)
     - partition SIGNOFF FAIL on routing top_supply_layer alone: its own TopMetal2 straps lie above the locked TopMetal1; partition power 16.314 mW, clock skew 0.752 ns (0.210 in R7); flat timing of T60 in the main build failed (hold -0.025 ns, skew 0.993 ns); the flow went back to T54's (769309e)
     - release_r8.txt
   * - T61a
     - partition
     - the partition's own TopMetal1 straps as its only supply pins, drawn in its grid stage; its GDS with floating TopMetal2 bands between the places of the top's straps
     - +0.58
     - 0
     - +0.04
     - 
     - 
     - every cell of the global placement moved against T54's, and the ECO left hold +0.04 ns in the flow's view; not kept: the straps go on the routed database instead
     - closure.rst
   * - T61b
     - both
     - the straps drawn on the partition's routed database (its placement and routes those of R7); the top's TopMetal2 straps over the partitions between the bands, joined to the partitions' straps by TopVia2 arrays of the grid stage (pdngen's macro grid stopped with PDN-0006)
     - 
     - 
     - 
     - total congestion 1,938
     - 
     - the top's global routing failed: the top's TopMetal2 capacity fell from 174,597 to 139,903 tracks, congestion 783 on Metal3 and 734 on Metal5 in the spine
     - closure.rst
   * - T61c
     - both
     - no supply metal of the top over a partition; each partition strap joined at both ends to the top's TopMetal1 strap on its centre or to a bus of the ring (the ring 10 µm off the core on the east)
     - +0.902, +0.534
     - 0
     - +0.115, +0.059
     - total congestion 1,370
     - 0
     - partition sign-off (whole, main build) FAIL on drc: TM2Fil.a1 (80 markers: TopMetal2 filler at most 10 µm wide) and M2.j (the fill took each TopMetal1 supply pin over a signal label below it for a signal pin and kept out of it on every layer), and on record; the top's sign-off --only slack,electrical,grid,macros,routing,clocks PASS; flat timing hold +0.035 ns on dop_data[245], under the +0.05 ns margin; fill-timing partition -0.004 / +0.006, top -0.088 / -0.001 ns
     - closure.rst
   * - T61d, T61e
     - top
     - the ECO holds the outputs to the neighbours to more hold than sign-off asks (0.03, then 0.07 ns)
     - 
     - 
     - +0.035 flat
     - 
     - 
     - no change: the ECO's setting was first out of the SDC's scope, then of the wrong sign (it eased the outputs' hold)
     - closure.rst
   * - T61
     - both
     - T61c with the bands drawn as floating metal (datatype 0), the fill's signal-pin keep-out layer by layer, and the ECO's extra hold of 0.07 ns on the outputs to the neighbours with the right sign (c97365a)
     - +0.90, +0.61 (flow)
     - 0
     - +0.12, +0.07 (flow)
     - total congestion 1,370
     - 0
     - flat timing PASS: setup +0.493 ns, hold +0.071 ns, insertion 4.817 ns, skew 0.345 ns; placed cells without spares 21,163 and 28,664 (hold cells at the top 1,873, 1,009 on the shift paths); release 1.3's layouts (R9)
     - closure.rst
   * - R9
     - both
     - release run in a clean clone of c97365a4de424cb37cb64ace9e0fff7cc74c16c8 (T61's layouts; make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4), stopped in the top's --release run
     - +0.837, +0.534
     - 0
     - +0.086, +0.059
     - 
     - 1 (top)
     - partition SIGNOFF PASS, whole and --release, with density (TopMetal1 27.35%, TopMetal2 26.89%) and the extra rules, 16.037 mW; top SIGNOFF FAIL on drc alone: one TM2.bR marker, a net that the ECO routed again 4.89 µm beside a TopMetal2 strap over 370 µm, where the ECO's routes had no blockages beside wide supply wires; its lvs, levels, grid, ir (0.202%) and density (TopMetal1 31.83%, TopMetal2 33.07%) passed; 83.53 mW
     - release_r9.txt
   * - A8
     - top
     - scripts/antenna_strict.sh on R9's top GDS in its clone (ANTENNA_THREADS=4)
     - 
     - 
     - 
     - 
     - 0
     - ANTENNA PASS: 29 rules, 0 markers, 1,463 s
     - release_r9.txt
   * - R10
     - both
     - release run in a clean clone of 6ad60d4408f1dc0e1984431bc49d4870785444bb (T62: T61 with the ECO's routes kept off wide supply wires; make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4, then make handoff)
     - +0.837, +0.534
     - 0
     - +0.086, +0.059
     - 
     - 0
     - SIGNOFF PASS at both levels, whole (partition 29 checks, top 30) and --release (30 and 31), with density, the partition's runs with the extra rules; 16.037 mW and 83.53 mW, drop 0.040% and 0.202%; own checks: flat timing PASS (+0.493 / +0.071 ns, with fill +0.360 / +0.071), scan, four-state and MBIST with both fault polarities PASS, power check FAIL on its own DEF reader (two straps read as vias), PASS on R10's build once fixed (drop 0.302% at 1.25 times, metal at most 14.4% of its current limit); make handoff PASS, Liberty within 0.037 ns
     - release_r10.txt
   * - R11
     - both
     - release run in a clean clone of 7e790b177cde853d3550ecaeec2e65fa6d6d050b (release 1.3: R10's commit with the power check's DEF reader fixed and records; make top, make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4, make handoff, then make drc-extra alone); DEFs and netlists byte for byte R10's
     - +0.837, +0.534
     - 0
     - +0.086, +0.059
     - 
     - 0
     - SIGNOFF PASS at both levels, whole (partition 29 checks, top 30) and --release (30 and 31), with density, the partition's runs with the extra rules; 16.037 mW and 83.53 mW, drop 0.040% and 0.202%; own checks all PASS: flat timing (+0.493 / +0.071 ns, with fill +0.360 / +0.071), scan shift (16 and 96 chains), four-state, MBIST with both fault polarities, power check (0.302% across the levels at 1.25 times, metal at most 14.4% of its current limit); make handoff PASS, Liberty within 0.037 ns; the record left runs/signoff.csv unchanged
     - release_r11.txt
   * - A9
     - top
     - scripts/antenna_strict.sh on R11's top GDS in its clone (ANTENNA_THREADS=4), beside R11's partition run; make antenna-strict itself had stopped at once, started beside make signoff in the same build, on a checksum file that the other make had moved
     - 
     - 
     - 
     - 
     - 0
     - ANTENNA PASS: 29 rules, 0 markers, 1,481 s
     - release_r11.txt
   * - D6
     - top
     - make drc-extra (signoff run signoff/rcw_top_drc.toml --only drc -j 4, the extra rules and density) in R11's clone after its whole runs and make handoff, alone on the machine
     - 
     - 
     - 
     - 
     - 0 (no marker in any part, inside the partitions' outlines too)
     - drc PASS, 862 rules with density, 2,838 s
     - release_r11.txt
   * - T63
     - top
     - after release 1.3: the tree stage's hold repair gives cells only to the ends under its margin (hook hold_at_missed_ends, tree_hold_at_missed_ends in the top's settings); in a worktree with the main build's results, make top, the sign-off command's whole runs of both levels, make flat-timing and make flat-timing-fill, the scan, four-state and MBIST runs; the partition's DEF equals release 1.3's
     - +0.837, +0.533
     - 0
     - +0.086, +0.060
     - 
     - 0
     - SIGNOFF PASS partition (30 checks) and top (31), whole; top 83.52 mW, drop 0.201%; top placed cells without spares 27,748 (28,664), hold cells 938 (1,873), 227 on shift paths (1,009); tree stage 626 hold cells (1,535); flat +0.511 / +0.069 ns, with fill +0.377 / +0.070, insertion 4.832, skew 0.357; scan shift (16 and 96 chains), four-state and MBIST PASS; not a release
     - closure.rst
   * - R12
     - both
     - release run in a clean clone of e25509a1ad0f49f852f54a8fe9b06b0896b5418c (release 1.4: T63's top; make top, make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4, make handoff, then make drc-extra alone); the top's DEF, database and netlist byte for byte the main build's (T63), the GDS files apart from their header time stamps
     - +0.837, +0.533
     - 0
     - +0.086, +0.060
     - 
     - 0
     - SIGNOFF PASS at both levels, whole (partition 29 checks, top 30) and --release (30 and 31), with density, the partition's runs with the extra rules; 16.037 mW and 83.52 mW, drop 0.040% and 0.201%; own checks all PASS: flat timing (+0.511 / +0.069 ns, with fill +0.377 / +0.070), scan shift (16 and 96 chains), four-state, MBIST with both fault polarities, power check (0.301% across the levels at 1.25 times, metal at most 14.5% of its current limit); make handoff PASS, Liberty within 0.047 ns; the record rewrote the top's rows of runs/signoff.csv
     - release_r12.txt
   * - A10
     - top
     - scripts/antenna_strict.sh on R12's top GDS in its clone (ANTENNA_THREADS=4), beside R12's partition run
     - 
     - 
     - 
     - 
     - 0
     - ANTENNA PASS: 29 rules, 0 markers, 1,279 s
     - release_r12.txt
   * - D7
     - top
     - make drc-extra (signoff run signoff/rcw_top_drc.toml --only drc -j 4, the extra rules and density) in R12's clone after its whole runs and make handoff, alone on the machine
     - 
     - 
     - 
     - 
     - 0 (the partitions black boxes, passed in their own run)
     - drc PASS, 862 rules with density, 2,428 s
     - release_r12.txt
   * - T64
     - top
     - revision 0x02, the metal-only change, on the main build (release 1.4's layout): make eco-sources eco-synth eco-top, then make eco-signoff without --record; its --release run was stopped beside R12's top runs
     - +0.535
     - 0
     - +0.060
     - 
     - 0 in the routing check; drc not finished
     - signoff/rcw_top_eco.toml: 29 checks PASS (frozen, equiv, rtl, slack, bench, gatesim, mutants 29/30 and 17/20, faults, goals: 0 cells added, removed, moved or resized, 33 nets rerouted); FAIL drc (out of memory beside R12), lvs and levels (the main build's partition run judged an older GDS), record (no row); flat timing +0.511 / +0.069 ns, with fill +0.377 / +0.070, insertion 4.832, skew 0.357; leaf sinks' hold +0.147 ns; scan (chain 75 of 282), four-state and MBIST PASS; only Metal1 to Metal5, Via1 to Via4 and metal fill differ from the base's GDS; not a release
     - closure.rst
   * - T65
     - top
     - revision 0x02 again on the main build after the GDS writers lost their time stamps (every GDS rebuilt, the same DEFs); the partition's whole run, then the changed top's whole run in an out folder of its own, with make handoff, the strict antenna deck and make drc-extra-eco beside it; the power check
     - +0.535
     - 0
     - +0.060
     - 
     - 0
     - partition SIGNOFF PASS (30 checks); changed top 32 checks PASS, drc, lvs and levels among them, record FAIL (no row before a recorded run); 83.52 mW, drop 0.201%, 33 nets rerouted; power check PASS (0.301%, metal at most 14.52%); make handoff PASS, Liberty within 0.047 ns; ANTENNA PASS (29 rules, 0 markers, 1,492 s); drc-extra-eco PASS (862 rules with density, 0 markers, 2,621 s); its --release run afterwards: 32 checks PASS, record FAIL (no row); not a release
     - closure.rst
   * - T66
     - top
     - revision 0x02 with COMMIT's acknowledge mended (commit_wait on the register port's core-side reset), on a new main build (both levels built again, the top's DEF and database R12's by SHA-256): make eco-top eco-synth, then the sign-off command with --only frozen,equiv,goals,slack,crossings,electrical; make eco-report, eco-layers, eco-picture; the patched bench with --only design,bench,faults
     - +0.535
     - 0
     - +0.060
     - 
     - 0 in the router's check
     - frozen, equiv, crossings, electrical, slack PASS; goals 0 cells added, removed, moved or resized, 34 nets rerouted (bound 43; goals ERROR only for the bench and size figures that --only left out); bench 16/16 and faults 3/3 PASS, the mend's undoing caught by reset_sweep; reset recovery +4.171, removal +0.365 ns; leaf sinks' hold +0.147 ns; only Metal1 to Metal5, Via1 to Via4 and metal fill differ; make drc-extra-eco on it stopped after 20 minutes, since it held 38 GB beside R13; not a release
     - closure.rst
   * - R13
     - both
     - release run in a clean clone of 06fd78b84d23efcd8d318ed8cafcca8b93f08bb6 (release 1.5, revision 0x02 with COMMIT's acknowledge mended; make top eco-top eco-synth, make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4, make handoff, then make drc-extra-eco alone); every layout file byte for byte the main build's (T66), the base top's DEF, database and netlist R12's
     - +0.837, +0.535
     - 0
     - +0.086, +0.060
     - 
     - 0
     - SIGNOFF PASS for the partition (29 checks whole, 30 --release), release 1.4's top (30, 31) and the changed top (32, 33: frozen, goals with 0 cells added, removed, moved or resized and 34 nets rerouted, faults 3 of 3, mutants 29/30 and 17/20); 83.52 mW, drop 0.201%; own checks on the changed top all PASS: flat timing (+0.511 / +0.069 ns, with fill +0.377 / +0.070), scan shift (16 and 96 chains), four-state, MBIST with both fault polarities, power check (0.301%); make handoff PASS, Liberty within 0.047 ns; the record added the changed top's rows to runs/signoff.csv
     - release_r13.txt
   * - A11
     - top
     - scripts/antenna_strict.sh on R13's changed top GDS in its clone (ANTENNA_THREADS=4), beside R13's partition run
     - 
     - 
     - 
     - 
     - 0
     - ANTENNA PASS: 29 rules, 0 markers, 1,363 s
     - release_r13.txt
   * - D8
     - top
     - make drc-extra-eco (signoff run signoff/rcw_top_eco_drc.toml --only drc -j 4, the extra rules and density) in R13's clone after its whole runs and make handoff, alone on the machine
     - 
     - 
     - 
     - 
     - 0 (the partitions black boxes, passed in their own run)
     - drc PASS, 862 rules with density, 2,530 s
     - release_r13.txt
   * - A12
     - top
     - scripts/antenna_strict.sh on release 1.4's top GDS of a new main build (ANTENNA_THREADS=8; its layout files equal to R13's), after a measurement of the same GDS read 235 on TopMetal1 at rebuffer39584/A; then the deck with its bar at 100 on a window of the GDS around net39583
     - 
     - 
     - 
     - 
     - 0
     - ANTENNA PASS: 29 rules, 0 markers, 2,110 s; on the window sum_m1_tm1 194.0 at rebuffer39584/A, the same as the router's check (194.00): the fault is not seen by the project's checks
     - closure.rst
   * - T67
     - top
     - revision 0x02 with an antenna load on net39583 (spare_28_inv_2's input, by a branch that keeps the net's wires), on the main build: make eco-top, the sign-off command with --only slack,electrical,frozen, make eco-layers, make eco-report, the strict deck on the GDS and, with its bar at 20, on a window around the net
     - +0.535
     - 0
     - +0.060
     - 
     - 0 in the router's check
     - frozen 12 of 12, slack and electrical PASS; 31 changed nets, one of them a branch; strict deck (A13) ANTENNA PASS, 29 rules, 0 markers, 2,080 s; on the window sum_m1_tm1 74.4 at rebuffer39584/A and 82.8 at the spare's input; the path through the net +6.375 ns setup (+6.423 before); leaf sinks' hold +0.146 ns; reset recovery +4.172, removal +0.365 ns; only Metal1 to Metal5, Via1 to Via4 and metal fill differ; not a release
     - closure.rst
   * - A13
     - top
     - scripts/antenna_strict.sh on T67's changed top GDS on the main build (ANTENNA_THREADS=6)
     - 
     - 
     - 
     - 
     - 0
     - ANTENNA PASS: 29 rules, 0 markers, 2,080 s
     - closure.rst
   * - A15
     - top
     - the strict deck with its bar for nets without a diode lowered from 200 to 160, on T67's changed top GDS (4 threads), to see how near other gates come to the bar
     - 
     - 
     - 
     - 
     - 
     - 1,173 markers, gate shapes at 290 places (rounded to 1 µm), cumulative ratios from 160.6 to 199.0, none at 200 or more; 2,147 s
     - closure.rst
   * - R14
     - top
     - release run in a clean clone of bcacf6fb473b8521d3808f72815e1f5dbd8ef9ad (revision 0x02 with the antenna load): make top eco-top eco-synth; the partition's whole run with --record; the changed top's whole run with --record, its --release run, make eco-checks and make handoff; the scan shift check again at df2a936c664330f36882fcb6393fbb797c1fd21f (release 1.6), which mends the scan chain tracer; every layout file byte for byte T67's, the partition's and the base top's R13's
     - +0.837, +0.535
     - 0
     - +0.086, +0.060
     - 
     - 0
     - SIGNOFF PASS for the partition (29 checks whole) and the changed top (whole: 32, with frozen, goals with 0 cells added, removed, moved or resized and 36 nets rerouted, faults 3 of 3, mutants 29/30 and 17/20; --release: 33 checks PASS); 83.52 mW, drop 0.201%; a first whole run of the changed top, started beside the partition's, failed lvs for want of the partition's sign-off and was stopped; own checks on the changed top PASS: flat timing (+0.511 / +0.069 ns, with fill +0.377 / +0.070), four-state, MBIST with both fault polarities, power check (0.301%), scan shift (16 and 96 chains) once the tracer was mended (at bcacf6f it stopped with a TypeError on the antenna load's open output); make handoff PASS, Liberty within 0.047 ns; the record renewed the changed top's rows of runs/signoff.csv
     - release_r14.txt
   * - A14
     - top
     - scripts/antenna_strict.sh on R14's changed top GDS in its clone (ANTENNA_THREADS=4), after R14's partition run, beside the changed top's first whole run
     - 
     - 
     - 
     - 
     - 0
     - ANTENNA PASS: 29 rules, 0 markers, 2,402 s
     - release_r14.txt
   * - D9
     - top
     - make drc-extra-eco (signoff run signoff/rcw_top_eco_drc.toml --only drc -j 4, the extra rules and density) in R14's clone after its --release run, alone on the machine
     - 
     - 
     - 
     - 
     - 0 (the partitions black boxes, passed in their own run)
     - drc PASS, 5,441 s
     - release_r14.txt
