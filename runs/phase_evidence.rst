Testbench phases (phase-evidence)
=================================

The evidence for the mended testbench (Testbench mend,
``testbench_mend.rst``): every configured run of the bench at both core
periods, at four start phases of ``hclk`` and five seeds, on the RTL and on
the synthesized and final netlists of both levels, in the team's
simulator; and the planted clear-over-set fault of ``CREDIT_STALL`` at both
periods. It is the project's own target, outside the sign-off and CI, so
the coverage and mutant checks of the sign-off judge the configured runs
alone, at 1.000 ns, both in ``make signoff`` and at ``--release``.

Command and matrix
------------------

.. code-block:: text

   make phase-evidence EVIDENCE_JOBS=6 \
     EVIDENCE_TOP_DIR=$CLEAN/hillock_srs EVIDENCE_PARTITION_DIR=$CLEAN/srs_partition

``CLEAN`` is the build folder of the clean run at cf69ec8, whose netlists
the clean run at d02a403 rebuilt byte for byte (Clean sign-off runs
of both levels). The testbench, RTL and scripts are those of commit
8fc2f0b (the testbench of d02a403). ``scripts/phase_evidence.py`` runs:

* the twelve runs of the design description, at ``+period_ns`` 1.000 and
  1.111, at ``+hclk_phase_ns`` 0.000, 0.005, 0.347 (the default) and
  0.500, with ``+seed`` 1 to 5, on the RTL, on ``synth.v`` of both levels
  and on ``final.v`` of both levels: 1,440 runs, each of one thread;
* ``+test=long,credit_stall`` on a copy of the RTL with
  ``tests/faults/credit_stall_clear_wins.patch`` applied, at 1.111 and at
  1.000 ns, which must fail.

A run passes only with ``BENCH PASS``, no ``BENCH FAIL``, no ``ERROR``
line and no assertion; a crash, a time-out (600 s) or a missing line fails
it. Each run's printed period and phase must be the ones asked, to the ps.
The same period, phase, seed and run must print the same testbench lines on
the RTL and on both netlists. The last line of the target is its verdict.

The phases: at 1.000 ns the default phase puts a rising edge of ``hclk`` on
a rising edge of ``clk`` at 692.5 ns and every 1,111 ns after, and a rising
edge of ``hclk`` on a falling edge of ``clk`` at 137.0 ns; at phase 0.005
a held write's launching edge falls on a rising edge of ``clk`` and the
post waits a fabric cycle; at 1.111 ns and phase 0.000 every edge of
``hclk`` falls on a falling edge of ``clk``, so the core's and the fabric's
processes run in the same time steps throughout. A phase of 0.555 ns at
1.111 ns would put every rising edge of ``hclk`` on a rising edge of
``clk``; no held write could then be posted, and the bench fails such a run
after 1,000 fabric cycles of waiting.

Results
-------

The run in ``build/evidence`` (2,168 s with six jobs beside the clean
run) ended ``phase evidence: PASS 1440 of 1440 runs passed on 3 designs,
0 mismatches, fault caught in 2 of 2 runs``. From its ``summary.txt``:

.. code-block:: text

   Runs by design and period
     design            period   runs  passed  failed
     rtl                1.000    240     240       0
     rtl                1.111    240     240       0
     synth              1.000    240     240       0
     synth              1.111    240     240       0
     final              1.000    240     240       0
     final              1.111    240     240       0

   Applied lines (distinct, with the number of runs that printed them)
       720  clk: period 1.000 ns applied (1000 ps, high 500 ps), rising edges at 0.500 ns + k * 1.000 ns
       720  clk: period 1.111 ns applied (1111 ps, high 556 ps), rising edges at 0.555 ns + k * 1.111 ns
       360  hclk: phase 0.000 ns applied, half period 1.111 ns, first rising edge at 1.111 ns
       360  hclk: phase 0.005 ns applied, half period 1.111 ns, first rising edge at 1.116 ns
       360  hclk: phase 0.347 ns applied, half period 1.111 ns, first rising edge at 1.458 ns
       360  hclk: phase 0.500 ns applied, half period 1.111 ns, first rising edge at 1.611 ns

   Held writes that waited a fabric cycle: 5 at 1.000 ns and phase 0.005
   (one a seed) on each of rtl, synth and final; none elsewhere.

   Credit-stall run: "stall over N cycles after the clear", N seen
     -2 -1 0 1 2 at every period and phase

   Comparison of the bench lines against rtl: 0 mismatches

   Fault tests/faults/credit_stall_clear_wins.patch, +test=long,credit_stall
     1.111 ns: CAUGHT, first error: ERROR cycle 3584: a stall over 0 cycles after the clear left ERROR 00000000, not 2
     1.000 ns: CAUGHT, first error: ERROR cycle 3744: a stall over 0 cycles after the clear left ERROR 00000000, not 2

So the mended credit-stall run passes at both periods, every phase and
every seed, on the RTL and on both netlists, which find the same cycles
(every line of every run equal, the held writes' launching edges, stores
and drains among them), and it fails on the fault at both periods. Every
run hit both the stall that ends in the clear's own cycle (N = 0, the flag
kept) and the one that ends a cycle earlier (N = -1, the flag lost).

The simulator warns about three times a run on the RTL, ``rtl/srs_csr.sv:182:
warning: violation: unique case: no item matches`` (1,380 lines in all),
which the netlists do not print; the comparison leaves these lines out.
The ``unique case`` on the register block's handshake state is not traced
further; the runs pass with it.

The two simulators
------------------

``make simulator-compare EVIDENCE_JOBS=6`` ran the same matrix on the RTL
in the simulator and in Verilator 5.046, the sign-off's simulator, in
``build/simulator_compare`` (567 s): all 960 runs passed in both, and it
ended ``phase evidence: FAIL 960 of 960 runs passed on 2 designs, 50
mismatches``. Every credit-stall run, and every run of ``workload``,
``incast``, ``reset_core``, ``reset_fabric``, ``dequeue``, ``rank``,
``regs,revision`` and ``decrement``, printed the same lines in both. The
differences are in ``stress`` (30 of 40 points), ``order`` (19 of 40) and
``bist`` (1 of 40), at every period and phase alike, for example:

.. code-block:: text

   rtl-verilator against rtl, 1.111 ns, phase 0.347, seed 1, +test=order: line 4
       rtl: cycles 3792, descriptors in 1258, out 1258, empty responses 0, errors 0
       rtl-verilator: cycles 3796, descriptors in 1260, out 1260, empty responses 0, errors 0

Printed each cycle from 3101 on, that run's core random stream, the valid
inputs and the design's outputs are equal in both simulators up to core cycle
3103, where ``ing_port_hold[14]`` and ``ing_port_hold_long[2]`` read 1 in
the team's simulator and 0 in Verilator, and the traffic that follows the
holds differs from there. So the two simulators run the RTL of the ingress
holds differently in some cycle; which of them matches the netlists is not
known, since the netlists ran in the team's simulator only, where they
equal the RTL line for line. This is open (README, open items): the
sign-off's bench, coverage, mutant and gate-level checks run in Verilator
and pass, and the evidence above runs in the team's simulator and passes,
but the two do not give the same cycles in these three runs.

Before the random streams were split at commit 3733572, the comparison had
also differed in most runs at the start phase 0 ns, where the core's and
the fabric's processes drew from one generator in the same time steps,
and in the print of the write cut by ``hresetn``; both are mended
(Testbench mend).

Seen to fail
------------

``make phase-evidence-bad`` gives the bench of the synthesized netlist
each asked phase 1 ps late, on one point of the matrix (1.000 ns, phase
0.347, seed 1). It ended ``phase evidence: FAIL 24 of 36 runs passed on 3
designs, 12 mismatches`` with exit 2, each of the twelve runs failed on
its applied line (``hclk: phase 0.348 ns applied``) and differed from the
RTL in that line. While the target was written it was also seen to fail on
a missing log, a log without ``BENCH PASS``, an applied line changed to
1001 ps, a time-out of 2 s, and a missing netlist.

