First testbench runs
====================

The twelve runs of the testbench were first built against the RTL as it
stood after integration. Every run failed at the first frame completion.

::

  swap +seed=3: last beat accepted at edge 5265, request waiting
  dop_req_ready low at 5266, request taken at 5267 (expected 5266)

The Interface document lets a request in the cycle after a frame's last beat
is accepted. ``dop_req_ready`` is a register, and it was loaded from the
buffer state, which itself changes at that edge, so it rose one cycle late.
It is now loaded from the buffer state's next value.

With that fixed, a request taken in that cycle read the width of the wrong
bin in 8 of the 12 runs. The request's lookup fell in the cycle in which
the writer looked up the width of the frame's last block in the same
buffer, and each buffer had one read mux that followed the writer while it
was busy. The writer and the reader now have a mux each.

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - 12 bench runs
     - 0 pass
     - 12 pass
   * - ``out_cycles_per_bin_chirp``
     - 2.0000
     - 2.0000
   * - ``in_cycles_per_beat``
     - 2.0000
     - 2.0000
   * - ``ct_latency_cycles``
     - 12
     - 12

The sign-off bench check then passed (16 of 16 items, 28 s), and so did
coverage (99.7% of lines, 97.6% of branches) and the mutant bars (28 of 30
caught over all modules, 17 of 20 in control logic).
