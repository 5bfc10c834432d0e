Run g1: the task lookup and header one cycle earlier, to sign-off
=================================================================

Run g1 is ``taskset -c 0-9 make signoff VARIANT=g1 NUM_CORES=10`` in a fresh clone of commit
b99600d in the working folder, with an empty build folder. Its RTL differs from run f1's in three
places: the ingress issues the task lookup as BHS beat 0 enters its output register, the header unit
hands the segment planner beat 1's buffer offset straight from the beat bus, and the ingress holds
the TOE at a W backlog of 11 instead of 12. The stages took 1 hour 34 minutes, and the whole command 2 hours 19
minutes. The cause and the trials that led to it are in
runs/v5_cut_latency.rst. Later commits change documents and run records only.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - 2.3, 0.9, 9.6
     - 77,819 synthesized cells
   * - tree
     - 10.4
     - tree check passed
   * - global routing
     - 9.3
     - no overflow on any layer, 812,029 um of wire
   * - trunk
     - 5.6
     - trunk nets copied as FIXED
   * - detailed routing
     - 23.4
     - 1,279 violations after the first iteration, 0 after the fourth
   * - finish, extraction
     - 5.6, 3.1
     - sign-off extraction: setup +10.66 ps, hold -1.32 ps
   * - ECO round 1
     - 3.3, 10.4, 5.2, 3.3
     - 13 cells to LVT for hold, then 32 cells added or resized for hold and slew; 62 nets routed
       again
   * - ECO round 2
     - 1.1, 0.2, 0.0
     - no miss after the threshold swaps, nothing changed

Own checks on the final database: the four-state test and the scan shift through all 8 chains
(17,188 flops) pass, the clock tree check passes at SS (core_clk skew 37.5 ps, insertion 242.7 to
280.3 ps) and FF (27.6 ps), SLVT is 5.60% of the standard cells (4,712 of 84,089), and the
manufacturability report fails on 137 clock trunk shapes below M5 away from any pin (run f1_eco2:
150).

The sign-off command inside ``make signoff`` read the pending list of b99600d and gave SIGNOFF FAIL
with 27 checks passed: the goals failed on the hit latency row, which no longer had anything to
excuse (bench_hit_latency_cycles reads 13), and the record check on the figure recorded from run f1
(14). Setup is +10.96 ps (func, SS, evt_ready to the event queue's count) and hold +4.91 ps (FF),
both modes at every corner (runs/g1_eco2_worst_paths.txt). Gatesim, power (84.49 mW), ir, drc, lvs,
equiv, rtl, bench, coverage and mutants pass.

The recorded sign-off ran on the same build from commit c25d4a7, whose pending list drops the
latency row: ``signoff run signoff/kudus_ddp.toml -D variant=g1_eco2 -j 11 --record``
(runs/g1_eco2_signoff.txt).

Before and after, workload run at seed 1:

.. list-table::
   :header-rows: 1

   * - stream
     - run f1 RTL (adbcae1)
     - run g1 RTL (b99600d)
   * - short cut segments, unaligned host pages
     - 271.47 Gb/s, 14 cycles (9 of 65,855 bytes), listed
     - 271.40 Gb/s, 13 cycles, not listed
   * - short cut segments, aligned host pages
     - 271.47 Gb/s, 11 cycles
     - 271.47 Gb/s, 10 cycles
   * - 1,448-byte workload, four rounds
     - 271.33 to 271.39 Gb/s, 13 cycles
     - 271.27 to 271.36 Gb/s, 13 cycles
   * - 65,004-byte segments over unaligned host pages (listed, W bound)
     - 269.68 Gb/s (bound 269.73)
     - 269.72 Gb/s (bound 269.80)
   * - throughput_gbps, hit_latency_cycles
     - 269.68, 14
     - 269.72, 13

The pages run, at most 14 cycles before, reads 12. The latency bench reads at most 13 in every case
but the listed TOE pause (17), and its case "the same cut behind a segment one W beat over" reads 13
(14 on run f1's RTL).
