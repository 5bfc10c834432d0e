First placement
===============

The first run through placement used the RTL as it stood before the place and event units were
reworked. It took the designed floorplan (flow/floorplan.tcl), the power grid, scan flops swapped in
after the floorplan and eight chains stitched after global placement, with 8 threads.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 181.44 x 254.88 um (height 1.405 times width)
   * - utilization
     - 49.4% at floorplan, 48.3% after placement
   * - synthesized cells
     - 70,060, of which 16,235 flops
   * - placed instances
     - 76,335 (48,921 logic, 4,584 buffers, 16,344 scan flops, 106 clock gates, 6,371 taps, 9 macros)
   * - SLVT share
     - 5%
   * - setup at SS, ideal clocks
     - WNS -218.9 ps, TNS -19,547.9 ps, 177 endpoints
   * - hold at SS
     - +6.2 ps
   * - run time
     - synthesis 2 min 40 s, floorplan 100 s, global placement 406 s, detailed placement 72 s

Cause. 159 of the 177 failing endpoints were the event counters. evt_ready, with its 470 ps input
budget, fed the increment of every 32-bit counter through a 16-gate chain::

    Startpoint: evt_ready (input port clocked by core_clk)
    Endpoint: u_event.counter[...] (rising edge-triggered flip-flop clocked by core_clk)
    slack (VIOLATED)                                   -218.9

The other 18 were the task unit's write data register, about 22 levels from the job's task index,
at -47.8 ps.

Fix. The event unit now registers the delivery and its code and counts them one cycle later, so
evt_ready drives only the output register's load. The counters read one cycle late, which the
interface states.

A first attempt with the scan enable connected to every flop at the swap stalled timing-driven
global placement for over 20 minutes in wire estimation on that one net. The enable is now wired
when the chains are stitched, through a tree of 32 branch and 511 leaf buffers.
