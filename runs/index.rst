Runs
====

Each row is one flow run of kudus_ddp, and the records beside this file give the cause and fix of
each run that decided something. Slack is in the func mode, at the slow corner for setup and the
fast corner for hold, with placement parasitics and ideal clocks before the tree and propagated
clocks after it, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - s1
     - unit syntheses
     - synthesis of the combine unit, 3 to 6 multipliers
     - +225 to +296 ps
     - 0
     - not read
     - n/a
     - n/a
     - n/a
     - s1_combine_multipliers.rst
   * - p1
     - before the place unit rework
     - detailed placement
     - -218.9 ps
     - -19,547.9 ps
     - +6.2 ps (SS)
     - not run
     - not run
     - 10,278 um2 synthesized
     - p1_first_placement.rst
   * - p2
     - 1cf3daa
     - detailed placement
     - -3.8 ps
     - -4.2 ps
     - -12.2 ps
     - not run
     - not run
     - 11,895 um2 placed
     - p2_placement.rst
   * - c1
     - 50b5287
     - clock tree, repair stopped
     - -490.9 ps
     - not read
     - not read
     - not run
     - not run
     - not read
     - c1_clock_tree.rst
   * - c2
     - 50b5287
     - clock tree without macro insertion delay, no repair
     - -112.5 ps
     - not read
     - not read
     - not run
     - not run
     - not read
     - c2_clock_tree.rst
   * - c3
     - 68c67ab
     - clock tree and hold repair, stopped
     - not read
     - not read
     - -8,530.8 ps on scan enable pins
     - not run
     - not run
     - +2.9% in repair
     - c3_scan_enable_repair.rst
   * - c4
     - 7f004e2
     - clock tree, setup repaired, hold repair failed
     - +0.1 ps
     - 0.0 ps
     - -250.3 ps
     - not run
     - not run
     - +5.3% in repair
     - c4_hold_repair.rst
   * - c5
     - 68c67ab
     - clock tree without reg_clk in the build, no repair
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - c5_register_clock_gate.rst
   * - c6
     - 466572f
     - global route
     - -45.1 ps
     - -1,805.3 ps
     - -75.4 ps (SS), -52.9 ps (FF)
     - 0
     - not run
     - 13,643 um2 with taps
     - c6_global_route.rst
   * - c7
     - 466572f placement, 8e9cfc0 tree
     - global route, without repair after it
     - -13.2 ps (global route, during the repair that was stopped)
     - not read
     - -121.3 ps (FF, global route parasitics)
     - 0
     - detailed routing stopped for c8
     - not read
     - c7_clock_balance.rst
   * - c8
     - 466572f placement, 5936878 flow
     - GDS and whole sign-off in groups
     - met (sign-off, both modes, every corner)
     - 0
     - -9.5 ps func FF, -12.6 ps shift FF (sign-off)
     - 0
     - 0 router violations; sign-off drc passes
     - 23,637 um2 with macros, 53% utilization
     - c8_first_pass.rst
   * - c9
     - 466572f floorplan, d50c0bf flow
     - GDS and whole sign-off in one run
     - +12.3 ps (sign-off, both modes, every corner)
     - 0
     - -7.6 ps FF, 19 endpoints func, 27 shift (sign-off)
     - 0
     - 0 router violations; sign-off drc passes
     - 23,678 um2 with macros, 53.4% utilization
     - c9_second_pass.rst
   * - c9_eco
     - c9's routed database, d4b6e74 ECO
     - ECO, GDS and whole sign-off in one run
     - +9.4 ps (sign-off, both modes, every corner)
     - 0
     - +2.7 ps FF (sign-off, both modes)
     - 0
     - 0 router violations; sign-off drc passes
     - 23,740 um2 with macros, 53.5% utilization
     - c9_second_pass.rst
   * - c9_eco2
     - c9_eco's routed database, 2d38893 ECO
     - second ECO round, GDS and whole sign-off in one run (SIGNOFF PASS)
     - +8.2 ps (sign-off, both modes, every corner)
     - 0
     - +3.1 ps FF (sign-off, both modes)
     - 0
     - 0 router violations; sign-off drc passes
     - 23,756 um2 with macros, 53.5% utilization
     - c9_second_pass.rst
   * - c9_eco2
     - corrected manufacturability report on the same final database
     - trunk layers counted again: a net feeding clock gates is a trunk net, reach 0.082 um
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,720 trunk shapes below M5 outside the via stacks
     - n/a
     - c9_eco2_trunk_layers.rst
   * - c9_eco3
     - c9_eco2's routed database, ECO of this session
     - ECO edit (34 cells), detailed route of the changed nets stopped with DRT-1231 after 25 min
     - not read
     - not read
     - not read
     - n/a
     - not finished
     - n/a
     - c9_eco3_incremental_route.rst
   * - t1
     - gcd, and run c9's tree with the routing hook of 638110d
     - trunk-first routing passes; on kudus_ddp stopped in the first of seven passes at 15 GB
     - n/a
     - n/a
     - n/a
     - n/a
     - gcd: 0 trunk shapes beyond 0.082 um, 0 router violations
     - n/a
     - t1_trunk_first_routing.rst
   * - c10
     - 338511f from a fresh checkout, ECO scripts of 92d217d
     - detailed routing and finish; ECO edit; ECO route stopped; sign-off before the ECO
     - +8.9 ps (sign-off, func SS)
     - not read
     - -10.4 ps (sign-off, shift FF; func FF -3.6 ps); +5.03 ps after the ECO's edit
     - 0
     - 0 router violations; sign-off drc passes
     - 19,912 um2 synthesized
     - c10_clean_run.rst
   * - t2
     - gcd, and run c10's tree database
     - strap clearance on c10's tree (no routing); scratch trunk pass and full route on gcd only
     - -62.43 ps (tree, placement parasitics, before repair)
     - -372.41 ps
     - -55.51 ps
     - n/a
     - gcd: 0 router violations, 6 trunk shapes beyond 0.082 um
     - n/a
     - t2_strap_clearance.rst
   * - c10_eco
     - run c10's ECO database (ECO scripts of 92d217d), routed by hand with flow/eco/eco_route.tcl
       of 9da2ac7
     - ECO route by steps (0 violations after 5 passes, 102 min), finish, sign-off
     - +4.6 ps (sign-off, func SS)
     - not read
     - +0.96 ps (sign-off, func FF)
     - n/a
     - 0 router violations; sign-off drc passes
     - 14,214 um2 placed (sign-off record)
     - c10_eco_route.rst
   * - c11
     - fresh clone; synthesis to the tree on fef12fe's inputs, global routing and later on 10d112d
     - detailed routing (0 violations after 7 iterations, 172.7 min), finish, extraction, ECO edit;
       ECO route stopped by hand
     - -7.84 ps extracted before the ECO, +0.09 ps after its edit
     - not read
     - -6.84 ps extracted before the ECO, +5.04 ps after its edit
     - 0
     - 0 router violations before the ECO
     - 19,912 um2 synthesized
     - c11_clean_run.rst
   * - c12
     - fresh clone of ecbb08d (scan chains in clock-leaf order); ECO edit and route on a3e8c0c
     - ``make signoff``: detailed routing (0 violations after 7 iterations, 150.9 min), finish,
       extraction, ECO edit, ECO route (0 violations after 4 passes, 88.7 min), own checks,
       sign-off (variant c12_eco): SIGNOFF FAIL on slack
     - -18.77 ps extracted before the ECO; -3.5 ps at sign-off (func SS)
     - not read
     - -4.72 ps extracted before the ECO; +3.9 ps at sign-off (FF)
     - 0
     - 0 router violations; sign-off drc passes
     - 19,912 um2 synthesized
     - c12_scan_order.rst
   * - c12_eco2
     - second ECO round on c12_eco (stage runner, ``--eco-only``, a59e30d): two capture clock
       buffers to LVT, no routing
     - own checks, sign-off with ``--record``, hand-off views; ``--release`` on ef00e5d: SIGNOFF PASS
     - +2.5 ps (sign-off, func SS)
     - not read
     - +3.9 ps (sign-off, FF, both modes)
     - 0
     - 0 router violations; sign-off drc passes
     - 13,360 um2 placed (sign-off record)
     - c12_scan_order.rst
   * - c13
     - fresh clone of b59c4a2, ``make signoff VARIANT=c13 NUM_CORES=12`` in one command (release
       1.0); ECO rounds c13_eco (three capture clock buffers to LVT, 15 cells, 307 nets routed) and
       c13_eco2 (nothing changed)
     - detailed routing (0 violations after 7 iterations, 76.4 min), ECO route (0 violations after
       4 passes, 38.3 min), own checks, sign-off of c13_eco2: SIGNOFF PASS; ``--release``: SIGNOFF
       PASS
     - -18.77 ps extracted before the ECO; +2.3 ps at sign-off (func SS)
     - not read
     - -4.72 ps extracted before the ECO; +4.0 ps at sign-off (FF, both modes)
     - 0
     - 0 router violations; sign-off drc passes
     - 13,360 um2 placed (sign-off record)
     - c13_release.rst
   * - a2, a2b, a2c
     - run c13's global-routed database (b59c4a2) with the trial hooks of flow/trials/trunk_walls
     - detailed routing with walls around every trunk pin window: a2 (walls only) stopped after 2
       iterations, a2b (walls, global route again) stopped in iteration 7, a2c (walls in the
       cell's row, global route again) 5 iterations
     - not read
     - not read
     - not read
     - 0 (a2b, a2c global route)
     - a2c: 898 router violations after 6 iterations; 31,394 trunk shapes below M5 (c13_eco2: 28,710)
     - n/a
     - a2_pin_window_walls.rst
   * - t3
     - run c13's global-routed database (b59c4a2) with the trial scripts of
       flow/trials/trunk_scratch
     - trunk nets routed alone on a scratch database with M2 to M4 blocked outside holes at their
       pins, wires copied as FIXED, then the flow's detailed routing step (0 violations after 7
       iterations, 1 h 56 min)
     - not read
     - not read
     - not read
     - 0 (run c13's global route)
     - t3: 0 router violations; 19,658 trunk shapes below M5 (c13 routed: 27,399)
     - n/a
     - t3_trunk_scratch_route.rst
   * - t5
     - run c13's global-routed database (b59c4a2) with the trial scripts of
       flow/trials/trunk_scratch
     - t4's scratch wires copied as FIXED under the second copy rule (4,667 nets), then the flow's
       detailed routing step at 14 threads (0 violations after 7 iterations, 1 h 48 min)
     - not read
     - not read
     - not read
     - 0 (run c13's global route)
     - t5: 0 router violations; 14,455 trunk shapes below M5 (c13 routed: 27,399)
     - n/a
     - t3_trunk_scratch_route.rst
   * - t11 to t17
     - run c14's placed database (b59c4a2) with the trial scripts of flow/trials/clock_tree
     - tree stage only: leaf drivers before the trunk, then the tree builder's trunk (t11), a binary
       trunk of depth 5 (t12), with leaf sizing (t13), with wider-cut clusters (t14, t15), or with
       finer leaves (t16, t17 at depth 6); not routed
     - not read
     - not read
     - not read
     - n/a
     - t12: 83 trunk nets, 820 trunk pins (c14 after the tree: 5,582 and 12,631); best skew t17,
       53.3 ps at SS and 43.6 ps at FF, against the 40 ps working target
     - n/a
     - t11_clock_tree_trials.rst
   * - c14, c14_eco2
     - b59c4a2, fresh clone on a new machine (release 1.0 repeated)
     - the whole ``make signoff`` at 12 threads, 4 h 36 min (stages 222.9 min), sign-off of
       c14_eco2: SIGNOFF PASS
     - +2.29 ps (sign-off, SS)
     - 0
     - +4.03 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc passes; 28,710 trunk shapes below M5, as c13_eco2
     - 13,360 um2 placed (sign-off record)
     - c14_release_repeat.rst
   * - t18 to t27
     - run c14's placed database (b59c4a2), trial scripts with threshold sizing
     - tree stage only: threshold ladders for cluster buffers and leaf drivers (t18 to t21), the
       divider gate one level down (t22 to t24), a register clock trunk of depth 4 (t25 to t27);
       not routed
     - not read
     - not read
     - not read
     - n/a
     - t25 meets the working targets: skew 37.8 ps (SS) and 37.2 ps (FF), reg_clk -12.0 and
       -3.3 ps from core_clk, pairs 35.8 and 31.7 ps
     - n/a
     - t11_clock_tree_trials.rst
   * - d1, d2
     - run c14's placed database (b59c4a2); flow of dbbf788 (d2) or without the strap clearance (d1)
     - tree stage with its stop check, global routing and the trunk stage; not routed in detail
     - +0.31 ps at global routing (d2; global-route parasitics)
     - 0
     - +10.00 ps (d2, global routing)
     - 0
     - 160 trunk nets, 1,468 trunk pins; d2's trunk stage: 147 nets copied with 100 shapes outside
       their windows, 13 left to the router
     - not read
     - d1_tree_flow.rst
   * - r2
     - mended RTL (91bb4e9), flow of main
     - global routing, stopped there
     - +0.94 ps at global routing (global-route parasitics)
     - 0
     - +10.02 ps (global routing)
     - 0
     - not routed
     - 20,429 um2 at synthesis
     - v2_design_repairs.rst
   * - e1, e1_eco, e1_eco2
     - repaired RTL (91da8da), flow of main
     - whole command to sign-off, both ECO rounds
     - +16.8 ps (sign-off, func SS)
     - 0
     - +5.3 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc passes
     - 13,024 um2 (sign-off cell area)
     - e1_repaired_rtl.rst
   * - e2
     - fe1beba, flow of main
     - tree stage; stopped at global routing to take in the credit merge
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - e3_credit_merge_rtl.rst
   * - e3, e3_eco, e3_eco2
     - c95ca69, flow of main
     - whole command to sign-off, both ECO rounds
     - +2.5 ps (sign-off, func SS)
     - 0
     - +5.1 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc passes
     - 13,233 um2 (sign-off cell area)
     - e3_credit_merge_rtl.rst
   * - f1, f1_eco, f1_eco2
     - adbcae1 (RTL of every later commit), flow of main
     - whole command to sign-off, both ECO rounds, and a recorded sign-off from 9db403a
     - +16.6 ps (sign-off, func SS)
     - 0
     - +5.3 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc passes
     - 13,313 um2 (sign-off cell area)
     - f1_planner_rate_rtl.rst
   * - g1, g1_eco, g1_eco2
     - b99600d (RTL of every later commit), flow of main
     - whole command to sign-off, both ECO rounds, and a recorded sign-off from c25d4a7
     - +11.0 ps (sign-off, func SS)
     - 0
     - +4.9 ps (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc passes
     - 13,342 um2 (sign-off cell area)
     - g1_early_lookup_rtl.rst
   * - h4, h4_eco
     - c1ecebd (RTL of every later commit), flow of afe6534 from the tree stage on
     - routed, finished and one ECO round; tree working targets missed (skew 44.8 ps SS, 52.9 ps
       FF); second ECO round under way when the session ended, no sign-off
     - +5.15 ps (sign-off extraction after ECO round 1)
     - not read
     - -0.97 ps (sign-off extraction after ECO round 1)
     - 0
     - 0 router violations; sign-off drc not run
     - not read
     - h4_burst_cut_rtl.rst
