Hit latency of short segments cut at unaligned host pages
=========================================================

This record finds the cause of the bytes that left on W 14 cycles after their data beat in back-to-
back short segments cut at unaligned host pages, and gives the trials made against it. It was made
on the RTL of run f1 (commit adbcae1), before the mend of commit b99600d (Mend, below), and no
layout was run for it.

What was run:

- The whole-block bench, built with Verilator outside the repository from the sources and models
  that sign-off's bench check uses, twelve runs at seed 1 with ``+period_ns=0.943``, and the workload
  and pages runs at seeds 2 and 3.
- A monitor bound into one such build (not kept in the repository) that printed, for every cycle
  of a window, the TOE handshake, the ingress backlog, the sequencer's head descriptor and issue,
  and the W handshake. The latency of each data beat came from the bench's own measurement.
- The latency bench (``make latency-bench``) with the new listed case below, on this RTL and on the
  probe of trial B.
- OpenSTA on run f1_eco2's final database with sign-off's SS and FF parasitics, for the paths
  around the descriptor queue (own script, not kept).

Cause
-----

A data beat at a cut can have bytes in four W beats. In the latency bench case "two 1,448-byte
segments cut at host lane 31", the first piece is 2 bytes at host lane 31, so it takes two W beats,
and the second piece starts at lane 31 with the segment's third byte, so its first W beat carries
one byte of data beat 0 and its second the other 29 bytes with the first bytes of data beat 1. With
nothing queued ahead, the sequencer issues the first of these at edge 6 and they reach W at edges 10
to 13 (specification, Pipeline). The case reads 13, the limit itself.

Any W beat still queued ahead of them when the first is due moves all four by a cycle, to 14. The
new case puts a 60-byte segment ahead of the same cut, on another task, cut 8 bytes before a page
end: 8 bytes at host lane 25 (two W beats) and 52 bytes at lane 31 (three), five W beats for two
data beats and four TOE beats. It reads 14 cycles in 10 of its 54 W beats:

.. code-block:: text

   two 1,448-byte segments cut at host lane 31          worst 13 cycles over 98    W beats
   the same cut behind a segment one W beat over        worst 14 cycles over 54    W beats  ABOVE 13 in 10, LISTED MISS

In the pages run at seed 1, the worst bytes are in the first five data beats of segment 277 (taken
at cycles 37207 to 37211). Its pieces are 12 bytes at host lane 28 (two W beats) and 162 bytes at lane 13
from the segment's byte 12, eight W beats for six data beats. The trace shows the W channel busy in
every cycle from 37205 to 37221 with the two segments ahead of it: one of two data beats over five
W beats, and one of five data beats over seven. In the ten cycles before, the sequencer had no
descriptor in two cycles (37194 and 37201), each a W cycle lost. The segment's first W beat issued
at 37214, one cycle later than with nothing queued, and W beat 1 of its second piece left at 37221.

The block learns a segment's pieces at edge 5, when its first element has hit. For a segment of 2
to 6 data beats that is after its data beats have been taken, and the pieces of the short segments
ahead of it become known no sooner. The ingress therefore cannot hold the TOE ahead of exactly the
segments that need it. Its backlog limit counts only the added W beats of pieces already known.

Trial A: a lower limit ahead of each segment's data beats
---------------------------------------------------------

runs/v5_boundary_hold.patch holds the TOE while a BHS beat is in the ingress's input register and
the backlog is at or above the limit less a margin, so that a segment's data beats start on a
shorter backlog. Runs were made with margins 1, 2 and 3 (the patch has 2). Seed 1:

.. list-table::
   :header-rows: 1

   * - margin
     - workload: short cut segments, unaligned pages
     - workload: throughput_gbps, hit_latency_cycles
     - pages run: short cut segments
     - other results
   * - none (main)
     - 271.47 Gb/s; 9 of 65,855 bytes at 14
     - 269.68, 14
     - 10 of 12,177 bytes at 14
     - all twelve runs pass
   * - 1
     - 271.40 Gb/s; 72 of 67,031 bytes at 14
     - 269.55, 14
     - at most 13
     - all twelve runs pass
   * - 2
     - 270.88 Gb/s; 56 of 66,867 bytes at 14
     - 269.68, 14
     - at most 13
     - all twelve runs pass
   * - 3
     - 268.24 Gb/s; at most 13
     - 268.24, 13
     - 11 of 13,381 bytes at 14
     - workload run fails: 1,448-byte workload at 270.07 to 270.51 Gb/s, 256-byte segments at
       buffer offset 16 at 269.97

A lower limit leaves bytes at 14 in one run or the other, and from a margin of 3 it costs the
workload's throughput. An earlier trial that counted every segment not yet planned as two added W
beats left 74 of 65,881 bytes at 14 cycles and cut the stream to 265.97 Gb/s. None is kept.

Trial B: the sequencer issues in the cycle of the push
------------------------------------------------------

runs/v5_descriptor_bypass.patch lets the sequencer see a descriptor in the cycle in which the
segment planner pushes it into an empty descriptor queue (and as the second entry behind one), one
cycle earlier than now. It is a probe of the cause, not a mend.

- All twelve bench runs pass at seed 1. The workload run reads hit_latency_cycles 13 and
  throughput_gbps 269.75 (the W bound of 65,004-byte segments over unaligned pages); the short cut
  segments at unaligned pages read 271.47 Gb/s within 13 cycles. The pages run reads 13.
- The workload and pages runs at seeds 2 and 3 read 13 cycles, against 14 on main's RTL at both
  seeds.
- The latency bench passes with one listed case left, the TOE pause: "page cut after 17 bytes,
  host pages 19 mod 32" reads 12, "two 1,448-byte segments cut at host lane 31" 12, and "the same
  cut behind a segment one W beat over" 13.

So one cycle less between a piece's hit and its first W beat removes every 14-cycle byte that the
bench produces. The probe's path does not fit the clock. On run f1_eco2 at SS, the segment planner's
descriptor reaches the queue's entries 670.8 ps after its launching clock edge (stage2_index to an
entry, slack +202.6 ps), and the sequencer's logic from the queue's read pointer to its control
register takes 826.3 ps (slack +48.6 ps); in one cycle they add to about 1.5 ns against a period of
943 ps. The cycle has to come out elsewhere in the hit path ahead of the sequencer, for example in
the task lookup's four cycles, and has not been tried.

Mend
----

Commit b99600d takes the cycle out of the task lookup and the segment planner's header instead: the
ingress issues the lookup as BHS beat 0 enters its output register, and the planner takes beat 1's
buffer offset from the beat bus, so entry and header meet at edge 2 and the first W handshake of a
hit comes at edge 9. A probe of the lookup alone (runs/v5_early_lookup.patch) made things worse
(workload run 15 cycles, 1,448-byte workload at 270.01 to 270.42 Gb/s), because the entry then
waited for its header. The three patches of this record apply with ``git apply`` at commit d9c3ceb. With both, and the backlog limit at 11, no byte passes 13 cycles in the
twelve runs at seed 1, the workload, pages and random runs at seeds 2 to 6, and the latency bench
(except its listed TOE pause). Its layout is run g1 (runs/g1_early_lookup_rtl.rst).
