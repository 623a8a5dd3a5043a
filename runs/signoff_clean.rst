Clean sign-off runs of both levels
==================================

Each release stands on one run of ``make signoff`` from a fresh clone of
the repository, with an empty build folder and the flow's fixed thread
counts (4 for each layout session and for synthesis, ``-j 4`` for the
sign-off command, 3 for the own checks' layout sessions and one for each
of flat timing's six sessions), and on a ``signoff run
--release`` of each level on that run's layouts.

Release 2.0
-----------

The run was made at commit d02a403 with ``SIGNOFF_FLAGS=--record`` in
``/work/clean26``, build folder ``/var/cache/hillock-clean26``, and took
5,229 s, beside the phase evidence and a mutant check of the testbench on
the same machine. Its flow is that of the clean runs at cf69ec8 and
da78658, with the testbench's crossing timing mended
(``testbench_mend.rst``), and it rebuilt the same layouts: both
synthesized and both final netlists and the GDS are equal byte for byte to
those of cf69ec8, and the top's DEF is equal but for its date. Both levels
reach SIGNOFF PASS. Every timing, drop and area figure equals the run at
cf69ec8; the bench's figures and the power of its workload moved with the
testbench's new stimulus (enqueue and dequeue rates 1.989 against 1.993,
the top's power 205.08 against 205.22 mW, the partition's 30.52 against
30.55 mW), which ``--record`` wrote to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS srs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        (setup +38.9 ps, hold +15.0 ps)
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed (lines 99.213 %, branches 99.062 %)
   PASS  gatesim      24 of 24 items passed, 1773 s
   PASS  mutants      2 of 2 items passed, 3115 s (30 of 30, 20 of 20; 1 proved equivalent)
   PASS  faults       1 of 1 items passed (credit_stall_clear_wins caught by bench:run/test=long,credit_stall)
   PASS  clocks       30 of 30 items passed, 2272 s
   PASS  goals        4 of 4 items passed (rates 1.989 and 1.989, latency 7, die 80875 um2)
   SIGNOFF PASS hillock_srs: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat timing PASS: hillock_srs (routed), worst setup +17.2 ps (func SS, floor +25 ps MISSED),
     worst hold +14.7 ps (func FF, floor +10 ps met), across the partition pins 116.5 and 17.1 ps,
     shift hold across the partition pins 26.2 ps (FF, floor +20 ps met), 6 mode-corners, 747 s
   view error PASS: views at most +2.3 ps optimistic (tolerance 5.0 ps), 8 rows
   own checks: 7 of 7 targets passed
   4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - srs_partition
     - hillock_srs
     - floor of release 2.0
   * - setup, worst mode and corner
     - +38.9 ps
     - +16.3 ps (``deq_req_port0[1]`` to ``request_port_q[1]``)
     - +25 ps, missed at the top
   * - hold, worst mode and corner
     - +15.0 ps
     - +12.2 ps (a scan chain step in the table, FF)
     - +10 ps
   * - static drop, functional workload
     - 0.21%
     - 2.01%
     - 0.3%, 2.1%
   * - power, functional workload; leakage
     - 30.52 mW; 0.530 mW
     - 205.1 mW with the partitions; 1.108 mW
     - limits
   * - clock latency, port skew
     - 196.6 ps, 15.5 ps
     - 488.0 ps, 146.4 ps (registers and macros; the clock check passed)
     - \-

The clean run at 84e29f5
~~~~~~~~~~~~~~~~~~~~~~~~

On a new machine, ``make signoff`` (without ``--record``) ran again from a
fresh clone at commit 84e29f5, whose flow is that of d02a403 (later
commits change records only), in ``/work/clean27`` with build folder
``/var/cache/hillock-clean27``, and took 4,304 s with nothing beside it.
It rebuilt the same layouts: the second hand-off of release 2.0, written
from it, finds both GDS, both final netlists and both LEFs equal by hash
to the first's (``handoff.rst``). Every figure equals the run at d02a403:

.. code-block:: text

   SIGNOFF PASS srs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=30.52 period_ns=1 setup_slack_ns=0.038896 hold_slack_ns=0.014972 ...
   SIGNOFF PASS hillock_srs: 31 passed; not applicable: frozen, antenna, rebuilt
   figures: bench_enqueue_rate=1.989 bench_dequeue_rate=1.989 bench_dequeue_latency=7 ... power_mw=205.08
     period_ns=1 setup_slack_ns=0.016312 hold_slack_ns=0.012165 ...
   flat timing PASS: hillock_srs (routed), worst setup +17.2 ps (func SS, floor +25 ps MISSED),
     worst hold +14.7 ps (func FF, floor +10 ps met), across the partition pins 116.5 and 17.1 ps,
     shift hold across the partition pins 26.2 ps (FF, floor +20 ps met), 6 mode-corners, 456 s
   own checks: 7 of 7 targets passed
   4 passed, 0 failed

The drop is 0.21% in the partition and 2.01% at the top, as before. The
sign-off's ``record`` check passed at both levels against
``runs/signoff.csv`` (17 and 18 items), which counts one check more at each
level than the run at d02a403, whose ``--record`` wrote that file. The
partition's mutant draw keeps its six survivors (11, 19, 27, 30, 91 and
108), within the bar.

The release run
~~~~~~~~~~~~~~~

``signoff run --release`` ran on both levels in the checkout at
d02a403, on the clean run's layouts (``build/so_partition_release``,
begun once the partition's part of the clean run had passed, and
``build/so_top_release``, after the whole clean run, beside ``make
handoff``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        20 of 20 items passed, 892 s
   PASS  gatesim      24 of 24 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 2889 s
   PASS  faults       1 of 1 items passed, 115 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hillock_srs: 31 passed; not applicable: frozen, antenna, rebuilt

Nothing was open: ``tb/pending`` is empty. ``make handoff`` and ``make
handoff-check`` passed on the same build (``handoff.rst``). Release 2.0 is
signed off at 1 GHz on the sign-off's bars; its own slack floors stay
missed at the top (+16.3 ps against +25 ps), in flat timing (+17.2 ps)
and on ``rst_n`` to the east outputs (+24.1 ps), as README, Status says.

The clean run before, at commit cf69ec8 (``/work/clean25``, 3,705 s),
built the same layouts with the testbench of release 1.2: SIGNOFF PASS for
the partition and SIGNOFF OPEN for the top (25 passed; bench, coverage,
mutants and gatesim open for the credit-stall run), with every timing,
drop and area figure above. ``signoff run --release`` was not run on it.

The top's setup paths by class, on the sign-off's own timing read again
with a report of each class (``speed_grade_2_0.rst``, on the equal layout
of da78658): the east inputs +16.3 ps (hold +16.6 ps), ``rst_n`` through
the reset gates to ``deq_rsp_word1[54]`` +24.1 ps, ``ing_valid[1]`` into
the ingress clock gate's enable +53.9 ps, the east outputs from their
registers +72.9 ps. The port tables of flat timing
(``build/checks/hillock_srs/flat_timing``), in ps, with the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at FF
   * - east inputs
     - +17.2
     - +15.8
   * - east outputs
     - +29.7 (``rst_n`` through the reset gates)
     - +50.2
   * - west inputs
     - +57.4
     - +17.4
   * - west outputs
     - +103.4
     - +67.0

The clean run before, at commit da78658 (``/work/clean24``, 4,943 s),
built the same layouts with every sign-off figure above. Its flat timing,
in the placer's timer, read +10.7 and +12.8 ps, shift hold across the
partition pins +26.7 ps. Its worst, ``u_egress.deq_backlog[15]`` through a
hold cell to its pin, counted the output budget from the reference
register's early arrival (444.3 ps at SS, with 20.4 ps of reconvergence
credit), where the top's sign-off reads the same path at +75.8 ps, from
525.9 ps (``flat_timing.rst``).

The clean run at commit 1f2339f (``/work/clean23``, 5,053 s) gave the same
partition and a top at +9.8 ps setup (``ing_valid[1]`` into the ingress
clock gate's enable), +11.2 ps hold, 2.00% of drop and 204.7 mW; flat
timing +13.4 and +12.8 ps, shift hold across the partition pins +21.8 ps,
views 2.7 ps.

Release 1.2
-----------

The run was made at commit 4ca6179 with ``SIGNOFF_FLAGS=--record`` in
``/work/clean12``, build folder ``/var/cache/hillock-clean12``, and took
4,381 s. It rebuilt release 1.1's two levels, whose final DEFs equal
``release_1_1_base.sha256`` (the run's base check), made the change on the
routed top (``eco_release_1_2.rst``) and signed off the partition and the
change's configuration of the top. The changed top's final DEF is
byte-identical to the last development run's (sha256 1b551d59...).

.. code-block:: text

   change: base against runs/release_1_1_base.sha256
   build/hillock_srs/final.def: OK
   build/srs_partition/final.def: OK
   splice: 48 nets routed into build/hillock_srs_eco/spliced.def
   routing violations after the patch: 0
   SIGNOFF PASS srs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       19 of 19 items passed
   SIGNOFF PASS hillock_srs: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing PASS: hillock_srs (routed), worst setup +45.0 ps (func SS), worst hold +14.8 ps (func FF),
     across the partition pins 214.2 and 17.1 ps, shift hold across the partition pins 25.6 ps (FF)
   view error PASS: views at most +2.8 ps optimistic (tolerance 5.0 ps), 8 rows
   static IR of the shift workload PASS: hillock_srs, VDD 0.304% and VSS 0.413% of 0.70 V (limit 2.1%)
   scan shift simulation PASS: hillock_srs, 40 of 40 chains, 35417 bits compared, 0 mismatches, 0 unknown
   memory BIST on the netlist PASS: hillock_srs, 24 macros, 2726 core cycles
   own checks: 7 of 7 targets passed
   5 passed, 0 failed
   make signoff exit 0 after 4381 s

.. list-table::
   :header-rows: 1

   * - figure
     - srs_partition
     - hillock_srs with the change
     - floor of release 1.2
   * - setup, worst mode and corner
     - +73.4 ps
     - +57.3 ps
     - +40 ps, +25 ps
   * - hold, worst mode and corner
     - +14.9 ps
     - +13.4 ps
     - +12 ps, +10 ps
   * - static drop, functional workload
     - 0.19%
     - 1.81%
     - 0.3%, 2.1%
   * - power, functional workload
     - 27.3 mW
     - 183.4 mW
     - limits
   * - frozen: nets rerouted, cells added, removed, resized, moved
     - \-
     - 48, 0, 0, 0, 0
     - the touched nets only
   * - exceptions, excepted endpoints
     - 2, 0
     - 23, 48,313
     - \-
   * - cells of the synthesized reference (changed RTL)
     - \-
     - 34,170
     - \-

The partition's figures equal release 1.1's. At the top the worst setup
and hold stay at the base's endpoints; the change's own paths are in
``eco_release_1_2.rst``. With the change the timed endpoints grew by 3 (101,345)
and the excepted endpoints by 8. A
development sign-off of the change before the run failed only ``record``
(48,313 excepted endpoints against 1.1's 48,305); the run's ``--record``
renewed ``runs/signoff.csv``.

The release run
~~~~~~~~~~~~~~~

``signoff run --release`` ran on the partition and on the change's
configuration of the top in the same checkout at commit f6b4b17, which
adds the record and documents to 4ca6179, on the clean run's layouts
(``build/so_partition_release``, ``build/so_eco_release``):

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS srs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       19 of 19 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hillock_srs: 31 passed; not applicable: antenna, rebuilt, faults

Nothing was open: ``tb/pending`` is empty. ``make handoff`` and ``make
handoff-check`` passed at f6b4b17 on the same databases, and the rebuilt
base was signed off and handed off as 1.1 (``handoff.rst``).

Not checked
~~~~~~~~~~~

* The sign-off reported its antenna check as not applicable, and no
  other antenna check was run.
* The setup and hold of both levels rest on typical-only views of the
  RAMs and banks, so they are estimates.

Release 1.1
-----------

The run was made at commit 3e3959e with ``SIGNOFF_FLAGS=--record`` in
``/work/clean``, build folder ``/var/cache/hillock-clean``, and took
4,181 s. Its final databases of both levels are byte-identical to those
of the recover run that preceded it in another checkout (``final.def``
compared by hash).

.. code-block:: text

   SIGNOFF PASS srs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hillock_srs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing PASS: hillock_srs (routed), worst setup +45.0 ps (func SS), worst hold +14.8 ps (func FF),
     across the partition pins 214.2 and 17.1 ps, shift hold across the partition pins 25.6 ps (FF)
   view error PASS: views at most +2.8 ps optimistic (tolerance 5.0 ps), 8 rows
   static IR of the shift workload PASS: srs_partition, VDD 0.089% and VSS 0.094% (limit 0.3%)
   static IR of the shift workload PASS: hillock_srs, VDD 0.304% and VSS 0.414% (limit 2.1%)
   cell shares PASS: srs_partition, hold buffers 1.05%, SLVT 0.78%, 306 spares apart
   cell shares PASS: hillock_srs, hold buffers 1.62%, SLVT 4.79%, 442 spares apart
   scan shift simulation PASS: 8 of 8 and 40 of 40 chains, and 40 of 40 with the functional inputs toggling
   four-state reset check PASS: rtl and netlist, 9 control outputs known
   memory BIST on the netlist PASS: hillock_srs, 24 macros, 2726 core cycles
   own checks: 7 of 7 targets passed
   4 passed, 0 failed
   make signoff exit 0 after 4181 s

.. list-table::
   :header-rows: 1

   * - figure
     - srs_partition
     - hillock_srs
     - floor of release 1.1
   * - setup, worst mode and corner
     - +73.4 ps
     - +57.3 ps
     - +40 ps, +25 ps
   * - hold, worst mode and corner
     - +14.9 ps
     - +13.4 ps
     - +12 ps, +10 ps
   * - static drop, functional workload
     - 0.19%
     - 1.81%
     - 0.3%, 2.1%
   * - power, functional workload
     - 27.3 mW
     - 183.4 mW
     - 27.4 mW, 184.2 mW
   * - placed standard cells, spares aside
     - 28,296
     - 43,060
     - targets 29,500, 42,000
   * - spare cells
     - 306
     - 442
     - \-
   * - standard-cell area, spares aside
     - 4,539.0 um2
     - 7,248.8 um2
     - \-
   * - exceptions, excepted endpoints
     - 2, 0
     - 23, 48,305
     - \-
   * - die area
     - 14,242 um2
     - 80,875 um2
     - unchanged

Every floor holds. The top misses its cell target (``area_recovery.rst``).
The worst setup is at ``u_port2.u_ram.u_ram/addr_in[3]`` (SS) in the
partition and at ``u_table.bank_busy_q[1]`` (SS) at the top. The worst
hold is at ``enq_word_q[112]`` (FF) in the partition and at the SI of
``u_dispatch.cal_write_seen[2]`` (FF) at the top. The cell figures come
from ``make cell-growth`` in the same checkout. ``runs/signoff.csv`` is
that run's record, committed next as d90e252.

The release run
~~~~~~~~~~~~~~~

``signoff run --release`` ran on both levels in the same checkout at
commit d90e252, which adds only the record to 3e3959e, on the clean run's
layouts (``build/so_partition_release``, ``build/so_top_release``):

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS srs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hillock_srs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open: ``tb/pending`` is empty, and the record check found
every main figure equal to ``runs/signoff.csv``. ``make handoff`` (44
files, every view written, the spare lists among them) and ``make
handoff-check`` (2 of 2 targets) passed at d90e252 on the same databases
(``handoff.rst``).

Not checked
~~~~~~~~~~~

* The sign-off reported its antenna check as not applicable, and no
  other antenna check was run.
* The setup and hold of both levels rest on typical-only views of the
  RAMs and banks, so they are estimates.
* No metal-only ECO was made with the spare cells (release 1.2 made
  the first).

Release 1.0
-----------

The run of release 1.0 was made at commit 21ca4a8 and took 3,718 s. Two earlier attempts failed and are recorded below with what
followed them.

Result
~~~~~~

.. code-block:: text

   SIGNOFF PASS srs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hillock_srs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing PASS: hillock_srs (routed), worst setup +28.7 ps (func SS), worst hold +12.5 ps (func FF),
     across the partition pins 237.6 and 22.1 ps, shift hold across the partition pins 22.1 ps (FF)
   view error PASS: views at most +3.0 ps optimistic (tolerance 5.0 ps), 8 rows
   static IR of the shift workload PASS: srs_partition, VDD 0.120% and VSS 0.103% (limit 0.3%)
   static IR of the shift workload PASS: hillock_srs, VDD 0.311% and VSS 0.386% (limit 2.1%)
   cell shares PASS: srs_partition, hold buffers 4.08%, SLVT 5.76%
   cell shares PASS: hillock_srs, hold buffers 5.97%, SLVT 6.94%
   scan shift simulation PASS: 8 of 8 and 40 of 40 chains, and 40 of 40 with the functional inputs toggling
   four-state reset check PASS: rtl and netlist, 9 control outputs known
   memory BIST on the netlist PASS: hillock_srs, 24 macros, 2726 core cycles
   own checks: 7 of 7 targets passed
   4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - srs_partition
     - hillock_srs
   * - setup, worst mode and corner
     - +51.1 ps
     - +26.6 ps
   * - hold, worst mode and corner
     - +12.4 ps
     - +10.1 ps
   * - static drop, functional workload
     - 0.21%
     - 1.81%
   * - power, functional workload
     - 27.4 mW
     - 184.2 mW
   * - placed standard cells
     - 32,625
     - 48,761
   * - cell area
     - 4,760.2 um2
     - 7,624.9 um2
   * - exceptions, excepted endpoints
     - 2, 0
     - 23, 48,305
   * - DRC and router violations
     - 0, 0
     - 0, 0

The run was made with ``SIGNOFF_FLAGS=--record``, so its figures are
``runs/signoff.csv`` as committed next (26f4a0c). The sign-off refuses
``--release`` and ``--record`` together ("CI and releases compare figures
with the record; write it in a run of your own"), so the release is a
run of its own on the same layout, below.

The first attempts
~~~~~~~~~~~~~~~~~~

At 47b664f the run was started with ``--release --record`` and stopped at
the partition's sign-off with the error above.

At 73537c9 (``--record``) the partition passed, and the top failed one
check:

.. code-block:: text

   FAIL  electrical   4 of 19 items passed
     fail slew/func/SS: 34 pins over; worst hold13708/Y 0.7318 ns (at most 0.32)
     fail capacitance/func/SS: 7 pins over; worst hold13708/Y 31.28 fF (at most 23.04)

``hold13708`` was an HB1 cell that the shift mode's hold repair had put on
``hrdata[1]``, driving the port. At that commit the functional ports were
timed in shift against their functional budgets, instead of being false
paths, and the router reads a port budget that counts from a reference
register more strictly for hold than the sign-off does (about 50 ps on
the AHB-Lite outputs, ``flat_timing.rst``). Three trials on that layout
followed in a worktree, each to the sign-off's timing checks:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - output port nets kept from hold repair
     - electrical passed; setup -0.26 ps on ``deq_req_port1[1]`` to
       ``u_egress.request_port_q[5]``, whose path held a hold cell of the
       shift ECO; 48,014 cells
   * - slew and capacitance repaired after each hold repair
     - the shift ECO no longer closed hold (-8.5 ps after 1,222 cells);
       dropped
   * - false paths in shift again
     - electrical passed; setup -11.6 ps on ``deq_req_port1[0]`` to
       ``u_egress.request_port_q[4]``, 3 endpoints
   * - and the closing repairs read their constraints after both corners
       and the wires
     - electrical and slack passed at both levels

In the third trial the east inputs' functional paths held up to three HB
cells (about 190 ps) from the repair after the tree, which had read hold
misses of up to 68 ps there (``repair_timing.rpt``). Its constraints were
read before the scenes and the wires, so their reference registers were
picked on other arrivals than the sign-off's. The fix is in
``flow/closing.tcl``; the shift repair and the hold ECO already read
theirs in that order. The false path from the functional inputs in shift
gained its testbench assertion (the scan shift simulation with the
inputs toggling, ``exceptions.rst``).

Not checked
~~~~~~~~~~~

* The sign-off reported its antenna check as not applicable here, and no
  other antenna check was run.
* The setup and hold of both levels rest on typical-only views of the
  RAMs and banks, so they are estimates.
* The flat timing and view-error checks use the router's timer with the
  sign-off's reading of gates, not the sign-off's timer.

The release run
~~~~~~~~~~~~~~~

``signoff run --release`` ran on both levels in the same checkout, at
commit e294fb1, which adds only the record and documents to 21ca4a8, on
the clean run's layouts (``build/so_partition_release``,
``build/so_top_release``):

.. code-block:: text

   SIGNOFF PASS srs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed (partition), 18 of 18 (top)
   SIGNOFF PASS hillock_srs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open: ``signoff/pending`` is empty, and the record check
found every main figure equal to ``runs/signoff.csv``. The hand-off views
of release 1.0 were built from the same databases by ``make handoff`` at
e294fb1 (``handoff.rst``).
