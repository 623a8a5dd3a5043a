Hillock-SRS specification
=========================

Hillock-SRS is the shortest-remaining-size egress scheduler for sixteen
100G ports of a 51.2 Tb/s data-center switch. It takes two descriptors per
cycle from the packet buffer, ranks each by the end host's remaining-size
tag, keeps every flow in order through a hashed flow table, and holds the
descriptors in per-port calendars of rank FIFOs until the egress arbiter
dequeues them. The chip carries 32 copies. It is built in ASAP7 at 1 GHz
(release 2.0; releases 1.0 to 1.2 ran at 900 MHz) as one top, ``hillock_srs``, with eight flow-table macros, and four copies
of one hardened partition, ``srs_partition``, each with four calendar
RAMs. The ports and registers are given in the interface note; this note
gives the structure, the clocking, the floorplan and the budgets.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - name
     - value
     - where
   * - ``RANKS``
     - 22 (planned 32, 16 to 48 allowed)
     - rank FIFOs per port, ``srs_pkg``
   * - ``DEPTH``
     - 256 / ``RANKS``, rounded down, = 11
     - entries per rank FIFO, one fixed region of the calendar RAM each
   * - ``IQ_DEPTH``
     - 12
     - input queue entries per port, and credits per port
   * - ``HOLD_MARGIN``
     - 4
     - free credits below which ``ing_port_hold`` is high
   * - ``LONG_RESERVE``
     - 4
     - credits kept for descriptors below ``LONG_LIMIT``
   * - ``BANK_QUEUE``
     - 8
     - enqueue requests each table bank can hold
   * - ``DEC_DEPTH``, ``DEC_THRESHOLD``
     - 24, 6
     - decrement queue of each bank, and the fill that lowers ``deq_ready``
   * - flow table
     - 4,096 x 16 bits
     - ``{count[9:0], last_rank[5:0]}``, eight banks of 128 words of four slots
   * - age counter
     - 8 bits, saturating
     - one per rank FIFO

The partition's size is set by ``RANKS``. We set it from the first
synthesis of the partition at SS with RVT and LVT and every register kept
(run ``sizing`` in the run records):

.. list-table::
   :header-rows: 1

   * - ``RANKS``
     - 16
     - 20
     - 22
     - 24
     - 26
     - 32
   * - partition cells
     - 20,812
     - 23,694
     - 25,393
     - 26,343
     - 27,738
     - 27,674

22 is nearest the estimate of 25,000 cells. Its ``DEPTH`` of 11 leaves 14
words of each calendar RAM unused. A ``DEPTH`` that is not a power of two
costs a little pointer logic, which is why 26 ranks come out larger than
32.

Data flow
---------

Descriptors enter on the west edge, are ranked along a spine through the
middle of the block, are written into the calendars of the four
partitions above and below the spine, and leave on the east edge.

1. ``srs_ingress`` registers both lanes at the west edge behind a skid
   buffer, so that ``ing_ready`` is a flop output, gated after the flop by
   ``rst_n``. A pair leaves the ingress register only when every
   descriptor in it can take a credit of its port from ``srs_dispatch``,
   and when the quantizers can move.
2. ``srs_quantizer``, one per lane, counts the thresholds at or below the
   tag in two stages: ``RANKS-1`` comparisons, then the count.
3. ``srs_flow_table`` takes the pair in ingress order into per-bank
   request queues (bank is hash[2:0], word hash[9:3], slot hash[11:10]).
   Each ``srs_flow_bank`` serves one read-modify-write a cycle from its
   ``fakeregfile_128x64``, with forwarding of the words still in its
   write pipeline, and applies the rank rule. Decrements from the east
   edge wait in their own per-bank queue. Up to two finished enqueues
   leave the table a cycle, taken from the banks in round-robin order.
4. ``srs_dispatch`` keeps each port's credits and the hold vectors, and
   sends each finished enqueue over registered relays to its partition.
5. ``srs_port`` (four per partition) writes its input queue's oldest
   descriptor whose rank FIFO has room into its ``fakeram_256x64``, keeps
   head, tail, occupancy and head age of each rank FIFO in flops, and
   picks, reads and updates a FIFO in one cycle for a dequeue.
6. ``srs_egress`` registers the east requests, relays them to the
   partitions, returns the responses after exactly seven cycles, keeps
   the east counts, and sends a decrement for each response that carries
   a descriptor.
7. ``srs_ahb_bridge`` (on ``hclk``) and ``srs_csr`` (on ``clk``) hold the
   registers, and ``srs_bist_ctrl`` runs memory BIST through one
   ``srs_march`` engine at the top and one in each partition.

Dequeue pipeline, by edge after the request cycle: 1 east input register,
2 spine relay, 3 partition input register, 4 pick and RAM read, 5
partition output register, 6 spine relay, 7 east output register. The
response is on the pins in cycle 7.

Unit interfaces
---------------

Every unit is synchronous to its clock, with active-high synchronous
``rst`` unless a port list says otherwise. Lane l of a packed field sits
at bits [W(l+1)-1:Wl].

``srs_ingress``. In: the west pins, ``credit_ok`` (from dispatch: the
pair in the ingress register can take its credits), ``down_ready`` (the
quantizers move), ``hold_in``. Out: ``ing_ready``, ``in_valid[1:0]``,
``in_desc[191:0]`` (the ingress register), ``in_take`` (the pair leaves
the register this cycle).

``srs_quantizer``. In: ``valid``, ``desc[95:0]``, ``advance``, the
thresholds as ``thresholds[28*(RANKS-1)-1:0]``. Out after two stages:
``valid``, ``word[63:0]``, ``port[3:0]``, ``rank[5:0]``.

``srs_flow_table``. In: ``req_valid[1:0]``, ``req_word[127:0]``,
``req_port[7:0]``, ``req_rank[11:0]``, ``dec_valid[1:0]``,
``dec_index[23:0]``, ``sweep_start``, the BIST bus. Out: ``req_ready`` (the
pair is taken; a function of registers only), ``out_valid[1:0]``,
``out_word[127:0]``, ``out_port[7:0]``, ``out_rank[11:0]``, ``dec_high``
(a decrement queue holds ``DEC_THRESHOLD`` or more), ``sweep_busy``,
``idle`` (no request, decrement or result anywhere in the table),
``underflow`` (pulse).

``srs_dispatch``. In: ``take_valid[1:0]`` and ``take_port[7:0]`` from
the ingress register, the table's outputs, ``cal_write[15:0]`` from the
partitions. Out: ``credit_ok``, ``ing_port_hold[15:0]``,
``ing_port_hold_long[15:0]``, and for each partition p its ``enq_*``
bus, ``all_home`` (every credit free).

``srs_egress``. In: the east pins, ``cal_write[15:0]``, ``rsp_*`` of the
four partitions, ``dec_high``, ``block`` (readies held low). Out:
``deq_ready``, the responses, ``deq_nonempty``, ``deq_backlog``, each
partition's ``deq_*`` bus, ``dec_valid[1:0]``, ``dec_index[23:0]``,
``idle`` (no request in flight and every count zero).

Rank rule
---------

If the entry's count is not zero the descriptor takes ``last_rank``,
otherwise its quantized rank. The entry is written back with that rank
and the count plus one. All descriptors of an entry that are in flight
therefore sit in one rank FIFO of each port, so aging, which promotes a
whole FIFO, never reorders a flow, and the input queue may write any
FIFO with room without breaking flow order, because it writes each FIFO
in arrival order.

A decrement at count zero leaves it at zero and sets the sticky
``UNDERFLOW`` bit. An enqueue at count 1,023 waits at the head of its
bank queue; the count cannot in fact pass 16 x (``DEPTH`` +
``IQ_DEPTH`` + 1) = 384 descriptors.

Table details
-------------

Each bank serves one read-modify-write a cycle. Decrements go first when
their queue holds ``DEC_THRESHOLD`` or more, and otherwise decrements and
enqueues take turns, so a decrement below the threshold waits at most one
cycle. Requests and decrements are registered on entry to the table,
already sorted by bank. A finished enqueue stays in its bank's queue until
the output arbiter takes it, and ``req_ready`` is high only while every
bank's queue has room for two more after the lanes already on their way.
An enqueue that finds its count at 1,023 writes nothing, the enqueue
issued behind it is dropped and issued again, and the bank's enqueues wait
until a decrement is issued. The sweep takes the write port of every bank
for 128 cycles, after the core reset and after BIST, with ``req_ready``
low.

The decrement queue is sized for the worst case with no service at all: 6
already queued when ``deq_ready`` falls, 1 more in the same cycle, 14 from
the requests still in flight, and 2 in the table's input register, 23 of
24.

Both rules below came out of the model checking described in Flow-order
models, and each has a counterexample that the testbench repeats at the
ports:

* The wait at the count limit must end on a decrement issued in the same
  cycle as the squashed enqueue. If the squash wins, a bank whose last
  owed decrement is issued in that cycle waits forever (count limit 1 in
  the model; at 1,023 other decrements are still owed, so the block
  would only be delayed).
* Forwarding between a write in flight and a read must compare the word
  and the slot. Comparing the word alone forwards another flow's entry
  and gives it a stale count.

A same-flow pair is kept in order by the queues alone: both lanes enter
their bank's queue in lane order, so lane 1 always sees lane 0's write,
even when their quantized ranks differ (lane 0 rank 1 and lane 1 rank 0
both leave with rank 1, and lane 0 is dequeued first).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
   * - ``clk``
     - 1.000 ns (1.111 ns up to release 1.2)
     - func, bist
   * - ``hclk``
     - 2.222 ns, asynchronous to ``clk``
     - func, bist
   * - ``scan_clk0`` to ``scan_clk3``
     - 5.0 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift

Uncertainty is 35 ps for setup and 8 ps for hold on every clock, with 5%
OCV at the slow corner (SS, 0.63 V, 100 C) and the fast one (FF).

All clock muxes (``srs_clock_mux``, selected by ``test_mode``) sit at the
clock root in the middle of the spine. There are nine: one for each top
shift group, one for the fabric clock, and one for each partition.

.. list-table::
   :header-rows: 1

   * - tree
     - functional source
     - shift source
     - flops
   * - top group 0
     - ``clk``
     - ``scan_clk0``
     - ingress, quantizers, table banks 0 and 1
   * - top group 1
     - ``clk``
     - ``scan_clk1``
     - flow-table control, table banks 2 to 4
   * - top group 2
     - ``clk``
     - ``scan_clk2``
     - dispatch, table banks 5 and 6
   * - top group 3
     - ``clk``
     - ``scan_clk3``
     - egress, registers, BIST control, reset synchronizers, table bank 7
   * - fabric
     - ``hclk``
     - ``scan_clk3``
     - AHB bridge
   * - partition p
     - ``clk``
     - ``scan_clk<p>``
     - ``u_part<p>``

``rst_n`` and ``hresetn`` are each released through a two-flop
synchronizer (``srs_reset_sync``) of their own domain, with asynchronous
assertion. Everything behind them uses synchronous reset, because
ASAP7's scan flops have no reset pin. The core reset is relayed to each
partition through registers. After the core reset the flow table is
cleared by a sweep of 128 cycles. ``ing_ready`` and ``deq_ready`` rise
at the 132nd rising edge of ``clk``, counting as the first the edge that
samples ``rst_n`` high. The synchronizer, the relay registers and the
sweep take them. The testbench checks this count exactly.

The bridge and the register block talk through a four-phase level
handshake, each level crossing in a two-flop synchronizer (``srs_sync``).
The bridge holds address, write data and direction stable from raising
its request until it sees the acknowledge. Each reset forces its own
side's level low. ``srs_csr`` acts only on a request that it has seen low
since its own reset. The core's synchronized reset is carried into
``hclk`` by ``srs_sync``, and while it is active the bridge drops its
request and answers ERROR.

The address phase is captured whenever the slave is selected, even while
the synchronized fabric reset is still active. During ``hresetn`` itself
every master is in reset and the bus is idle, so nothing is captured; in
the first cycle after it rises an access is captured and then served,
with ``hreadyout`` low until its response.

Modes: ``func``; ``shift``, with ``test_mode`` at 1 and each ``scan_en[k]``
timed against ``scan_clk<k>``; and ``bist``, at the core clock, with the
RAM wrappers' BIST select held at 1.

Test
----

Every functional flop is a scan flop. Register groups with one enable,
such as the thresholds and the queue entries, sit behind
``srs_clock_gate`` (the ICG cell, test enable on ``scan_en``). Scan flops
are swapped in after the floorplan and stitched after the first global
placement: eight chains in each partition and eight at the top, two in
each shift group. Chains are balanced to within ten flops at each level.

The flops of one clock root, the output of one clock gate or the free
clock, follow each other on a chain. The roots are ordered along the chain
by place, and each root's flops as a snake by location. The tree balances
gated branches against each other only coarsely, so a step between two
roots needs hold cells where a step within one root needs none (the run
records, area recovery). Each root lies on one chain, or on two where a
chain's share ends inside it; the partition's free clock, with 2,322
flops, spans four.

A partition's chains all shift on its one clock. At the top, group 1 holds
about 430 flops more than its two chains' share, which the chains cannot
even out inside their groups. Every top chain starts on the flops of its
own group at ``scan_in[2k]``, and the chains of groups 0, 2 and 3 end on a
tail of another group's flops, taken nearest to the chain's last own flop.
Each ``scan_out`` is timed against the shift clock of the group that its
chain ends in.

.. list-table::
   :header-rows: 1

   * - chains
     - start in
     - end in
     - ``scan_out`` timed on
   * - 0, 1
     - group 0
     - group 1
     - ``scan_clk1``
   * - 2, 3
     - group 1
     - group 1
     - ``scan_clk1``
   * - 4, 5
     - group 2
     - group 1
     - ``scan_clk1``
   * - 6, 7
     - group 3
     - group 2
     - ``scan_clk2``

A lockup latch (DLLx1) is put in wherever a chain changes shift group or
passes between the core and fabric trees of group 3. It is clocked from
the launching flop's tree and is open while that clock is low, so it holds
each bit from half a period after its launch until half a period after the
next launch. The next flop samples it at its first edge in that window.
From group 0 into group 1 the latch keeps the bit past the later edge. From
group 2 into group 1 and from group 3 into group 2 it is already open when
the earlier edge comes. Either way every step moves one bit a shift. Groups
half a period apart (0 and 2, 1 and 3) are never joined, because there the
latch would open just as the next flop samples. For this reason group 3
takes its tail from group 2 rather than from group 1.

Memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; down r0) with the data background 0x5555...5555 and its
complement. The top's engine tests the eight banks in parallel, and each
partition's engine its four RAMs in parallel. A read that differs sets
that macro's fail bit.

Constraints
-----------

Each level has one constraint file per mode, and the modes of a level share
its uncertainty, derates, drivers, loads and port groups. The bist mode
reads the func constraints and adds one case analysis. Beyond the clocks
and port budgets, the constraints hold the exceptions below. There is no
multicycle path at either level.

At the top, the endpoints of each exception are those that the sign-off
counts for it in each mode (the clean sign-off run ``so_top`` at commit
21ca4a8). The clean run of release 1.1 at 3e3959e counts the same 23
exceptions and 48,305 excepted endpoints in all. Where a
``set_max_delay`` and a ``set_false_path -hold`` share their start, one row
gives both, and each covers the same endpoints.

.. list-table::
   :header-rows: 1
   :widths: 9 25 30 10 26

   * - mode
     - exception
     - covers
     - endpoints
     - reason
   * - func, bist
     - case analysis 0 on ``test_mode``
     - the clock-root muxes, which pass ``clk`` and ``hclk``
     - \-
     - ``test_mode`` is static and low outside shift
   * - func, bist
     - case analysis 0 on ``scan_clk0`` to ``scan_clk3``
     - the shift clocks
     - \-
     - idle outside shift, and kept out of the muxes' redundant arcs
   * - bist
     - case analysis 0 on ``u_march.busy`` QN
     - the banks' BIST select, held at 1
     - \-
     - the March engine drives the banks for the whole run
   * - func, bist
     - ``set_max_delay`` of one core period and hold cut from ``scan_in``
     - SI pins of 8 top flops and the 32 ``scan_in`` pins of the partitions
     - 40
     - SI is not loaded while ``scan_en`` is low. Group 3 chains start in the
       fabric tree, so the inputs are bounded like the resets.
   * - func, bist
     - ``set_max_delay`` of one core period and hold cut from ``scan_en``
     - SE pins of 10,430 flops and 327 clock gates, and ``scan_en`` of the
       four partitions
     - 10,761
     - ``scan_en`` is held low in these modes and changes only between
       modes. Its hold is timed in shift.
   * - func, bist
     - ``set_max_delay`` of one core period and hold cut from ``rst_n``
     - the core synchronizer's two reset pins, and the 134 outputs that
       ``rst_n`` gates (``ing_ready``, ``deq_ready``, the responses)
     - 136
     - asserted asynchronously and released through the synchronizer
   * - func, bist
     - ``set_max_delay`` of one fabric period and hold cut from ``hresetn``
     - the fabric synchronizer's two reset pins
     - 2
     - as ``rst_n``, in one fabric period
   * - func, bist
     - ``set_max_delay -ignore_clock_latency`` of one core period and hold
       cut from ``clk`` to ``hclk``
     - D pins of the bridge's read data (32) and error flag, the first
       stages of its two synchronizers, and 1 SI pin where a chain steps
       from the core tree into the fabric tree
     - 36
     - the register block holds its answer until the request falls
   * - func, bist
     - the same from ``hclk`` to ``clk``
     - D pins of the register block (853) and 1 SI pin where a chain
       steps from the fabric tree into the core tree
     - 854
     - the bridge holds address, size, direction and data until it sees
       the acknowledge
   * - shift
     - case analysis 1 on ``test_mode``
     - the clock-root muxes, which pass the shift clocks
     - \-
     - ``test_mode`` is static and high in shift
   * - shift
     - case analysis 0 on ``clk`` and ``hclk``
     - the functional clocks
     - \-
     - idle while the chains shift
   * - shift
     - false path from the functional inputs
     - D pins of 450 flops and enables of 3 clock gates
     - 453
     - every flop loads SI and every gate is open while ``scan_en`` is high.
       The scan shift simulation changes the inputs at random between the
       shift edges, and every chain must still shift exactly.
   * - shift
     - false path to the functional outputs
     - 260 ports
     - 260
     - nothing in the block reads them, and the chip keeps its receivers in
       shift while the chains shift (integration notes, Scan). There is no
       proof or assertion at the block.
   * - shift
     - ``set_max_delay`` of one core period and hold cut from ``rst_n``
     - as in func
     - 136
     - as in func
   * - shift
     - ``set_max_delay`` of one fabric period and hold cut from ``hresetn``
     - as in func
     - 2
     - as in func

The partition has two case analyses and no timing exception. In func and
bist ``scan_en`` is held at 0, so every flop loads D and every clock gate
follows its enable. It is left free only in the timing views written for
the top, which time the scan enable in the top's shift mode. In bist the
RAMs' BIST select is held at 1 through ``u_march.busy`` QN, as at the top.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - case analyses
     - exceptions
     - endpoints, summed over exceptions
     - distinct endpoints
   * - top
     - func
     - 2
     - 12
     - 23,658
     - 11,829
   * - top
     - bist
     - 3
     - 12
     - 23,658
     - 11,829
   * - top
     - shift
     - 2
     - 6
     - 989
     - 717
   * - partition
     - func
     - 1
     - 0
     - 0
     - 0
   * - partition
     - bist
     - 2
     - 0
     - 0
     - 0
   * - partition
     - shift
     - 0
     - 0
     - 0
     - 0

The sign-off counts each constraint line once, 23 at the top and 2 in the
partition, and adds the endpoints of every exception in every mode, 48,305
at the top. Of these, 43,044 are the ``scan_en`` pair in func and bist
(four times 10,761). At the top ``scan_en`` is bounded rather than held by
case analysis, so that the SI arcs stay timed and the chains' steps between
the core and fabric trees keep the crossing bound. The distinct endpoints
were counted by ``scripts/exception_endpoints.tcl`` on the same databases.

No exception cuts a path that carries data in its mode. The reset and
crossing paths do carry data, and they stay bounded by their
``set_max_delay``. Two false paths lie inside one clock, the functional
inputs and outputs in shift. The inputs' rests on the scan shift
simulation, the outputs' on the chip alone. ``scan_out`` is timed in func
and bist against ``clk`` with a tenth of the period outside, a budget of
the sign-off configuration, since nothing reads it there.

Every bound and budget that follows the core period is derived from the
period in ``constraints/srs_grade.sdc``, which both levels read, so that a
speed grade is one number. The sign-off configurations give the same
budgets as shares of the period. Release 2.0 changed these values.

.. list-table::
   :header-rows: 1

   * - level
     - value
     - 900 MHz
     - 1 GHz
     - derived as
   * - both
     - ``clk`` period
     - 1,111 ps
     - 1,000 ps
     - the grade
   * - top
     - ``scan_in``, ``scan_en`` and ``rst_n`` bounds (func, bist; ``rst_n``
       also in shift)
     - 1,111 ps
     - 1,000 ps
     - one core period
   * - top
     - crossings between ``clk`` and ``hclk``, both ways
     - 1,111 ps
     - 1,000 ps
     - one core period
   * - top
     - ``scan_out`` outside in func and bist, SDC and sign-off
       configuration
     - 111 ps (0.111 ns)
     - 100 ps (10%)
     - a tenth of the core period
   * - partition
     - port budget outside in func and bist, SDC and sign-off
       configuration
     - 720 ps (0.72 ns)
     - 650 ps (65%)
     - 65% of the core period
   * - partition
     - time inside between the pins and the registers
     - 356 ps
     - 315 ps
     - the period less the budget and 35 ps of uncertainty
   * - partition
     - ``scan_en`` outside in the flow's func timing
     - 476 ps
     - 365 ps
     - the period less 35 ps and the 600 ps kept for the partition's tree

These stay as they were, since their clocks do not change with the grade:
``hresetn`` bound (one fabric period, 2,222 ps), AHB-Lite budgets and the
test pins' budgets in shift (half the fabric period, 1,111 ps), the
partition's budgets in shift (65% of 5,000 ps) and the east and west
budgets (720 ps and 450 ps, the neighbours' own logic). The testbench checks that every ready and response is low while ``rst_n``
is low. The liveness check of each row is in the run records (exceptions).

Floorplan
---------

The block is a rectangle. A spine runs from the west edge to the east
edge through its middle, and the four partitions sit at the corners,
``u_part0`` (NW) and ``u_part1`` (NE) above it, placed R0 with their pins
on their south edge, and ``u_part2`` (SW) and ``u_part3`` (SE) below it,
placed MX so that their pins face north. The channels between the
northern and between the southern partitions are at most 10 um wide.

Partitions are 2:1 rectangles at 52% utilization, sized from the first
synthesis with every flop counted as a scan flop. The 52% is held to the
synthesized cells, counted with their scan twins, and the RAMs over the
core area, before placement. The placed and routed partition reads higher,
because placement buffers, the clock tree and hold cells are added, and
those figures are not held to 52% (the README, Status, gives them).

Each partition's four calendar RAMs sit on its outer edge, in one
orientation, each above the logic of its own port, with a channel on their
left for pin access and hold buffers. The eight table banks stand along
the spine, R0, spread between the quantizers (west) and dispatch (east).
Ingress registers sit at the west end of the spine and egress registers at
the east end, against the pins. Ingress pins are on the west edge and
dequeue pins on the east edge, both within the spine's height. AHB-Lite,
test, clock and reset pins are on the south edge, with the clocks in the
middle under the channel.

Partitions route on M1 to M6 with their power pins on M6. The top routes
signals up to M7. M8 and M9 carry only power, from bumps on a 50 um pitch
over the whole block.

Outline
~~~~~~~

The outline follows from the frozen RTL's synthesis, with every flop
counted as its scan twin:

.. list-table::
   :header-rows: 1

   * - quantity
     - partition
     - top
   * - cells (scan-counted)
     - 4,253.5 um2
     - 6,429.3 um2
   * - macros
     - 4 RAMs, 2,809.0 um2
     - 8 banks, 2,247.2 um2
   * - utilization aimed at
     - 52%, less 0.45% for taps
     - 42% in the spine
   * - core
     - 165.294 x 82.890 um
     - 344.898 x 230.040 um
   * - die
     - 167.454 x 85.050 um (14,242 um2)
     - 347.490 x 232.740 um (80,875 um2)

A partition's core area is (4,253.5 + 2,809.0) / (0.52 - 0.0045) =
13,700 um2. At 2:1 its height is the square root of half that, 82.77 um,
rounded up to 307 rows (82.890 um), and its width 13,700 / 82.890 um
rounded to whole sites (165.294 um). A margin of 1.08 um on each side
gives the die.

The top's width is two partitions and a channel of 9.954 um, which puts
the eastern partitions on an M5 track within the 10 um limit: 344.898 um
in whole sites, with 1.296 um margins. Its height is two partitions and
the spine. The spine holds the top's cells and the banks at 42%
utilization over the core's width, (6,429.3 + 2,247.2) / 0.42 / 344.898
= 59.90 um, rounded up to 222 rows (59.940 um), with 1.35 um margins.
The top's die area is 80,875 um2, which the limits can take as the goal
on ``die_area_um2``.

From release 2.0 both outlines, the top's spine of 222 rows and every
signal pin are given: they are release 1.2's, which the chip's floorplan,
bumps and routing to the block hold. The floorplan scripts place them from
``flow/pin_plan_srs_partition.tsv`` and ``flow/pin_plan_hillock_srs.tsv``,
tables of release 1.2's LEFs written by ``scripts/lef_pins.py``, and stop
on any other outline or a port without a row. The 1 GHz netlists fill
them to 52.12% (partition, floorplan check) and 42.1% (spine).

Cell count
~~~~~~~~~~

The requirements estimate 25,000 cells for each partition and 15,000 at
the top, about 115,000 placed instances for the block. The limits plan
50,000 cells for the partition and 30,000 for the top, and the sign-off
allows 1.5 times that at synthesis. Release 1.1 aims at 160,000 placed
standard cells for the block, at most 29,500 in each partition and 42,000
at the top. Placed standard cells below leave out taps (2,033 in the
partition, 3,387 at the top), fillers and spare cells (306 and 442). The
figures come from ``make cell-growth`` on the clean run of release 1.1
(the README names its commit).

.. list-table::
   :header-rows: 1

   * - level
     - estimated
     - planned
     - release 1.1 target
     - synthesized
     - placed, 1.0
     - placed, 1.1
   * - partition
     - 25,000
     - 50,000
     - 29,500
     - 25,389
     - 32,625
     - 28,296
   * - top
     - 15,000
     - 30,000
     - 42,000
     - 34,231
     - 48,761
     - 43,060
   * - block, four partitions and the top
     - about 115,000
     - 230,000
     - 160,000
     - 135,787
     - 179,261
     - 156,244

The partition meets its estimate at synthesis. The top does not, because
its table banks keep their request queues in flops: 8 banks of 8 entries
of 68 bits (4,352 flops) and 8 decrement queues of 24 entries of 9 bits
(1,728 flops), 6,080 of the top's 10,434 flops, with their write enables
and read multiplexers. The estimate left these queues out. They are sized
by the bank's service rule (Table details), so a smaller count would cut
the function.

From synthesis to the routed layout the cells grow as follows:

.. list-table::
   :header-rows: 1

   * - added by
     - partition, 1.0
     - partition, 1.1
     - top, 1.0
     - top, 1.1
   * - buffers and sizing of timing-driven placement and setup repair
     - 4,832
     - 2,947
     - 5,094
     - 5,019
   * - repair of slew, capacitance and fanout, and ties
     - 95
     - 92
     - 374
     - 470
   * - clock tree and bank or RAM taps
     - 337
     - 334
     - 1,539
     - 1,582
   * - port buffers
     - 176
     - 176
     - 574
     - 580
   * - lockup latches
     - 0
     - 0
     - 7
     - 7
   * - hold cells
     - 2,391
     - 419
     - 7,126
     - 1,341
   * - synthesized cells removed or merged by repair
     - -595
     - -1,060
     - -184
     - -168

Three causes made most of 1.0's growth, and release 1.1 removed them (the
run records, area recovery). Chain steps between two clock roots needed
hold cells after the tree, and the chains now keep each root's flops
together. The routed hold ECO padded ends that met its aim narrowly, and
now mends only ends below the hold floor plus the flow's measured gap to
the sign-off. The partition's ``scan_en``, which only the flow times in
the functional mode, had 356 ps for its tree of 6,212 SE pins, and the
repair grew that tree from 363 to 2,383 buffers. It now has the 600 ps
that the top's bound leaves it.

The top misses its target of 42,000 by 1,060 cells after three attempts:
the chain order with the new ECO (42,988 before the spares), hold repair
after the tree mending misses only (43,065), and clock leaves at a higher
slew (42,788, with the flow's setup down from +39.6 to +7.3 ps). What
remains is the function's fanout across the spine under its budgets
(5,019 placement and setup buffers, 660 of them in the ``scan_en`` trees
and 583 on the word pushed into the banks' queues) and a clock tree of
1,582 cells for 336 clock roots, many of them bank queue entries spread
along the spine.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for metal-only ECOs. They are
made after the chains are stitched and before detailed placement, which
legalizes them near their grid points. Every cluster holds the same 17
cells, all RVT:

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - inputs tied
   * - ``INVx1``
     - 3
     - low
   * - ``BUFx2``
     - 2
     - low
   * - ``NAND2xp5``
     - 2
     - high
   * - ``NOR2xp33``
     - 2
     - low
   * - ``AOI21xp5``
     - 1
     - low
   * - ``OAI21xp5``
     - 1
     - low
   * - ``AOI22xp5``
     - 1
     - high
   * - ``AO22x1`` (2:1 multiplexer)
     - 1
     - high
   * - ``DFFASRHQNx1``
     - 2
     - ``CLK`` and ``D`` low, ``RESETN`` and ``SETN`` high
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - \-

The kit has no multiplexer cell. An ``AO22x1`` with one of the cluster's
inverters on its select makes one (A1 = S, A2 = D1, B1 = !S, B2 = D0). The
flop is the kit's resettable flop without scan.

Each cluster has its own ties, and every input is tied to one of them:
the high tie drives 16 pins and the low tie 19. The outputs are left
unconnected. The spare flops' clock pins are tied low too, so the clock
tree builder does not see them. A dont_touch flop on a clock net stops
the builder, and as sinks the spares would load and skew the tree in all
32 copies of the block. Every spare cell and tie net is dont_touch, so no
repair resizes, buffers or removes them.

Spares are named ``spare_<cluster>_<n>``, their ties
``spare_<cluster>_tie_high`` and ``spare_<cluster>_tie_low``. The scan
checks list the spare flops apart from the chains, the cell growth table
counts them as a kind of their own, and the cell shares leave them out of
both the hold and the SLVT share.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - clusters
     - cells
     - farthest point where cells stand
   * - partition
     - 6 by 3 over the core
     - 18
     - 306
     - 19.6 um
   * - top
     - 13 by 2 over the spine
     - 26
     - 442
     - 20.5 um

The farthest point is the largest distance from a point of the core where
cells can stand (off the macros and their halos) to the nearest cluster's
centre. In the partition it is up to 24.2 um over the RAM in the north-east
corner, which no cluster can stand nearer to. A grid point inside a macro's
halo moves to the nearest place outside. At the top the end columns stand
6 um from the west and east edges of the core, at the ingress and dequeue
pins. The channels between the partitions have no clusters.

Budgets
-------

East interface. 720 ps of input and output delay leave 1,000 - 720 - 35
= 245 ps between the pins and the first or last register at 1 GHz (356 ps
at 900 MHz), so those registers sit within a few microns of the east pins,
and nothing but a buffer stands between them and the pins. Both counts
start at the mean clock arrival of the top's registers, so the derates
take about 5% of the insertion delay from each side of the window: some
48 ps at SS for setup and 28 ps at FF for hold (5% of about 480 and 280
ps, the reference register late and the capturing one early, or the other
way round).

East inputs' hold. On release 1.2's routed top, at FF, the east input
registers are clocked 39.4 ps after the reference register that the
budget counts from, and need 3.8 ps of hold and 8 ps of uncertainty, so
their inputs must take at least 51.2 ps from the pin. Two 190 ps hold
cells (HB3) stand there, which 1 GHz cannot carry: at SS the same paths
would miss setup by 48 ps. The sign-off allows the port registers 50 ps
of the mean arrival (5% of the period) at every corner, and every
picosecond that the capturing clock is early at SS comes out of the
setup window. The east input registers hung on the free branch of shift
group 3's tree, whose root net runs about 217 um of wire from the clock
root to the east edge, so against the mean, which the registers behind the
clock gates set, they were early at SS and late at FF (28 ps and 24 ps in
the first routed top at 1 GHz). A tap 30 ps ahead of the mean put them 69
ps from it at SS and failed the sign-off's clock check. They now hang on a
branch of their own from their group's root mux: a chain of the tree's
smallest buffer along the spine below the banks, whose delay scales with
the corner as the rest of the tree does, with as many stages as bring them
nearest 30 ps after the mean that the placement estimates (the tree's
registers come out about that much later on routed wires). Their hold is
met behind their own input buffer by the hold ECO, and the setup ECO then
chooses those hold cells for the most setup that keeps hold at its floor
and 1 ps. The input buffer and the register stay SLVT (the repairs had
made them an HB cell and an RVT flop with twice the setup time). The
window left between setup and hold varied from 33 to 40 ps between runs,
against the 35 ps that the two floors take together (run records, speed
grade 2.0).

West interface. 450 ps leave 515 ps at 1 GHz, enough for the skid
buffer's select on the input side. The ingress register's two clock gates
take ``ing_valid`` into their enables within the cycle, and the tree clocks
them about 200 ps ahead of the registers' mean, so the placement times
their clock pins that much early, and the hold ECO leaves the input
buffers alone.

Reset to the east outputs. ``rst_n`` reaches the readies and responses
through their reset gates within 1,000 - 720 - 35 = 245 ps of its pin. The
pin stands on the south edge under the channel between the southern
partitions, which has no rows, so 89 um of wire from the chip's driver
come before the first buffer, and 165 um of spine after it. That buffer is
an SLVT BUFx6f at the top of the channel and the gates stay as the tree
leaves them (NOR2x1 and larger, SLVT), both kept from the repairs, which
had made the buffer a BUFx12f and the gates NOR2xp33.

Partition boundary. Both sides of every partition port are registered,
so a spine crossing gets a whole cycle less clock skew and setup.

Flow table. A bank's read data arrives 218 ps after its clock (240 ps
with the 10% derate of a typical-only view), and the bank needs 50 ps of
setup. The read-modify-write is therefore split over two cycles: the
read, then the rank rule and the masked write with forwarding of the
word just written.

Static IR drop. 3% per rail at 1.25 times each workload's power is 2.4% at
the measured power. The top takes 2.1% (bumps to partition pins) and the
partition 0.3%, for both the functional and the shift workload. The bumps
alternate VDD and VSS on a 50 um pitch, so each rail's bumps are 70.7 um
apart. For IR the macros count 3 mW for each 256x64 and 2.5 mW for each
128x64 in functional mode, and 0.1 mW each in shift.

The sign-off's drop analysis adds these stated figures to the power of
each macro's own Liberty model at the workload, so in functional mode a
macro counts for both:

.. list-table::
   :header-rows: 1

   * - macro
     - Liberty model at the workload
     - stated
     - counted
     - run
   * - bank, 128x64
     - 4.98 mW
     - 2.5 mW
     - 7.48 mW
     - ``so_top2``
   * - calendar RAM, 256x64
     - 2.56 mW
     - 3.0 mW
     - 5.56 mW
     - ``so_partition``

The stated figures add 12 mW to the partition's 27.4 mW, and 68 mW to the
top's 185.5 mW (20 mW in the banks and 48 mW through the partitions). We
estimate that they raise the top's drop by 0.51 points on VDD (1.77%
against about 1.25%) and by 0.58 points on VSS (1.83% against about
1.25%), and leave the partition's drop unchanged, since its worst point
lies among the logic, away from the RAMs. The estimate and its method are
in the run records (macro power). The shift-mode drop checks take 0.1 mW in
place of each macro's Liberty power, so they count each macro once.

Hold buffers stay under 8% of cell area and SLVT cells at most 25% of the
instances at each level.

Threshold voltages
------------------

Release 2.0 keeps RVT as the base library. Synthesis maps to RVT and LVT
(RVT first, so flops come out RVT), the clock trees are LVT buffers, and
the repairs after placement may take any of the three. The first placement
at 1 GHz put the partition at +31.5 ps and its routed timing at +37.1 ps
in the sign-off, so the partition needs no plan of its own beyond what
the repairs choose. At the top every path that misses at 1 GHz ends at a
port, so the faster cells go there:

* the buffers that sign-off wants at every switching port are SLVT
  (BUFx2), since each port path has at most 245 ps inside the block;
* the ten registers that capture the east inputs take the SLVT twin of
  their flop, which has the same footprint, and they and their input
  buffers are kept from the repairs;
* the reset gates before the east outputs' buffers stay as the tree leaves
  them (NOR2x1 and larger, SLVT), and rst_n's port buffer is an SLVT
  BUFx6f at the top of the channel, both kept from the repairs;
* the hold ECO leaves the input and output buffers alone, so the reset's
  path to the east outputs keeps its SLVT buffers, and so does
  ``ing_valid``'s path to the ingress clock gates' enables.

SLVT stays at most 25% of the instances at each level, for leakage across
32 copies. The shares of each threshold voltage, and leakage apart from
dynamic power at the workload, are in the README against release 1.2.

RTL freeze
----------

The RTL is frozen as of the bridge's reset fix (commit 57158e5), the last
change that the first full pass of both levels called for. The outline
above is derived from it. From here on an RTL change needs a reason from
a report, a review or a failing test, and that reason goes into
``runs/``.

Release 2.0 freezes its RTL at commit a8d48ab: release 1.2's RTL with the
change of Changes after release folded in, and no change for timing. The
first routed pass at 1 GHz missed only on port paths, whose causes were in
the clock tree and the repairs, not in the logic (run records, speed grade
2.0), so nothing called for a change in the RTL. Its files equal those of
release 1.2 (f6b4b17 with ``eco/credit_stall_id.patch`` applied) byte for
byte, as does the reference model, so the function is release 1.2's cycle
for cycle by construction and needs no proof beyond that comparison.

The testbench is release 1.2's but for one mend of its crossing timing
(run records, Testbench mend). At 1.000 ns ``hclk`` is no longer a whole
number of core periods, and the credit-stall run, which had predicted the
core cycle of each register write from one write measured at its start,
failed. Each held write is now predicted from its own launching edge of
``hclk`` by a stated count of ``clk`` edges, no write is launched on a
``clk`` edge, ``clk`` comes back from the shift clocks on its own grid so
that the start phase of ``hclk`` holds for the whole run, that phase is a
plusarg, and a wait for the next core cycle no longer ends early in a
simulator that resumes it in the time step of a fabric edge. The RTL is
unchanged by the mend; the whole testbench passes at 1.000 and 1.111 ns
at four start phases and five seeds on the RTL and both netlists (run
records, Testbench phases).

Changes after release
---------------------

After release 1.1 the design changed only by engineering change orders
(ECOs) made in the metal layers of its routed top, with the top's spare
cells, each a patch that ``make`` applied to a copy of the sources. Release
1.2 holds ECO-1 and ECO-2 below in that form (commit f6b4b17). Release 2.0
is a new layout of both levels, at 1 GHz with the same function and the
same slot in the chip, so the two changes are now part of the RTL, the
testbench, the reference model and the design description, and ``eco/``
has left the main line.

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - request
     - change
     - reason
     - state
   * - ECO-1
     - ``ID[15:8]`` reads 2, so ``ID`` reads 0x53520216
     - software must tell a 1.2 part from a 1.1 part
     - release 1.2, metal only
   * - ECO-2
     - ``ERROR[1]`` ``CREDIT_STALL``, W1C, reset value 0
     - lets the chip see that its packet buffer broke the hold rule of
       the ingress interface
     - release 1.2, metal only
   * - 2.0
     - ``clk`` at 1.000 ns, every core-period bound and budget derived from
       it, SLVT port buffers and east input registers at the top, port
       buffers kept by the hold ECO, the east input registers on a clock
       branch of their own, the reset gates and rst_n's port buffer kept,
       the ingress clock gates' early clock seen at placement, the
       partition at release 1.2's outline
     - a faster grade of the same block for the chip; the port cells
       answer the east port paths that the first routed top at 1 GHz
       missed (run records, speed grade 2.0)
     - release 2.0, every mask; no RTL change

``CREDIT_STALL`` sets at the end of every core cycle in which the ingress
register holds a descriptor that cannot leave because a port of the pair
lacks a credit, whatever else also holds it (the flow table or a BIST
start). Writing 1 to bit 1 clears it, and a set in
the cycle of the clear wins, as for ``UNDERFLOW``. The core reset clears
it. ``UNDERFLOW`` and every other register are unchanged.

In release 1.2's netlist the flag is a spare flop on the free clock's leaf of
``UNDERFLOW``'s flop, with a spare AO22 as its scan multiplexer, in chain
7 between ``u_csr.count_low[1]`` and ``u_csr.underflow_flag``. Synthesis
had merged ``credit_ok`` into the ingress logic, so the stall is built
again beside the credit check from the lane shortages that remain, and it
reaches the register block through four spare BUFx2 along the spine. The
patch may change only M1 to M4 and V1 to V3; the runs record
(Release 1.2) gives the spares taken, the nets touched and their timing.
