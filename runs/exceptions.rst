Timing exceptions of both levels
================================

The sign-off of the top (run ``so_top2``, commit e51e3d7) records 24
exceptions over 48,385 of its 101,265 timed endpoints, and that of the
partition (run ``so_partition``) 2 exceptions over none. We listed every
exception of each mode, counted what it covers, and checked that none cuts
a path that carries data in its mode. The table is in the specification,
Constraints.

Counts
------

The sign-off's timing audit (``timing/<mode>/SS/audit.tsv`` of each run)
gives the endpoints of each exception in each mode, by constraint file and
line:

.. code-block:: text

   covers  set_max_delay   hillock_srs_func.sdc:57   10761
   covers  set_false_path  hillock_srs_func.sdc:58   10761
   covers  set_max_delay   hillock_srs_func.sdc:77   855
   covers  set_false_path  hillock_srs_shift.sdc:59  453

The counts in the specification are these. The audit gives no distinct
count per mode and no kind of endpoint, so ``scripts/exception_endpoints.tcl``
counts both. It sources the mode's constraints on the level's final
database, records each exception with its file and line, and walks the
fanout of its start (register outputs for a clock) with the arcs that the
timer uses in that mode, keeping the endpoints among its end (register data
pins and clock-gate enables for a clock). It writes a row for each
exception with its kinds of endpoint, and a total with the distinct count.
It fails on a missing constraint file, an option it does not know, or an
exception with no endpoint. It was run in a session of the router for each
level and mode, with ``LEVEL``, ``MODE``, ``OUT``, ``BUILD_DIR``,
``PARTITION_DIR`` and ``PLATFORM_DIR`` set, into ``build/h_docs``. Its
count of every exception equals the audit's.

.. code-block:: text

   exception endpoints PASS: hillock_srs func, 15 commands, 23698 endpoints counted once for each exception, 11869 distinct
   exception endpoints PASS: hillock_srs shift, 8 commands, 989 endpoints counted once for each exception, 717 distinct
   exception endpoints PASS: hillock_srs bist, 16 commands, 23698 endpoints counted once for each exception, 11869 distinct
   exception endpoints PASS: srs_partition func, 1 commands, 0 endpoints counted once for each exception, 0 distinct
   exception endpoints PASS: srs_partition bist, 2 commands, 0 endpoints counted once for each exception, 0 distinct

Case analysis counts as an exception in the sign-off, and each constraint
line is counted once over all modes: 13 timing exceptions and 2 case
analyses in the func file, 6 and 2 in the shift file, and 1 case analysis
in the bist file make the top's 24. The partition's 2 are the case
analysis of ``scan_en`` and that of the BIST select.

The 48,385 endpoints are a sum over modes and exceptions. The bist mode
repeats the func file, and both halves of a pair (``set_max_delay`` and
``set_false_path -hold``) count the same endpoints, so 2 x 23,698 + 989 =
48,385. The ``scan_en`` pair alone gives 4 x 10,761 = 43,044: the SE pins of
every top flop (10,430) and clock gate (327) and the partitions'
``scan_en`` pins. In the partition ``scan_en`` is held by case analysis in
func and bist, so those pins leave the timing altogether and nothing is
excepted. At the top it is bounded to one core period instead, so that the
SI arcs stay timed and the chains' steps between the core and fabric trees
keep the crossing bound. Per mode, 11,869 distinct endpoints are excepted
in func and in bist and 717 in shift.

Liveness
--------

Each row was read against what its endpoints are (the script's kinds) and
what the design does in that mode.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - exception
     - endpoints
     - in its mode
   * - ``scan_in``, func and bist
     - 8 SI pins, 32 partition ``scan_in`` pins
     - SI is not loaded while ``scan_en`` is low. Setup stays bounded.
   * - ``scan_out``, func and bist
     - 40 ports
     - Toggles with its chain's last flop. Nothing reads it outside shift.
   * - ``scan_en``, func and bist
     - 10,757 SE pins, 4 partition pins
     - Static in these modes. Setup stays bounded, and hold is timed in
       shift, where the pin switches.
   * - ``rst_n``, every mode
     - 2 reset pins of the core synchronizer, 134 outputs
     - Live when ``rst_n`` falls: the outputs drop at once. Bounded to 1,111
       ps, with the removal and hold checks cut. The release reaches the
       outputs only through the synchronizer, two or more cycles later.
   * - ``hresetn``, every mode
     - 2 reset pins of the fabric synchronizer
     - As ``rst_n``.
   * - ``clk`` to ``hclk``, func and bist
     - 32 read-data and 1 error flop, 2 synchronizer first stages
     - Live crossings, bounded to one core period without clock latency.
       The register block holds the words until the request falls.
   * - ``hclk`` to ``clk``, func and bist
     - 853 register-block flops, 2 SI pins
     - Live crossings, bounded likewise. The bridge holds address, size,
       direction and data from its request until the acknowledge. The SI
       pins are not loaded in these modes.
   * - functional inputs, shift
     - 450 D pins, 3 clock-gate enables
     - No D pin is loaded and every gate is open while ``scan_en`` is high.
   * - functional outputs, shift
     - 260 ports
     - Toggle with the shifted data. Nothing reads them in shift.

No exception cuts a path that carries data in its mode. The live paths
(resets and crossings) keep a ``set_max_delay`` bound. The sign-off notes
that 128 of the outputs that ``rst_n`` gates are timed by that bound alone,
without their 720 ps port budget. Since the assertion is asynchronous, the
receiver cannot sample it against ``clk`` in any case. The testbench checks
that every ready and response is low while ``rst_n`` is low. The crossings
are declared to the sign-off's crossing check (synchronizers, and words
qualified by them), which passed.

Three false paths lie inside one clock:

* ``scan_out`` in func and bist (``clk`` flops to ports timed on ``clk``);
* the functional inputs in shift (ports timed on ``scan_clk0`` and
  ``scan_clk3`` into the flops of the same groups);
* the functional outputs in shift.

The first and the last rest on the tester and the board, which read
``scan_out`` only in shift and the functional outputs only outside it.
Neither has a proof or a testbench assertion. The functional inputs in
shift are shown by structure only: the script finds only D pins and gate
enables under that exception. No testbench drives them during shift, since
the scan bench ties them to zero. There is no multicycle path.

Changes that followed
---------------------

``scan_out`` in func and bist is no longer a false path. It is timed
against ``clk`` with a tenth of the core period outside (111 ps, a budget
of its own in ``signoff/hillock_srs.toml``), and on the routed top of run
``so_top2`` it met setup by 315 ps at SS and hold by 23 ps at FF with no
outside delay at all. The sign-off's sdc check refused a budget of 0 ns
(max above 0 required), hence the 111 ps.

The functional ports in shift were timed too, against their functional
budgets on the shift clocks, in the clean run at 73537c9. That run failed:
the shift-mode hold repair put HB1 cells on the AHB-Lite outputs, which
broke the slew and capacitance limits (``hold13708/Y`` 31.3 fF, 23.0 fF
allowed, 34 pins over slew), and in a trial that kept hold cells off the
output nets the hold cells of shift took an east input's functional path
past setup (-0.26 ps, ``deq_req_port1[1]`` to
``u_egress.request_port_q[5]``). Both false paths in shift were therefore
restored:

* the inputs' false path now has a testbench assertion: the top's scan
  shift simulation runs a second time with every functional input changing
  at random twice between the shift edges (``scan-sim-top-inputs`` in the
  own checks), and every chain must still shift exactly. It passed on all
  40 chains of the 73537c9 netlist (27,428 bits), and failed with one
  group's ``scan_en`` held low (10 chains wrong);
* the outputs' false path has neither proof nor assertion. It rests on the
  chip keeping its own receivers in shift while the chains shift, which the
  integration notes state. It is listed as an open item.

Seen to fail
------------

A copy of the top's func constraints with one more false path, from
``hresetn`` to ``scan_out``, which no path joins, failed:

.. code-block:: text

   exception endpoints FAIL: hillock_srs func, no endpoint under bad_func.sdc:80

A missing constraint file failed as well (``missing build/h_docs/missing.sdc``).

Not checked
-----------

* The counts are structural. A path that the design never exercises, such
  as ``scan_in`` to an SI pin in func, is counted like any other.
* Nothing checks the environment that the three false paths inside one
  clock rely on.
* The script counts at the slow corner only, as the audit does.

Release 2.0: the outputs in shift timed again
---------------------------------------------

On release 2.0's routed top (the clean run at da78658) we timed the
functional outputs in shift once more, with their functional budgets
against the shift clocks and without the false path, in the sign-off's
timer with its parasitics. Setup met everywhere. Hold at FF:

.. list-table::
   :header-rows: 1

   * - outputs
     - reference
     - worst hold at FF
   * - east (``deq_*``)
     - mean of ``scan_clk3``
     - +50.0 ps (``deq_backlog[4]``)
   * - west (``ing_*``)
     - mean of ``scan_clk0``
     - +153.1 ps (``ing_ready``)
   * - AHB-Lite
     - mean of ``scan_clk3``
     - -12.0 ps (``hrdata[12]``)
   * - AHB-Lite
     - clock pin of the ``hreadyout`` register
     - +60.2 ps in the placer's timer

The AHB-Lite outputs leave from the fabric's 34 answer registers, which
take ``scan_clk3`` through the fabric's short tree 80 to 90 ps (FF) ahead
of the mean of ``scan_clk3``'s registers, most of which are the core's
group 3. Two ways were tried on a copy of that layout (run ``shift-out``):

* Counted from the ``hreadyout`` register, every output met hold with no
  change to the layout, but the sign-off's sdc check then wants a shift
  budget for each output, counted from the mean of the clock, and found
  the AHB-Lite outputs at [0.139, 1.25] ns against it. The specification
  gives no budget for the functional ports in shift, and a minimum of
  139 ps would be one that this layout sets, so this was not kept.
* Counted from the mean, with budgets of their functional values in the
  sign-off configuration, the shift repair put 35 to 43 more hold cells on
  the AHB-Lite outputs. Left free, it hung HB2 cells on the pins behind the
  output buffers (``hold10525/Y`` 31.3 fF against 23.0 fF, slew 0.73 ns
  against 0.32 ns). With the port buffers kept, the cells went in front
  of them and the electrical check passed, but the new cells moved the
  routes enough that the east input ``deq_req_valid[1]`` missed setup by
  1.9 ps at SS, where the east inputs' worst had been +16.3 ps. The top's
  east inputs move by several ps with any change of the layout (the record
  Speed grade 2.0).

The false path to the outputs in shift therefore stays, without proof or
assertion, as an open item. Both trials' constraints were left out of the
repository.
