Run e1: the repaired RTL from a fresh clone, to sign-off
=========================================================

Run e1 is ``taskset -c 0-11 make signoff VARIANT=e1 NUM_CORES=12`` in a fresh clone of commit
91da8da with an empty build folder. The clone lay outside the working folder, so sign-off's lock
check did not apply (N/A). All stages took 2 hours 30 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - 3.6, 1.1, 15.0
     - 75,593 synthesized cells
   * - tree
     - 15.9
     - check passed: core_clk skew 19.2 ps (SS) and 24.5 ps (FF), insertion 259.9 to 279.1 ps,
       reg_clk mean +10.3 ps (SS) and -3.6 ps (FF) from core_clk's; 4,857 hold buffers
   * - global routing
     - 10.7
     - no overflow, setup +0.64 ps, hold +10.01 ps, 233 hold buffers
   * - trunk
     - 11.5
     - 177 trunk nets with 1,535 pins, 176 copied as FIXED, 1 left to the router
   * - detailed routing
     - 36.1
     - 0 violations after five iterations (26,929 after the first), peak 18.1 GB
   * - finish, extraction
     - 8.3, 5.8
     - sign-off extraction: setup +27.27 ps, hold +0.35 ps
   * - ECO round 1
     - 5.6, 20.3, 8.7
     - 1 LVT swap, 6 load buffers, 1 repair buffer, 21 hold buffers; 52 nets routed again, 0
       violations
   * - ECO round 2
     - 5.3, 1.7
     - setup +16.76 ps, hold +5.30 ps, nothing to mend, round 1's files taken

Own checks on the final database: the four-state test and the scan shift through all 8 chains
pass, the clock tree check passes at SS (core_clk skew 38.3 ps, insertion 236.3 to 274.6 ps) and
FF (38.7 ps), SLVT is 5.08% of the standard cells, and the manufacturability report fails on 159
clock trunk shapes below M5 away from any pin (all shorter than 0.5 um, on 51 of 177 trunk nets;
release 1.0 left 28,710). The hand-off views were written; the abstract keeps every reserved
track free.

Sign-off (runs/e1_eco2_signoff.txt): SIGNOFF FAIL, 24 checks passed. Setup +16.8 ps (func, SS),
hold +5.3 ps (FF), both modes at every corner; drc, lvs, routing, electrical, clocks, equiv and
mutants pass. Four fail:

- gatesim: the workload run on the final netlist reads 270.94 Gb/s against 271. Gate simulation
  reseeds the bench's stimulus, and the RTL gives the same miss at bench seeds 2 to 7 (270.68 to
  270.94 Gb/s); only the default seed reads 271.24. The cycles lost are the debt hold at two owed
  W beats, on 1,448-byte segments cut at unaligned host pages.
- power and ir: their activity run is the same workload on the final netlist, so neither ran.
- record: runs/signoff.csv holds release 1.0's figures, and no run with ``--record`` followed.

runs/v4_debt_level.patch (``git apply`` on the commit that adds this record) holds the TOE only
while three or more W beats are owed, and measures the workload in four rounds of fresh tasks,
taking the lowest. On the RTL as it stands the four rounds read 270.42 Gb/s (fails); with the
patch 271.36, 271.44 and 271.42 at seeds 1 to 3, every other run of the bench passes, the
workload's hit latency stays at 13 cycles, and the whole-block latency bench passes with seed 1.
The listed short cut segment case reads 39 cycles with it (36 without). The specification's
latency bound (10 cycles plus three added beats) does not cover a hold at three owed beats, so the
patch needs that argument made again before it goes into the RTL. Coverage and mutants were not
run with it.
