Clock insertion of the routed top (clock-insertion)
===================================================

The insertion delay of every clock tree of the routed top was measured at
SS, TT and FF for the integration notes, on the clean sign-off run of
release 2.0 at commit cf69ec8 (Clean sign-off runs of both levels, Release
2.0). The script ``scripts/clock_insertion.tcl`` reads that run's
``hillock_srs/final.odb`` read-only with the SPEF of its top sign-off
(``so_top``), the cells' Liberty of one corner, the table banks' typical
view and the partition's timing view of that corner, then the mode's
constraints with the tree marked as built. ASAP7 has one set of extraction
rules, and the ``SS.spef``, ``TT.spef`` and ``FF.spef`` of ``so_top`` are
the same file, so ``SS.spef`` serves every corner.

From each port that the mode's constraints make a clock the script walks
through buffers to the clock-root muxes (the tree of ``clk`` or ``hclk``
up to the muxes, or the shift clock's root buffer), and fails unless each
of the nine muxes takes one clock of the mode on two inputs. From each mux
it walks the tree through buffers and clock gates to the flops, the
lockup latches and the macro clock pins. Every net of both walks must
carry the SPEF's parasitics: a net without them fails the session with a
line that names it. The script reports each tree's flops (arrival midway
between early and late, counted from the clock's rising edge, as the port
budgets count), each partition's ``clk`` pin, and the partition's
registers as that pin's arrival plus the mean insertion that the
partition's own flow measured at the same corner
(``srs_partition/reports/clock_insertion_*.rpt`` of the same run: 183.0,
137.9 and 113.0 ps). The functional mode gives ``clk`` and ``hclk``, the
shift mode the four shift clocks. BIST reads the
functional constraints and the same trees.

Command
-------

One session a mode and corner, started by the script itself, 38 s in all
with three threads (one session at a time, three threads each). ``$PNR``
is the router as the tools' make include names it, and ``CLEAN`` is the
clean run's build folder.

.. code-block:: text

   OUT_DIR=build/h_docs/clock_insertion2 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
     TOP_ODB=$CLEAN/hillock_srs/final.odb TOP_SPEF=$CLEAN/so_top/parasitics/SS.spef \
     PARTITION_DIR=$CLEAN/srs_partition \
     $PNR -no_init -exit scripts/clock_insertion.tcl

Without ``TOP_ODB``, ``TOP_SPEF`` and ``PARTITION_DIR`` the script reads
``build/hillock_srs``, ``build/so_top`` and ``build/srs_partition``. The
table is written to ``clock_insertion.txt`` and the verdict line to
``result.txt`` in ``OUT_DIR``. The results below were made by the script
as the commit of this record holds it and the constraints of commit cf69ec8,
in ``build/h_docs/clock_insertion2``, and the run exited 0. The script
differs from that of commit cf69ec8 only in its parasitics check, which
now starts at the clock ports, and in a log line that counts the nets
checked; the run of commit cf69ec8's script on the
same inputs (``build/h_docs/clock_insertion``, 33 s) gave the same table,
line for line, and the same means of the constraints. The script ran as it
stands: every tree, every partition ``clk`` pin and every flop had one
clock and an arrival, and every clock net had parasitics, in each session
the nets from the ports to the muxes (26 in functional mode, 8 in shift)
and the 1,523 nets of the trees.

Results
-------

Mean arrival in ps, with the earliest and latest flop of the tree. The
partition rows give the range over the four partitions; the next table
gives each partition.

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
     - 487.5 (476.3 to 509.2)
     - 358.6 (349.8 to 378.8)
     - 287.1 (279.2 to 306.3)
   * - ``clk``
     - top group 1
     - 3,036
     - 484.7 (461.7 to 513.4)
     - 355.6 (337.0 to 383.2)
     - 283.6 (267.5 to 310.3)
   * - ``clk``
     - top group 2
     - 2,457
     - 486.6 (475.7 to 510.4)
     - 355.9 (344.9 to 377.8)
     - 282.9 (271.7 to 303.9)
   * - ``clk``
     - top group 3
     - 2,368
     - 501.0 (489.0 to 527.1)
     - 365.7 (356.3 to 385.1)
     - 290.4 (276.0 to 306.6)
   * - ``clk``
     - all top flops
     - 10,345
     - 489.5 (451.4 to 527.1)
     - 358.7 (331.2 to 385.1)
     - 285.8 (262.0 to 310.3)
   * - ``clk``
     - partition ``clk`` pins
     - 4 pins
     - 253.2 to 264.1
     - 184.7 to 193.4
     - 146.8 to 154.0
   * - ``clk``
     - partition registers (estimate)
     - 4 x 6,138
     - 436.2 to 447.1
     - 322.6 to 331.3
     - 259.8 to 267.0
   * - ``hclk``
     - fabric
     - 90
     - 278.1 (275.3 to 282.4)
     - 204.4 (202.4 to 206.5)
     - 163.8 (162.4 to 166.0)
   * - ``scan_clk0``
     - top group 0 and its relay
     - 2,481
     - 360.1 (348.9 to 401.1)
     - 268.0 (259.1 to 296.9)
     - 217.4 (209.5 to 236.8)
   * - ``scan_clk1``
     - top group 1 and its relay
     - 3,037
     - 337.1 (314.1 to 392.4)
     - 250.5 (231.9 to 290.9)
     - 203.1 (187.0 to 232.4)
   * - ``scan_clk2``
     - top group 2 and its relay
     - 2,458
     - 341.0 (330.1 to 398.9)
     - 252.2 (241.2 to 296.3)
     - 203.7 (192.5 to 237.4)
   * - ``scan_clk3``
     - top group 3, fabric and relay
     - 2,459
     - 411.8 (265.3 to 443.3)
     - 298.9 (191.3 to 322.4)
     - 237.6 (151.8 to 257.1)
   * - ``scan_clk<p>``
     - partition ``clk`` pins
     - 4 pins
     - 194.1 to 230.7
     - 144.5 to 166.5
     - 117.2 to 131.8
   * - ``scan_clk<p>``
     - partition registers (estimate)
     - 4 x 6,138
     - 377.1 to 413.7
     - 282.4 to 304.4
     - 230.2 to 244.8

Arrival at each partition's ``clk`` pin in ps, SS / TT / FF, and the
estimate of its registers (the pin plus the partition flow's mean
insertion), from the same run. In shift partition ``p`` takes
``scan_clk<p>``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - partition
     - clock
     - ``clk`` pin
     - registers (estimate)
   * - 0
     - ``clk``
     - 263.3 / 192.0 / 152.3
     - 446.3 / 329.9 / 265.3
   * - 1
     - ``clk``
     - 253.2 / 184.7 / 146.8
     - 436.2 / 322.6 / 259.8
   * - 2
     - ``clk``
     - 264.1 / 193.4 / 154.0
     - 447.1 / 331.3 / 267.0
   * - 3
     - ``clk``
     - 254.8 / 185.6 / 147.2
     - 437.8 / 323.5 / 260.2
   * - 0
     - ``scan_clk0``
     - 205.1 / 152.2 / 123.0
     - 388.1 / 290.1 / 236.0
   * - 1
     - ``scan_clk1``
     - 194.1 / 144.5 / 117.2
     - 377.1 / 282.4 / 230.2
   * - 2
     - ``scan_clk2``
     - 200.1 / 149.6 / 121.9
     - 383.1 / 287.5 / 234.9
   * - 3
     - ``scan_clk3``
     - 230.7 / 166.5 / 131.8
     - 413.7 / 304.4 / 244.8

Each partition mux also clocks one top flop, the partition's reset relay
(``part_rst_n[p]``), which the "relay" rows count. The all-top row of
``clk`` counts the four relays too. In functional mode the relay of
partition 1 is the earliest top flop of ``clk`` at every corner (451.4 ps
at SS, 10.3 ps before group 1's earliest). In shift the relays of
partitions 0, 1 and 2 are the latest flops of their trees, 19.3, 26.6 and
34.1 ps after the group's latest at SS (401.1 against 381.8 ps for
``scan_clk0``). The relay of partition 3 lies inside group 3's range. In
shift mode the fabric tree takes ``scan_clk3``, and its 90 flops arrive
149.2 ps (SS), 109.6 ps (TT) and 87.7 ps (FF) before the core flops of
group 3 (268.1 against 417.3 ps at SS), which the lockup latches between
the two trees cover.

.. code-block:: text

   func  SS clk       all top registers      10345   489.5   451.4   527.1
   func  SS hclk      all top registers         90   278.1   275.3   282.4
   func SS clk: budgets count from 489.5 ps
   shift SS scan_clk3 fabric                    90   268.1   265.3   272.4
   shift SS scan_clk3 all top registers       2459   411.8   265.3   443.3
   clock insertion: 120 trees measured in 2 modes at 3 corners

The means over all top flops equal the constraints' own mean arrival
(``mean_clock_arrival``), which the port budgets count from, to 0.1 ps.
They lie 1.0 to 2.1 ps above the sign-off's ``clock_arrival_*`` figures of
``so_top`` (488.0, 357.4 and 284.8 ps for ``clk``; 276.6, 203.1 and
162.8 ps for ``hclk``; 335.3 to 409.7 ps for the shift clocks at SS).

The clock-root muxes take each clock on two inputs: ``clk`` (or ``hclk``)
from two leaves of its tree, a shift clock twice from one net. The
router's timer by default counts inputs that carry one signal as
switching together, where the sign-off's timer takes them one at a time
(Tools, Own checks). The same command with the view-error check's timer
settings (``tools/own_checks/timer.tcl``) read after the thread count, a
copy of the script of commit cf69ec8 in
``build/h_docs/clock_insertion/inputs_one_at_a_time``
(31 s, three threads), brings every mean over all top flops to within
0.0 to 0.3 ps of the sign-off's figures (488.1, 357.6 and 284.9 ps for
``clk``), and the partitions' ``clk`` pins 2.6 ps (``clk``) and 1.7 to
1.8 ps (shift clocks) earlier at SS, 1.2 to 1.9 ps at TT and FF. The
tables above are the script's as it stands.

Against release 1.1
-------------------

The 1.1 run (clean sign-off run at commit 3e3959e, script and constraints
of commit d90e252) measured the same trees with the same command. Mean
arrivals at SS in ps:

.. list-table::
   :header-rows: 1

   * - tree
     - 1.1
     - 2.0
   * - ``clk``, all top flops
     - 473.2 (10,344 flops)
     - 489.5 (10,345 flops)
   * - ``clk``, partition ``clk`` pins
     - 263.2 to 267.4
     - 253.2 to 264.1
   * - ``clk``, partition registers (estimate)
     - 443.2 to 447.4
     - 436.2 to 447.1
   * - ``hclk``, fabric
     - 305.0
     - 278.1
   * - ``scan_clk0`` to ``scan_clk3``, top
     - 347.0 to 406.6
     - 337.1 to 411.8
   * - ``scan_clk<p>``, partition ``clk`` pins
     - 210.5 to 245.0
     - 194.1 to 230.7
   * - ``scan_clk<p>``, partition registers (estimate)
     - 390.5 to 425.0
     - 377.1 to 413.7
   * - partition's own insertion (flow)
     - 180.0
     - 183.0

The top's flops of ``clk`` arrive 16.3 ps later on average, while the
partitions' ``clk`` pins span 253.2 to 264.1 ps against 263.2 to 267.4 ps
and the fabric's ``hclk`` arrives 26.9 ps earlier. Top group 3 has one
flop more (2,368). The causes were not examined.

Seen to fail
------------

The runs are in ``build/h_docs/clock_insertion2`` (``bad_spef``,
``bad_spef_clk_port``, ``bad_spef_hclk_leaf`` and ``bad_partition_dir``),
made by the script as the commit of this record holds it on the same inputs as
above. Each edited SPEF was a copy in the run's folder, deleted after the
run.

* The sign-off's SPEF with its 1,211 nets named ``clknet_*`` removed
  (``clock_nets_dropped.spef``), exit 1. The functional sessions stop at
  the first net of the ``clk`` tree after its root buffer, ahead of the
  muxes, and the shift sessions at a net of the trees:

  .. code-block:: text

     clock insertion FAIL: func SS: clock net clknet_0_clk has no parasitics; func TT: ...; shift SS: clock net clknet_0__12483_ has no parasitics; shift TT: ...

* The sign-off's SPEF without the net of the ``clk`` port, which runs from
  the port to the root buffer of the ``clk`` tree
  (``clk_port_net_dropped.spef``), exit 1. The shift sessions, whose
  clocks do not pass that net, passed:

  .. code-block:: text

     clock insertion FAIL: func SS: clock net clk has no parasitics; func TT: clock net clk has no parasitics; func FF: clock net clk has no parasitics

  The script of commit cf69ec8 read the same SPEF without a failure and
  exited 0 (``bad_spef_clk_port/script_of_cf69ec8``), with the top's flops
  of ``clk`` 70.6 ps earlier at SS (418.9 against 489.5 ps on average) and
  the partitions' ``clk`` pins at 182.5 to 193.4 ps (253.2 to 264.1 ps
  with the net's parasitics).

* The sign-off's SPEF without ``clknet_leaf_0_hclk``, the leaf of the
  ``hclk`` tree that drives the fabric mux (``hclk_leaf_net_dropped.spef``),
  exit 1:

  .. code-block:: text

     clock insertion FAIL: func SS: clock net clknet_leaf_0_hclk has no parasitics; func TT: clock net clknet_leaf_0_hclk has no parasitics; func FF: clock net clknet_leaf_0_hclk has no parasitics

* ``PARTITION_DIR`` set to the sign-off folder ``so_top``, which holds none
  of the partition's views: ``clock insertion FAIL: missing
  .../so_top/srs_partition_ss.lib, .../so_top/reports/clock_insertion_ss.rpt,
  ...``, exit 1.

Not checked
-----------

* The partition registers' arrivals add two measurements: the pin's
  arrival at the top and the partition's insertion measured by its flow
  from an ideal clock edge at its pin. The slew at the real pin is not in
  the sum. The partition's sign-off gives a mean arrival of 196.6, 146.9
  and 119.7 ps at SS, TT and FF (``so_partition``), 13.6, 9.0 and 6.7 ps
  above the flow's figures, and the difference was not examined. The flat
  timing of the own checks covers the paths across the partition pins.
* A session checks the nets of its own mode's clocks only: the functional
  sessions do not check the shift clocks' nets ahead of the muxes, nor the
  shift sessions those of ``clk`` and ``hclk``. Every clock net is checked
  at every corner by one mode or the other.
* The muxes' select nets from ``test_mode``, held static in both modes by
  case analysis, are not in the parasitics check.
* The lockup latches and the table banks' clock pins are walked but not
  reported.
* The BIST mode was not run on its own.
