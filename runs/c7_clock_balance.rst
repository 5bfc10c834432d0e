Clock tree balanced by leaf
===========================

Run c6 left the tree 110 ps wide and 476 ps deep at SS. We read the arrivals of every clock
gate's group on c6's tree. Inside each group they lay within 5 to 20 ps, but the groups lay
anywhere from 366 to 476 ps. The tree builder had put the 108 clock gates and the 9 macros on
one tree and the 4,803 free registers on another, then matched the two with delay buffers ahead
of whole subtrees (3 on the register tree, 7 ahead of a task macro). The gates with 250 to 350
registers (ingress skid, beat FIFO, write data) sat three buffer levels above their registers
and set the latest arrival::

    u_ingress.g_skid[1].u_gate.u_icg -> clkbuf_0_ -> clkbuf_1_1__f_ -> clkbuf_leaf_7_ -> registers
    clkload496/A (CKINVDCx8, a dummy load added for balance)

We tried, on c6's placement, SLVT tree buffers, larger clusters and -no_insertion_delay. Each
moved the spread but not its cause. The fix, in flow/clock and the tree hooks:

- Gates with more than 64 registers are cloned before the build, each copy clocking one
  placement cluster (46 gates, 138 copies). The divider gate keeps its single output, because
  reg_clk is defined there, and its clock pin moves up to the tree's first buffer.
- The macro clock pins come off before the build and each gets its own buffer afterwards, fed
  from the net that feeds the nearest leaf of the register tree.
- The builder's delay buffers (40) are taken out, and every leaf that is early is delayed at its
  input by BUFx2 stages. A leaf gets the number of stages that best splits its shortfall at SS
  and at FF, because the BUFx2 stage halves from SS to FF while wire delay does not. Balancing at
  SS alone (first try of this run) left 60 to 75 ps between leaves at FF.
- Tree buffers are BUFx16f and BUFx12 in SLVT, with no dummy loads.

The balance passes inserted 4,099 BUFx2 cells. tests/signoff/clock_tree.tcl now counts insertion
from the first cell behind the core_clk port, leaving out the BUFx4 that the constraints put
outside the block (44.9 ps at SS, 26.2 ps at FF on this tree).

.. list-table:: Tree before routing, placement parasitics, clock wires on M5
   :header-rows: 1

   * - item
     - c6
     - c7
     - limit
   * - core_clk insertion at SS
     - 365.7 to 475.9 ps from the edge
     - 299.4 to 335.3 ps from the port (344.3 to 380.2 from the edge)
     - 350 ps
   * - core_clk skew, SS / FF
     - 110.3 ps / met
     - 35.9 ps / 16.9 ps
     - 80 ps
   * - reg_clk insertion at SS
     - 392.3 to 421.8 ps
     - 310.3 to 322.5 ps
     - 420 ps
   * - worst core_clk to reg_clk pair, SS
     - 58.3 ps
     - 19.6 ps
     - 80 ps
   * - hold buffers after the tree
     - 8,260
     - 13,890, stopped with hold at -36.3 ps
     -

Global routing
--------------

The tree passed its limits with placement parasitics, but global routing showed 85 leaves (the
read gates of three task banks) 130 to 150 ps behind the rest. One net of the gate tree,
clknet_3_0__leaf_core_clk, fed two buffers that the builder had placed in the channels between
the task macros (x = 21 and 64 um, y = 57 to 61 um). The router joined them across the macro
row, found no room on M6 there and went round under the row: 456 um of guides for a 116 um
bounding box, 397 ps of slew and 132.7 ps of wire delay at SS::

    clkbuf_3_0__f_core_clk/Y   75.7 fF   27.1   202.8 ^
    clkbuf_leaf_59_core_clk/A  slew 396.7 132.7  335.5 ^

Hold repair after global routing then stalled at -101.8 ps on the scan input of a bank3 read
register and was stopped after 40 minutes. Run c8 moves such buffers to the mouth of their
channel before balancing (flow/clock/channel_buffers.tcl). The global route of c7 without repair
(0 overflow, 19.3% of resources) went on to detailed routing as the first pass to GDS.
