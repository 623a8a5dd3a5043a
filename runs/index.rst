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
