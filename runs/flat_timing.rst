Flat timing across the hierarchy
================================

The sign-off command times the top with the partition's Liberty views, so it
sees neither the paths inside the partitions nor the clock tree from the
``clk_core`` port down to the partitions' registers. ``make flat-timing``
links the top's final netlist with the partition's netlist for all four
instances, reads the top's SPEF and the partition's SPEF once per instance,
and times each mode at the slow corner (1.08 V, 125 C, max RC), the
typical corner (1.20 V, 25 C, nominal RC, since the release run R2) and the
fast corner (1.32 V, -40 C, min RC) with propagated clocks and 5% derates. Each
mode and corner runs in a session of its own, so that the reference pins of
the port delays are picked on that corner's tree.

Since release 1.2 the session reads the flow platform's cell and memory
Liberty files, the ones that the flow and the sign-off command read (cell
library revision 0.1.3 of 13 June 2025), and its figures are the signed
ones. ``make flat-timing-kit`` runs the same sessions on the installed kit's
own copies (its ``libs.ref``, cell library revision 0.1.4 of 4 November
2025) as a cross-check. Up to release 1.1 the flat timing read only the
kit's copies; on the worst flat path of T9 that revision gave 3.6% more data
delay than the platform's. The record F2 gives release 1.1's layouts on the
platform's libraries.

The flow extracts one nominal SPEF per level. The corner's RC is made from
it by scaling every capacitance by 1.12 (max RC) or 0.88 (min RC), which is
the factor that the sign-off command applies on IHP. Resistance is left
nominal.

Measures
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - setup, hold
     - worst slack and total negative slack over every path of the flat design
     - no negative slack
   * - into, out
     - worst setup and hold slack of the paths that pass a partition pin, in
       and out of the partitions
     - no negative slack
   * - insertion
     - latest arrival of the rising ``clk_core`` edge, late derate included,
       at every flop clock pin and every ``A_CLK`` and ``A_BIST_CLK``
     - 5.1 ns
   * - skew
     - spread of that arrival over the same pins
     - 0.8 ns
   * - levels
     - the same spread over the partitions' pins and the top's registers
       that face the partitions
     - 0.8 ns
   * - unannotated
     - loaded nets without parasitics
     - none

The top's registers that face the partitions are the far ends of the paths
through the partition pins, 1,116 registers in functional mode. A driver
without loads has no wire and is not counted (one such inverter,
``rebuffer7476``, stands in the top's netlist). A missing input, a missing
instance or memory, or a clock pin that ``clk_core`` does not reach fails
the run, and so does a session that ends without its result.

Results
-------

The run used the final netlists and SPEF files of 23 December 2026 (the
partition's of 06:17, the top's of 06:54), built from commit 1a438bf with
changes to the flow and constraints that were not yet committed. It passed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Into setup / hold
     - Out setup / hold
     - Insertion (ns)
     - Skew (ns)
     - Levels (ns)
   * - func
     - slow
     - 0.029
     - 0.147
     - 0.481 / 0.516
     - 0.496 / 0.822
     - 4.856
     - 0.522
     - 0.473
   * - func
     - fast
     - 3.081
     - 0.022
     - 3.761 / 0.115
     - 3.783 / 0.206
     - 2.030
     - 0.229
     - 0.213
   * - shift
     - slow
     - 1.845
     - 0.147
     - 3.164 / 0.516
     - 18.671 / 0.822
     - 4.856
     - 0.522
     - 0.473
   * - shift
     - fast
     - 6.875
     - 0.022
     - 7.232 / 0.115
     - 21.959 / 0.206
     - 2.030
     - 0.229
     - 0.213
   * - mbist
     - slow
     - 0.029
     - 0.147
     - 0.481 / 0.516
     - 0.496 / 0.822
     - 4.856
     - 0.522
     - 0.473
   * - mbist
     - fast
     - 3.081
     - 0.022
     - 3.761 / 0.115
     - 3.783 / 0.206
     - 2.030
     - 0.229
     - 0.213

Total negative slack was zero throughout. The worst setup path at the slow
corner ends at the output ``dop_req_ready``, and the worst hold path at the
fast corner runs from ``fft_data[17]`` to ``u_input_port.beat_data[17]``,
both within the top. The latest clock pin is a register of
``u_rsp_buffer`` in the top and the earliest is ``A_CLK`` of
``u_part0/u_sram0``, so the whole tree sits 0.24 ns inside the insertion
limit at the slow corner and the skew of the two levels together is 0.52 ns
against the planned 0.7 ns.

::

  func  slow setup   0.029 tns    0.000  hold   0.147 tns    0.000  into  0.481/ 0.516  out  0.496/ 0.822  insertion 4.856  skew 0.522  levels 0.473  unannotated 0 PASS
  FLAT PASS

``make flat-timing-bad`` runs the functional slow session twice with a bad
input, and both fail as they must:

::

  insertion 4.856 ns over 4.000 ns at u_rsp_buffer.g_entry[3].data[252]$_DFF_P_/CLK
  FLAT FAIL
  missing input build/rcw_part/missing.spef
  FLAT FAIL

Not checked
-----------

The typical corner was not run before F1. The corner RC rests on the scaled nominal
extraction, not on a fresh extraction per corner. The partition's views were
written at 05:32 and its layout was rebuilt at 06:17, so the top's tree was
balanced against the earlier partition, although the flat figures above
come from the rebuilt one. The same script was tried in plain OpenSTA for
the functional slow session and stopped with an error after it had found
the nets that cross a partition pin unannotated, so no second timer
confirms the figures.

Run X3
------

The check ran again on the layouts of the whole sign-off runs P3 and T3,
which were rebuilt from the committed scripts. It failed by 8 ps.

::

  func  fast setup   3.119 ...  hold  -0.008 ...  insertion 2.008  skew 0.203 ... FAIL
  Startpoint: fft_data[211] (input port clocked by clk_core)
  Endpoint: u_input_port.beat_data[211]$_DFF_P_
    1.891   data arrival time (input delay at the mean arrival 1.703, one delay cell)
    1.900   data required time (register clock at 1.969, hold 0.119)
   -0.008   slack (VIOLATED)

The input register's clock arrives 0.27 ns after the mean arrival of the
port registers, from which the input's minimum delay of 0 counts, and the
capacitance of the fast corner is taken at 0.88 of nominal. The sign-off
command's own timing of the top, with its extraction and the partitions'
views, passed hold on the same layout at +0.071 ns. The miss stands in
signoff/pending under ``flat_timing``. The fix is a larger hold margin on
the top's input ports in the flow, and a new whole run of the top.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Insertion
     - Skew
   * - func, mbist, slow
     - +0.148
     - +0.175
     - 4.834
     - 0.467
   * - func, mbist, fast
     - +3.119
     - -0.008
     - 2.008
     - 0.203
   * - shift, slow
     - +1.562
     - +0.175
     - 4.834
     - 0.467
   * - shift, fast
     - +6.769
     - -0.008
     - 2.008
     - 0.203

Release run R1
--------------

The check ran in the release run R1 (``make signoff`` in a clean clone of
commit ``4577399``), on the layouts whose DEFs are those of T4d and P3, with
the script as committed there: it takes the port delays from the top's own
registers that face each port class and prints the worst slack of every
class. It passed in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Into setup / hold
     - Out setup / hold
     - Insertion
     - Skew
   * - func, mbist, slow
     - +0.248
     - +0.232
     - 0.912 / 0.630
     - 0.699 / 0.514
     - 4.792
     - 0.512
   * - func, mbist, fast
     - +3.129
     - +0.072
     - 3.906 / 0.153
     - 3.826 / 0.163
     - 1.984
     - 0.216
   * - shift, slow
     - +1.501
     - +0.232
     - 4.304 / 0.630
     - 18.874 / 0.514
     - 4.792
     - 0.512
   * - shift, fast
     - +6.835
     - +0.072
     - 7.649 / 0.153
     - 22.001 / 0.163
     - 1.984
     - 0.216

Worst slack by port class in func, setup at the slow corner and hold at
the fast one (ns): ``fft_`` inputs +0.260 / +0.165, outputs +0.962 /
+0.915; ``dop_`` inputs +0.248 / +0.183, outputs +0.473 / +0.516; ``cfg_``
inputs +13.132 / +0.243, outputs +16.791 / +0.560; ``test_`` inputs
+22.070 / +0.389, outputs +20.524 / +0.869. The worst fast hold, +0.072 ns,
is a scan path in ``u_rsp_buffer``. The T4d row of the closure record gave
+0.287 ns setup from an earlier version of the script, whose reference
arrival for the port delays was not yet narrowed to the top's own
registers.

Release run R2 and the typical corner (F1)
------------------------------------------

R2 (a clean clone of commit ``ff04f6b``, layouts T10 and P3) ran the check
at the slow and fast corners. F1 ran the typical corner, added after that
commit, on the same netlists and SPEF files in the working tree. All
passed:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Into setup / hold
     - Out setup / hold
     - Insertion
     - Skew
   * - func, mbist, slow
     - +0.275
     - +0.232
     - 0.585 / 0.573
     - 1.104 / 0.518
     - 5.023
     - 0.514
   * - func, mbist, typical (F1)
     - +2.171
     - +0.136
     - 2.658 / 0.260
     - 2.921 / 0.289
     - 3.167
     - 0.333
   * - func, mbist, fast
     - +3.187
     - +0.072
     - 3.797 / 0.105
     - 3.939 / 0.160
     - 2.123
     - 0.208
   * - shift, slow
     - +1.371
     - +0.232
     - 3.790 / 0.573
     - 19.279 / 0.518
     - 5.023
     - 0.514
   * - shift, typical (F1)
     - +4.858
     - +0.136
     - 6.079 / 0.260
     - 21.096 / 0.289
     - 3.167
     - 0.333
   * - shift, fast
     - +6.430
     - +0.072
     - 7.337 / 0.105
     - 22.114 / 0.160
     - 2.123
     - 0.208

The worst setup at the slow corner is the output class ``dop_`` (+0.275 ns);
the ``fft_`` inputs, among them ``fft_sof``, whose path to
``u_read_sched.dop_req_ready`` failed by 6 ps in T9, now have at least
+0.308 ns after the ECO stage. The
insertion delay at the slow corner, 5.023 ns, leaves 0.077 ns to the
limit; the closure record says where the 0.23 ns over T4d comes from.

Release 1.1 on the platform's libraries (F2)
--------------------------------------------

F2 ran ``make flat-timing`` with the platform's libraries on release 1.1's
layouts, rebuilt at the start of release 1.2's work from release 1.1's flow
with only a database save added at the tree stage (the placed counts equal
R2's). These are release 1.1's figures on the libraries that the sign-off
command reads, for the comparison with release 1.2:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Into setup / hold
     - Out setup / hold
     - Insertion
     - Skew
   * - func, mbist, slow
     - +0.324
     - +0.260
     - 0.685 / 0.665
     - 1.159 / 0.572
     - 4.978
     - 0.498
   * - func, mbist, typical
     - +2.177
     - +0.157
     - 2.735 / 0.330
     - 2.984 / 0.328
     - 3.133
     - 0.320
   * - func, mbist, fast
     - +3.212
     - +0.090
     - 3.856 / 0.158
     - 3.975 / 0.189
     - 2.098
     - 0.199
   * - shift, slow, typical, fast
     - +1.475, +4.902, +6.462
     - as func
     - 
     - 
     - as func
     - as func

Against R2's figures on the kit's libraries, setup at the slow corner reads
0.049 ns better, hold at the fast corner 0.018 ns better and the insertion
0.045 ns shorter.

Release run R3 and the cross-check on the kit's libraries (F3)
--------------------------------------------------------------

R3 (a clean clone of ``d51f6f948851dc901055da7108486e2259986047``, layouts
T35 and T33's partition) ran the check with the platform's libraries, the
signed figures. All passed:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Into setup / hold
     - Out setup / hold
     - Insertion
     - Skew
   * - func, mbist, slow
     - +0.469
     - +0.197
     - 1.255 / 0.830
     - 0.988 / 0.393
     - 4.744
     - 0.305
   * - func, mbist, typical
     - +2.199
     - +0.110
     - 3.041 / 0.467
     - 2.864 / 0.237
     - 2.949
     - 0.193
   * - func, mbist, fast
     - +3.178
     - +0.074
     - 4.008 / 0.251
     - 3.910 / 0.140
     - 1.959
     - 0.121
   * - shift, slow, typical, fast
     - +0.877, +4.356, +6.276
     - as func
     - 
     - 
     - as func
     - as func

The worst setup at the slow corner is the input class ``fft_`` (+0.469 ns).

F3 ran ``make flat-timing-kit`` in R3's clone on the same netlists and SPEF
files, with the kit's cell library revision 0.1.4. It passed as well, but
with less setup: +0.230 ns at the slow corner (``fft_`` inputs +0.256 ns,
``dop_`` inputs +0.288 ns), hold +0.061 ns at the fast corner, insertion
4.786 ns and skew 0.316 ns. Its worst path (``func_slow.rpt`` of the run)
lies inside the top, from ``u_read_sched.entry[0][2]`` to
``u_reg_file.frames_released[15]``: 8.74 ns of data through a ripple of
two-input gates of the frame counter's increment, which the later revision
makes a few percent slower than the platform's, so that the path loses
about 0.24 ns between the two (release 1.1's worst path lost 0.049 ns, F2
against R2). The signed figures are those on the libraries that the
sign-off command reads.
