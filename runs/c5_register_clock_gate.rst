Clock tree with reg_clk taken out of the build
==============================================

Run c1's delay chain ahead of the divider gate came with 320 warnings that the builder found no
path to the register clock's sinks. This run deleted the generated clock reg_clk before the build,
so that core_clk runs through the divider gate like through any other clock gate, and kept the
builder's macro insertion delay on. It used the placed database of runs c2 to c4, with the repair
hook left out, and was measured with tests/signoff/clock_tree.tcl after the SDC had defined reg_clk
again.

.. list-table::
   :header-rows: 1

   * - item
     - c2, slow
     - c5, slow
     - c5, fast
     - limit
   * - core_clk insertion delay
     - 320.9 to 526.0 ps
     - 367.1 to 566.0 ps
     - 227.2 to 335.4 ps
     - 350 ps
   * - core_clk skew
     - 205.2 ps
     - 198.9 ps
     - 108.2 ps
     - 80 ps
   * - reg_clk insertion delay
     - 475.9 to 535.6 ps
     - 439.3 to 498.9 ps
     - 267.4 to 304.5 ps
     - 420 ps
   * - worst core_clk to reg_clk pair
     - 189.1 ps
     - 95.6 ps
     - 46.3 ps
     - 80 ps
   * - CTS-0179 warnings
     - 320
     - 0
     -
     -

The register clock now lies within 96 ps of the core registers it talks to. The core_clk spread
remains, between gated groups of different size: the beat FIFO entries, 289 flops behind each
gate, are the latest sinks and the task banks' read registers the earliest::

    clock_tree: core_clk slow: 16177 sinks, insertion 367.1 to 566.0 ps (limit 350), skew 198.9 ps (limit 80)
    clock_tree:   latest u_place.u_beat_fifo.g_entry[4].value[1]$_DFF_P_/CLK, earliest u_task.u_bank0.read_data[14]$_DFF_P_/CLK

The flow now deletes reg_clk in the pre-tree hook and builds with the macro insertion delay on.
Narrowing the core_clk spread needs gated groups of similar size, or a tree that balances the
gates' subtrees, and remains open.
