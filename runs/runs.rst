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
