Hand-off views
==============

``make handoff`` writes the views that the chip is built from into
``build/handoff/<level>/`` for both levels, and ``make handoff-check``
checks the timing models and the abstracts. Nothing of it is committed.
Each view is written from the level's signed-off routed database
(``build/<level>/final.odb`` and its DEF, netlist and GDS) and from the
sign-off run of the level, which ``HANDOFF_SIGNOFF_TOP`` (default
``build/so_top``) and ``HANDOFF_SIGNOFF_PARTITION`` (default
``build/so_partition``) name.

Before a view takes anything from a sign-off run, the run's report must
show a passing verdict for that level, or an open one where every failure
stands in a pending list, and the same hashes as the current
``final.def``, ``final.gds`` and mode SDCs. A run that fails this is not
used, and the views that need it are listed as not written. The open
verdict was allowed for release 2.0 while its testbench was being mended,
and its first hand-offs were written from an open run of the top; the
hand-off below is written from passing runs of both levels. The check
prints the verdict it took. On a report whose verdict is FAIL it refuses the run.

Release 2.0, second hand-off
----------------------------

The first hand-off of release 2.0 (below) wrote each level's timing
models from its functional constraints alone, and the partition's with
``scan_en`` held at 0, so the chip could not time the scan ports of the
block in shift from them. Its SDCs sourced the sign-off command's SDC
procedures and called ``at_mean_arrival``, so a timer without that
command stopped at their second line. The second hand-off, on the same
layouts, writes a model of each mode (func, shift, bist) at each corner,
the partition's with ``scan_en`` free as the flow's timing views leave
it, and one SDC a mode and corner with each port budget's reference
register written in as the sign-off took it (Views). The model check runs
in every mode, and a new check reads every hand-off SDC alone and compares
it with the sign-off's constraints.

It was made by ``make handoff``, ``make handoff-check`` and ``make
handoff-check-fail`` in the checkout of the clean run at 84e29f5
(``/work/clean27``, build ``/var/cache/hillock-clean27``,
``signoff_clean.rst``), moved to commit 3ba0d20, which changes only the
hand-off flow and the documents. The clean run's layouts are those of
d02a403: the manifest finds both GDS, both netlists, both LEFs, the drop
data and maps, the chain descriptions and the spare lists equal by hash
to the first hand-off's.

.. code-block:: text

   sign-off run build/so_partition: srs_partition PASS, 5 inputs unchanged
   sign-off run build/so_top: hillock_srs PASS, 5 inputs unchanged
   manifest: 68 files, 882 MB, commit 3ba0d20e4263
   manifest against runs/release_2_0_handoff.tsv: 26 unchanged, 6 changed, 36 new, 12 missing
   hand-off: 277 s, views not written: none
   model against flat timing PASS: srs_partition func, worst +0.14 ps (rsp_word[25] setup register FF), tolerance 3.0 ps, 3 s
   model against flat timing PASS: srs_partition shift, worst +0.14 ps (rsp_word[25] setup register FF), tolerance 3.0 ps, 4 s
   model against flat timing PASS: srs_partition bist, worst +0.14 ps (rsp_word[25] setup register FF), tolerance 3.0 ps, 3 s
   model against flat timing PASS: hillock_srs func, worst +0.37 ps (hrdata[2] setup register SS), tolerance 3.0 ps, 13 s
   model against flat timing PASS: hillock_srs shift, worst +0.01 ps (scan_in[31] setup register SS), tolerance 3.0 ps, 18 s
   model against flat timing PASS: hillock_srs bist, worst +0.37 ps (hrdata[2] setup register SS), tolerance 3.0 ps, 13 s
   abstract against GDS PASS: hillock_srs, 611 pins, 661 shapes on M4 M6 M7 M9, outline 347.49 x 232.74 um, VDD VSS against drawn metal
   abstract against GDS PASS: srs_partition, 331 pins, 425 shapes on M5 M6, outline 167.454 x 85.05 um
   hand-off SDC PASS: srs_partition, 9 SDCs read alone with no message, 8955 constraint lines equal to the sign-off's, 32 s
   hand-off SDC PASS: hillock_srs, 9 SDCs read alone with no message, 18153 constraint lines equal to the sign-off's, 42 s
   hand-off checks: 3 of 3 targets passed
   hand-off checks on bad inputs: 3 of 3 failed

``runs/release_2_0_second_handoff.tsv`` is its manifest, written by
``scripts/handoff_manifest.py`` against the first hand-off's. The 6
changed files are the SPEFs, which the sign-off's extraction writes anew
with its ``*DATE`` line; the 12 missing are the first hand-off's models
and SDCs, whose names now carry the mode and corner, and the 36 new are
the 18 models and 18 SDCs that replace them.

.. list-table:: The registers whose clock pin each port budget counts from (sign-off runs of 84e29f5)
   :header-rows: 1

   * - level, modes, clock
     - SS
     - TT
     - FF
   * - srs_partition, all three modes, ``clk``
     - ``u_port2.age[6][4]``
     - ``u_port0.age[13][7]``
     - ``u_port2.matrix_row[3].matrix_column[9].older_q``
   * - hillock_srs, func and bist, ``clk``
     - ``u_table.g_bank[6].u_bank.g_entry[2].word[40]``
     - ``u_csr.g_threshold[16].value[4]``
     - ``u_table.g_bank[2].u_bank.g_entry[3].word[27]``
   * - hillock_srs, func and bist, ``hclk``
     - ``u_bridge.answer_error``
     - ``u_bridge.addr[10]``
     - ``u_bridge.hrdata[7]``
   * - hillock_srs, shift, ``scan_clk0``
     - ``u_table.g_bank[0].u_bank.g_entry[2].word[26]``
     - ``u_table.g_bank[0].u_bank.g_entry[1].word[56]``
     - ``u_table.g_bank[1].u_bank.s1_rank[4]``
   * - hillock_srs, shift, ``scan_clk1``
     - ``u_table.g_bank[3].u_bank.g_entry[5].word[52]``
     - ``u_table.g_bank[3].u_bank.g_entry[4].word[19]``
     - ``u_table.g_bank[4].u_bank.g_entry[1].word[34]``
   * - hillock_srs, shift, ``scan_clk2``
     - ``u_table.g_bank[5].u_bank.entry_rank[4][2]``
     - ``u_table.g_bank[5].u_bank.g_dec[2].index[5]``
     - ``u_table.g_bank[6].u_bank.g_entry[1].word[23]``
   * - hillock_srs, shift, ``scan_clk3``
     - ``u_csr.g_threshold[6].value[26]``
     - ``u_csr.g_threshold[10].value[1]``
     - ``u_csr.g_threshold[8].value[4]``

In shift the top's models time ``scan_en[k]``, the ten ``scan_in`` of
group k and the ``scan_out`` of the chains that end in it (8, 14, 10 and 8
for groups 0 to 3) against ``scan_clk<k>``, 170 port paths a corner. The
partition's functional model has 656 port paths where the first hand-off's
had 654: ``scan_en``'s setup and hold against ``clk``. The bist models of
both levels equal their functional models but for the library's name and,
at FF, the minimum period of ``clk`` (562.4 against 600.3 ps at the top),
since the BIST select only changes paths inside the level.

Release 2.0, first hand-off
---------------------------

``make handoff`` wrote release 2.0's first hand-off from
``build/srs_partition`` and ``build/hillock_srs`` with the clean run's
``so_partition`` and ``so_top``, both PASS, and compared it with
``runs/release_1_2_handoff.tsv``. On the clean run of release 2.0
(``signoff_clean.rst``), in its checkout at d02a403, while ``signoff run
--release`` of the top ran beside it:

.. code-block:: text

   sign-off run build/so_top: hillock_srs PASS, 5 inputs unchanged
   sign-off run build/so_partition: srs_partition PASS, 5 inputs unchanged
   manifest: 44 files, 867 MB, commit d02a403d29a0 dirty
   manifest against runs/release_1_2_handoff.tsv: 3 unchanged, 41 changed, 0 new, 0 missing
   hand-off: 108 s, views not written: none
   model against flat timing PASS: hillock_srs, worst +0.37 ps (hrdata[2] setup register SS), tolerance 3.0 ps
   model against flat timing PASS: srs_partition, worst +0.14 ps (rsp_word[25] setup register FF), tolerance 3.0 ps
   abstract against GDS PASS: hillock_srs, 611 pins, 661 shapes on M4 M6 M7 M9, outline 347.49 x 232.74 um
   abstract against GDS PASS: srs_partition, 331 pins, 425 shapes on M5 M6, outline 167.454 x 85.05 um
   hand-off checks: 2 of 2 targets passed

The checkout reads "dirty" only because the run's ``--record`` renewed
``runs/signoff.csv`` with the bench's new figures; that file is committed
after the run, and nothing else differed. Of the 44 files, 3 equal release
1.2's by hash: both LEFs and the partition's list of lockup latches. The
other 41 (GDS, netlists, timing models, SPEFs, SDCs, drop data, chain
descriptions, spare lists) are new, as a new layout at 1 GHz must make
them. ``runs/release_2_0_handoff.tsv`` is the manifest (written by
``scripts/handoff_manifest.py`` in that hand-off), and
``runs/release_2_0_lef.txt`` compares both LEFs with release 1.2's pin
plans: 0 rows differ at either level. Against the hand-off of the clean
run at cf69ec8, which built the same layouts, 12 files differ: the six
SPEFs in their ``*DATE`` lines, and the functional drop data and pictures
of both levels, whose power moved with the mended testbench's workload.
Every other file, the GDS, netlists, timing models, LEFs, SDCs and chain
descriptions among them, is equal by hash.

Release 1.2
-----------

``make handoff`` writes release 1.2 by default: the partition's views
from ``build/srs_partition`` and ``build/so_partition``, the changed top's
from ``build/hillock_srs_eco`` and ``build/so_eco``. ``make handoff
RELEASE=1.1`` writes release 1.1's from the base top and a sign-off run of
the base configuration in ``build/so_top`` (a run at d90e252, whose record
is 1.1's). Both go to ``build/handoff``. Release 1.2's manifest marks each
file ``unchanged``, ``changed``, ``new`` or ``missing`` against
``runs/release_1_1_handoff.tsv``, release 1.1's own manifest.

At f6b4b17, on the clean run of release 1.2 (``signoff_clean.rst``):

.. code-block:: text

   manifest: 44 files, 881 MB, commit f6b4b17c1cdc
   manifest against runs/release_1_1_handoff.tsv: 23 unchanged, 21 changed, 0 new, 0 missing
   hand-off: 166 s, views not written: none
   model against flat timing PASS: hillock_srs, worst +0.37 ps (hrdata[13] setup register SS), tolerance 3.0 ps
   model against flat timing PASS: srs_partition, worst +0.32 ps (cal_write[0] setup register SS), tolerance 3.0 ps
   abstract against GDS PASS: hillock_srs, 611 pins, 661 shapes on M4 M6 M7 M9, outline 347.49 x 232.74 um
   abstract against GDS PASS: srs_partition, 331 pins, 425 shapes on M5 M6, outline 167.454 x 85.05 um
   hand-off checks: 2 of 2 targets passed

.. list-table::
   :header-rows: 1

   * - views against release 1.1
     - files
   * - changed, as the change must
     - the top's GDS, both netlists, the three timing models and SPEFs,
       the drop data and maps of both workloads, the spare list (19 spares
       used) and the chain description (chain 7: 1,305 flops, polarity
       ``inverted`` where 1.1 had ``same``, lockup latches after flops
       1,141 and 1,229)
   * - unchanged
     - the top's abstract and its three SDCs; every view of the partition
       but its SPEFs
   * - changed in a header alone
     - the partition's three SPEFs: the sign-off's extraction stamps its
       ``*DATE`` line, and that line is the only difference from 1.1's
       files (compared by ``diff`` with release 1.1's hand-off in its
       clean-run build)

The chain description follows a taken spare AO22's scan input through
spare gates to its spare flop (``scripts/handoff_chains.tcl``). On release
1.1's database the rule gives 1.1's chain files byte for byte; it fails as
it should with the AO22 fed on A1 and with a gate that is no spare in the
way.

The rebuilt base
~~~~~~~~~~~~~~~~

In the same release run the base was signed off and handed off as release
1.1 is, from a checkout of d90e252 on the clean run's build: ``signoff run
signoff/hillock_srs.toml`` gave SIGNOFF PASS (30 checks, ``record`` 18 of
18 against 1.1's record), and ``make handoff`` wrote all 44 files (275 s).
Against release 1.1's manifest, 38 files are equal by hash and the six
SPEFs differ in their ``*DATE`` line alone, so the rebuilt base is release
1.1. Its manifest is ``runs/release_1_2_base_handoff.tsv`` and release
1.2's is ``runs/release_1_2_handoff.tsv``, both written by
``scripts/handoff_manifest.py``; with ``runs/release_1_1_base.sha256`` they
are the reference for later changes.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - files
     - written by
   * - GDS
     - ``<level>.gds``
     - a copy of ``final.gds``, as merged for the sign-off
   * - abstract
     - ``<level>.lef``
     - ``scripts/handoff_abstract.tcl``: ``write_abstract_lef
       -bloat_occupied_layers`` on the final database
   * - timing models
     - ``<level>_{func,shift,bist}_{ss,tt,ff}.lib``
     - ``scripts/handoff_model.tcl``, one mode and corner a session
   * - netlists
     - ``<level>.v``, ``<level>_physical.v``
     - ``scripts/handoff_netlist.tcl``: without and with the fill and tap
       cells; the second one carries the supply connections
   * - parasitics
     - ``<level>_{ss,tt,ff}.spef``
     - copies of the sign-off run's extraction
   * - constraints
     - ``<level>_{func,shift,bist}_{ss,tt,ff}.sdc``
     - ``scripts/handoff_sdc.py``: the committed mode SDC with the files it
       sources inlined, and the port budgets' reference registers of the
       sign-off run at that corner written in
   * - drop maps and data
     - ``ir/<level>_{func,shift}.png`` and ``_{VDD,VSS}.csv``
     - the sign-off run's functional drop and the own checks' shift drop,
       drawn by ``scripts/ir_map.py`` on the level's limit
   * - chain description
     - ``scan_chains.tsv``, ``scan_lockups.tsv``
     - ``scripts/handoff_chains.tcl``, traced on the final database
   * - spare list
     - ``<level>_spares.tsv``
     - ``scripts/spare_list.tcl`` on the final database: every spare cell
       with its cell, place, cluster and whether it is used
   * - manifest
     - ``build/handoff/manifest.tsv``
     - ``scripts/handoff_manifest.py``: every file with its size and
       sha256, the commit (``dirty`` when the tree has changes) and the
       views that were not written

The mode SDCs count each port budget from ``at_mean_arrival``, one of the
sign-off command's SDC procedures, which picks the register nearest the
clock's mean arrival in the session that reads it. The sign-off times
each corner in a session of its own, so the register differs by corner,
and writes the constraints as it read them into its run
(``timing/<mode>/<CORNER>/effective.sdc``). The hand-off SDC of a mode and
corner takes each clock's reference pin from there: a table
``srs_reference`` takes the place of the procedures' ``source`` line, and
each call becomes ``-clock <clock> -reference_pin [get_pins
$srs_reference(<clock>)]``. The flow's settings that the constraints test
are fixed as the sign-off read them: ``::clock_tree_built`` as 1 (clocks
propagated) and ``::no_driving_cell`` as 0 (driving cells set, the
partition's ``scan_en`` held at 0 in func and bist). The script fails if
the result still sources a file, names a port budget procedure or reads a
global setting. The sign-off's report hashes the mode SDCs but not the
common files, so the inlined common part is vouched for by the commit and
by the SDC check below.

Decisions
---------

* The top's models are written from flat timing: both netlists, the top's
  SPEF and the partition's SPEF read under each partition's instance name,
  as the flat timing check reads them. The partitions' own Liberty views
  would add their error to the top's model, and the model is then
  compared with exactly the timing it was written from. The calendar RAMs
  take the 10% derate that the partition's constraints give.
* Each level's models are written from each mode's SDC with the
  ``set_driving_cell`` lines dropped, which would otherwise count the
  clock port's driver into every arc, and with ``::no_driving_cell`` fixed
  as 1, as the flow's timing views read it, so that the partition's
  ``scan_en`` stays free and keeps its arcs. Up to the first hand-off of
  release 2.0 only the functional SDC was used and the partition's
  ``scan_en`` was held at 0: against that model the new functional model
  of the partition at SS differs only in ``scan_en``'s setup and hold arcs
  (the ``scan_in`` arcs were there and are equal, table names aside).
* The model writer leaves out path exceptions with ``-to`` or
  ``-through`` and says so. The top's shift constraints declare the
  functional ports false, so its shift models keep clock-to-output arcs
  from the shift clocks to the functional outputs; they have no checks on
  the functional inputs, whose exceptions are ``-from``. The chip keeps
  those outputs false in shift as the block's constraints do. The netlists have no supply ports,
  so the session gives the design ``VDD`` and ``VSS`` ports, and the model
  carries their ``pg_pin`` groups and voltages.
* The models carry no derate. They must be timed with the constraints'
  5% early and late derates, as the top's sign-off times the partition's
  view. Without them the top's model reads up to 47 ps optimistic (see
  Bad inputs).
* The top's abstract closes M1 to M9 and the threshold-voltage layers over
  the whole outline, since each of them holds shapes somewhere in the
  block (the M8 and M9 mesh covers it all). The chip can route nothing
  across a copy of the top. The partition's closes M1 to M6. Its abstract
  came out byte-identical to the flow's ``srs_partition.lef``.
* The top has no supply ports of its own, since the bumps feed its M8 and
  M9 mesh from above. Its abstract takes the 26 M9 straps of each supply
  as the ``VDD`` and ``VSS`` pins. Left alone, the abstract writer listed
  every shape of the grid, rails and vias included.
* The partition's models are written from the sign-off's extraction, not
  the flow's, so their figures differ slightly from the views that the top
  was built and signed off with.
* Timing repair took some scan paths through inverters, so the chain
  trace follows buffers, hold cells and inverters, and each chain's
  polarity (scan_out against scan_in) is given. Every SDFH flop shifts
  out on QN.

Model against flat timing
-------------------------

``handoff-model-check`` times each level in each mode
(``handoff-model-check-<level>-<mode>``) twice at SS and FF: flat, as
above, and as one instance of that mode's model in a wrapper with the
level's ports. Both read the same model SDC of the mode, and the clocks are propagated after
it, so port delays count from the clock ports on both sides (the model has
no registers to take a mean arrival from). For each port we take the worst
setup and hold slack of its paths: port to port first, then, with those
paths cut, port to register for inputs and register to port for outputs.
The error is the model's slack less the flat slack, so a positive error is
an optimistic model. It fails on a path that flat timing has and the model
lacks, on a session that does not finish, and on any error above 3 ps.

The tolerance of 3 ps is under a third of the top's smallest hold slack
at sign-off (+13.4 ps at FF, ``so_top``) and well under the 8 ps hold
uncertainty of the block's constraints. The model's own error comes from
looking its tables up between their slew and load points, which stays near
1 ps. A wrong arc (a lost derate, clock path or corner) shows in tens of
ps.

On the second hand-off of release 2.0 (above), the error of each model
in ps (model slack less flat slack):

.. list-table::
   :header-rows: 1

   * - level
     - modes
     - corner
     - paths
     - error, lowest to highest
     - magnitude, median, 95%, largest
   * - hillock_srs
     - func, bist
     - SS
     - 1,282
     - -1.22 to +0.37
     - 0.11, 0.93, 1.22
   * - hillock_srs
     - func, bist
     - FF
     - 1,282
     - -0.65 to +0.03
     - 0.08, 0.45, 0.65
   * - hillock_srs
     - shift
     - SS
     - 170
     - -0.89 to +0.01
     - 0.01, 0.70, 0.89
   * - hillock_srs
     - shift
     - FF
     - 170
     - -0.52 to +0.01
     - 0.00, 0.37, 0.52
   * - srs_partition
     - func, shift, bist
     - SS
     - 656
     - -0.49 to +0.12
     - 0.00, 0.21, 0.49
   * - srs_partition
     - func, shift, bist
     - FF
     - 656
     - -0.44 to +0.14
     - 0.00, 0.14, 0.44

No path was in the model alone, and none that flat timing has is missing
from a model. The top's 170 shift paths are the 44 scan inputs' setup and
hold, the 40 ``scan_out``'s, and the setup bounds of ``rst_n`` and
``hresetn``. The largest errors are pessimistic, on register-to-port
paths. The shift mode's figures are those of the model under the same
shift constraints; the functional ports, which those constraints declare
false, are not compared.

The figures below are from the hand-off of release 1.1's clean sign-off
run. Its views and checks were written by ``make handoff`` and ``make
handoff-check`` in the same checkout at the release commit d90e252, which
adds only the sign-off record (``runs/signoff.csv``) to the run's commit
3e3959e, from that run's routed levels and its sign-off runs ``so_top``
and ``so_partition`` (both found unchanged by the hand-off). The checks
are in ``build/h_handoff/checks``.

.. code-block:: text

   model against flat timing PASS: hillock_srs, worst +0.37 ps (hrdata[13] setup register SS), tolerance 3.0 ps, 10 s
   model against flat timing PASS: srs_partition, worst +0.32 ps (cal_write[0] setup register SS), tolerance 3.0 ps, 4 s

.. list-table:: Error of the models in ps (model slack less flat slack)
   :header-rows: 1

   * - level
     - corner
     - paths
     - port to register, setup and hold
     - register to port, setup
     - register to port, hold
     - port to port, setup
     - largest magnitude
   * - hillock_srs
     - SS
     - 1,282
     - -0.04 to +0.01
     - -1.09 to +0.37
     - -0.69 to 0.00
     - -0.41 to -0.15
     - 1.09
   * - hillock_srs
     - FF
     - 1,282
     - -0.03 to +0.01
     - -0.82 to -0.04
     - -0.34 to 0.00
     - -0.26 to -0.09
     - 0.82
   * - srs_partition
     - SS
     - 654
     - -0.01 to +0.01
     - -0.80 to +0.32
     - -0.50 to -0.08
     - none
     - 0.80
   * - srs_partition
     - FF
     - 654
     - 0.00 to +0.01
     - -0.47 to +0.05
     - -0.16 to 0.00
     - none
     - 0.47

The median magnitude is 0.25 ps at SS and 0.05 ps at FF for the top, and
95% of its paths are within 0.88 ps at SS and 0.57 ps at FF. The largest
errors are pessimistic, on register-to-port setup paths. The top's
1,282 paths include ``scan_out``, which the functional constraints time.
Port-to-port paths are the top's ``rst_n`` through the output registers'
clears (134 outputs), which have no hold check since ``rst_n`` has none.
No path was in the model alone. The TT models are not compared.

Abstract against GDS
--------------------

``handoff-lef-check`` reads both views with the layout viewer's Python
module and the kit's layer map. The GDS's die area must equal the
abstract's outline at its origin. Every pin of the GDS (a shape on a pin
layer carrying the net's name) must be a pin of the abstract and the
reverse, each abstract pin shape must lie on the GDS's pin shapes of the
same name and layer, and those must lie on the abstract's. Each signal
pin must have its label on one of its shapes. The top's GDS marks no
supply pins, so its ``VDD`` and ``VSS`` straps are checked against drawn
M9 instead. A line of a pin that the check does not read fails it.

.. code-block:: text

   abstract against GDS PASS: hillock_srs, 611 pins, 661 shapes on M4 M6 M7 M9, outline 347.49 x 232.74 um, VDD VSS against drawn metal
   abstract against GDS PASS: srs_partition, 331 pins, 425 shapes on M5 M6, outline 167.454 x 85.05 um

Hand-off SDCs against the sign-off's
------------------------------------

``handoff-sdc-check`` (``scripts/handoff_sdc_check.py``) reads each
hand-off SDC of a level in an OpenSTA session of its own
(``scripts/handoff_sdc_check.tcl``) that loads the kit's cells of one
corner, the macros' views and the level's hand-off netlist, and, for the
top, the partition's hand-off model of the same mode and corner as the
partitions' cell. Nothing else is loaded or sourced. The check fails on
any warning or error while the SDC is read, when the session has
``at_mean_arrival`` or ``mean_clock_arrival`` defined after it, when the
session does not finish (it ends with a timing update, as a first report
would), and when the constraints that the session writes out differ in
any line, sorted and without comments, from those that the sign-off run
wrote for the same mode and corner. On the second hand-off of release 2.0
all 18 SDCs were equal to the sign-off's, 994 to 996 lines an SDC for
the partition and 1,846 (func), 1,847 (bist) and 2,358 (shift) for the
top, in 32 and 42 s with four sessions side by side.

Bad inputs
----------

``make handoff-check-fail`` runs each check on a bad input and passes when
all fail. On the second hand-off of release 2.0 it gave ``hand-off checks
on bad inputs: 3 of 3 failed`` (39 s):

.. code-block:: text

   model against flat timing FAIL: hillock_srs func, SS: 734 port paths optimistic by more than 3.0 ps; FF: 734 port paths optimistic by more than 3.0 ps
   abstract against GDS FAIL: hillock_srs, ..., 2 mismatches: pin hsel: LEF shapes on M7 off its GDS pin, ...
   hand-off SDC FAIL: srs_partition, 1 of 1 SDCs: srs_partition_func_ss: the session failed (Error: handoff_sdc_check.tcl, 41 the SDC defined at_mean_arrival, one of the sign-off's port budget procedures)
   hand-off SDC FAIL: srs_partition, 1 of 1 SDCs: srs_partition_func_ff: 656 lines only in the hand-off's, 656 only in the sign-off's
   hand-off SDC check on its bad inputs: 2 of 2 failed

The SDC check's bad inputs are the partition's functional constraints as
the first hand-off wrote them, still sourcing the procedures, and the
partition's hand-off SDC of SS checked as that of FF, whose reference
register differs.

The paragraphs below are from release 1.1's hand-off, when
``make handoff-check-fail`` ran two checks and passed when both failed. Both ran on the views of the hand-off of release 1.1's clean
run, in another checkout of commit d90e252 with ``HANDOFF_DIR``,
``HANDOFF_SCRATCH``, ``TOP_DIR``, ``PARTITION_DIR`` and both
``HANDOFF_SIGNOFF_*`` set to the clean run's folders. They took 16 s with
four threads and gave ``hand-off checks on bad inputs: 2 of 2 failed``.
Their results are in ``build/h_docs/handoff_bad/bad`` of the clean run.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - model against flat timing
     - the model timed without the 5% derates
       (``tests/cases/handoff_no_derates.sdc``, model side only)
     - FAIL: 734 of 1,282 paths optimistic by more than 3 ps at each
       corner, up to +47.2 ps at SS and +26.7 ps at FF
   * - abstract against GDS
     - the top's abstract with pin ``hsel`` moved 0.5 um along its edge
     - FAIL: the pin's LEF shape off its GDS pin, and the GDS pin shape
       missing from the LEF

Release 1.0 gave the same 734 paths, up to +47.1 ps at SS and up
to +27.0 ps at FF, and the same two mismatches. Before that release's clean
run, a sign-off run of the top that had failed left the top's models,
parasitics, constraints and drop maps unwritten and listed in the
manifest, and a pin line with a misspelt keyword stopped the abstract
check. Neither was repeated on the 1.1 run.

Sizes and times
---------------

The second hand-off of release 2.0 holds 68 files, 882 MB: 18 models of
0.85 to 0.92 MB (partition) and 1.26 to 1.95 MB (top; the shift models are
the smaller) and 18 SDCs of 3 to 7 kB in place of the first's 6 models and
6 SDCs. ``make handoff`` took 277 s, of which 225 s were the top's nine
models, and ``make handoff-check`` 136 s.

The clean run's set at commit d90e252 holds 44 files, 881 MB, with no
view left unwritten (``manifest: 44 files, 881 MB, commit
d90e252a300d``). The two files more than in release 1.0 are the levels'
spare lists (24 kB and 16 kB). Most of the set is the GDS (155 MB for the
top, 59 MB for the partition) and the SPEF (104 MB and 62 MB a corner).
The models are 1.83 to 1.86 MB for the top and 0.85 to 0.92 MB for the
partition, the abstracts 98 kB and 54 kB. The whole ``make handoff`` took
95 s, of which 64 s were the top's three models (four threads), and ``make
handoff-check`` about 20 s by the logs' times, of which the model checks
took 10 s and 4 s.

Open
----

* Both sides of the model check use the router's timer. How the models
  read in the sign-off's timer is not checked here.
* The SDC check compares the constraints that a session holds with the
  sign-off's, line by line. It does not time the level with the hand-off
  SDCs against the sign-off's slack figures; its timing update only shows
  that a session with them runs to the end. It reads the top's SDCs with
  the partitions as the hand-off's model, not as their netlists.
* The top's shift models keep clock-to-output arcs from the shift clocks
  to the functional outputs, which the shift constraints declare false;
  the model writer leaves out exceptions with ``-to`` and says so.
* The routed chain description of the top agrees with the placed one that
  the scan shift simulation used (chain, ports, length, latches, first and
  last flop, all eight chains of the clean run), but was not simulated
  itself.
