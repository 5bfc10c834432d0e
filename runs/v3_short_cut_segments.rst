Bench case v3: short segments cut at unaligned host pages
===========================================================

The pages run has a case in which eight tasks, each with 16 host pages off the 32-byte line,
receive 120 segments of 36 to 180 data bytes back to back, round robin, each placed across a page
boundary of its task. The other PDUs of the tasks follow unmeasured, so that every task completes.
Neighbours are prompt (write responses 2 to 10 cycles after the last W beat) and the SGL cache is
warm, so every byte of the 120 segments counts against the limit of 13 cycles.

The RTL of main misses the limit in this case. The bench prints the case as a listed miss and
passes the run, and the run's figure hit_latency_cycles includes it, so the latency goal of the
sign-off limits fails and the miss stands in signoff/pending. A failing run would take the passing
baseline from the coverage and mutant checks, which then stop with an error (seen once, with the
case failing the run).

Cause
-----

A trace of the block's hold and handshake signals over the case (a probe in a scratch copy, not in
the tree) showed three causes.

- Count updates. A cut segment places two bursts, so it brings two write-response credits and the
  verdict of its PDU. All eight tasks sit in one task bank, where the update port applies one
  update every two or three cycles, while the segments take 4 to 8 TOE cycles each. The queue
  reaches its hold level and the task unit holds the ingress output for up to 20 cycles, with two
  beats already handed over by the TOE waiting in the skid registers.
- W beat debt. Each unaligned piece adds up to two W beats, and each segment end costs the beat
  sequencer a cycle. The ingress learns of the added beats only when the sequencer issues a piece's
  first beat, about 8 cycles after its data beat 0, and later still behind a backlog, so segments
  this short pass the backlog on before the hold acts.
- Segment planner rate. Over 130 cycles of the case with the credit merge below (seed 3, no task
  unit hold in the window) the TOE gave 24 segments with 75 data beats, the planner took a segment
  every 6 cycles in 14 of 21 intervals (4 to 9 in the others), and the W side stood idle in 33
  cycles, in 30 of them holding a tentative first beat until the planner pushed the second piece's
  descriptor. With segments queued, the take-cycle lookup is not used, and the next segment's
  lookup waits until both lookups of the one before have left the pipeline, so a segment of two
  pieces costs the planner about 6 cycles against the 5.4 TOE cycles of the case's segments. The
  planner falls one to two segments behind, and the delay line holds 7 to 11 beats.

Results
-------

``+test=pages`` of the bench, built as the sign-off command builds it (Verilator, the same flags),
on the RTL of the commit that adds this record. The default seed is the one the sign-off command
runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - seed
     - largest latency of the case (cycles)
   * - default
     - 36 (269 of 13,095 measured bytes above 13)
   * - ``+seed=2`` to ``+seed=6``
     - 20, 36, 26, 35, 36

Tried, not taken
----------------

runs/v3_credit_merge.patch (``git apply`` on this commit) adds a credit to a queued credit of the same task when no verdict of
that task is queued behind it, and raises the task unit's hold level from 4 to 8 waiting updates.
With it the case reads 16 cycles at the default seed and 14, 28, 18, 14 and 17 at seeds 2 to 6,
and the workload run is unchanged (271.24 Gb/s, 12 cycles). Two further trials did not help and
are not kept: a debt taken from each W descriptor at its push (13 to 17 cycles over six seeds, on
the 40-segment form of the case), and a debt for each segment end (271.24 Gb/s fell to 267.15 on
the workload). On top of the patch, a place unit hold at 8 or 10 delay-line beats in place of 12
read 14 to 18 cycles, but left a task incomplete in the same run, so the level of 12 carries a
condition of its own that was not traced. None of these is in the RTL. The patch has no unit test, and its queue bound (about
14 entries of 16 at the hold level of 8) is reasoned, not proved.

Not met or not checked
----------------------

- The hit latency limit in this case. A fix needs a higher update rate for cut segments, a segment
  planner that overlaps the lookups of successive two-piece segments, and a debt that the ingress
  sees at a fixed time after the data.
- The TOE beat rate of this case was not measured.
- At seeds 2 to 6 every other case of the pages run stayed within 13 cycles (the runs passed).
  The other runs of the bench were run at their own seeds only.
