# Kudus-DDP

Kudus-DDP checks the iSCSI data digest and places Data-In payload directly into host memory for one
receive port of a storage HBA. It takes PDU segments from the TCP offload engine on a 256-bit
AXI4-Stream, possibly out of order, folds each segment into a CRC32C partial, combines the partials
of a PDU by multiplication with x^(8n) mod P, looks the initiator task tag up in a 1,024-entry task
table, maps the buffer offset through a 512-element SGL cache and writes the payload over a 256-bit
AXI4 write master. Digest errors and task completions leave on a 64-bit event stream. The block is
hardened flat as `kudus_ddp` on ASAP7 at 943 ps (1.06 GHz), with nine SRAM macros.

![kudus_ddp routed layout, run c10](runs/c10_routed.png)

The picture is the routed layout of run c10 before its ECO: the four task macros along the south
edge in the west, the two accumulator register files east of them, and the SGL cache macros
hanging from the north edge in the east.

## Status

The block is not signed off, and release 1.0 has not been made. The figures in the table below come
from run c9_eco2 (flow of commit d50c0bf, ECO scripts of commits d4b6e74 and 2d38893) unless the
row names another run; the bench, coverage and mutant figures come from the RTL of commit 54b899b,
with the fence. runs/index.rst lists every run and its commit.

Runs since c9_eco2:

- c10_eco, run c10's routed database after its ECO, passes every check of the sign-off command
  except the record (cell area 14,214 um2, 2.4% above run c9_eco2's in runs/signoff.csv). It is no
  release candidate: run c10's useful skew takes its tree past the insertion and skew limits, and
  its ECO route was started by hand (runs/c10_eco_route.rst).
- c11, a fresh clone with the useful skew bounded by the tree's limits (flow of commit 10d112d),
  routed with no violation in 172.7 minutes. On sign-off's extraction of its routed database the
  clock tree check passes at both corners (core_clk 265.0 to 330.3 ps with 65.2 ps of skew at SS).
  Its ECO edit took setup from -7.84 to +0.09 ps with six SLVT swaps and hold from -6.84 to
  +5.04 ps with 70 buffers, and its ECO route was stopped by hand to give the machine to run c12
  (runs/c11_clean_run.rst). It carries 22,389 hold buffers, most of them on scan inputs.
- c12, a fresh clone of commit ecbb08d, reorders each scan chain by clock leaf once the tree is
  built. Global routing took 26.0 minutes (c11: 102.8) and left 9,066 hold buffers (22,389) in
  87,013 core cells (100,321); detailed routing ended with no violation after 150.9 minutes (172.7).
  The clone was moved forward before detailed routing (to ce82302) and before its second ECO edit
  (to d7da8ad); both steps change only ECO scripts and documents. On sign-off's extraction setup
  read -18.77 ps and hold -4.72 ps; the ECO's swaps and nine hold buffers took them to -7.02 and
  +5.28 ps, but its setup repair, which could only size cells, left u_task.write_data_q[27] at -7.02
  ps, so its route was stopped (runs/c12_scan_order.rst). The ECO's setup repair may now buffer and
  swap pins (commit 970c494). The edit ran again with it and ended at +0.66 ps setup and +5.28 ps
  hold (17 cells, 31 nets to route), on the extraction for unchanged nets; the stamps end there.

Closed since run c9_eco2:

- Resend fence (model finding M2). The first segment looked up after a bad digest carries a
  barrier, and its first burst goes out only into an empty burst table (13 flops, 34 cells). The
  bench's resend race phase in `+test=errors` fails on the RTL without it (181 of 6,000 bytes
  wrong) and passes with it, and the bench checks the fence rule on every AW of every run. The
  message model checks the barrier with two bad digests. Its review is in the design review.
- A task reloaded while its segments wait in the place unit (`+test=sgl`) passes.
- STATUS timing against a command's result is specified and checked, which catches mutant 110.
  Mutant 13 cannot be told apart in a two-state simulation (runs/v1_surviving_mutants.rst).
- VSS gets the same bump density as VDD: 120 feed points per rail (90 and 56 before), with M9 on a
  10 um pitch. Run c10 drops 1.57% on VDD and 1.90% on VSS.
- The manufacturability report counts a net that feeds clock gates as a trunk net and allows a
  trunk shape below M5 only within the via stack's own reach of 0.082 um; on run c9_eco2 it finds
  20,720 shapes (runs/c9_eco2_trunk_layers.rst).
- The flow mends before detailed routing what the ECO used to: far clock leaves, slow leaves, load
  slew at 80% of the limit, hold at the pin, and the register ports' hold in the shift mode. The
  routing hook's useful skew stays inside the tree's limits: a capture leaf is delayed, and a
  launching leaf loses balance stages, only as far as 350 ps of insertion and 80 ps of skew allow,
  judged on the global-route estimate with its lateness measured on run c10
  (flow/repair/setup_skew.tcl).
- The ECO reads each corner's own extraction and first swaps thresholds, which needs no routing;
  it adds cells and routes only for a miss that remains. Its route runs one incremental pass and
  then repair passes through the router's step interface: on run c10's ECO, 0 violations after
  102 minutes (runs/c10_eco_route.rst), where the plain command had not finished its first of three
  full passes after 41 minutes.
- `make signoff` runs stage by stage and reuses a stage whose inputs are unchanged, and writes the
  hand-off views. `make check-own` runs every own check even when one fails.
- Hand-off views: an abstract LEF that leaves every reserved M6 and M7 track free (with a checker),
  the pin order, the SDC per mode and corner, Liberty and SPEF per corner, the netlist, the GDS and
  the rules script (doc/integration.rst).
- The Liberty views' difference of up to 18 ps from the block's bare STA on run c10 came from the
  comparison, which read the hand-off SDC with the inputs' driving cell that the views leave out.
  Without it, run c10's views match bare STA to 0.0 ps on every compared input at both corners,
  and their latest clock-to-output times within 9.3 ps at SS and 4.4 ps at FF, except dma_awvalid
  (46.7 and 28.4 ps shorter in the view) (flow/handoff/compare_liberty.tcl).
- Scan chains follow the clock leaves (flow/scan/reorder_scan.tcl). Once the tree is built, each
  chain keeps its flops and its ends, and the flops of one leaf follow one another, so only the
  hops between leaves can miss hold in shift mode. Leaf crossings fell from 13,183 to 2,489 and the
  hold buffers after global routing from 22,389 to 9,066 (runs c11 and c12).
- The ECO's threshold swaps also take the capturing register of a setup miss to SLVT, which needs
  no routing either. On run c12's worst path, whose data cells are all SLVT already, that gains
  7.9 ps at global routing.
- The bounded useful skew stays inside the tree's limits on an extracted layout: run c11 passes the
  clock tree check at SS and FF.
- CI (`.ci/run`, empty HOME, `NUM_CORES=4`) passed on commit ce82302 in 29.5 minutes, beside a
  detailed route.

Open:

- The clean run and release 1.0. Run c12 is the candidate: its ECO route, own checks, sign-off and
  hand-off views have not run, and whether the ECO closes setup (u_task.write_data_q[27], -18.77 ps
  extracted before the ECO) is known only after the route. The stage runner keeps its stamps, so the
  same command in the same clone goes on from the ECO route. Sign-off's record check then needs the
  run's figures in runs/signoff.csv (`--record`), which still holds run c9_eco2's.
- Time of the whole command. Run c12 took 30 minutes to the tree, 26 minutes of global routing
  and 151 minutes of detailed routing at 8 threads (c11 and c12 ran the router's first pass at
  the same pace, so its time follows the cell count only weakly), and an ECO that adds cells
  routes again for about 100
  minutes, because the router's first pass visits every window of the die. By these stage times
  the whole command takes 6 to 7 hours, against the 4.5 hours aimed at.
- Clock trunk layers: 28,611 trunk shapes below M5 outside the via stacks on run c11's routed
  database before the ECO (run c10: 28,578; run c9_eco2, whose tree had fewer trunk nets: 20,720).
  Trunk guides are in the flow; a trunk-first routing pass (runs/t1_trunk_first_routing.rst) and a
  strap clearance with a one-pass scratch trunk route (runs/t2_strap_clearance.rst) were tried
  outside the flow and not routed on the block.
- The integration notes still carry run c9_eco2's figures.

signoff/pending lists what is open with its figure.

| target | limit | measured | source |
|---|---|---|---|
| Throughput (throughput_gbps) | at least 271 Gb/s | 271.47 Gb/s | bench, `+test=workload` |
| Ingress to W beat on an SGL hit (hit_latency_cycles) | at most 13 cycles, without backpressure (a wait behind the resend fence counts as backpressure) | 13 | bench, largest over the twelve runs |
| Core clock at SS, setup | 943 ps, WNS >= 0 | +8.2 ps, met in func and shift at every corner; +4.6 ps on c10_eco | runs c9_eco2, c10_eco, sign-off slack |
| Hold | >= 0, at FF too | +3.1 ps at FF, +9.2 ps at TT, +16.9 ps at SS, both modes; run c10 before its ECO: -3.6 ps func FF, -10.4 ps shift FF; c10_eco: +0.96 ps func FF, positive at every corner in both modes | runs c9_eco2, c10, c10_eco, sign-off slack |
| Register clock | 1,886 ps, divided from core_clk | defined in the SDC | flow/constraints/func.sdc |
| Scan shift | 100 MHz | shift mode SDC at 10 ns; shift through all 8 chains passes on the final database of run c9_eco2 | tests/signoff/scan_shift.sh |
| Uncertainty | 28 ps setup, 8 ps hold | as the SDC sets | flow/constraints/func.sdc |
| Port budgets (toe 613, dma 377, sgl and evt 470, csr 849 ps) | as stated | set from the mean clock arrival | `signoff run --early` in CI |
| Clock skew, insertion delay | 80 ps, 350 ps (420 ps reg_clk) | sign-off's extraction, SS: core_clk 265.0 to 330.3 ps, skew 65.2 ps; reg_clk 290.5 to 324.4 ps, skew 33.9 ps; FF: core_clk 179.7 to 222.6 ps, skew 42.9 ps. Run c9_eco2 at SS: core_clk 247.4 to 301.9 ps, skew 54.5 ps | run c11 before its ECO, run c9_eco2, tests/signoff/clock_tree.tcl |
| Clock slew at the tree's pins | sign-off clocks limit, 60 ps at TT | 45.8 ps at worst (u_crc.beat_sum_q[1]/CLK); 65.2 ps on one leaf in run c9_eco | run c9_eco2, sign-off clocks |
| Slew, capacitance, fanout | Liberty limits (320 ps) | no pin over, worst slew 301.3 ps at SS; 77 pins over in run c9 | run c9_eco2, sign-off electrical |
| SLVT share | at most 32% | 9.27% on the final database of c9_eco2, 11.42% on c10's routed database | runs c9_eco2, c10, tests/signoff/cell_mix.tcl |
| Outline | height 1.4 times width, 50% start | 181.44 x 254.88 um, 49.4% at floorplan, 53.5% final | runs p2, c9_eco2 |
| Signal layers | M1 to M7 outside reserved tracks | global route on M2 to M7 with the reserved tracks taken out, no overflow; detailed route with no router violation; sign-off routing and drc pass | runs c9, c9_eco, c9_eco2 |
| Static IR drop | at most 3% per rail | VDD 1.57% (11.0 mV), VSS 1.90% (13.3 mV) with 120 feed points per rail; 1.93% and 2.97% in run c9_eco2 with the old bump pattern | run c10 before its ECO, sign-off ir |
| Reserved tracks, clock layers, padding | zero violations | routed database: no shape on a reserved track, padding intact on 25,055 cells; 28,611 clock trunk shapes below M5 outside the via stacks' reach of 0.082 um (28,578 in run c10, 20,720 in run c9_eco2) | run c11 before its ECO, tests/signoff/manufacturability.tcl, open |
| Size | about 48,000 instances | 71,489 synthesized cells; 87,013 core cells after the tree, repair and global routing in run c12 (100,321 in run c11, 93,261 in run c9) | runs p2, c9, c11, c12 |
| Coverage | 90% lines and branches | 99.0% lines, 97.95% branches | `signoff run --only coverage`, commit 54b899b |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `signoff run --only mutants`, commit 54b899b |

Insertion delay is counted from the first cell behind the core_clk port. The BUFx4 that the
constraints place outside the block adds 44.9 ps at SS. The design is about 48% above the planned
48,000 instances; the size section of the specification says why.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `kudus_ddp` |
| models/ | behavioural models of the three SRAM macros, with the macros' own pins |
| tb/ | top-level testbench and reference model |
| model/ | Murphi models of the message protocol and the combine pipeline (`make model`) |
| tests/ | unit benches, the four-state reset test, the flow checks |
| flow/ | rules script, SDC by mode, ORFS configuration, stage runner, floorplan, grid, scan, clock tree, repair, ECO, hand-off and hook scripts |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, sign-off summary lines and the layout picture |

## Tools

The project needs OpenROAD-flow-scripts with ASAP7 (`FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, Python 3 and the sign-off command `signoff`, which judges every result. `make model`
also needs Rumur (Debian package `rumur`).

## Building and testing

The test command, which CI runs:

```
make ci
```

It runs the unit benches, the four-state reset test, `signoff run signoff/kudus_ddp.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with the placement and
floorplan checks, and `signoff run --early` on the placed database. Other targets: `make platform`
(rules script), `make synth`, `make floorplan`, `make place`, `make stage-report STAGE=3_place`,
`make stage-picture STAGE=3_place` and `make model`. build/ holds every result and can be a link to
a cache folder.

`make signoff VARIANT=name` builds everything from synthesis to GDS stage by stage
(flow/stages.py), runs the ECO in the variant `name_eco`, and then runs the four-state test, the
own checks on the final database (scan shift, manufacturability, clock tree at each corner, cell
mix), `signoff run signoff/kudus_ddp.toml -D variant=name_eco` in both modes, and `make handoff`. A
stage is reused when the content of its inputs (sources, scripts, tool versions and thread count)
is the same as at its last run, so a run that stops goes on from the stage it was in;
build/flow/stage_times.txt keeps each stage's time. `make flow` stops at GDS, and `make eco` runs
the ECO alone on a variant's routed database. The ECO (flow/eco/routed_eco.tcl) times the routed
database on sign-off's extraction of each corner and first swaps thresholds, which keeps every wire
(flow/eco/vt_swap.tcl: SLVT on the cells of failing setup paths, LVT on one data cell of each path
short of the 5 ps hold margin, where setup slack allows). Only when setup or hold is still below
zero, or a slew or capacitance limit is broken, does it add cells (flow/eco/cell_eco.tcl: leaf
buffers, load buffers and repeaters, sizing for setup and buffers for hold with the 5 ps margin, at
the driver, at the endpoint or further up the fastest path) and route the nets it changed
(flow/eco/eco_route.tcl, one incremental pass and then repair passes through the router's step
interface). If the router stops with DRT-1231 the stage runner clears the stopping cell's nets and
tries again, and the third try routes every signal net from its guides. Everything runs at 8
threads (`NUM_CORES`) and takes hours; detailed routing peaks at 39 GB, so only one route runs at
a time. It stays out of CI.

`make handoff VARIANT=name` writes the hand-off set into the variant's `handoff` folder: the GDS,
the netlist, the abstract LEF (checked by tests/signoff/abstract_tracks.py), the pin order, the SDC
per mode and corner, a Liberty view and the SPEF per corner, and the rules script.
`make handoff-compare` compares the Liberty views with the block's own timing.
`make bump-sources` prints the supply feed points for the sign-off configuration from a floorplan
database.
