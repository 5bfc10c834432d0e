Run f1: the RTL with both planners at the TOE's pace, to sign-off
==================================================================

Run f1 is ``taskset -c 0-9 make signoff VARIANT=f1 NUM_CORES=10`` in a fresh clone of commit
adbcae1 in the working folder, with an empty build folder. Its RTL adds three mends to run e3's:
the burst planner takes one piece per cycle, the segment planner issues the next segment's lookups
ahead and accepts it as the last piece of the one before hits, and the task unit holds the TOE at 8
queued updates instead of 4. The stages took 1 hour 42 minutes, and the whole command 2 hours 28
minutes. The RTL has not changed since, so the layout is that of every later commit.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - 3.0, 1.0, 10.4
     - 77,947 synthesized cells
   * - tree
     - 11.4
     - check passed: core_clk skew 22.4 ps (SS) and 22.7 ps (FF), insertion 281.2 to 303.5 ps,
       reg_clk mean -5.7 ps (SS) and +6.5 ps (FF) from core_clk's; 4,538 hold buffers
   * - global routing
     - 8.3
     - no overflow, setup -0.68 ps, hold +10.00 ps, 349 hold buffers
   * - trunk
     - 6.2
     - trunk nets copied as FIXED
   * - detailed routing
     - 25.2
     - 28,700 violations after the first iteration, 0 after the seventh, peak 17.9 GB
   * - finish, extraction
     - 6.4, 3.4
     - sign-off extraction: setup +17.16 ps, hold -4.52 ps
   * - ECO round 1
     - 3.6, 11.3, 6.7
     - 5 cells to LVT and 12 hold buffers; 255 nets routed again, 0 violations after 4 passes
   * - ECO round 2
     - 1.2, 0.2
     - setup +16.60 ps, hold +5.35 ps, nothing to mend, round 1's files taken

Own checks on the final database: the four-state test and the scan shift through all 8 chains
pass, the clock tree check passes at SS (core_clk skew 40.3 ps, insertion 264.1 to 304.4 ps) and
FF (31.1 ps), SLVT is 5.23% of the standard cells (4,377 of 83,664), and the manufacturability
report fails on 150 clock trunk shapes below M5 away from any pin (run e3: 176). The hand-off views
were written, and the abstract keeps every reserved track free.

The sign-off command inside ``make signoff`` read the pending list of adbcae1 and gave SIGNOFF FAIL
with 24 checks passed: gatesim, power and ir passed and failed only on their pending rows, which no
longer had anything to excuse. Setup is +16.6 ps (func, SS, ingress beat data to a task queue slot's
clock gate) and hold +5.3 ps (FF), both modes at every corner (runs/f1_eco2_worst_paths.txt). The
workload run on the final netlist passes, power reads 84.04 mW on it, and the static drop is 1.58%
on VDD and 2.03% on VSS.

The recorded sign-off ran on the same build from commit 9db403a, whose pending list drops those rows
and whose bench has the later cases: ``signoff run signoff/kudus_ddp.toml -D variant=f1_eco2 -j 10
--record`` (runs/f1_eco2_signoff.txt). It gives SIGNOFF OPEN: 27 checks passed, the lock check
among them, and the goals open on the pending list (throughput_gbps 269.68 against 271,
hit_latency_cycles 14 against 13). Power reads 83.99 mW on its longer workload, and the figures
went into runs/signoff.csv.

Before and after the three mends, workload run at seed 1:

.. list-table::
   :header-rows: 1

   * - stream
     - run e3 RTL (c95ca69)
     - run f1 RTL (adbcae1)
   * - 32-byte segments at buffer offset 16
     - 270.93 Gb/s, 19 cycles
     - 271.47 Gb/s, 12 cycles
   * - short cut segments, aligned host pages
     - 268.26 Gb/s, 22 cycles
     - 271.47 Gb/s, 11 cycles
   * - short cut segments, unaligned host pages
     - 266.55 Gb/s, 20 cycles
     - 271.47 Gb/s, 14 cycles (9 of 65,855 bytes)
   * - 1,448-byte workload, four rounds
     - 271.30 to 271.42 Gb/s, 13 cycles
     - 271.33 to 271.39 Gb/s, 13 cycles
   * - throughput_gbps, hit_latency_cycles
     - 266.55, 22
     - 269.68 (W bound of unaligned long segments), 14
