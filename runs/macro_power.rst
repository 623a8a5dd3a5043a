Macro power in the drop analysis
================================

The sign-off's drop analysis adds each macro's stated power (3 mW for a
256x64, 2.5 mW for a 128x64) to the power of its own Liberty model at the
workload. The specification gives the stated figures as what the macros
count for IR, so every macro counts for more than that in the functional
drop and in the sign-off's power total.

Both figures
------------

From the power report's instances of runs ``so_top2`` and ``so_partition``
(commit e51e3d7, functional workload, TT):

.. code-block:: text

   u_table.g_bank[3].u_bank.u_regfile.u_regfile  fakeregfile_128x64  internal 4.849 mW  leakage 0.129 mW  total 4.980 mW
   u_port0.u_ram.u_ram                           fakeram_256x64      internal 2.426 mW  leakage 0.129 mW  total 2.566 mW

.. list-table::
   :header-rows: 1

   * - macro
     - Liberty, each
     - stated, each
     - counted, each
     - stated, level total
   * - bank, 8 at the top
     - 4.98 mW
     - 2.5 mW
     - 7.48 mW
     - 20 mW
   * - calendar RAM, 4 per partition
     - 2.56 mW
     - 3.0 mW
     - 5.56 mW
     - 12 mW

The sign-off's figures add up with both: the partition's 27.4 mW holds
10.2 mW of RAM models and 12 mW stated, and the top's 185.5 mW is 56.1 mW
of its own cells and banks' models, 20 mW stated for the banks and four
partitions at 27.4 mW each. Of the top's 185.5 mW, 68 mW is stated macro
power (20 mW in the banks and 48 mW in the partitions).

Estimate
--------

The drop is linear in the load currents, so we solved the top's grid
twice, once with the sign-off's loads and once without the stated macro
power, and took the difference. Both solves used the routed database of
``so_top2``, each instance's total from the power report, each partition at
27.37 mW or 15.37 mW, the feed points of the sign-off configuration as
2 um sources, and the kit's layer resistances. A third solve took out the
banks' 20 mW alone. The scratch script and its results are in
``build/h_docs`` (``ir_share.tcl``, ``ir_share.log``).

.. list-table::
   :header-rows: 1

   * - loads
     - VDD worst drop
     - VSS worst drop
     - total
   * - as in the sign-off
     - 12.7 mV (1.81%), bank 3
     - 13.2 mV (1.89%), bank 5
     - 186 mW
   * - banks without their stated power
     - 9.59 mV (1.37%)
     - 9.63 mV (1.38%)
     - 166 mW
   * - no stated power
     - 9.01 mV (1.29%), beside bank 3
     - 9.02 mV (1.29%), bank 5
     - 118 mW

With the sign-off's loads our solve lands within 3% of the sign-off's own
figures (12.4 mV and 12.8 mV) at the same banks, so we apply the share
rather than our absolute values. The stated power makes up 29.1% of the
worst drop on VDD and 31.7% on VSS, most of it from the banks (3.1 mV and
3.6 mV of 3.7 mV and 4.2 mV).

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off (``so_top2``)
     - without the stated power, estimated
     - overstated by
   * - VDD
     - 1.77%
     - 1.25%
     - 0.51 points
   * - VSS
     - 1.83%
     - 1.25%
     - 0.58 points

The partition was solved the same way, fed over its whole M6 straps. Its
worst point lies among the logic at (105.7, 47.8), where the sign-off also
finds it, and the worst drop read 1.91 mV on VDD and 2.02 mV on VSS with
and without the RAMs' 12 mW. The stated power therefore does not raise the
partition's figure (0.21%), although our solve reads about 0.08 points
above the sign-off's there.

Not checked
-----------

* The shares come from our own solve, not from the sign-off's. At the top
  its sources are 2 um squares at the feed points, and in the partition
  the whole M6 straps.
* The partitions in the top's solve draw their power as the sign-off's
  do, so the share of their 48 mW is only as good as that model.
* The shift-mode own checks take 0.1 mW in place of each macro's Liberty
  power and were not part of this estimate.
* Which of the two figures is the macros' true power is open. The models
  are the kit's placeholders.
