Run e3: the RTL with the W backlog hold and the credit merge, to sign-off
==========================================================================

Run e3 is ``taskset -c 0-9 make signoff VARIANT=e3 NUM_CORES=10`` in a fresh clone of commit
c95ca69 in the working folder, with an empty build folder. Its RTL places long segments as their
elements hit, holds the TOE on the W backlog, and merges credits of one task in the task unit. All
stages took 1 hour 35 minutes, and the whole command 2 hours 22 minutes. Run e2, on the RTL of
fe1beba without the credit merge, was stopped at global routing to take the merge in; its tree
stage had inserted 2,769 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - 3.0, 0.9, 10.9
     - 77,459 synthesized cells
   * - tree
     - 11.9
     - check passed: core_clk skew 27.5 ps (SS) and 17.7 ps (FF), insertion 271.5 to 299.0 ps,
       reg_clk mean -8.3 ps (SS) and -0.6 ps (FF) from core_clk's; 4,322 hold buffers
   * - global routing
     - 7.8
     - no overflow, setup +0.55 ps, hold +10.05 ps, 253 hold buffers
   * - trunk
     - 5.8
     - trunk nets copied as FIXED
   * - detailed routing
     - 23.0
     - 0 violations, peak 17.6 GB
   * - finish, extraction
     - 5.9, 2.7
     - sign-off extraction: setup +3.02 ps, hold -0.66 ps
   * - ECO round 1
     - 2.8, 10.9, 5.3
     - 8 cells to LVT and 21 cells added or resized for hold; 274 nets routed again, 0 violations
       after 4 passes
   * - ECO round 2
     - 1.1, 0.2
     - setup +2.53 ps, hold +5.06 ps, nothing to mend, round 1's files taken

Own checks on the final database: the four-state test and the scan shift through all 8 chains
pass, the clock tree check passes at SS (core_clk skew 39.8 ps, insertion 252.9 to 292.7 ps) and
FF (31.3 ps), SLVT is 6.82% of the standard cells (5,656 of 82,946), and the manufacturability
report fails on 176 clock trunk shapes below M5 away from any pin. The hand-off views were written,
and the abstract keeps every reserved track free.

Sign-off (runs/e3_eco2_signoff.txt): SIGNOFF FAIL, 24 checks passed. Setup +2.5 ps (func, SS),
hold +5.1 ps (FF); drc, lvs, routing, electrical, clocks, equiv and mutants pass. The workload run
on the final netlist now meets 271 Gb/s at the gate-level seed, so gatesim, power (84.1 mW) and ir
ran and passed, and each failed only on its pending row, which no longer had anything to excuse.
The goals failed as listed in the pending list: throughput_gbps 266.55 (short segments cut at
unaligned host pages) and hit_latency_cycles 22. The record check stayed open, because
runs/signoff.csv holds release 1.0's figures.

The RTL of e3 was not kept for the hand-off. The short-segment misses came from the burst
planner's rate (one piece every 3 cycles), the segment planner's rate for queued segments and the
task unit's hold level, which the next RTL mends, so run e3 only shows that the flow closes the
design with the W backlog hold and the credit merge at +2.5 ps.
