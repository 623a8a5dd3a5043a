Cell growth from synthesis to the routed block (route-t9)
=========================================================

The signed-off top (route-t8) grew from 34,231 synthesized cells to 64,711
standard cells at its final database, 1.89 times, where the partition grew
1.22 times. With four partitions of 30,901 cells the block held 188,315,
against the requirements' estimate of about 115,000. We counted every
checkpoint of both levels by the kind of cell, found two settings of the
repairs behind most of the top's growth, and changed them in the flow.

Counting
--------

``make cell-growth`` runs ``scripts/cell_growth.tcl`` on the synthesized
netlist and on each checkpoint of a level in stage order, and writes
``build/<level>/reports/cell_growth.tsv`` with cells and area of each kind.
Ties, taps and fillers are told by their LEF class. The other cells are
told by the names that the steps give them: ``rebuffer*`` from the
timing-driven placement and setup repair, ``load_slew*``, ``max_length*``,
``fanout*`` and ``wire*`` from the repair of slew, capacitance and fanout,
``hold*`` from hold repair, ``clkbuf_*`` and ``scan_clk*_buffer`` from the
clock tree, ``input*`` and ``output*`` from port buffering and
``scan_lockup_*`` from the scan stitch. A cell that keeps a netlist name
counts as synthesis, the scan flops included. Standard cells below are
all cells but taps and fillers, so they are 4 to 8 more than the cell
shares check counts (it leaves ties out).

A missing checkpoint stops the script and the make target with an error,
and the table of the run before stays. This was seen once with a stage
list that named a checkpoint that does not exist
(``make cell-growth-top GROWTH_STAGES_hillock_srs="synth placed_missing"``):
the script stopped with ``cell growth: no
build/hillock_srs/placed_missing.odb`` and make with exit status 2. A
database without logic cells stops it the same way.

Top, by stage
-------------

Cells and standard-cell area that each stage added. route-t8 is the
signed-off database (``build/hillock_srs`` at commit 2feb155, sign-off run
``so_top2``). route-t9 is the flow of this record, run from the floorplan
to the GDS in ``/var/cache/hillock-build-flow/hillock_srs`` on that commit.

.. list-table::
   :header-rows: 1

   * - stage
     - kind of cell
     - route-t8 cells
     - route-t8 um2
     - route-t9 cells
     - route-t9 um2
   * - synthesis
     - logic and flops
     - 34,231
     - 5,669.0
     - 34,231
     - 5,669.0
   * - floorplan
     - taps and end caps (physical only)
     - 3,387
     - 98.8
     - 3,387
     - 98.8
   * - scan swap
     - flops to their scan twins
     - 0
     - +760.3
     - 0
     - +760.3
   * - timing-driven global placement
     - buffers and sizing
     - +8,605
     - +823.5
     - +4,988
     - +365.0
   * - scan stitch
     - lockup latches
     - +8
     - +1.8
     - +7
     - +1.5
   * - detailed placement
     - fanout and slew repair, ties
     - +138
     - +8.8
     - +390
     - +8.7
   * - clock tree
     - port buffers
     - +492
     - +35.9
     - +577
     - +42.1
   * - clock tree
     - tree and bank taps
     - +1,514
     - +239.3
     - +1,564
     - +248.4
   * - repair after the tree, func
     - setup (buffers taken out)
     - -1,838
     - -249.0
     - -249
     - +22.9
   * - repair after the tree, func
     - hold
     - +3,815
     - +245.7
     - +3,811
     - +253.1
   * - repair after the tree, shift
     - hold
     - +66
     - +5.1
     - +65
     - +4.7
   * - repair on global routes, func
     - slew and crosstalk, with setup
     - +12,366
     - +1,093.8
     - +77
     - +29.8
   * - repair on global routes, func
     - hold
     - +5,285
     - +315.2
     - +102
     - +7.3
   * - routed ECO, func
     - hold
     - none
     - none
     - +1,166
     - +67.5
   * - routed ECO, shift
     - hold (22 of them on SE pins in route-t8)
     - +29
     - +1.7
     - +364
     - +21.1
   * - finish
     - fillers (physical only)
     - 228,087
     - 6,377.6
     - 277,119
     - 7,827.1
   * - final
     - standard cells, taps and fillers aside
     - 64,711
     - 8,951.1
     - 47,093
     - 7,501.6

The partition was not changed. Its rebuilt databases, views and GDS are
byte-identical to the signed-off ones:

.. list-table::
   :header-rows: 1

   * - stage
     - kind of cell
     - cells
     - um2
   * - synthesis
     - logic and flops
     - 25,389
     - 3,806.0
   * - floorplan
     - taps and end caps (physical only)
     - 2,033
     - 59.3
   * - scan swap
     - flops to their scan twins
     - 0
     - +447.5
   * - timing-driven global placement
     - buffers and sizing
     - +2,418
     - +135.5
   * - detailed placement
     - fanout and slew repair, ties
     - +106
     - -0.2
   * - clock tree
     - port buffers, tree and RAM taps
     - +513
     - +100.1
   * - repair after the tree
     - setup
     - +136
     - +24.2
   * - repair after the tree
     - hold
     - +1,884
     - +118.2
   * - repair on global routes
     - hold, and sizing
     - +455
     - +39.7
   * - finish
     - fillers (physical only)
     - 190,085
     - 5,377.2
   * - final
     - standard cells
     - 30,901
     - 4,670.9

Causes
------

Two settings of the router's repairs, neither asked for by a limit or a
sign-off check, made most of the top's growth.

Noise cures. The repairs buffer and size nets that run into or over
hardened blocks for sharper edges against crosstalk, unless told not to.
On the global routes of route-t8 that was most nets of the top, since the
spine runs between the partitions and the banks. The repair's log
(``build/hillock_srs/logs/global_route.log``) counted 12,009 such nets and
reported 8,212 cells resized and 13,438 buffers inserted in 12,013 nets.
The same cures doubled the area that timing-driven placement spent
(+12.6% against +5.6%). The sign-off times no crosstalk, and its slew and
capacitance checks pass without these cells. The floorplan now turns
the router's noise cures off, a setting that the database keeps for every
later step. On the global routes of route-t9 the repair inserted 19
buffers. The partition has no block over its nets, and its placement is
the same with or without the setting, so it is left as it was.

Hold padding. Unless told to mend misses alone, the router's hold repair
also pads ends that already meet its margin. On the global routes of
route-t8 it found 254 ends below 5 ps and inserted 5,163 hold cells,
4,260 of them before the scan inputs (SI) of the chains. The top now
mends only the misses on global routes (102 cells), and the routed hold
ECO, which times the extracted routes as the sign-off does (see
``scan_enable_hold.rst``), runs once in the functional mode and once in
shift. Hold repair after the tree keeps its 15 ps, since a smaller
margin there (5 ps, in a trial from the same tree before the change of
the global routes' repair) moved the cells to the global routes and ended
with more (6.75% of the cell area there against 6.51%).

What is left
------------

Of the 12,862 cells that route-t9 adds to synthesis, 5,048 come from
timing-driven placement and setup repair (643 of them in the buffer trees
of the four ``scan_en`` nets, which reach 10,430 SE pins), 5,508 are hold
cells (4,115 before SI pins, 1,128 before D pins), 1,560 are the clock
tree, 577 port buffers and 351 repair of fanout and slew. These follow
from the function and the constraints, and we left them.

The estimate of the requirements misses at synthesis already: the top's
netlist has 34,231 cells against 15,000, and the partition's 25,389
against 25,000. The block now holds 47,093 + 4 x 30,901 = 170,697
standard cells.

The scan stitch split each group's flops between its two chains by place
alone. With the new placement that left chain 6 with 15 fabric flops, all
synchronizer first stages, from which no lockup latch may lead into the
core tree, and the stitch stopped. Each group's flops are now split one
functional tree after the other, so chain 7 takes the whole fabric tree
and chain 6 is core alone. The top has 7 lockup latches instead of 8.
The scan shift simulation of the routed netlist passed on all 40 chains
(35,378 bits, no mismatch).

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-t8
     - route-t9
   * - flow, final report (func, setup at SS, hold at both corners)
     - +35.7 ps, +7.9 ps
     - +5.0 ps, +14.4 ps
   * - sign-off setup, worst mode (func and bist, SS)
     - +52.4 ps
     - +14.1 ps
   * - sign-off hold, worst mode and corner
     - +5.3 ps (shift, FF, an SE pin)
     - +13.1 ps (func, shift and bist, FF, an SI pin)
   * - sign-off shift setup (SS)
     - +159.8 ps
     - +198.6 ps
   * - hold cells, share of cell area (cell shares check)
     - 6.34%
     - 4.77%
   * - SLVT, share of cells
     - 8.30%
     - 2.32%
   * - router violations after fill
     - 0
     - 0

The sign-off figures of route-t9 come from
``signoff run signoff/hillock_srs.toml --only timing --out
build/so_top_timing``, where parasitics, electrical, slack and corners
passed. Setup kept 14 ps of its 52 ps. The cures' larger drivers had
also served the late paths, which we did not look into further. The worst
setup path is ``u_egress.request_port_q[2]`` at SS in both the flow and
the sign-off.

Not checked
-----------

* Only the timing groups of the sign-off ran on route-t9. Its drop,
  power, routing, LVS, equivalence, structure and crossings were not run
  on it, nor the own checks other than cell shares and the scan shift
  simulation. The chains changed, and the crossings check is the one that
  judges where they leave a synchronizer.
* The placement and the hold repairs do not give identical results from
  run to run of a changed flow, so the counts above hold for this run.

The clean sign-off run
----------------------

The clean sign-off run at commit 21ca4a8 (``make signoff`` from an empty
build folder, counted by ``make cell-growth`` in that checkout) differs
from route-t9 in three changes that came after it: ``scan_out`` is timed
in func and bist, the closing repairs read their constraints after both
corners and the wires, and the port false paths of shift are as before.
The partition's setup repair and the top's hold cells grew:

.. list-table::
   :header-rows: 1

   * - level and stage
     - route-t9 (top), route-p3 (partition)
     - clean run
   * - partition, setup repair after the tree
     - +492
     - +2,307
   * - partition, hold repair after the tree
     - +1,884
     - +1,859
   * - partition, hold repair on global routes
     - +455
     - +532
   * - partition, final standard cells
     - 30,901
     - 32,625
   * - top, hold repair after the tree, func and shift
     - +3,876
     - +4,015
   * - top, hold repair on global routes
     - +102
     - +493
   * - top, routed ECO, func and shift
     - +1,530
     - +2,618
   * - top, final standard cells
     - 47,093
     - 48,761

Read after the corners and wires, the constraints pick other reference
registers for the port budgets, and the partition's repair after the tree
found more setup to mend at its ports: 1,815 more buffers and sizing
cells, with its sign-off setup going from +40.5 to +51.1 ps and hold from
+11.1 to +12.4 ps. In the top's shift ECO one
end missed by 3.8 ps, and the repair at a margin of 0 also padded the ends
that met narrowly: 1,277 cells. A repair of misses alone (the hook
``hold_misses_only``) would leave those,
but the sign-off reads hold up to 6 ps below the flow on some ends, so it
was not tried in a full run. The block holds 48,761 + 4 x 32,625 = 179,261
standard cells, ties included, with hold cells 5.97% of the top's cell
area and 4.08% of the partition's.

Release 1.1
-----------

The causes above that the flow added, the hold cells on chain steps
between clock roots, the hold ECO's padding of narrow ends and the
partition's ``scan_en`` tree, were worked off for release 1.1. The record
``area_recovery.rst`` gives each with its figures before and after.
