Clock tree without macro insertion delay
========================================

Run c1 showed the builder balancing the clock gates, which it takes for macros, with delay chains.
This run built the tree again on the same placed database with -no_insertion_delay and the same
buffers and distance, with the post-tree repair left out, and measured it with
tests/signoff/clock_tree.tcl and the stage timing script.

.. list-table::
   :header-rows: 1

   * - item
     - c1, slow
     - c2, slow
     - c2, fast
     - limit
   * - delay buffers inserted
     - 2 chains of 6 and 25, more elsewhere
     - 0
     -
     -
   * - core_clk insertion delay
     - 367.1 to 563.0 ps
     - 320.9 to 526.0 ps
     - 192.4 to 326.1 ps
     - 350 ps
   * - core_clk skew
     - 195.9 ps
     - 205.2 ps
     - 133.7 ps
     - 80 ps
   * - reg_clk insertion delay
     - 950.7 to 1,033.3 ps
     - 475.9 to 535.6 ps
     - 281.1 to 318.2 ps
     - 420 ps
   * - worst core_clk to reg_clk pair
     - 607.0 ps
     - 189.1 ps
     - 112.4 ps
     - 80 ps
   * - func setup WNS before repair
     - -490.9 ps
     - -112.5 ps
     -
     - 0

The register clock now lands within 60 ps of its own registers and 190 ps of the core registers.
The spread on core_clk runs from the memories' clock pins, the earliest sinks, to registers behind
clock gates, the latest::

    clock_tree: core_clk slow: 16177 sinks, insertion 320.9 to 526.0 ps (limit 350), skew 205.2 ps (limit 80)
    clock_tree:   latest u_place.u_rotator.stage_data[41]$_DFF_P_/CLK, earliest u_task.u_bank0.u_sram.u_macro/clk

The flow now builds the tree this way (CTS_ARGS in flow/config.mk). It still misses every limit at
the slow corner. The next step is the designed structure that run c1's record describes: a trunk
that reaches the clock gates and the register clusters at one level, with the memories' clock pins
hung on the register tree after the build.

Not run: repair after the tree, hold repair, routing.
