Run d3: the release 1.1 flow from a fresh clone, to sign-off
============================================================

Run d3 is ``taskset -c 0-11 make signoff VARIANT=d3 NUM_CORES=12`` in a fresh clone of main
(/work/d3, build folder empty at the start), with the RTL of the task bank select change. It is a
development run of the release 1.1 flow, not the release run: it did not start at the start of a
session, and its commit moved once on the way (below).

First attempt: commit dbbf788, stopped by the tree stage's check
----------------------------------------------------------------

Synthesis, floorplan and placement took 2.6, 1.0 and 8.7 minutes. The tree stage built the tree
of runs d1 and d2, and its check stopped the flow (``stages: d3 check-tree-targets failed``):

.. list-table::
   :header-rows: 1

   * - figure (clock tree check, placement parasitics)
     - SS
     - FF
     - target
   * - core_clk skew
     - 46.1 ps
     - 42.4 ps
     - 40 ps
   * - reg_clk mean against core_clk mean
     - -23.3 ps
     - -12.3 ps
     - 20 ps
   * - pairs of the two clocks
     - 57.2 ps
     - 46.8 ps
     - 40 ps
   * - core_clk insertion
     - 295.2 ps
     - not a target
     - 325 ps

The RTL change moved the placement, and the tree of d2, tuned on run c14's placement, missed on
this one. Read from a probe of every leaf driver and trunk buffer (4_cts.odb at SS):

- The upper trunk was balanced to 0.5 ps at its first four levels and 4 ps at the fifth; the
  spread came from the lowest branch level (269.1 to 281.5 ps at the inputs) and from the cluster
  nets (inputs 289.2 to 312.3 ps). The latest clusters sat near the task bank macros, with nets of
  87 to 111 um half-perimeter and 15 ps between their own first and last load.
- The latest registers were behind clock gates of u_task.u_bank2 and u_bank3 on those clusters,
  still SLVT; the earliest behind lightly loaded gates already in LVT, so the ladders of d2
  (SLVT or LVT only) had no room left at either end.
- The reg_clk registers lie in two regions about 130 um apart, and their leaf buffers were nearly
  all LVT and still early.

Trials on both placements
-------------------------

Each trial ran the tree stage of the flow with KUDUS_STOP_AFTER_TREE=1 on d3's placement (e) and
on run c14's (f), two threads each (flow/trials/clock_tree/run_trial.sh), and the stop check after
it. Figures are the check's, SS / FF.

.. list-table::
   :header-rows: 1

   * - trial
     - change against d2's settings
     - core_clk skew
     - reg_clk mean against core_clk
     - pairs
     - check
   * - e1, f1
     - clusters wider than 40 um cut under their branch buffer; ladders with weaker LVT cells
       (BUFx12f, BUFx10 and BUFx8 for clusters, BUFx10 for leaf buffers, ICGx3 and ICGx2 for gates)
     - e1 23.8 / 26.3 ps, f1 20.8 / 21.7 ps
     - e1 -23.0 / -12.1 ps, f1 -15.3 / -4.4 ps
     - e1 34.1 / 29.0 ps, f1 29.2 / 21.9 ps
     - e1 fails (offset), f1 passes
   * - e2, f2
     - the ladders only
     - e2 32.9 / 36.4 ps, f2 32.0 / 35.0 ps
     - e2 -25.1 / -13.0 ps, f2 -12.1 / -3.1 ps
     - e2 42.6 / 39.1 ps, f2 32.2 / 30.2 ps
     - e2 fails, f2 passes
   * - e3, f3
     - e1 with the divider gate one level down and a register trunk of depth 3
     - e3 23.5 / 28.0 ps, f3 28.3 / 22.3 ps
     - e3 -4.6 / +4.6 ps, f3 -0.2 / +15.1 ps
     - e3 31.1 / 34.6 ps, f3 31.6 / 40.3 ps
     - e3 passes, f3 fails (pairs at FF)
   * - e5, f5
     - e1 with the divider gate's cell chosen from ICGx5 SLVT down to ICGx2 LVT for reg_clk's mean
       (the flow of commit ae5b9d0)
     - e5 23.8 / 26.3 ps, f5 20.8 / 21.7 ps
     - e5 -0.9 / -7.1 ps (ICGx3 LVT), f5 +2.9 / +1.3 ps (ICGx5 LVT)
     - e5 34.4 / 24.0 ps, f5 22.0 / 16.2 ps
     - both pass

The span cut removes the long cluster nets and, with them, most of the skew; the wider ladders
give the sizing room at both ends. reg_clk's offset depends on where its registers are placed, so
no fixed trunk level serves both placements (e1 against f3); the divider gate's cell, chosen on
the built tree, does. Trial e4 and f4 had the divider step without estimating the parasitics again
after each swap: a swap drops the parasitics of the cell's nets, the timer then saw no wire on the
divider gate's output, and the step read reg_clk 100 ps early for every other cell and kept ICGx5
SLVT. The step now estimates them after each swap.

Second attempt: commit ae5b9d0
------------------------------

Started again in the same clone after ``git pull`` at 22:15. The stage runner reruns every stage,
since flow/config.mk is an input of each.
At 12 threads the stages took 2.1 minutes (synthesis), 0.8 (floorplan), 9.6 (placement), 7.9 (tree)
and 5.0 (global routing), and the trunk stage 4.7.

- Tree stage check: core_clk skew 23.8 ps at SS and 26.3 ps at FF, insertion 280.8 ps at SS,
  reg_clk's mean 0.9 ps (SS) and 7.1 ps (FF) before core_clk's with the divider gate on ICGx3 LVT,
  pairs between the clocks 34.4 and 26.6 ps. It passed, and the tree repair added 1,722 hold
  buffers.
- Global routing: no overflow, setup +0.06 ps (u_event.u_queue.count[4]), hold +10.01 ps at FF,
  210 hold buffers.
- Trunk stage: 175 trunk nets, 161 copied into the block and 14 left to the flow's router. Of the
  scratch route's markers, 15 are not against an obstruction, and 13 of those are M5 spacing
  markers against the straps at trunk pins that have only one free M5 track beside a strap pair.

Detailed routing started at 22:45 and was stopped with the rest of the run when the session
ended, so run d3 has no routed database, extraction, ECO or sign-off result. The strap clearance
now asks for every M5 track of a trunk pin window to be free, which on run d1's tree database
moved 283 blocked trunk cells clear in five rounds with a legal placement. No run has yet been
made with it.
