First pass to GDS
=================

This run took the placement of run c6 (commit 466572f, unchanged RTL and flow up to placement)
through the tree of run c7 with the channel fix, global routing, detailed routing, fill and GDS,
and then ran the whole sign-off and the project's own checks on the result.

Clock tree
----------

The two tree buffers that c7 had left in the task-macro channels now sit at the channel mouths
(flow/clock/channel_buffers.tcl). The balance passes inserted 4,177 BUFx2 cells, and the tree
stayed within 35 ps at SS before routing. After global routing no leaf was late any more: hold
before repair started at -30.3 ps (TNS -6,064 ps) where c7 started at -121.3 ps.

Repair after global routing
---------------------------

The flow's own repair after global routing stalled twice. First it chased hold misses into the
reg_clk registers, which only the flow sees, because it times both corners in one session and
gives reg_clk the SS latency up to its divider at FF as well. It added 3,700 buffers without
moving them. Hold into reg_clk is now left out of the flow's repair (flow/hooks/pre_route.tcl,
with the reason), and sign-off times it one corner at a time. Then it stalled again at -14.0 ps
on one scan input, adding a buffer a pass with TNS fixed at -120.6 ps. The repair after global
routing is now our own hook (flow/hooks/post_global_route.tcl), with the number of buffers it may
add bounded. A bound of 3% of the instances was reached after 2,930 hold buffers with TNS still at
-120.6 ps, and the flow's RSZ-0060 error then stopped the step. The hook now catches that error
and the bound is 1.5%, which took TNS below -500 ps on the earlier try.

After global routing
--------------------

Global routing has no overflow (19.3% of resources, M6 7.4%, M7 1.0%). The repair added 10
buffers for slew and 1,465 for hold before reaching its bound. make stage-report on the result,
both corners in one session with global-route parasitics::

    worst slack max -0.0     tns max -0.0
    worst slack min -43.0    tns min -3853.0
    standard cells 92734, SLVT 9490 (10.2%)
    Design area 23637 um^2 53% utilization.

The leaves' arrivals with global-route parasitics lie within 57 ps at SS (347.3 to 404.6 ps from
the edge) and 47 ps at FF for core_clk. The latest are still the read registers of task bank 1,
whose gate sits in a macro channel. The worst hold path runs from a bank 0 read register to a
bank 1 read register's scan input, with the capture clock 72 ps later than the launch clock.

Own checks on the global-route database: the scan shift passes through all 8 chains (16,486
flops, 2,060 to 2,061 a chain, 2,125 shifts), and the manufacturability report finds no supply,
port or macro shape on the 996 M6 and 709 M7 reserved tracks and padding intact on 25,171 cells
(wires not routed yet).

Detailed routing
----------------

Detailed routing ran from the global route above on 8 threads and ended with no violation
after seven iterations (26,204 markers after the 0th, 3,037 after the 1st, 1,789, 62, 4, 4
and 0 after the 6th). It took 1 h 37 min and 36 GB at its peak, with 606,420 um of signal wire and 922,624 vias.

Final database and sign-off
---------------------------

Fill, the final report and the GDS (127 MB) followed. The whole sign-off then ran in six
groups side by side (`signoff run ... -D variant=c8 --only ...`, each with its own folder), with
the own checks beside them. These had finished when the pass ended:

.. list-table::
   :header-rows: 1

   * - check
     - result on run c8
   * - lock, design, bench, coverage, mutants, goals, size
     - pass (power 87.2 mW on the workload)
   * - gatesim, equiv, rtl, crossings
     - pass
   * - placement, grid, antenna, lvs, power, corners, parasitics
     - pass
   * - slack
     - setup met in both modes at every corner; hold -9.5 ps in func at FF (195 of 34,250
       endpoints, 0.41 ns in all), -2.6 ps at TT (12), -12.6 ps in shift at FF (205), mostly scan
       inputs
   * - electrical
     - the scan enable tree has no buffering for slew (5.5 ns at a gate's SE, 303 pins over),
       scan_en drives 378 fF, and 7 scan ports have no port buffer
   * - ir
     - VDD drops 11.7% (82.2 mV) at u_combine.u_accumulators.u_bank0, against 3%
   * - structure
     - 52 constant outputs (fixed AXI4 fields) and 4 unread inputs (CSR address bits 1:0) are
       not yet listed under [[allow]]; passes once they are (same netlist, next session)
   * - record
     - no runs/signoff.csv yet
   * - macros, routing, drc, clocks, sdc, constrained, exceptions
     - still running when the first session ended; run again on the same GDS and database in the
       next session, all pass (drc on 99 of the die's 494 windows, as the check draws them)
   * - four-state test, scan shift (8 chains, 2,125 shifts), cell mix
     - pass on the final database
   * - clock tree, SPEF of the final database
     - pass: core_clk 265.1 to 320.1 ps at SS, skew 55.0 ps; 181.2 to 225.2 ps at FF, skew
       44.0 ps; reg_clk 276.9 to 301.1 ps at SS; worst core_clk to reg_clk pair 17.0 ps
   * - manufacturability
     - fails: 806 clock trunk shapes below M5 away from any pin (short M4 jogs). No routed shape
       lies on a reserved track, and padding is intact on 25,171 cells

The flow's own drop analysis in the final report, fed in its own way, reads 31.3% worst and
2.5% average on VDD, so the grid has a weak spot that both analyses see near the accumulator
register files.

Next steps
----------

- Buffer the scan enable tree and the scan ports (the flow holds scan_en at 0, so repair never
  sized that tree).
- Mend the grid near the accumulator register files, then read the drop again.
- Keep clock trunk jogs off M4 (tighter layer range or guides for trunk nets).
- Close the last hold misses by an ECO on the routed database, and list the constant AXI4 fields
  and CSR address bits under [[allow]].
- Move the task bank 1 read gate out of its channel delay, which sets the latest leaf.
