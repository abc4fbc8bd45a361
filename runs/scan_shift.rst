Scan shift simulation
=====================

The scan shift bench (``sim/scan/rcw_scan_tb.sv``, make targets
``sim-scan-part``, ``sim-scan-top`` and ``sim-scan-bad``) was run on the final
routed netlists, first on ``rcw_part`` alone and then on ``rcw_top`` with the
partition's netlist in its four instances. The cells were the kit's Verilog
models without timing, and the SRAMs the kit's functional model.

Before the simulation, a script traces every chain through the netlist's
scan connections, from ``test_scan_in`` through buffers, delay cells and each
flop's SCD and Q, to ``test_scan_out``, and follows the clock pin of every
flop back to its port. Its counts agree with the lines of the stitch log of
both levels. The bench then holds the shift mode (``test_mode`` and
``test_scan_en`` high, ``test_mbist`` low, both resets high), clocks
``clk_core`` and ``clk_cfg`` together at 40 ns and shifts a random pattern
through every chain for the longest chain plus 64 cycles. The length of each
chain is measured as the first delay at which its scan output reproduces its
scan input, and must equal the traced count, with no unknown bit after it.
At the top, ``clk_core`` alone and then ``clk_cfg`` alone shift their own
chains once more, which shows that no chain holds a flop on the other clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Result
   * - partition bit 0
     - ``clk_core``
     - 315
     - PASS
   * - partition bits 1 to 15
     - ``clk_core``
     - 314
     - PASS
   * - top bits 0 to 63 (through ``u_part0`` to ``u_part3``)
     - ``clk_core``
     - 315 on bits 0, 16, 32 and 48, 314 on the rest
     - PASS
   * - top bits 64 to 94
     - ``clk_core``
     - 280 on bits 70, 74, 78, 82, 86, 90 and 94, 281 on the rest
     - PASS
   * - top bit 95
     - ``clk_cfg``
     - 81
     - PASS

No chain comes near the limit of 500 flops, and no chain inverts its data.

::

  SCAN PASS: 16 chains of 314 to 315 flops shift exactly
  SCAN PASS: 96 chains of 81 to 315 flops shift exactly

In the release run R1 (``make signoff`` in a clean clone of commit
``4577399``, ``make sim-scan`` on the final netlists of that clone, which
equal those of T4d and P3) both levels passed again with the same chain
lengths.

In the release run R2 (a clean clone of commit ``ff04f6b``, final netlists
equal to those of T10 and P3) both levels passed again, 379 shift cycles a
level, with the same chain lengths: at the top 60 chains of 314 flops and 4
of 315 through the partitions, 24 of 281 and 7 of 280 (bits 70, 74, ..., 94)
of the top's own registers, and one of 81 on ``clk_cfg``.

In the release run R3 (a clean clone of
``d51f6f948851dc901055da7108486e2259986047``, final netlists equal to those
of T35 and T33's partition) both levels passed again, 379 shift cycles a
level, with the same chain lengths. The partition's chains now take each
clock branch's flops in clusters; their lengths are set by the cuts by
location and stayed 314 and 315 flops.

Bad inputs
----------

Each of these runs failed, as it must. The first is the ``sim-scan-bad``
target. The others were run by hand with the same files.

.. list-table::
   :header-rows: 1

   * - Input
     - Report
   * - partition, one scan-in bit of chain 5 flipped (``+scan_flip=5``)
     - chain 5 reproduces its input at no delay, first difference at cycle 347
   * - partition, chain 5 expected one flop shorter (``+scan_short=5``)
     - chain 5 is 314 flops long, the netlist has 313
   * - top, one scan-in bit of chain 95 flipped
     - chain 95 reproduces its input at no delay, first difference at cycle 347
   * - top, chain 64 expected one flop shorter
     - chain 64 is 281 flops long, the netlist has 280
   * - top, chain 95 declared on ``clk_core``
     - with ``clk_core`` alone, chain 95 differs from cycle 81
   * - partition netlist with one SCD reconnected past a flop of chain 9
     - the trace stops at a net with two scan inputs, and the bench with the
       good chain table measures 313 flops against 314

Not run
-------

The shift ran without timing (no SDF), so it proves the connections and the
clock of every chain, not hold on the scan paths, which is left to the static
timing of the shift mode. No capture cycle was simulated, and no ATPG pattern
was applied.
