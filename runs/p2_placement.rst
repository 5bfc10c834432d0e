Placement of the reworked RTL
=============================

This run took the RTL of commit 1cf3daa through synthesis, the designed floorplan, the grid, the scan
swap, global placement with chain stitching, resizing and detailed placement (make place, 8 threads).
Timing was read afterwards with make stage-report on 3_place.odb, once with the flow's constraints
and once with the func mode's, at the slow and fast corners with placement parasitics and ideal
clocks. No timing repair runs in the place stage.

.. list-table::
   :header-rows: 1

   * - item
     - first placement (p1)
     - this run
   * - synthesized cells
     - 70,060
     - 71,517
   * - standard cells placed, taps excluded
     - 69,964
     - 71,107
   * - SLVT share
     - 5%
     - 4.6%
   * - utilization
     - 48.3%
     - 49%
   * - func setup at SS, WNS / TNS
     - -218.9 ps / -19,547.9 ps
     - -3.8 ps / -4.2 ps
   * - func hold at FF, WNS
     - not read
     - -12.2 ps
   * - global placement time
     - 406 s
     - 453 s

The func mode's worst path is now the task unit's read-modify-write, from the job's task index
through the 4:1 bank select and the 34-bit count update into the write data register, two
endpoints below zero::

    Startpoint: u_task.job_task[8]$_SDFFE_PP0P_
    Endpoint: u_task.write_data_q[32]$_SDFFE_PP0N_
    slack (VIOLATED)                                       -3.8

The hold misses at FF are macro inputs (fakeram address pins, 50 ps hold) reached straight from a
flop, which the tree and hold repair will fix::

    Startpoint: u_task.bank_address[3][3]$_DFF_P_
    Endpoint: u_task.u_bank3.u_sram.u_macro
    slack (VIOLATED)                                      -12.2

With the flow's constraints the worst paths were scan_en's, timed at 943 ps from an input delay of
half a period, at -165.4 ps. scan_en changes only in shift mode at 10 ns, so the flow's constraints
now give its paths ten core cycles, and the shift mode times them at their own period. The result
is within the 5% of the period that the trial netlist aimed for (-47 ps).

Not run: clock tree, timing repair, routing. The RTL has changed since in one place (the SGL
command acknowledge, commit 3fba07a), which this placement does not include.
