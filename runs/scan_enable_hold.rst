Hold on the scan enables, flow against sign-off (route-t9)
=========================================================

In route-t7 the sign-off read the paths from ``scan_en`` to the SE pins,
in shift at FF, up to 16 ps worse than the flow's hold ECO had, and
route-t8 gave every SE pin with less than 25 ps in the flow a hold cell of
its own. We compared the two per pin, found two causes in the flow's
sessions, and removed both, so that the ECO needs no margin of its own
for these pins.

Causes
------

The ECO never timed the extracted routes. In the router an extraction
reaches the timer only once it is written and read back as SPEF, and the
ECO did not do that. Its log (``build/hillock_srs/logs/eco_hold.log`` of
route-t8) says so right after the extraction, and the hold repair then
estimated the wires from the placement, as its warning about missing
estimates shows. The selection of SE pins ran on the same estimates.

The reference registers were picked without wires at one corner. Every
port budget counts from a reference register that ``at_mean_arrival``
picks when the constraints are read, the register whose arrival lies
nearest the mean at every corner of the session. The closing sessions
read the constraints first and defined the two corners and the wires
after, so the pick was made on arrivals without wires in a session of one
corner. The sign-off picks with its extraction, one corner a session. At
FF the two picks of route-t8 differed in every group, and the enables'
hold moved with them by up to 7 ps either way (table below).

We also checked the other candidates, and each agreed:

* The ports' driver and load are the same. On ``scan_en[2]`` the flow's
  extraction gives 10.73 fF and 1,213 ohm, the sign-off's 10.35 fF and
  1,216 ohm.
* Via resistance is in the flow's extraction already (17.2 ohm on V1,
  as in the kit's RC values). Setting each cut layer's resistance to the
  kit's values before extraction, as the sign-off does, left the flow's
  SPEF byte-identical.
* Derates and uncertainty come from the same constraints, and neither
  timer gives reconvergence credit between the reference register's clock
  path and the SE pin's (0.0 ps in both reports).
* No generated clock lies on these paths, so no latency of one corner
  mixes into the other's.

Per pin, before
---------------

Hold slack in ps at FF in shift, on route-t8's routed database (the ECO's
``eco.odb``, build folder ``build/hillock_srs`` at commit 2feb155). The
sign-off is run ``so_top2`` (``timing/shift/FF/sta.tsv``). The flow
columns come from sessions that read that database as the ECO did, then
with the extraction read back by the timer, then also with the corners and
the extraction loaded before the constraints.

.. list-table::
   :header-rows: 1

   * - SE pin
     - sign-off
     - flow as the ECO timed it
     - with the extraction
     - and the pick after it
   * - ``u_table.g_bank[6].u_bank.g_entry[2].word[34]``
     - 5.3
     - 30.5
     - 5.2
     - 5.3
   * - ``u_table.g_bank[4].u_bank.entry_rank[6][1]``
     - 10.6
     - 47.5
     - 15.6
     - 8.7
   * - ``u_table.g_bank[3].u_bank.head[1]``
     - 12.3
     - 49.2
     - 17.4
     - 10.4
   * - ``u_table.g_bank[4].u_bank.last_entry[5]``
     - 12.3
     - 47.0
     - 17.3
     - 10.4
   * - ``u_table.g_bank[6].u_bank.g_entry[2].word[62]``
     - 14.4
     - 37.9
     - 14.3
     - 14.4
   * - ``u_table.g_bank[3].u_bank.commit[3]``
     - 15.3
     - 51.4
     - 20.8
     - 13.8
   * - ``u_table.g_bank[1].u_bank.g_entry[7].port[3]``
     - 19.5
     - 38.3
     - 18.7
     - 20.6
   * - ``u_quant1.compare_word_q[40]``
     - 21.3
     - 42.5
     - 20.3
     - 22.2
   * - ``u_quant0.compare_word_q[40]``
     - 22.6
     - 44.2
     - 22.1
     - 24.1
   * - ``u_table.g_bank[1].u_bank.g_entry[2].word[38]``
     - 23.5
     - 43.9
     - 22.0
     - 23.9

With both causes removed the flow reads the 40 SE pins under 30 ps within
-2.4 to +2.1 ps of the sign-off, and all 7,417 ends under 30 ps within
-4.4 to +4.7 ps (flow minus sign-off). The rest is the pick itself: the
flow picks over both corners and the sign-off at each. The flow's picks
lie within 0.4 ps of the FF mean.

Fix
---

* ``flow/eco_hold.tcl`` defines the two corners, extracts, writes and
  reads the SPEF, and only then reads the constraints. It runs twice, in
  the functional mode and in shift (``ECO_FUNC`` and ``ECO_SHIFT`` in
  ``flow/flow.mk``), since hold repair on the global routes now mends only
  misses (``cell_growth.rst``). The extra hold cell on each SE pin is
  gone.
* ``flow/repair_shift.tcl`` loads both corners and the placement's wires
  before the shift constraints, so the shift repair after the tree picks
  its reference registers the same way.
* A first run handed the extraction to the timer by the router's own
  option. Reading the SPEF back instead gave a byte-identical ECO
  database and final DEF, so the sign-off run below stands for both.
* The ECO aims at 0 ps. Its session now times hold as the sign-off does,
  and the margin is the 8 ps of hold uncertainty that the constraints
  give every clock, which covers the widest gap above. The hold repair
  leaves the ends that it pads well above its aim (13.3 ps worst in func
  and 15.0 ps in shift after the ECO).

Per pin, after
--------------

route-t9 (``/var/cache/hillock-build-flow/hillock_srs``, on commit 2feb155
with the changes of ``cell_growth.rst`` and this record), the ten SE pins
with the least hold at the sign-off (run ``build/so_top_timing``,
``--only timing``) against the ECO's session on ``eco.odb``. Without the
crosstalk buffers the enables' trees are slower, and no SE pin has less
than 64 ps.

.. list-table::
   :header-rows: 1

   * - SE pin
     - sign-off
     - flow
   * - ``u_table.g_out[1].word[7]``
     - 64.9
     - 64.2
   * - ``u_table.g_out[1].word[0]``
     - 65.0
     - 64.3
   * - ``u_table.g_out[1].word[5]``
     - 65.3
     - 64.2
   * - ``u_table.g_out[0].word[61]``
     - 68.3
     - 67.3
   * - ``u_quant0.out_port[1]``
     - 69.4
     - 70.7
   * - ``u_quant0.compare_port_q[2]``
     - 70.3
     - 70.8
   * - ``u_quant0.compare_port_q[0]``
     - 71.1
     - 71.3
   * - ``u_quant0.compare_port_q[1]``
     - 72.1
     - 72.2
   * - ``u_quant1.compare_port_q[2]``
     - 72.2
     - 71.8
   * - ``u_table.g_bank[2].u_bank.g_entry[3].word[4]``
     - 72.3
     - 72.8

Over all 8,134 ends with less than 30 ps in shift at FF the flow reads
-5.9 to +4.6 ps from the sign-off, and 5 in 100 lie outside -0.4 to
+1.8 ps. The sign-off's worst hold is +13.1 ps, on an SI pin, in every
mode.

Not changed
-----------

``read_closing_constraints`` in ``flow/closing.tcl`` still reads the
constraints before the corners and the wires, for the repairs after the
tree and on the global routes and for the final reports of both levels.
Their port budgets therefore count from references picked without wires.
It is shared with the partition, whose signed-off databases we kept, so
it was left as it is.
