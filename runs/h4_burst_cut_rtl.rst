Run h4: update merge, write responses every cycle, rotator in the W stage and burst cut
=======================================================================================

The RTL of run g1 missed the requirements on two kinds of legal input. Back-to-back PDUs of two data
beats, each cut at a page boundary, ran at 198 to 270 Gb/s with bytes up to 20 cycles late, and a
TOE pause inside a piece whose host lane lies above its data lane held the bytes of the data beat
before the pause for the whole pause (19 cycles behind a pause of 12). Run h4 lays out the mended
RTL of commit c1ecebd.

Cause and fix
-------------

- **Task unit update rate.** A cut segment brought two write-response credits and its verdict, and a
  credit merged only into a queued credit of its task, so a segment cost about two updates of the
  one background port. Over four tasks in one bank that is more than the bank has, and the update
  queue reached its hold level. Each task now has one open queue entry that takes its later credits
  and one good verdict (commit 77e5a26).
- **Write responses.** The B input register took a response only while empty, so the block took at
  most one response every two cycles. Cut segments over unaligned host pages place two to four
  bursts in four cycles, so all 16 IDs stayed in use, the burst planner stopped, the piece queue
  filled and the segment planner left the sequencer without descriptors. A second B register takes
  a response while the first waits (commit 1fe21d6), and the burst table checks a response in it
  as it was taken (commit 1b82228).
- **W path.** Runs of such segments over unaligned host pages keep the W channel busy for tens of
  cycles. The byte rotator now feeds the W output register directly, which takes one cycle off
  every byte's latency (commit e16fb76).
- **TOE pause.** The W beat with the end of a data beat waited for the next one. The W side now
  commits each burst before its AW, and cuts a burst at a beat that has waited 2 cycles for its
  later data beat alone (merged in commit c1ecebd).

A trial counted the added W beats of every queued piece that starts near its segment's start in
the W backlog (runs/h4_early_added_backlog.patch, applies at commit 1fe21d6). With the limit of 11
it left 5 to 10 bytes at 14 cycles in the workload run at three seeds of six. Limits of 10 and 9
held the TOE in other streams and brought the 1,448-byte workload to 269.8 to 270.4 Gb/s and 267.7
to 268.5 Gb/s. It is not in the RTL.

Bench before and after
----------------------

Workload and pages runs at seed 1. The RTL of d65197a is the RTL of run g1.

.. list-table::
   :header-rows: 1

   * - stream or case
     - RTL of d65197a
     - RTL of c1ecebd
   * - two-data-beat cut segments, tasks in four banks, aligned host pages
     - 270.01 Gb/s, 16 cycles
     - 271.47 Gb/s, 9 cycles
   * - the same, unaligned host pages
     - 250.98 Gb/s, 18 cycles
     - 271.47 Gb/s, 12 cycles
   * - two-data-beat cut segments, tasks in one bank, aligned host pages
     - 199.43 Gb/s, 19 cycles
     - 271.47 Gb/s, 9 cycles
   * - the same, unaligned host pages
     - 198.10 Gb/s, 19 cycles
     - 271.47 Gb/s, 12 cycles
   * - 160 such PDUs, responses 2 to 10 cycles, four banks, unaligned (pages run)
     - 20 cycles
     - 12 cycles
   * - TOE pause of 1 to 12 cycles before data beat 11 (pages run)
     - 10 to 19 cycles, 14 and more from a pause of 7
     - 9 to 10 cycles
   * - 1,448-byte workload, four rounds
     - 271.27 to 271.36 Gb/s
     - 271.27 to 271.36 Gb/s
   * - 65,004-byte segments over unaligned host pages (listed, W bound)
     - 269.72 Gb/s (bound 269.80)
     - 269.65 Gb/s (bound 269.72)
   * - throughput_gbps, largest hit_latency_cycles over the twelve runs
     - 198.10, 20
     - 269.65, 12

On the RTL of c1ecebd the workload, pages and random runs pass at seeds 1 to 6, with at most 12
cycles, and the 1,448-byte workload reads 271.15 to 271.42 Gb/s. With COMBINE_MULTIPLIERS 3 and 6
the workload and pages runs pass at seeds 1 to 3. The latency bench reads at most 12 cycles, the
pause case 10. On the RTL of d65197a the workload, pages and axi runs fail with the bench of commit
01e942e.

Layout
------

Run h4 is ``KUDUS_TREE_ADVISORY=1 taskset -c 0-9 make signoff VARIANT=h4 NUM_CORES=10`` in a clone
of the working repository with an empty build folder. Synthesis, floorplan and placement ran at
commit c1ecebd. The tree stage then stopped on its working targets, and the command went on at
commit afe6534, which adds the switch, from the tree stage. Every stage took about twice as long as
on run g1.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - 5.5, 1.5, 19.6
     - 80,531 synthesized cells (run g1: 77,819); setup -11.7 ps and hold -12.5 ps with ideal clocks
   * - tree
     - 29.0
     - working targets missed (below)
   * - global routing
     - 17.1
     - no overflow on any layer, 840,985 um of wire; setup -0.001 ps, hold +10.01 ps after repair
   * - trunk
     - 14.7
     - trunk nets copied as FIXED
   * - detailed routing
     - 50.2
     - 29,496 violations after the first iteration, 0 after the fifth
   * - finish, extraction
     - 8.8, 5.8
     - sign-off extraction: setup -1.17 ps, hold -4.78 ps, both before the ECO
   * - ECO round 1
     - 6.6, 23.7, 9.6, 6.0
     - setup +5.18 ps after the threshold swaps, hold still below zero, so 35 cells added or resized
       for hold and 70 nets routed again; on sign-off's extraction of the result setup +5.15 ps and
       hold -0.97 ps
   * - ECO round 2
     - under way
     - adding cells for the hold miss when the session ended

The worst placement paths run from the burst pulse to the event counters, as on earlier runs, and
from the ingress's skid count through the task lookup, the bank grant and the queue pop into the
task unit's queue entries, where the new join terms end.

The tree check with the working targets reads 44.8 ps of core_clk skew at SS (insertion 277.3 to
322.1 ps) and 52.9 ps at FF (183.5 to 236.3 ps), against 40. reg_clk and the offset between the
clocks are within their targets. The late sinks are the read registers of task banks 1 and 2, at
317.8 and 322.1 ps at SS, behind read clock gates that sit about 80 um south of their trunk buffer;
every other group lies between 277 and 298 ps. The sizing can only slow a leaf, and the earliest
leaves are already at the slowest cell of their ladder, so a scratch tree with the leaf quantile at
0.99 in place of 0.9 read 44.9 and 52.9 ps. The limit after routing is 80 ps, and the skew of
this tree after routing is not known yet. The working target is missed and stays open.

The second ECO round was under way when the session ended, and no sign-off of the layout ran, so there are no
figures of power, IR drop, DRC, LVS, equivalence or gate-level simulation for this RTL yet. The
picture runs/h4_final.png is the routed layout before the ECO (variant h4). The next run repeats
the command, and the stages whose inputs are unchanged are reused where the build folder survives.
