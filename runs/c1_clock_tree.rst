First clock tree
================

We ran the flow from synthesis to the tree builder at commit 50b5287
with BUFx12, BUFx8 and BUFx4 buffers 60 um apart and the tree's wires estimated on M5, and stopped
the run in the post-tree repair. The tree itself took 50 s. A second build with the repair hook
left out gave the same tree, and its timing was read with the func mode's constraints at the slow
corner with placement parasitics and propagated clocks.

.. list-table::
   :header-rows: 1

   * - item
     - after placement (p2)
     - after the tree (c1), slow
     - after the tree (c1), fast
     - limit
   * - func setup WNS at SS
     - -3.8 ps
     - -490.9 ps
     -
     - 0
   * - core_clk insertion delay
     - ideal
     - 367.1 to 563.0 ps
     - 227.2 to 333.4 ps
     - 350 ps
   * - core_clk skew
     - ideal
     - 195.9 ps
     - 106.2 ps
     - 80 ps
   * - reg_clk insertion delay
     - ideal
     - 950.7 to 1,033.3 ps
     - 572.6 to 619.8 ps
     - 420 ps
   * - worst core_clk to reg_clk pair
     - ideal
     - 607.0 ps
     - 351.6 ps
     - 80 ps

Insertion delay and skew are from tests/signoff/clock_tree.tcl (flop and memory clock pins, one
corner a session, placement parasitics with the clock on M5).

Cause. The builder puts every clock gate's clock pin, 106 of them, on the macro tree of core_clk
with the nine memories (``Clock net "core_clk" for macros has 117 sinks``), and then inserts chains
of delay buffers ahead of the gates to balance that tree against the register tree. It found no
timing path to the registers behind the register clock's gate (``CTS-0179 No paths found for
pin u_csr.list_base_high[28]...``, 320 times), so the chain ahead of the divider gate came out at 25
buffers and put the CSR registers about 600 ps behind the core registers::

    22.0  848.0 ^ u_clock.u_divider_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     0.3 1028.7 ^ u_csr.list_base_low[13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    -490.9   slack (VIOLATED)

Setting -delay_buffer_derate 0 gave the same tree, so these chains do not come from the
macro-to-register balancing that the option scales.

Next. The tree needs a designed structure: a trunk on M5 to M7 that feeds the clock gates and the
register clusters from one level, the register clock's gate placed on that trunk, the memories'
clock pins hung on the register tree after the build, and the gated nets listed to the builder so
that it does not balance them with delay chains. The post-tree repair also stopped on scan_en
paths at -8.96 ns, because a multicycle path counted register clock cycles for the CSR flops; the
flow's constraints now bound scan_en by a 9 ns maximum delay instead.

Not run: hold repair, routing. The tree of this run was not kept.
