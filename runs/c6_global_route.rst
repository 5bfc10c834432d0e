Clean run to global routing
===========================

This run rebuilt everything from synthesis at commit 466572f, with the scan chains led by their reg_clk
flops and reg_clk deleted for the tree build (run c5), then repaired setup and hold after the tree
and routed globally. Timing below is the func mode with propagated clocks, read by make
stage-report with global routing parasitics; clock figures are from tests/signoff/clock_tree.tcl.

.. list-table::
   :header-rows: 1

   * - item
     - c4 (tree, repair)
     - c6 (tree, repair, global route)
     - limit
   * - setup WNS at SS
     - +0.1 ps (placement parasitics)
     - -45.1 ps, TNS -1,805.3 ps
     - 0
   * - hold WNS, SS / FF
     - -250.3 ps
     - -75.4 ps / -52.9 ps, TNS -42,775.5 ps
     - 0
   * - hold buffers
     - 16,288, stopped at the limit
     - 8,260 (+4.5% area), stopped short of the margin
     -
   * - core_clk insertion, skew at SS
     - 320.9 to 526.0 ps, 205.2 ps (c2's tree)
     - 365.7 to 475.9 ps, 110.3 ps
     - 350 ps, 80 ps
   * - reg_clk insertion, skew at SS
     - 475.9 to 535.6 ps, 59.6 ps (c2's tree)
     - 392.3 to 421.8 ps, 29.5 ps
     - 420 ps, 80 ps
   * - worst core_clk to reg_clk pair at SS
     - 189.1 ps (c2's tree)
     - 58.3 ps
     - 80 ps
   * - clock limits at FF
     - failed
     - all met
     -
   * - global route overflow
     - not run
     - 0, 19.2% of resources used (M6 6.4%, M7 0.7%)
     - 0
   * - utilization, SLVT share
     - not read
     - 52.6%, 4.54%
     - 32% SLVT

The worst setup endpoints after global routing are a clock gate's enable in the place unit's
sequencer and the task unit's write data register::

    u_place.u_sequencer.u_control_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1129.49 1174.58  -45.09 (VIOLATED)
    u_task.write_data_q[24]$_SDFFE_PP0N_/D (SDFHx1_ASAP7_75t_L)      1249.41 1289.64  -40.22 (VIOLATED)

The hold misses left are spread over the core registers, whose clock still spreads 110 ps at SS
between the task banks' read registers and the planner's queues. Global routing has room to spare,
with the reserved tracks taken out of M6 and M7 (30% less capacity there).

A further build of the tree on the same placement with -balance_levels gave the same spread
(core_clk skew 112.3 ps at SS), so that option is not kept.

Not run: detailed routing, because hold is not met and the tree still misses its insertion and skew
limits at SS. The next steps are a tree that balances the gated groups (or gated groups of similar
size), and hold repair with the SI paths between gated groups in view.
