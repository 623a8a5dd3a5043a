Area recovery for release 1.1
=============================

Release 1.0 held 179,261 placed standard cells (top 48,761, each partition
32,625), against the requirements' estimate of about 115,000. The record
``cell_growth.rst`` named the causes that the flow, not the function, had
added. We worked at each cause, judged each change on the run that it
acts in, and ran the sign-off's timing (``--only timing``) on the routed
databases before the clean run. The function and the RTL did not change.

The targets are at most 160,000 placed standard cells for the block, 42,000
at the top and 29,500 in each partition, taps, fillers and spares aside,
from ``make cell-growth``. The floors that no change may cross are sign-off
setup of +40 ps and hold of +12 ps in the partition, +25 ps and +10 ps at
the top.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - build
   * - recover-p1
     - partition: budget of ``scan_en`` in the flow
     - ``build/srs_partition``, sign-off ``build/so_p_timing``
   * - recover-t1
     - top: hold ECO aims at the floor plus the gap, misses only (old
       stitch, on recover-p1's views)
     - ``build/hillock_srs``, sign-off ``build/so_t_timing``
   * - recover-p2
     - partition: recover-p1 with a routed hold ECO, and hold on the global
       routes mends misses only
     - ``build/srs_partition``, sign-off ``build/so_p_timing2``
   * - recover-s1
     - both levels: chains ordered by clock root, measured after the tree
     - a build of its own, from the clean run's synthesis
   * - recover-3
     - both levels: all of the above
     - ``build/srs_partition``, ``build/hillock_srs``, sign-off
       ``build/so_p_timing3``, ``build/so_t_timing3``
   * - recover-t4
     - top: recover-3 with hold after the tree mending misses only
     - ``build/hillock_srs``, flow reports only
   * - recover-t5
     - top: recover-3 with the clock leaves aiming at 55 ps of slew
     - ``build/hillock_srs``, flow reports only

All ran at commit aa472b7 with the changes named, four threads a session.
recover-3 is commits b2762cc, bae5772 and 796ffdd.

Scan hops across clock roots
----------------------------

Hold repair after the tree aims at 15 ps at both corners, and at the top
the functional constraints time the scan inputs (SI) as well, since
``scan_en`` is bounded there rather than held. On the clean run's
databases after the tree, with the functional constraints, we sorted the
SI ends by where their two flops sit on the tree. Before the tree each
flop's clock net is its root: the output of its clock gate, or the free
clock. The gated branches are balanced against each other only coarsely,
so a hop between two roots sees tens of picoseconds of skew.

.. list-table:: SI ends after the tree, ends below 15 ps in parentheses
   :header-rows: 1

   * - neighbours on the chain
     - partition, 1.0
     - partition, recover-s1
     - top, 1.0
     - top, recover-s1
   * - same leaf
     - 2,252 (4)
     - 5,094 (5)
     - 4,278 (32)
     - 7,878 (28)
   * - same root, other leaf
     - 446 (52)
     - 956 (56)
     - 726 (61)
     - 2,130 (114)
   * - other root
     - 3,440 (1,508)
     - 88 (18)
     - 5,416 (2,892)
     - 412 (60)

The distance between neighbours made no difference (median 1.8 um, and
hops of 0 to 2 um missed as often as longer ones), nor did the leaf
within one root. The stitch (``flow/scan_stitch.tcl``) now splits each
shift group's flops between its chains root by root, west to east by each
root's centre, and orders the roots along a chain by place, each root as
a snake from the corner nearest the chain's end so far. A tail from a
donor group takes whole roots, nearest first. Root changes along the
chains fell from 3,427 to 74 in the partition (the free clock's 2,322
flops span four chains) and from 5,417 to 337 at the top. The chain
lengths (767 to 768, 1,303 to 1,304), the seven lockup latches with their
groups, the groups that each chain starts and ends in, and the rule that
no chain ends on a synchronizer's first stage are as before, and both
floorplan checks and the scan shift simulation of both placed netlists
passed on recover-s1. The SI wire grew from 12.7 to 24.0 mm in the
partition and from 29.1 to 54.2 mm at the top (placed, Manhattan).

.. list-table:: Hold buffers of the repair after the tree
   :header-rows: 1

   * - level
     - 1.0 (clean run)
     - recover-s1
   * - partition
     - 1,856
     - 398
   * - top, functional
     - 3,949
     - 1,086
   * - top, shift
     - 47
     - 39

The top's repair reads 3,949 where ``cell_growth.rst`` gave 3,811 for
route-t9; the clean run's log gives 3,949.

The hold ECO's margin
---------------------

The routed hold ECO aimed at 0 ps, and the router's hold repair also pads
ends that meet its aim narrowly unless told to mend misses alone. In the
clean run one end missed by 3.8 ps in shift, and the ECO added 1,277
cells, after 1,341 in its functional round. Repairing misses alone at 0 ps
would not serve either, since the flow reads hold at FF from -5.9 to
+4.6 ps against the sign-off on the ends below 30 ps (``scan_enable_hold.rst``),
so an end that the flow passes at 0 ps can miss at the sign-off.

``flow/eco_hold.tcl`` now mends only the ends below the level's hold floor
plus that gap: 10 + 4.6 ps at the top. Ends at a partition's pins are
timed on its views, whose hold reads up to 3 ps better than flat timing
in 1.0 and 4 ps in recover-3 (the own check of the view error), so the
partitions' clock pins get 4 ps more hold uncertainty in the ECO's
session (3 ps in recover-3). The partition now has a
routed ECO of its own, in the functional mode, whose constraints time the
SI pins too: 12 + 4.2 ps, its own gap (below). Its hold repair on the
global routes mends only the misses below 5 ps, as the top's does.

.. list-table:: Cells of the routed hold ECO
   :header-rows: 1

   * - run
     - functional round
     - shift round
     - sign-off hold after it
   * - 1.0 (clean run), top
     - 1,341
     - 1,277
     - +10.1 ps
   * - recover-t1, top (old stitch)
     - 327
     - 9
     - +10.8 ps
   * - recover-3, top
     - 28
     - 4
     - +11.7 ps
   * - recover-p2, partition (old stitch)
     - 260
     - \-
     - +14.2 ps
   * - recover-3, partition
     - 48
     - \-
     - +14.4 ps

The gap was measured again on recover-3's routed databases, flow against
sign-off on every end below 30 ps at FF. In the partition it is -3.9 to
+4.2 ps over 5,001 ends (recover-p1). At the top it is -12.2 to +6.1 ps
over 8,592 functional ends and -3.9 to +6.1 ps over 8,171 shift ends. One
end reads more than 4.6 ps better in the flow,
``u_table.g_bank[7].u_bank.last_entry[6]``, at +20.3 ps in the sign-off,
so the margin was kept. The sign-off's worst end in recover-3 is +11.7 ps
at the top, an SI pin at FF that the flow read at 15.2 ps.

recover-p1 had shown why the partition needs the ECO: without it, and
with 15 ps of hold kept on the global routes, the sign-off read +1.3 ps on
``scan_in[6]`` to the SI of ``rsp_word[37]`` and +2.5 ps on
``enq_word[48]``, where the flow had read 5.7 and 3.5 ps after extraction
and 15 ps on the global routes.

The partition's setup repair
----------------------------

The setup repair after the partition's tree added 2,307 cells in the clean
run, 1,815 more than before the closing repair's change. Its log shows
where: the repair started at -960.9 ps on 6,153 ends, all SE pins, and
the tree of ``scan_en`` grew from 363 buffers at placement to 2,383, one
buffer for every 2.6 SE pins. Only the flow times ``scan_en`` in the
functional mode, where it leaves the port free so that the scan paths get
hold repair. With the 720 ps input budget of the other ports, the
partition had 356 ps from its pin to 6,212 SE pins, less the difference
of the clock arrivals: on the repair's first path the reference register
is clocked at 228.6 ps and the SE pin's register at 189.1 ps. The tree
that placement had left took 1,180 ps through twelve levels of buffers
and inverters to that pin.

The top bounds ``scan_en`` to one core period from its own port, and its
tree reached the partitions' pins in at most 641 ps at SS in the clean run
(``u_part0``, 565 ps of slack with the partition's view). The partition's
constraints now give ``scan_en`` an input budget of 476 ps, which leaves
its tree 600 ps. The setup margin of the repair stays at 10 ps. The
partition's flow read +35.4 ps at the end of the clean run and the
sign-off +51.1 ps, a gap of 15.7 ps, so the flow must end at +24.3 ps or
better to keep the floor of +40 ps. The repair aims 1 to 1.5% of the
period beyond its margin for the wires to come, which comes to 21 to
27 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (clean run)
     - recover-p1
     - recover-3
   * - setup repair after the tree
     - 1,802 removed, 3,785 inserted
     - 446 removed, 247 inserted
     - 460 removed, 194 inserted
   * - ``scan_en`` tree, buffers at the end (363 at placement)
     - 2,383
     - not counted
     - 287
   * - sign-off setup, hold
     - +51.1, +12.4 ps
     - +55.1, +1.3 ps
     - +64.1, +14.4 ps

The partition's hold cells
--------------------------

Of the partition's 2,391 hold cells in 1.0, 1,856 came after the tree and
532 on the global routes. About 1,500 of the first were the SI hops
across roots above. The global routes' 15 ps padded ends that met it, and
the ECO now settles the misses on the extracted routes. recover-3 ends
with 433 hold cells: 380 after the tree, 5 on the global routes and 48
in the ECO. The rest pad the calendar RAMs' data inputs, which need hold
at every corner, and D pins of the slot registers.

The top's placement buffers
---------------------------

Timing-driven global placement added 5,109 buffers at the top in 1.0 and
5,155 in recover-3. We traced each back through buffers to the register,
port or block that drives its net (global placement of the clean run):

.. list-table::
   :header-rows: 1

   * - driver
     - buffers
   * - ``scan_en`` ports, to 10,761 SE pins and four partitions
     - 660
   * - ``u_table.push_word``, the word pushed into the banks' queues
     - 583
   * - the partitions' outputs, toward the spine
     - 689
   * - ``u_table.g_out``, the table's outputs
     - 347
   * - ``u_table.dec_local``
     - 182
   * - ``u_table.g_bank`` registers
     - 111
   * - ``scan_in`` ports
     - 77
   * - other drivers, 60 or fewer each
     - about 2,500

These nets carry the function's fanout across the spine under its
budgets, with 16 sinks to a buffer on the enables, and we left them.

Attempts at the top's target
----------------------------

recover-3 ends with 42,988 placed standard cells at the top, 988 over its
target. Two more changes were tried from it, each on the whole top flow:

* recover-t4: the repair after the tree mends only the ends below 15 ps.
  The hold cells moved to the global routes (180) and the ECO (115), the
  top ended at 43,065 cells, and the flow's final setup fell from +39.6 to
  +20.5 ps. Not kept.
* recover-t5: the clock leaves aim at 55 ps of slew at SS instead of the
  libraries' 37.8 ps (the sign-off allows 60 ps at TT, and the top read
  30.2 ps there in 1.0). The tree had 1,422 buffers instead of 1,504, but
  965 leaves instead of 935: the leaves of the top hold 11 registers
  against 18 in the partition because a gated root's registers are spread
  along a bank's queue, not because of the slew. The top ended at 42,788
  cells and the flow's final setup at +7.3 ps. Not kept.

The target stays missed with recover-3's 42,988. What remains at the top
is 34,057 synthesized cells, 5,038 placement and setup buffers (above),
1,582 clock-tree cells for 336 clock roots, 1,297 hold cells, 581 port
buffers, 418 cells of slew and fanout repair, 7 lockup latches and 8 ties.

Results
-------

Release 1.1's clean run at 3e3959e (``signoff_clean.rst``) adds the spare
cells to recover-3, and its final databases are byte-identical to those of
the recover run with the spares that preceded it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (clean run)
     - recover-3
     - release 1.1 (clean run)
   * - partition, placed standard cells, spares aside
     - 32,625
     - 28,279
     - 28,296
   * - partition, standard-cell area
     - 4,760.2 um2
     - 4,518.3 um2
     - 4,539.0 um2
   * - partition, hold cells
     - 2,391 (147.6 um2)
     - 433 (32.6 um2)
     - 419
   * - top, placed standard cells, spares aside
     - 48,761
     - 42,988
     - 43,060
   * - top, standard-cell area
     - 7,624.9 um2
     - 7,249.1 um2
     - 7,248.8 um2
   * - top, hold cells
     - 7,126 (453.7 um2)
     - 1,297 (103.6 um2)
     - 1,341
   * - block
     - 179,261
     - 156,104
     - 156,244
   * - partition sign-off setup, hold
     - +51.1, +12.4 ps
     - +64.1, +14.4 ps
     - +73.4, +14.9 ps
   * - top sign-off setup, hold
     - +26.6, +10.1 ps
     - +37.5, +11.7 ps
     - +57.3, +13.4 ps
   * - flat timing setup, hold; shift hold across the partition pins
     - +28.7, +12.5; +22.1 ps
     - +39.6, +14.8; +25.5 ps
     - +45.0, +14.8; +25.6 ps
   * - power, partition and top
     - 27.4, 184.2 mW
     - not run
     - 27.3, 183.4 mW

Not checked
-----------

* recover runs ran only the sign-off's timing groups. The clean run of
  release 1.1 (``signoff_clean.rst``) runs the rest.
* Power was not run on recover-3. Flat timing passed on it (setup
  +39.6 ps, hold +14.8 ps, shift hold across the partition pins +25.5 ps)
  and so did the view error (4.0 ps, within 5 ps), on the flow's own
  extraction.
* recover-t4 and recover-t5 were judged on the flow's own reports alone.
