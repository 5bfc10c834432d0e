Strap clearance and a scratch trunk pass
========================================

The third try at the clock trunk layers has two steps. Before global routing, every trunk cell
with a trunk pin under an M5 strap pair moves by the fewest sites that give the pin a free M5
track within the via stack's reach (0.082 um), and is legalized with every other cell locked.
Before detailed routing, the trunk nets are routed in one pass on a scratch database that holds
only them, their cells and the cells next to their pins, with M2 to M4 blocked outside holes at the
trunk pins, and the wires go back into the full database as FIXED. The second step differs from
the trunk-first trial (Trunk-first routing trial) in the scratch database, which keeps the router
from sweeping cells and nets that it does not route, and in taking every trunk net in one pass.

Both steps ran with scripts kept outside the repository. The first ran on the tree database of
run c10 (commit 338511f) without routing. The second ran only on the flow's example design gcd with
a deeper tree (6 trunk nets, 30 pins); it was not run on kudus_ddp, because a detailed route of
kudus_ddp was running and the machine holds one at a time.

Strap clearance on run c10's tree
---------------------------------

A VDD and VSS strap pair on M5 (centres 0.256 um apart, 0.12 um wide, 0.072 um spacing to a
track) shadows about 0.544 um, ten sites. The cell takes the nearest position within 40 sites and
two rows that clears every trunk pin and lands on free sites, keeping the padding.

.. list-table::
   :header-rows: 1

   * - c10 tree database
     - before
     - after
   * - trunk pins under a strap
     - 751
     - 100
   * - cells with such a pin (balance buffers, tree buffers, clock gates)
     - 583 (431, 139, 13)
     - 92 (29, 61, 2)
   * - setup WNS, TNS (placement parasitics, propagated clocks)
     - -62.49 ps, -370.87 ps
     - -62.43 ps, -372.41 ps
   * - hold WNS
     - -56.39 ps
     - -55.51 ps
   * - check_placement
     - not run
     - clean

The mean move is 10.9 sites and the largest 49 sites (2.646 um); 169 cells changed rows. The 92
cells left found no free clearing position in range and were put back on their shadowed sites by
the legalizer. They sit in full rows beside the large tree buffers, so clearing them needs some
neighbouring cells to move as well. The step took a few minutes and under 2 GB.

Trunk pass on gcd
-----------------

.. list-table::
   :header-rows: 1

   * - gcd, deeper tree
     - trunk shapes below M5 outside their own pin windows
     - of them in another trunk net's window
     - router violations after the full route
   * - clock range M5 to M7 only
     - 86
     - 3
     - 0
   * - trunk guides, as the release flow
     - 76
     - 3
     - 0
   * - trunk pass (64 iterations), then the full route
     - 18
     - 15
     - 0
   * - strap clearance, trunk pass (3 iterations), then the full route
     - 6
     - 4
     - 0

The six shapes left are M4 landings of 0.046 to 0.351 um. Four of them lie in the window of
another trunk net's pin, mostly the other pin of the same buffer, which one pass with every hole
open cannot prevent. The pass must stop after a few iterations, since the violations it leaves
against its own blockage cannot be repaired there (64 iterations took 26.8 minutes on gcd); they
vanish in the full route, where the blockage is gone.

Cost on kudus_ddp
-----------------

The scratch database of run c10's tree holds 18,632 of 98,682 instances and 5,584 of 93,834 nets,
with 46,485 blockage rectangles around 12,632 pin holes. On gcd an iteration's time followed the
die area rather than the net count (about 15 ms of CPU per 0.57 um routing cell), which puts one
three-iteration pass on kudus_ddp at 15 to 40 minutes at eight threads, on top of the full route.
Of the 5,582 trunk nets, 5,571 have a window that touches another trunk net's, so one pass would
leave shapes in neighbours' windows, and keeping them apart takes seven passes, as in the earlier
trial.

What was not done
-----------------

- The scratch pass was not run on kudus_ddp, so its time, memory and remaining count there are
  estimates from gcd.
- No full route of kudus_ddp was made with either step, so this try has not been judged on a
  routed database of the block.
- Router-made vias in the copied wires were not exercised on gcd.

The strap clearance is cheap and clears five of six shadowed cells without a timing change at
placement, and it should join the flow once a neighbour move clears the rest. The one-pass trunk
route would still leave shapes in neighbours' windows, so the manufacturability report stays open.
