Design review
=============

The findings R1 to R14 come from a review of the plan against the
requirements before any design work. Each was shown with a failing case,
and the plan was fixed. A second review of the plan gave the cases S1 to
S6, and the review of the plan for release 1.1 (area recovery and spare
cells) gave P1 to P5. The last column
names the testbench run (``+test=NAME``) or the flow run that covers
each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Per-lane ready and per-lane stall reorder a flow: lane 1 stalls on a bank conflict, F2 of flow F is sent on lane 0 and reaches the table first with count 0, takes its own rank, and leaves before F1.
     - serious
     - One ``ing_ready`` for both lanes. Both lanes move together to the table, and the per-bank queues are filled in ingress order, lane 0 first.
     - ``order`` run; the table pipeline model
   * - R2
     - One wait slot per lane cannot sustain two enqueues and two decrements a cycle: the lane heads share a bank one cycle in eight, and four requests hit four banks only 41% of the time.
     - serious
     - Per-bank enqueue queues of 8 and decrement queues of 24; requests to other banks pass; same-entry order is kept; ``deq_ready`` follows the decrement queues' fill.
     - ``workload`` run, held to 1.96 enqueues and dequeues a cycle
   * - R3
     - One congested port stops intake for all sixteen: its rank FIFO, input queue and credits fill, and the shared stream stops.
     - serious
     - The input queue writes the oldest descriptor whose FIFO has room, and ``ing_port_hold[15:0]`` lets the packet buffer hold back only the congested port.
     - ``incast`` run
   * - R4
     - Toggle handshakes break when one domain is reset alone: a core reset during a write loses it or performs it after an ERROR, and a fabric reset repeats the last write.
     - serious
     - Four-phase level handshake. Each reset forces its own side low, the core acts only on a request seen low since its reset, and the bridge answers ERROR while the core is in reset.
     - ``reset_core`` run, with its sweep of writes cut by the core reset, and ``reset_fabric`` run
   * - R5
     - A BIST start during traffic corrupts the calendars, and a decrement at count zero wraps to 1,023 and stalls an entry for good.
     - serious
     - A start is taken only when the whole pipeline is empty and is otherwise answered ERROR. The readies are low and ``deq_nonempty`` is zero during BIST and the clearing after it, which clears pointers, occupancy and ages and sweeps the table. A decrement at count zero leaves the count at zero and sets a sticky error bit.
     - ``bist`` run; memory BIST of all 24 macros on the netlists (own checks)
   * - R6
     - Ready is a flop output and stays high through the cycle in which ``rst_n`` falls, so a transfer is counted that the reset drops.
     - serious
     - Each ready output is gated after its flop by the raw ``rst_n``.
     - ``reset_core`` run, with ``rst_n`` falling at varied phases
   * - R7
     - An empty dequeue response sends a decrement from the stale RAM output, the flow's count reaches zero early, and a later packet overtakes.
     - serious
     - Only a response that carries a descriptor sends a decrement; the table asserts that no decrement queue overflows and flags a count at zero.
     - ``dequeue`` run
   * - R8
     - One scan-enable pin timed against ``scan_clk0`` leaves about 55 ps to reach the flops of the next shift clock.
     - serious
     - ``scan_en[3:0]``, one for each shift clock, each timed against its own clock.
     - shift-mode timing of both routed levels in the clean sign-off run of release 1.1 at 3e3959e (``so_partition``, ``so_top``): hold +14.9 ps in the partition and +13.4 ps at the top, both at FF
   * - R9
     - Hold buffers at the top pass 8% of cell area: the bank inputs need about 50 ps of hold and the partitions are clocked later than the top.
     - serious
     - Bank clock pins tapped about 60 ps early; the top's tree reaches each partition's ``clk`` early by its insertion delay.
     - cell-share check of the clean run of release 1.1 at 3e3959e (own checks): hold buffers 1.62% of the top's cell area and 1.05% of the partition's; bank taps and partition pins in the top's clock tree (route-t1 to route-t5)
   * - R10
     - A 1.8% top share of the IR budget does not fit with checkerboard bumps 70.7 um apart per rail and a packed row of banks.
     - serious
     - 2.1% for the top and 0.3% for the partition; banks spread along the spine; M8 and M9 sized for the top's share.
     - sign-off drop of both routed levels in the clean run of release 1.1 at 3e3959e: 0.19% in the partition and 1.81% at the top; shift-mode drop 0.09% and 0.41% (own checks). Both sign-off figures count the macros' stated power on top of their Liberty power
   * - R11
     - The top sharing ``scan_clk0`` with partition 0 makes that edge move about 1.6 times the flops of the others.
     - serious
     - The top's flops in four shift groups, each behind its own root mux on ``scan_clk<k>``.
     - shift-mode timing of the routed top in four groups and the scan shift simulation of all 40 chains, both in the clean run of release 1.1 at 3e3959e, with the top's chains at 1,303 to 1,304 flops
   * - R12
     - Chain numbering gave partition 0 the top's chains 0 to 7.
     - minor
     - Top chains 0 to 7, partition p chains 8(p+1) to 8(p+1)+7.
     - scan shift simulation through all 40 chains (own checks)
   * - R13
     - Sizing the partition before the scan swap puts it at 56 to 58% utilization.
     - minor
     - The outline is sized from the area with every flop counted as a scan flop.
     - floorplan check in CI
   * - R14
     - ``deq_nonempty`` is about six cycles stale, so consecutive dequeues of a port with one descriptor return empties.
     - minor
     - A per-port count at the east edge that never overstates, with ``deq_nonempty`` and ``deq_backlog`` and a stated request rule.
     - ``dequeue`` run
   * - S1
     - Holding a port while its credits are below what the pipeline can hold needs 68-entry input queues, or the port is held forever.
     - serious
     - A credit is taken when the descriptor leaves the ingress register, and the hold rises when fewer than 4 credits remain, which covers the two cycles of transfers it cannot yet see. Input queues stay at 12.
     - ``incast`` run
   * - S2
     - Eight-entry decrement queues overflow before ``deq_ready`` stops the arbiter: up to 16 decrements to one bank are in flight.
     - serious
     - Decrement queues of 24 with ``deq_ready`` falling at 6: 6 + 2 + 14 in flight fit.
     - ``decrement`` run; the table's overflow assertion
   * - S3
     - Two requests for a port holding two packets lower the count to zero while only one is returned, stranding the other.
     - serious
     - The east count is signed and each empty response adds one back; ``deq_nonempty`` needs a count above zero.
     - ``dequeue`` run
   * - S4
     - A long flow fills its rank FIFO and the port's input queue, the port is held, and short flows wait behind the longest.
     - serious
     - ``ing_port_hold_long`` holds tags at or above ``LONG_LIMIT`` 4 credits earlier, so 4 credits of each port stay for short descriptors.
     - ``long`` run
   * - S5
     - An AHB write in the first cycle after ``hresetn`` rises is acknowledged but lost, because the bridge is still in synchronous reset.
     - serious
     - The address phase is captured ahead of the synchronous reset, and ``hreadyout`` stays low until the captured access is served.
     - ``reset_fabric`` run
   * - S6
     - A BIST start is taken while a descriptor is between the ingress register and the table, and the descriptor is lost.
     - serious
     - A start first lowers both readies and waits 24 cycles, then is taken only if every stage from the skid buffer to the calendars is empty.
     - ``bist`` run
   * - P1
     - The floors of release 1.1 stand just below 1.0's figures (top hold +10 ps against +10.1, partition hold +12 against +12.4, top setup +25 against +26.6), and the flow reads hold up to 4.6 ps better than the sign-off on some ends. A recovery that keeps the flow's old aims can cross a floor that only the sign-off shows.
     - serious
     - Every repair that the recovery changed aims at the floor plus the measured gap, and each change was judged by the sign-off's timing on its routed databases before the clean run. The release's figures stand against each floor in the README.
     - recover runs (``runs/area_recovery.rst``); the clean run of release 1.1
   * - P2
     - A shift ECO that mends only misses at the flow's 0 ps leaves ends that the sign-off reads up to 4.6 ps worse, below 0 ps, and one that pads every narrow end spends 1,277 cells on one miss.
     - serious
     - The ECO mends only ends below the floor plus the gap (10 + 4.6 ps at the top, 12 + 4.2 ps in the partition), and the partitions' clocks take 4 ps more hold uncertainty for the views' error.
     - recover-t1 and recover-3 (sign-off hold +10.8 and +11.7 ps); the clean run of release 1.1
   * - P3
     - In shift the functional outputs are a false path with no proof or assertion at the block. A receiver on the chip that samples them while the chains shift takes garbage.
     - moderate
     - None at the block, as in 1.0: timing them cost hold cells that broke the electrical limits and a functional setup path (``runs/exceptions.rst``). The integration notes ask the chip to keep those receivers in shift, and the README lists it open.
     - not covered at the block
   * - P4
     - An order of the chains set after placement, for example by a stitch after the tree, leaves ``chains.tsv``, the floorplan check's scan rules, the scan shift simulation, the shift-mode drop activity and the chain description on another order than the netlist.
     - serious
     - The order is set once, by the stitch after global placement, ordered by clock root. Every one of these reads that database or a later one of the same order, and the scan shift simulation and the chain description trace the routed netlist.
     - floorplan checks (CI); scan shift simulation and chain description of the clean run of release 1.1
   * - P5
     - A spare flop kept from repair (dont_touch) with its clock pin on a clock net stops the tree builder, and one that the tree takes loads and skews a leaf in all 32 copies.
     - serious
     - The spare flops' clock pins are tied low, so the tree does not see them. An ECO that takes one connects its clock to the nearest leaf net and checks that leaf's hold and skew again.
     - the clean run of release 1.1 (tree, structure and clocks checks)
