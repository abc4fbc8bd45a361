Four-state reset check
======================

The project's four-state simulation holds both resets for their minimum of
80 ns from time zero and then checks every control output for unknown
values over 400 cycles with register accesses and FFT beats. Its first run
on the RTL failed.

::

  XCHECK FAIL: dop_last unknown at 392 clk_core edges after reset

``dop_last`` was loaded only through the gated clock of the output
register, and had no reset, so it stayed unknown until the first output
beat. It was given its own asynchronous reset. The same failure showed on
the synthesized and placed netlists, which were made from the same RTL.

.. list-table::
   :header-rows: 1

   * - Design
     - Before
     - After
   * - RTL
     - FAIL (392 unknown cycles)
     - PASS
   * - bad input (core reset never asserted)
     - fails as it must
     - fails as it must

The MBIST simulation passed on the RTL and on both netlists, 10,266 cycles
from reset to ``test_mbist_done``, and reported bank 9 alone when one bit of
that bank was held stuck.

In the release run R1 (a clean clone of commit ``4577399``) the four-state
check and the MBIST run passed on the final netlists of both levels,
10,266 cycles to ``test_mbist_done``, and both fault runs raised
``test_mbist_fail``: bit 37 of word 517 of bank 9 held at 0 (MBIST
register 0x00030200) and bit 12 of the same word of bank 6 held at 1
(0x00030040), each reporting its bank alone.

The release run R2 (a clean clone of commit ``ff04f6b``, layouts T10 and
P3) repeated both on its final netlists with the same results: the
four-state check passed, MBIST ended after 10,266 cycles without a fail,
and the two fault runs raised ``test_mbist_fail`` with MBIST register
0x00030200 (bank 9, bit held at 0) and 0x00030040 (bank 6, bit held at 1).

The release run R3 (a clean clone of
``d51f6f948851dc901055da7108486e2259986047``, layouts T35 and T33's
partition) repeated both on its final netlists with the same results: the
four-state check passed, MBIST ended after 10,266 cycles without a fail,
and the two fault runs raised ``test_mbist_fail`` with MBIST register
0x00030200 (bank 9, bit held at 0) and 0x00030040 (bank 6, bit held at 1).
