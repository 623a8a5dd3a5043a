Release 1.2: metal-only change of the top
=========================================

Release 1.2 takes two requests of the specification (Changes after
release) into release 1.1's routed top: ECO-1, the revision ID, and ECO-2,
the credit-stall flag ``ERROR[1]``. Both are made with the top's spare
cells, in M1 to M4 and V1 to V3 only, so that a chip with 1.1's base layers
and upper metal needs new masks for those seven layers alone. The
partition does not change. The RTL, bench, model and scripts of 1.1 stay as
they were; the change is the patch ``eco/credit_stall_id.patch``, applied
to a copy, and the scripted stage ``flow/eco.mk``.

The first tries below are development runs in ``build/hillock_srs_eco`` at
commit 1fd33c5, on a copy of release 1.1's clean-run build. The final
figures are from the clean run of release 1.2 at 4ca6179
(``signoff_clean.rst``, Release 1.2), whose changed top is identical to
the last development run (final DEF sha256 1b551d59...).

Base
----

``make`` rebuilds the base from the frozen files, and ``flow/eco.mk`` stops
unless both final DEFs equal ``runs/release_1_1_base.sha256``:

.. list-table::
   :header-rows: 1

   * - DEF
     - sha256
   * - ``build/hillock_srs/final.def``
     - 9115f0cbdef0d45eb263670bd79cb247a9cc4619b6abc7997a1fd60ab9e89828
   * - ``build/srs_partition/final.def``
     - e859c31eebe136ce4310ea099ed2789b4d63d3a0b9a665711f5147eb3832aaf0

A clean run at 3e3959e (release 1.1's own) and one at 2a9b598 gave these
hashes. ``runs/release_1_1_handoff.tsv`` is release 1.1's hand-off manifest,
written by ``scripts/handoff_manifest.py`` at d90e252 from the same base:
the views of 1.2 are compared with it. ``signoff run --only lock`` at
e294fb1 (release 1.0), in a fresh clone with an empty home folder, passed
(3 of 3): the lock no longer stands in the way of rebuilding 1.0.

Nets of the change
------------------

Synthesis leaves no RTL names on nets, so each net that the change taps was
found by function. We simulated the base netlist with random values at
every register, input and macro output (1,024 patterns, with the register
block's address registers biased toward page 0) and matched every net's
values against the RTL's expressions. The script was a working tool and is
not in the repository; ``flow/eco_functional.tcl`` names the nets and checks
each one's driver, and the sign-off's equivalence of the changed netlist
with the changed RTL (``equiv`` and ``rtl``) proves the choice.

.. list-table::
   :header-rows: 1

   * - function
     - net
     - remark
   * - read & hit_id (ID select), and its inverse
     - ``_17745_``, ``_17746_``
     - the inverse is an INVx3 with 11 loads
   * - read_value[8], [9], [1], inverted
     - ``_17912_``, ``_17926_``, ``_17757_``
     - each drives an INVx1 into the read register's D
   * - hit_error, read, store
     - ``_15959_``, ``_12561_``, ``_12579_``
     - store & hit_error exists only inside UNDERFLOW's AO32
   * - wdata[1] inverted
     - ``net1269``
     - the bridge's wdata[1] after its hold buffer
   * - core reset of the register block (high in reset), scan_en[3]
     - ``net4535``, ``net4473``
     - the branches that serve UNDERFLOW's flop
   * - credit_ok
     - none
     - merged into the ingress and credit logic
   * - has_one[port0], has_one[port1], has_two[port1] inverted; same
       port and its inverse; in_valid[0]; in_valid[1] inverted
     - ``_17562_``, ``_17531_``, ``_17539_``, ``_17540_``, ``_17492_``,
       ``_17541_``, ``_10002_``
     - beside the credit check at x = 262 um

Logic
-----

ECO-1 moves the ID select from bit 8 to bit 9 of the read register. A
NOR2 of the inverted read value and the ID select drives bit 8's D, and a
NAND2 of the inverted read value and the inverted select drives bit 9's D,
each in place of the INVx1 that drove it; those two inverters, and the one
of bit 1, keep their places and inputs and drive nothing.

ECO-2 builds the stall beside the credit check (cluster 9): an AOI22 gives
lane 1's credit (has_two or has_one by ``same``), a NAND2 lane 0's, and an
OAI21 with in_valid[1] inverted gives the stall, ``(|in_valid) & !credit_ok``.
Four spare BUFx2 (clusters 9, 7, 5 and 3) carry it 200 um along the spine
to cluster 2 beside the register block. There a NAND2 and a NOR2 form the
clear (store, hit_error, wdata[1]), an OAI21 with B tied high keeps the
flag, a NOR2 of scan_en and the reset enables capture, the AO22 takes the
scan input and the kept flag, and an AOI21 and an INV join the late stall
last, into the spare flop's D. The read path is a NAND2 (hit_error, read)
and an AOI22 into bit 1's D.

.. list-table::
   :header-rows: 1

   * - cluster
     - spares taken
   * - 1 (x = 35 um)
     - ``spare_1_5`` NAND2, ``spare_1_7`` NOR2
   * - 2 (x = 63 um)
     - ``spare_2_0`` INV, ``spare_2_5`` and ``spare_2_6`` NAND2,
       ``spare_2_7`` and ``spare_2_8`` NOR2, ``spare_2_9`` AOI21,
       ``spare_2_10`` OAI21, ``spare_2_11`` AOI22, ``spare_2_12`` AO22,
       ``spare_2_13`` DFFASRHQNx1
   * - 3, 5, 7
     - ``spare_3_3``, ``spare_5_3``, ``spare_7_3`` BUFx2
   * - 9 (x = 259 um)
     - ``spare_9_3`` BUFx2, ``spare_9_5`` NAND2, ``spare_9_10`` OAI21,
       ``spare_9_11`` AOI22

19 of the top's 442 spares are taken (``make`` lists them as used in the
spare list); 423 stay free, 52 of them ties. No cell was added, removed,
moved or resized.

The flop's clock is ``clknet_leaf_78__15435_``, the free clock's leaf of
UNDERFLOW's flop. It joins chain 7 between ``u_csr.count_low[1]`` and
``u_csr.underflow_flag``, both on that leaf, and the chain grows from 1,304
to 1,305 flops (the top's chains span 1,303 to 1,305). The first place
tried was after UNDERFLOW's flop, but that would take a pin off UNDERFLOW's
output net, which runs on M5, and routing it again would change M5.

Routing
-------

A touched net is one whose pins change: 48 in all. The 29 that lose a pin
or are new are routed again in full; every one of them had its wires on
M2 to M4 only, which ``flow/eco_functional.tcl`` checks. The 19 that only
gain pins keep their wires, and a stub joins the new pins to the nearest
old pin of the net.

The router moves any wire in its way, so ``flow/eco_route.tcl`` reads the
patched DEF into a scratch session and turns every other net into a special
net whose 1,140,671 wire shapes it must leave alone (44,793 nets). It routes
the touched nets on M2 to M4. Its own count in that session (about 200
violations left) comes from the held wires, whose pins it cannot see as
theirs, and is not a judgement of the new routes. ``flow/eco_splice.py``
puts the routes into the patched DEF, drops a stub's via where an old one
stands and cuts back a stub's wire where it runs along an old one, and
``flow/eco_finish.tcl`` writes them into the patched database and checks
the result with every wire and the fill.

.. list-table::
   :header-rows: 1

   * - check of the routed change
     - first try
     - final
   * - routing violations (router's checker, fill included)
     - 24 (9 cut shorts and 11 overlaps at stubs' anchor vias, 2 shorts
       where a stub's keep-out cut a neighbour's old wire)
     - 0
   * - wiring faults
     - 11
     - 0
   * - wires added
     - \-
     - 545 um: M2 130, M3 158, M4 256
   * - layers changed
     - \-
     - M1 to M4, V1 to V3

.. image:: ../doc/images/eco_register_block.png
   :width: 600

Beside the register block (``make eco-pictures``, clean run of release
1.2): clusters 1 (left) and 2 (right) with the touched nets.

The first try kept out every shape of a stub net that touched its anchor
pin, which hid long wires; the final keeps out only the via onto the pin
and the M1 under it.

Timing
------

The first logic put an AO22 and an AOI22 ahead of the spine run and an
AOI22 and the AO22 after it. The flop's D then met setup by +25.3 ps in the
flow's extracted timing, on the floor. The run itself costs 438 ps (BUFx2
into 15 to 17 fF, 130 to 145 ps of slew), so the gates were rearranged:
the stall is formed in two gates ahead of the run, and only an AOI21 and an
INV follow it. The flop's setup rose to +87.8 ps.

``scripts/eco_timing.tcl`` times every endpoint of the new paths and of
each net that gained a load, with the flow's constraints and extraction
(``build/hillock_srs_eco/reports/eco_timing_MODE.tsv``). The worst of each
group, func mode (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - net
     - endpoints
     - setup (ps)
     - hold (ps)
   * - new paths (flop D, read bits 1, 8, 9, UNDERFLOW's SI)
     - 5
     - +87.8
     - +45.6
   * - lane shortages and in_valid (credit check)
     - 106 to 112
     - +87.8
     - +44.4
   * - store, read
     - 86, 117
     - +87.8
     - +25.5
   * - hit_error, wdata[1] inverted, scan_en[3] branch
     - 4, 3, 15
     - +87.8
     - +51.6, +53.1, +58.4
   * - core reset branch
     - 233
     - +87.8
     - +46.5
   * - ID select and its inverse
     - 12
     - +237.4
     - +45.2
   * - clock leaf (its 15 flops' D and SI)
     - 15
     - +87.8
     - +17.3

The new paths themselves, func mode, with the SS clock arrival at each
endpoint's flop (the clock leaf's 8 flops arrive between 512.2 and 513.2
ps, the new flop at 513.2 ps):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup (ps)
     - hold (ps)
     - clock arrival (ps)
   * - ``spare_2_13/D`` (CREDIT_STALL)
     - +87.8
     - +58.4
     - 513.2
   * - ``u_csr.rdata[1]/D`` (read of ERROR[1], gated read clock)
     - +237.4
     - +57.4
     - 506.4
   * - ``u_csr.rdata[8]/D``, ``u_csr.rdata[9]/D`` (ID[15:8])
     - +291.0, +301.4
     - +80.3, +82.9
     - 514.2, 514.5
   * - ``u_csr.underflow_flag/SI`` (the chain after the new flop)
     - +899.6
     - +45.6
     - 512.2

The shift and BIST modes give the same hold within 0.4 ps; setup in shift
is +320.8 ps or more. The read path crosses from the free clock to the
gated read clock with +57.4 ps of hold. UNDERFLOW's twin path into bit 0
has no hold cell and +115.8 ps of hold in the base. The top's worst flow figures stay those of the base
(setup +40.6 ps, hold +14.8 ps).

Checks on the changed top
-------------------------

The clean run's sign-off of the change (``build/so_eco``) passed all 30
checks, ``frozen`` (19 of 19: 48 nets rerouted, no cell added, removed,
resized or moved), ``equiv`` (6 of 6) and ``rtl`` (7 of 7) among them. The
own checks on it: flat timing +45.0 ps setup, +14.8 ps hold, shift hold across
the partition pins +25.6 ps; the scan shift simulation shifted all 40
chains (chain 7 with 1,305 flops) with no mismatch; the netlist BIST run
and the four-state reset check passed.

The own shift-drop check failed at first: it rebuilds the grid on the
final database, and a database read back from the DEF lost what the grid
needs (632 rail pieces cut off). The final database is therefore the
patched base database with the routes written into it, and the drop check
passed (VDD 0.304%, VSS 0.413%).

Open
----

- In the incast and stress runs the bench leaves ``CREDIT_STALL`` unchecked
  (the runs send descriptors against the hold rule at random, and the bench
  cannot tell exactly when one stalls); UNDERFLOW stays checked exactly.
- The term ``|in_valid`` of the stall is redundant, since ``credit_ok`` is
  high whenever no lane is valid; the mutant that sticks it at 1 is listed
  as equivalent by ``scripts/eco_mutants.py``.
- The three inverters that the spares replaced drive nothing. They are
  counted with the standard cells.
