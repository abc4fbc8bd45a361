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

Not checked
-----------

- The partition's run feeds each rail over the full length of its Metal5
  pins, so Metal5 carries no current there. The drop and the current along
  those pins between the top's TopVia1 landings are seen by neither level.
- Cell pin connections are judged at the narrower side of the cell's pin
  shape, and a via array's current is assumed to split evenly between its
  cuts.
- Current density is judged as an average (DC) limit only. No peak or RMS
  limit is applied, and the typical corner's power is used as the run gives
  it.
