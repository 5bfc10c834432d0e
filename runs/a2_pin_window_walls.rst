Pin window walls
================

The fourth try at the clock trunk layers. The manufacturability report allows a trunk net below M5
only inside its pins' windows, each the pin's box grown by the via stack's reach of 0.082 um, and
run c13_eco2 left 28,710 trunk shapes outside them, most of them shorter than 0.5 um, read so far
as pin escapes inside the pin's global-routing cell, where the guides carry M1 to M4 for the via
stack and the detailed router takes guides only as a cost (run record Clock trunk layers on run
c9_eco2). This
try makes the bound hard: before detailed routing, every trunk pin window gets routing obstructions
(walls) just outside it, one layer spacing away, so that the detailed router cannot leave the
window below M5 at all.

The scripts are in flow/trials/trunk_walls (not part of the flow). Each run took run c13's
global-routed database (commit b59c4a2) and ran the flow's detailed routing step
(``make orfs-do-5_2_route``, 12 threads, cores 0 to 11) with a trial hook in place of
flow/hooks/pre_detail_route.tcl (pre_detail_route.tcl for a2, pre_detail_route_grt.tcl for a2b,
pre_detail_route_rows.tcl for a2c). The release hook's trunk guides and pin guides ran in every
form. a2c ran with a second script pair that was later folded into walls.tcl and walls.py as the
``--rows`` form; the folded scripts give the same wall rectangles as each of the three runs wrote
(compared on their dumps, and for a2c also on a fresh dump of run c13's global-routed database).

Forms
-----

- a2, walls.tcl: on M2 and M4 (horizontal) a wall at the window's left and right edges, on M3
  (vertical) at its top and bottom edges, each 0.036 um thick (0.048 um on M4) and spanning the
  window plus spacing and thickness. Walls never enter another trunk window (grown by the layer
  spacing), and on M2 they leave a gap at every other net's pin (its box grown by 0.045 um in x and
  0.018 um in y) for pin access. A window with no M5 track inside it clear of the strap pairs gets
  no walls. On run c13's global-routed database: 12,668 trunk pin windows, 12,446 walled, 222 under
  a strap pair; 69,458 obstructions (M2 18,428, M3 19,616, M4 31,414). The global route was not run
  again, so its guides crossed the walls.
- a2b: the walls of a2, then ``global_route -congestion_iterations 30 -verbose`` again so that the
  guides see them, then the release hook. The global route had no overflow (wire length 804,579 um;
  M2 to M4 resources 3 to 7% below run c13's first global route).
- a2c, the ``--rows`` form: the walls keep to the trunk cell's own row. The M3 walls lie on the
  row's edges (0.026 um high, centred on the edge, or just outside the window where the window ends
  inside the row), and the M2 and M4 walls cover only the row's inner tracks (0.030 um from each
  edge). Then the global route again, as in a2b, and the router's iterations bounded
  (``DETAILED_ROUTE_END_ITERATION=5``, which ran iterations 0 to 5) to bound the run time. 42,170
  obstructions (M2 8,313, M3 23,872, M4 9,985).

Router violations after each iteration
--------------------------------------

.. list-table::
   :header-rows: 1

   * - iteration
     - c13 (no walls)
     - a2
     - a2b
     - a2c
   * - 0
     - 28,246 (20.8 min)
     - 109,574 (26.5 min)
     - 48,031 (21.7 min)
     - 43,907 (22.5 min)
   * - 1
     - 3,410 (27.4 min)
     - 22,405 (34.3 min)
     - 11,696 (29.4 min)
     - 9,637 (29.9 min)
   * - 2
     - 2,126 (15.1 min)
     - stopped
     - 10,131 (23.9 min)
     - 7,983 (24.1 min)
   * - 3
     - 62 (8.0 min)
     -
     - 3,297 (18.5 min)
     - 2,028 (16.3 min)
   * - 4
     - 2 (1.1 min)
     -
     - 2,083 (14.0 min)
     - 1,143 (10.7 min)
   * - 5
     - 2 (0.0 min)
     -
     - 1,659 (13.7 min)
     - 898 (8.2 min), end
   * - 6
     - 0 (2.3 min)
     -
     - stopped
     -

Peak memory of the router by its own count: c13 37.1 GB, a2 39.7 GB, a2b 40.3 GB, a2c 40.7 GB
(41.6 GB resident for the whole step, 1 hour 56 minutes with the global route).

a2 was stopped after two iterations because the guides crossed the walls (four times run c13's
violations after the first pass). a2b was stopped in its seventh iteration: it lost about a fifth
of its violations an iteration, and at that rate would have needed hours more. Its
violation report after five iterations (1,659 markers) reads:

.. list-table::
   :header-rows: 1

   * - markers
     - kind
   * - 1,153
     - a net against a wall on M3 (among them 600 shorts, 426 spacing and 125 end-of-line
       keep-out markers with one net), 950 of them 0.006 or 0.014 um high
   * - 154
     - a net against a wall on M2
   * - 102
     - a net against a wall on M4
   * - 250
     - no wall involved (rechecks, spacing and end-of-line between nets)

The nets named in the M3 markers that were read are signal nets. The markers of 0.006 and 0.014 um
fit the M3 enclosures of vias (0.014 um past the M2 track) on the pins of cells in the next row,
under a wall that a2 and a2b put 0.073 to 0.109 um into that row, where those cells' M2 tracks lie.
a2c keeps the walls out of the next row for that reason.

Result on the routed database of a2c
------------------------------------

The manufacturability report (tests/signoff/manufacturability.tcl, ``make check-manufacturability``)
on a2c's routed database, walls still in it, with 898 router violations left:

.. code-block:: text

   clock layers: 5600 trunk nets (5600 routed), 1470 leaf nets
   clock layers: 130036 trunk shapes below M5, 98642 of them pin access within 0.082 um
   clock layers: misses on 4373 nets, by layer: M1 0, M2 7159, M3 8714, M4 15521
   clock layers: misses by length: under 0.5 um 30272, 0.5 to 2 um 1116, over 2 um 6
   FAIL: 31394 clock trunk shapes below M5 away from any pin

That is more than run c13_eco2's 28,710 (M2 7,437, M3 11,167, M4 10,106), and more than run c13's
own routed database before its ECO (27,399; M2 7,153, M3 10,628, M4 9,618): the walls did not
lower the count. A copy of the report that prints every miss with its net, sorted against the
windows and walls of walls.py (a script kept outside the repository; both databases hold the same
cells), gives:

.. list-table::
   :header-rows: 1

   * - where the miss lies
     - c13 routed, no walls
     - a2c (M2 / M3 / M4)
   * - not touching any window of its own net
     - 16,133
     - 21,982 (3,451 / 7,842 / 10,689)
   * - leaving its own window into another trunk net's window (mostly the other pin of the same
       buffer, whose window overlaps)
     - 7,163
     - 6,949 (2,209 / 498 / 4,242)
   * - leaving its own window elsewhere (in a2c through a wall's gap at another net's pin)
     - 3,202
     - 1,250 (1,055 / 17 / 178)
   * - at a window without walls (no free M5 track)
     - 901
     - 1,213 (444 / 357 / 412)

The walls held the pin escapes that they were built for: the shapes that leave a window where no
other window lies fell from 3,202 to 1,250. But most misses touch no window of their own net at all,
59% without walls and 70% with them. They are pieces of the route between pins: short M3 and M4
stretches (20,207 of the 21,982 under 0.2 um) where the router came back down from M5, in a pin's
global-routing cell, whose guides carry M2 to M4 for the via stack, or to jog between M5 tracks as
on the clknet_0 nets of run c9_eco2; where each of them lies was not traced. A wall only bounds the
window it surrounds; below M5 elsewhere the router is as free as before, and with the windows walled
it went down there more often (M4 misses 15,521 against 10,106 on run c13_eco2).

Cause, as this try leaves it
----------------------------

The count is not held up by pin escapes alone, as the run record Clock trunk layers on run c9_eco2
read it from the share in pin gcells, but by the detailed router using M2 to M4 anywhere its
guides allow them to a trunk net, and the pin gcells' guides must allow them for the via stack.
Obstructions act on every net, so they can bound only small windows before they cost the signal
routing convergence (a2c: 898 violations after six iterations where run c13 had none). What
would bound a trunk net's layers without touching other nets is a per-net layer range in the
detailed router, whose command here takes one bottom and top layer for all nets
(``-bottom_routing_layer``, ``-top_routing_layer``), or routing the trunk alone with M2 to M4
blocked outside its windows and keeping those wires fixed (the trunk-first trial), whose cost on
the block was the reason it stopped.

What was not done
-----------------

- a2 and a2b wrote no database; their figures are the router's own log lines.
- No form was finished, extracted, timed with sign-off's extraction, mended by the ECO or signed
  off; the walls are not part of the flow. a2c's database has router violations and is not a
  candidate for anything but this count.
- The sorting of the misses used a copy of the report with the 20-line print limit lifted and the
  net's id added; the copy and the sorting script are outside the repository.
- The 222 windows under a strap pair got no walls; the strap clearance of the third try (run record
  Strap clearance and a scratch trunk pass) would give them an M5 track, and was not combined with
  the walls.
