First pass of the back end
==========================

The runs below took both levels from the placed databases of the trial
netlist to routed layouts, GDS and whole sign-off runs. The run names are
those of the table of runs.

Placement (L1)
--------------

The first placement, with ideal clocks, scan flops, clock gates, 5% derates
and 0.3 ns of setup uncertainty, met the period at both levels: the
partition with +1.00 ns, the top (still at 128 bins) with +0.48 ns. The
partition's worst path was the bank's read, from ``A_DOUT`` to the capture
register, where the macro's clock-to-output alone takes 7.65 ns. The top's
worst functional path ran through the write address's running sum
(+0.90 ns). Hold was left to the clock tree stage.

Congestion between the bank columns (L2)
----------------------------------------

Global routing of the partition overflowed in the gap between the two bank
columns, where the channel's nets turn south to the stream logic. Widening
the gap from 20 µm to 40 µm made it worse, because more nets chose it. The
cause was the lower layers: the reserve on Metal2 and Metal3 (0.65 and 0.5)
applied everywhere, including over the banks, where no logic needs it. The
reserve is now applied only where the placer puts cells, 0.15 elsewhere,
and the gap is 50 µm.

.. list-table::
   :header-rows: 1

   * - Gap
     - Layer reserve
     - Overflow (tracks)
   * - 20 µm
     - everywhere
     - 1,371
   * - 40 µm
     - everywhere
     - 2,749
   * - 50 µm
     - over logic only
     - 946

Detailed routing of the partition is clean. The remaining global overflow
counts tracks over the adjusted capacity, not over the real tracks.

Top global route (L3)
---------------------

The top's first global route stopped::

  [ERROR GRT-0116] Global routing finished with congestion.

with about 77,000 tracks of overflow. The picture and the congestion report
showed 650 cells placed in the 30 µm channels between the partitions, and
the spine's Metal5 straps at 4 µm every 25 µm taking the spine's horizontal
tracks. Soft placement blockages now cover the top outside the spine, and
the spine's straps follow the plan, 2.0 µm at 37.8 µm. The route then
finished with about 1,600 tracks over the adjusted capacity and at most 4
edges short of real tracks, and detailed routing was clean.

The top's clock tree (L4)
-------------------------

The first tree clocked the top's registers at a mean of 2.5 ns, while the
partitions' registers sit at about 4.1 to 4.4 ns behind their pins. The
port constraints and the hold of every net between the levels assume the
plan's 4.3 ns. A chain of clock buffers at the ``clk_core`` pin of the top's
own tree now brings its registers to a mean of 4.30 ns, about 0.34 ns of
skew across the hierarchy. The flat timing check measured 4.856 ns of
insertion and 0.522 ns of skew on the same layouts (X1).

Sign-off (P1, T1)
-----------------

The first whole runs found and the flow then fixed: 49 ports without a
buffer, 110 TopMetal2 spacing markers beside the wide supply wires (routing
blockages of 3 µm along them during routing), the mirrored partitions
misplaced in the top's GDS (a relative LEF path that was not found), seven
top pins over the 300 fF limit at the slow corner (repair now keeps a 20%
capacitance and 10% slew margin), the scan port of the ``clk_cfg`` chain
timed on ``clk_core``, and an unlisted crossing from ``access_rdata`` to
``cfg_rdata``. The partition's gate-level runs failed from random and
all-ones starts on assertions of the top's RTL at the first clock edge; the
reset pipelines were changed (see the reset check record).

In the last runs every check passed at both levels except ``record``, which
needs a run with ``--record``, and at the top ``levels``, which read the
partition's verdict of FAIL. That verdict came from a pending row for the
gate-level runs that no longer failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (partition)
     - T1 (top)
   * - setup slack, slow
     - +1.178 ns
     - +0.19 ns
   * - hold slack, fast
     - +0.085 ns
     - +0.080 ns
   * - router and deck markers
     - 0
     - 0
   * - static IR drop
     - 0.035% (0.424 mV)
     - see power_check.rst
   * - power at the workload
     - 15.6 mW
     - 82.4 mW
   * - clock insertion, skew
     - 1.40 ns, 0.156 ns
     - 
   * - mutants
     - 26 of 30, 15 of 20
     - 

The top's deck ran without the kit's extra rules (``extra_rules = false``),
which a release also leaves out; they take over an hour on this die.
