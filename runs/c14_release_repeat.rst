Release 1.0 repeated, and its trunk sorted
==========================================

Run c14 is `taskset -c 0-11 make signoff VARIANT=c14 NUM_CORES=12` in a fresh clone of release
commit b59c4a2 with an empty build folder, on a new machine of the same kind, started at 14:43:30.
It shows that release 1.0 is reproducible from its commit, and its databases are the release
databases that the clock tree work for release 1.1 starts from. Trials of that work, a CI run and
several report runs shared the machine on the other three cores, so its times are longer than run
c13's.

Stage times (minutes, build/flow/stage_times.txt):

.. list-table::
   :header-rows: 1

   * - stage
     - c13
     - c14
   * - synthesis, floorplan, placement, tree
     - 21.8
     - 20.7
   * - global routing with repair
     - 18.6
     - 19.1
   * - detailed routing
     - 76.4
     - 96.5
   * - finish and extraction
     - 6.8
     - 8.4
   * - ECO edit, route, finish (first round)
     - 6.1, 38.3, 4.3
     - 8.4, 56.5, 7.4
   * - second round: extraction, edit, route, finish
     - 2.3, 0.9, 0.2, 0.0
     - 4.1, 1.5, 0.3, 0.0
   * - all stages
     - 175.7
     - 222.9

The stages ended at 18:26:38. The four-state test and the scan shift through all 8 chains passed,
the clock tree and cell mix checks passed, and the manufacturability report failed on the trunk
layers as in run c13. The command's sign-off run gives SIGNOFF PASS with 29 checks passed and five
not applicable (runs/c14_eco2_signoff.txt), and its figures equal run c13_eco2's: setup +2.29 ps
and hold +4.03 ps, 87.37 mW of which 10.95 mW on the clock network in the workload run, IR drop
1.90%, 87,236 standard cells, 621,243 um of wire. The hand-off views followed, and the command ended at
19:19:49, 4 hours 36 minutes after its start, with make's error from the manufacturability report,
as run c13 did.

Reproduced figures: the routed database before the ECO has 27,399 trunk shapes below M5 outside
their pin windows, as run c13's, and the final database c14_eco2 has 28,710, as c13_eco2.

Trunk of the release database
-----------------------------

`make trunk-census` (flow/reports/trunk_census.tcl) on c14_eco2's final database. A trunk net is
classed by the cells that drive it and that it feeds. Balance stages are the BUFx2 cells named ``clkbal_``
that delay early leaves, skew stages those of the setup skew repair, leaf drivers the cells that
drive register clock pins.

.. list-table::
   :header-rows: 1

   * - driver, loads
     - nets
     - pins
   * - balance stage, balance stage
     - 3,525
     - 7,050
   * - balance stage, leaf driver
     - 1,435
     - 2,871
   * - tree buffer, balance stage
     - 260
     - 1,721
   * - clock gate, tree buffer
     - 243
     - 486
   * - tree buffer, clock gate
     - 60
     - 299
   * - tree buffer, tree buffer
     - 18
     - 101
   * - balance or skew stages, skew stage, macro buffer
     - 51
     - 102
   * - the rest (port, resizer buffer, divider gate, one slow-leaf split, one ECO leaf buffer)
     - 9
     - 40
   * - all
     - 5,601
     - 12,670

There are 4,986 balance stages (3 of them swapped to LVT by the ECO), 25 skew stages, 1,459 leaf
drivers, 342 tree buffers, 243 clock gates (138 copies) and 11 macro clock buffers. 4,188 trunk
nets span less than 2 um (half perimeter of their pins) and 1,011 from 2 to 5 um. The nearest trunk
pin of another net lies at 0.072 um (median, edge to edge), and 11,908 of the 12,670 pin windows
overlap another trunk net's window.

The 28,710 shapes that break the rule, sorted three ways. An overrun lies within 0.3 um of a pin
of its own net but past that pin's window; 9,871 overruns also reach into another net's window.

.. list-table::
   :header-rows: 1

   * - net class
     - overrun of an own window
     - in another net's window
     - elsewhere below M5
     - all
   * - balance or skew stage on either end
     - 15,529
     - 5,030
     - 5,203
     - 25,762
   * - clock gate on either end
     - 1,452
     - 692
     - 330
     - 2,474
   * - tree buffer to tree buffer
     - 160
     - 99
     - 99
     - 358
   * - the rest
     - 57
     - 15
     - 44
     - 116
   * - all (M2, M3, M4)
     - 17,198 (5,059, 7,193, 4,946)
     - 5,836 (1,670, 2,130, 2,036)
     - 5,676 (708, 1,844, 3,124)
     - 28,710

.. list-table:: By the net's half perimeter
   :header-rows: 1

   * - um
     - 0-2
     - 2-5
     - 5-10
     - 10-20
     - 20-50
     - over 50
   * - overrun
     - 9,398
     - 3,297
     - 720
     - 762
     - 2,456
     - 565
   * - in another net's window
     - 3,277
     - 1,091
     - 259
     - 286
     - 669
     - 254
   * - elsewhere
     - 1,534
     - 1,725
     - 310
     - 456
     - 1,260
     - 391

The balance and skew stages carry 5,271 of the 5,601 trunk nets and 25,762 of the shapes. The
nets that remain without them (tree buffers, clock gates and their copies, 330 nets with 926 pins)
carry 2,948 shapes, about 3.2 a pin. The best trial tree (runs/t11_clock_tree_trials.rst) has 820
trunk pins, so at the same rate about 2,600 shapes would remain before any router-side step, since
its pins, though farther apart, still need via stacks to M5.
