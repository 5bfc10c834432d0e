# Kudus-DDP

Kudus-DDP checks the iSCSI data digest and places Data-In payload directly into host memory for one
receive port of a storage HBA. It takes PDU segments from the TCP offload engine on a 256-bit
AXI4-Stream, possibly out of order, folds each segment into a CRC32C partial, combines the partials
of a PDU by multiplication with x^(8n) mod P, looks the initiator task tag up in a 1,024-entry task
table, maps the buffer offset through a 512-element SGL cache and writes the payload over a 256-bit
AXI4 write master. Digest errors and task completions leave on a 64-bit event stream. The block is
hardened flat as `kudus_ddp` on ASAP7 at 943 ps (1.06 GHz), with nine SRAM macros.

![kudus_ddp after detailed routing, run c8](runs/c8_detailed_route.png)

The picture is run c8 after detailed routing: the four task macros along the south edge in the
west, the two accumulator register files east of them, and the SGL cache macros hanging from the
north edge in the east.

## Status

The design is **not signed off**. The RTL is frozen as of commit 3fba07a, the last change under
rtl/, with the outline of 181.44 x 254.88 um. Run c8 takes the placement of run c6 through the clock
tree, repair, global and detailed routing (no router violation), fill and GDS, and the whole sign-
off ran on it in groups. Setup is met in both modes at every corner, and gatesim, equiv, rtl,
crossings, lvs, power, placement, grid and antenna pass. Open are small hold misses (12.6 ps at
worst, mostly scan inputs), the unbuffered scan enable tree (slew), a 11.7% VDD drop near the
accumulator register files, 806 clock trunk jogs on M4, and the listing of constant AXI4 fields. The
checks macros, routing, drc, clocks, sdc, constrained and exceptions were still running when this
pass ended. runs/c8_first_pass.rst has every result, and signoff/pending lists what is open. Flow
figures come from the runs named in the table, whose commits are in runs/index.rst; the bench,
coverage and mutant figures come from the commit that carries this README.

| target | limit | measured | source |
|---|---|---|---|
| Throughput (throughput_gbps) | at least 271 Gb/s | 271.47 Gb/s | bench, `+test=workload` |
| Ingress to W beat on an SGL hit (hit_latency_cycles) | at most 13 cycles | 13 | bench, largest over the twelve runs |
| Core clock at SS, setup | 943 ps, WNS >= 0 | met in func and shift at every corner | run c8, sign-off slack |
| Hold | >= 0, at FF too | -9.5 ps func FF (195 endpoints), -12.6 ps shift FF (205 endpoints) | run c8, sign-off slack, open |
| Register clock | 1,886 ps, divided from core_clk | defined in the SDC | flow/constraints/func.sdc |
| Scan shift | 100 MHz | shift mode SDC at 10 ns; shift through all 8 chains passes on the final database of run c8 | tests/signoff/scan_shift.sh |
| Uncertainty | 28 ps setup, 8 ps hold | as the SDC sets | flow/constraints/func.sdc |
| Port budgets (toe 613, dma 377, sgl and evt 470, csr 849 ps) | as stated | set from the mean clock arrival | `signoff run --early` in CI |
| Clock skew, insertion delay | 80 ps, 350 ps (420 ps reg_clk) | final SPEF, SS: core_clk 265.1 to 320.1 ps, skew 55.0 ps; reg_clk 276.9 to 301.1 ps; FF skew 44.0 ps | run c8, tests/signoff/clock_tree.tcl |
| SLVT share | at most 32% | 10.2% after global routing | run c8 |
| Outline | height 1.4 times width, 50% start | 181.44 x 254.88 um, 49.4% at floorplan, 53% after global routing | runs p2, c8 |
| Signal layers | M1 to M7 outside reserved tracks | global route on M2 to M7 with the reserved tracks taken out, no overflow; detailed route with no router violation | run c8 |
| Static IR drop | at most 3% per rail | 11.7% on VDD near the accumulator register files | run c8, sign-off ir, open |
| Reserved tracks, clock layers, padding | zero violations | final database: no shape on a reserved track, padding intact on 25,171 cells; 806 clock trunk jogs on M4 | run c8, tests/signoff/manufacturability.tcl, open |
| Size | about 48,000 instances | 71,517 synthesized cells, 92,734 after the tree, repair and global routing | runs p2, c8 |
| Coverage | 90% lines and branches | 99.0% lines, 97.9% branches | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `signoff run --only mutants` |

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
| flow/ | rules script, SDC by mode, ORFS configuration, floorplan, grid, scan, clock tree and hook scripts |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and the layout picture |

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
`make stage-picture STAGE=3_place` and `make model`. build/ holds every result and can be a link to a
cache folder.

`make signoff` builds everything from synthesis to GDS, runs `make eco` and then runs the
four-state test, the own checks on the final database (scan shift, manufacturability, clock tree
at each corner, cell mix) and `signoff run signoff/kudus_ddp.toml` in both modes on the ECO's
result. `make eco` times the routed database on sign-off's extraction of its final layout, adds
hold buffers, repairs the scan enable tree's slew, lifts the clock trunk off M4 and routes again,
in the variant `VARIANT_eco` (flow/eco/routed_eco.tcl). It all takes hours and stays out of CI.
`VARIANT=name` keeps a run's results apart, and the sign-off configuration takes the same name
(`-D variant=name`). `make handoff` writes the abstract LEF and a Liberty view for each corner
beside the final database, which also holds the netlist, the SPEF and the GDS.
