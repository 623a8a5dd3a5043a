Runs
====

Every run that decided something, in order. Slack is at SS in ps with the
flow's constraints, 5% derate and 35 ps setup uncertainty, from the flow's
own final report unless the row says otherwise; clocks are ideal until the
clock tree. Area is the placed cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - sizing
     - srs_partition
     - synthesis
     - -39 (ideal)
     - \-
     - \-
     - \-
     - \-
     - 3,806 (25,393 cells)
     - ``sizing.rst``
   * - place-p1
     - srs_partition
     - placement
     - -54.4
     - -54.4
     - -5.7
     - not routed
     - not routed
     - 4,505 (53.0% with macros)
     - ``place.rst``
   * - place-t1
     - hillock_srs
     - placement
     - -213.3
     - -3,696.6
     - -4.8
     - not routed
     - not routed
     - see record
     - ``place.rst``
   * - place-t2
     - hillock_srs
     - placement
     - -65.4
     - -5,508.6
     - -3.2
     - not routed
     - not routed
     - see record
     - ``place.rst``
   * - route-p1
     - srs_partition
     - sign-off
     - see record
     - \-
     - -31.6 (shift)
     - 0
     - 0
     - see record
     - ``signoff_partition.rst``
   * - route-p2
     - srs_partition
     - sign-off
     - +40.5
     - 0
     - +11.1
     - 0
     - 0
     - 4,667 (55.0% with macros)
     - ``signoff_partition.rst``
   * - route-t1
     - hillock_srs
     - detailed route, not closed
     - -41.0 (global routes)
     - \-
     - \-
     - 0; 3,688 tracks over the adjusted capacity
     - 1,512
     - see record
     - ``route_top.rst``
   * - route-t2
     - hillock_srs
     - detailed route, not closed
     - -31.3 (global routes)
     - \-
     - +18.2
     - 0; 193 over the adjusted capacity
     - 535
     - see record
     - ``route_top.rst``
   * - route-t3
     - hillock_srs
     - sign-off
     - -5.1
     - -5.1
     - +14.9
     - 0
     - 0
     - see record
     - ``route_top.rst``
   * - route-t4
     - hillock_srs
     - sign-off of power and IR
     - see record
     - \-
     - \-
     - 0
     - 0
     - see record
     - ``route_top.rst``
   * - route-t5
     - hillock_srs
     - GDS
     - +8.0
     - 0
     - +8.8
     - 0
     - 0
     - see record
     - ``route_top.rst``
   * - route-t6
     - hillock_srs
     - sign-off
     - +30.9
     - 0
     - +7.7
     - 0
     - 0
     - 8,871
     - ``signoff_top.rst``
   * - route-t7
     - hillock_srs
     - sign-off
     - +35.7
     - 0
     - +7.9
     - 0
     - 0
     - 8,950
     - ``signoff_top.rst``
   * - route-p3
     - srs_partition
     - sign-off
     - +28.7
     - 0
     - +8.8
     - 0
     - 0
     - 4,671 (55.0% with macros)
     - ``signoff_top.rst``
   * - route-t9
     - hillock_srs
     - sign-off of timing
     - +5.0 (+14.1 at sign-off)
     - 0
     - +14.4 (+13.1 at sign-off)
     - 0
     - 0
     - 7,501
     - ``cell_growth.rst``, ``scan_enable_hold.rst``
   * - route-p4
     - srs_partition
     - sign-off, clean run at 21ca4a8
     - +51.1 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 4,760 (55.7% with macros)
     - ``signoff_clean.rst``
   * - route-t10
     - hillock_srs
     - sign-off, clean run at 21ca4a8
     - +26.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 7,625
     - ``signoff_clean.rst``, ``cell_growth.rst``
   * - recover-p1
     - srs_partition
     - sign-off timing, ``scan_en`` budget
     - +55.1 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0
     - 4,632 (30,187 cells)
     - ``area_recovery.rst``
   * - recover-t1
     - hillock_srs
     - sign-off timing, ECO to floor and gap
     - +46.7 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 7,399 (45,770 cells)
     - ``area_recovery.rst``
   * - recover-p2
     - srs_partition
     - sign-off timing, partition ECO
     - +54.1 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 0
     - 0
     - 4,621 (29,987 cells)
     - ``area_recovery.rst``
   * - recover-3
     - both
     - sign-off timing, chains by clock root
     - +64.1, +37.5 (sign-off)
     - 0
     - +14.4, +11.7 (sign-off)
     - 0
     - 0
     - 4,518 and 7,249 (28,279 and 42,988 cells)
     - ``area_recovery.rst``
   * - recover-t4
     - hillock_srs
     - GDS, hold after the tree misses only
     - +20.5
     - 0
     - +14.7
     - 0
     - 0
     - 7,225 (43,065 cells)
     - ``area_recovery.rst``
   * - recover-t5
     - hillock_srs
     - GDS, clock leaves at 55 ps
     - +7.3
     - 0
     - +12.5
     - 0
     - 0
     - 7,210 (42,788 cells)
     - ``area_recovery.rst``
   * - eco-1 (first logic)
     - hillock_srs
     - metal-only change, routed and checked
     - +25.3 (new flop)
     - 0
     - +8.4 (database read from DEF)
     - 0
     - 24, then 0 after the splice fixes
     - 7,291 (43,442 cells)
     - ``eco_release_1_2.rst``
   * - eco-2 (release 1.2's logic)
     - hillock_srs
     - metal-only change, sign-off of the change (all but record)
     - +40.6
     - 0
     - +14.8
     - 0
     - 0
     - 7,291 (43,442 cells)
     - ``eco_release_1_2.rst``
   * - grade-p1
     - srs_partition
     - GDS at 1 GHz, outline sized again
     - +27.0
     - 0
     - +16.4
     - 0
     - 0
     - 4,576 (28,636 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t1
     - hillock_srs
     - GDS at 1 GHz, first pass
     - -13.1
     - -135.3
     - +5.2
     - 0
     - 0
     - 7,378 (43,772 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t2
     - hillock_srs
     - GDS, SLVT hold cells only
     - -44.7
     - -428.6
     - +5.8
     - 0
     - 0
     - 7,410 (44,527 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t3
     - hillock_srs
     - detailed route, LVT clock gates
     - -86.4 (global route)
     - \-
     - +1.1
     - 0
     - 81
     - \-
     - ``speed_grade_2_0.rst``
   * - grade-t4
     - hillock_srs
     - GDS, east tap, SLVT port cells, held output buffers
     - +13.7
     - 0
     - +2.3
     - 0
     - 0
     - 7,389 (44,143 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t5
     - hillock_srs
     - GDS, t4 with SLVT east flops kept
     - +9.5
     - 0
     - +11.5
     - 0
     - 0
     - 7,392 (44,606 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t6
     - hillock_srs
     - detailed route, three delay buffers per east input
     - -98.6 (global route)
     - \-
     - +5.7
     - 0
     - 127
     - \-
     - ``speed_grade_2_0.rst``
   * - grade-t7
     - hillock_srs
     - GDS, two delay buffers per east register
     - +15.6
     - 0
     - +11.8
     - 0
     - 0
     - 7,354 (43,983 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t8
     - hillock_srs
     - detailed route, t7 with input buffers kept
     - \-
     - \-
     - \-
     - 0
     - 58
     - \-
     - ``speed_grade_2_0.rst``
   * - grade-t9
     - hillock_srs
     - GDS at release 1.2's outline, no tap (the clean run's top)
     - -12.8
     - -19.5
     - +4.1
     - 0
     - 0
     - 7,378 (43,932 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t10
     - hillock_srs
     - GDS, tap 10 ps after the mean
     - -11.5
     - -26.6
     - +10.2
     - 0
     - 0
     - 7,340 (44,045 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t11
     - hillock_srs
     - GDS, hold after the tree at 5 ps
     - -26.0
     - -63.2
     - +7.1
     - 0
     - 0
     - 7,352 (44,111 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t12
     - hillock_srs
     - GDS, tap 10 ps ahead and hold at 5 ps
     - -17.6
     - -153.9
     - +14.4
     - 0
     - 0
     - 7,315 (43,780 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t13
     - hillock_srs
     - GDS, tree buffered every 50 um
     - -21.1
     - -134.2
     - -0.4
     - 0
     - 0
     - 7,342 (43,688 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t15
     - hillock_srs
     - GDS stopped at global route, reset gates kept, east input clock branch
     - -59.4 (global route)
     - -198.7
     - +5.6
     - 0
     - not routed
     - 7,349 (43,585 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t16
     - hillock_srs
     - GDS, t15 and the ingress gates' clock 200 ps early at placement
     - +18.3
     - 0
     - +9.8
     - 0
     - 0
     - 7,386 (44,194 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t17
     - hillock_srs
     - GDS, t16 with the branch aimed 30 ps late, setup ECO above the floors
     - +11.6
     - 0
     - +10.5
     - 0
     - 0
     - 7,429 (43,945 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t18
     - hillock_srs
     - GDS, rst_n spread by the flow's own chain (last of three forms)
     - -14.2
     - -257.6
     - +12.9
     - 0
     - 0
     - 7,360 (44,095 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t19
     - hillock_srs
     - GDS, t17 with rst_n's paths timed 16 ps short
     - +0.9 (bound 16 ps short)
     - 0
     - +12.3
     - 0
     - 0
     - 7,394 (44,245 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t20
     - hillock_srs
     - GDS, t17 with rst_n's port buffer kept
     - +4.1
     - 0
     - +11.5
     - 0
     - 0
     - 7,380 (44,152 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t21
     - hillock_srs
     - GDS, t20 with the setup ECO searching whole chains
     - +9.9
     - 0
     - +11.5
     - 0
     - 0
     - 7,380 (44,152 cells)
     - ``speed_grade_2_0.rst``
   * - grade-t22
     - hillock_srs
     - GDS, t21 with the input buffers kept in the hold ECO
     - +11.2
     - 0
     - +11.5
     - 0
     - 0
     - 7,381 (44,164 cells)
     - ``speed_grade_2_0.rst``
   * - clean-2.0a
     - both levels
     - sign-off, clean run at 1f2339f (partition PASS, top OPEN)
     - +38.9 and +9.8 (sign-off)
     - 0
     - +15.0 and +11.2 (sign-off)
     - 0
     - 0
     - 4,594 and 7,338 (28,441 and 43,522 cells)
     - ``signoff_clean.rst``
   * - clean-2.0b
     - both levels
     - sign-off, clean run at da78658 (partition PASS, top OPEN)
     - +38.9 and +16.3 (sign-off)
     - 0
     - +15.0 and +12.2 (sign-off)
     - 0
     - 0
     - 4,594 and 7,384 (28,441 and 43,781 cells)
     - ``signoff_clean.rst``
   * - shift-out
     - hillock_srs
     - GDS from the clean run's repaired top, functional outputs timed in
       shift with the port buffers kept in the shift repair
     - -1.9 (sign-off)
     - -1.9 (sign-off)
     - +4.4
     - 0
     - 0
     - 7,420 (44,324 cells)
     - ``exceptions.rst``
   * - clean-2.0c
     - both levels
     - sign-off, clean run at cf69ec8 (partition PASS, top OPEN), the
       layouts of clean-2.0b rebuilt equal, flat timing in OpenSTA
     - +38.9 and +16.3 (sign-off)
     - 0
     - +15.0 and +12.2 (sign-off)
     - 0
     - 0
     - 4,594 and 7,384 (28,441 and 43,781 cells)
     - ``signoff_clean.rst``
   * - clean-2.0
     - both levels
     - sign-off, clean run at d02a403 (partition PASS and top PASS), the layouts of
       clean-2.0b rebuilt equal, the testbench mended; ``--release`` at
       both levels
     - +38.9 and +16.3 (sign-off)
     - 0
     - +15.0 and +12.2 (sign-off)
     - 0
     - 0
     - 4,594 and 7,384 (28,441 and 43,781 cells)
     - ``signoff_clean.rst``
   * - clean-2.0d
     - both levels
     - sign-off, clean run at 84e29f5 on a new machine (partition PASS and
       top PASS), the layouts of clean-2.0 rebuilt equal; the second
       hand-off of release 2.0 written from it at 3ba0d20
     - +38.9 and +16.3 (sign-off)
     - 0
     - +15.0 and +12.2 (sign-off)
     - 0
     - 0
     - 4,594 and 7,384
     - ``signoff_clean.rst``, ``handoff.rst``

Records that are not layout runs:

.. list-table::
   :header-rows: 1

   * - record
     - subject
   * - ``flat_timing.rst``
     - flat timing against each level's sign-off, and the partition views' error
   * - ``scan_enable_hold.rst``
     - the flow's hold of the ``scan_en`` paths against the sign-off's
   * - ``cell_growth.rst``
     - cells of each level by stage, and what made the top grow
   * - ``exceptions.rst``
     - every exception of each level, its endpoints and its liveness
   * - ``macro_power.rst``
     - the macros' power in the drop analysis
   * - ``mutants.rst``
     - the two surviving mutants of the control draw and their new checks
   * - ``review_records.rst``
     - utilization figures and the design review rows brought up to date
   * - ``clock_insertion.rst``
     - insertion delay of every clock tree at each corner
   * - ``handoff.rst``
     - the hand-off views and their checks
   * - ``own_checks.rst``
     - each own check on its bad input
   * - ``area_recovery.rst``
     - the causes of the cell growth worked off for release 1.1, with the
       attempts at the top's target
   * - ``eco_release_1_2.rst``
     - the metal-only change of release 1.2: base, nets, spares, held
       routing and timing
   * - ``speed_grade_2_0.rst``
     - the 1 GHz grade of release 2.0: release 1.2's port paths, the first
       pass and the attempts at the top's east ports
   * - ``testbench_mend.rst``, ``testbench_mend.diff``
     - the testbench's crossing timing mended for a clock ratio that is not a
       whole number: cause, rule, search, and the diff against release 1.2's
       testbench with a reason for each hunk
   * - ``phase_evidence.rst``
     - the whole testbench at both periods, four start phases and five seeds
       on the RTL and both netlists, the planted fault, and the comparison
       with the sign-off's simulator
