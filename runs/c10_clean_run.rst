Clean run c10
=============

Run c10 is ``make signoff VARIANT=c10 NUM_CORES=8`` in a fresh clone with an empty build folder.
The clone started at commit 338511f and was brought to commit 92d217d before the ECO stage. The
commits in between change the ECO scripts (each corner reads its own SPEF, and hold misses that a
pin buffer cannot take get buffers further up the fastest path) and make ``check-own`` run every
check, so the stages up to the finish ran on the inputs of 338511f. A fresh clone of 92d217d would
run them again, since the Makefile is among every stage's inputs, but with the same scripts.

An earlier try of the same flow, on another machine, stopped in detailed routing when its session
ended. Up to global routing it gave the same figures as this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.4 min
     - 71,044 cells, 19,912 um2 (71,498 cells before the fence, whose own share is 34 cells)
   * - floorplan
     - 1.0 min
     - 181.44 x 254.88 um, grid with M9 on a 10 um pitch, 120 feed points per rail
   * - placement
     - 10.3 min
     - setup -108.5 ps at SS and hold -11.1 ps at FF, ideal clocks; the worst path through the
       fence's registers has +141.0 ps (held_barrier to the burst hand-off)
   * - clock tree
     - 11.4 min
     - balance target 365.2 ps at SS and 247.0 ps at FF, 4,994 balance buffers; 2,004 hold buffers
   * - global routing
     - 63.5 min
     - no overflow; 3 slow leaves split, 128 slew buffers, 33 skew buffers on 19 capture leaves;
       4,943 repair hold buffers (the 5% bound) and 658 at the pin; setup -0.49 ps and hold
       -7.15 ps with global-route parasitics, both corners in one session
   * - detailed routing
     - 137.9 min
     - 0 violations after 8 iterations, peak 36.5 GB
   * - finish
     - 7.8 min
     - fill, GDS
   * - extraction
     - 4.2 min
     - sign-off's SPEF per corner
   * - ECO edit
     - 3.1 min
     - 183 cells added or resized, 365 nets to route again
   * - ECO route
     - over 60 min, not finished
     - 2,137 violations after the first iteration (about 35 min); stopped in a later iteration
       when the session ended
   * - ECO finish
     - not run
     -

Detailed routing
----------------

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
     - 7
   * - violations after it
     - 28,146
     - 3,117
     - 2,002
     - 54
     - 10
     - 5
     - 5
     - 0
   * - time (min)
     - 30.8
     - 45.5
     - 31.2
     - 16.9
     - 1.4
     - 0.6
     - 0.4
     - 8.2

Run c9 needed 99 minutes for the whole route. Iterations 1 and 2 took most of the extra time here.
The cause was not traced.

ECO
---

The ECO times the routed database on sign-off's extraction, both corners in one session. It read
setup +8.91 ps and hold -28.53 ps before any change. The hold figure includes the csr inputs'
minimum delay lowered by 35 ps, which the ECO applies so that the func view covers the shift
mode's earlier launch. It added one far-leaf buffer, two load buffers and 180 hold buffers
(208 endpoints below the 5 ps margin), and after legalization read setup +8.91 ps and hold
+5.03 ps. Neither the pin buffers nor the new upstream buffers were needed this time.

The first 50 or so hold buffers went to u_csr registers, whose misses come only from the lowered csr
input delay, which the routing hook does not apply. The rest topped up scan inputs (SI) that were
between 1 and 5 ps, since the routing hook's hold repair had stopped at its 5% buffer bound
(RSZ-0060 after 4,943 buffers). Both could be mended before detailed routing, which would leave
the ECO little or nothing to route.

The ECO's route of its 365 nets swept the whole die like a full route: its first iteration took
about 35 minutes at 36.8 GB and left 2,137 violations around the new cells.

Sign-off
--------

The sign-off command, the four-state test, the own checks other than the manufacturability
report and the hand-off did not run on c10, because the ECO's route had not finished when the
session ended. The manufacturability report below ran on c10's routed database before the ECO.

Clock trunk layers
------------------

On the final database of c10 before the ECO, the manufacturability report counts 28,578 trunk
shapes below M5 away from any pin (M2 6,774, M3 10,800, M4 11,004; 26,360 of them under 0.5 um),
on 5,012 of 5,616 trunk nets. Run c9_eco2 had 20,720 on 4,041 trunk nets. The tree of this flow has
more trunk nets, because the leaf splits, skew buffers and balance buffers add levels between the
root and the registers. Reserved tracks and padding are clean.
