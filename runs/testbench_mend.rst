Testbench mend for a clock ratio that is not a whole number (testbench-mend)
============================================================================

Release 2.0 runs ``clk`` at 1.000 ns against ``hclk`` at 2.222 ns. The
testbench of release 1.2, as folded into release 2.0 at commit a8d48ab,
failed its run ``test=long,credit_stall`` at 1.000 ns and passed it at
1.111 ns, where ``hclk`` is exactly two core periods. This record gives the
cause, the mend, the search of the rest of the testbench for the same
kind of prediction, and the reason for each hunk of the testbench's diff
against a8d48ab. The evidence runs are in Testbench phases
(``phase_evidence.rst``). The RTL and the reference model are unchanged.

Cause
-----

The credit-stall test measured once, in core cycles, how long a held
register write took from the core cycle of its post to the cycle that
stored it (``store``), and predicted from it the store of every later
``ERROR`` clear in its offset sweep and, from a second measurement
(``drain_start``), the first cycle of the drain after a refused BIST
start. At 1.111 ns every fabric edge stands in the same place against the
core clock, so one measurement held for every later write. At 1.000 ns
the phase of ``hclk`` against ``clk`` steps by 222 ps each fabric cycle,
and the handshake's latency in core cycles varies by one with it, so the
sweep came out a cycle off: "a stall over 0 cycles after the clear left
ERROR 00000000, not 2", "the pair or the request missed the last cycle
before the drain", and a read of ``ERROR`` that expected 2. The
interface note promises only that a write takes effect in the core before
its response, which holds in every case.

Four more faults of the same kind were found while mending it:

* ``post_held`` posted its write on a falling edge of ``hclk``, the edge
  on which the bus master's own process takes a request, so the order of
  the two processes decided whether the master took it on that edge or a
  fabric cycle later; and it read ``cycle``, which the core clock's
  process counts, on that fabric edge.
* A switch back from the shift clocks restarted ``clk`` on the falling
  edge of ``hclk`` whenever ``hclk`` was high, so after every switch the
  two clocks stood in one fixed phase whatever the start, and at 1.111 ns
  every fabric edge then fell on a rising edge of ``clk``.
* In the sign-off's simulator (Verilator 5.046) a wait on
  ``cycle_done`` resumed at once, in the time step of the ``hclk`` edge
  that had woken the process. ``tests/cases/event_after_edge.sv``, a task
  that waits on a falling edge of one clock and then on an event of the
  other, shows it: Verilator prints 11457 ps twice, the team's simulator
  11457 and 11616 ps. ``stall_end``, entered after a bus access, so took its
  request's cycle one cycle early there and read the stall's lag as 8
  cycles against 7, and the offset sweep spanned -3 to +1 cycles from the
  clear in that simulator and -2 to +2 in the other, at both periods and
  in release 1.2's testbench as well.
* The core clock's process, the fabric clock's process and the test's
  thread drew from one random generator. Where an edge of ``hclk`` meets
  an edge of ``clk``, or a test thread wakes on a fabric edge and draws,
  the order in which the simulator ran the processes decided which of them
  got which number, so the stimulus of most runs at the start phase 0 ns
  differed between the two simulators, though every run passed in both.

The mend
--------

* The rule, stated in the testbench beside its constants: a held write is
  taken by the master on the falling edge of ``hclk`` after its post, waits
  six cycles behind another slave's wait states, has its address phase
  taken on the seventh rising edge after the post and its request raised
  on the eighth, its launching edge (``HELD_LAUNCH_HCLKS``). Counted in
  rising edges of ``clk`` after that edge, none of which falls on it, the
  request synchronizer takes two, the register block fetches the request
  on the third and stores the write, or clears an ``ERROR`` flag, on the
  fourth (``STORE_EDGES``); a ``BIST_START`` is executed on the fourth too,
  the BIST controller enters its drain on the fifth and the readies fall
  on the sixth (``DRAIN_EDGES``).
* ``post_held`` posts on a rising edge of ``hclk``, computes the launching
  edge and the number of ``clk`` edges before it from the core clock's grid
  and the last edge that the core clock's process counted
  (``clk_edges``, ``clk_rise_ps``), and returns that number. A launching
  edge that falls on a rising edge of ``clk`` is never posted: the post
  waits a fabric cycle, and prints that it did. At the launching edge the
  fabric's rising-edge process checks the edge's time and the count of
  ``clk`` edges against the prediction, and fails on any difference.
* Each store, clear and drain is predicted from its own write by the rule
  and converted to a core cycle with the core cycle of the last counted
  edge (``edge_cycle``). The first ``LONG_LIMIT`` write and the first
  refused start are checked against ``ing_long_limit`` and ``ing_ready``
  exactly, so a wrong constant fails the run. The expectation of the sweep
  is unchanged and exact: a stall whose last cycle is the clear's own cycle
  keeps the flag, one that ends a cycle earlier loses it, and a run that
  hits neither case fails.
* ``clk`` comes back from the shift clocks on its own grid
  (``clk_low_ps + k * clk_period_ps``), after ``test_mode`` has fallen
  while ``hclk`` is low, so the start phase of ``hclk`` holds for the whole
  run, the sections after a switch included (the credit-stall test after
  its partial reset, BIST, the register test's capture).
* The start phase of ``hclk`` is the plusarg ``hclk_phase_ns``, read in
  the fabric clock's own process before its first delay, with
  ``HCLK_PHASE_NS`` (0.347 ns) as its default. Both clock processes print
  what they applied.
* ``next_cycle`` waits for the next core cycle and ends only once
  ``cycle`` has moved on; every wait on ``cycle_done`` goes through it.
* ``core_cycle`` and ``ahb_cycle`` draw from random streams of their own
  (``rng_stream``), and the test's thread from a third, so the order of
  processes in one time step leaves every stream alone. The streams start
  from three constants, each mixed with ``+seed``.
* The print of the write cut by ``hresetn`` is two prints, since the
  sign-off's simulator padded the shorter text of a ``?:`` between two
  strings.
* ``now_ps`` takes ``$realtime`` through a real variable: the sign-off's
  simulator cast ``$realtime * 1000.0`` as if ``$realtime`` were whole ns
  (seen on the first try of the mend, where every predicted launching edge
  was off by the fraction of a ns).

Search of the rest of the testbench
-----------------------------------

Every place where the testbench crosses between the fabric and the core,
in either direction, and whether it predicts a time from a fixed count or
from one measurement. Margins are at the slower of the two periods unless
given for both.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - place
     - what it predicts
     - done
   * - ``test_credit_stall``: held writes
     - the store of each ``LONG_LIMIT`` and ``ERROR`` write and the drain
       after each refused start, from one measurement
     - mended (above)
   * - ``post_held``
     - the master's pick-up edge (process order on the falling edge) and
       ``cycle`` read on a fabric edge
     - mended: post on a rising edge, counts from the core clock's process
   * - every wait on ``cycle_done``
     - the next core cycle after a fabric wait: resumed at once by one
       simulator
     - mended: ``next_cycle``
   * - random draws of the core, fabric and test processes
     - the stimulus, where two of them draw in one time step
     - mended: a stream for each
   * - ``core_clock``: switch back from the shift clocks
     - the phase after a switch, fixed by the switch and not by the start
     - mended: ``clk`` restarts on its grid
   * - ``startup``: ``ID`` read before the core's release, answered ERROR
     - that the bridge decides before the core's reset reaches it: posted
       at 13.7 ns, decided on the second rising edge after the master takes
       it, at the latest 19.3 ns; the core, released at 18.0 ns, reaches
       the bridge through two ``clk`` and two ``hclk`` flops, 21 ns at the
       earliest
     - no change: 1.7 ns of margin at any phase
   * - ``startup``, ``test_reset_core`` (k = 2): ``STATUS`` and a refused
       start during the table sweep
     - that a read and a write end within the sweep of 132 ``clk`` edges
     - no change: they take about 25 cycles
   * - ``test_reset_core`` (k = 1): a write cut by ``rst_n``
     - an ERROR answer; ``rst_n`` falls 1.7 to 2.7 ns after the launching
       edge (2.9 ns at 1.111 ns), before the fourth ``clk`` edge at 3.0 ns
       (3.3 ns); a cut after the store is answered ERROR as well
     - no change: the answer does not depend on the phase
   * - ``cut_write_sweep``
     - nothing fixed: it sweeps the cut over 40 core cycles and asks only
       that each outcome agrees with what ``ing_long_limit`` showed and that
       both outcomes and an OKAY answer occur
     - no change
   * - ``test_reset_fabric``
     - fabric-side times in ns from ``hclk`` edges; the core's values are
       checked after each write's response
     - no change
   * - ``test_bist``
     - the refused start's readies low for at least ``DRAIN_CYCLES`` (a
       core-side count); the accepted starts wait for the readies' levels
       with guards of 400 cycles
     - no change
   * - register writes in traffic (``test_order``, ``test_rank``,
       ``test_stress``, ``test_long``, ``test_regs``)
     - each value is relied on only after the write's response; the aging
       rounds give 20 cycles where 6 are needed and 30 and 200 cycles
       against 123
     - no change
   * - core to fabric: answers, ``read_waits``
     - the master waits for ``hreadyout`` and no test predicts the number
       of wait states (``read_waits`` is printed only)
     - no change

The evidence runs cover every place above at four start phases and both
periods.

Diff against release 1.2's testbench
------------------------------------

``runs/testbench_mend.diff`` is generated: ``git diff a8d48ab --
tb/hillock_srs_tb.sv`` at the commit of this record, with a first line
that says so. Its hunks, by their line ranges in the new file:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - hunk (new lines)
     - reason
   * - 10-40
     - the rule's constants (``HCLK_PERIOD_PS``, ``HELD_LAUNCH_HCLKS``,
       ``STORE_EDGES``, ``DRAIN_EDGES``) with the rule stated; the window of
       the decrement cuts (``DECREMENT_CUT_FIRST``, ``DECREMENT_CUT_LAST``)
   * - 241-306
     - ``hclk_phase_ns``; the core clock's grid in ps and its helpers
       (``now_ps``, ``grid_rise_from``, ``clk_rises_at``,
       ``clk_rises_between``); the core clock prints what it applied and
       comes back from the shift clocks on its grid
   * - 316-350
     - the fabric clock reads ``hclk_phase_ns`` before its first delay and
       prints what it applied (the old one-line edge counter moves below);
       the three random streams; the last counted ``clk`` edge's time and
       core cycle
   * - 352-363
     - the edge counter, which now also takes that time and cycle, in the
       core clock's process
   * - 434-445
     - the held write whose launching edge is checked
   * - 453-470
     - ``rand32`` draws from the stream of the process that draws
   * - 839-856, 875-894, 950-956
     - ``core_cycle`` and ``ahb_cycle`` switch to their own streams and
       back
   * - 900-907
     - the master flags a held write's launching edge (its first data
       phase cycle)
   * - 1051-1073
     - ``next_cycle``, and ``run_cycles`` through it
   * - 1092 to 2606 and 2856-2862, the hunks that hold only waits
     - each wait on ``cycle_done`` goes through ``next_cycle``; nothing
       else changes in these tests
   * - 1565-1571, 1629-1666
     - ``cut_decrement_sweep`` in ``test_reset_core``: a core reset 3 to 9
       cycles after the request of a flow's only descriptor, in each bank,
       with ``ERROR`` read as 0 after the sweep (a check added for a
       surviving mutant, below)
   * - 1711-1723
     - the print of the write cut by ``hresetn`` as two prints; a wait
       through ``next_cycle``
   * - 2614-2682
     - ``post_held`` on a rising edge with the rule, the wait off ``clk``
       edges and its print; ``hclk_rise``, the check at the launching
       edge; ``edge_cycle``; the test's variables: the launching edge, the
       stored cycle and the drain cycle in place of ``store``,
       ``drain_start`` and ``opened``
   * - 2695-2709
     - the first ``LONG_LIMIT`` write predicted by the rule and checked
       against ``ing_long_limit``
   * - 2727-2733
     - the print of the stall's lag, without the measured store
   * - 2751-2767, 2770-2777
     - the offset sweep: each clear's stored cycle from its own write; the
       print names the edge and the cycle
   * - 2781-2795, 2797-2822
     - the refused starts: the drain's cycle from each start's own write,
       the first checked against ``ing_ready``; the prints name the edge
   * - 2956-2965
     - the fabric's rising-edge process that calls ``hclk_rise``
   * - 2978-2984
     - each stream mixed with ``+seed``

Check added for a surviving mutant
----------------------------------

With the random streams split, the mutant draw of the top (sign-off run
``--only mutants`` on the testbench before the check above) kept all bars
but left one control mutant alive: number 104, ``push_dec[b] <= 2'b00``
inverted in ``srs_flow_table``, which lets a bank's decrement register keep
its value through the core reset. A decrement that is in that register when
the reset comes is then applied after the reset, and decrements an entry
that the table's sweep cleared. Only a reset that happened to fall while a
decrement was on its way had caught it, as ``reset_core`` did with the
earlier stimulus. ``cut_decrement_sweep`` now cuts such a decrement in
every bank. On copies of the RTL in which one bank's register keeps its
value through the reset, ``reset_core`` failed for each of the eight
banks (``ERROR`` read 1 after the sweep), and it passes on the real RTL at
both periods. The clean run's draw gives the result (Testbench phases,
Mutants).

Nothing else is removed or loosened, and every run stays in the
configured list. The configured runs, the coverage and the mutants are
judged on these runs alone at 1.000 ns.
