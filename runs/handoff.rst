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

Release 2.0
-----------

``make handoff`` writes release 2.0 from ``build/srs_partition`` and
``build/hillock_srs`` with the clean run's ``so_partition`` and ``so_top``,
both PASS, and compares it with ``runs/release_1_2_handoff.tsv``. On the
clean run of release 2.0 (``signoff_clean.rst``), in its checkout at
d02a403, while ``signoff run --release`` of the top ran beside it:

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
     - ``<level>_{ss,tt,ff}.lib``
     - ``scripts/handoff_model.tcl``, one corner a session
   * - netlists
     - ``<level>.v``, ``<level>_physical.v``
     - ``scripts/handoff_netlist.tcl``: without and with the fill and tap
       cells; the second one carries the supply connections
   * - parasitics
     - ``<level>_{ss,tt,ff}.spef``
     - copies of the sign-off run's extraction
   * - constraints
     - ``<level>_{func,shift,bist}.sdc``
     - ``scripts/handoff_sdc.py``: the committed mode SDC with the level's
       common file (and, for BIST, the functional file) inlined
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

The SDCs keep their ``source`` of the sign-off command's SDC procedures
(``at_mean_arrival``), which are installed with that command and are not
part of the project. The sign-off's report hashes the mode SDCs but not the common
files, so the inlined common part is vouched for by the commit alone.

Decisions
---------

* The top's models are written from flat timing: both netlists, the top's
  SPEF and the partition's SPEF read under each partition's instance name,
  as the flat timing check reads them. The partitions' own Liberty views
  would add their error to the top's model, and the model is then
  compared with exactly the timing it was written from. The calendar RAMs
  take the 10% derate that the partition's constraints give.
* Both levels' models are written from the functional SDC with the
  ``set_driving_cell`` lines dropped, which would otherwise count the
  clock port's driver into every arc. The netlists have no supply ports,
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

``handoff-model-check`` times each level twice at SS and FF: flat, as
above, and as one instance of its own model in a wrapper with the level's
ports. Both read the same model SDC, and the clocks are propagated after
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

Bad inputs
----------

``make handoff-check-fail`` runs each check on a bad input and passes when
both fail. Both ran on the views of the hand-off of release 1.1's clean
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
* The routed chain description of the top agrees with the placed one that
  the scan shift simulation used (chain, ports, length, latches, first and
  last flop, all eight chains of the clean run), but was not simulated
  itself.
