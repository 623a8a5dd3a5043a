Own checks seen to fail
=======================

Each of the project's own checks was run once on a bad input, made from a
copy of the real one, and failed as it should. The copies and the scripts
that made them stayed in the build folder of that run.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flat timing
     - constraints with large margins added
     - partition setup -336 ps, hold -105 ps; top setup -370 ps, hold -105 ps
   * - flat timing
     - the top's SPEF with 200 nets removed
     - 200 drivers without parasitics
   * - shift-mode drop
     - switching activity times ten
     - 0.683% and 0.787%
   * - cell shares
     - every cell taken as SLVT
     - SLVT 100%
   * - scan shift simulation
     - chain 0 one flop short
     - 209 mismatches
   * - four-state reset
     - the top's netlist with ``rst_n`` left open
     - 7 of 9 control outputs unknown
   * - netlist BIST
     - the partition with a RAM model that has a stuck bit
     - ``bist_fail`` 1111
   * - flat timing
     - no settings file for the placer's timer
     - ``missing tools/own_checks/timer.tcl`` (``flat_timing.rst``)
   * - partition view error
     - the TT view in place of the SS view
     - up to 136.6 ps optimistic (``flat_timing.rst``)
   * - hand-off model against flat timing
     - the top's model timed without the constraints' derates
     - 734 paths optimistic, up to 52.4 ps (``handoff.rst``)
   * - hand-off LEF against GDS
     - ``hsel`` moved by 0.5 um in the LEF
     - two mismatches (``handoff.rst``)
   * - cell growth
     - a checkpoint that does not exist
     - stops with exit status 2 (``cell_growth.rst``)
   * - floorplan and chain check
     - chains 12 flops apart, a bypassed lockup latch, the old scan port
       constraints
     - one miss each, naming the chains and ports

Not done: a bad input of its own for the RTL four-state run, and the top's
netlist BIST with a faulty RAM, which the real top's failure hid at the
time.

On the real inputs these checks also failed before their fixes: the
top's hold cells at 10.3% (HB cells taken by slew and setup repair), the
four-state and BIST netlist runs of the top (the bridge's state stayed
unknown after reset), and flat shift hold at ``scan_out[7]`` (-32.8 ps at
FF), which the rebalanced chains removed. ``signoff_top.rst`` gives their
passing figures.
