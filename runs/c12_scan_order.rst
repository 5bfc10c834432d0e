Run c12: scan chains in clock-leaf order
========================================

Run c11 carried 22,389 hold buffers after global routing, in 100,321 core cells. Most of them sat
on scan inputs. The chains were stitched after global placement in placement strips, with no
knowledge of the clock tree, so nearly every hop from one flop to the next crossed from one clock
leaf to another (13,183 crossings in 16,000 flops). A crossing against the skew is a hold miss in
shift mode, and the repair mended each with one or more delay buffers: 14,305 after the tree and
8,084 more after global routing (3,201 of the 3,913 endpoints of the pin repair were SI pins).

flow/scan/reorder_scan.tcl now runs in the tree hook, after the balance step and ahead of the
repair. It traces each chain from its scan input, groups the flops of one leaf (the net on their
clock pin) that lie on the same leg of the strip, keeps the groups in the order of their mean
position along the chain, and stitches the chain again. Each chain keeps its flops, its first and
its last flop, so the chain lengths, the register-clock flops at the head and the rule that no
chain ends on a synchronizer stay as they were.

Probe on run c11's tree database
--------------------------------

The script was first run on run c11's tree database, after the tree hook's repair, with placement
parasitics (outside the flow). The probe counted the hold endpoints with negative slack at either
corner before and after the reorder:

.. code-block:: text

   reorder_scan: leaf crossings 13183 -> 2489, chain length 48937 -> 68542 um, 13165 SI pins moved, 10696 buffers removed

.. list-table::
   :header-rows: 1

   * - hold endpoints below 0 ps
     - before
     - after
   * - SI pins
     - 2,123 (total -27,118 ps)
     - 825 (-9,319 ps)
   * - other pins
     - 1,346 (-22,990 ps)
     - 1,261 (-22,115 ps)

The removed buffers were the tree repair's hold buffers that fed only SI pins (10,692) and four
wire buffers. The chains grow by 40% in wire, 19.6 mm in a block of about 617 mm.

Run c12
-------

Run c12 is ``make signoff VARIANT=c12 NUM_CORES=8`` in a fresh clone of commit ecbb08d, which
differs from run c11's flow only by the reorder. Synthesis to placement ran on the same inputs as
in run c11, and the reorder found the same 13,183 crossings as on run c11's tree.

.. list-table::
   :header-rows: 1

   * - figure
     - c11
     - c12
   * - leaf crossings on the chains
     - 13,183
     - 2,489
   * - hold endpoints found by the tree hook's repair
     - 13,242
     - 4,004
   * - hold buffers after the tree
     - 14,305
     - 7,687
   * - instances after the tree
     - 98,682
     - 92,094
   * - hold endpoints found by the routing hook's repair
     - 6,036
     - 1,437
   * - buffers of that repair
     - 3,954 (its 4% bound)
     - 1,359
   * - buffers of the pin hold repair
     - 4,130 on 3,913 endpoints, 17 left
     - 20 on 20 endpoints, none left
   * - hold buffers after global routing
     - 22,389
     - 9,066
   * - core cells after global routing
     - 100,321
     - 87,013
   * - setup, global-route estimate
     - -6.03 ps
     - -10.28 ps
   * - hold, global-route estimate
     - +1.04 ps
     - +10.01 ps (the repair's margin is 10 ps)
   * - tree stage
     - 11.9 min
     - 11.3 min
   * - global-routing stage
     - 102.8 min
     - 26.0 min

Detailed routing became only a little faster. Its first pass took 43.8 minutes and left 28,246
violations (run c11: 42.1 minutes, 28,316), at the same memory (32.1 GB at its end), so the
router's time follows the cell count only weakly here. The whole route took 21.8 minutes less,
all of it in the later passes. Only one route runs at a time on this machine.
The first start of c12's route was held for 14.7 minutes while run c11's ECO route ran, then ran
for 24 minutes and was stopped to give the machine back to that route. The route started again
from global routing at 06:11, once run c11 had been stopped for good, and ended with no
violation after 150.9 minutes (run c11: 172.7):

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
   * - violations after it
     - 28,246
     - 3,410
     - 2,126
     - 62
     - 2
     - 2
     - 0
   * - minutes
     - 43.8
     - 52.3
     - 28.9
     - 16.3
     - 1.6
     - 0.0
     - 4.6

The peak was 35.6 GB. A scan shift test ran beside the first pass.

The worst setup path at global routing is the one that bound runs c9 to c11:
u_task.job_task[8] to u_task.write_data_q[27], -10.28 ps on the estimate, -6.23 ps in run c11,
which sign-off's extraction read as -7.84 ps. Every data cell on it is already SLVT in run c12,
so the ECO's threshold swaps cannot mend it, and the ECO would add cells and route again. On the
global-routing database, an SLVT capture flop (SDFHx1) takes the path to -2.37 ps (its setup time
is about 8 ps shorter); the flop's own paths keep at least +7.09 ps of hold at FF.

The scan shift test (``make check-scan``) passes on run c12's global-routing database: 16,499
flops on eight chains of 2,062 and 2,063 flops, 66 bits compared on each chain, no error.

ECO
---

The finish took 6.5 minutes and sign-off's extraction 3.5. The ECO edit (5.1 minutes) did not
close setup:

.. code-block:: text

   ECO: before
   worst slack max -18.77
   worst slack min -4.72
   vt_swap: 3 cells to SLVT for setup, 11 cells to LVT for hold
   ECO: after the threshold swaps
   worst slack max -7.02
   worst slack min -4.72
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO: 18 cells added or resized
   ECO: 37 nets to route again
   worst slack max -7.02
   worst slack min 5.28

The one failing endpoint is u_task.write_data_q[27] from u_task.job_task[8], the path of the
global-route estimate, which the extraction reads 8.5 ps worse (-18.77 against -10.28 ps). After
the swaps every cell of the path is SLVT, the capture register included. Two causes remain: the
capture clock arrives 7.3 ps before the launch clock (304.6 against 311.9 ps at SS), and the wire
from place7122 (BUFx6f, 26.7 fF) to _090305_ takes about 50 ps. The ECO's setup repair may only
size cells in place (no buffering, cloning or pin swaps), and sizing found nothing. A probe that
let the same repair buffer on the routed database stopped with signal 11 in the global router
(GlobalRouter::getPinGridPositions, from Resizer::makeBufferedNetGroute), because no incremental
global route had been started.

The ECO route (37 nets) was started by the stage runner and stopped by hand, since its result
would still miss setup.

The ECO's setup repair may now buffer and swap pins (flow/eco/cell_eco.tcl, with a 2 ps margin).
The stage runner ran the edit again from the routed database (6.0 minutes):

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO: 17 cells added or resized
   ECO: 31 nets to route again
   worst slack max 0.66
   worst slack min 5.28

These figures read the extraction on unchanged nets and the timer's wire-load fallback on the
changed ones (EST-0027), so the route and sign-off's extraction decide. The ECO route was started
and then stopped; the stamps of run c12 end with this edit.

ECO route and DRT-1231
----------------------

The same command in the same clone (commit cbec840) went on from the ECO route. Its first try
routed 39 nets and stopped 20 minutes in; the second, with the nets of the stopping cells
cleared, stopped 27 minutes in on another pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_place.u_beat_fifo.g_entry\[6\].value\[137\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_place.u_beat_fifo.g_entry\[4\].value\[125\]$_DFF_P_/D does not have access point
   stages: 10:11:46 c12_eco eco_route: attempt 1 stopped with DRT-1231 ...
   [ERROR DRT-1231] Pin u_place.u_beat_fifo.g_entry\[15\].value\[252\]$_DFF_P_/SE does not have access point
   stages: 10:42:15 c12_eco eco_route: attempt 2 stopped with DRT-1231 ...

The third try clears every signal net (88,594 wires) and would have routed the block again; it
was stopped in its first pass (5,868 violations at 30%), since a full route also changes every
wire that the ECO's timing had read from the extraction.

None of the three nets had been touched by the ECO. Each pin's net is routed, and the net's wire,
read from the ECO's database, has a point exactly on a line of the first pass's windows (7
global-routing cells of 570 database units, offset 0) that lies on the pin:

.. list-table:: The three stopping pins
   :header-rows: 1

   * - pin
     - pin's extent in x
     - wire cut on the pin
     - window line
     - preferred access point
   * - g_entry[6].value[137]/D
     - 131,666 to 131,818
     - M2 at x = 131,670
     - 131,670
     - x = 131,697
   * - g_entry[4].value[125]/D
     - 131,666 to 131,818
     - M2 at x = 131,670
     - 131,670
     - x = 131,697
   * - g_entry[15].value[252]/SE
     - 82,777 to 83,816
     - M2 at x = 83,790
     - 83,790
     - x = 83,781

The router keeps a wire cut at the edges of the windows that routed it. On a net that already has
wires it finds the net's pins from the wire ends inside the window, and it needs an access point of
each such pin inside the window. A cut on the window's edge belongs to both windows; where the
pin's access points lie on the other side, the window stops with DRT-1231. The full route cut the
wires on the offset-0 lines in its first pass, and the ECO's first pass visits every window at
offset 0 again, so it meets every such cut. On c12's ECO database 278 routed nets have a wire
point on a global-routing cell line that lies on a pin of the same net, 39 of them on the offset-0
lines, and all three stopping pins are among them.

flow/eco/eco_route.tcl (commit a3e8c0c) now clears those nets before routing, and they are routed
again from their guides with the ECO's nets. The fix is an input of the ECO edit stage too, so the
stage runner ran the edit again (5.6 minutes, the same result: +0.66 ps setup, +5.28 ps hold) and
routed 317 nets:

.. code-block:: text

   eco_route: 278 nets with a window cut on a pin, 278 wires cleared
   eco_route: 317 nets to route


No pin stopped the route. It ended with no violation after four passes in 88.7 minutes, 36.3 GB
at the peak (5_2_eco_route_1.log):

.. list-table:: ECO route of run c12
   :header-rows: 1

   * - pass
     - windows
     - violations after
     - minutes
   * - 0
     - every window, offset 0, 317 nets without wires
     - 3,334
     - 36.9
   * - 1
     - windows with violations
     - 511
     - 39.6
   * - 2
     - windows with violations
     - 21
     - 9.1
   * - 3
     - windows with violations
     - 0
     - 0.3

Pin access took 1.6 minutes and track assignment 0.4 before the passes.

Own checks and sign-off of c12_eco
----------------------------------

The finish took 9.1 minutes. The own checks on c12_eco's final database:

.. code-block:: text

   FOUR STATE PASS
   scan_shift_tb: passed, 2127 shifts                 (8 chains of 2,062 and 2,063 flops, no error)
   clock layers: misses on 4955 nets, by layer: M1 0, M2 7428, M3 11141, M4 10063
   FAIL: 28632 clock trunk shapes below M5 away from any pin
   clock_tree: core_clk slow: 16190 sinks, insertion 271.0 to 331.6 ps (limit 350), skew 60.6 ps (limit 80)
   clock_tree: reg_clk slow: 320 sinks, insertion 291.6 to 341.7 ps (limit 420), skew 50.1 ps (limit 80)
   clock_tree: core_clk fast: 16190 sinks, insertion 183.4 to 221.5 ps (limit 350), skew 38.1 ps (limit 80)
   clock_tree: reg_clk fast: 320 sinks, insertion 194.2 to 223.5 ps (limit 420), skew 29.3 ps (limit 80)
   cell_mix: SLVT share 12.24% of standard cells, limit 32%

Sign-off (``make signoff``, variant c12_eco) failed one item of the slack check: func mode at SS,
u_task.write_data_q[27] from u_task.job_task[8], -3.5 ps. The ECO edit had estimated +0.66 ps
with the changed nets on the timer's wire-load fallback; the next endpoints had +4.2, +4.7, +7.0
and +9.1 ps. Hold was +3.9 ps at FF in both modes.

.. code-block:: text

   u_task.job_task[8]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)          0.3133   launch clock
   u_task.write_data_q[27]$_SDFFE_PP0N_/D (SDFHx1_ASAP7_75t_SL)       1.2056   data arrival time
   clkbal_4304/Y ... clkbal_4306/Y, skew_017590/Y, skew_117591/Y      (BUFx2_ASAP7_75t_SL, one load each)
   clkbuf_3_7__f_u_task.u_write_data_gate.gated_clk_split1/Y          (9 registers)
   u_task.write_data_q[27]$_SDFFE_PP0N_/CLK                          1.2485   capture clock (0.3055 after the edge)
                                        1.2020   data required time
                                       -0.0035   slack (VIOLATED)

Every data cell of the path and both registers are SLVT, so the ECO's threshold swaps had nothing
left, and the capture clock arrives 7.8 ps before the launch clock through five buffers that each
drive one load.

Second ECO round: c12_eco2
--------------------------

The ECO's threshold swaps may now delay the capture clock of such a miss (flow/eco/vt_swap.tcl,
commit a59e30d): the single-load buffers above the capturing register's leaf take LVT one at a
time, and a swap is kept only if the worst setup slack rises and the leaf's registers keep 5 ps of
hold with scan_en and test_mode free. A swap keeps every wire, so the round needs no routing.
The stage runner ran it from c12_eco's routed database and sign-off's extraction of it
(``python3 flow/stages.py --variant c12_eco --eco-variant c12_eco2 --eco-only``): extraction
4.5 minutes, edit 5.3, route 0.3 (nothing to route), finish 8.6.

.. code-block:: text

   ECO: before
   worst slack max -3.51
   worst slack min 3.91
   vt_swap: clkbal_4304 to LVT: worst setup -3.51 -> -0.31 ps, leaf hold 13.63 ps
   vt_swap: clkbal_4305 to LVT: worst setup -0.31 -> 2.54 ps, leaf hold 13.63 ps
   vt_swap: 0 cells to SLVT for setup, 0 cells to LVT for hold, 2 capture clock buffers to LVT
   ECO: after the threshold swaps
   worst slack max 2.54
   worst slack min 3.91
   ECO: no miss after the swaps; no cell added, nothing to route

The ECO's timing before the round equals sign-off's (-3.51 and +3.91 ps), since both read the same
extraction of an unchanged layout. The leaf's worst hold read 13.63 ps after both swaps. A probe on
c12_eco2's final database with sign-off's extraction and scan_en and test_mode free shows why:
it is u_task.write_data_q[25]/SI from u_task.write_data_q[29], a scan hop between two registers of
the same leaf, whose clocks move together. The leaf's D pins keep 31.2 to 52.3 ps of hold, and its
one scan input fed from another leaf (write_data_q[56]/SI from write_data_q[121]) 24.0 ps.

Own checks, sign-off and hand-off of c12_eco2
---------------------------------------------

The own checks on c12_eco2's final database (``make check-own``): the scan shift test passes on all
8 chains, the clock tree check passes at SS (core_clk 271.0 to 336.9 ps, skew 65.9 ps; reg_clk
291.6 to 341.7 ps, skew 50.1 ps) and FF (core_clk 183.4 to 221.5 ps, skew 38.1 ps), the cell mix
passes (SLVT 12.23%), and the manufacturability report fails as on c12_eco (28,632 trunk shapes).
The four-state test is a test of the RTL and passed in c12's ``make signoff``.

``signoff run signoff/kudus_ddp.toml -D variant=c12_eco2 --record`` (41 minutes, beside the own
checks and the hand-off) passed every check but the record, which failed only because the pending
list still held the record row (runs/c12_eco2_signoff.txt). Setup +2.5 ps (func SS), hold +3.9 ps
(FF, both modes), drop 1.57% on VDD and 1.90% on VSS, power 87.37 mW on the workload run. The
worst path of each mode is in runs/c12_eco2_worst_paths.txt. ``make handoff`` and
``make handoff-compare`` wrote the hand-off set and the Liberty comparison; the abstract passes the
reserved-track check.

Commit ef00e5d carries the written runs/signoff.csv and drops the record row from the pending list.
``signoff run signoff/kudus_ddp.toml -D variant=c12_eco2 --release`` on the clone at ef00e5d
(37 minutes) gives SIGNOFF PASS: 28 checks passed, six not applicable (lock, frozen, antenna,
rebuilt, levels, faults), the record within 2% on all 18 figures. The clone lies outside the
project folder, so its lock check had nothing to compare; ``signoff lock`` in the project folder
on ef00e5d passes.

Stage times of c12_eco2 as built: c12's stages to detailed routing (30 minutes to the tree, 26.0
global routing, 150.9 detailed routing), finish 6.5, extraction 3.5, ECO edit 5.6, ECO route 88.7,
finish 9.1, then the second round (extraction 4.5, edit 5.3, route 0.3, finish 8.6); about 5 hours
40 minutes of stages, and about an hour of own checks, sign-off and hand-off.
