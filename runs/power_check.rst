Power check at 1.25 times the workload
======================================

The sign-off command solves static IR drop at the workload's power and
judges it against its own limit, but it does not judge the 1.25 times load
of the requirements or the DC current density. ``make power-check`` runs
``scripts/power_check.py`` on the last sign-off run of each level. It scales
the drop and every segment and via current of the solver's files by 1.25,
takes each segment's width from the DEF's supply wires or from the placed
cell and macro pins, divides a via array's current evenly between its cuts,
and compares the result with the technology LEF's ``DCCURRENTDENSITY``
values. The limits are those of the Budgets section of the physical design
document.

Partition
---------

The partition's run (``build/signoff/rcw_part``, workload at 15.65 mW,
19.56 mW at 1.25 times) passes the check with a wide margin.

.. list-table::
   :header-rows: 1

   * - Net
     - Drop at 1.25 times
     - Share
     - Worst segment
     - Worst via
   * - VDD
     - 0.458 mV (0.038%)
     - 0.5%
     - Metal1, 8.1% of the limit, cell pin at (1385.3, 971.5)
     - Via1 to Via3 stack at (995.18, 933.66), 1.2%
   * - VSS
     - 0.530 mV (0.044%)
     - 0.5%
     - Metal1 rail, 7.9% of the limit, at (1212.9, 567.0)
     - Via1 to Via3 stack at (120.18, 22.68), 1.4%

::

  VDD Metal4      2.21% of 2 mA/um, 0.0883 mA at wire (245.18, 41.58) to (245.18, 45.06), 2.00 um wide ok
  VDD Via4        0.92% of 0.4 mA/cut, 0.1174 mA at via4_5_2000_4000_8_4_480_480 at (245.18, 45.06), 32 cuts, 25.4% if taken per um2 of cut ok
  VSS Metal1      7.85% of 1 mA/um, 0.0345 mA at wire (1212.92, 567.00) to (1213.18, 567.00), 0.44 um wide ok

The 70% limit is judged per cut, as the LEF's cut values are read for
IHP SG13G2. Taken per square micron of cut area, the worst via would sit at
38.9% (VSS, Via1 to Via3), still under the limit. The maps of the drop at
1.25 times are ``doc/images/ir_rcw_part_vdd.png`` and
``doc/images/ir_rcw_part_vss.png``. The highest VSS drop lies in the channel
between the bank rows, at the gap between the bank columns. The highest VDD
drop is at a clock buffer of ``clk_core`` at (125.2, 19.4), in the
south-west corner of the stream band, with the channel close behind.

Top and whole
-------------

On the top's run T3 (82.7 mW at the workload with the four partitions,
103.3 mW at 1.25 times) the check passed after one fix: six TopVia2 arrays
per net had no matching via, because the solver puts an array's node on the
strap's centre line a few microns outside its cut box, and an array within
5 µm is now taken. The partitions' figures are those of P3.

.. list-table::
   :header-rows: 1

   * - Net
     - Top drop at 1.25 times
     - Whole chip at 1.25 times
     - Worst segment
   * - VDD
     - 3.641 mV (0.303%, share 1.5%)
     - 3.641 + 0.458 = 4.099 mV (0.34%, limit 2.0%)
     - Metal5 partition pin at (3218.7, 118.2), 30.1% of the limit
   * - VSS
     - 2.837 mV (0.236%)
     - 2.837 + 0.529 = 3.366 mV (0.28%)
     - Metal5 partition pin at (1068.7, 143.2), 21.7% of the limit

The maps are ``doc/images/ir_rcw_top_vdd.png`` and
``doc/images/ir_rcw_top_vss.png``, with the taps of the top's configuration
marked. They show values only where the top's cells and the partitions'
pins are, so the partitions are mostly grey.

Partition fed at the TopVia1 landings
-------------------------------------

In the top, a partition's supply enters its Metal5 pins only where a
TopMetal1 strap of the same net crosses a pin and joins it by a TopVia1
array. P3 fed each rail over the whole length of its pins, so no current
ran along them. ``scripts/partition_sources.py`` computes the landings from
the top's grid settings (10 µm straps at a 100 µm pitch, the first, a VSS
strap, centred 25 µm from the core's west edge, which lies 40 µm inside the
die), the partition placements of the top's floorplan DEF and the Metal5
pins of the partition's LEF. ``make part-sources`` writes those of
``u_part0`` as the partition's ``[power]`` sources to
``signoff/rcw_part.sources.toml``.

Landings
~~~~~~~~

``make part-sources-check`` compares the computed landings of all four
instances with the TopVia1 arrays of the top's routed DEF, and the sources
file with the landings of ``u_part0``. On the DEF of T3 each instance has
588 landings per rail, 21 straps over 28 pins, and all 4,704 agree::

  u_part0 at (40.32, 1814.4) N: landings VDD 588, VSS 588; against u_part0: VDD the same points; VSS the same points
  u_part1 at (2176.8, 1814.4) N: landings VDD 588, VSS 588; against u_part0: VDD the same 588 points shifted by (-36.480, +0.000) um; VSS the same 588 points shifted by (+63.520, +0.000) um
  u_part2 at (40.32, 102.06) FS: landings VDD 588, VSS 588; against u_part0: VDD the same points; VSS the same points
  u_part3 at (2176.8, 102.06) FS: landings VDD 588, VSS 588; against u_part0: VDD the same 588 points shifted by (-36.480, +0.000) um; VSS the same 588 points shifted by (+63.520, +0.000) um
    u_part3 VSS: 588 routed, 588 computed, 0 computed only, 0 routed only ok
    signoff/rcw_part.sources.toml VSS: 588 sources, equal to the landings
  SOURCES PASS

The mirrored instances land on the same partition points as the R0
instances north of them. The straps run north to south and mirroring about
the x axis leaves x alone, so each strap crosses the same pins at the same
partition x. The two columns do not. The eastern one starts 2136.48 µm
east of the western one, which is no whole number of 100 µm pitches, so
each landing of ``u_part1`` and ``u_part3`` lies 36.48 µm west of one of
``u_part0`` (the VSS landings pair up at +63.52 µm, the same offset taken
modulo the pitch). A configuration holds one set of sources, and the file
holds the western column's.

With the straps moved by 2 µm (``make part-sources-bad``) every landing of
every instance differs from the routed DEF, and a sources file written from
them is rejected::

  FAIL u_part0 VDD: the computed landings differ from the routed TopVia1 arrays, for example at (117.32, 1859.46) um
  FAIL .../shifted.sources.toml VSS: 588 sources, of which 588 are no landing of u_part0 and 588 landings are missing; regenerate it

Run I1
~~~~~~

I1 ran the ``grid``, ``power`` and ``ir`` checks of the partition on the P3
layout (``build/rcw_part/final.def``, the same file by its hash), with a
copy of ``signoff/rcw_part.toml`` that also includes the sources file. Its
output folder is ``/var/cache/rcw/h2/signoff/rcw_part``. The workload gave
P3's 15.65 mW, and the drop stayed at the same cells::

  PASS  ir           2 of 2 items passed, 248 s
          note: static, with ideal supplies: VDD at the 588 points of power.sources; VSS at the 588 points of power.sources
  drop/VDD 0.034417 % (at most 0.4), 0.413 mV at clkbuf_5_0__f_clk_core (125.237, 19.352)
  drop/VSS 0.036667 % (at most 0.4), 0.44 mV at rebuffer1224 (995.485, 929.667)

The power check ran on I1 and T3 with ``make power-check
POWER_RUNS=/var/cache/rcw/h2/signoff POWER_TOP_RUNS=build/signoff
POWER_PART_CONFIG=/var/cache/rcw/h2/rcw_part.toml`` and passed. It now
compares each run's note on how a rail was fed with the sources of the
configuration it is given, and draws a current density map beside each drop
map. The table compares P3 and I1, both judged by this version of the
script, at 1.25 times the workload. Current density is in percent of the
LEF limit, per cut for the vias, and Via1 to Via3 carry the same current.

.. list-table::
   :header-rows: 1

   * - Item
     - VDD fed over the pins (P3)
     - VDD fed at the landings (I1)
     - VSS fed over the pins (P3)
     - VSS fed at the landings (I1)
   * - IR drop
     - 0.458 mV (0.038%)
     - 0.516 mV (0.043%)
     - 0.529 mV (0.044%)
     - 0.550 mV (0.046%)
   * - Metal1
     - 7.86%
     - 8.07%
     - 7.82%
     - 7.86%
   * - Via1 to Via3
     - 1.22%
     - 1.23%
     - 1.41%
     - 1.46%
   * - Metal4
     - 2.21%
     - 2.23%
     - 1.98%
     - 2.03%
   * - Via4
     - 0.92%
     - 0.86%
     - 0.86%
     - 0.86%
   * - Metal5
     - 0.00%
     - 1.47%
     - 0.00%
     - 1.85%

::

  VDD Metal5      1.47% of 2 mA/um, 0.1179 mA at wire (173.58, 45.06) to (177.78, 45.06), 4.00 um wide ok
  VSS Metal5      1.85% of 2 mA/um, 0.1476 mA at wire (1320.18, 970.06) to (1324.38, 970.06), 4.00 um wide ok

The drop rose by 0.047 mV on VDD and 0.017 mV on VSS at the workload
(0.058 mV and 0.021 mV at 1.25 times), close to the 0.03 mV that the
physical design derived for the pins between landings. The worst Metal5
segments lie at a landing, where the current from both sides of a pin meets
(for VSS in the channel between the bank rows). With T3 the whole chip passes:

.. list-table::
   :header-rows: 1

   * - Net
     - Top (T3)
     - Partition (I1)
     - Whole chip at 1.25 times
   * - VDD
     - 3.641 mV
     - 0.516 mV
     - 4.157 mV (0.346%, limit 2.0%)
   * - VSS
     - 2.837 mV
     - 0.550 mV
     - 3.388 mV (0.282%)

The maps of I1 are ``doc/images/ir_part_vdd.png``,
``doc/images/ir_part_vss.png``, ``doc/images/ir_part_vdd_current.png`` and
``doc/images/ir_part_vss_current.png``, with the 588 landing sources of each
rail marked as small squares. Those of T3 were ``doc/images/ir_top_vdd.png``,
``doc/images/ir_top_vss.png``, ``doc/images/ir_top_vdd_current.png`` and
``doc/images/ir_top_vss_current.png``, with the five taps of each rail
marked; these files now hold the maps of R2 (below). The current density maps show the worst segment or via in each bin,
over all layers. In the partition Metal1 leads, and at the top the Metal5
pins of the partitions below the two south taps.

Runs E1 and R1
~~~~~~~~~~~~~~

E1 fed the partition at the landings of the eastern column instead:
``scripts/partition_sources.py --instance u_part1`` wrote the 588 points of
each rail as ``u_part1`` and ``u_part3`` see them, and the ``grid``,
``power`` and ``ir`` checks ran on the final partition layout (the DEF of
R1) with a copy of ``signoff/rcw_part.toml`` that includes that file instead
of the committed one. Both were kept outside the repository. The power
check on it (``make power-check-part`` with ``POWER_RUNS``,
``POWER_PART_CONFIG`` and ``POWER_MAPS`` pointing there) passed. At 1.25
times the workload, against the western column of R1:

.. list-table::
   :header-rows: 1

   * - Item
     - Western landings (R1)
     - Eastern landings (E1)
   * - VDD drop
     - 0.516 mV
     - 0.498 mV
   * - VSS drop
     - 0.550 mV
     - 0.560 mV
   * - Metal5, VDD and VSS
     - 1.47%, 1.85%
     - 1.89%, 1.41%
   * - current per landing, most
     - 0.211 mA (VDD)
     - 0.213 mA (VDD)

The whole chip at 1.25 times, with the top of R1 and the worse column of
each rail: VDD 3.506 + 0.516 = 4.022 mV (0.335%), VSS 2.916 + 0.560 =
3.476 mV (0.290%), against 2.0%.

In R1 the power check also gives the current of each of the top's taps,
the sum over the segments and vias that leave the tap's box on TopMetal2,
and fails when a rail's taps do not add up to the run's power over the
supply within 1%. A case whose two taps carry 6 mA of a rail's 10 mA
(``make power-check-bad``, also in CI) fails as it must::

  FAIL taps VDD: the taps carry 6.00 mA, but the run's 12.00 mW at 1.2 V is 10.00 mA

The taps' currents of R1 are in the Integration document, section Supply.

Release run R2
~~~~~~~~~~~~~~

R2 (a clean clone of commit ``ff04f6b``, layouts T10 and P3) ran the check
after its whole sign-off runs. The partition is P3's, and its figures are
those above. The top, with its 34 moved port buffers, diodes and ECO cells,
drew 82.71 mW at the workload (68.93 mA a rail) and dropped 3.405 mV (VDD)
and 2.888 mV (VSS) at 1.25 times. The whole chip at 1.25 times: VDD
3.405 + 0.516 = 3.921 mV (0.327%), VSS 2.888 + 0.550 = 3.438 mV (0.286%),
or 3.448 mV with E1's eastern landings, against 2.0%. The worst current
density is again a Metal5 pin of a partition as the top sees it, 30.08% of
the limit (VDD) and 21.69% (VSS). ``POWER PASS``. The top's maps of R2 are
``doc/images/ir_top_vdd.png``, ``doc/images/ir_top_vss.png``,
``doc/images/ir_top_vdd_current.png`` and
``doc/images/ir_top_vss_current.png``; the partition's maps are unchanged.
The taps' currents of R2 are in the Integration document, section Supply.

Release run R3
~~~~~~~~~~~~~~

R3 (a clean clone of ``d51f6f948851dc901055da7108486e2259986047``, layouts
T35 and T33's partition) ran the check after its whole sign-off runs. The
partition drew 16.02 mW at the workload (20.02 mW at 1.25 times) and
dropped 0.526 mV (VDD) and 0.630 mV (VSS) at 1.25 times; its worst current
density is 9.18% of the limit (VSS Metal1). The top with its partitions
drew 83.94 mW (69.95 mA a rail) and dropped 3.300 mV (VDD) and 2.862 mV
(VSS) at 1.25 times. The whole chip at 1.25 times: VDD 3.300 + 0.526 =
3.826 mV (0.319%), VSS 2.862 + 0.630 = 3.492 mV (0.291%), against 2.0%. The
worst current density is a Metal5 pin of a partition as the top sees it,
30.59% of the limit (VDD) and 22.03% (VSS). ``POWER PASS``. The maps of R3
replace those named above: ``doc/images/ir_part_vdd.png``,
``doc/images/ir_part_vss.png``, ``doc/images/ir_part_vdd_current.png``,
``doc/images/ir_part_vss_current.png`` and the four ``ir_top`` maps. The
taps' currents of R3 are in the Integration document, section Supply.

Not checked
-----------

- E1 ran on a configuration outside the repository; the committed
  configuration feeds the western column's landings.
- The top's analysis draws each partition's load at one node on each of its
  Metal5 pins, on the partition's centre line (x = 3229.92 µm for
  ``u_part3``), so the top's Metal5 figures (30.6% and 22.0% in R3) are that
  model's. The current that the cells draw along the pins is I1's.
- Cell pin connections are judged at the narrower side of the cell's pin
  shape, and a via array's current is assumed to split evenly between its
  cuts.
- Current density is judged as an average (DC) limit only. No peak or RMS
  limit is applied, and the typical corner's power is used as the run gives
  it.
