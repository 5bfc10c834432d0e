Second pass: grid, scan ports, trunk layers and ECO
===================================================

Run c9 starts again from the floorplan of run c6 (commit 466572f), with the grid, scan port and
repair changes of commit d50c0bf, and goes through placement, the tree, global and detailed routing
and GDS. Run c9_eco then mends it on the routed database (make eco) and is finished and signed off
in its own folder, and run c9_eco2 repeats the ECO on c9_eco with two more rules.

Supply drop
-----------

Run c8 dropped 11.7% on VDD at accumulator register file 0. The signoff power check gives each
register file 7.3 mW (10.5 mA), five times the plan's figure, and the core grid fed each one from a
single column of 0.12 um M5 straps through single-cut via stacks to M8. Each stack is about 28 ohm
(V5, V6 and V7 in series), so the macro saw some 8 ohm in all. The static solver on a copy of run
c8's final database, with the grid rebuilt and the same instance powers, gave these worst drops:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
     - note
   * - run c8 (M8 pairs every 10.24 um)
     - 11.7%
     - sign-off ir
   * - M5 pair every fourth free M7 line over each register file
     - 3.1%
     -
   * - the same, every second line
     - 2.7%
     -
   * - every fourth line, and M8 pairs every 5.12 um
     - 1.9%
     - 12 via stacks on a reserved M6 track, see below
   * - the same, with the register file grids ending 0.5 um above the macro
     - 1.9%
     - no shape on a reserved track; taken
   * - every second line, M8 every 5.12 um, 0.5 um grid end
     - 1.5%
     - more M5 over the macros

Sign-off ir on run c9's final database (86.97 mW) then reads 1.93% (13.5 mV) on VDD and 2.97%
(20.8 mV) on VSS, both at register file 0. VSS is judged for the first time here: in run c8 one
of its feed points lay above the die and the check stopped. VSS has 56 feed points to VDD's 90,
because its bump array is offset by half a pitch, and its margin is only 0.03% of the supply.

Where a register file grid ended inside an M8 strap, the core M5 strap above it restarted inside
that strap, and pdngen centred the via stack on the overlap, off the free lines. Ending the grid
0.5 um above the macro puts the restart in the gap below the next M8 strap.

Scan ports and scan enable
--------------------------

The scan ports arrive after the flow has buffered its ports, and the flow holds scan_en at 0, so
run c8 ended with scan_en and six scan outputs wired straight to logic and 5.5 ns of slew on the
clock gates' SE pins. Before the tree, flow/scan/port_buffers.tcl now gives every scan port that
lacks one a buffer (14 ports in run c9), and scan_en is freed for one round of slew repair. A
dont_touch mark on these buffers stopped repair_design with RSZ-3006, so they carry none. After
global routing the leaf nets had grown again (575 ps at the divider gate's SE pin with scan_en
free), so the repair after global routing now frees scan_en too; run c9 predates that, and its
ECO does the same repair.

Clock trunk layers
------------------

Run c8's 806 trunk shapes on M4 come from the global router. A global route of run c8's tree
database alone gave the same guides, and in run c9 clknet_2_0_0_core_clk runs 20 um on M4 with the
clock range set to M5 to M7. flow/clock/trunk_guides.tcl moves every guide of a trunk net below M5
outside its pins' gcells up to M6 (horizontal) or M5 (vertical) and adds the via guides from each
pin gcell to M6. On run c9's global route this changed 765 guides of 176 nets, and every changed
net's guides stayed connected. It now runs before detailed routing, and the ECO runs it on the
routed database with those nets' wires removed.

Run c9 to GDS
-------------

Placement, the tree and global routing ran with the flow of commit d50c0bf (the trunk guide hook
and the scan enable repair after global routing came later). Global routing has no overflow
(19.3% of resources, M6 7.4%, M7 1.1%); the repair after it added 2,903 hold buffers and stopped
at its bound of 3%, stuck at -8.0 ps on u_combine.length_q[10]/SI in its own view. make
stage-report on that database, both corners in one session::

    worst slack max -0.7     worst slack min -32.4
    standard cells 93261, SLVT 8710 (9.3%)
    Design area 23678 um^2 53% utilization.

Detailed routing took 1 h 39 min at 8 threads and 37 GB, and ended with no violation (609,794 um
of signal wire). Fill, the final report and GDS followed.

Sign-off on run c9
------------------

``signoff run signoff/kudus_ddp.toml -D variant=c9 -j 8 --record`` (all checks, both modes): 25
pass, and frozen, antenna, rebuilt, levels and faults do not apply. It wrote runs/signoff.csv,
which the later sign-offs have since written again.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +12.3 ps; hold -7.6 ps at FF (19 endpoints in func, 27 in shift, mostly scan
       inputs), -1.9 ps at SS and -2.3 ps at TT on one scan input
   * - clocks
     - fails clock slew at TT: 84.8 ps against 60 at u_combine.read_bank0_q[37]/CLK, 48 pins,
       on the leaf whose buffer stands 63 um from its flops
   * - electrical
     - 77 pins over the slew limit at SS, worst 471 ps at the divider gate's SE pin (the test_mode
       port, which had no buffer) and 380 ps on a 62-load net
   * - ir
     - VDD 1.93%, VSS 2.97%, both at register file 0
   * - power
     - 86.97 mW
   * - drc, lvs, routing, macros, grid, placement, structure, crossings, gatesim, equiv, rtl,
       bench, coverage, mutants, sdc, constrained, exceptions, corners, parasitics, size, goals
     - pass

Own checks on run c9's final database: the four-state test, the scan shift through all 8 chains
(2,060 to 2,061 flops), the cell mix (53.4% utilization, SLVT 9.3%) and the clock tree pass. The
tree reads core_clk 231.5 to 304.2 ps at SS (skew 72.6 ps) and 169.6 to 209.4 ps at FF (skew
39.8 ps), reg_clk 263.3 to 294.6 ps at SS, and 28.4 ps at worst between a core_clk and a reg_clk
register. The manufacturability report fails on 1,139 trunk shapes on M4, as expected for a run
routed before the trunk guide hook.

ECO
---

make eco takes run c9's routed database, times it on sign-off's extraction of c9's final layout
(SS SPEF for both corners loaded) and mends it in the variant c9_eco (flow/eco/routed_eco.tcl,
commit d4b6e74, from c9's 5_2_route.odb). In its order:

- Leaf buffers: the three leaves whose buffers stand more than 20 um from the centre of their
  flops (clknet_leaf_142 to 144_core_clk_regs, 30 flops each) get a second buffer of the same cell
  among their flops.
- Load slew (flow/eco/load_slew.tcl): repair_design judges a net by its own wire estimate, and in
  an earlier attempt it repaired only 7 nets where sign-off found 77 pins over. The new step reads
  the slews that the extraction gives, takes every load pin over 288 ps (90% of the 320 ps limit)
  at either corner, 297 pins, and hands each net's far loads to new buffers among them (16 loads a
  buffer at most), with repeaters on the line back to a driver more than 100 um away. It added 44
  buffers on 29 nets: among them 2 repeaters on the test_mode port's 291 um wire to the divider
  gate, 3 buffers on net7671 (BUFx5, 61 loads) and 4 on net7843 (BUFx24, 108 loads; 39 ps at its
  output and 339 ps at its far loads at SS).
- Hold: repair_timing -hold with a 5 ps margin found 594 endpoints and added 554 buffers. The
  csr ports' minimum input delay is 35 ps lower for this repair only, so that the func view
  covers the shift mode's earlier launch of those ports.
- Placement: every other cell is locked, and the 601 new cells are legalised (largest move
  17.9 um).
- Trunk guides: 765 guides of 176 trunk nets move from M4 to M5 and M6.
- Routing: every signal net is routed again from its guides. Three earlier attempts routed only
  the edited nets on top of the old wiring, and each stopped with DRT-1231 ("pin does not have
  access point") on a scan flop pin in the beat FIFO whose net the ECO had not touched: 21 minutes
  in, then twice in the 2nd iteration, about 45 minutes in, each time on other pins. The router's
  worker picks up such a pin where an old wire ends on it and then finds none of the pin's access
  points inside its own box; the retry that removed the named nets only moved the stop to other
  pins. Routing from the guides alone took 1 h 36 min at 8 threads, peaked at 39 GB and ended with
  no violation (26,121 markers after the first pass, 0 after the eighth; 608,044 um of wire).

Sign-off on run c9_eco
----------------------

``signoff run signoff/kudus_ddp.toml -D variant=c9_eco -j 8 --record`` (all checks, both modes):
25 pass, and frozen, antenna, rebuilt, levels and faults do not apply. slack reported only the
stale pending row for hold, now removed; clocks and electrical stay open. It wrote
runs/signoff.csv, which run c9_eco2's sign-off has since written again.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +9.4 ps at SS (func); hold +2.7 ps at FF, +5.5 ps at TT, +12.2 ps at SS, the same in
       shift; every item passes
   * - clocks
     - fails clock slew at TT: 65.2 ps against 60 at u_combine.length_q[13]/CLK, 13 pins, all on
       clknet_leaf_85_core_clk_regs (one BUFx16f for 30 flops spread over 25 x 27 um, its buffer
       5 um from their centre, so the ECO's 20 um rule left it); port skew passes
   * - electrical
     - 1 pin over at SS: 328.7 ps at eco_slew_buffer_1726204/A. The load slew step placed that
       buffer beside the one far load of a 67 um wire, below its 100 um repeater span, so the wire
       still ends in a slow edge; a buffer partway along it is the mend
   * - ir
     - VDD 1.93%, VSS 2.97%, both at register file 0
   * - power
     - 87.0 mW
   * - drc, lvs, routing, macros, grid, placement, structure, crossings, gatesim, equiv, rtl,
       bench, coverage, mutants, sdc, constrained, exceptions, corners, parasitics, size, goals
     - pass

Own checks on run c9_eco's final database: the four-state test, the scan shift through all 8
chains (2,060 to 2,061 flops, 2,125 shifts), the cell mix (53.5% utilization, SLVT 9.28%) and the
clock tree pass. The tree reads core_clk 247.4 to 301.8 ps at SS (skew 54.4 ps) and 173.8 to
208.8 ps at FF (skew 35.0 ps), reg_clk 263.6 to 293.7 ps at SS (skew 30.2 ps), and 28.0 ps at
worst between a core_clk and a reg_clk register. The manufacturability report still fails: of
62,747 trunk shapes below M5, 484 lie outside the 1.14 um pin windows (1,139 in run c9). 450 are
on M4, 454 are shorter than 0.5 um, and they sit on 95 nets, most of them the nets from a clock
gate to its buffers, such as clknet_0_u_event.u_queue.g_entry[15].entry_clk (21 shapes). No shape
lies on a reserved track and the padding is intact.

Second ECO round
----------------

Run c9_eco2 is make eco on run c9_eco (``make eco VARIANT=c9_eco ECO_VARIANT=c9_eco2``, script of
commit 2d38893), timed on the extraction from c9_eco's whole sign-off. Two rules were added for
the two misses above:

- A clock leaf whose far flops read over 60 ps at the slow corner gets a second buffer of the
  same cell, driven from the same net as the first, for the half of its flops farther from it.
  Only clknet_leaf_85_core_clk_regs qualified (67.8 ps at SS); 15 of its 30 flops moved. A TT
  timing of c9_eco's final database with OpenROAD had given the same 65.2 ps as sign-off, and no
  clock pin of another leaf over 50 ps.
- Repeaters every 60 um in place of 100 um. The 67 um wire behind eco_slew_buffer_1726204 got a
  repeater at its midpoint (6 load slew buffers in all, for 34 pins over 288 ps).

The hold repair added 150 buffers (5 ps margin), the trunk guide step found nothing left to move,
and detailed routing from the guides took 1 h 43 min and ended clean (25,995 markers after the
first pass).

``signoff run signoff/kudus_ddp.toml -D variant=c9_eco2 -j 8 --record``: every check passes or
does not apply, apart from the two stale pending rows for clocks and electrical. With those rows
removed, the same command ran again and ended ``SIGNOFF PASS kudus_ddp: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, with the same figures in runs/signoff.csv.
Its summary lines are in c9_eco2_signoff.txt beside this file.

.. list-table::
   :header-rows: 1

   * - figure
     - run c9
     - run c9_eco
     - run c9_eco2
   * - setup slack, SS
     - +12.3 ps
     - +9.4 ps
     - +8.2 ps
   * - hold slack, FF / TT / SS
     - -7.6 / -2.3 / -1.9 ps
     - +2.7 / +5.5 / +12.2 ps
     - +3.1 / +9.2 / +16.9 ps
   * - clock slew at TT (limit 60 ps)
     - 84.8 ps, 48 pins over
     - 65.2 ps, 13 pins over
     - 45.8 ps
   * - pins over the slew limit, SS
     - 77
     - 1
     - 0 (worst 301.3 ps)
   * - core_clk insertion at SS, skew
     - 231.5 to 304.2 ps, 72.6 ps
     - 247.4 to 301.8 ps, 54.4 ps
     - 247.4 to 301.9 ps, 54.5 ps
   * - trunk shapes below M5 outside pin windows
     - 1,139
     - 484
     - 465
   * - standard cells
     - 93,261
     - 93,862
     - 94,019
   * - power at TT
     - 86.97 mW
     - 87.00 mW
     - 87.01 mW

The own checks on run c9_eco2's final database: the scan shift through all 8 chains, the clock
tree at both corners (core_clk 247.4 to 301.9 ps at SS, skew 54.5 ps, and 27.3 ps of skew at FF;
reg_clk skew 31.5 ps at SS) and the cell mix (53.5%, SLVT 9.27%) pass. The four-state test is RTL
only and passed on run c9_eco's commit. The manufacturability report fails on 465 trunk shapes:
434 on M4, 438 shorter than 0.5 um, on 97 nets, and 410 of them on the 82 nets that lead from a
clock gate to its first buffers.

Still open
----------

- 465 clock trunk shapes below M5 just outside the pin windows, most on the short nets from a
  clock gate to its first buffers. Their cause in the router was not traced.
- VSS passes the drop limit by 0.03% of the supply.
- The repair after global routing still stalls on one scan input and stops at its buffer bound,
  having added several hundred buffers after the stall.
- make signoff runs one ECO round on a layout that the current flow builds from the floorplan.
  That differs from the flow of commit d50c0bf that made run c9, and it would need the second
  round's rules from the start; that rebuild has not run.
