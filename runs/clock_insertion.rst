Clock insertion of the routed top (clock-insertion)
===================================================

We measured the insertion delay of every clock tree of the routed top at
SS, TT and FF for the integration notes, on the clean sign-off run at
commit 21ca4a8. The script ``scripts/clock_insertion.tcl`` reads that run's
``hillock_srs/final.odb`` read-only with the SPEF of its top sign-off
(``so_top``), the cells' Liberty of one corner, the table banks' typical
view and the partition's timing view of that corner, then the mode's
constraints with the tree marked as built. ASAP7 has one set of extraction
rules, and the ``SS.spef``, ``TT.spef`` and ``FF.spef`` of ``so_top`` are
the same file, so ``SS.spef`` serves every corner.

From each of the nine clock-root muxes the script walks the tree through
buffers and clock gates to the flops, the lockup latches and the macro
clock pins. It reports each tree's flops (arrival midway between early and
late, counted from the clock's rising edge, as the port budgets count),
each partition's ``clk`` pin, and the partition's registers as that pin's
arrival plus the mean insertion that the partition's own flow measured at
the same corner (``srs_partition/reports/clock_insertion_*.rpt`` of the
same run: 188.8, 142.4 and 116.6 ps). The functional mode gives ``clk``
and ``hclk``, the shift mode the four shift clocks. BIST reads the
functional constraints and the same trees.

Command
-------

One session a mode and corner, started by the script itself, 23 s in all
with three threads. ``$PNR`` is the router as the tools' make include names
it, and ``CLEAN`` is the clean run's build folder.

.. code-block:: text

   OUT_DIR=build/h_refresh/clock_insertion PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
     TOP_ODB=$CLEAN/hillock_srs/final.odb TOP_SPEF=$CLEAN/so_top/parasitics/SS.spef \
     PARTITION_DIR=$CLEAN/srs_partition \
     $PNR -no_init -exit scripts/clock_insertion.tcl

Without ``TOP_ODB``, ``TOP_SPEF`` and ``PARTITION_DIR`` the script reads
``build/hillock_srs``, ``build/so_top2`` and ``build/srs_partition``. The
table is written to ``clock_insertion.txt`` and the verdict line to
``result.txt`` in ``OUT_DIR``. The run below was made with the script and
constraints of commit 21ca4a8, in ``build/h_refresh/clock_insertion``.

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
     - 479.9 (466.0 to 515.8)
     - 350.7 (338.4 to 378.1)
     - 278.3 (267.5 to 301.9)
   * - ``clk``
     - top group 1
     - 3,036
     - 484.4 (466.5 to 510.1)
     - 353.5 (343.9 to 377.1)
     - 280.0 (270.5 to 304.0)
   * - ``clk``
     - top group 2
     - 2,457
     - 487.2 (469.8 to 514.6)
     - 357.8 (342.2 to 379.1)
     - 285.2 (269.9 to 303.9)
   * - ``clk``
     - top group 3
     - 2,367
     - 496.2 (476.8 to 531.5)
     - 366.4 (351.6 to 392.6)
     - 293.8 (278.2 to 314.0)
   * - ``clk``
     - all top flops
     - 10,344
     - 486.7 (460.8 to 531.5)
     - 356.8 (338.4 to 392.6)
     - 284.0 (267.5 to 314.0)
   * - ``clk``
     - partition ``clk`` pins
     - 4 pins
     - 260.9 to 273.2
     - 191.4 to 202.6
     - 152.5 to 163.0
   * - ``clk``
     - partition registers (estimate)
     - 4 x 6,138
     - 449.7 to 462.0
     - 333.8 to 345.0
     - 269.1 to 279.6
   * - ``hclk``
     - fabric
     - 90
     - 293.1 (291.3 to 294.6)
     - 211.3 (209.9 to 213.1)
     - 165.9 (164.3 to 167.8)
   * - ``scan_clk0``
     - top group 0 and its relay
     - 2,481
     - 361.9 (347.9 to 417.4)
     - 265.9 (253.5 to 311.1)
     - 212.9 (202.1 to 249.6)
   * - ``scan_clk1``
     - top group 1 and its relay
     - 3,037
     - 352.8 (334.9 to 395.5)
     - 258.7 (249.1 to 293.0)
     - 206.7 (197.2 to 233.7)
   * - ``scan_clk2``
     - top group 2 and its relay
     - 2,458
     - 358.6 (341.2 to 397.6)
     - 265.1 (249.5 to 295.2)
     - 213.7 (198.4 to 236.2)
   * - ``scan_clk3``
     - top group 3, fabric and relay
     - 2,458
     - 352.5 (234.0 to 398.9)
     - 263.3 (169.8 to 296.4)
     - 214.3 (134.6 to 237.5)
   * - ``scan_clk<p>``
     - partition ``clk`` pins
     - 4 pins
     - 194.5 to 208.8
     - 145.1 to 157.0
     - 117.2 to 128.4
   * - ``scan_clk<p>``
     - partition registers (estimate)
     - 4 x 6,138
     - 383.3 to 397.6
     - 287.5 to 299.4
     - 233.8 to 245.0

Each partition mux also clocks one top flop, the partition's reset relay,
which the "relay" rows count. The all-top row of ``clk`` counts the four
relays too. In shift each relay is the latest flop of its tree, 6.6 to
19.6 ps after the group's latest at SS (417.4 against 397.8 ps for
``scan_clk0``). In shift mode the fabric tree takes ``scan_clk3``, and its
90 flops arrive 121.3 ps (SS) before the core flops of group 3 (235.7
against 357.0 ps), which the lockup latches between the two trees cover.

.. code-block:: text

   func  SS clk       all top registers      10344   486.7   460.8   531.5
   func  SS hclk      all top registers         90   293.1   291.3   294.6
   func SS clk: budgets count from 486.6 ps
   shift SS scan_clk3 fabric                    90   235.7   234.0   237.3
   shift SS scan_clk3 all top registers       2458   352.5   234.0   398.9
   clock insertion: 120 trees measured in 2 modes at 3 corners

The means over all top flops equal the constraints' own mean arrival
(``mean_clock_arrival``), which the port budgets count from, to 0.1 ps.
They lie 1.0 to 1.9 ps above the sign-off's ``clock_arrival_*`` figures of
``so_top`` (485.1, 355.5 and 282.9 ps for ``clk``; 291.6, 210.2 and
164.9 ps for ``hclk``; 350.6 to 360.0 ps for the shift clocks at SS). We
did not look into the difference.

Seen to fail
------------

Both runs are in ``build/h_refresh/bad``, on the same inputs as above.

* The sign-off's SPEF with its 1,539 nets named ``clknet_*`` removed
  (``clock_nets_dropped.spef``), exit 1:

  .. code-block:: text

     clock insertion FAIL: func SS: clock net clknet_0__12476_ has no parasitics; func TT: ...

* ``PARTITION_DIR`` set to the sign-off folder ``so_top``, which holds none
  of the partition's views: ``clock insertion FAIL: missing
  .../so_top/srs_partition_ss.lib, .../so_top/reports/clock_insertion_ss.rpt,
  ...``, exit 1.

Not checked
-----------

* The partition registers' arrivals add two measurements: the pin's
  arrival at the top and the partition's insertion measured by its flow
  from an ideal clock edge at its pin. The slew at the real pin is not in
  the sum. The partition's sign-off gives a mean arrival of 202.3, 151.4
  and 123.3 ps at SS, TT and FF (``so_partition``), 13.5, 9.0 and 6.7 ps
  above the flow's figures, and we did not look into the difference. The
  flat timing of the own checks covers the paths across the partition
  pins.
* The lockup latches and the table banks' clock pins are walked but not
  reported.
* The BIST mode was not run on its own.
