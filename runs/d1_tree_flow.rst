Runs d1 and d2: the release 1.1 tree in the flow, to global routing
===================================================================

Runs d1 and d2 take run c14's placed database (a rebuild of release commit b59c4a2, whose
placement the new flow does not change) and run the flow's own tree stage, its stop check and
global routing at 8 threads, then the trunk stage at 12 threads. d1 ran the tree of trial t25 as
folded into the flow; d2 adds the strap clearance (flow/clock/strap_clearance.tcl) and is the
flow of commit dbbf788 up to the trunk stage, with the RTL of b59c4a2. Neither was routed in
detail. Figures are read from the stage logs, ``make check-tree-targets`` (clock tree check with
the working targets, one corner a session), ``make trunk-census`` and the trunk stage's reports.

Tree stage and global routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - c14 (1.0 tree)
     - d1
     - d2
   * - tree stage time (ORFS step)
     - not split out
     - 4.5 min
     - 4.4 min
   * - core_clk skew at the tree stage, SS / FF (placement parasitics)
     - 37.7 / 18.1 ps
     - 37.8 / 37.2 ps
     - 37.9 / 37.2 ps
   * - core_clk insertion at SS, tree stage
     - 344.7 ps
     - 292.8 ps
     - 292.8 ps
   * - reg_clk mean against core_clk mean, SS / FF
     - not read
     - -12.0 / -3.3 ps
     - -12.0 / -3.3 ps
   * - pairs of the two clocks, SS / FF
     - 21.8 / 10.8 ps
     - 35.8 / 31.7 ps
     - 35.7 / 31.6 ps
   * - stop check
     - not in the flow
     - passed at both corners
     - passed at both corners
   * - setup after the tree stage's repair (repair_timing final line)
     - -47.6 ps (u_task.write_data_q[27])
     - -0.344 ps (u_task.write_data_q[27])
     - -0.344 ps (u_task.write_data_q[27])
   * - hold buffers added by the tree stage's repair
     - 7,687
     - 4,564
     - 4,562
   * - global routing: setup repair final line, then the stage's last report
     - not read
     - +0.208 ps, then +0.21 ps
     - +0.087 ps (u_task.write_data_q[27]), then +0.31 ps
   * - hold at global routing (margin 10 ps)
     - not read
     - +10.01 ps
     - +10.00 ps
   * - hold buffers added after global routing
     - not read
     - 304, and 1 at a pin
     - 291
   * - cells at global routing; instances named hold*
     - 93,601; 9,046
     - 83,670; 4,868
     - 83,651; not read
   * - balance stages (clkbal*)
     - 4,986
     - 0
     - 0
   * - global routing overflow
     - none
     - none
     - none
   * - trunk nets, trunk pins
     - 5,582, 12,631 (after the tree)
     - 160, 1,468
     - 160, 1,468
   * - nearest trunk pin of another net (median)
     - 0.072 um
     - 1.674 um
     - 1.682 um
   * - clock cells by class
     - 243 gates, 1,458 leaf buffers, 342 tree buffers, 11 macro buffers, 4,994 balance stages
     - 799 gates (694 copies), 340 leaf buffers, 158 tree buffers, 11 macro buffers, 1 divider gate
     - as d1; LVT: 66 tree buffers, 267 leaf buffers

The tree figures of d1 and d2 equal trial t25's to 0.1 ps: the strap clearance moves 34 cells by
a few sites and leaves the skew as it was. On d1's global-routed database the clock tree check with
global-route parasitics reads 38.7 ps (SS) and 37.6 ps (FF) of core_clk skew, 298.1 ps of
insertion at SS, reg_clk 16.7 ps (SS) and 6.5 ps (FF) before core_clk, and 40.4 ps (SS) and
34.1 ps (FF) between the two clocks: routing estimates widen the tree by about 1 ps, and the
pairs at SS lie 0.4 ps past the tree stage's 40 ps target (the limit is 80 ps).

The worst setup endpoint after the tree stage and at global routing on d2 is
u_task.write_data_q[27], the task bank select path that release 1.0 met only through useful skew.
With no clock stage added for setup it ends global routing's setup repair at +0.087 ps, without
margin, which is the reason for the task bank select change of commit dbbf788
(runs/r1_task_bank_select_plan.rst).

Trunk stage
-----------

The trunk stage routes the 160 trunk nets alone on a scratch database (the trunk cells, every cell
within 1 um of a trunk pin, the macros and the supply wiring: 19,200 of 83,670 cells) with M2 to M4
blocked outside holes at the trunk pins, and copies the wires into the block as FIXED before
detailed routing. The holes are the pin windows themselves (``holes.py --tight``), cut apart
between nets (``--exclusive``); a marker against an obstruction leaves no net out of the copy.
The counts below are the trunk census of the global-routed database with the copied wires and no
other routing, on nets that were copied. The full routes of runs t3 and t5 (1.0 tree) are not
comparable one for one; their scratch counts were not taken this way.

.. list-table::
   :header-rows: 1

   * - figure
     - d1 (no strap clearance)
     - d2
   * - iterations, trunk stage time at 12 threads
     - 4, 5.3 min
     - 4, 5.4 min
   * - markers after the last iteration: all, not against an obstruction
     - 728, 42
     - 701, 14
   * - markers not against an obstruction
     - 39 M5 or M6 spacing or shorts to VDD or VSS, 3 V5 cut spacing within a net
     - 10 M5 spacing to VDD or VSS, 4 V5 cut spacing within a net
   * - nets copied, left to the router
     - 129, 31
     - 147, 13
   * - trunk shapes below M5 outside their own windows on copied nets
     - 79 (74 past an own window, 68 of them M4; 5 into another net's)
     - 100 (97 past an own window, 89 of them M4; 3 into another net's)

A longer scratch route of d1 (12 iterations, stopped after 9) kept 42 to 44 markers not against an
obstruction in every iteration: the strap markers do not go away with more iterations, which led to
the strap clearance. What the trunk stage leaves:

- Shapes past their own window. The holes are the windows, yet about 100 M3 and M4 shapes of the
  copied wires end up to 0.24 um outside them: the router crosses an obstruction where it finds no
  other way. These are counted by the manufacturability report and are not removed by the stage.
- Nets left to the router. 13 of 160 nets on d2 keep a violation that the scratch route did not
  clear and are routed with the rest of the block, with the trunk guides only. Ten of these
  violations are still M5 spacing to a strap: the clearance asks for one free M5 track in the
  window, and the via's landing or the wire leaving it still comes too close to the strap there.

Not run here: detailed routing, extraction, the ECO and sign-off of either run. Their full route
is run d3, from a fresh clone of commit dbbf788 (runs/d3_tree_signoff.rst).

RTL change checks
-----------------

On the RTL of commit dbbf788 (task bank select with job_bank), in this checkout: ``make
unit-tests`` passes (task unit 50 lookups, 25 bank collisions; combine, CRC and place unit benches
as before), and ``make signoff-ci`` (sign-off's lock, design, bench, coverage and mutants checks)
passes: bench 15 of 15 with the figures of release 1.0 (23,021 cycles, hit latency 13 cycles,
271.47 Gb/s), line coverage 99.01% and branch coverage 97.95%, mutants 29 of 30 caught with
mutant 13 surviving as before, control mutants 20 of 20. The SBY and eqy proofs of the change ran
on a copy of the RTL that equals the committed one (runs/r1_task_bank_select_plan.rst).
