Clean run c11
=============

Run c11 is ``make signoff VARIANT=c11 NUM_CORES=8`` in a fresh clone with an empty build folder.
Synthesis to the clock tree ran on the inputs of commit fef12fe, which for those stages are the
same as run c10's, and gave the same figures (balance target 365.2 ps at SS). Global routing ran
four times as the routing hook was mended, and the last try ran on commit 10d112d, whose flow
inputs are those of every later commit so far. The stage runner reused synthesis to the tree each
time, since their inputs did not change.

What changed against run c10
----------------------------

- Useful skew stays inside the tree's limits (flow/repair/setup_skew.tcl). A capture leaf is
  delayed, and a launching leaf loses balance stages, only as far as insertion (350 ps at SS) and
  skew (80 ps) allow. Global-route parasitics read the tree late: on run c10 the same tree read
  13.6 to 48.6 ps above sign-off's extraction over 16,188 core_clk pins (at least 26.5 ps on the
  pins above 350 ps, 34.8 and 35.7 ps at the earliest and latest pins). Skew is therefore judged
  on the estimate as it stands, and insertion against 350 ps plus 25 ps.
- The register ports' lowered minimum input delay (shift mode at FF) is applied in the routing
  hook, not only in the ECO.
- The pin hold repair reads up to 5,000 paths (500 before), and the resizer's hold repair is
  bounded at 4% of the instances.
- The ECO tries threshold swaps first and adds cells only for a miss that remains
  (runs/c10_eco_route.rst).

Global routing tries
--------------------

.. list-table::
   :header-rows: 1

   * - try
     - stopped by
     - fix
   * - 1
     - ``can't read "::skew_limits"`` after 7 min: the stage sources its hook inside a procedure,
       and the skew limits were local to it
     - the limits are global variables (aee08c9)
   * - 2
     - EST-0104 (inconsistent parasitics state) in the repair after the skew step: balance stages
       had been removed by a straight database edit
     - the resizer's ``remove_buffers`` takes them out (0eb8eea)
   * - 3
     - stopped by hand after 45 min: the hold repair, bounded at 8%, kept adding buffers with no
       gain (total hold slack -569 ps at 3,685 buffers, -565 ps at 4,260)
     - bound 4% (10d112d)
   * - 4
     - ran to the end
     -

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.5 min
     - as run c10
   * - floorplan
     - 0.9 min
     - as run c10
   * - placement
     - 11.1 min
     - as run c10
   * - clock tree
     - 11.9 min
     - as run c10: balance target 365.2 ps at SS and 247.0 ps at FF
   * - global routing
     - 102.8 min
     - no overflow; 22 skew buffers on 19 capture leaves and 12 balance buffers taken from 10
       launch leaves; the tree reads 307.0 to 370.4 ps at SS on the estimate after the capture
       step; setup repair from -49.1 ps to -5.73 ps; 3,954 repair hold buffers (the 4% bound)
       and 4,130 at the pin on 3,913 endpoints, 17 left for lack of setup slack; 100,529 cells;
       setup -6.03 ps and hold +1.04 ps with global-route parasitics
   * - detailed routing
     - 172.7 min
     - 0 violations after 7 iterations (28,316, 3,060, 1,917, 41, 7, 7, 0; the first three took
       42.1, 54.9 and 35.8 min, the last, on stubborn tiles, 15.1 min), peak 36.9 GB

The global-routing stage took 102.8 minutes, against 63.5 in run c10, mostly in the pin hold repair
(3,913 endpoints against 505) and in the resizer's hold repair, which shared the machine with a
sign-off run and CI for part of the time.

Before and after, run c10 to run c11, global routing
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - c10
     - c11
   * - skew buffers
     - 33 on 19 leaves, up to 4 stages a leaf
     - 22 on 19 leaves, at most 2; 12 balance buffers removed
   * - setup before the resizer's repair
     - -40.1 ps
     - -49.1 ps
   * - setup at the end of the stage
     - -0.49 ps
     - -6.03 ps
   * - hold at the end of the stage
     - -7.15 ps
     - +1.04 ps
   * - hold buffers
     - 4,943 repair, 658 at the pin
     - 3,954 repair, 4,130 at the pin
   * - stage time
     - 63.5 min
     - 102.8 min

Detailed routing took 172.7 minutes against run c10's 137.9, on 100,529 cells, with most of the
time in its first three passes, which visit every window; the cause of the longer
passes was not traced. The finish stage followed in 8.1 minutes (fill, GDS), and sign-off's
extraction in 4.5 minutes; the run was stopped as the ECO edit began. Not run: the ECO, the own
checks, the sign-off command and the hand-off views on run c11. The stage runner keeps the stamps,
so ``make signoff VARIANT=c11`` in the same clone goes on from the first stage whose inputs changed.

ECO
---

The run later went on from its stamps. The ECO edit took 9.2 minutes:

.. code-block:: text

   ECO: before
   worst slack max -7.84
   worst slack min -6.84
   vt_swap: 6 cells to SLVT for setup, 39 cells to LVT for hold
   ECO: after the threshold swaps
   worst slack max 0.09
   worst slack min -6.84
   ECO: misses after the swaps: hold; cells follow
   [INFO RSZ-0046] Found 74 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   ECO: 71 cells added or resized
   ECO: 140 nets to route again
   worst slack max 0.09
   worst slack min 5.04

The worst setup path on the extraction was u_task.job_task[8] to u_task.write_data_q[27] (-6.23 ps
on the global-route estimate, -7.84 ps extracted). The hold miss that the swaps left was
u_clock.reg_reset_q/D at -6.84 ps; the repair's log also names SI and D pins and a macro address
pin among the endpoints short of the 5 ps margin. One far clock leaf
(clknet_leaf_55_core_clk, two registers) got a leaf buffer.

The ECO route's first try stopped after 23 minutes with DRT-1231 on
u_place.u_beat_fifo.g_entry[4].value[125]/D. The stage runner cleared that cell's five nets, and
the second try (145 nets) ended its incremental pass after 35.8 minutes with 2,045 violations and
was then stopped by hand, in its first repair pass, to give the machine to run c12. A later restart
was stopped the same way after 31 minutes. The stamps of run c11 end with the ECO edit. Not run:
the ECO route to the end, the ECO's finish, the own checks, sign-off and the hand-off views.

Clock tree on the extraction
----------------------------

``make check-clock-tree VARIANT=c11 SIGNOFF_DB=.../c11/6_final.odb`` with ``KUDUS_SPEF`` set to
sign-off's extraction of run c11's routed database (the slow and fast SPEF are the same file
content, since the kit's extraction rules have one corner) passes at both corners. The useful skew
bounded by the tree's limits stays inside them on the extracted layout:

.. code-block:: text

   clock_tree: core_clk slow: 16190 sinks, insertion 265.0 to 330.3 ps (limit 350), skew 65.2 ps (limit 80)
   clock_tree: reg_clk slow: 320 sinks, insertion 290.5 to 324.4 ps (limit 420), skew 33.9 ps (limit 80)
   clock_tree: core_clk and reg_clk slow: 23096 register pairs, skew at most 38.7 ps
   clock_tree: core_clk fast: 16190 sinks, insertion 179.7 to 222.6 ps (limit 350), skew 42.9 ps (limit 80)
   clock_tree: reg_clk fast: 320 sinks, insertion 199.2 to 215.7 ps (limit 420), skew 16.5 ps (limit 80)
   clock_tree: core_clk and reg_clk fast: 23453 register pairs, skew at most 25.1 ps

This is the database before the ECO, whose edit added one leaf buffer (clknet_leaf_55_core_clk).

The manufacturability report on the same database fails as on run c10: no routed shape on a
reserved track and the padding intact on 25,055 cells, but 28,611 clock trunk shapes below M5
outside the via stacks' reach on 4,999 of 5,593 trunk nets (M2 6,590, M3 10,747, M4 11,274;
26,419 of them shorter than 0.5 um). Run c10 had 28,578.
