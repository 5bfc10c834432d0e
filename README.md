# Kudus-DDP

Kudus-DDP checks the iSCSI data digest and places Data-In payload directly into host memory for one
receive port of a storage HBA. It takes PDU segments from the TCP offload engine on a 256-bit
AXI4-Stream, possibly out of order, folds each segment into a CRC32C partial, combines the partials
of a PDU by multiplication with x^(8n) mod P, looks the initiator task tag up in a 1,024-entry task
table, maps the buffer offset through a 512-element SGL cache and writes the payload over a 256-bit
AXI4 write master. Digest errors and task completions leave on a 64-bit event stream. The block is
hardened flat as `kudus_ddp` on ASAP7 at 943 ps (1.06 GHz), with nine SRAM macros.

![kudus_ddp final layout, run e1_eco2](runs/e1_eco2_final.png)

The picture is the final layout of run e1_eco2 (the repaired RTL); as in release 1.0 it has the four task macros along the south edge in the
west, the two accumulator register files east of them, and the SGL cache macros hanging from the
north edge in the east.

## Status

The RTL on main is the repaired RTL of commit 91da8da; the commits after it change the bench, the
whole-block latency bench, documents and run records, not the RTL, constraints or flow. Run e1 laid
it out: `taskset -c 0-11 make signoff VARIANT=e1 NUM_CORES=12` in a fresh clone of 91da8da, all
stages in 2 hours 30 minutes (runs/e1_repaired_rtl.rst). Its sign-off (runs/e1_eco2_signoff.txt)
is SIGNOFF FAIL with 24 checks passed: setup +16.8 ps at SS, hold +5.3 ps at FF in both modes,
drc, lvs, routing, electrical, clocks, equiv and mutants pass, and gatesim, power, ir and record
fail. So the repaired RTL is not signed off, and release 1.0 (below) remains the last signed-off
layout. signoff/pending lists each open item with its figure.

Open on main:

- Throughput on the 1,448-byte workload. Gate simulation reseeds the bench's stimulus, and the
  final netlist reads 270.94 Gb/s; the RTL reads 270.68 to 270.94 at bench seeds 2 to 7 and 271.24
  only at the default seed. The cycles lost are the debt hold at two owed W beats. power and ir
  did not run, since their activity run is that workload. runs/v4_debt_level.patch (hold at three
  owed beats, workload measured in four rounds) passes the bench at three seeds, but the latency
  bound of the specification does not yet cover it, so it is not in the RTL.
- Hit latency of back-to-back short segments cut at unaligned host pages: 36 cycles against 13
  (pages run, a listed case; specification, Known limitations; runs/v3_short_cut_segments.rst).
  Every other case of the bench is at most 13. The figure hit_latency_cycles is 36.
- Clock trunk layers: 159 shapes below M5 away from any pin on run e1_eco2 (release 1.0: 28,710).
- runs/signoff.csv holds release 1.0's figures; run e1 was not recorded.

Closed since release 1.0 (each with a test that failed before its mend, in tb or tests/units):
stray write responses before the AW transfer, LIST_BASE across a register reset, the flow's
constraint hashing, short-segment throughput of the task unit, and hit latency behind single cuts
and over long segments. The whole-block latency bench (`make latency-bench`) passes with seeds 1
to 5. `signoff run signoff/kudus_ddp.toml --only lock,design,bench,coverage,mutants` on commit
5b43f40 passes: bench 15 of 15, lines 98.96%, branches 97.65%, mutants 28 of 30 and 19 of 20
(runs/v1_surviving_mutants.rst for the three survivors). CI (`.ci/run`, `env -i`, empty HOME,
`NUM_CORES=3`) ran on commit 099a670 in 38 minutes without an error.

Release 1.0 is made (see Release). Run c13 is one `make signoff VARIANT=c13 NUM_CORES=12` in a
fresh clone of commit b59c4a2 with an empty build folder. It built the block from synthesis to
GDS, ran both ECO rounds, the four-state test, the own checks, the sign-off command and the
hand-off views in one command, in 3 hours 29 minutes. The sign-off command gives SIGNOFF PASS on
its final variant c13_eco2 in both modes at every corner (29 checks passed, the lock check among
them; five not applicable), and so does `signoff run signoff/kudus_ddp.toml -D variant=c13_eco2
--release` on the same build (runs/c13_eco2_signoff.txt). Every own check passes but the
manufacturability report, which fails on the clock trunk layers and is listed in signoff/pending;
so `make signoff` ends with an error. The figures in the table below come from run c13_eco2
unless the row names another run; the bench, coverage and mutant figures come from the RTL of
commit 54b899b, with the fence, and were run again by c13's sign-off. runs/c13_release.rst tells
run c13 in full, and runs/index.rst lists every run and its commit. Run c14 repeated the same
command from a fresh clone of b59c4a2 on another machine and read the same figures
(runs/c14_release_repeat.rst), so release 1.0 is reproducible from its commit.

Release 1.1 is in work (see Release 1.1) and not made. Since commit dbbf788 the flow on main
builds the release 1.1 clock tree in place of the 1.0 tree, routes the clock trunk alone before
detailed routing, and the RTL takes the task bank select change, so `make signoff` on main no
longer repeats run c13. Earlier commits after b59c4a2 fixed the shift-mode constraints, which now
leave test_mode free (flow/constraints/shift.sdc) and so time the 319 CSR registers in shift mode,
and gave the hand-off views an arc on every port (flow/handoff). The new flow's figures so far
come from runs d1 and d2 (tree stage and global routing, runs/d1_tree_flow.rst); its first full
run with sign-off is run d3 (runs/d3_tree_signoff.rst). CI (`.ci/run`, empty HOME,
`NUM_CORES=3`) passed on ff2c98c in 29 minutes; its run on dbbf788 is in runs/d3_tree_signoff.rst.

Closed by run c13:

- One `make signoff` from a fresh checkout to SIGNOFF PASS. The capture clock swaps of the ECO
  (flow/eco/vt_swap.tcl) now run in the first round, which closed setup there (-18.77 ps on
  sign-off's extraction before the ECO, +2.29 ps after it); the second round read the extraction of
  the first round's routed result, found nothing to mend and took its files (3.4 minutes with the
  extraction).
- The ECO route ran without a DRT-1231 stop (278 nets with a window cut on a pin cleared, 307 nets
  routed, no violation after four passes in 38.3 minutes).
- Up to the ECO, run c13 at 12 threads reads as run c12 at 8: the global-route estimates, the
  router's violations after each of its seven iterations, and the extraction before the ECO.
- CI (`.ci/run`, empty HOME) passed on commit b59c4a2 in 23 minutes (`NUM_CORES=3`), on
  05ac4e4 in 14 minutes (`NUM_CORES=4`), on 25dac93 in 17 minutes (`NUM_CORES=12`) and on
  9cf3f31 in 25 minutes (`NUM_CORES=3`, beside a routing trial); the later commits change only
  README.md, runs/, the pending row's text and the trial scripts in flow/trials/trunk_scratch.

Open:

- Clock trunk layers: 28,710 trunk shapes below M5 outside the via stacks on run c13_eco2 (run
  c12_eco2: 28,632; run c9_eco2, whose tree had fewer trunk nets: 20,720). Most are short M2 to M4
  pieces (26,296 are shorter than 0.5 um). Five fixes were tried, three of them judged on a routed
  database of the block, and all three missed: trunk guides on M5 and M6 in the flow (every run
  since c9); routing obstructions just outside every trunk pin window (runs/a2_pin_window_walls.rst,
  form a2c: 31,394 shapes, 898 router violations left); and the trunk routed alone on a scratch
  database with M2 to M4 blocked outside holes at the trunk pins, its wires copied into the block
  as FIXED before the flow's detailed routing (runs/t3_trunk_scratch_route.rst, run t3: 19,658
  shapes with no router violation, 28% fewer than run c13's routed database; a second form with
  the holes of different nets cut apart, copying also the nets whose scratch markers are only
  against obstructions, run t5: 14,455 shapes with no router violation, the best figure; trial
  scripts then in flow/trials/trunk_scratch, now the flow's trunk stage in flow/trunk). Two more stopped
  short of a routed database: a trunk-first routing pass (runs/t1_trunk_first_routing.rst) and a
  strap clearance with a scratch trunk pass on the example design (runs/t2_strap_clearance.rst).
  Cause, as run t3 reads it: the detailed router takes one layer range for all nets, and the trunk
  pins stand so close (12,029 of 12,669 holes touch or near another net's) that the via stacks'
  short M2 to M4 pieces reach into neighbouring pins' windows (13,961 of t3's shapes) or run up to
  72 nm beyond their own (4,286). signoff/pending keeps the row with these figures.
- Time of the whole command at 8 threads. Run c13 took 3 hours 29 minutes at 12 threads (2 hours
  56 minutes of stages, 76.4 minutes of them detailed routing and 38.3 the ECO route); the aim was
  about 4.5 hours at 8 threads, and the whole command has not run at 8 threads. Run c12's stages
  at 8 threads took about 5 hours 40 minutes, with a scan test beside its first routing pass.
  The ECO route's first pass still visits every window of the die (16.3 minutes at 12 threads).
- Mutant 13 (an inverted clock on the second skid entry) survives; runs/v1_surviving_mutants.rst
  says why no two-state simulation can tell it apart.
- Shift-mode timing of release 1.0. With test_mode held at 1 by case analysis, OpenSTA dropped
  the divider gate's only rising CLK to GCLK arc, so neither the flow nor sign-off timed the 319
  CSR registers in shift mode, and release 1.0's shift figures leave them out. The constraints are
  fixed on main; on run c14's tree database they show 8 csr_ input hold misses at FF down to -2.9 ps
  ahead of repair. On release 1.0's routed database (run c14_eco2, sign-off's SPEF) the fixed
  constraints time all 319 CSR data pins in shift mode, the worst at +13.5 ps of hold at FF (own STA),
  and sign-off's timing checks pass with them (parasitics, slack, corners, constrained, clocks and
  sdc; `--only` in the clone of b59c4a2 with only the shift constraints replaced; shift-mode hold
  +4.03 ps at FF as before); sign-off as a whole was not run with them.
- Clock tree for release 1.1. The flow builds it since commit dbbf788 (specification, Clock tree
  for release 1.1): leaf drivers of at most 16 registers, a binary trunk of equal depth, threshold
  sizing for equal stage delay, trunk cells clear of the M5 strap pairs, and a stop check at the
  tree stage against the working targets. On run c14's placement (run d2) it passes them: core_clk
  skew 37.9 ps at SS and 37.2 ps at FF, insertion 292.8 ps, reg_clk's mean 12.0 ps (SS) and 3.3 ps
  (FF) before core_clk's, 160 trunk nets and 1,468 trunk pins (release 1.0: 5,601 and 12,670), no
  balance stage, and setup +0.31 ps and hold +10.0 ps after global routing without useful skew.
  Its routed and signed-off figures are open until run d3 is read.
- The Liberty views of release 1.0 have no arcs on the csr_ ports, reg_rst_n and scan_in[0] to
  scan_in[4]. The hand-off scripts on main write them (a func view without reg_clk, against the
  core_clk pin, and a shift view per corner); on run c14_eco2 with sign-off's SPEF all four views
  match the block's own timing to 0.0 ps on every setup and hold figure (integration notes). The
  views still leave out the derates
  and the clock uncertainty (integration notes, Liberty views).

The layout figures in the table are release 1.0's (run c13_eco2) unless a row names run e1; run
e1's are in runs/e1_repaired_rtl.rst and runs/e1_eco2_worst_paths.txt. signoff/pending lists what
is open with its figure.

| target | limit | measured | source |
|---|---|---|---|
| Throughput (throughput_gbps) | at least 271 Gb/s | 271.24 Gb/s at the default seed, the lowest of segments of 32 to 1,448 bytes; 270.68 to 270.94 on the workload at bench seeds 2 to 7 and 270.94 on run e1's final netlist (open) | bench on main, `+test=workload`; gatesim of run e1_eco2 |
| Ingress to W beat on an SGL hit (hit_latency_cycles) | at most 13 cycles for every byte, without outside backpressure (the block's own hold of the TOE counts) | 36 in the listed case of back-to-back short segments cut at unaligned host pages (open); 13 in every other case | bench on main, largest over the twelve runs |
| Core clock at SS, setup | 943 ps, WNS >= 0 | +2.3 ps (u_task.write_data_q[27]), met in func and shift at every corner; run c12_eco: -3.5 ps on the same endpoint | runs c13_eco2, c12_eco, sign-off slack |
| Hold | >= 0, at FF too | +4.0 ps at FF, +8.4 ps at TT, +5.3 ps at SS, both modes | run c13_eco2, sign-off slack |
| Register clock | 1,886 ps, divided from core_clk | defined in the SDC | flow/constraints/func.sdc |
| Scan shift | 100 MHz | shift mode SDC at 10 ns, +4,130 ps setup at SS; shift through all 8 chains passes on the final database | run c13_eco2, tests/signoff/scan_shift.sh |
| Uncertainty | 28 ps setup, 8 ps hold | as the SDC sets | flow/constraints/func.sdc |
| Port budgets (toe 613, dma 377, sgl and evt 470, csr 849 ps) | as stated | set from the mean clock arrival; port registers at most 24.6 ps (core_clk) and 32.7 ps (reg_clk) from the mean at SS | `signoff run --early` in CI, run c13_eco2 sign-off clocks |
| Clock skew, insertion delay | 80 ps, 350 ps (420 ps reg_clk) | SS: core_clk 271.0 to 339.9 ps, skew 69.0 ps; reg_clk 291.6 to 341.6 ps, skew 50.0 ps; FF: core_clk 183.4 to 221.5 ps, skew 38.1 ps | run c13_eco2, tests/signoff/clock_tree.tcl on the flow's extraction |
| Clock slew at the tree's pins | sign-off clocks limit, 60 ps at TT | 47.4 ps at worst (u_csr.task_data[2][10]/CLK) | run c13_eco2, sign-off clocks |
| Slew, capacitance, fanout | Liberty limits (320 ps) | no pin over, worst slew 279.1 ps at FF, 277.4 ps at SS | run c13_eco2, sign-off electrical |
| SLVT share | at most 32% | 12.23% of the standard cells | run c13_eco2, tests/signoff/cell_mix.tcl |
| Outline | height 1.4 times width, 50% start | 181.44 x 254.88 um, 49.4% at floorplan, 52.4% final | runs p2, c13_eco2 |
| Signal layers | M1 to M7 outside reserved tracks | global route on M2 to M7 with the reserved tracks taken out, no overflow; detailed and ECO route with no router violation; sign-off routing and drc pass | runs c13, c13_eco2 |
| Static IR drop | at most 3% per rail | VDD 1.57% (11.0 mV), VSS 1.90% (13.3 mV) with 120 feed points per rail | run c13_eco2, sign-off ir |
| Reserved tracks, clock layers, padding | zero violations | no shape on a reserved track, padding intact on 25,055 cells; 28,710 clock trunk shapes below M5 outside the via stacks' reach of 0.082 um (28,632 in run c12_eco2, 20,720 in run c9_eco2; 14,455 in trial run t5, not in the flow) | run c13_eco2, tests/signoff/manufacturability.tcl, open |
| Size | about 48,000 instances | 71,035 synthesized cells; 87,236 standard cells in the final layout; 87,013 core cells after global routing in run c12 (100,321 in run c11, 93,261 in run c9) | runs c12, c13_eco2 |
| Coverage | 90% lines and branches | 98.96% lines, 97.65% branches | `make signoff-ci` on main (release 1.0: 99.0% and 97.95%) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `make signoff-ci` on main (release 1.0: 29 of 30, 20 of 20) |

Insertion delay is counted from the first cell behind the core_clk port. From the clock edge to
that cell, the BUFx4 that the constraints place outside the block included, the clock tree check
counts 27.4 ps at SS.
The design is about 48% above the planned 48,000 instances; the size section of the specification
says why.

## Release

Release 1.0 of kudus_ddp is commit b59c4a2 and run c13 (variant c13_eco2). Releases are named by
commit; the tag v1.0 of the working repository does not travel with it.

- Run: `taskset -c 0-11 make signoff VARIANT=c13 NUM_CORES=12` in a fresh clone of b59c4a2 with an
  empty build folder, one command, 3 hours 29 minutes (runs/c13_release.rst).
- Signed off: the sign-off command in that command and `signoff run signoff/kudus_ddp.toml -D
  variant=c13_eco2 --release` on the same build both give SIGNOFF PASS, func and shift at every
  corner, 29 checks passed, the lock check and the record among them (runs/c13_eco2_signoff.txt).
  The own checks pass but for the manufacturability report: the four-state test, the scan shift
  through all 8 chains, the clock tree at SS and FF, and the cell mix.
- Hand-off: the same command wrote the GDS, the abstract LEF (reserved-track check passed), the
  netlist, the SDC per mode and corner, the SPEF and Liberty per corner, the pin order and the
  rules script into build/flow/results/asap7/kudus_ddp/c13_eco2/handoff; `make handoff-compare
  VARIANT=c13_eco2` wrote the Liberty comparison. The integration notes give its figures.
- Figures: every figure in the table above that names run c13 or c13_eco2 was read from that
  run's logs and reports.
- Open with its figure and cause: 28,710 clock trunk shapes below M5 outside the via stacks
  (signoff/pending, Status), after the fixes listed there; the best trial (run t3, not in the flow)
  left 14,455 (run t5).

## Release 1.1

Release 1.1 is to close the clock trunk rule with a clock tree that its own structure balances, in
place of the BUFx2 balance stages of 1.0, and to hand off views that time every port. It is not
made, and it is paused behind the RTL mends above, which its release run must include. Done so far, each on main:

- The trunk of the release database sorted by class and length (runs/c14_release_repeat.rst,
  `make trunk-census`): 5,271 of run c14_eco2's 5,601 trunk nets and 25,762 of its 28,710 shapes
  lie on nets of balance or skew stages.
- The tree plan, its reviews and the trial trees (runs/t11_clock_tree_trials.rst); the tree in the
  flow with its stop check, and setup_skew.tcl taken out (runs/d1_tree_flow.rst).
- The trunk stage (flow/trunk): the trunk routed alone with M2 to M4 blocked outside the pin
  windows and copied in as FIXED before detailed routing. On run d2's global-routed database the
  copied wires of 147 of 160 trunk nets have 100 shapes outside their windows; 13 nets are left to
  the ordinary router.
- The task bank select change (one-hot job_bank, 4 flops), made because run d2's global-route
  timing left u_task.write_data_q[27] at +0.087 ps with no useful skew. The unit benches and
  sign-off's bench, coverage and mutants checks pass on it with release 1.0's figures.
- The hand-off views and the shift-mode constraints (see Status, Open).

Still to do: read the full run of the new flow (run d3: routing, ECO, own checks, sign-off), and one
`make signoff` from a fresh checkout of the release commit at the start of a session, with the
`--release` run, the release table of 1.0 against 1.1 and the layout picture.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `kudus_ddp` |
| models/ | behavioural models of the three SRAM macros, with the macros' own pins |
| tb/ | top-level testbench and reference model |
| model/ | Murphi models of the message protocol and the combine pipeline (`make model`) |
| tests/ | unit benches, the four-state reset test, the flow checks |
| flow/ | rules script, SDC by mode, ORFS configuration, stage runner, floorplan, grid, scan, clock tree, trunk route, repair, ECO, hand-off and hook scripts; flow/trials holds the scripts of trials that are not part of the flow |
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

It runs the unit benches, the four-state reset test, the stage input check, `signoff run signoff/kudus_ddp.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with the placement and
floorplan checks, and `signoff run --early` on the placed database. Other targets: `make platform`
(rules script), `make synth`, `make floorplan`, `make place`, `make stage-report STAGE=3_place`,
`make stage-picture STAGE=3_place`, `make latency-bench` (outside CI, see Status) and `make model`. build/ holds every result and can be a link to
a cache folder.

`make signoff VARIANT=name` builds everything from synthesis to GDS stage by stage
(flow/stages.py), runs the ECO in the variant `name_eco` and a second ECO round on its routed
result in `name_eco2` (`ECO_ROUNDS`, 2 by default), and then runs the four-state test, the own
checks on the final database (scan shift, manufacturability, clock tree at each corner, cell
mix), `signoff run signoff/kudus_ddp.toml -D variant=name_eco2` in both modes, and `make handoff`.
The second round reads sign-off's extraction of the first round's routed result; when it changes
nothing it takes the first round's final files. The tree stage ends with `make check-tree-targets`
(the clock tree check against the working targets at each corner), and the flow stops when it
fails; between global and detailed routing the trunk stage (`make trunk-scratch`) routes the clock
trunk alone, and detailed routing and the ECO's routing copy its wires in as FIXED. A
stage is reused when the content of its inputs (sources, scripts, every constraint file and the
files that they source, tool versions and thread count) is the same as at its last run, so a run that stops goes on from the stage it was in;
build/flow/stage_times.txt keeps each stage's time. `make flow` stops at GDS, and `make eco` runs
the ECO alone on a variant's routed database. The ECO (flow/eco/routed_eco.tcl) times the routed
database on sign-off's extraction of each corner and first swaps thresholds, which keeps every wire
(flow/eco/vt_swap.tcl: SLVT on the cells and the capturing register of failing setup paths, LVT
on one data cell of each path short of the 5 ps hold margin, where setup slack allows, and LVT on
the capturing register's leaf driver, a buffer or a clock gate, of a setup miss that has nothing
left to swap, where the leaf keeps its hold). Only when setup or hold is still below
zero, or a slew or capacitance limit is broken, does it add cells (flow/eco/cell_eco.tcl: leaf
buffers, load buffers and repeaters, sizing for setup and buffers for hold with the 5 ps margin, at
the driver, at the endpoint or further up the fastest path) and route the nets it changed
(flow/eco/eco_route.tcl, one incremental pass and then repair passes through the router's step
interface). Before it routes, it also clears the nets whose wire is cut on a window line on a pin
of their own net, which stopped the router with DRT-1231. If the router still stops with DRT-1231
the stage runner clears the stopping cell's nets and tries again, and the third try routes every
signal net from its guides. Run c13 ran the whole command, both rounds included, at 12 threads
(`NUM_CORES=12`, pinned to 12 cores) in 3 hours 29 minutes; the default is 8 threads, at which
the command of today's flow has not run from start to end. Detailed routing peaks at 37 to 39 GB, so only one route runs at a
time. It stays out of CI.

`make handoff VARIANT=name` writes the hand-off set into the variant's `handoff` folder: the GDS,
the netlist, the abstract LEF (checked by tests/signoff/abstract_tracks.py), the pin order, the SDC
per mode and corner, a Liberty view per mode and corner, the SPEF per corner, and the rules script.
`make handoff-compare` compares the Liberty views with the block's own timing in both modes.
`make trunk-census SIGNOFF_DB=...` sorts the clock trunk of any database from the tree on by cell
class and net length, with the misses of the trunk rule on a routed one.
`make bump-sources` prints the supply feed points for the sign-off configuration from a floorplan
database.
