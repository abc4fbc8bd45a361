Trial synthesis and the choice of NUM_BINS
==========================================

The first synthesis of each level ran on the complete RTL against the slow
corner (1.08 V, 125 C) at 9.708 ns, with the technology LEF for wire
estimates. The partition was synthesized alone, and the top with the
partition as a black box, at three values of ``NUM_BINS``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``NUM_BINS``
     - Cells
     - Registers
     - Estimate
   * - ``rcw_part``
     - any
     - 15,838
     - 5,022
     - 17,000
   * - ``rcw_top``
     - 128
     - 22,689
     - 11,178
     - 14,000
   * - ``rcw_top``
     - 96
     - 20,807
     -
     - 14,000
   * - ``rcw_top``
     - 64
     - 17,187
     - 8,766
     - 14,000

The top cannot reach its estimate at any accepted value. About 5,900 of its
registers do not depend on ``NUM_BINS``: the input register and two write
stages (1,536), the response spine register (512), six response buffer
entries of 512 bits (3,072), the merge register (512) and the output
register (256). The width and offset tables scale with ``NUM_BINS`` at 42
bits a bin. ``NUM_BINS`` was set to 64, which comes nearest, and the RTL's
default was changed to it. The partition is 7% under its estimate; its
write FIFO of 40 words of 77 bits is about 3,100 of its registers.

A later synthesis of the flow (same RTL, register names kept) gave 15,989
cells for the partition and 17,774 for the top at 64 bins.
