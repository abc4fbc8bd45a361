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
     - +0.287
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
