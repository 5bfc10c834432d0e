# Kudus-DDP

Kudus-DDP checks the iSCSI data digest and places Data-In payload directly into host memory for one
receive port of a storage HBA. It takes PDU segments from the TCP offload engine on a 256-bit
AXI4-Stream, possibly out of order, folds each segment into a CRC32C partial, combines the partials
of a PDU by multiplication with x^(8n) mod P, looks the initiator task tag up in a 1,024-entry task
table, maps the buffer offset through a 512-element SGL cache and writes the payload over a 256-bit
AXI4 write master. Digest errors and task completions leave on a 64-bit event stream. The block is
hardened flat as `kudus_ddp` on ASAP7 at 943 ps (1.06 GHz), with nine SRAM macros.

![kudus_ddp final layout, run g1_eco2](runs/g1_eco2_final.png)

The picture is the final layout of run g1_eco2 (RTL of commit b99600d), the last layout that
finished; runs/h4_final.png is the routed layout of the RTL on main before its ECO. As in release 1.0 it has the four
task macros along the south edge in the west, the two accumulator register files east of them, and the SGL cache macros hanging from the
north edge in the east.

## Status

The RTL on main last changed in commit c1ecebd, and no layout of it has finished. Run h4,
`KUDUS_TREE_ADVISORY=1 taskset -c 0-9 make signoff VARIANT=h4 NUM_CORES=10` in a clone of the
working repository with an empty build folder (runs/h4_burst_cut_rtl.rst), routed and finished it:
global routing with no overflow, detailed routing with 0 violations after the fifth iteration, and
on sign-off's extraction setup -1.17 ps and hold -4.78 ps before the ECO and +5.15 ps and -0.97 ps
after its first round. The second round was adding cells for hold, and no sign-off had run, when
the session ended. Its tree stage missed the working targets: 44.8 ps of
core_clk skew at SS and 52.9 ps at FF against 40, with the read registers of task banks 1 and 2
about 20 ps later than the rest. The variable lets the flow go on past that miss; without it `make
signoff` stops at the tree stage. The last finished layout is run g1 of the RTL of commit b99600d
(runs/g1_early_lookup_rtl.rst, runs/g1_eco2_signoff.txt: SIGNOFF OPEN, 26 checks passed, only the
throughput goal open), and the layout figures in the table below are that run's. Only SIGNOFF PASS
is signed off, so the block on main is not, and release 1.0 (below) remains the last signed-off
layout.

Open on main:

- Throughput (throughput_gbps 269.65 Gb/s against 271). Segments over host pages that do not start
  on a 32-byte line need one W beat more than their data beats for every 4 KiB, and the W channel
  moves one beat per cycle, so 65,004-byte segments over such pages read 269.65 Gb/s against a W
  bound of 269.72, and 16,384-byte ones 270.42 against 270.55 (specification, Known limitations).
  No design with one 256-bit W beat per cycle can meet 271 Gb/s of TOE beats here. Every other
  stream of the workload run reads at least 271.25 Gb/s at seed 1 and 271.15 at seeds 2 to 6.
- The layout of the RTL of c1ecebd: run h4 was in its second ECO round when the session ended, so
  that round, the own checks and sign-off are still to run (above).
- The clock tree of the RTL of c1ecebd misses the tree stage's working skew target (above).
- Clock trunk layers: 137 shapes below M5 away from any pin on run g1_eco2 (release 1.0: 28,710),
  the manufacturability report's only miss.
- Mutants 14 and 24 survive (sign-off's mutants check in CI on commit cd3024f, 28 of 30 and 20 of
  20 in control); runs/v1_surviving_mutants.rst says why no bench run can tell them apart.

Closed since release 1.0, each with a test in tb/ or tests/units/ that fails on the RTL before its
mend: stray write responses before the AW transfer, LIST_BASE across a register reset, the flow's
constraint hashing, hit latency behind single cuts and over long segments, long segments placed as
their elements hit, the W backlog hold in place of the debt hold, throughput of short segments in
the task unit, the planners' rate, and hit latency at cuts (runs/v5_cut_latency.rst). The latest:

- Back-to-back PDUs of two data beats, each cut at a page boundary, over four tasks in four banks
  or in one bank, on aligned and unaligned host pages: 198.10 to 270.01 Gb/s and up to 20 cycles on
  the RTL of d65197a, 271.47 Gb/s within 12 cycles now. Each task's open update entry takes its
  credits and one good verdict, a second B register takes a write response every cycle, and the
  byte rotator feeds the W output register directly (specification, Task count and completion,
  Outstanding bursts, Pipeline).
- Hit latency behind a TOE pause inside a piece above its data lane: 14 to 19 cycles for pauses of
  7 to 12 cycles on the RTL of d65197a, 9 to 10 cycles now. A W beat that waits 2 cycles for its
  next data beat ends its burst with the lanes it has, and the burst planner hands off each burst
  only with the W side's commit (specification, Burst commits and cuts).

Checks on main: all twelve bench runs pass at seed 1 and the workload, pages and random runs at
seeds 2 to 6 on the RTL of c1ecebd, the workload and pages runs also with COMBINE_MULTIPLIERS 3 and
6 at seeds 1 to 3, and the unit benches, the four-state test and the latency bench (at most 12
cycles) pass. On the RTL of d65197a the workload, pages and axi runs fail. CI (`.ci/run` with
`env -i`, an empty HOME, FLOW_HOME and `NUM_CORES=3`) passed on commit cd3024f in 38 minutes,
beside run h4; the later commits change a sign-off excerpt, the clock tree check's advisory
switch, run records and this README. The patches runs/v3_credit_merge.patch and
runs/v4_debt_level.patch are trials that the RTL on main does not need; both apply with `git apply`
at commit cda57ae. runs/v5_boundary_hold.patch, runs/v5_descriptor_bypass.patch and
runs/v5_early_lookup.patch are the trial and the probes of runs/v5_cut_latency.rst; they apply at
commit d9c3ceb. runs/h4_early_added_backlog.patch is a trial of runs/h4_burst_cut_rtl.rst; it
applies at commit 1fe21d6.

The layout figures in the table below come from run g1_eco2 (RTL of b99600d) unless a row names
another run, and the bench figures from the bench on main. Release 1.0's own figures
are in its record (runs/c13_release.rst) and at its commit.

| target | limit | measured | source |
|---|---|---|---|
| Throughput (throughput_gbps) | at least 271 Gb/s | 269.65 Gb/s, the lowest stream: 65,004-byte segments over unaligned host pages at their W bound (open); every other stream at least 271.25 | bench on main (RTL of c1ecebd), `+test=workload`, seed 1 |
| Ingress to W beat on an SGL hit (hit_latency_cycles) | at most 13 cycles for every byte, without outside backpressure (the block's own hold of the TOE counts) | 12, the TOE pause case of the pages run 10; the latency bench at most 12 | bench on main (RTL of c1ecebd), largest over the twelve runs |
| Core clock at SS, setup | 943 ps, WNS >= 0 | +11.0 ps (evt_ready to the event queue's count), met in func and shift at every corner | run g1_eco2, sign-off slack |
| Hold | >= 0, at FF too | +4.9 ps at FF, both modes | run g1_eco2, sign-off slack |
| Register clock | 1,886 ps, divided from core_clk | defined in the SDC | flow/constraints/func.sdc |
| Scan shift | 100 MHz | shift mode SDC at 10 ns, +4,047 ps setup at SS; shift through all 8 chains passes on the final database | run f1_eco2, tests/signoff/scan_shift.sh |
| Uncertainty | 28 ps setup, 8 ps hold | as the SDC sets | flow/constraints/func.sdc |
| Port budgets (toe 613, dma 377, sgl and evt 470, csr 849 ps) | as stated | port registers at most 18.5 ps (core_clk) and 13.4 ps (reg_clk) from the mean at SS | run f1_eco2, sign-off clocks |
| Clock skew, insertion delay | 80 ps, 350 ps (420 ps reg_clk) | SS: core_clk 242.7 to 280.3 ps, skew 37.5 ps; reg_clk 241.9 to 264.2 ps, skew 22.3 ps; FF: core_clk skew 27.6 ps | run g1_eco2, tests/signoff/clock_tree.tcl on the flow's extraction |
| Clock slew at the tree's pins | sign-off clocks limit, 60 ps at TT | 53.4 ps at worst | run f1_eco2, sign-off clocks |
| Slew, capacitance, fanout | Liberty limits (320 ps) | no pin over, worst slew 277.3 ps at FF | run f1_eco2, sign-off electrical |
| SLVT share | at most 32% | 5.60% of the standard cells | run g1_eco2, tests/signoff/cell_mix.tcl |
| Outline | height 1.4 times width, 50% start | 181.44 x 254.88 um, 52.3% final | run f1_eco2 |
| Signal layers | M1 to M7 outside reserved tracks | global route with no overflow; detailed and ECO route with no router violation; sign-off routing and drc pass | run g1 |
| Static IR drop | at most 3% per rail | worst rail 2.01% (14.1 mV) with 120 feed points per rail | run g1_eco2, sign-off ir |
| Power | reported | 84.49 mW on the workload at TT | run g1_eco2, sign-off power |
| Reserved tracks, clock layers, padding | zero violations | no shape on a reserved track; 137 clock trunk shapes below M5 away from any pin (open) | run g1_eco2, tests/signoff/manufacturability.tcl |
| Size | about 48,000 instances | 77,819 synthesized cells; 84,089 standard cells in the final layout | run g1 |
| Coverage | 90% lines and branches | 99.13% lines, 98.21% branches | sign-off coverage check in CI, commit cd3024f |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (survivors 14 and 24) | sign-off mutants check in CI, commit cd3024f |

Insertion delay is counted from the first cell behind the core_clk port. The design is about 62%
above the planned 48,000 instances; the size section of the specification says why.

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
