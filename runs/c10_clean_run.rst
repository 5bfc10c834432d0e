Clean run c10
=============

Run c10 is ``make signoff VARIANT=c10 NUM_CORES=8`` in a fresh clone with an empty build folder.
The clone started at commit 338511f and was brought to commit 92d217d before the ECO stage. The
commits in between change the ECO scripts (each corner reads its own SPEF, and hold misses that a
pin buffer cannot take get buffers further up the fastest path) and make ``check-own`` run every
check, so the stages up to the finish ran on the inputs of 338511f. A fresh clone of 92d217d would
run them again, since the Makefile is among every stage's inputs, but with the same scripts.

An earlier try of the same flow, on another machine, was stopped in detailed routing. Up to global
routing it gave the same figures as this run.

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
     - 41 min, stopped
     - 2,137 violations after the first iteration (about 35 min); stopped early in the second, so
       that the sign-off command could run on the routed database before the ECO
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
about 35 minutes at 36.8 GB and left 2,137 violations.

Sign-off before the ECO
-----------------------

Once the ECO's route was stopped, the sign-off command and the own checks ran on c10's routed
database before the ECO (``signoff run signoff/kudus_ddp.toml -D variant=c10 -j 8`` with its own
output folder, and make check-scan, check-clock-tree, check-cell-mix and four-state with
SIGNOFF_DB on that database). That database is not the release candidate, since it lacks the
ECO's hold buffers, but it is the clean run's layout and it measures the new supply grid.

.. code-block:: text

   SIGNOFF FAIL kudus_ddp (not signed off): 26 passed; failed: slack, record; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults
   slack hold/func/FF | -0.003648 ns, u_place.u_beat_fifo.g_entry[0].value[3]/QN to
   u_crc.sum_first_q/SI; 10 of 34276 endpoints miss
   slack hold/shift/FF | -0.010371 ns, csr_wdata[28] to u_csr.list_base_high[28]/D; 33 of 51018
   endpoints miss
   record cell_area_um2 | 14195, recorded as 13879 (within 278)

Every other check passes, among them routing, drc, lvs, ir, electrical, clocks and equivalence.
The lock check reads N/A in the clone's folder, which has no locked copy beside it. The record
fails on the cell area of run c9_eco2's figures, 2.3% below this run's. runs/c10_signoff.txt holds
the line of each check and runs/c10_worst_paths.txt the worst setup and hold paths. Power at the
workload is 87.73 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - c10 before the ECO
     - run c9_eco2
   * - worst setup, func SS
     - +8.9 ps (u_task.job_task[8] to u_task.write_data_q[27])
     - +8.2 ps
   * - worst hold, func FF
     - -3.6 ps (u_place.u_beat_fifo.g_entry[0].value[3] to u_crc.sum_first_q, a scan input)
     - +3.1 ps
   * - worst hold, shift TT and FF
     - -3.9 ps and -10.4 ps (csr_wdata[28] to u_csr.list_base_high[28])
     - met
   * - static IR drop, VDD and VSS
     - 1.57% (11.0 mV) and 1.90% (13.3 mV), 120 feed points per rail
     - 1.93% and 2.97%, 90 and 56 feed points
   * - core_clk insertion and skew at SS (tests/signoff/clock_tree.tcl)
     - 273.1 to 364.0 ps, skew 91.0 ps (limits 350 ps and 80 ps), failed
     - 247.4 to 301.9 ps, skew 54.5 ps
   * - core_clk insertion and skew at FF
     - 183.8 to 235.7 ps, skew 51.8 ps
     - skew 27.3 ps
   * - reg_clk insertion and skew at SS
     - 302.0 to 323.9 ps, skew 21.9 ps
     - 263.4 to 294.9 ps, skew 31.5 ps
   * - SLVT share (tests/signoff/cell_mix.tcl)
     - 11.42%
     - 9.27%
   * - scan shift, 8 chains (tests/signoff/scan_shift.sh)
     - passed, 2,062 or 2,063 flops a chain
     - passed
   * - four-state reset test
     - passed
     - passed

The hold misses are the ones that the ECO's edit had already mended on the same extraction
(hold +5.03 ps after it), the csr inputs in shift mode and scan inputs a few ps short.

The clock tree check fails at SS. The latest sink is u_task.write_data_q[121]/CLK, behind the
write data clock gate, whose leaves the routing hook delayed by up to four BUFx2 stages for setup
(flow/repair/setup_skew.tcl), and the earliest is an ingress skid register. The hook bounds each
delay by the slack of the paths that the leaf's registers launch, but not by the tree's own
insertion and skew limits, so useful skew moved the tree outside them. The sign-off clocks check,
which judges the clock slew and the port registers' arrivals, passes. The skew hook must take the
limits as bounds (latest arrival at most 350 ps at SS, spread at most 80 ps) and leave the rest
of the write data paths to the repair.

Clock trunk layers
------------------

On the final database of c10 before the ECO, the manufacturability report counts 28,578 trunk
shapes below M5 away from any pin (M2 6,774, M3 10,800, M4 11,004; 26,360 of them under 0.5 um),
on 5,012 of 5,616 trunk nets. Run c9_eco2 had 20,720 on 4,041 trunk nets. The tree of this flow has
more trunk nets, because the leaf splits, skew buffers and balance buffers add levels between the
root and the registers. Reserved tracks and padding are clean.

Hand-off views before the ECO
-----------------------------

``make handoff VARIANT=c10`` with sign-off's SPEF of the run above wrote every view in 7 minutes,
and tests/signoff/abstract_tracks.py passes on its abstract (every reserved M6 and M7 track
free). The pin order lists 1,195 ports (north 433, east 389, south 21, west 352).
``make handoff-compare`` then compared the Liberty views with the block's STA on the same SPEF:

.. code-block:: text

   port               check                  view       sta  view-sta      bare view-bare
   toe_tdata[0]       setup                -188.2    -150.1     -38.1    -196.3       8.1
   dma_awvalid        clk-to-out late       646.6     752.7    -106.0     716.8     -70.2
   sgl_fill_valid     setup                  57.1     101.5     -44.4      42.7      14.4

Against the STA without derates and uncertainty (bare), the slow view differs by up to 17.6 ps
in setup and 18.3 ps in hold on the inputs, where run c9_eco2's views matched to 0.0 ps. The cause
was not traced. One candidate, not checked, is the useful skew on capture leaves, which is new in
this tree. These views come from the database before the ECO and are not a release.
