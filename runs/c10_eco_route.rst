ECO route of run c10 by steps
=============================

Run c10's ECO edit added or resized 183 cells and cleared the wires of 365 nets. The plain
``detailed_route`` on that database was stopped after 41 minutes: on a database that
already has wires the router turns its first three full passes into incremental ones, and each of
them still visits every routing window of the die (about 2,900 windows of 7 by 7 gcells).

flow/eco/eco_route.tcl now drives the router through its step interface (``detailed_route
-single_step_dr``, then ``drt::step_dr`` per pass and ``drt::step_end``). One incremental pass
routes the nets without wires, and repair passes follow with the costs of the router's own schedule
from its fourth pass on, until no violation is left. The script was run by hand on c10's ECO
database (6 threads, with a global-routing stage and two probes of about 4 threads beside it).

.. list-table::
   :header-rows: 1

   * - pass
     - mode
     - time
     - violations after it
   * - pin access and set-up
     -
     - 2.2 min
     -
   * - 0
     - incremental, every window
     - 40.9 min
     - 2,137
   * - 1
     - repair
     - 41.2 min
     - 99
   * - 2
     - repair (the router chose its guide-tile flow)
     - 16.2 min
     - 2
   * - 3
     - repair
     - 0.1 min
     - 2
   * - 4
     - repair (stubborn tiles)
     - 1.2 min
     - 0

The route ended with no violation after about 102 minutes, at 37.4 GB peak. The 2,137 violations
after the first pass lie all over the die, because the ECO's hold buffers do, so the first repair
pass visits nearly every window too. The step interface saves the two extra full passes of the
plain command, but an ECO that adds cells still costs more than an hour and a half. That is why
the ECO now tries threshold swaps first (flow/eco/vt_swap.tcl): an LVT and an SLVT cell of the
same function and size share footprint and pins, so a swap needs no routing, and cells are added
only for a miss that remains.

Sign-off
--------

The database was finished (fill, GDS) as c10_eco and given to the sign-off command from the
clone's folder (runs/c10_eco_signoff.txt). Every check passes except the record: 27 pass, and the
cell area is 14,214 um2 against the 13,879 um2 of run c9_eco2 in runs/signoff.csv. Slack is
+4.6 ps for setup (func SS, toe_tdata[10] into u_ingress) and +0.96 ps for hold (func FF,
toe_tdata[31] into u_ingress), positive at every corner in both modes. The lock check reads N/A
from a clone outside the project folder.

The database is not a release candidate. Its tree carries run c10's useful skew, which is not
bounded by the tree's limits (insertion 364.0 ps and skew 91.0 ps at SS before the ECO, and the
ECO did not touch the tree but for one leaf buffer), and its ECO route was started by hand, not
by ``make signoff``. The own checks were not run on it.
