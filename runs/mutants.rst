Mutants that survived the control draw
======================================

The sign-off's mutant check of the top in ``build/so_top2`` caught all 30
mutants of the full draw and 18 of the 20 in control logic. One more
control mutant was proved equivalent and replaced. Two survived:

.. list-table::
   :header-rows: 1

   * - number
     - change
     - logic
   * - 98
     - ``rst_n`` stuck at 1 in the reset of ``srs_csr``'s handshake register
     - ``u_csr.ack`` is not cleared by the core reset
   * - 106
     - ``dec_urgent`` stuck at 0 in ``!dec_urgent``
     - ``dec_turn`` of table bank 6 also changes at the threshold

Mutant 98
---------

The acknowledge is cleared by the reset on the same edge that moves the
handshake to its reset state, so the missing clear shows only when the
core serves an access on the very edge at which the reset reaches the
register block. The mutated acknowledge then stays high for one core
cycle. If an ``hclk`` edge falls in that cycle, the slave sees it together
with the reset, answers ERROR as it should, but loads ``hrdata`` from the
access that the reset cut. A write that never took effect then leaves
``hrdata`` at 0 instead of its old value.

No run cut an access in that cycle, and the bench did not look at
``hrdata`` in an ERROR response. The interface note did not say what it
holds there, so we added a rule to the interface note, Resets. An access
that the core had not served when the reset came leaves ``hrdata`` as it
was, for a reset that keeps ``rst_n`` low for an ``hclk`` period or
longer. This is what the RTL does. ``srs_ahb_bridge`` loads ``hrdata``
only when it sees the acknowledge while waiting for it, and ``srs_csr``
raises the acknowledge only for a served access and clears it on reset.

The new check is in the ``reset_core`` run. A ``LONG_LIMIT`` write follows
a read of ``ID`` and is cut by ``rst_n`` one core cycle later each time,
until it is answered OKAY before the reset. A cut write that never showed
on ``ing_long_limit`` must leave ``hrdata`` at the ``ID`` value::

    cut writes: 4 without effect, 9 after it, answered OKAY: 1

and on the mutant::

    ERROR cycle 4907: a write cut by rst_n 3 cycles into its data phase before it took effect left hrdata 00000000, not 53520116

Mutant 106
----------

A bank serves decrements alone while its decrement queue is at
``DEC_THRESHOLD``, and otherwise serves decrements and enqueues in turn.
The mutant gives the turn to the enqueues in every cycle at the threshold
in which an enqueue waits, so after such a spell the enqueue goes first
even if the turn had been the decrements'. The order shows in the rank of
an enqueue whose entry has a decrement waiting. No run had an enqueue
waiting through a spell at the threshold with the turn left with the
decrements. The specification says only that the two take turns, so we
added the rule to the interface note, Dequeue, under Table banks. The turn
passes only in a cycle in which both wait below the threshold, and after
a core reset the enqueue goes first. We read it from ``srs_flow_bank``,
where ``dec_turn`` is reset to 0 and changes only when both queues are
ready and the decrement queue is below the threshold.

The new check is a probe of every bank at the start of the ``decrement``
run, while each bank's turn is still as the reset left it:

* A lone enqueue meets a stream of one decrement a cycle, goes first and
  leaves the turn with the decrements.
* 25 decrements on both lanes take the queue past the threshold. The 21st
  is the only decrement of entry F, whose last rank is 20.
* An enqueue of F, sent once F's response has left and ``deq_ready`` has
  fallen, must wait until the queue is down to five, find F's decrement at
  its head and take its quantized rank 2. Port 14 holds it between FIFOs of
  rank 1 and 10, so the pick order shows the rank.

On the real bank and on the mutant::

    bank 6: deq_ready rose 11 cycles after F's enqueue

    ERROR cycle 4514: lane 0, request of cycle 4507: port 14 served rank 10 while rank 2 holds 1 descriptors

Result
------

Both checks were first seen to fail on copies of the RTL with the mutant
put in by hand (``build/h_mut/rtl_m98`` and ``rtl_m106``), in Verilator and
in the simulator, and to pass on the unchanged RTL. The sign-off's mutant
check then ran in ``build/h_mut/so``, on 91bd51c with the bench and
interface note of this record, before their commit. It drew the same
mutants as before.

.. list-table::
   :header-rows: 1

   * - run
     - full draw
     - control draw
     - 98
     - 106
   * - ``build/so_top2``
     - 30 of 30
     - 18 of 20
     - survived
     - survived
   * - ``build/h_mut/so``
     - 30 of 30
     - 20 of 20
     - caught by ``reset_core``
     - caught by ``decrement``

``lock``, ``design`` and ``bench`` pass in ``build/h_mut/so_bench``. The
``reset_core`` run grew from 5,188 to 7,750 cycles and ``decrement`` from
5,960 to 10,562. All twelve runs take 4.7 s in Verilator, against 3.7 s
before.

Release 2.0
-----------

The draw of release 2.0 is release 1.2's, since the RTL is the same. After
the testbench's crossing timing was mended (``testbench_mend.rst``), the
sign-off's mutant check of the top at 1.000 ns caught all 30 of the full
draw and 19 of the 20 in control logic, with one more proved equivalent.
Mutant 104 survived: ``push_dec[b] <= 2'b00`` inverted in
``srs_flow_table``, so that a bank's decrement register keeps its value
through the core reset and a decrement caught in it is applied after the
reset, to an entry that the table's sweep cleared. Before the testbench
drew from a stream for each process, ``reset_core`` had caught it by chance,
with a reset that fell while a decrement was on its way. The new check,
``cut_decrement_sweep`` in ``reset_core``, cuts such a decrement in each of
the eight banks (rst_n 3 to 9 cycles after the request) and reads
``ERROR`` after each sweep. On copies of the RTL that keep one bank's
register through the reset it failed for every bank, and the mutant check
then caught all 30 and all 20 (one proved equivalent), mutant 104 by
``reset_core``, mutant 98 by ``reset_core`` and 106 by ``decrement``, in
``build/so_mut3`` of a checkout of d02a403 on the clean run's layouts
(1,038 s). ``reset_core`` grew to about 19,000 cycles, 1.5 s in Verilator.

Not checked
-----------

* The cut-write check sees mutant 98 only because, at the bench's ``hclk``
  phase, an ``hclk`` edge falls in the one cycle of the stuck acknowledge.
  The offset at which it fails is 3 in Verilator and 2 in the simulator.
* The ``hrdata`` rule is checked for writes only.
* The probe depends on latencies that the interface note does not give.
  In a traced run the lone enqueue reached its bank with the 8th of the
  stream's 14 decrements, and F's enqueue 5 cycles before the spell ended.
  The bench checks only the second, through ``deq_ready`` staying low for
  8 cycles or more after F's enqueue.
