# Kudus-DDP

Kudus-DDP checks the iSCSI data digest and places Data-In payload directly into host memory for one
receive port of a storage HBA. It takes PDU segments from the TCP offload engine on a 256-bit
AXI4-Stream, possibly out of order, folds each segment into a CRC32C partial, combines the partials
of a PDU by multiplication with x^(8n) mod P, looks the initiator task tag up in a 1,024-entry task
table, maps the buffer offset through a 512-element SGL cache and writes the payload over a 256-bit
AXI4 write master. Digest errors and task completions leave on a 64-bit event stream. The block is
hardened flat as `kudus_ddp` on ASAP7 at 943 ps (1.06 GHz), with nine SRAM macros.

![kudus_ddp final layout, run c12_eco](runs/c12_eco_final.png)

The picture is the final layout of run c12_eco (run c12_eco2 differs from it only in the threshold
of two clock buffers): the four task macros along the south edge in the west, the two accumulator
register files east of them, and the SGL cache macros hanging from the north edge in the east.

## Status

Run c12_eco2 passes the sign-off command in both modes at every corner: `signoff run
signoff/kudus_ddp.toml -D variant=c12_eco2 --release` on commit ef00e5d gives SIGNOFF PASS (28
checks passed, six not applicable; runs/c12_eco2_signoff.txt). Its `--record` run, on the
scripts of commit a59e30d, had failed only the record check, because the pending list still held
the record row, which ef00e5d removes together with the new runs/signoff.csv. Release 1.0 is not
made (see Release). The block's own manufacturability report still fails. The figures in the
table below come from run c12_eco2 unless the row names another run; the bench, coverage and
mutant figures come from the RTL of commit 54b899b, with the fence, and were run again by the
sign-off of c12_eco2. runs/index.rst lists every run and its commit, and runs/c12_scan_order.rst
tells run c12 in full.

How c12_eco2 was built:

- Run c12 is a fresh clone of commit ecbb08d, moved forward four times: to ce82302 before
  detailed routing, then to d7da8ad, cbec840 and a3e8c0c before its ECO ran again. Every step
  changed only the ECO scripts and documents, and the stage runner reused each stage whose inputs
  were unchanged. `make signoff VARIANT=c12` built it
  through detailed routing (no violation, 150.9 minutes), the ECO edit and the ECO route (no
  violation after four passes, 88.7 minutes) to variant c12_eco, whose sign-off failed one item:
  setup at SS in the func mode, -3.5 ps on u_task.write_data_q[27]. Every other check passed, hold
  at +3.9 ps.
- On that path every data cell and both registers are SLVT, and the capture clock arrives 7.8 ps
  before the launch clock. The ECO's threshold swaps now may delay such a capture clock: the
  single-load clock buffers above the capturing leaf take LVT one at a time, each kept only if the
  worst setup slack rises and the leaf's registers keep 5 ps of hold (flow/eco/vt_swap.tcl, commit
  a59e30d). One more ECO round by the stage runner
  (`python3 flow/stages.py --variant c12_eco --eco-variant c12_eco2 --eco-only`) swapped two
  buffers (setup -3.51 to +2.54 ps on the ECO's reading of sign-off's extraction, hold unchanged
  at +3.91 ps), added no cell and routed nothing (extraction 4.5, edit 5.3, finish 8.6 minutes).

Closed since run c12 began:

- DRT-1231 in the ECO route. Run c12's ECO route stopped twice, 20 and 27 minutes in, on pins of
  nets that the ECO had not touched. The router keeps a wire cut at the edges of the windows that
  routed it, and on a routed net it finds the pins from the wire ends inside its window; where a
  cut lies on a pin of the same net and the pin's access points lie across the window edge, that
  window stops. All three stopping pins were such cuts. The ECO route now clears every net with a
  cut on a global-routing cell line lying on a pin of its own net (278 nets on c12's ECO) before it
  routes, and routes them again from their guides (flow/eco/eco_route.tcl, commit a3e8c0c); c12's
  ECO route then ran without a stop. The stage runner's fallback, a third try that routes every
  net, stays in place and did not run.
- A setup miss whose path has nothing left to swap: the capture clock swap above. Its leaf's worst
  hold read 13.63 ps after each swap because it is a scan hop inside the leaf
  (u_task.write_data_q[29] to write_data_q[25]/SI), whose two clocks move together; the D pins
  keep 31 to 52 ps and the one scan input fed from another leaf 24.0 ps (a probe on c12_eco2's
  final database with sign-off's extraction, scan_en and test_mode free).
- The integration notes carry run c12_eco2's figures, pins, clock tree, port slack, drop and
  Liberty comparison.
- CI (`.ci/run`, empty HOME, `NUM_CORES=4`) passed on commit f998ae1 in 23 minutes; the later
  commits change only README.md and runs/.

Open:

- One `make signoff` from a fresh checkout to SIGNOFF PASS. Run c12's one command ended at -3.5 ps
  setup; the second ECO round that closed it was started by its own command. The ECO's setup
  estimate for the nets it changes uses the timer's wire-load fallback, which read +0.66 ps where
  the routed nets gave -3.5 ps. `make signoff` now runs a second ECO round on the routed result of
  the first (flow/stages.py, `ECO_ROUNDS`); the stage runner alone ran two rounds on c12_eco2
  (variants c12_eco2t and c12_eco2t2, beside the release run): each read the extraction, changed
  nothing and took the previous round's final files, in 9.4 and 9.0 minutes. The whole command
  has not run with it, and a second round that adds cells routes again.
- Time of the whole command: 30 minutes to the tree, 26 minutes of global routing, 151 minutes
  of detailed routing and 89 minutes of ECO route at 8 threads for run c12, and about an hour of
  checks; 6 to 7 hours against the 4.5 aimed at, and a second ECO round adds about 10 minutes when
  it only swaps thresholds. The ECO route's first pass visits every window of the die (36.9
  minutes for 317 nets).
- Clock trunk layers: 28,632 trunk shapes below M5 outside the via stacks on run c12_eco2 (run c11:
  28,611; run c9_eco2, whose tree had fewer trunk nets: 20,720). Trunk guides are in the flow; a
  trunk-first routing pass (runs/t1_trunk_first_routing.rst) and a strap clearance with a one-pass
  scratch trunk route (runs/t2_strap_clearance.rst) were tried outside the flow and not routed on
  the block. signoff/pending keeps the row.

signoff/pending lists what is open with its figure.

| target | limit | measured | source |
|---|---|---|---|
| Throughput (throughput_gbps) | at least 271 Gb/s | 271.47 Gb/s | bench, `+test=workload` |
| Ingress to W beat on an SGL hit (hit_latency_cycles) | at most 13 cycles, without backpressure (a wait behind the resend fence counts as backpressure) | 13 | bench, largest over the twelve runs |
| Core clock at SS, setup | 943 ps, WNS >= 0 | +2.5 ps (u_task.write_data_q[27]), met in func and shift at every corner; run c12_eco: -3.5 ps on the same endpoint | runs c12_eco2, c12_eco, sign-off slack |
| Hold | >= 0, at FF too | +3.9 ps at FF, +8.5 ps at TT, +5.5 ps at SS, both modes | run c12_eco2, sign-off slack |
| Register clock | 1,886 ps, divided from core_clk | defined in the SDC | flow/constraints/func.sdc |
| Scan shift | 100 MHz | shift mode SDC at 10 ns, +4,129 ps setup at SS; shift through all 8 chains passes on the final database | run c12_eco2, tests/signoff/scan_shift.sh |
| Uncertainty | 28 ps setup, 8 ps hold | as the SDC sets | flow/constraints/func.sdc |
| Port budgets (toe 613, dma 377, sgl and evt 470, csr 849 ps) | as stated | set from the mean clock arrival; port registers at most 24.6 ps (core_clk) and 32.7 ps (reg_clk) from the mean at SS | `signoff run --early` in CI, run c12_eco2 sign-off clocks |
| Clock skew, insertion delay | 80 ps, 350 ps (420 ps reg_clk) | SS: core_clk 271.0 to 336.9 ps, skew 65.9 ps; reg_clk 291.6 to 341.7 ps, skew 50.1 ps; FF: core_clk 183.4 to 221.5 ps, skew 38.1 ps | run c12_eco2, tests/signoff/clock_tree.tcl on the flow's extraction |
| Clock slew at the tree's pins | sign-off clocks limit, 60 ps at TT | 47.1 ps at worst (u_csr.task_data[2][10]/CLK) | run c12_eco2, sign-off clocks |
| Slew, capacitance, fanout | Liberty limits (320 ps) | no pin over, worst slew 287.3 ps at SS | run c12_eco2, sign-off electrical |
| SLVT share | at most 32% | 12.23% of the standard cells | run c12_eco2, tests/signoff/cell_mix.tcl |
| Outline | height 1.4 times width, 50% start | 181.44 x 254.88 um, 49.4% at floorplan, 52.4% final | runs p2, c12_eco2 |
| Signal layers | M1 to M7 outside reserved tracks | global route on M2 to M7 with the reserved tracks taken out, no overflow; detailed and ECO route with no router violation; sign-off routing and drc pass | runs c12, c12_eco2 |
| Static IR drop | at most 3% per rail | VDD 1.57% (11.0 mV), VSS 1.90% (13.3 mV) with 120 feed points per rail | run c12_eco2, sign-off ir |
| Reserved tracks, clock layers, padding | zero violations | no shape on a reserved track, padding intact on 25,055 cells; 28,632 clock trunk shapes below M5 outside the via stacks' reach of 0.082 um (28,611 in run c11, 20,720 in run c9_eco2) | run c12_eco2, tests/signoff/manufacturability.tcl, open |
| Size | about 48,000 instances | 71,035 synthesized cells; 87,237 standard cells in the final layout; 87,013 core cells after global routing in run c12 (100,321 in run c11, 93,261 in run c9) | runs c12, c12_eco2 |
| Coverage | 90% lines and branches | 99.0% lines, 97.95% branches | sign-off of run c12_eco2, RTL of commit 54b899b |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off of run c12_eco2, RTL of commit 54b899b |

Insertion delay is counted from the first cell behind the core_clk port. From the clock edge to
that cell, the BUFx4 that the constraints place outside the block included, the clock tree check
counts 27.4 ps at SS.
The design is about 48% above the planned 48,000 instances; the size section of the specification
says why.

## Release

Release 1.0 is not made. The candidate is run c12_eco2 at commit ef00e5d:

- Signed off: `signoff run --release` passes on it (SIGNOFF PASS, func and shift, every corner),
  and the own checks but the manufacturability report pass: the scan shift through all 8 chains,
  the clock tree at SS and FF, the cell mix and the four-state test. The hand-off set (GDS, abstract LEF, netlist, SDC per
  mode and corner, SPEF and Liberty per corner, pin order, rules script) and the Liberty
  comparison were written from it by `make handoff` and `make handoff-compare`; the integration
  notes give its figures.
- Not met: release 1.0 needs one `make signoff` from a fresh checkout of the release commit.
  Run c12 was a fresh clone of ecbb08d moved forward four times, its one command ended at
  -3.5 ps, and the second ECO round, the own checks, sign-off and hand-off of c12_eco2 were
  started one by one. `make signoff` now runs that second round itself (commit 338eaab) and has
  not run from a fresh checkout since.
- Open with its figure: 28,632 clock trunk shapes below M5 outside the via stacks
  (signoff/pending, Status).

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
(flow/stages.py), runs the ECO in the variant `name_eco` and a second ECO round on its routed
result in `name_eco2` (`ECO_ROUNDS`, 2 by default), and then runs the four-state test, the own
checks on the final database (scan shift, manufacturability, clock tree at each corner, cell
mix), `signoff run signoff/kudus_ddp.toml -D variant=name_eco2` in both modes, and `make handoff`.
The second round reads sign-off's extraction of the first round's routed result; when it changes
nothing it takes the first round's final files. A
stage is reused when the content of its inputs (sources, scripts, tool versions and thread count)
is the same as at its last run, so a run that stops goes on from the stage it was in;
build/flow/stage_times.txt keeps each stage's time. `make flow` stops at GDS, and `make eco` runs
the ECO alone on a variant's routed database. The ECO (flow/eco/routed_eco.tcl) times the routed
database on sign-off's extraction of each corner and first swaps thresholds, which keeps every wire
(flow/eco/vt_swap.tcl: SLVT on the cells and the capturing register of failing setup paths, LVT
on one data cell of each path short of the 5 ps hold margin, where setup slack allows, and LVT on
the single-load buffers above the capturing leaf of a setup miss that has nothing left to swap,
where the leaf keeps its hold). Only when setup or hold is still below
zero, or a slew or capacitance limit is broken, does it add cells (flow/eco/cell_eco.tcl: leaf
buffers, load buffers and repeaters, sizing for setup and buffers for hold with the 5 ps margin, at
the driver, at the endpoint or further up the fastest path) and route the nets it changed
(flow/eco/eco_route.tcl, one incremental pass and then repair passes through the router's step
interface). Before it routes, it also clears the nets whose wire is cut on a window line on a pin
of their own net, which stopped the router with DRT-1231. If the router still stops with DRT-1231
the stage runner clears the stopping cell's nets and tries again, and the third try routes every
signal net from its guides. Run c12_eco2 was made before `make signoff` ran a second round: its
round ran alone, by `python3 flow/stages.py --variant c12_eco --eco-variant c12_eco2 --eco-only`
at commit a59e30d, when the runner did one round, and the own checks, `signoff run` and
`make handoff` followed by hand. Everything runs at 8
threads (`NUM_CORES`) and takes hours; detailed routing peaks at 39 GB, so only one route runs at
a time. It stays out of CI.

`make handoff VARIANT=name` writes the hand-off set into the variant's `handoff` folder: the GDS,
the netlist, the abstract LEF (checked by tests/signoff/abstract_tracks.py), the pin order, the SDC
per mode and corner, a Liberty view and the SPEF per corner, and the rules script.
`make handoff-compare` compares the Liberty views with the block's own timing.
`make bump-sources` prints the supply feed points for the sign-off configuration from a floorplan
database.
