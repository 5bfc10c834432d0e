Surviving mutants
=================

The sign-off mutation run (signoff run --only mutants) left two mutants alive at RTL freeze.

Mutant 110 (control)
--------------------

Mutant 110 moved the cycle in which a command's busy bit in STATUS falls by one. No bench run could
tell, because the interface fixed only that a command is complete when its busy bit reads 0, not
when that happens against the command's result. The Kudus-DDP interface (Registers, Commands) now
gives the cycle: a read command writes its result at the reg_clk edge E at which the register side
sees the core's acknowledge, the busy bit reads 1 in a STATUS read taken at E + 1 and 0 from E + 2
on. ``+test=csr`` moves a result read and a STATUS read from 0 to 10 edges after the command write
for a task read and a tag row read, and checks that busy first reads 0 exactly one edge after the
new result first appears. On the RTL the task read's result appears 5 edges after the write and
busy reads 0 from 6, the tag row read's from 4 and 5. The mutant now fails:

.. code-block:: text

   ERROR cycle 15065: tag row read timing: result from 4 and STATUS idle from 4 edges after the
   command write, expected idle one edge after the result
   110,control,caught,test=csr

With the csr check in place the mutation run caught 29 of 30 mutants and 20 of 20 control mutants,
both on the RTL before the resend fence and on the RTL of commit 54b899b with it (signoff run
--only lock,design,bench,coverage,mutants: lines 99.0%, branches 97.95%).

Mutant 13
---------

Mutant 13 inverts the clock of the second skid entry of the ingress. The entry then captures half a
cycle early, at the falling edge, and no input in a two-state simulation can tell:

- The entry's clock gate enable comes only from registers (input_valid, hold_q, skid_count and the
  write pointer), and its test enable is held at 0, so the enable is the same in both halves of the
  cycle.
- The data written (input_beat) also comes from registers and is stable until the next rising
  edge, so the entry takes the same value.
- The only reader loads from entry 1 at a rising edge. It could see the early value only if entry 1
  were written and read at the same edge, which needs a full skid buffer with a push in the same
  cycle, and the ready rule (skid_count_next + tready_q <= 1) makes that unreachable after reset.

Both the mutation run's own mutant 13 and a copy of it made by hand pass every bench run with the
same cycle counts, and a monitor for a push into the entry being read never fired in any run. The
mutant stays alive. A difference would show only in gate-level timing (the capture edge moves half
a period), which the bench does not model.

Mutants of the design repairs
-----------------------------

The sign-off mutation run on the repaired RTL left four mutants alive (27 of 30 and 19 of 20
caught). Their numbers are those of that run.

- 13 holds the in-use bit of write ID 14 at 1 after reset. The axi run's stray responses went to
  random IDs and to IDs 0 and 1, so no run sent one to ID 14. The axi run now answers every ID once
  more after all 16 have been answered, once on an idle block and once for IDs 14 and 15 while
  their bursts wait behind a held AW, and expects an unmatched B event for each and no credit. On
  a copy of the RTL with the fault made by hand the run fails with four errors (a write error event
  for bid 14, a missing unmatched B event, the events out of order and task 70 at count 0x100 in
  place of 0x200). The mutation run on that bench (``signoff run --only lock,design,bench,coverage,mutants`` on
  the commit that adds this section) catches 28 of 30 and 19 of 20.
- 14 inverts the clock of the second skid entry of the ingress, as mutant 13 above did in the
  earlier draw, and stays alive for the same reason.
- 24 sends the reset write of job 1's good flag in the task unit to another job, so job_good[1]
  keeps its random start value after reset. Job 1 writes the flag when it takes an update from the
  queue, which is the only way it starts, and the read pipeline is cleared by reset, so no count
  ever sees the start value. No test can tell; a formal check of the task unit alone (outside the
  tree, banks as free inputs) found the two equal where the flag is used.
- 107 (108 in the mutation run after the new axi phase) loads the planner's second stash register (stash1_low) in every cycle, not only when
  push_stash0 is high. The register is read only while stash1_valid is high, and stash1_valid is
  push_stash0 of the cycle before, in which both designs load the same value. No test can tell; a
  formal check of the segment planner alone (outside the tree) proved the two equal by induction,
  and failed on a copy that loads a wrong value.

The prover of the sign-off command cannot model the design's memories and loops, so it does not
try these survivors for equivalence, and they stay on its list.

Mutants 28 and 107 after the credit merge
-----------------------------------------

The mutation run on the RTL of commit c95ca69, which merges a credit into a queued credit of its
task, left five mutants alive: 14, 24 and 108 as above, and two new ones. Their numbers are those of
that run. Both now fail a bench run, and we list what each needed.

- 28 makes job 1 of the task unit read job 0's hit flag in its finish step. Job 1 takes an update
  only while job 0 is busy, and reads are issued in queue order, so job 0's flag is then that of the
  update just ahead. The fault shows only when a miss and a hit follow each other within about four
  cycles. A hit behind a miss is then dropped, and a miss behind a hit is written. No run had such a
  pair, because misses are rare and scattered.
- 107 lets the burst table take an OKAY write response while the task unit refuses its credit, so
  the credit waiting in the table is overwritten. The task unit refuses credits only while 8 updates
  wait. The held-response phase of the axi run filled the queue with credits of one task, and since
  these now merge into one entry (specification, Task count and completion), the queue no longer
  reaches 8 there.

The new checks are as follows:

- The errors run ends with six short segments of loaded tasks, each right behind a 3-beat tag miss.
  The segments are 3 to 5 beats long, so the hit's verdict follows the miss's by as many cycles and
  is taken by job 1. Every task must complete.
- The axi run ends with the held responses again, but with one task per burst, 16 in all. One
  response must wait at least 50 of the 100 cycles before the event stream restarts, and every
  task must complete. The RTL holds a response for 75 cycles. A copy whose task unit never refuses
  a credit holds none for more than 1 cycle, and fails.

On copies of the RTL with each fault made by hand, and in the mutation run itself, the runs fail:

.. code-block:: text

   ERROR cycle 22634: task 130 behind a tag miss does not finish
   pending: completion of task 130
   28,all,caught,test=errors

   ERROR cycle 32422: credits of sixteen tasks: the longest wait of a write response is 1 cycles,
   expected a response held at least 50 of the 100 cycles with the queue at the credit level
   ERROR cycle 52422: credits of sixteen tasks does not finish
   pending: completion of task 101
   pending: completion of task 102
   pending: completion of task 103
   pending: completion of task 104
   107,control,caught,test=axi

The twelve runs pass on the RTL. The errors run grows from 17,783 to 23,627 cycles and the axi run
from 18,225 to 32,633, and every other figure is unchanged, the workload run's included.

.. list-table::
   :header-rows: 1

   * - Mutation run (lock, design, bench, coverage, mutants)
     - Before
     - After
   * - Mutants caught
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - Control mutants caught
     - 18 of 20 (90.0%)
     - 19 of 20 (95.0%)
   * - Lines
     - 98.96%
     - 98.96%
   * - Branches
     - 97.80%
     - 97.95%

The unit benches tell both mutants apart as well, although the mutation run does not run them:

- The task unit bench sends a verdict that misses and a credit of its task in consecutive cycles,
  in both orders. With the fault made by hand the counts read 1,988 and 1,944 in place of 1,979 and
  1,975. Its earlier cases already failed on this fault (tasks 0x2C3 and 0x011).
- The burst unit bench answers two bursts while bcount_ready is low. The waiting credit must stay
  the first task's until it is taken. With the fault it turns into the second task's, and the first
  task is never credited.

Mutants 14, 24 and 108 stay alive for the reasons given above.

Mutant 95 after the burst cut
-----------------------------

The mutation run on the RTL of commit c1ecebd, which commits each burst from the W side before its
AW, left 14 and 24 as above and control mutant 95. It applies the commit queue's room term to every
W beat instead of a burst's last beat and a cut, so W stops one burst earlier while AW is held. No
run held AW long enough for six commits to queue.

The axi run now holds AW over nine segments whose pieces are two bursts each, waits until W stops,
and checks that the next predicted W beat is a burst's last beat. The place unit testbench has the
same case. On the RTL W stops after 205 beats, before a last beat, at seeds 1 to 8. On a copy with
the fault made by hand:

.. code-block:: text

   ERROR cycle 14316: W with AW held: W stopped after 184 beats, before one that is not a burst's last

The mutation run in CI on commit cd3024f (``signoff run --only lock,design,bench,coverage,mutants``)
then catches 28 of 30 and 20 of 20 control mutants, with 99.13% of lines and 98.21% of branches.
