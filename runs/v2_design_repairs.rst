Run v2: design repairs of hit latency, short segments, stray write responses and LIST_BASE
=============================================================================================

The bench now counts the latency of every placed byte from the TOE handshake of its data beat to
the W handshake of the beat that carries it, with the block's own hold of the TOE counted, and it
measures the TOE beat rate for segments of 32 to 1,448 bytes. With these measurements, and with
new phases in the pages, axi and reset_reg runs, release 1.0's RTL failed four rules. The figures
below come from `signoff run signoff/kudus_ddp.toml --only bench` on the RTL before the mends
(commit a2cc8b7) and from `make signoff-ci` on the mended RTL (the commit that adds this record).

Causes and fixes
----------------

- Hit latency. The first W beat of a plain hit left at edge 11, each unaligned piece adds a W beat
  that the stream never caught up, and a segment longer than a page waits for its check pass, one
  lookup per page. The task lookup is now issued from the ingress output register, one cycle
  earlier. The ingress holds data beat 0 of a segment longer than 4 KiB for its length in 4 KiB
  units plus 7 cycles, and holds the TOE while two or more added W beats are owed (rtl/ingress.sv,
  rtl/beat_sequencer.sv).
- Short segments. The task unit applied count updates one at a time in 6 to 7 cycles, and a
  one-data-beat segment brings a credit every 3 cycles. Updates now run in three overlapped jobs
  with forwarding for the same entry (rtl/task_unit.sv).
- Stray write responses. The burst table matched a response by the allocation bit, set before the
  AW transfer. A separate in-use bit is set from the AW transfer (rtl/burst_table.sv).
- LIST_BASE. The request address took bits 31:12 and 63:32 from the register file in two cycles. Both
  are taken in one cycle, and the SGL read command's set is taken at the command's start, the only
  other core use of a register across cycles (rtl/segment_planner.sv, rtl/sgl_cache.sv).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - check
     - release 1.0 RTL
     - mended RTL
   * - hit latency, page cut at host lane 19, DSL 735
     - 14 cycles
     - 13
   * - hit latency, 7,652 / 17,832 / 35,076 bytes, unaligned host pages
     - 18 / 21 / 24 cycles
     - at most 13
   * - throughput, 32-byte segments
     - 107.28 Gb/s
     - 271.47
   * - throughput, 1,448-byte workload
     - 271.47 Gb/s
     - 271.24
   * - stray write responses before the AW transfer
     - credited, tasks complete about 1,450 cycles early
     - unmatched B events, no credit
   * - LIST_BASE across a register reset
     - 4 requests mix both values
     - none
   * - bench (15 items), coverage lines / branches
     - fails 4 runs
     - passes, 98.96% / 97.65%
   * - mutants, all / control
     - 29 of 30, 20 of 20 (release 1.0)
     - 27 of 30, 19 of 20

The unit benches each failed on the old RTL and pass on the new: the burst bench with 15 errors, the
task unit rate bench at 7.50 cycles per segment (3.00 after), and the LIST_BASE case of the
whole-block latency bench with 2 mixed requests (0 after).

Global routing of the mended RTL (run r2, commit 91bb4e9, the flow of main at 8 threads): synthesis
area 20,429 um2 against 19,989, the tree stage's check passed (core_clk skew 29.5 ps at SS and 24.3
ps at FF, insertion at most 282.5 ps at SS), setup +0.94 ps and hold +10.02 ps after the repair.
The run stopped there by design, so nothing of the mended RTL is routed, extracted or signed off.

Not met or not checked
----------------------

- The whole-block latency bench (`make latency-bench`) passes on the mended RTL with seeds 1 and 3:
  page cuts at every lane up to 13 cycles, segments of 3, 6 and 9 pages at most 11, six rounds of
  back-to-back cut segments at 13, and no mixed LIST_BASE request. With seeds 2 and 4 it stops at
  start-up on the task unit's bank-copy assertion, while the reset synchronizer still holds random
  values. An earlier state of the bench failed three rounds of back-to-back cut segments on the
  old RTL (36, 17 and 54 cycles); that was not run again on the old RTL with the final bench.
- The debt hold acts about 8 cycles after data beat 0, so a segment shorter than about six data
  beats can pass a W backlog to the segment after it (specification, Main sizes and margins).
- Mutants 13, 14, 24 and 107 survive. 13 holds the new in-use bit at 1 after its set, 24 and 107
  are in the task unit's new jobs and the planner's stash. No test was added for them.
- The 1,448-byte workload lost 0.23 Gb/s to holds that were not traced.
