Records brought up to the signed-off runs
=========================================

Partition utilization
---------------------

The specification gave the partition as "2:1 rectangles at 52%
utilization", while the run records read 53.0% after placement (place-p1)
and 55.0% after the tree and repair (route-p2, route-p3, and 55.03% in the
sign-off run ``so_partition``). The 52% is the sizing figure: the
synthesized cells with their scan twins and the RAMs, 4,253.5 + 2,809.0
um2 over 13,701 um2 of core, with 0.45% for taps. The specification,
Floorplan, now says that only this figure is held to 52%, and the README
gives all three with their runs.

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - run
   * - synthesis, scan-counted, taps included
     - 52.0%
     - outline (specification, Outline)
   * - placed
     - 53.0%
     - place-p1
   * - after the tree and repair
     - 55.0%
     - route-p3, sign-off ``so_partition``

Design review table
-------------------

The covering column of four rows still gave the state before the top was
routed, and the fix of R5 read as a list of fragments. Each row now names
the run that covers it.

.. list-table::
   :header-rows: 1

   * - row
     - before
     - now
   * - R8
     - shift-mode timing of the routed partition; the top not routed
     - shift-mode timing of both levels in the sign-off (``so_partition``,
       ``so_top2``, commit e51e3d7), hold +11.1 ps and +5.3 ps at FF
   * - R9
     - hold-buffer share not run yet
     - cell-share check on route-t8, 6.36% at the top and 3.53% in the
       partition, and the clock-tree figures of the top's back end
   * - R10
     - the partition's drop, and the top's at placement only
     - sign-off drop of both levels, 0.21% and 1.83%, and the shift-mode
       drop of the own checks, 0.12% and 0.39%, with a note on the macro
       power
   * - R11
     - group sizes at place-t2
     - shift-mode timing of the routed top in four groups and the scan
       shift simulation of all 40 chains on route-t8
   * - R5
     - fix given as fragments joined by semicolons
     - the same fix in whole sentences
   * - R4
     - covered by the ``reset_core`` and ``reset_fabric`` runs and "the
       message model", which models the flow table's messages, not the
       bridge's handshake
     - the two runs alone, with the sweep of writes cut by the core reset
       that ``reset_core`` now holds

The fix of R5 was complete in the committed table. It read as a list of
fragments joined by semicolons, so it is now written in whole sentences.
