Clock insertion of the routed top (clock-insertion)
===================================================

We measured the insertion delay of every clock tree of the routed top at
SS, TT and FF for the integration notes, on the clean sign-off run of
release 1.1 at commit 3e3959e. The script ``scripts/clock_insertion.tcl``
reads that run's ``hillock_srs/final.odb`` read-only with the SPEF of its top sign-off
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
same run: 180.0, 135.5 and 110.9 ps). The functional mode gives ``clk``
and ``hclk``, the shift mode the four shift clocks. BIST reads the
functional constraints and the same trees.

Command
-------

One session a mode and corner, started by the script itself, 30 s in all
with three threads, while the partition's release sign-off ran on the same
machine. ``$PNR`` is the router as the tools' make include names it, and
``CLEAN`` is the clean run's build folder.

.. code-block:: text

   OUT_DIR=$CLEAN/h_docs/clock_insertion PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
     TOP_ODB=$CLEAN/hillock_srs/final.odb TOP_SPEF=$CLEAN/so_top/parasitics/SS.spef \
     PARTITION_DIR=$CLEAN/srs_partition \
     $PNR -no_init -exit scripts/clock_insertion.tcl

Without ``TOP_ODB``, ``TOP_SPEF`` and ``PARTITION_DIR`` the script reads
``build/hillock_srs``, ``build/so_top`` and ``build/srs_partition``. The
table is written to ``clock_insertion.txt`` and the verdict line to
``result.txt`` in ``OUT_DIR``. The run below was made with the script and
constraints of commit d90e252, which are those of 3e3959e, in
``build/h_docs/clock_insertion`` of the clean run.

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
     - 466.2 (453.9 to 497.0)
     - 343.1 (332.0 to 366.0)
     - 274.7 (263.5 to 295.6)
   * - ``clk``
     - top group 1
     - 3,036
     - 473.9 (455.9 to 489.1)
     - 349.0 (334.3 to 363.9)
     - 279.2 (266.8 to 293.0)
   * - ``clk``
     - top group 2
     - 2,457
     - 481.2 (465.5 to 503.0)
     - 354.7 (341.6 to 372.4)
     - 284.1 (272.7 to 299.8)
   * - ``clk``
     - top group 3
     - 2,367
     - 471.4 (448.3 to 509.4)
     - 346.5 (328.6 to 378.6)
     - 276.6 (261.7 to 304.3)
   * - ``clk``
     - all top flops
     - 10,344
     - 473.2 (448.0 to 509.4)
     - 348.3 (328.6 to 378.6)
     - 278.7 (261.7 to 304.3)
   * - ``clk``
     - partition ``clk`` pins
     - 4 pins
     - 263.2 to 267.4
     - 194.3 to 198.3
     - 155.4 to 159.0
   * - ``clk``
     - partition registers (estimate)
     - 4 x 6,138
     - 443.2 to 447.4
     - 329.8 to 333.8
     - 266.3 to 269.9
   * - ``hclk``
     - fabric
     - 90
     - 305.0 (302.9 to 306.9)
     - 219.5 (217.1 to 220.7)
     - 171.2 (168.2 to 173.2)
   * - ``scan_clk0``
     - top group 0 and its relay
     - 2,481
     - 406.6 (394.2 to 437.3)
     - 297.2 (286.1 to 320.1)
     - 239.2 (228.1 to 260.2)
   * - ``scan_clk1``
     - top group 1 and its relay
     - 3,037
     - 347.0 (329.0 to 411.8)
     - 256.2 (241.5 to 305.3)
     - 206.3 (193.9 to 243.2)
   * - ``scan_clk2``
     - top group 2 and its relay
     - 2,458
     - 364.1 (348.4 to 398.0)
     - 268.9 (255.8 to 295.4)
     - 216.8 (205.4 to 236.4)
   * - ``scan_clk3``
     - top group 3, fabric and relay
     - 2,458
     - 404.8 (241.1 to 449.0)
     - 297.4 (172.9 to 334.2)
     - 237.7 (134.9 to 269.2)
   * - ``scan_clk<p>``
     - partition ``clk`` pins
     - 4 pins
     - 210.5 to 245.0
     - 156.3 to 179.8
     - 125.9 to 145.3
   * - ``scan_clk<p>``
     - partition registers (estimate)
     - 4 x 6,138
     - 390.5 to 425.0
     - 291.8 to 315.3
     - 236.8 to 256.2

Each partition mux also clocks one top flop, the partition's reset relay
(``part_rst_n[p]``), which the "relay" rows count. The all-top row of
``clk`` counts the four relays too. In shift the relays of partitions 1
and 2 are the latest flops of their trees, 49.5 and 12.1 ps after the
group's latest at SS (411.8 against 362.3 ps for ``scan_clk1``). The relays
of partitions 0 and 3 lie inside their group's range. In shift mode the
fabric tree takes ``scan_clk3``, and its 90 flops arrive 167.8 ps (SS)
before the core flops of group 3 (243.2 against 411.0 ps), which the lockup
latches between the two trees cover.

.. code-block:: text

   func  SS clk       all top registers      10344   473.2   448.0   509.4
   func  SS hclk      all top registers         90   305.0   302.9   306.9
   func SS clk: budgets count from 473.1 ps
   shift SS scan_clk3 fabric                    90   243.2   241.1   245.1
   shift SS scan_clk3 all top registers       2458   404.8   241.1   449.0
   clock insertion: 120 trees measured in 2 modes at 3 corners

The means over all top flops equal the constraints' own mean arrival
(``mean_clock_arrival``), which the port budgets count from, to 0.1 ps.
They lie 1.0 to 2.0 ps above the sign-off's ``clock_arrival_*`` figures of
``so_top`` (471.8, 347.1 and 277.7 ps for ``clk``; 303.5, 218.3 and
170.2 ps for ``hclk``; 345.4 to 404.6 ps for the shift clocks at SS). We
did not look into the difference.

Against release 1.0
-------------------

The 1.0 run (commit 21ca4a8) measured the same trees with the same command.
Mean arrivals at SS in ps:

.. list-table::
   :header-rows: 1

   * - tree
     - 1.0
     - 1.1
   * - ``clk``, all top flops
     - 486.7
     - 473.2
   * - ``clk``, partition registers (estimate)
     - 449.7 to 462.0
     - 443.2 to 447.4
   * - ``hclk``, fabric
     - 293.1
     - 305.0
   * - ``scan_clk0`` to ``scan_clk3``, top
     - 352.5 to 361.9
     - 347.0 to 406.6
   * - ``scan_clk<p>``, partition registers (estimate)
     - 383.3 to 397.6
     - 390.5 to 425.0
   * - partition's own insertion (flow)
     - 188.8
     - 180.0

The shift trees moved the most, by up to 44.7 ps at SS (``scan_clk0``),
and we did not look into why. The integration notes give only the 1.1
figures.

Seen to fail
------------

Both runs are in ``build/h_docs/clock_bad`` of the clean run, on the same
inputs as above.

* The sign-off's SPEF with its 1,582 nets named ``clknet_*`` removed
  (``clock_nets_dropped.spef``, deleted after the run), exit 1:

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
  the sum. The partition's sign-off gives a mean arrival of 195.6, 145.7
  and 118.3 ps at SS, TT and FF (``so_partition``), 15.6, 10.2 and 7.4 ps
  above the flow's figures, and we did not look into the difference. The
  flat timing of the own checks covers the paths across the partition
  pins.
* The lockup latches and the table banks' clock pins are walked but not
  reported.
* The BIST mode was not run on its own.
