=============================
Kudus-DDP integration notes
=============================

These notes are for the chip team that places two copies of ``kudus_ddp``, one for each port's
receive direction. The ports, registers and formats are in the Kudus-DDP interface, and the
behaviour is in the Kudus-DDP specification.

These notes describe release 1.0. The hand-off set and the figures below come from run c13_eco2,
the final variant of run c13: one ``make signoff`` from a fresh checkout of commit b59c4a2, which
ends with SIGNOFF PASS from the sign-off command in both modes at every corner (see the README's
Release section). The open item that concerns the chip is the clock trunk layers: trunk nets must
keep to M5 to M7 apart from the via stacks to their pins, and the block's own manufacturability
report finds 28,710 trunk shapes below M5 outside those stacks in run c13_eco2. Every figure
below names the run that gave it.

Instance
--------

The block is one flat level with the parameter ``COMBINE_MULTIPLIERS`` at its default of 4. Both
copies use the same layout, and they share no signal.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - outline
     - 181.44 um by 254.88 um (run p2), fixed, with the core inset 2.16 um on every side
   * - macros inside
     - six fakeram_256x128, one fakeram_256x64, two fakeregfile_128x64
   * - signal pins
     - M4 on the west and east edges, M5 on the north and south edges
   * - supply pins
     - VDD and VSS, straps on M9
   * - chip routing over the block
     - only on the reserved M6 and M7 tracks, since the abstract covers every other layer
   * - placement
     - origin on a multiple of 0.064 um in R0 or MX (see Reserved tracks)

Pins
----

kudus_ddp_pin_order.txt (flow/handoff/pin_order.tcl) lists every signal pin of the final layout
by edge, in the order north, east, south, west, and along each edge from the die origin, with its
layer and centre. The supply pins lie on no edge and are left out.

.. list-table:: Pins by edge, run c13_eco2
   :header-rows: 1
   :widths: 9 7 7 13 64

   * - edge
     - layer
     - pins
     - shape (um)
     - ports, with their span along the edge from the die origin (um)
   * - north
     - M5
     - 433
     - 0.024 x 0.24
     - ``csr_`` (x = 7.3 to 33.0), reg_clk_phase (33.3), ``evt_`` (33.5 to 49.5), ``sgl_fill_``
       (49.7 to 81.3), ``sgl_req_`` (81.5 to 113.1)
   * - east
     - M4
     - 389
     - 0.24 x 0.024
     - ``dma_`` (y = 7.4 to 163.3)
   * - south
     - M5
     - 21
     - 0.024 x 0.24
     - core_clk, core_rst_n, reg_rst_n, scan_en, scan_in, scan_out, test_mode (x = 135.1 to
       173.3)
   * - west
     - M4
     - 352
     - 0.24 x 0.024
     - ``toe_`` (y = 51.2 to 203.7)

The sides follow the pin plan of the specification. The positions are those of runs c9_eco2, c10 and
c12_eco2 as well, since the floorplan places the pins; a new floorplan can move them, so the chip takes
them from the hand-off file.

Reserved tracks
---------------

One M6 track (horizontal) and one M7 track (vertical) in four is left free of block shapes for
chip routing over the block. The track pitch is 0.064 um and the wire width 0.032 um. The reserved
centre lines lie at 0.016 + 0.256 k um from the die origin, with k = 0 to 995 on M6 (y) and
k = 0 to 708 on M7 (x).

These lines are tracks of the kit's own M6 and M7 grid (offset 0.016 um, pitch 0.064 um), so a copy
placed in R0 or MX with its origin on a multiple of 0.064 um keeps them on the chip's tracks. The
die width is a multiple of 0.064 um, so in MY or R180 the M7 lines move by half a track, and the x
origin must then be an odd multiple of 0.032 um.

The abstract LEF (flow/handoff/abstract.tcl) covers M1 to M5, M8 and M9 whole. On M6 and M7 it
draws the obstruction as 80 nm stripes between reserved tracks, from 88 nm above one reserved
centre line to 88 nm below the next. The 88 nm are the half wire (16 nm) and the 72 nm spacing that
a shape wider than 32 nm needs. The chip router therefore sees every reserved track free, with room
for a wire of the default width and no wider. The tool's own abstract covers M6 and M7 whole and
would hide the tracks.

tests/signoff/abstract_tracks.py fails where an obstruction or pin shape of a LEF meets a reserved
track, and ``make handoff`` runs it on every abstract it writes. It passes on the abstract of run
c13_eco2.

Supply
------

VDD and VSS are the M9 straps of the block's mesh, 1.6 um wide on a 10 um pitch per rail, VDD and
VSS alternating 5 um apart. The grid script (flow/pdn.tcl) centres the VSS straps at
x = 8.22 + 10 k um and the VDD straps at x = 13.22 + 10 k um from the die origin, so that the bump
pattern below lands on them. Underneath are M8 pairs every 5.12 um, M5 straps and the M1 and M2
rails, and no supply straps on M6 or M7. Run c9_eco2 was built on the previous grid (M9 on a 10.8 um
pitch); runs c12_eco2 and c13_eco2 have the grid described here.

We assume that the chip feeds the straps from flip-chip bumps over the block in columns 50 um
apart, alternating VDD and VSS every 25 um along each column, so that each rail stands on a 50 um
square array and the rails have the same density. The pattern is centred on the die
(flow/power/bumps.tcl). It has four columns at x = 15.72, 65.72, 115.72 and 165.72 um, VDD rows
at y = 14.94 um and every 50 um above, and VSS rows 25 um above each VDD row, which gives 20 bumps
per rail with a 16 um pad under each. Every column lies 2.5 um from a strap of each rail, so each
pad covers two straps of its own rail. The drop is judged with current entering the covered straps
at the pad's centre and 6 um either side, 120 feed points per rail (the power sources of the
sign-off configuration, printed by flow/power/bump_sources.tcl). A chip that feeds the block more
sparsely, or whose bump grid lands elsewhere on the block, must check the drop again.

The limit is 3% of the supply per rail for static drop at the workload power. What the block does
not use of it is left to the chip.

.. list-table:: Static drop of the block
   :header-rows: 1
   :widths: 11 27 14 14 14 20

   * - run
     - bumps
     - feed points
     - VDD
     - VSS
     - left to the chip (VDD, VSS)
   * - c9_eco2
     - previous pattern, each rail on a 50 um array with VSS offset by half a pitch both ways
     - 90 VDD, 56 VSS
     - 1.93% (13.5 mV)
     - 2.97% (20.8 mV)
     - 1.07%, 0.03%
   * - c10, before its ECO
     - the pattern above
     - 120 per rail
     - 1.57% (11.0 mV)
     - 1.90% (13.3 mV)
     - 1.43%, 1.10%
   * - c12_eco2
     - the pattern above
     - 120 per rail
     - 1.57% (11.0 mV)
     - 1.90% (13.3 mV)
     - 1.43%, 1.10%
   * - c13_eco2
     - the pattern above
     - 120 per rail
     - 1.57% (11.0 mV)
     - 1.90% (13.3 mV)
     - 1.43%, 1.10%

In runs c12_eco2 and c13_eco2 VDD drops most at accumulator register file 0 (u_combine.u_accumulators.u_bank0)
and VSS at register file 1 (u_bank1); in run c9_eco2 both rails dropped most at register file 0.
The macro power behind the drop is an estimate (see Results and estimates).

Clocks and resets
-----------------

- core_clk runs at 943 ps in the functional mode and 10 ns in shift. The chip supplies this clock
  only.
- The block divides core_clk by two for its register clock reg_clk (1,886 ps), with a clock gate
  that passes every second core pulse, and runs only the CSR slave on it. In test mode every core
  pulse passes.
- reg_clk_phase must be high in the core cycle that ends on a rising edge of the chip's own
  530 MHz register clock. The divider loads from it while core_rst_n is low, so it must follow
  that clock through every core reset.

.. list-table:: Clock tree, run c13_eco2
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - limit
     - run c13_eco2
   * - core_clk insertion delay at SS
     - 350 ps
     - 271.0 to 339.9 ps
   * - core_clk skew at SS, at FF
     - 80 ps
     - 69.0 ps, 38.1 ps
   * - reg_clk insertion delay at SS
     - 420 ps
     - 291.6 to 341.6 ps
   * - reg_clk skew at SS
     - 80 ps
     - 50.0 ps
   * - core_clk edge to the first cell behind the port, with the BUFx4 outside, at SS
     -
     - 27.4 ps
   * - core_clk mean arrival at the registers, SS, TT, FF
     -
     - 304.0, 236.7, 202.1 ps
   * - reg_clk mean arrival at the registers, SS, TT, FF
     -
     - 310.2, 240.2, 203.6 ps
   * - port registers, farthest from the mean at SS
     - 47.15 ps core_clk, 94.3 ps reg_clk
     - 24.6 ps, 32.7 ps
   * - clock slew at TT
     - 60 ps
     - 47.4 ps

Insertion delay and skew come from tests/signoff/clock_tree.tcl on the final database and
the flow's extraction of it (6_final.spef), and count from the first cell behind the core_clk port; the row below them
gives the time from the edge at the BUFx4 that the constraints put outside the port to that cell.
The other rows come from the sign-off clocks check.

Both resets are synchronous and active low, and each is staged through one register of its own
domain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - reset
     - clock
     - minimum low
     - reset with it
   * - core_rst_n
     - core_clk
     - 4 core_clk cycles
     - TOE, PCIe DMA, SGL fetcher, event consumer
   * - reg_rst_n
     - reg_clk
     - 2 reg_clk cycles (4 core_clk cycles)
     - CSR master

After core_rst_n rises, the block clears its tables for about 260 core cycles and takes nothing on
its core ports until STATUS bit 0 reads 1. A core reset clears the task table, so software reloads
every running task afterwards.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers. The hand-off SDC names,
for every port delay, the register whose clock arrival is nearest that mean. Each input is driven
by a BUFx4_ASAP7_75t_R and each output sees 4 fF. The minimum input and output delays are 0, so the
chip keeps every input stable until the clock edge at the reference register, at FF too.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 28

   * - ports
     - clock
     - outside (ps)
     - inside (ps)
     - neighbour
   * - ``toe_``
     - core_clk
     - 613
     - 302
     - TOE, across the die behind a repeater channel
   * - ``dma_``
     - core_clk
     - 377
     - 538
     - PCIe DMA, adjacent on the east
   * - ``sgl_``, ``evt_``
     - core_clk
     - 470
     - 445
     - SGL fetcher and event consumer, north
   * - ``csr_``
     - reg_clk
     - 849
     - 1,009
     - CSR master, north
   * - reg_clk_phase, core_rst_n, scan and test ports
     - core_clk
     - 471.5
     - 443.5
     -
   * - reg_rst_n
     - reg_clk
     - 943
     - 915
     -

The inside figure is what is left of the period after the outside budget and the 28 ps setup
uncertainty. In shift mode every port has 5,000 ps on core_clk.

The table below is made by flow/reports/port_slack.py from sign-off's timing tables of the run
(func mode, and shift mode for the scan ports). The ports' hold at FF is at least +8.3 ps
(scan_in[1], shift mode) and +10.0 ps in the func mode (toe_tdata[15]).

.. list-table:: Worst slack at the ports, sign-off STA on run c13_eco2 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ports
     - setup at SS, inputs
     - setup at SS, outputs
     - hold at FF, inputs
     - hold at FF, outputs
   * - ``toe_``
     - +63.5 (toe_tdata[21])
     - +58.6 (toe_tready)
     - +10.0 (toe_tdata[15])
     - +62.3 (toe_tready)
   * - ``dma_``
     - +61.3 (dma_wready)
     - +152.3 (dma_wvalid)
     - +17.1 (dma_wready)
     - +39.1 (dma_wstrb[21])
   * - ``sgl_``
     - +42.9 (sgl_fill_valid)
     - +115.1 (sgl_fill_ready)
     - +15.1 (sgl_fill_data[124])
     - +45.7 (sgl_req_data[56])
   * - ``evt_``
     - +31.4 (evt_ready)
     - +141.2 (evt_valid)
     - +25.0 (evt_ready)
     - +44.0 (evt_data[59])
   * - ``csr_``
     - +513.1 (csr_awaddr[9])
     - +568.6 (csr_bvalid)
     - +46.9 (csr_wdata[8])
     - +36.7 (csr_rdata[27])
   * - core_rst_n
     - +252.4
     -
     - +15.3
     -
   * - reg_rst_n
     - +640.1
     -
     - +70.0
     -
   * - ``scan_``, scan_en (shift mode)
     - +4,130.1 (scan_en)
     - +4,720.2 (scan_out[1])
     - +8.3 (scan_in[1])
     - +56.6 (scan_out[5])

Sign-off keeps the worst path of each endpoint, so an input path into a register whose worst path
starts inside the block is not counted in the table.

Results and estimates
---------------------

.. list-table:: Sign-off figures of run c13_eco2
   :header-rows: 1
   :widths: 60 40

   * - figure
     - run c13_eco2
   * - worst setup slack, both modes, every corner
     - +2.3 ps (func, SS, u_task.write_data_q[27])
   * - worst hold slack, both modes, every corner
     - +4.0 ps (FF, both modes, u_task.u_bank2.u_sram.u_macro/wd_in[38])
   * - power, workload run (``+test=workload``, func mode, TT)
     - 87.37 mW
   * - of which the nine macros
     - 55.56 mW
   * - of which the clock network
     - 10.95 mW
   * - of which leakage
     - 1.53 mW
   * - SLVT share of the cells (limit 32%)
     - 12.23%
   * - standard cells, utilization
     - 87,236, 52.4%

The SRAM macros have a typical timing view only. Sign-off derates their delays by 10%, against 5%
for everything else, and every figure that rests on them is an estimate. That covers the timing of
every path into and out of the macros and the macro power, and with it the drop at the register
files. The power also leaves out glitch power, because the activity comes from a simulation
without cell delays.

System rules
------------

- The SGL fetcher answers miss requests in request order, one fill for each request.
- The TOE changes a slot's generation for every new PDU on that slot, and reuses a slot only once
  its previous PDU takes no more segments.
- Software stops the TOE for a task before it loads that task's entry again. Stopped means that the
  last beat of the task's last segment has left the ingress before the load is written, and the
  TOE handshake of that beat does not ensure it, because the ingress keeps up to two taken beats
  while the block holds the stream. The beat has left once toe_tready has been high in two
  consecutive cycles after its handshake.
- The PCIe DMA answers every write with a write response, as AXI4 requires. The block fences its
  own writes after a bad digest (the specification's Resend fence). The first burst of the first
  segment that arrives after the bad verdict waits until every earlier burst has its response, so
  the resent PDU's writes cannot be overtaken by those of the failed one. A write left without a
  response would therefore hold every later write of the block after the next bad digest. Each
  bad digest stops the block's AW issue for about one write-response latency.
- A write whose response has been taken lands before any later write to the same bytes, as AXI4
  requires also of a response given by an intermediate point.
- The PCIe DMA takes W beats before their AW, as AXI4 allows. The block presents a burst's AW about
  when its last W beat leaves, so that it can end a burst early when the TOE pauses (the
  specification's Burst commits and cuts). A slave that holds dma_wready low until it has the AW
  still works, because a stalled W beat makes the block present the AW within a few cycles, but it
  then loses about 3 cycles per burst. The bench measures this case for correctness, not for rate.

Runs c12_eco2 and c13_eco2 are built from RTL with the fence.

Hand-off views
--------------

``make handoff VARIANT=<variant>`` writes the set into
build/flow/results/asap7/kudus_ddp/<variant>/handoff/, beside the final database of that variant
(the ECO result, for example ``VARIANT=c13_eco2``). It needs 6_final.odb and sign-off's extraction,
which it makes with ``signoff run --only parasitics`` when missing, and it ends with the
reserved-track check on the new LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - file
     - contents
     - written by
   * - kudus_ddp.gds
     - final layout
     - copy of 6_final.gds
   * - kudus_ddp.lef
     - abstract with the pins, the M9 supply straps and the obstructions, striped on M6 and M7
     - flow/handoff/abstract.tcl
   * - kudus_ddp.v
     - flat netlist of the final layout, without supply pins
     - copy of 6_final.v
   * - kudus_ddp_slow.lib, kudus_ddp_fast.lib
     - timing views, func mode, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - flow/handoff/timing_view.tcl
   * - kudus_ddp_shift_slow.lib, kudus_ddp_shift_fast.lib
     - timing views, shift mode, SS and FF
     - flow/handoff/timing_view.tcl
   * - kudus_ddp_slow.spef, kudus_ddp_fast.spef
     - sign-off's extraction of the final layout
     - copy of sign-off's SPEF
   * - kudus_ddp_func_slow.sdc, kudus_ddp_func_fast.sdc, kudus_ddp_shift_slow.sdc,
       kudus_ddp_shift_fast.sdc
     - the block's constraints by mode and corner, each port delay with its reference register
     - flow/handoff/mode_sdc.tcl
   * - kudus_ddp_pin_order.txt
     - signal pins by edge with layer and position
     - flow/handoff/pin_order.tcl
   * - apply_rules.py
     - the rules script
     - copy of flow/rules/apply_rules.py

The kit's extraction rules have one corner, so in run c13_eco2 the slow and fast SPEF hold the same
extraction. The reference register is picked on the final layout for each corner, hence one SDC per
mode and corner.

The rules script copies the ASAP7 platform and applies the block's layout rules to the copy (the
reserved tracks, the clock layers and the padding), and writes the reserved track table
reserved_tracks.json beside it. From the repository root, ``python3 flow/rules/apply_rules.py``
(``make platform``) writes the project's copy to build/platform. Run outside the repository it needs
``--flow-home $FLOW_HOME --out DIR``. It needs Python 3.9 or later and the standard library only.

Liberty views
-------------

The views are written by OpenSTA (write_timing_model) on the final database and sign-off's SPEF,
one mode and corner a session, because with both corners loaded the fast view gets slow
clock-to-output times. The chip loads kudus_ddp_<corner>.lib in the func mode and
kudus_ddp_shift_<corner>.lib in shift mode. Every arc refers to the core_clk pin, since a model
can hold no internal clock.

.. list-table:: Arcs by mode
   :header-rows: 1
   :widths: 34 33 33

   * - ports
     - func view
     - shift view
   * - ``toe_``, ``dma_``, ``sgl_``, ``evt_``, core_rst_n, reg_clk_phase
     - setup and hold, clock to output
     - setup and hold, clock to output
   * - ``csr_``, reg_rst_n
     - setup and hold, clock to output, with a multicycle path of 2 at the chip
     - setup and hold, clock to output
   * - scan_in
     - setup and hold, not used
     - setup and hold
   * - scan_en
     - none, held at 0
     - setup and hold
   * - scan_out
     - clock to output, not used
     - clock to output
   * - test_mode
     - none, held at 0
     - none, held at 1

Ports that no register reads or drives have no arc in either view: csr_awaddr[1:0] and
csr_araddr[1:0] (the registers are word addressed) and the constant outputs (dma_awsize,
dma_awburst, dma_awcache, dma_awprot, 38 bits of sgl_req_data and evt_data[21:20]).

Register clock ports
~~~~~~~~~~~~~~~~~~~~

write_timing_model ties a check or a clock-to-output time only to a clock on a port of the block.
reg_clk is defined on the divider gate's output (u_clock.u_divider_gate.u_icg/GCLK), so the tool
found the margins of every CSR register and then dropped them. The views of run c13_eco2 therefore
have no arcs on the ``csr_`` ports and reg_rst_n, and none on scan_in[0] to scan_in[4], whose chains
begin with CSR registers. flow/handoff/timing_view.tcl now takes reg_clk out of the func SDC before
it writes the view. core_clk then reaches the CSR registers through the same gate with the same
latency, and their arcs refer to the core_clk pin.

The CSR registers take and change data only on reg_clk edges, every second core_clk edge, and
reg_clk_phase aligns these edges with the rising edges of the chip's register clock. The view's
checks stand on every core_clk edge, so without an exception the chip would time the CSR interface
in 943 ps instead of 1,886 ps. In the func mode the chip times the ``csr_`` ports and reg_rst_n
against core_clk at the block's pin with a multicycle path of 2 for setup and 1 for hold. The
multiplier counts core_clk cycles at the block's end of the path, the capture side for inputs and
the launch side for outputs.

.. code-block:: tcl

   set inputs [get_pins -filter "direction == input" [list $ddp/csr_* $ddp/reg_rst_n]]
   set outputs [get_pins -filter "direction == output" $ddp/csr_*]
   set_multicycle_path 2 -setup -end -to $inputs
   set_multicycle_path 1 -hold -end -to $inputs
   set_multicycle_path 2 -setup -start -through $outputs
   set_multicycle_path 1 -hold -start -through $outputs

Here ``$ddp`` is the block instance. On a small test chip (a register clock divided by two from
core_clk, one CSR master flop on each side of the func view at SS) these lines move the setup
relation of csr_awvalid and csr_bvalid from 943 ps to 1,886 ps and keep both hold checks on the
launching edge. The budgets of the port table (849 ps outside for ``csr_``, 943 ps for reg_rst_n)
still apply.

Shift view
~~~~~~~~~~

The shift view is written under the shift SDC (scan_en free, core_clk 10 ns), and the chip times
it single cycle on core_clk. test_mode is left free in that SDC, because with test_mode held at 1
by case analysis OpenSTA disables the divider gate's only rising CLK to GCLK arc, and the CSR
registers would see only falling clock edges and be timed neither in the view nor by the block's
STA. The view adds a false path from test_mode, which is a static pin and has no arc.

In the func view scan_in keeps its setup and hold arcs, since scan_en at 0 leaves the scan flops'
SI checks in place, and scan_out keeps its clock-to-output arcs. The scan ports carry nothing in the
func mode, and the chip need not time them there.

Comparison with the block's STA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare VARIANT=<variant>`` times the block itself on the same SPEF under the
hand-off SDC of each mode and writes kudus_ddp_liberty_compare_<corner>.txt (func) and
kudus_ddp_liberty_compare_shift_<corner>.txt beside the views (flow/handoff/compare_liberty.tcl).
The bare STA in these tables leaves out the driving cell, the derates, the clock uncertainty and
the clock reconvergence credit, none of which the view holds. The credit matters for the CSR
inputs only, because STA launches them from a reference register below the divider gate.

A comparison fails when a setup or hold figure of the view lies more than 1.0 ps from the bare
STA, or when a compared port has no arc in the view or no path in STA. Clock-to-output times must
exist but are not judged, and the earliest output change is not in the view at all.
``make handoff-compare`` runs all four comparisons and fails if any of them does. It compares 24
ports in the func mode (``toe_``, ``dma_``, ``sgl_``, ``evt_``, seven ``csr_`` ports and reg_rst_n)
and 11 in shift mode (scan_en, scan_in[0] to scan_in[7], scan_out[0] and scan_out[7]).

Measured on run c13_eco2, the func views differ from the block's STA on the core ports as follows.

- They leave out the 5% derates and the clock uncertainty (28 ps setup, 8 ps hold), take an ideal
  slew at core_clk and have no driver on the inputs. Their setup and hold figures are therefore 27
  to 57 ps smaller than the block's STA at SS and 20 to 47 ps smaller at FF, and their latest
  clock-to-output times 22 to 68 ps shorter at SS and 14 to 42 ps shorter at FF. Setup and hold
  are taken at the core_clk port, so a negative setup means that the input may settle after the
  edge reaches the port.
- Timed without the driving cell, the derates and the uncertainty (the bare STA), both views match
  STA to 0.0 ps on every compared input, and their latest clock-to-output times lie within 10.4 ps
  at SS and 4.8 ps at FF, except dma_awvalid, whose clock-to-output time in the view is 34.8 ps
  (SS) and 21.1 ps (FF) shorter than in STA, so the chip's setup checks on that output need that
  much more margin.
- Each output has one clock-to-output table, the latest, so the earliest output change comes up
  to 206 ps (SS) and 124 ps (FF) sooner than the view says (dma_awvalid). The chip's hold checks
  on block outputs must use the block's minimum output budget instead (minimum output delay 0
  against the reference register).

.. list-table:: View against block STA, run c13_eco2 (ps)
   :header-rows: 1
   :widths: 18 22 15 15 15 15

   * - port
     - figure
     - SS view
     - SS STA
     - FF view
     - FF STA
   * - toe_tdata[0]
     - setup
     - -148.0
     - -101.2
     - -122.4
     - -82.3
   * - toe_tdata[0]
     - hold
     - 186.7
     - 214.0
     - 149.2
     - 169.7
   * - dma_wready
     - setup
     - 138.3
     - 187.5
     - 39.1
     - 80.3
   * - dma_wready
     - hold
     - 179.7
     - 207.3
     - 142.6
     - 163.4
   * - dma_awvalid
     - clock to output, latest
     - 621.8
     - 689.5
     - 394.7
     - 436.5
   * - dma_awvalid
     - clock to output, earliest
     - 621.8
     - 415.7
     - 394.7
     - 270.6
   * - sgl_fill_valid
     - setup
     - 55.9
     - 113.0
     - 14.1
     - 61.2
   * - sgl_fill_valid
     - hold
     - 160.7
     - 189.4
     - 131.4
     - 152.9
   * - evt_valid
     - clock to output, latest
     - 570.0
     - 607.8
     - 365.2
     - 388.1
   * - evt_valid
     - clock to output, earliest
     - 570.0
     - 408.9
     - 365.2
     - 262.3
   * - scan_out[0]
     - clock to output, latest
     - 482.2
     - 506.9
     - 309.3
     - 325.3

On run c14_eco2 (a repeat of release 1.0) with sign-off's SPEF, `make handoff` and `make
handoff-compare` on main wrote and compared all four views: every comparison passes, each setup
and hold figure within 0.0 ps of the bare STA (38 judged figures in the func mode and 20 in shift
mode at each corner), and the latest ``csr_`` clock-to-output times within 2.4 ps at SS and 1.2 ps
at FF. The views handed off with release 1.0 were written by the old scripts and lack these arcs.

The new arcs were first written on the clock-tree database of run c14 (4_cts.odb) with
placement-estimated parasitics, before any final database of a run with them existed. The table
gives their range over each port group, with clock-to-output times at the 4 fF load of the SDC. The
shift view gives the same figures, to 0.1 ps, for every port that both views time. All four
comparisons pass, every setup and hold figure within 0.0 ps of the bare STA (38 judged figures in
the func mode and 20 in shift mode at each corner), and the ``csr_`` clock-to-output times lie
within 4.6 ps at SS and 2.3 ps at FF. Given the views of that database as the old script writes
them, the comparison fails on every ``csr_`` figure and on reg_rst_n (13 of 38, no arc), and on
scan_in[0] to scan_in[4] in shift mode (10 of 20) when test_mode is held at 1.

.. list-table:: New arcs, run c14 clock-tree database, estimated parasitics (ps)
   :header-rows: 1
   :widths: 24 12 24 20 20

   * - ports
     - view
     - figure
     - SS
     - FF
   * - ``csr_`` inputs (61)
     - func
     - setup
     - -280.6 to 184.0
     - -234.8 to 50.6
   * - ``csr_`` inputs (61)
     - func
     - hold
     - 240.9 to 341.2
     - 219.2 to 272.5
   * - ``csr_`` outputs (41)
     - func
     - clock to output
     - 512.0 to 825.0
     - 360.8 to 538.6
   * - reg_rst_n
     - func
     - setup
     - -185.9
     - -173.1
   * - reg_rst_n
     - func
     - hold
     - 252.4
     - 208.3
   * - scan_in[0] to scan_in[4]
     - shift
     - setup
     - -193.0 to -130.3
     - -138.5 to -93.3
   * - scan_in[0] to scan_in[4]
     - shift
     - hold
     - 190.6 to 254.7
     - 141.8 to 180.5
   * - scan_en
     - shift
     - setup
     - 404.2
     - 279.8
   * - scan_en
     - shift
     - hold
     - 195.5
     - 189.3
