Flat timing against the levels' sign-off
========================================

The flat-timing check times both levels together, the partitions under
their instance names with their own netlist and parasitics, in the placer's
timer. Its figures had drifted from the sign-off of each level: the top
read +2.9 ps of setup flat against +52.4 ps in its sign-off, and the
partition alone read -26.7 ps in bist at SS where its sign-off reads
+40.5 ps at worst. We traced both gaps, changed the check where it differed
from the sign-off's analysis, and added a run that measures the partition's
timing views against flat timing at the partition pins.

Every run below is in ``build/h_flat`` at commit ``012b3f9``, with the
scripts of this record in the working tree. The netlists, the flow's SPEF
and the partition's views were copied to ``build/h_flat/inputs`` first
(checksums in ``md5.txt``, equal to ``build/srs_partition`` and
``build/hillock_srs`` at the time). Sign-off figures are from the runs
``so_partition`` and ``so_top2``. The timer settings that the check now
reads were given from ``build/h_flat/timer.tcl``. All slack is in ps.

BIST paths in the partition
---------------------------

The partition's worst bist path at SS, ``u_port1.tail[7][1]`` to
``u_port1.stage_word[10]``, read -26.7 ps, and the same path read +42.3 ps
in func, with the same cells, loads and input slews. Only the bist case
analysis of ``u_march.busy*/QN`` separates the two modes. The cell delays
differed, and the delay calculation named an extra term:

.. code-block:: text

   OA332x1 _27697_ C1 ^ -> Y ^   func: 61.75   bist: 77.25
     Inputs that switch together: delay 15.14, slew 3.41      (bist)
     Inputs that switch together: delay 0.41, slew 0.00       (func)

By default the placer's timer counts the inputs of a gate that carry one
signal as switching together, and adds a delay for it. With the BIST select
held, it found such inputs on most gates of this path, 7 to 19 ps a gate.
The sign-off's timer (OpenSTA in OpenROAD) times a gate's inputs one at a
time, so the path is not real. With that term off, the placer's timer read
+52.5 ps on the path in both modes, and OpenROAD read +52.6 ps on the same
netlist, SPEF and constraints. The check now reads a settings file kept with
the tool files, which turns the term off, and fails if the file is missing.

The remaining gap to sign-off is the extraction. The flow's SPEF comes from
the placer's extractor, which gives 8% more total capacitance than
sign-off's (46.4 pF against 42.9 pF over the partition's 31,337 nets). Read
with sign-off's SPEF, flat timing of the partition lands on its sign-off.

.. list-table::
   :header-rows: 1

   * - partition alone, worst of all modes
     - setup
     - hold
   * - check before (switching term on, flow SPEF), ``exp/baseline_part``
     - -26.7 (bist SS)
     - +9.9 (FF)
   * - check now (flow SPEF), ``srs_partition/flat_timing``
     - +28.9 (func and bist SS)
     - +9.9 (FF)
   * - check now with sign-off's SPEF, ``so_spef/srs_partition``
     - +40.3
     - +10.1
   * - sign-off, ``so_partition``
     - +40.5
     - +11.1

The worst flat endpoint at SS, ``u_port2.stage_word[12]`` from
``u_port2.tail[18][2]``, is the sign-off's worst too (+40.5 ps there).

The partition check stays out of the own checks. It times the same netlist
in the same modes as the partition's sign-off, which is already flat at
that level, while the top's flat run covers every partition path in the
chip. Its worst path inside ``u_part0`` read +28.9 ps in the top's flat run
as well.

Worst flat path at the top
--------------------------

The top's +2.9 ps was no path inside a level. It was the output port
``deq_rsp_word0[16]`` from ``u_egress.g_response[0].word_q[16]``, whose
budget counts from the clock at a reference register. Three things moved
it.

* Reference register. The constraints pick the register nearest the mean
  clock arrival. Flat, every register of the partitions counted, and with
  the switching term on the clock-root muxes the choice fell on
  ``u_part2/enq_word_q[113]``. The top's sign-off, where each partition is
  a view, takes the top's own registers. The check now cuts the partitions'
  clock roots while the top's constraints are read, then joins them again.
* The switching term above, also on the clock-root muxes of the top.
* The timers read a port budget with a reference register differently. The
  placer's timer takes that register's clock as a capture clock, early for
  setup with the common-path credit. OpenSTA takes it on the data's side,
  late for setup with no credit. On this port that is 54 ps.

The last was measured on the top with the partitions' views and sign-off's
SPEF, so that nothing flat entered:

.. code-block:: text

   placer's timer   required 796.62, reference u_table.g_bank[4]...word[13]/CLK at 1534.82,
                    reconvergence credit 16.80, slack 26.78
   OpenROAD         required 851.30, reference u_table.g_out[0].word[23]/CLK at 1606.30,
                    reconvergence credit 0.00, slack 81.06 (worst of the top +52.40)

Flat timing with sign-off's SPEF read +26.8 ps on the port, as the placer's
timer reads the top alone, so flat timing adds nothing there. Paths across
the partition pins keep more than 131 ps.

.. list-table::
   :header-rows: 1

   * - top, func SS
     - setup
     - where
   * - check before, ``exp/baseline``
     - +2.9
     - ``deq_rsp_word0[16]``
   * - switching term off, reference over all registers, ``exp/joint_only``
     - +28.9
     - inside ``u_part0`` (the partition's own worst)
   * - check now, ``hillock_srs/flat_timing``
     - +23.1
     - ``deq_rsp_word0[16]``
   * - check now with sign-off's SPEF, ``so_spef/hillock_srs``
     - +26.8
     - ``deq_rsp_word0[16]``
   * - top's sign-off, ``so_top2``
     - +52.4 (+61.9 at the same port)
     - ``deq_rsp_word0[20]`` from ``rst_n``

The clock path that the top adds in front of a partition costs nothing
inside it. Launch and capture share it, and the common-path credit takes
back its derate: the partition's worst path read +28.9 ps alone and inside
the flat top.

Shift-mode outputs
------------------

Since the functional outputs were made timed ports in shift, the check
fails on hold at the AHB outputs, again against a reference register:

.. code-block:: text

   flat timing FAIL: hillock_srs (routed), hold -25.47 ps in shift SS; hold -28.45 ps in shift FF
   shift SS hold  u_bridge.hrdata[5] -> hrdata[5]   placer's timer -23.72, OpenROAD +24.65

Both figures are from the top with the views and sign-off's SPEF. OpenROAD
reads +20.0 ps at worst in shift at SS, so the top's sign-off would pass.
The check as it was read -53.8 ps there. Whether the
budget should count from the early or the late clock at the reference is
a question for the specification, since the two timers differ by about
50 ps on every such port.

Error of the partition's views
------------------------------

``make -f scripts/checks.mk view-error-partition`` times the top in func
at SS and FF twice: flat, and with each partition as its view. It compares
the slack at each partition pin, an input at the partition's side and an
output at its loads in the top. A positive error means the view reads more
slack than the flat netlist. The check fails above 5 ps, the least hold
slack of the top's sign-off, and on any pin that is timed flat but not
through the view.

.. list-table::
   :header-rows: 1

   * - corner
     - arc class
     - pins
     - most optimistic
     - most pessimistic
     - mean
   * - SS
     - input setup
     - 716
     - +0.1
     - -1.2
     - 0.0
   * - SS
     - input hold
     - 680
     - +1.2
     - -0.1
     - -0.1
   * - SS
     - clock to output, late
     - 596
     - 0.0
     - -1.0
     - -0.3
   * - SS
     - clock to output, early
     - 596
     - +0.7
     - -0.3
     - 0.0
   * - FF
     - input setup
     - 716
     - +0.1
     - -1.0
     - 0.0
   * - FF
     - input hold
     - 680
     - +1.0
     - -0.1
     - 0.0
   * - FF
     - clock to output, late
     - 596
     - 0.0
     - -0.5
     - -0.1
   * - FF
     - clock to output, early
     - 596
     - +0.4
     - -0.2
     - 0.0

The largest optimism is 1.2 ps of hold at ``enq_word[48]``. The views are
not optimistic beyond the tolerance, and the run joins the own checks.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flat timing, partition
     - ``tests/cases/flat_timing_margins.sdc``
     - setup -336.1 ps, hold -105.5 ps
   * - flat timing
     - no timer settings file
     - ``missing tools/own_checks/timer.tcl``
   * - view error
     - the TT view in place of the SS view
     - input setup +36.9 ps, hold +31.5 ps, clock to output +136.6 ps optimistic

The sign-off's timer, release 2.0
--------------------------------

On release 2.0's routed top the flat check read +10.7 ps of setup, on
``u_egress.deq_backlog[15]`` to its pin, a path that the top's sign-off
reads at +75.8 ps. The difference is not the flat netlist. Timed at the top
level with the sign-off's parasitics and the partitions' views, the
placer's timer reads the path at +14.9 ps too. Both timers take the same
reference register from ``at_mean_arrival``, but for an output budget the
placer's timer counts from that register's early arrival and gives
reconvergence credit for the tree that it shares with the launching
register, while the sign-off's timer (OpenSTA in OpenROAD) counts from the
late arrival with no credit. Port paths then differ in both directions:

.. list-table::
   :header-rows: 1

   * - worst path at SS, top level, sign-off's parasitics
     - placer's timer
     - sign-off
   * - east output, ``word_q[22]`` to ``deq_rsp_word0[22]``
     - +11.9
     - +72.9
   * - east input, ``deq_req_port0[1]``
     - +11.2
     - +16.3
   * - west input, ``ing_valid[1]`` to the ingress gate's enable
     - +48.7
     - +53.9
   * - ``rst_n`` to ``deq_rsp_word1[54]``
     - +24.1
     - +24.1

The check now runs in OpenSTA (the bare timer of the sign-off's sessions,
version 3.1.0), its six mode-corner sessions side by side with one thread
each. OpenROAD's own session read the flat netlists under ``link_design
-hier`` far slower (one session was still running after 12 minutes) and
was left. On the databases of the clean run at da78658 (run ``flat-sta``,
in a checkout of fc82e70 whose build holds copies of that run's results):

.. list-table::
   :header-rows: 1

   * - figure
     - placer's timer
     - OpenSTA
   * - worst setup
     - +10.7 (``deq_backlog[15]``, func SS)
     - +17.2 (``deq_req_port0[1]``, func SS)
   * - worst hold
     - +12.8 (func SS)
     - +14.7 (func FF)
   * - across the partition pins, setup and hold
     - +109.8 and +17.7
     - +116.5 and +17.1
   * - shift hold across the partition pins
     - +26.7
     - +26.2
   * - time
     - 55 s
     - 392 s

The worst setup is now the path that limits the top's sign-off, read
0.9 ps apart (the flow's extraction against the sign-off's). With the
margins of ``tests/cases/flat_timing_margins.sdc`` the check failed (setup
-347.8 ps, hold -127.0 ps, func SS). The bare timer gives an unconnected
pin the net ``NULL``, which the count of dangling drivers now takes as no
net (1,486 in both timers).

Not checked
-----------

* The view error is measured in the placer's timer only, in func. Shift
  and bist were not compared, nor the views in OpenROAD. Its port paths
  are not among the pins it compares.
* The sign-off's Liberty copies differ from the kit's in the clock gates
  alone (no condition on the clock arcs). Read in place of the kit's, they
  changed no slack of the partition in bist at SS. The top was not tried.
* The top's SPEF of sign-off leaves 5 drivers without parasitics in the
  flat run, which were not traced.
* The flow's timing views were written with the switching term on. The
  error table shows no effect at the pins.
