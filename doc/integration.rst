Hillock-SRS integration notes
=============================

``hillock_srs`` is a hard block of 347.490 x 232.740 um (80,875 um2) in
ASAP7, and the chip places 32 copies of it. Each copy schedules sixteen
egress ports at 1 GHz (900 MHz up to release 1.2), takes its descriptors on the west edge, answers
dequeue requests on the east edge and is programmed over AHB-Lite on the
south edge. It draws its supplies only from bumps on its own M8 and M9
mesh. These notes give what the chip needs to place, power, clock, reset,
test and time the copies. Behaviour at the ports and the registers is in
the interface note, and the structure in the specification. Every figure
names its run, and the runs are listed at the end.

Outline and pins
----------------

The block is a rectangle with four hardened partitions (``srs_partition``,
167.454 x 85.050 um) at its corners and a spine between them, 59.94 um
high, that holds the top's logic and the eight flow-table banks. The core
is inset 1.296 um from the east and west edges and 1.35 um from the north
and south edges. All 609 signal pins lie on three edges. The north edge
has none.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - edge
     - ports
     - pins
     - layers
     - span from the die's lower-left corner
   * - west
     - ``ing_valid``, ``ing_desc0``, ``ing_desc1``, ``ing_ready``,
       ``ing_port_hold``, ``ing_port_hold_long``, ``ing_long_limit``
     - 255
     - M4, M6
     - y = 89.7 to 128.3 um
   * - east
     - ``deq_req_*``, ``deq_ready``, ``deq_rsp_*``, ``deq_nonempty``,
       ``deq_backlog``
     - 175
     - M4, M6
     - y = 91.8 to 114.6 um
   * - south
     - AHB-Lite (86), ``clk``, ``hclk``, ``scan_clk0`` to ``scan_clk3``,
       ``rst_n``, ``hresetn``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 179
     - M7
     - x = 133.8 to 213.7 um; clocks at 173.8 to 175.2 um, resets and
       ``test_mode`` at 175.3 to 177.7 um

Pin positions are from the routed top of the clean run at d02a403
(``final.def``), and the abstract of the hand-off gives each one.

Placement in the chip
---------------------

The block uses every layer over its whole outline. Signals route up to M7
at the top and up to M6 inside the partitions. M7 runs vertically over the
partitions too. It carries part of the top's signals there (33,911 um of
M7 wire in all, ``so_top`` at d02a403) and the M7 supply straps that join
the partitions' M6 supply pins. M8 and M9 carry only the supply mesh. The
abstract therefore blocks M1 to M9 across the whole outline, and nothing
of the chip's may be placed or routed over any part of the block, the
partitions included. The chip's wires reach the block only at its pins, in
channels along the west, east and south edges.

The supply mesh is laid under the bump sites (see Power), so the chip must
place each copy with its bump sites on the chip's 50 um bump grid. The
sites are centred on the die, and the VDD and VSS pattern maps onto itself
when the block is mirrored, so R0, MX, MY and R180 all keep it. R90 and
R270 would turn the M8 and M9 straps across the chip's own. Copies stepped
by a whole number of bump pitches (for example 350 x 250 um, which leaves
2.51 um and 17.26 um between dies) keep every site on the grid. With an odd
number of pitches between copies their rails do not continue one
checkerboard, and the chip's bump map follows each copy's sites. Abutting
copies and the channel widths needed for the edge pins were not checked.

Power
-----

The top's grid has rails on M1 and M2, M5 and M6 straps in the spine,
M7 straps of 0.544 um on a 5.4 um pitch over the whole block, and an M8
and M9 mesh of 2.0 um straps, 2.0 um apart, on a 12.5 um pitch. A VDD and
VSS pair of M8 straps runs under every bump row and a pair of M9 straps
under every bump column. The abstract gives the M9 straps as the block's
``VDD`` and ``VSS`` pins. The partitions are fed over their M6 straps from
the top's M7.

Bumps stand on a 50 um pitch in seven columns and five rows, at x =
23.745 + 50c um and y = 16.370 + 50r um from the die's lower-left corner,
with 16 um pads. VDD takes the sites where c + r is even (18 bumps) and
VSS the others (17 bumps), a checkerboard in which each rail's bumps are
70.7 um apart. The drop analysis took the rail's M8 and M9 straps under
each pad, at points 2 um apart, as ideal sources (312 points for VDD and
291 for VSS), so the chip's bump map must give each site the rail listed
here.

Of the chip's drop budget the block takes 3% of 0.70 V per rail at 1.25
times the power of each workload, from its bumps to its cells. That is
2.4% at the measured power, of which the top has 2.1% (bumps to partition
pins) and each partition 0.3%. The package and anything above the bumps
are the chip's. The two levels' drops add, and the table adds each rail's
worst drop at both levels although the worst points lie apart.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 22 13 13

   * - workload
     - power of a copy
     - top, VDD and VSS
     - partition, VDD and VSS
     - block, worst rail
     - at 1.25 times the power
   * - functional
     - 205.1 mW (``so_top``)
     - 1.95%, 2.01% (``so_top``)
     - 0.21%, 0.21% (``so_partition``)
     - 2.22% (15.5 mV)
     - 2.78% of 3%
   * - scan shift
     - 34.67 mW (own checks)
     - 0.324%, 0.466% (own checks)
     - 0.104%, 0.101% (own checks)
     - 0.567%
     - 0.709% of 3%

The table is from the clean run at d02a403. Both workloads are static
analyses at TT. The functional one is the testbench's sustained run and
the shift one a pseudo-random fill shifted through every chain. The
functional 205.1 mW is 293 mA at 0.70 V, about 16.3 mA a VDD bump on
average, and 6.56 W for 32 copies. The power and drop rest on the macros'
typical-only models and on the budgets that the specification gives the
macros for IR, so they are estimates. The sign-off
adds each macro's stated budget to the power of its Liberty model, so every
macro counts for more than its budget (see the record Macro power in the
drop analysis). We give the sign-off's figures, which lie on the safe
side.

.. image:: images/ir_hillock_srs_func.png
   :width: 600

The map is the top's functional drop of ``so_top`` at d02a403. The worst
points lie in the spine, at table bank 3 (VDD) and table bank 5 (VSS).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - clock
     - period
     - waveform
     - use
   * - ``clk``
     - 1.000 ns (1 GHz); 1.111 ns up to release 1.2
     - 50% duty
     - func and bist; the core and the four partitions
   * - ``hclk``
     - 2.222 ns (450 MHz)
     - 50% duty, asynchronous to ``clk``
     - func and bist; the AHB-Lite slave
   * - ``scan_clk0`` to ``scan_clk3``
     - 5.0 ns (200 MHz)
     - rise at 0, 1.25, 2.5 and 3.75 ns, high for 2.5 ns
     - shift; one tester source for all four
   * - ``test_mode``
     - static
     - \-
     - 1 in shift, 0 in func and bist

Nine clock-root muxes in the middle of the spine select between the
functional and the shift clocks: one for each top shift group, one for the
fabric and one for each partition. They are plain gates, so ``test_mode``
must change only while ``clk``, ``hclk`` and the four shift clocks are all
low. The shift clocks must keep their order and their quarter-period
stagger, because the top's chains step from one shift group to the next
through lockup latches that rely on it (see Scan).

The port budgets below count from the mean clock arrival at the block's
registers, so the chip's tree must bring each clock pin early by the
insertion delay of its tree. The table gives the sign-off's clock arrivals
on the routed top of the clean run at d02a403 (``so_top``), in ps from the
clock's rising edge at the pin. Each mean is taken over the tree's flops
and lockup latches, as the sign-off takes it.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - clock
     - reaches
     - SS
     - TT
     - FF
   * - ``clk``
     - 10,345 top flops, mean (earliest to latest)
     - 488.0 (448.7 to 525.3)
     - 357.4 (329.1 to 383.6)
     - 284.8 (260.3 to 309.3)
   * - ``hclk``
     - 90 fabric flops
     - 276.6
     - 203.1
     - 162.8
   * - ``scan_clk0``
     - top group 0
     - 358.3
     - 266.5
     - 216.2
   * - ``scan_clk1``
     - top group 1
     - 335.3
     - 249.0
     - 201.9
   * - ``scan_clk2``
     - top group 2
     - 339.2
     - 250.7
     - 202.4
   * - ``scan_clk3``
     - top group 3 and the fabric
     - 409.7
     - 297.2
     - 236.2

The registers at the ports lie within 23.4 ps of the mean at SS for
``clk`` and within 4.3 ps for ``hclk`` (``so_top`` at d02a403). In shift
the fabric's 90 flops take ``scan_clk3`` about 149 ps (SS) and 88 ps (FF)
before the core flops of group 3, which share the clock with them. The
sign-off's clock check finds the farthest of them, ``u_bridge.wdata[22]``,
146.4 ps before the mean of ``scan_clk3`` at SS, within its bound of
250 ps.

The partition's own tree takes a mean of 183.0 ps at SS from its ``clk``
pin to its registers, with 22.1 ps between the earliest and the latest,
and 137.9 ps at TT and 113.0 ps at FF (the partition's flow in the clean
run at d02a403). On release 2.0's routed top (the clean run at cf69ec8,
whose layout the run at d02a403 rebuilt unchanged; record Clock insertion of
the routed top) ``clk`` reaches the partitions' ``clk``
pins at 253.2 to 264.1 ps at SS, 184.7 to 193.4 ps at TT and 146.8 to
154.0 ps at FF, so their registers sit at about 436 to 447 ps at SS, 323
to 331 ps at TT and 260 to 267 ps at FF, against a mean of 489.5, 358.7
and 285.8 ps over the top's own 10,345 ``clk`` flops. ``hclk``'s fabric
tree takes 278.1, 204.4 and 163.8 ps. The record gives every tree at each
corner, with the shift clocks.

Resets
------

Both resets are active low, asserted asynchronously and released through
a two-flop synchronizer of their own domain. Everything behind them resets
synchronously, so their clocks must run while they are low. The four flops
of the two synchronizers have an asynchronous reset, and they are the only
flops of the block that are on no scan chain.

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 30

   * - reset
     - alone, it
     - hold it low for
     - first access after it ends
   * - ``rst_n``
     - clears all core state and empties the calendars, drops every
       descriptor and request in flight, forces ``ing_ready``,
       ``deq_ready`` and the response outputs low at once, and returns the
       registers to their reset values. AHB-Lite accesses are answered
       ERROR. The fabric goes on.
     - three rising edges of ``clk``, which carry it through the relay
       registers into the partitions
     - ``ing_ready`` and ``deq_ready`` rise at the 132nd rising edge of
       ``clk``, counting as the first the edge that samples ``rst_n`` high.
       An AHB-Lite access is answered ERROR, with no effect, until the
       core's reset has crossed into ``hclk`` (three ``clk`` edges, then
       two ``hclk`` edges). Later accesses are served, also during the
       128-cycle table sweep.
   * - ``hresetn``
     - returns the slave to idle with ``hreadyout`` high. An access that
       had reached the core may or may not take effect, and gets no
       response. The core goes on without a stall.
     - two rising edges of ``hclk``
     - an access whose address phase comes in the first ``hclk`` cycle
       after ``hresetn`` rises is taken and served in full

The reset-to-ready count is checked exactly by the testbench (the
``reset_core`` run in ``so_top``), and the access in the first cycle after
``hresetn`` by its ``reset_fabric`` run. The shortest reset lengths in the
table follow from the RTL and were not run as such. A safe first access
after ``rst_n`` is to read ``ID`` or ``STATUS`` until it answers OKAY.
The interface note, section Resets, gives the full behaviour.

Port budgets and port registers
-------------------------------

Every input delay and output delay counts from the mean arrival of its
clock at the block's registers (see Clocks), with 35 ps of setup and 8 ps
of hold uncertainty. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and
each output loaded with 5 fF. The budget is what the chip's side of the
path may take, minimum and maximum.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 16 22

   * - interface
     - ports
     - clock
     - chip's side
     - left inside the block
   * - west
     - ``ing_*`` inputs and outputs
     - ``clk``
     - 0 to 450 ps
     - 515 ps
   * - east
     - ``deq_*`` inputs and outputs
     - ``clk``
     - 0 to 720 ps
     - 245 ps
   * - AHB-Lite
     - ``h*`` inputs and outputs
     - ``hclk``
     - 0 to 1,111 ps
     - 1,076 ps
   * - scan, in shift
     - ``scan_in``, ``scan_en``, ``scan_out``
     - ``scan_clk<k>``
     - 0 to 1,111 ps
     - 3,854 ps
   * - ``rst_n``
     - to the synchronizer and through gates to ``ing_ready``,
       ``deq_ready`` and the response outputs
     - none
     - at most 1,000 ps from the pin, no hold
     - \-
   * - ``hresetn``
     - to the synchronizer
     - none
     - at most 2,222 ps from the pin, no hold
     - \-
   * - ``scan_en``, ``scan_in``, in func and bist
     - static
     - none
     - at most 1,000 ps from the pin, no hold
     - \-
   * - ``scan_out``, in func and bist
     - no data
     - ``clk``
     - 0 to 100 ps
     - \-

``rst_n`` is the one input that reaches outputs through logic alone. A
fall of ``rst_n`` must reach ``deq_ready`` and the responses within the
1,000 ps bound less the 720 ps east budget and the uncertainty, 245 ps from
the pin at SS: in the clean run of release 2.0 the worst such path, to
``deq_rsp_word1[54]``, meets it with 24.1 ps to spare (``so_top`` at
d02a403), so a copy's readies and responses fall within about 221 ps of
its ``rst_n`` pin at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - ports
     - register
     - tree
   * - ``ing_valid``, ``ing_desc0``, ``ing_desc1``
     - the skid buffer (``u_ingress.skid_valid_q``, ``skid_desc_q``) and,
       through the skid select, the ingress register (``in_valid``,
       ``in_desc``)
     - group 0
   * - ``ing_ready``
     - ``u_ingress.ready_q``, gated by ``rst_n`` after the flop
     - group 0
   * - ``ing_port_hold``, ``ing_port_hold_long``
     - ``u_dispatch.ing_port_hold``, ``ing_port_hold_long``
     - group 2
   * - ``ing_long_limit``
     - the ``LONG_LIMIT`` register, ``u_csr.long_limit``
     - group 3
   * - ``deq_req_valid``, ``deq_req_port0``, ``deq_req_port1``
     - ``u_egress.request_valid_q``, ``request_port_q``
     - group 3
   * - ``deq_ready``
     - the egress ready flop, gated by ``rst_n``
     - group 3
   * - ``deq_rsp_valid``, ``deq_rsp_empty``, ``deq_rsp_word0``,
       ``deq_rsp_word1``
     - the east output register (``u_egress.response_valid_q``,
       ``response_empty_q``, ``g_response[l].word_q``), gated by ``rst_n``
     - group 3
   * - ``deq_nonempty``, ``deq_backlog``
     - ``u_egress.deq_nonempty``, ``deq_backlog``
     - group 3
   * - ``hsel``, ``htrans[1]``, ``hready``
     - the bridge's state register and the enable of its address clock
       gate
     - fabric
   * - ``haddr``, ``hwrite``, ``hsize``, ``hwdata``
     - ``u_bridge.addr``, ``write``, ``size`` and ``wdata``, each behind a
       clock gate
     - fabric
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``u_bridge.hrdata``, ``hreadyout``, ``hresp``
     - fabric

``htrans[0]`` and ``hwdata[31:28]`` are not read. Each input is buffered at
its pin. Between an output register and its pin there are only buffers and,
on the readies and responses, the ``rst_n`` gate.

Memory BIST
-----------

Memory BIST runs March C- on all 24 macros at once, the eight table banks
from the top's engine and each partition's four calendar RAMs from its
own. It is started and read over AHB-Lite. A start is accepted only when
the block is empty, so the chip must first stop sending descriptors and
dequeue every calendar, until every east count is zero (all
``deq_nonempty`` low) and no response is outstanding.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - step
     - access
     - result
   * - start
     - write 1 to ``CTRL`` (0x004)
     - both readies fall and the block waits 24 cycles to drain. OKAY
       when the run starts, ERROR when it is refused (pipeline not empty,
       or the core in reset). A start while a run or a sweep is busy is
       refused at once, without lowering the readies
   * - poll
     - read ``STATUS`` (0x008)
     - ``BIST_BUSY`` [0] is high until the run, its clearing and the table
       sweep end, then ``BIST_DONE`` [1] is set
   * - result
     - read ``STATUS`` and ``BIST_RESULT`` (0x010)
     - ``BIST_FAIL`` [2] is set if any macro failed. ``BIST_RESULT`` bits
       [7:0] are table banks 0 to 7 and bit 8 + 4p + i the calendar RAM
       of port 4p + i

After the run the calendars are empty, the flow table is swept and both
readies rise again. A run takes about 2,700 ``clk`` cycles (2.7 us) from
the start to ``BIST_DONE``. On the routed netlist, polling ``STATUS``
found ``BIST_DONE`` 2,726 core cycles after the start was answered, with
``BIST_RESULT`` 0x000000 (own checks of the clean run at d02a403). Each
register access takes about ten ``hclk`` cycles.

Scan
----

Every flop but the four synchronizer flops is a scan flop. There are 40
chains, eight at the top and eight in each partition, all shifted at once
at 200 MHz. The longest has 1,304 flops, so a load takes 1,304 shift
cycles (6.52 us). The chain description of the hand-off lists each chain's
first and last flop, its shift clocks and enables, its polarity and its
lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 12 16 32 14 12 14

   * - chains
     - level
     - shift clocks, start to end
     - flops
     - latches
     - ``scan_out`` timed on
   * - 0, 1
     - top
     - ``scan_clk0``, then ``scan_clk1``
     - 1,303, 1,304
     - 1 each
     - ``scan_clk1``
   * - 2, 3
     - top
     - ``scan_clk1``
     - 1,304 each
     - 0
     - ``scan_clk1``
   * - 4, 5
     - top
     - ``scan_clk2``, then ``scan_clk1``
     - 1,304 each
     - 1 each
     - ``scan_clk1``
   * - 6
     - top
     - ``scan_clk3`` (core), then ``scan_clk2``
     - 1,304
     - 1
     - ``scan_clk2``
   * - 7
     - top
     - ``scan_clk3`` (core, then fabric), then ``scan_clk2``
     - 1,304
     - 2
     - ``scan_clk2``
   * - 8(p+1) to 8(p+1)+7
     - partition p
     - ``scan_clk<p>``
     - 767 or 768
     - 0
     - ``scan_clk<p>``

Chain lengths and latches are from the chain lists of both routed levels
in the clean run at d02a403 (seven lockup latches at the top, none in the
partitions). The scan shift simulation moved data through all 40 chains
without a mismatch (own checks of the same run).

Each ``scan_en[k]`` enables the scan flops and clock gates of top shift
group k and of partition k. Six top chains pass through two groups, so all
four enables must be high together while the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 14 52 14 20

   * - pin
     - enables
     - shift clock
     - func and bist
   * - ``scan_en[0]``
     - ingress, quantizers, table banks 0 and 1; partition 0
     - ``scan_clk0``
     - held low
   * - ``scan_en[1]``
     - flow-table control, banks 2 to 4; partition 1
     - ``scan_clk1``
     - held low
   * - ``scan_en[2]``
     - dispatch, banks 5 and 6; partition 2
     - ``scan_clk2``
     - held low
   * - ``scan_en[3]``
     - egress, registers, BIST control, bank 7, the AHB-Lite bridge;
       partition 3
     - ``scan_clk3``
     - held low

In shift, ``scan_en[k]`` and the ``scan_in`` bits of chains 2k, 2k+1 and
of partition k may change from the rising edge of ``scan_clk<k>`` as the
registers see it (the pin's edge plus the tree's insertion in Clocks) and
must arrive within 1,111 ps of it, half the fabric period. ``scan_out``
is timed for a capture outside at the next rising edge of its clock in the
table, with 1,111 ps left to the tester. The worst hold in shift is
+12.2 ps at FF, on a chain step in the flow table. The worst from a scan
input is +22.4 ps at FF, from ``scan_in[1]`` into the first flop of chain
1, and the worst into a partition +29.0 ps at FF, from ``scan_in[33]``
into partition 3 (``so_top`` at d02a403).

While the chains shift, the chip must not sample the block's functional
outputs, which toggle with the shifted data. The shift mode's false path to
those outputs rests on this. Timed in shift with their functional budgets
against the shift clocks, the west and east outputs met setup and hold on
release 2.0's routed top (worst hold +50.0 ps at FF), but the AHB-Lite
outputs missed hold by 12 ps at FF, because the fabric's registers take
``scan_clk3`` well ahead of the mean of its registers (see Clocks). The
hold cells that mend them changed the top's layout enough to move its
east inputs below 0 ps of setup, so the false path stays (the record Timing
exceptions).

The block ignores its functional inputs while it shifts, and they are a
false path in shift too. The scan shift simulation with those inputs toggling
between the shift edges compared 27,427 bits on all 40 chains without a
mismatch (own checks of the clean run at d02a403). In func and bist
``scan_out`` carries no data. It is still timed there, against ``clk``
with 100 ps (a tenth of the period) outside.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry clusters of spare cells: inverters, buffers, NAND2,
NOR2, AOI21, OAI21, AOI22, an AO22 that serves as a 2:1 multiplexer, and
two resettable flops without scan (``DFFASRHQNx1``). There are 18
clusters (306 cells) in each partition and 26 (442 cells) along the top's
spine, so that every point where cells stand in a partition and in the
spine is within about 20 um of one (the specification, Spare cells). The
hand-off's spare list (``<level>_spares.tsv``, also written by ``make
spares-partition`` and ``make spares-top`` into the level's build folder)
gives each spare's name, cell, place, cluster and whether it is free or
used, from the final database.

An ECO that changes only the metal is made as release 1.2's was
(``flow/eco.mk``, ``runs/eco_release_1_2.rst``):

- It starts from the released routed database, rebuilt by ``make`` and
  checked against the recorded hashes of its final DEFs.
- It takes free spares by the nets they load, not by distance alone: a
  late net gets a short stub into a spare beside its driver, and a long
  run gets spare BUFx2 along the way.
- It clears dont_touch on each spare it takes and on that cluster's tie
  nets for the edit, moves the inputs from the ties to the logic nets and
  connects the output. Unused inputs stay on the ties.
- For a multiplexer it joins the select to A1 of the AO22, its inverse
  (an inverter, or a NOR2 that also applies a reset) to B1, and the data
  to A2 (select high) and B2 (select low).
- A flop takes ``CLK`` from a leaf net of the clock root that its logic
  belongs to, near an existing sink. It joins a scan chain in metal, with
  the AO22 as its scan multiplexer, between two flops of its own leaf.
- It routes only the touched nets, with every other net held, on M1 to
  M4, and is signed off with a configuration of its own, under the
  level's name, whose ``frozen`` table holds the released placement, base
  layers, clock tree and upper layers, excepting only the new clock sink.

The placement of every cell stays as released, so the masks below the
first metal are unchanged. A change inside the partition applies to all
four of its copies in each top, and a change at either level to all 32
copies in the chip. A spare flop that is taken adds one sink to a leaf of
the tree, and that leaf's hold and skew are checked again.

Release 1.2
-----------

Release 1.2 changes only the top: ``ID`` reads 0x53520216, and
``ERROR[1]`` (``CREDIT_STALL``) flags a descriptor held in the ingress
register for lack of a credit (interface note, register map). A chip that
holds release 1.1's masks needs new masks for M1, V1, M2, V2, M3, V3 and
M4 of the block; the front end, V0 and everything from V4 and M5 up stay as
they are, and the partitions do not change at all. The block's abstract
(LEF) is the same as 1.1's, so the chip's floorplan and routing stand;
its netlists, parasitics, timing models, chain description and spare list
change, and the chip's timing and scan patterns must be taken again from
1.2's views. Chain 7 has one more flop (1,305).

The ECO took 19 of the top's 442 spares (clusters 1, 2, 3, 5, 7 and 9)
and routed 48 nets, 545 um of new wire on M2 to M4. Software tells 1.2
from 1.1 by ``ID[15:8]``.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade of release 1.2: the same function cycle
for cycle at every port and register (``ID`` still reads 0x53520216), in
the same slot of the chip, laid out anew at both levels. Every mask is
new. The top's abstract keeps release 1.2's outline, signal pins and M9
supply straps (``runs/release_2_0_lef.txt`` compares the two LEFs), so the
chip's floorplan, bumps and routing to the block stand. A chip that holds
1.2 must take again from 2.0's hand-off:

* the timing models of both levels at 1 GHz, one for each mode and corner,
  and the block's SDCs, one for each mode and corner, whose core-period
  bounds are now 1,000 ps and whose ``scan_out`` budget in func and bist
  is 100 ps;
* the netlists, parasitics, chain description and spare list, since the
  cells and their order are new;
* the power and drop figures: 205.1 mW for the block at the functional
  workload (83.0 mW of the top's own, 30.52 mW for each partition; 183.4
  mW in 1.2), of which 1.11 mW is the top's leakage, and a drop of 2.01%
  at the top and 0.21% in the partition (1.81% and 0.19% in 1.2), within
  the 2.1% and 0.3% that the chip's budget gives the block.

Figures of release 1.2 that no longer hold: the period and every bound
derived from it (the tables above give 2.0's), the power at the workload,
the drop maps, the port budgets inside the block (245 ps at the east
edge, 515 ps at the west edge), and the slack of both levels. The east and
west budgets outside the block are unchanged in nanoseconds.

Release 2.0 is signed off at 1 GHz on the sign-off's bars: SIGNOFF PASS
and ``signoff run --release`` at both levels, after the testbench's
crossing timing was mended for a clock ratio that is not a whole number
(README, Status). The grade's own slack floors are still missed: the top's
setup reads +16.3 ps against +25 ps on the east inputs, flat setup +17.2 ps
on the same path, and ``rst_n`` to the east outputs +24.1 ps. The views
are written from the passing runs (``runs/handoff.rst``).

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/hillock_srs/`` and ``build/handoff/srs_partition/``, and a
manifest with the size and hash of every file and the commit it was
written from. The hand-off of release 2.0 holds 68 files (882 MB) with
every view written. It was written at commit 3ba0d20 from the layouts and
sign-off runs of the clean run at 84e29f5, which are those of d02a403
(the record Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - corners, modes
     - rests on
   * - GDS
     - \-
     - the routed layout with the partitions' GDS merged. The table banks
       and calendar RAMs are the kit's abstract macros, with no layout.
   * - abstract (LEF)
     - \-
     - the outline, the signal pins, the M9 straps as ``VDD`` and ``VSS``
       pins and M1 to M9 blocked over the outline
   * - timing models (Liberty), ``<level>_<mode>_<corner>.lib``
     - func, shift, bist; SS, TT, FF
     - flat timing of the routed level under the constraints of the
       model's mode, without driving cells, and the macros' typical-only
       views. The partition's models leave ``scan_en`` free in every mode,
       as the flow's timing views do, so they hold its arcs against
       ``clk``. The top's shift models time ``scan_en[k]``, the 40
       ``scan_in`` and the 40 ``scan_out`` against the shift clock of their
       group
   * - netlists
     - \-
     - the routed netlist, and one with the fill and tap cells and the
       supply connections
   * - parasitics (SPEF)
     - SS, TT, FF
     - the sign-off's extraction. ASAP7 has one set of rules, so the
       three files are the same.
   * - constraints (SDC), ``<level>_<mode>_<corner>.sdc``
     - func, shift, bist; SS, TT, FF
     - the level's constraints of each mode, with the files they source
       inlined and each port budget's reference register written in as
       the level's sign-off run took it at that corner (the register
       nearest the mean clock arrival differs by corner). They source
       nothing and read no setting of the flow, and clocks are propagated
   * - drop maps and data
     - functional, shift
     - the sign-off's functional drop and the own checks' shift drop, VDD
       and VSS
   * - chain description
     - \-
     - the stitched chains and their lockup latches
   * - spare list
     - \-
     - every spare cell of the final database, with its cell, place and
       cluster

The timing models carry no derate of their own. The chip must time them
with the constraints' 5% early and late derates, as the top's sign-off
times the partition's view. So timed, in each mode and under that mode's
constraints, the top's functional and BIST models lie within 1.22 ps (SS)
and 0.65 ps (FF) of flat timing of the routed levels at every port, its
shift models within 0.89 ps and 0.52 ps, and the partition's models
within 0.49 ps and 0.44 ps. No model reads more than 0.37 ps optimistic.
Without the derates the top's functional model reads 734 ports' paths
optimistic by more than 3 ps at each corner. All figures are from the
hand-off's checks at 3ba0d20.

The top's shift models time the scan ports of each group against its
shift clock; they also keep clock-to-output arcs from the shift clocks to
the functional outputs, which the block's shift constraints declare false
and the model writer does not carry. The chip keeps those outputs false in
shift, as it keeps its own receivers in shift (see Scan).

The SDCs are written for the routed level: each one fixes the clocks as
propagated and counts every port budget from the clock pin of the register
that the level's sign-off took as the clock's mean arrival at that corner
(a table ``srs_reference`` at its head). Read alone in OpenSTA with the
level's netlist and one corner's cells, every one of the 18 gives the
constraints that the sign-off timed, line for line (the hand-off's SDC
check at 3ba0d20).

Each corner's view is written in a layout session that has only that
corner's libraries loaded. With several corners loaded, the fast view
takes the slow corner's clock-to-output and hides hold misses at the top.
In the partition's views of the clean run, ``clk`` to ``bist_done`` rises
in 351.0 ps at SS and 191.5 ps at FF at the smallest load and slew.

The table banks (``fakeregfile_128x64``) and calendar RAMs
(``fakeram_256x64``) have a typical timing view only, which the
constraints derate by 10%. Every figure that passes through them, the
paths to and from the macros, power and drop, is an estimate. The timing
models' error is given by class of path in the record Hand-off views,
and the flat timing of both levels in the record Flat timing against the
levels' sign-off.

Open items and known limits
---------------------------

* The plan first had every chain start and end in one shift clock. The
  top's group 1 holds about 430 flops more than its two chains' share, so
  the chains were balanced across the groups instead (the specification,
  section Test). Six top chains cross shift groups, and one of them also
  the fabric tree, through seven lockup latches. The tester must keep the
  shift clocks' order and stagger, and the chip's test tools must model the
  latches.
* The macros' views are typical only, so timing through the macros, power
  and drop are estimates. The GDS has no layout for the macros.
* Capture at speed on ``clk`` is not a signed-off mode. The shift mode leaves
  ``scan_en`` free, so the D paths are timed on the shift clocks too, but
  the functional ports are false paths there (see Scan).
* The drop analyses take the bumps as ideal sources. The package and the
  chip's bump network are outside them.
* The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal
  to the cells' pins, with the partitions taken as their pins.
* The sign-off's DRC ran on 168 of the top's 840 windows and on 36 of the
  partition's 153, and did not judge 231,868 markers at the top in 16 rules
  and 21,876 in the partition in 13 rules that the kit's stock blocks also
  break (``so_top`` and ``so_partition`` at d02a403).
* The partition's timing views read at most 2.3 ps optimistic against flat
  timing at the partition pins (own checks of the clean run at d02a403).
* The hand-off's models and SDCs were checked against flat timing and
  against the sign-off's constraints, not by timing the block at the chip
  with them. The top's SDCs were read with the partitions as the
  partition's hand-off model.
* The own check of flat timing runs in the sign-off's timer (OpenSTA).
  The placer's timer, which ran it up to the clean run at da78658, counts
  an output's budget from the early arrival of its reference register,
  with reconvergence credit, and the sign-off's from the late arrival
  without it. On the same database and parasitics of release 2.0's top the
  worst east output reads +11.9 ps in the placer's timer and +72.9 ps in
  the sign-off's.
* The hold margins are thin: +12.2 ps at FF at the top (``so_top``) and
  +15.0 ps at FF in the partition (``so_partition``). Setup keeps +16.3 ps
  at SS at the top, on the east inputs and under release 2.0's floor of
  +25 ps, and +38.9 ps in the partition. All four are from the clean run at
  d02a403.
* Across the partition pins flat timing read +17.1 ps of hold, and +26.2 ps
  at FF in shift (own checks of the clean run at d02a403).
* The block has no scan compression. 32 copies bring 1,280 chains of up
  to 1,304 flops, and joining or compressing them is the chip's choice.
* The clock arrival at the partitions' registers is the arrival at their
  ``clk`` pins on the top plus the partition flow's own mean insertion; the
  sign-off of the partition reads that insertion 6.7 to 13.6 ps higher than
  the partition's flow (record Clock insertion of the routed top).

Runs
----

Every figure above comes from the clean run of release 2.0, made by
``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of commit
d02a403 with an empty build folder, unless it names another release or
the hand-off. That run rebuilt the layouts of the clean runs at da78658
and cf69ec8 unchanged (same netlists and DEF), and
every timing, drop and area figure came out equal; the power at the
workload moved with the mended testbench's stimulus (205.1 against
205.2 mW). The folders are those of that checkout's ``build``. The
hand-off views and their checks come from the second hand-off of release
2.0, written at 3ba0d20 on the build of a later clean run at 84e29f5 that
rebuilt the same layouts with every sign-off figure equal. The section
Release 1.2 and the figures named as release 1.1's come from the clean
runs and hand-offs of those releases (the records Clean sign-off runs of
both levels and Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - run
     - what
     - folder, commit
   * - routed top
     - the routed top and its chain list
     - ``build/hillock_srs``, d02a403
   * - routed partition
     - the routed partition, its chain list and timing views
     - ``build/srs_partition``, d02a403
   * - ``so_top``
     - sign-off of the routed top, SIGNOFF PASS (30 checks)
     - ``build/so_top``, d02a403
   * - ``so_partition``
     - sign-off of the routed partition, SIGNOFF PASS (28 checks)
     - ``build/so_partition``, d02a403
   * - own checks
     - shift drop, scan shift, netlist BIST, four-state reset, cell shares,
       view error and flat timing on both routed levels (7 of 7 passed)
     - ``build/checks``, d02a403
   * - ``so_partition_release``, ``so_top_release``
     - ``signoff run --release`` of both levels on the same build, SIGNOFF
       PASS
     - ``build/so_partition_release``, ``build/so_top_release``, d02a403
   * - hand-off
     - ``make handoff``, ``make handoff-check`` and ``make
       handoff-check-fail`` on the layouts and sign-off runs (both SIGNOFF
       PASS, 29 and 31 checks) of the clean run at 84e29f5, with the
       same layouts as d02a403
     - ``build/handoff``, ``build/h_handoff`` of that run, written at
       3ba0d20
