Second pass: grid, scan ports, trunk layers and ECO
===================================================

Run c9 starts again from the floorplan of run c6 (commit 466572f), with the grid, scan port and
repair changes of commit d50c0bf, and goes through placement, the tree, global and detailed routing
and GDS. Run c9_eco then mends it on the routed database (make eco) and is finished and signed off
in its own folder.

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
pass, and frozen, antenna, rebuilt, levels and faults do not apply. It wrote runs/signoff.csv.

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

The ECO of run c9 (make eco) adds leaf buffers on the three leaves
whose buffers stand more than 20 um from their flops, buffers test_mode, frees scan_en and
test_mode for slew repair (8 buffers), inserts 554 hold buffers with a 5 ps margin in its own view
(594 endpoints), and moves 765 guides of 176 trunk nets off M4. Its first detailed route stopped
21 minutes in with DRT-1231 on scan_enable_leaf_net_209, a net it had not touched. The second
attempt (``make eco VARIANT=c9 ECO_REROUTE_NETS=scan_enable_leaf_net_209``) removed that net's
wires as well and passed that point, but in its 2nd iteration, about an hour in, DRT-1231 named
two more untouched pins (u_place.u_beat_fifo.g_entry[1].value[96]/D and g_entry[11].value[192]/SI).
The retry in the script removed only the last one's net and started over, and its router was
again in its 1st iteration (4,536 markers) when the pass ended, so run c9_eco has no result and
nothing of it is signed off or recorded here. The retry now removes the nets of every pin that
the log names. On this routed block the ECO router's first pass alone takes about 30 minutes at 8
threads and 36 GB.

Still open
----------

- The outcome of run c9_eco: hold, clock slew, electrical and trunk layers are all expected to
  move there, and none is shown yet.
- The 62-load net with 380 ps of slew at SS in run c9 is not under case analysis in the flow's
  view as far as was read; the ECO's slew repair found only 7 violations, so that net may stay
  over.
- VSS passes the drop limit by 0.03% of the supply.
- The repair after global routing still stalls on one scan input and stops at its buffer bound,
  having added several hundred buffers after the stall.
