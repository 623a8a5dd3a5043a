Clock insertion of the routed top (clock-insertion)
===================================================

We measured the insertion delay of every clock tree of the routed top
(route-t8) at SS, TT and FF for the integration notes. The script
``scripts/clock_insertion.tcl`` reads ``build/hillock_srs/final.odb``
read-only with the sign-off's SPEF of run ``so_top2``, the cells' Liberty
of one corner, the table banks' typical view and the partition's timing
view of that corner, then the mode's constraints with the tree marked as
built. ASAP7 has one set of extraction rules, and the sign-off's
``SS.spef``, ``TT.spef`` and ``FF.spef`` of ``so_top2`` are the same file,
so ``SS.spef`` serves every corner.

From each of the nine clock-root muxes the script walks the tree through
buffers and clock gates to the flops, the lockup latches and the macro
clock pins. It reports each tree's flops (arrival midway between early and
late, counted from the clock's rising edge, as the port budgets count),
each partition's ``clk`` pin, and the partition's registers as that pin's
arrival plus the mean insertion that the partition's own flow measured at
the same corner (``build/srs_partition/reports/clock_insertion_*.rpt``).
The functional mode gives ``clk`` and ``hclk``, the shift mode the four
shift clocks. BIST reads the functional constraints and the same trees.

Command
-------

One session a mode and corner, started by the script itself, about 30 s
in all with three threads. ``$PNR`` is the router as the tools' make
include names it.

.. code-block:: text

   OUT_DIR=build/h_integ/clock_insertion PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
     $PNR -no_init -exit scripts/clock_insertion.tcl

``TOP_ODB``, ``TOP_SPEF`` and ``PARTITION_DIR`` override the inputs. The
table is written to ``clock_insertion.txt`` and the verdict line to
``result.txt`` in ``OUT_DIR``. The run below was made from a checkout of
commit 2bc7f7f with this script, in ``build/h_integ/clock_insertion``.

Results
-------

Mean arrival in ps, with the earliest and latest flop of the tree. The
partition rows give the range over the four partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 20 20 20

   * - clock
     - tree
     - flops
     - SS
     - TT
     - FF
   * - ``clk``
     - top group 0
     - 2,480
     - 467.1 (454.5 to 496.8)
     - 344.6 (335.3 to 365.1)
     - 276.1 (267.9 to 292.6)
   * - ``clk``
     - top group 1
     - 3,036
     - 460.8 (447.4 to 485.3)
     - 337.7 (326.9 to 359.9)
     - 269.0 (259.4 to 289.7)
   * - ``clk``
     - top group 2
     - 2,457
     - 465.6 (448.8 to 495.9)
     - 343.5 (327.7 to 366.8)
     - 275.0 (259.1 to 294.1)
   * - ``clk``
     - top group 3
     - 2,367
     - 449.8 (435.1 to 477.2)
     - 330.5 (318.0 to 350.0)
     - 264.0 (252.5 to 280.0)
   * - ``clk``
     - all top flops
     - 10,344
     - 460.9
     - 339.1
     - 271.0
   * - ``clk``
     - partition ``clk`` pins
     - 4 pins
     - 246.7 to 250.4
     - 181.5 to 185.6
     - 144.6 to 149.1
   * - ``clk``
     - partition registers (estimate)
     - 4 x 6,138
     - 435.4 to 439.1
     - 323.8 to 327.9
     - 261.1 to 265.6
   * - ``hclk``
     - fabric
     - 90
     - 293.5 (292.2 to 295.4)
     - 212.2 (210.4 to 214.3)
     - 166.7 (164.7 to 169.0)
   * - ``scan_clk0``
     - top group 0 and its relay
     - 2,481
     - 422.3 (409.7 to 452.0)
     - 307.5 (298.2 to 328.0)
     - 243.4 (235.2 to 259.9)
   * - ``scan_clk1``
     - top group 1 and its relay
     - 3,037
     - 390.5 (377.1 to 433.1)
     - 282.0 (271.2 to 315.6)
     - 221.9 (212.4 to 247.5)
   * - ``scan_clk2``
     - top group 2 and its relay
     - 2,458
     - 404.0 (387.1 to 436.0)
     - 294.5 (278.7 to 319.3)
     - 233.4 (217.4 to 252.5)
   * - ``scan_clk3``
     - top group 3, fabric and relay
     - 2,458
     - 396.5 (273.7 to 431.1)
     - 287.5 (193.9 to 315.0)
     - 227.2 (149.8 to 247.8)
   * - ``scan_clk<p>``
     - partition ``clk`` pins
     - 4 pins
     - 238.8 to 245.1
     - 173.0 to 178.0
     - 136.2 to 140.5
   * - ``scan_clk<p>``
     - partition registers (estimate)
     - 4 x 6,138
     - 427.5 to 433.8
     - 315.3 to 320.3
     - 252.7 to 257.0

Each partition mux also clocks one top flop, the partition's reset relay,
which the "relay" rows count. In shift mode the fabric tree takes
``scan_clk3``, and its 90 flops arrive about 125 ps (SS) before the core
flops of group 3, which the lockup latches between the two trees cover.

.. code-block:: text

   func  SS clk       all top registers      10344   460.9   435.1   496.8
   func  SS hclk      all top registers         90   293.5   292.2   295.4
   func SS clk: budgets count from 460.9 ps
   shift SS scan_clk3 all top registers       2458   396.5   273.7   431.1
   clock insertion: 120 trees measured in 2 modes at 3 corners

The means over all top flops equal the constraints' own mean arrival
(``mean_clock_arrival``), which the port budgets count from, to 0.1 ps.
They lie 1.0 to 1.9 ps above the sign-off's ``clock_arrival_*`` figures of
``so_top2`` (459.4, 337.8 and 269.9 ps for ``clk``; 292.1, 211.1 and
165.7 ps for ``hclk``). We did not look into the difference.

Seen to fail
------------

* The sign-off's SPEF with the 1,510 nets named ``clknet_*`` removed
  (``build/h_integ/bad/clock_nets_dropped.spef``):

  .. code-block:: text

     clock insertion FAIL: func SS: clock net clknet_0__12476_ has no parasitics; func TT: ...

* ``PARTITION_DIR`` set to a folder without the partition's views: ``clock
  insertion FAIL: missing .../srs_partition_ss.lib, ...``, exit 1.

Not checked
-----------

* The partition registers' arrivals add two measurements: the pin's
  arrival at the top and the partition's insertion measured from an ideal
  clock edge at its pin. The slew at the real pin is not in the sum. The
  flat timing of the own checks covers the paths across the partition
  pins.
* The lockup latches and the table banks' clock pins are walked but not
  reported.
* The BIST mode was not run on its own.
