Hillock-SRS interface
=====================

This note gives what is seen at the ports and registers of ``hillock_srs``
and of its hardened partition ``srs_partition``. A testbench written from
it alone must be able to predict every response, or know where the order
is free. The parameter values are those of ``srs_pkg`` (``RANKS`` = 22,
``DEPTH`` = 11).

Block ports
-----------

Every functional input is sampled, and every functional output is driven,
by a register at the edge of the block, except where a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     - \-
     - core clock, 1 GHz (900 MHz up to release 1.2)
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``hclk``
     - in
     - \-
     - fabric clock, 450 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - fabric reset, active low, asserted asynchronously, released through a synchronizer
   * - ``ing_valid[1:0]``
     - in
     - clk
     - a descriptor is presented on lane 0 and lane 1; lane 0 is older
   * - ``ing_desc0[95:0]``, ``ing_desc1[95:0]``
     - in
     - clk
     - the descriptors of lane 0 and lane 1 (format below)
   * - ``ing_ready``
     - out
     - clk
     - both lanes are taken in a cycle where it is high; a flop output, forced low while ``rst_n`` is low
   * - ``ing_port_hold[15:0]``
     - out
     - clk
     - port p has fewer than ``HOLD_MARGIN`` = 4 free credits
   * - ``ing_port_hold_long[15:0]``
     - out
     - clk
     - port p has fewer than ``HOLD_MARGIN + LONG_RESERVE`` = 8 free credits
   * - ``ing_long_limit[27:0]``
     - out
     - clk
     - copy of the ``LONG_LIMIT`` register; a tag at or above it is long
   * - ``deq_req_valid[1:0]``
     - in
     - clk
     - a dequeue request on lane 0 and lane 1
   * - ``deq_req_port0[3:0]``, ``deq_req_port1[3:0]``
     - in
     - clk
     - the port requested on each lane
   * - ``deq_ready``
     - out
     - clk
     - requests are taken in a cycle where it is high; a flop output, forced low while ``rst_n`` is low
   * - ``deq_rsp_valid[1:0]``
     - out
     - clk
     - a response on lane 0 and lane 1, seven cycles after its request
   * - ``deq_rsp_empty[1:0]``
     - out
     - clk
     - the response carries no descriptor
   * - ``deq_rsp_word0[63:0]``, ``deq_rsp_word1[63:0]``
     - out
     - clk
     - bits [63:0] of the dequeued descriptor; zero when the lane has no response or an empty one
   * - ``deq_nonempty[15:0]``
     - out
     - clk
     - the east count of port p is one or more
   * - ``deq_backlog[15:0]``
     - out
     - clk
     - the east count of port p is two or more
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - static
     - selects the shift clocks at the clock root; 0 in functional and BIST use
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - \-
     - shift clocks, 200 MHz, rising edges at 0, 1.25, 2.5 and 3.75 ns
   * - ``scan_en[3:0]``
     - in
     - scan_clk<k>
     - shift enable of the flops on ``scan_clk<k>``
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - see the specification, section Test
     - chains 2k and 2k+1 start in the top's shift group k, chains 8(p+1) to 8(p+1)+7 belong to partition p; a top chain's ``scan_out`` is timed on the shift clock of the group it ends in

``scan_out`` is driven low in the RTL and connected when the chains are
stitched. With ``test_mode`` at 0, ``scan_in`` has no effect and
``scan_en`` must be held low.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [23:0]
     - buffer pointer
   * - [37:24]
     - length in bytes
   * - [63:38]
     - flow hash; the flow table uses [49:38], the hash's bits [11:0]
   * - [67:64]
     - destination port, 0 to 15
   * - [95:68]
     - remaining-size tag, in 64-byte units

The calendar stores and returns bits [63:0] (the word). Port and rank
are implied by where the word is kept.

Enqueue
-------

A lane transfers in a cycle where ``ing_ready`` and its ``ing_valid`` bit
are both high. Either lane may be valid alone. Lane 0 of a cycle is older
than lane 1, and both are older than every later transfer.

Each descriptor takes a rank. The tag is quantized by the ``RANKS-1``
thresholds: the quantized rank is the number of ``THRESHOLD[i]`` that are
at or below the tag, whatever their order. The flow table entry is chosen
by hash bits [11:0] (4,096 entries). Entries are served in transfer order
for each entry. If the entry's count is not zero the descriptor takes the
entry's last rank, otherwise its quantized rank. The entry then holds
that rank and its count plus one. The descriptor is appended to the rank
FIFO of that rank at its destination port.

Flow order. Two descriptors with the same hash bits [11:0] and the same
port leave the block in transfer order. This is the only ordering that
the block keeps. Descriptors of different entries, or of one entry at
different ports, may leave in any order allowed by the pick rule.

Credits and holds. Each port has ``IQ_DEPTH`` = 12 credits. A credit is
taken when a descriptor for the port leaves the ingress register, and
returned when the descriptor is written into the port's calendar.
``ing_port_hold[p]`` in cycle t is high when
fewer than 4 credits of port p are free after every descriptor that left
the ingress register up to cycle t-1. A pair leaves it the cycle after
its transfer unless it waits for a credit or for the flow table. The
ingress register and the skid buffer behind it hold at most four
descriptors that the holds do not count yet, and the margin of 4 covers
them. ``ing_port_hold_long[p]`` is high when fewer than 8 are free.

The packet buffer must not present a descriptor for port p in a cycle in
which ``ing_port_hold[p]`` is high, nor one whose tag is at or above
``ing_long_limit`` in a cycle in which ``ing_port_hold_long[p]`` is high.
A packet buffer that keeps this rule never sees ``ing_ready`` fall for a
lack of credits, and up to 4 credits of each port stay for short
descriptors. A descriptor sent against the rule is still taken and kept;
if its port has no free credit, it waits in the ingress register, a pair
presented after it is taken into the skid buffer, and ``ing_ready`` is
low while the skid buffer holds a pair.

``ing_ready`` is low while the core is in reset, during the table sweep
that follows a core reset (128 cycles), during a BIST run and its drain
and clearing, and while the skid buffer holds a pair, which it takes
only while the ingress register waits for a credit or for the flow
table.

Dequeue
-------

A lane's request is taken in a cycle where ``deq_ready`` and its
``deq_req_valid`` bit are both high. A request in a cycle where
``deq_ready`` is low is ignored and gets no response.

Every taken request gets exactly one response on its own lane exactly
seven cycles later (``deq_rsp_valid`` in cycle t+7 for a request in cycle
t), with a conflict or without one. The response carries the port's pick
(below) in ``deq_rsp_word``, or sets ``deq_rsp_empty``:

* when the port's calendar holds no descriptor at the pick;
* on lane 1, when lane 0 requested the same port in the same cycle (lane
  0 is served first);
* never for another reason.

Pick. A request for port p serves the lowest-numbered rank FIFO of p
that is promoted, and otherwise the lowest-numbered non-empty rank FIFO,
and returns that FIFO's head. A rank FIFO is promoted when its
``AGE_LIMIT`` is not zero and the age of its head has reached it. The
head age counts age ticks (see ``AGE_PRESCALE``) from the cycle in which
the current head became the head, and stops at 255.

Requests meet at a port. Two requests to one port in consecutive cycles
take the first and then the second head in pick order. A request and a
calendar write at one port in one cycle: the dequeue is served first and
the write waits one cycle, so the request does not see the descriptor
being written. Whether a request in cycle t finds a descriptor that
``deq_nonempty`` does not count in cycle t is free. Requests to
different ports never wait for each other.

Decrements. Only a response that carries a descriptor sends its hash bits
[11:0] back to the flow table, where the entry's count is lowered by one.
A decrement that finds the count at zero leaves it at zero and sets
``ERROR.UNDERFLOW``. An enqueue whose entry count is 1,023 waits in its
bank queue until a decrement lowers it. With ``IQ_DEPTH`` = 12 credits and
``DEPTH`` = 11 this is not reachable, because an entry counts at most
16 x (11 + 12 + 1) = 384 descriptors (rank FIFO, input queue and write
stage of every port).

Table banks. Decrements and enqueues meet in the table bank of their entry
(hash bits [2:0]), which serves one of them a cycle, each kind in arrival
order. While the bank holds ``DEC_THRESHOLD`` or more decrements it serves
only decrements. Below that, when both kinds wait, it serves them in turn,
starting with an enqueue after a core reset. Only such cycles pass the
turn. A cycle at the threshold, or one in which only one kind waits,
leaves the turn where it was. An enqueue finds its entry's count lowered
by every decrement of the entry that the bank served before it.

East counts. For each port the block keeps a signed count. It rises by
one for each calendar write of the port (in an otherwise idle block a
descriptor taken in cycle t shows in ``deq_nonempty`` in cycle t+15),
falls by one for each taken request for the port, one cycle after
the request, and rises by one again for each empty response of the port,
in the cycle the response leaves. ``deq_nonempty[p]`` (count at least 1)
and ``deq_backlog[p]`` (count at least 2) are flop outputs; in cycle t
they count every request taken up to cycle t-2, every empty response
that left up to cycle t-1, and no write reported after cycle t-1. The
count never exceeds the number of descriptors in the calendar that no
taken request will claim.

Request rule. An arbiter that keeps this rule never gets an empty
response: in cycle t it may request port p on one lane when
``deq_nonempty[p]`` is high and it had no request for p taken in cycle
t-1, or when ``deq_backlog[p]`` is high and it had exactly one request for
p taken in cycle t-1. It never requests one port on both lanes of a
cycle. A port with a backlog can so be dequeued in every cycle.

A response that carries a descriptor in cycle t has its decrement in
its bank's queue from cycle t+1, and ``deq_ready`` in cycle t is low
when a decrement queue held ``DEC_THRESHOLD`` or more in cycle t-1.
``deq_ready`` is a flop output. It is low while the core is in reset,
during the table sweep, during a BIST run with its drain and clearing,
and while any bank's decrement queue holds ``DEC_THRESHOLD`` = 6 or more
decrements. Each decrement queue holds ``DEC_DEPTH`` = 24, so it takes
all decrements of the 14 requests that can still be in flight when
``deq_ready`` falls. ``deq_nonempty`` and ``deq_backlog`` are zero while
``deq_ready`` is held low for a sweep, or for a BIST start with its drain,
run and clearing.

Latency. The response comes seven cycles after the request, which meets
the bound of eight cycles with one to spare.

Registers
---------

The slave answers 32-bit accesses (``hsize`` = 2) at word-aligned
addresses in a 4 KB window. Any other size, a misaligned or unmapped
address, a write to a read-only register, or any access while the core
is in reset, gets an ERROR response and changes nothing. ``htrans`` of
NONSEQ and SEQ are served alike, IDLE and BUSY are ignored. Every access
is held and carried across to the core domain, so it takes about ten
``hclk`` cycles, with ``hreadyout`` low meanwhile. An ERROR is two
cycles: ``hreadyout`` low with ``hresp`` high, then both high.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - address
     - name
     - access
     - reset value
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x53520216
     - [31:16] 0x5352, [15:8] version (2 from release 1.2, 1 before), [7:0] ``RANKS``
   * - 0x004
     - ``CTRL``
     - WO
     - \-
     - [0] ``BIST_START``: writing 1 asks for a BIST run; the response is OKAY when the run starts and ERROR when it is refused. Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``BIST_BUSY`` (from acceptance until ``BIST_DONE`` sets, through the table sweep), [1] ``BIST_DONE`` (the last run, its clearing and its sweep ended; cleared when a start is accepted), [2] ``BIST_FAIL`` (some macro failed in the last run), [3] ``SWEEP_BUSY``
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - [0] ``UNDERFLOW``: a decrement found a count at zero; [1] ``CREDIT_STALL`` (from release 1.2): the ingress register held a descriptor that could not leave for lack of a credit at its port (see the specification, Changes after release)
   * - 0x010
     - ``BIST_RESULT``
     - RO
     - 0
     - [23:0] fail bit of each macro in the last run: [7:0] table banks 0 to 7, [8+4p+i] calendar of port 4p+i
   * - 0x014
     - ``AGE_PRESCALE``
     - RW
     - 0
     - [15:0] an age tick every value + 1 core cycles; 0 stops the ticks
   * - 0x018
     - ``LONG_LIMIT``
     - RW
     - 0x0FFFFFFF
     - [27:0] the tag from which ``ing_port_hold_long`` applies
   * - 0x100 + 4i
     - ``THRESHOLD[i]``
     - RW
     - 0x0FFFFFFF
     - [27:0], i = 0 to ``RANKS-2``
   * - 0x200 + 4r
     - ``AGE_LIMIT[r]``
     - RW
     - 0
     - [7:0], r = 0 to ``RANKS-1``; 0 never promotes rank r

Unused register bits read as zero. A register write takes effect in the
core before the write's response is given.

BIST
----

A write of 1 to ``CTRL.BIST_START`` first lowers ``ing_ready`` and
``deq_ready`` and waits 24 cycles for the pipeline to drain. The start is
accepted only if then every stage from the ingress register to the
calendars is empty, every calendar is empty (all east counts zero), no
response is outstanding and every table queue is empty. Otherwise the
write is answered ERROR and the readies rise again. An accepted start
runs a March C- test on all 24 macros at once, clears every rank FIFO's
pointers, occupancy and head age, and sweeps the flow table. Only then
do the readies rise and ``STATUS.BIST_DONE`` set. ``BIST_START`` while a
run or a sweep is busy is refused at once, without lowering the readies.

Resets
------

Core reset (``rst_n``) alone. All core state is cleared: calendars are
emptied, every descriptor and dequeue request in flight is dropped, and
no response is given to a request taken before the reset. ``ing_ready``
and ``deq_ready`` fall in the cycle where ``rst_n`` falls, without
waiting for a clock edge, and stay low until the table sweep that follows
the release ends. ``deq_rsp_valid``, ``deq_rsp_empty`` and the response
words are forced low while ``rst_n`` is low, so no response leaves for a
request that the reset dropped. The registers return to their reset
values. An AHB
access during the core reset, or one that was being served when it came,
is answered ERROR. The fabric side goes on.

An access cut by the core reset may already have been served by the core,
and a write then shows in its register until the reset clears it. If it
had not been served, its ERROR response leaves ``hrdata`` as it was. This
holds for a reset that keeps ``rst_n`` low for an ``hclk`` period or
longer. A shorter one can pass between two ``hclk`` edges unseen by the
slave, and ``hrdata`` then follows no rule.

Fabric reset (``hresetn``) alone, held low for two rising edges of
``hclk`` or more. The slave returns to idle with
``hreadyout`` high. An access that had reached the core before the reset
may or may not take effect, and no response is given for it, since the
master is reset too. An access whose address phase comes in the first
cycle after ``hresetn`` rises is taken and served in full. The core goes
on without a stall.

No port takes a transfer while the logic behind it is in reset: the two
readies are forced low by ``rst_n`` itself, and the slave holds
``hreadyout`` low for an access taken while its own synchronized reset
is still active until it has served it.

Partition ports
---------------

``srs_partition`` serves four ports. Every input is registered on entry
and every output leaves from a register.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - the partition's clock from the clock root
   * - ``rst_n``
     - in
     - synchronous reset, active low, from a register of the top
   * - ``enq_valid[1:0]``
     - in
     - an enqueue on each lane; lane 0 is older
   * - ``enq_port[3:0]``
     - in
     - local port of lane l in bits [2l+1:2l]
   * - ``enq_rank[11:0]``
     - in
     - rank of lane l in bits [6l+5:6l]
   * - ``enq_word[127:0]``
     - in
     - word of lane l in bits [64l+63:64l]
   * - ``cal_write[3:0]``
     - out
     - high for one cycle after each edge that writes a word into the calendar of local port i; returns a credit and raises the east count
   * - ``deq_valid[1:0]``
     - in
     - a dequeue request on each lane for a port of this partition
   * - ``deq_port[3:0]``
     - in
     - local port of lane l in bits [2l+1:2l]
   * - ``rsp_valid[1:0]``
     - out
     - the response of lane l, three cycles after its request is on ``deq_valid``
   * - ``rsp_empty[1:0]``
     - out
     - the response is empty
   * - ``rsp_word[127:0]``
     - out
     - word of lane l; zero unless the lane has a non-empty response
   * - ``age_tick``
     - in
     - one-cycle pulse from the top's prescaler
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[7:0]``
     - in
     - writes ``AGE_LIMIT[cfg_addr]``
   * - ``bist_start``
     - in
     - one-cycle pulse: run March C- on the four calendar RAMs, then clear the calendars
   * - ``bist_done``
     - out
     - high from the end of the partition's run and clearing until the next start
   * - ``bist_fail[3:0]``
     - out
     - calendar RAM i failed in the last run
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan; ``scan_out`` is low in the RTL

The partition's input queue for each port holds ``IQ_DEPTH`` = 12
descriptors and never overflows, because the top sends a port no more
descriptors than it has credits. Both lanes may carry the same port in
one cycle.
