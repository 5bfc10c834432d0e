Run c13: one make signoff from a fresh checkout
===============================================

Run c13 is the release run of kudus_ddp. It is one command in a fresh clone of commit b59c4a2,
with build/ a link to an empty cache folder and no stage database from an earlier run:

.. code-block:: text

   taskset -c 0-11 make signoff VARIANT=c13 NUM_CORES=12

The command built the block from synthesis to GDS stage by stage, ran two ECO rounds (variants
c13_eco and c13_eco2), the four-state test, the own checks on c13_eco2's final database, the
sign-off command in both modes, and the hand-off views. The clone lies beside the project folder,
so the sign-off command's lock check compared the locked limits.

The thread count is 12, not the 8 of the earlier runs, so that the run and its release check fit
in one session. Up to the ECO, every stage's result reads as in run c12, which ran the same flow at
8 threads: the global-route estimates (setup -10.28 ps, hold +10.01 ps, 1,359 hold buffers), the
router's violations after each of its seven iterations, and the extraction before the ECO (setup
-18.77 ps, hold -4.72 ps). The databases themselves were not compared.

Stage times
-----------

From build/flow/stage_times.txt and the stage runner's lines in the command's log (minutes):

.. list-table::
   :header-rows: 1

   * - stage
     - c12 (8 threads)
     - c13 (12 threads)
   * - synthesis, floorplan, placement, tree
     - 30
     - 21.8
   * - global routing with repair
     - 26.0
     - 18.6
   * - detailed routing
     - 150.9
     - 76.4
   * - finish and extraction
     - 10.0
     - 6.8
   * - ECO edit (first round)
     - 5.6
     - 6.1
   * - ECO route (first round)
     - 88.7
     - 38.3
   * - finish (first round)
     - 9.1
     - 4.3
   * - second round: extraction, edit, route, finish
     - 4.5, 5.3, 0.3, 8.6 (c12_eco2, its own command)
     - 2.3, 0.9, 0.2, 0.0
   * - all stages
     - 339
     - 175.7

The stages ended 2 hours 56 minutes after the start. The own checks, the sign-off run and the
hand-off followed in the same command (see below). Detailed routing peaked at 37.1 GB and the ECO
route at 37.8 GB (the router's own peak figures).

The detailed route's iterations, the same violation counts as run c12's:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations after it
     - 28,246
     - 3,410
     - 2,126
     - 62
     - 2
     - 2
     - 0
   * - minutes, c13
     - 20.8
     - 27.4
     - 15.1
     - 8.0
     - 1.1
     - 0.0
     - 2.3
   * - minutes, c12
     - 43.8
     - 52.3
     - 28.9
     - 16.3
     - 1.6
     - 0.0
     - 4.6

Run c12's first iteration ran beside a scan shift test.

First ECO round: c13_eco
------------------------

Run c12's first round left setup at -3.5 ps at sign-off, and a second round, run by its own
command, mended it by delaying the capture clock. In run c13 the capture clock swaps of
flow/eco/vt_swap.tcl run in the first round already, and closed setup there before any cell was
added (5_2_eco_edit.log):

.. code-block:: text

   ECO: before
   worst slack max -18.77
   worst slack min -4.72
   vt_swap: clkbal_4304 to LVT: worst setup -7.02 -> -3.84 ps, leaf hold 13.66 ps
   vt_swap: clkbal_4305 to LVT: worst setup -3.84 -> -1.00 ps, leaf hold 13.66 ps
   vt_swap: clkbal_4306 to LVT: worst setup -1.00 -> 1.81 ps, leaf hold 13.66 ps
   vt_swap: 3 cells to SLVT for setup, 11 cells to LVT for hold, 3 capture clock buffers to LVT
   ECO: after the threshold swaps
   worst slack max 1.81
   worst slack min -4.72
   ECO: misses after the swaps: hold; cells follow
   leaf_buffers: clknet_leaf_55_core_clk gets a buffer among its 2 registers
   load_slew: 59 pins over 288.0 ps
   load_slew: 5 buffers added
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO: 15 cells added or resized
   ECO: 27 nets to route again
   ECO: after placement
   worst slack max 3.21
   worst slack min 5.28

The ECO route cleared the 278 nets whose wire is cut on a window line on a pin of their own net
(the DRT-1231 cause found in run c12), routed them with the 27 changed nets from their guides, and
ended with no violation and no stop:

.. list-table:: ECO route of run c13 (5_2_eco_route_1.log)
   :header-rows: 1

   * - pass
     - violations after
     - minutes, c13
     - minutes, c12
   * - 0, every window, 307 nets without wires
     - 3,380
     - 16.3
     - 36.9
   * - 1
     - 490
     - 16.8
     - 39.6
   * - 2
     - 8
     - 3.8
     - 9.1
   * - 3
     - 0
     - 0.1
     - 0.3

Second ECO round: c13_eco2
--------------------------

The second round read sign-off's extraction of c13_eco's routed result and found nothing to mend:

.. code-block:: text

   ECO: before
   worst slack max 2.29
   worst slack min 4.03
   vt_swap: 0 cells to SLVT for setup, 0 cells to LVT for hold, 0 capture clock buffers to LVT
   ECO: no miss after the swaps; no cell added, nothing to route
   ECO: nothing changed
   stages: 18:35:12 c13_eco2 eco_finish: nothing changed, final files of c13_eco taken

So c13_eco2's final database is c13_eco's. The round took 3.4 minutes with its extraction; the two
trials of an unchanged round on c12_eco2 took 9.4 and 9.0 minutes at 8 threads, beside a sign-off
run.

By class
--------

.. list-table:: Violations by class, run c13
   :header-rows: 1

   * - class
     - global route (estimate)
     - detailed route, extracted
     - after the first ECO round
     - sign-off of c13_eco2
   * - setup (func, SS)
     - -10.28 ps
     - -18.77 ps, 1 endpoint
     - +2.29 ps (extracted)
     - +2.3 ps (func SS), shift +4,130 ps
   * - hold (FF)
     - +10.01 ps
     - -4.72 ps, 16 endpoints
     - +4.03 ps (extracted)
     - +4.0 ps (FF, both modes)
   * - load slew over the ECO's 288 ps bound
     - not read
     - 59 pins
     - mended by 5 buffers
     - 0 pins over the 320 ps limit, worst 279.1 ps
   * - router violations
     - overflow 0
     - 0
     - 0
     - sign-off drc passes
   * - clock trunk shapes below M5 (own check)
     - not read
     - not read
     - 28,710
     - 28,710, open

Own checks
----------

The command ran the four-state test and the own checks on c13_eco2's final database
(``make check-own``), each to the end whatever the others gave:

.. code-block:: text

   FOUR STATE PASS
   trace: 16499 scan flops, 16499 on chains, lengths 2062 to 2063
   scan_shift_tb: passed, 2127 shifts
   clock layers: 5601 trunk nets (5601 routed), 1470 leaf nets
   clock layers: 95405 trunk shapes below M5, 66695 of them pin access within 0.082 um
   clock layers: misses on 4957 nets, by layer: M1 0, M2 7437, M3 11167, M4 10106
   clock layers: misses by class: root 4477, gate input 830, gate output 7992, mixed 0, other 15411
   clock layers: misses by length: under 0.5 um 26296, 0.5 to 2 um 2363, over 2 um 51
   FAIL: 28710 clock trunk shapes below M5 away from any pin
   reserved tracks: shapes on them: signal 0, clock 0, special 0, pins 0, macros 0
   padding: 25055 padded cells in 928 rows, 0 neighbours closer than one site (0.054 um)
   clock_tree: core_clk slow: 16190 sinks, insertion 271.0 to 339.9 ps (limit 350), skew 69.0 ps (limit 80)
   clock_tree: reg_clk slow: 320 sinks, insertion 291.6 to 341.6 ps (limit 420), skew 50.0 ps (limit 80)
   clock_tree: core_clk fast: 16190 sinks, insertion 183.4 to 221.5 ps (limit 350), skew 38.1 ps (limit 80)
   clock_tree: reg_clk fast: 320 sinks, insertion 194.2 to 223.5 ps (limit 420), skew 29.3 ps (limit 80)
   cell_mix: SLVT share 12.23% of standard cells, limit 32%

Each of the eight chains compared 65 or 66 bits with no error. The manufacturability report fails
on the clock trunk layers as in run c12_eco2 (28,632 there); the two runs' first ECO rounds routed
different nets (307 and 317). The latest core_clk arrival at SS is 339.9 ps, 10.1 ps inside the
350 ps limit (c12_eco2: 336.9 ps), and the skew 69.0 ps (65.9 ps). c13's first round set three
capture clock buffers to LVT and added a leaf buffer; c12_eco2 had two such buffers on LVT. Which
of these moved the latest arrival was not traced.


Sign-off and release check
--------------------------

The sign-off run inside the command (``signoff run signoff/kudus_ddp.toml -D variant=c13_eco2 -j
12``, 21 minutes) gives SIGNOFF PASS: 29 checks passed, the lock check and the record among them,
and frozen, antenna, rebuilt, levels and faults not applicable. The record check compared with
runs/signoff.csv as committed at b59c4a2 (run c12_eco2's figures) and found all 18 figures within
2%. ``signoff run signoff/kudus_ddp.toml -D variant=c13_eco2 --release -j 8 --out
build/signoff/release`` on the same build, started when the stages ended and run beside the own
checks and the command's sign-off (22 minutes), gives the same verdict and figures. Summary lines
of both are in runs/c13_eco2_signoff.txt, and the worst setup and hold path of each mode in
runs/c13_eco2_worst_paths.txt.

.. list-table:: Sign-off figures, runs c12_eco2 and c13_eco2
   :header-rows: 1

   * - figure
     - c12_eco2
     - c13_eco2
   * - setup, func SS (u_task.write_data_q[27])
     - +2.54 ps
     - +2.29 ps
   * - hold at FF, both modes
     - +3.92 ps
     - +4.03 ps (u_task.u_bank2.u_sram.u_macro/wd_in[38])
   * - hold at TT, at SS
     - +8.5 ps, +5.5 ps
     - +8.41 ps, +5.30 ps
   * - static drop, VDD and VSS
     - 1.57%, 1.90%
     - 1.57%, 1.90%
   * - power, workload run
     - 87.37 mW
     - 87.37 mW
   * - clock slew at TT
     - 47.1 ps
     - 47.4 ps
   * - standard cells, SLVT share
     - 87,237, 12.23%
     - 87,236, 12.23%
   * - wire length
     - 621,237 um
     - 621,243 um

After the release check, ``signoff run signoff/kudus_ddp.toml -D variant=c13_eco2 --record --only
slack,routing`` (out build/signoff/record) renewed the setup, hold, period and wire length figures
of runs/signoff.csv from c13_eco2. Its other figures stay those written from run c12_eco2, which
c13_eco2's sign-off repeats to within 0.01% (power 87.3679 against 87.3687 mW; the rest equal).

The hand-off views followed in the same command (``make handoff``); the abstract passed the
reserved-track check. ``make handoff-compare VARIANT=c13_eco2`` ran afterwards by itself.

Whole command: started 15:39:34 and ended 19:08:19, 3 hours 29 minutes, of which 2 hours 56 minutes
of stages and 33 minutes of the four-state test, own checks, sign-off and hand-off. It ended with
make's error status, from the manufacturability report alone.
