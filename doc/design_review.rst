Design review
=============

The findings R1 to R14 come from a review of the plan against the
requirements before any design work. Each was shown with a failing case,
and the plan was fixed. A second review of the plan gave the cases T1 to
T6, the review of the plan for release 1.1 (area recovery and spare
cells) gave P1 to P5, and that of release 1.2's metal-only change Q1 to Q8
(its scripts stand at commit f6b4b17). The review of the plan for release
2.0, the 1 GHz grade, gave S1 to S7, and the review of the plan to mend
the testbench for a clock ratio that is not a whole number S8 to S13. The
last column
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
   * - T1
     - Holding a port while its credits are below what the pipeline can hold needs 68-entry input queues, or the port is held forever.
     - serious
     - A credit is taken when the descriptor leaves the ingress register, and the hold rises when fewer than 4 credits remain, which covers the two cycles of transfers it cannot yet see. Input queues stay at 12.
     - ``incast`` run
   * - T2
     - Eight-entry decrement queues overflow before ``deq_ready`` stops the arbiter: up to 16 decrements to one bank are in flight.
     - serious
     - Decrement queues of 24 with ``deq_ready`` falling at 6: 6 + 2 + 14 in flight fit.
     - ``decrement`` run; the table's overflow assertion
   * - T3
     - Two requests for a port holding two packets lower the count to zero while only one is returned, stranding the other.
     - serious
     - The east count is signed and each empty response adds one back; ``deq_nonempty`` needs a count above zero.
     - ``dequeue`` run
   * - T4
     - A long flow fills its rank FIFO and the port's input queue, the port is held, and short flows wait behind the longest.
     - serious
     - ``ing_port_hold_long`` holds tags at or above ``LONG_LIMIT`` 4 credits earlier, so 4 credits of each port stay for short descriptors.
     - ``long`` run
   * - T5
     - An AHB write in the first cycle after ``hresetn`` rises is acknowledged but lost, because the bridge is still in synchronous reset.
     - serious
     - The address phase is captured ahead of the synchronous reset, and ``hreadyout`` stays low until the captured access is served.
     - ``reset_fabric`` run
   * - T6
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
     - None at the block, as in 1.0: timing them cost hold cells that broke the electrical limits and a functional setup path (``runs/exceptions.rst``). Timed again on release 2.0's top, only the AHB-Lite outputs missed (hold -12.0 ps at FF), and the hold cells that mended them moved the east inputs' setup below 0 ps. The integration notes ask the chip to keep those receivers in shift, and the README lists it open.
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
   * - Q1
     - A ``[frozen]`` table whose ``except`` names the taken spares would also let them move, be resized or change threshold voltage, since one list serves every kind, and a change that was meant to be metal-only could touch the base layers unseen.
     - serious
     - ``except`` holds only the new clock sink (``spare_2_13``), with its reason. The taken spares are not excepted, so ``placement`` and ``base_layers`` judge them like every other cell.
     - ``frozen`` of the change's sign-off (``runs/eco_release_1_2.rst``)
   * - Q2
     - A ``layers`` list that leaves out a layer the change does not touch claims less than is true, and one that lists a layer it does touch fails. Either way the masks that a chip with 1.1 must remake are wrong.
     - serious
     - ``layers`` names V4 to V9 and M5 to M9; the change routes on M2 to M4 only, and a net that must be routed again in full is refused if it had wires above M4. The masks to remake are M1 to M4 and V1 to V3.
     - ``frozen`` (layers) and the routing record of ``runs/eco_release_1_2.rst``
   * - Q3
     - Routing the touched nets in the routed top lets the router move neighbours and clock trunks of any wire type, so nets outside the change are rerouted and layers above M4 change.
     - serious
     - The touched nets are routed in a scratch session in which every other net is special and held, and only their routes are spliced into the patched DEF. ``nets_rerouted`` must equal the 48 touched nets.
     - ``frozen`` (nets_rerouted) of the change's sign-off
   * - Q4
     - A base rebuilt by ``make`` that differs from the released one (a tool or setting that drifted) would carry the change onto a layout that no mask set holds.
     - serious
     - The change stops unless both final DEFs equal ``runs/release_1_1_base.sha256``; the rebuilt base's views are compared with release 1.1's hand-off manifest (``runs/release_1_1_handoff.tsv``).
     - ``make eco-base`` in the clean run of release 1.2
   * - Q5
     - A configuration of the changed top under another name includes no locked limits, since only ``hillock_srs.limits.toml`` is locked, and the change would be signed off against nothing.
     - serious
     - ``signoff/eco/hillock_srs.toml`` keeps the level's name and so includes the locked limits; ``lock`` passes in its run.
     - the change's sign-off run (``lock`` and every limit)
   * - Q6
     - ``credit_ok`` is a late net of the ingress, and the spares are weak cells that synthesis does not use: a long run from the credit check to the register block, or extra load on the late nets, breaks setup in the ingress or at the new flop.
     - serious
     - ``credit_ok`` no longer exists, so the stall is built beside the credit check with two spare gates that load each late net with one short stub, and four spare BUFx2 carry it along the spine with only an AOI21 and an INV after them. The first arrangement met setup by +25.3 ps; the final one by +87.8 ps.
     - ``scripts/eco_timing.tcl`` tables; ``slack`` of the change's sign-off
   * - Q7
     - The new flop's read path into the clock-gated read register and its set path cross clock roots, and no hold cell can be added in metal, so a short path there misses hold.
     - serious
     - The flop takes UNDERFLOW's own leaf; its read path has +57.4 ps of hold and its chain hop +58.4 ps in the flow's timing, and UNDERFLOW's twin path needed no hold cell in 1.1.
     - ``scripts/eco_timing.tcl`` tables; ``slack`` and the own flat timing of the change
   * - Q8
     - A spare flop left off the chains breaks full scan, and one stitched in metal can break the chain's order, length or balance, or the chain description that the tester uses.
     - serious
     - The spare AO22 and a NOR2 form its scan multiplexer on scan_en[3], and it stands between two flops of its own leaf in chain 7 (1,305 flops, within the ten-flop balance). The chain description and the scan shift simulation follow the new length.
     - scan shift simulation of the changed netlist (40 of 40 chains); the hand-off's chain description
   * - S1
     - The locked files of release 2.0 (limits at 1.000 ns, the bench and model of release 1.2) break CI on any commit that does not also fold release 1.2's patch into the RTL, set every clock and budget to the new period and take the change's own targets out of the main line, and the sign-off's early runs hold each clock to the locked period, so a partial first commit fails CI with no pending row to cover it.
     - serious
     - One first commit holds all of it, gated by ``.ci/run`` itself rather than by three groups of the sign-off. It showed one more fault: the locked bench's run ``test=long,credit_stall`` failed at 1.000 ns, which stood in ``tb/pending`` until the bench's crossing timing was mended (S8 to S12).
     - ``.ci/run`` at a8d48ab: 13 steps, bench, coverage and mutants open
   * - S2
     - Sizing the partition's outline again from the 1 GHz netlist moves the block's pins and the top's outline, which the chip's floorplan holds; keeping release 1.2's outline leaves only about 3% of cell-area growth inside the floorplan check's 52 +- 1 points.
     - serious
     - The outline is release 1.2's (3,061 sites by 307 rows), given in the floorplan script; faster cells come before bigger ones, and the synthesized partition is held to the check. The first pass had sized it again (14,279 um2, a top of 81,076 um2), which the sign-off's die-area goal showed.
     - floorplan check: 52.12% in the clean runs at 1f2339f and da78658; ``die_area_um2`` of both sign-off runs; ``runs/release_2_0_lef.txt``
   * - S3
     - The drop rises with the clock: 11% more dynamic power and the stated macro power scaled with it take the top from 1.81% towards 2.1%, and a grid redesign must keep the M9 straps that the top's LEF gives as supply pins.
     - serious
     - The drop was read first on the routed top at 1 GHz (1.77% at 83.0 mW of the top's own power) and stayed inside 2.1% and 0.3%, so the grid is release 1.2's and no strap moved. The clean run at da78658 reads 2.01% at the top and 0.21% in the partition (2.00% at 1f2339f).
     - ``ir`` of both sign-off runs of the clean run; the LEF comparison (supply pins unchanged)
   * - S4
     - A one-cycle-late aging promotion, the obvious fix of the partition's worst placed path, passes every run of the locked bench, since the model does not check rank order for an aged rank and the aging tests wait tens of cycles.
     - serious
     - No RTL change was made for timing: the partition met 1 GHz at placement (+31.5 ps) and routed (+37.1 ps in the sign-off), and the top's misses are port paths. The RTL and model equal release 1.2's patched files byte for byte, so no proof beyond that comparison was needed; the bench differs only by the mend of its crossing timing (S8 to S11), which leaves the RTL alone.
     - the specification, RTL freeze
   * - S5
     - A sign-off of release 1.0, 1.1 or 1.2 at its own commit against 2.0's locked files fails the lock check (both limits files, the bench and the model differ) and holds its timing to 1.000 ns, so "rebuildable" releases read as failing.
     - minor
     - The README says that each earlier release was signed off against the locked files of its time, which its own commit holds, and that a sign-off against 2.0's lock fails by design.
     - README, Releases
   * - S6
     - Budgets written in nanoseconds in the sign-off configurations do not follow the period: ``scan_out``'s 0.111 ns in func and bist would fail a 100 ps budget, and the partition's 0.72 ns would leave it 245 ps inside.
     - serious
     - The SDCs derive every core-period value from ``constraints/srs_grade.sdc``, and the configurations give the same budgets as shares (``output_pct`` 10 for ``scan_out``, ``input_pct`` and ``output_pct`` 65 for the partition's ports).
     - ``sdc`` of both sign-off runs; ``early`` in CI
   * - S7
     - The east inputs' hold cells of release 1.2 (161.6 ps at SS on the worst input) do not fit the 245 ps that 1 GHz leaves inside the block, and a capturing clock made early for hold comes out of the setup window and may break the sign-off's 50 ps bound on port registers.
     - serious
     - The hold need was measured on release 1.2's routed top (51.2 ps at FF) and budgeted with SLVT input buffers and registers and the hold ECO; a clock tap 30 ps ahead of the mean met setup but failed the clock check (69 ps), so it was dropped. The registers then got a clock branch of their own whose delay scales with the corner as the tree's does, and the setup ECO chooses their hold cells for the most setup above the hold floor; the window left (33 to 40 ps between runs) is still at or under the 35 ps of the two floors (README, open items).
     - ``runs/speed_grade_2_0.rst``; ``clocks`` and ``slack`` of the top's sign-off
   * - S8
     - The credit-stall run measured the store of one held register write in core cycles and predicted every later store, and the drain after a refused BIST start, from it. At 1.111 ns ``hclk`` is two core periods and the phase never moves; at 1.000 ns the fabric's edges fall on every odd ps of the core period and the prediction came out a cycle off, and matching a measured phase within a tolerance fails the same way next to a core edge.
     - serious
     - Each held write is predicted from its own launching edge of ``hclk`` by a rule stated in the testbench (launching edge eight fabric cycles after the post; store and clear on the fourth ``clk`` edge after it, drain on the sixth), with the edges counted in the core clock's process; the first store and the first drain are checked against the outputs exactly, and the sweep must hit both the stall that ends in the clear's cycle and the one that ends a cycle earlier in every run. The diff against release 1.2's testbench is committed with a reason for each hunk.
     - ``+test=long,credit_stall`` at 1.000 ns in the sign-off; the evidence runs at 1.000 and 1.111 ns, four start phases, five seeds (``runs/phase_evidence.rst``); ``runs/testbench_mend.rst``
   * - S9
     - A fabric edge meets a core edge to the ps (at 1.000 ns and the default phase, a rising edge of ``hclk`` on a rising edge of ``clk`` at 692.5 ns and every 1,111 ns after); there the order of the simulator's processes decides which core edge sees a request, and ``post_held`` read ``cycle`` on a fabric edge and posted on the edge that the master's own process uses.
     - serious
     - Counts come from the core clock's process; a held write is posted on a rising edge of ``hclk``, and one whose launching edge would fall on a rising edge of ``clk`` waits a fabric cycle; the launching edge's time and count are checked when it comes. A wait for the next core cycle ends only once the cycle has moved on, since the sign-off's simulator resumed such a wait in the time step of an ``hclk`` edge (``tests/cases/event_after_edge.sv``).
     - the evidence runs on the RTL in both simulators and on both netlists, which must print the same cycles; the start phase 0.005 ns at 1.000 ns, where a held write's launching edge falls on a ``clk`` edge and waits
   * - S10
     - A switch between shift and core clocks restarted ``clk`` on a falling edge of ``hclk``, so after every switch the phase was the same whatever the start (every fabric edge on a rising edge of ``clk`` at 1.111 ns), and the start phases never reached the sections after a switch.
     - serious
     - ``clk`` comes back from the shift clocks on its own grid, so the start phase holds for the whole run, the credit-stall test after its partial reset, BIST and the register test's capture included.
     - the evidence runs (``bist``, ``regs,revision`` and ``long,credit_stall`` at every phase); ``runs/testbench_mend.rst``, search table
   * - S11
     - Evidence runs put in ``extra_bench`` would count for coverage and mutants in ``make signoff`` but not at ``--release``, and multiply the mutant draw's time in CI; a phase plusarg read at time 0 outside the fabric clock's process races its first delay and could leave every run at the default.
     - serious
     - The evidence matrix is the project's own target, ``make phase-evidence``, outside the sign-off and CI; coverage and mutants are met by the configured runs alone. The phase is read in the fabric clock's process before its first delay, and both clocks print what they applied, which the target checks against what it asked.
     - ``coverage`` and ``mutants`` of the clean run and of ``--release`` alike; the applied lines quoted in ``runs/phase_evidence.rst``
   * - S12
     - A fault entry with ``fails = "bench"`` is caught by any failing run, so it would pass if another test caught the planted clear-over-set fault while the credit-stall check had been loosened.
     - serious
     - ``[[fault]]`` with ``fails = "bench:run/test=long,credit_stall"``, its patch saying "deliberate test bug" in its first lines; the same fault fails that run at 1.111 ns too.
     - ``faults`` of the top's sign-off; the fault runs of ``make phase-evidence`` at 1.111 and 1.000 ns
   * - S13
     - With SIGNOFF PASS at both levels the release's own floors stay missed (top setup +16.3 ps and flat +17.2 ps against +25 ps, ``rst_n`` to the east outputs +24.1 ps); a README that only says "signed off" hides them, and an own check that tests a floor and reports a pass misstates it.
     - serious
     - The README says that 2.0 is signed off at 1 GHz only with SIGNOFF PASS and ``--release`` at both levels, and lists each missed floor with its best figure and cause; the own flat timing check reports the floor as missed beside its pass on the sign-off's bars.
     - README, Status and open items; the clean run's record (``runs/signoff_clean.rst``)
