Trunk scratch route
===================

The fifth try at the clock trunk layers, and the first that routes the trunk apart from the rest on
the block itself. The manufacturability report allows a trunk net below M5 only inside its pins'
windows (the pin's box grown by the via stack's reach of 0.082 um). The walls of the fourth try
(run record Pin window walls) showed that most misses are not pin escapes but short M3 and M4
pieces anywhere below a trunk net's M5 wiring, and that obstructions, which act on every net, cost
the signal routing too much. This try keeps the obstructions away from the signal nets: the trunk
nets are routed alone on a scratch database with M2 to M4 blocked outside holes at their pins, and
their wires go into the block as FIXED wires, around which the flow's detailed routing step routes
everything else.

The scripts are in flow/trials/trunk_scratch (not part of the flow; no make target runs them):

- trunk_nets.tcl: the trunk nets (a clock net with a load that is neither a register nor a macro,
  a clock gate counting as such a load; the rule of the release flow's trunk guides).
- scratch.tcl: from a global-routed database, keeps the trunk nets, the cells on them, every cell
  within 1 um of a trunk pin, the macros and the supply wiring, and deletes the rest.
- route_scratch.tcl and holes.py: the obstructions on M2 to M4 outside the holes, and a detailed
  route of the scratch database with a bounded number of iterations.
- copy_wires.tcl: reads the routed scratch database into a second database in the same session,
  and copies each trunk net's wire into the block with every path FIXED, leaving out every net that
  the scratch route's last violation report names. Each copied net's shapes (wires, vias by name,
  area patches) are compared with the scratch wire's and its first path must read FIXED; a
  difference stops the run.
- pre_detail_route.tcl: the trial hook for the flow's detailed routing step: the release hook
  (trunk guides and pin guides), then copy_wires.tcl.

Every step ran on run c13's global-routed database (commit b59c4a2), with 12 threads. The full
routes ran ``make orfs-do-5_2_route`` with the trial hook in place of
flow/hooks/pre_detail_route.tcl, as the walls did.

Checks of the scripts
---------------------

- The copy was tried on run c13's own routed database as the source: all 5,600 trunk nets copied
  into its global-routed database, every net's shapes equal and FIXED (9 s). Two altered copies of
  the script, one moving every copied point by 1 nm in x and one widening every area patch by 2 nm,
  each stopped at the first net with "the shapes of clknet_3_7__leaf_core_clk differ after the
  copy".
- The obstructions of holes.py were compared with the holes by sampling 200,000 random points on
  the die and 15,000 points next to holes on each layer: every point lies in exactly one of a hole
  or an obstruction (0 misses). In the exclusive form no two holes of different nets lie closer
  than the layer's spacing, and every pin box lies inside its own hole (checked for every pair, on
  each layer). The dump of route_scratch.tcl gained the net's id after run t3;
  the scripts as committed write t3's 43,504 obstructions again, line for line.

A layer range alone does not serve
----------------------------------

The router takes one layer range for all nets, and a route of the trunk alone with
``set_routing_layers -signal M5-M7`` cannot reach the M1 pins: the scratch database stopped in the
first iteration with DRT-0255 (maze route cannot find a path) on clkbal_2914_net and others, after
67 s and with 47.4 GB resident. Without M2 to M4 the router found no path from the M1 pins up to
M5, so the trunk needs those layers at its pins, and the holes give them only there.

Scratch database
----------------

From run c13's global-routed database (93,601 cells, 88,753 nets): 5,600 trunk nets with 12,668
pins, 35,289 cells kept (28,211 of them neighbours within 1 um), 5,602 nets (with the two supply
nets); 10 s, 0.4 GB.

Scratch routes
--------------

.. list-table::
   :header-rows: 1

   * - form
     - obstructions (M2 / M3 / M4)
     - router violations after each iteration
     - time, peak memory
   * - plain spacing: holes grown by 0.018, 0.018 and 0.024 um beyond the windows
     - 44,568 (14,856 each)
     - 4,667 (12.5 min; 2,207 of them on M4); stopped in iteration 1
     - not read
   * - t3: holes grown by the clearances of holes.py (M2 0.031 by 0.018 um, M3 0.018 by 0.031,
       M4 0.072)
     - 43,504 (14,754 / 14,856 / 13,894)
     - 3,166 (13.8 min), 513 (17.0 min), 454 (4.3 min)
     - 35.4 min, 23.1 GB resident
   * - t4: as t3, but holes of different nets cut apart (``--exclusive``)
     - 93,115 (30,610 / 30,607 / 31,898)
     - 27,430 (14.7 min), 23,977 (20.4 min), 22,963 (14.6 min)
     - 50.0 min, 23.5 GB resident

The markers of t3's last report (454, after the third iteration): 280 a trunk wire against an
obstruction (263 of them on M4), 125 a trunk net against a supply wire, 19 two trunk nets, 29 naming
one net only and 1 against a pin; they name 191 trunk nets, which the copy
leaves out.

The manufacturability report's count on t3's scratch database itself (a copy of the report that
prints every miss; the clock trace finds no register there, since the leaf nets are gone):

.. code-block:: text

   clock layers: 110583 trunk shapes below M5, 91957 of them pin access within 0.082 um
   clock layers: misses on 4096 nets, by layer: M1 0, M2 3865, M3 5645, M4 9116
   clock layers: misses by length: under 0.5 um 17910, 0.5 to 2 um 713, over 2 um 3
   FAIL: 18626 clock trunk shapes below M5 away from any pin

Sorted against the pins' windows and holes:

.. list-table::
   :header-rows: 1

   * - where the miss lies on t3's scratch database
     - M2
     - M3
     - M4
   * - reaching into another trunk net's window (14,123; 9,739 of them under 0.2 um)
     - 3,138
     - 4,781
     - 6,204
   * - inside its own hole, beyond its window (4,349)
     - 724
     - 858
     - 2,767
   * - elsewhere (154)
     - 3
     - 6
     - 145

So the holes held the trunk below M5 to the pins' surroundings, but not to each net's own windows:
trunk pins stand close (12,029 of 12,669 M2 holes touch or near a hole of another net), the holes
joined into one region, and a net ran its short M2 to M4 pieces through its neighbours' holes. And
the router did not keep the assumed clearance from the obstructions: the pieces inside their own
hole run out to the hole's edge (on t3's routed database up to 72 nm beyond the window on M4,
median 29 nm, and up to 31 nm on M2 and M3).

Holes cut apart (t4)
--------------------

The second form cuts the holes of different nets apart, so that no wire can pass from one net's
hole into another's: where two holes would overlap or come closer than the layer's spacing, each
is cut back to its own side of the midline between the two pin boxes, half a spacing short of it.
12,029 of the 12,669 M2 holes (11,995 on M3, 12,473 on M4) were cut. The scratch route then kept
22,963 violations after three iterations (18,930 of the 27,430 after the first were on M4). The
last report's 22,382 markers are 20,464 with an obstruction (M4 16,071, M3 2,226, M2 2,167), 1,271
with a supply wire, 612 between trunk nets and 35 with a pin, and name 3,759 trunk nets: the cut
holes leave the via stacks' M4 pieces too little room, by the router's count; which geometry binds
was not traced.

The manufacturability report's count on t4's scratch database:

.. code-block:: text

   clock layers: 134843 trunk shapes below M5, 126940 of them pin access within 0.082 um
   clock layers: misses on 1450 nets, by layer: M1 0, M2 1182, M3 2278, M4 4443
   FAIL: 7903 clock trunk shapes below M5 away from any pin

The 1,841 nets that no marker names carry 177 of these misses; the copy rule of copy_wires.tcl
would copy only them and leave 3,759 nets to the flow's router, so t4 was not routed on the block.
A marker against an obstruction names no shape of the block, where the obstructions are gone;
only markers between nets, with a supply wire or with a pin would stay as violations of FIXED
wires. Under that rule 4,667 nets could be copied, carrying 5,199 misses, and
933 would go to the flow's router (in run t3 the 191 nets left out came out with 2,699 misses).
copy_wires.tcl has that rule (``KUDUS_SCRATCH_KEEP_OBSTRUCTED=1``): a copy of t4's
scratch wires into run c13's global-routed database with it copied 4,667 nets and left 933 out,
each copied net's shapes equal. Run t5 routed the block with that copy (below).

Routes of the block with the copied trunk
-----------------------------------------

Route t3 took run c13's global-routed database, the release hook (trunk guides moved on 266
nets) and the copy: 5,409 trunk nets copied as FIXED, 191 left out for the scratch route's
markers. Router violations after each iteration, against run c13 (same database, no copy):

.. list-table::
   :header-rows: 1

   * - iteration
     - c13
     - t3
   * - 0
     - 28,246 (20.8 min)
     - 28,928 (29.6 min)
   * - 1
     - 3,410 (27.4 min)
     - 2,370 (43.4 min)
   * - 2
     - 2,126 (15.1 min)
     - 1,482 (26.4 min)
   * - 3
     - 62 (8.0 min)
     - 52 (9.5 min)
   * - 4
     - 2 (1.1 min)
     - 3 (4.2 min)
   * - 5
     - 2 (0.0 min)
     - 3 (0.0 min)
   * - 6
     - 0 (2.3 min)
     - 0 (0.8 min)

The step took 1 hour 56 minutes (run c13: 1 hour 15 minutes of detailed routing), 38.5 GB
resident at its peak (router's own count 37.6 GB), with 619,442 um of wire (c13: 621,374 um). The
manufacturability report (``make check-manufacturability``) on t3's routed database:

.. code-block:: text

   reserved tracks: shapes on them: signal 0, clock 0, special 0, pins 0, macros 0
   clock layers: 5600 trunk nets (5600 routed), 1470 leaf nets
   clock layers: 110039 trunk shapes below M5, 90381 of them pin access within 0.082 um
   clock layers: misses on 4103 nets, by layer: M1 0, M2 4144, M3 6138, M4 9376
   clock layers: misses by class: root 3490, gate input 500, gate output 5363, mixed 0, other 10305
   clock layers: misses by length: under 0.5 um 18844, 0.5 to 2 um 807, over 2 um 7
   FAIL: 19658 clock trunk shapes below M5 away from any pin
   padding: 25055 padded cells in 928 rows, 0 neighbours closer than one site (0.054 um)

19,658 trunk shapes against 27,399 on run c13's routed database before its ECO (28% fewer) and
28,710 on run c13_eco2, with no router violation left. By net:

.. list-table::
   :header-rows: 1

   * - nets
     - misses
     - into another trunk net's window
     - inside its own hole, beyond the window
     - elsewhere
   * - 5,409 copied as FIXED (3,912 of them with misses)
     - 16,959
     - 13,061
     - 3,824
     - 74
   * - 191 left out, routed by the flow's step
     - 2,699
     - 900
     - 462
     - 1,337

The copied nets keep their scratch wires, so their misses are the scratch route's own, shape for
shape. This form misses the report: the holes bounded the trunk to the pins' surroundings, not to
each net's windows.

Route t5 took t4's scratch wires with the second copy rule (``KUDUS_SCRATCH_KEEP_OBSTRUCTED=1``):
4,667 trunk nets copied as FIXED, 933 left out. At 14 threads the router left 30,168 / 2,773 /
1,434 / 43 / 1 / 1 / 0 violations after its seven iterations (27.2, 38.0, 24.7, 8.6, 6.5, 0.0 and
1.3 min); the step took 1 hour 48 minutes, 39.4 GB resident at its peak, 620,406 um of wire. The
manufacturability report on its routed database:

.. code-block:: text

   reserved tracks: shapes on them: signal 0, clock 0, special 0, pins 0, macros 0
   clock layers: 129794 trunk shapes below M5, 115339 of them pin access within 0.082 um
   clock layers: misses on 1942 nets, by layer: M1 0, M2 2363, M3 4523, M4 7569
   clock layers: misses by class: root 2437, gate input 80, gate output 5744, mixed 0, other 6194
   clock layers: misses by length: under 0.5 um 13957, 0.5 to 2 um 483, over 2 um 15
   FAIL: 14455 clock trunk shapes below M5 away from any pin
   padding: 25055 padded cells in 928 rows, 0 neighbours closer than one site (0.054 um)

14,455 trunk shapes, the fewest of any routed database (run c13 routed: 27,399; t3: 19,658), with
no router violation. The 4,667 copied nets carry 5,199 of them (2,933 into another trunk net's
window, 2,117 inside their own hole beyond the window, 149 elsewhere); the 933 nets left to the
flow's router carry 9,256 (on 890 nets, about ten each). The report still fails.

What was not done
-----------------

- No form was finished, extracted, timed, mended by the ECO or signed off; the scripts are not part
  of the flow.
- The sorting of the misses used a copy of the report with the print limit lifted and the net's id
  added, and the pin dump of the walls' trial; both scripts are outside the repository.
- The strap clearance of the third try (run record Strap clearance and a scratch trunk pass) was
  not combined with the scratch route; pins under a strap pair find no M5 track in their hole and
  their nets are left out of the copy.
