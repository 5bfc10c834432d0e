=======================
Kudus-DDP design review
=======================

The plan was checked before design work by working concrete cases through it and recomputing its
budgets. Every finding below was shown with a failing case, and the plan was fixed before the RTL.
Later changes to the architecture were checked the same way. Two models, of the message protocol
and of the combine pipeline, were written after the RTL and found three more cases, listed last.

The covering tests are named as follows.

- Bench runs by their plusargs. The twelve runs are ``+test=workload``, ``+test=random +seed=1``,
  ``+test=random +seed=2``, ``+test=pages``, ``+test=spacing``, ``+test=errors``, ``+test=sgl``,
  ``+test=axi``, ``+test=csr``, ``+test=reset_core``, ``+test=reset_reg`` and
  ``+test=reset_handshake``. Every run checks the hit latency of undisturbed data beats (it fails
  above 13 cycles), every AW (no 4 KiB crossing, at most 128 beats, the lowest free ID), every event
  against the reference model, and that no task completes while one of its bursts waits for B.
- Unit tests under ``tests/units``: ``run.sh`` (CRC unit, and combine unit for M = 3 to 6),
  ``run_place.sh`` (place unit) and ``run_task.sh`` (task unit with ``csr_unit`` and
  ``clock_unit``).
- ``make model`` in ``model/``, which runs ``messages.m`` and ``combine.m`` with their planted
  faults switched off.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The last segment of a task misses the SGL cache and waits for its fill, while its digest check
       ends a few cycles later. The byte count reached the expected length, and the task complete
       event left before the AW. On a hit nothing ordered the event after the last write response
       either.
     - serious
     - An outstanding burst table by AXI ID. Each OKAY response credits its bytes to the task's
       count, and the complete event leaves when the count reaches zero.
     - ``+test=sgl`` (the last segment misses and its write responses are held back 300 to 400
       cycles), the completion check of every bench run, ``make model``
   * - R2
     - A 1,448-byte segment has 46 data beats and tlast at cycle 45. AWLEN and the cuts need the
       segment's end, and a slave may hold wready until AW, so the first W beat could not leave
       before cycle 46 against the limit of 13.
     - serious
     - The segment length comes in the sideband on beat 0 (toe_tuser_length, 16 bits).
     - The latency check of every bench run, ``+test=workload`` (1,448-byte segments,
       hit_latency_cycles 13)
   * - R3
     - With 16 KiB or 64 KiB pages, a 1,448-byte segment at page offset 0xE00 made one 46-beat burst
       across a 4 KiB line, and an 8,948-byte segment needed 280 beats.
     - serious
     - Cuts at every 4 KiB host-address boundary as well as at page boundaries, so a burst has at
       most 128 beats.
     - ``+test=pages`` (8 to 64 KiB pages, unaligned host addresses, segments of 8,948 and 65,535
       bytes), the AW checks of every bench run, ``run_place.sh`` (a 4 KiB crossing inside a 16 KiB
       page)
   * - R4
     - The task entry fields of the plan needed 148 to 178 bits against a 128-bit row.
     - serious
     - One remaining count in place of two counts, a short page-list pointer and an 8-bit ITT check,
       128 bits in all. The pointer later became a 20-bit index (L3).
     - ``+test=csr`` (an entry with every field at full width, loaded, read back and used)
   * - R5
     - The chip's CSR master makes its own 530 MHz clock. After reset it could rise on a core edge
       where our reg_clk does not, which left 66 ps of the 1,010 ps budget.
     - serious
     - A reg_clk_phase input on core_clk, which the divider follows while core_rst_n is low. A
       forwarded reg_clk output was not chosen, because a clock used as data complicates repair
       and sign-off.
     - ``run_task.sh`` (reg_clk compared with the chip's register clock at every core edge after
       the reset). Not covered yet: a core reset taken at the other phase, and the timing of the
       ``csr_`` ports, which sign-off timing will check.
   * - R6
     - A core reset with three bursts waiting for B and one fill pending. After the reset the old B
       (ID 0) was credited to a new task, which could then complete early, and the stale fill was
       installed.
     - serious
     - The neighbours are reset with core_rst_n, as AXI4 requires of both ends. A B or fill that
       matches nothing outstanding is dropped and reported. An epoch bit in the IDs was not
       adopted.
     - ``+test=reset_core`` (core resets in mid traffic, with a B, a fill and a segment offered in
       the first cycle after each), ``+test=axi`` (unmatched B and fill on an idle block),
       ``make model``
   * - R7
     - At the 64 nm M6 pitch the reserved tracks are 256 nm apart, while a 160 nm strap with its
       72 nm spacing needs 304 nm. Every M6 strap wider than one track covers a reserved track.
     - serious
     - No M6 or M7 straps. M5 joins M8 through via stacks that land on unreserved tracks, and the
       manufacturability report checks supply shapes as well as signals.
     - ``tests/signoff/manufacturability.tcl``: on the final databases of runs c9, c9_eco and
       c9_eco2 no supply or routed shape lies on the 996 M6 and 709 M7 reserved tracks; the
       sign-off drc, routing and ir checks pass on all three layouts. The same holds on the
       final database of run c13_eco2 (release 1.0).
   * - R8
     - A DSL of 2^24 - 1 puts the digest at offsets 2^24 to 2^24 + 3, which a 24-bit offset wraps
       to 0. The init was folded in again and the digest bytes were written over the first data
       bytes.
     - minor
     - toe_tuser_offset and n are 25 bits.
     - ``run.sh`` (combine at n = 2^24 and n = 2^24 + 3 for every M), ``+test=csr`` (segments of a
       PDU with DSL 2^24 - 1, the digest bytes at offset 2^24 included, and the host memory checked)
   * - R9
     - A body partial and a last-beat partial of one segment reached the combine unit one cycle
       apart, closer than the forwarding planned.
     - minor
     - The CRC unit folds the last beat in and hands over one partial per segment. The combine unit
       forwards from the updates one and two cycles ahead.
     - ``make model`` (``combine.m``), ``run.sh`` (segments of one PDU 1, 2, 3 and 4 cycles
       apart), ``+test=spacing`` (three-beat segments back to back)
   * - R10
     - Choosing the multiplier count nearest 48,000 instances could pick six multipliers only to
       add cells.
     - minor
     - Kept with a change. Every value is a complete design that trades table size against
       multipliers, and the value is chosen among those that close the combine stage at 943 ps.
     - No test. The syntheses of M = 3 to 6 are recorded in Kudus-DDP specification, Size.
   * - R11
     - A 1,448-byte segment carries 255.9 Gb/s of payload at one beat per cycle, so a payload figure
       could never reach 271 Gb/s.
     - minor
     - throughput_gbps counts every accepted beat, headers included. payload_gbps is recorded beside
       it against the port's 200 Gb/s.
     - ``+test=workload`` (throughput_gbps 271.47, payload_gbps 255.80)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - A task entry reused for a new task hit the previous task's lines in the SGL cache, and a late
       B from an aborted task was credited to the new task.
     - serious
     - A load first flushes the task. The place unit waits until the task's bursts and fills are
       done, clears its lines in a walk of the 256 sets, and only then is the entry written.
     - ``+test=sgl`` (a completed task reloaded with a new page list at the same list index),
       ``run_place.sh`` (the flush waits for the task's bursts, then its lines miss again),
       ``run_task.sh`` (load with flush), ``make model``
   * - L2
     - The complete event was sent before a PDU's digest had been checked, or after it had failed,
       and the bytes of a resent PDU were counted twice.
     - serious
     - A 34-bit count loaded with twice the expected length. An OKAY response subtracts its bytes, a
       good digest subtracts the DSL, and a bad digest adds the DSL back.
     - ``+test=errors`` and ``+test=random`` (bad digests, then the resent PDUs complete the task),
       ``run_task.sh`` (count rules), ``make model``
   * - L3
     - A PDU reaching beyond the end of the buffer was written past it into the host memory that
       follows.
     - serious
     - The entry keeps the expected length, with the page-list pointer shortened to a 20-bit 4 KiB
       index from LIST_BASE to make room. Buffer offset plus placed length is checked against it
       before any AW.
     - ``+test=errors`` (one PDU past the end of its buffer, one ending exactly on it),
       ``run_place.sh`` (bounds error)
   * - L4
     - Shift mode held scan_en at 1, which left the scan capture paths untimed.
     - serious
     - scan_en is left free in shift mode, so that the shift and capture paths are both timed.
     - Sign-off timing in shift mode on the extracted layout of run c9_eco2: setup +4.03 ns at SS
       (scan_en to an SE pin), hold +3.1 ps at FF, +9.2 ps at TT and +16.9 ps at SS; on run
       c13_eco2 (release 1.0): setup +4.13 ns at SS (scan_en to an SE pin), hold +4.0 ps at FF,
       +8.4 ps at TT and +5.9 ps at SS
   * - L5
     - The combine digits covered 24 bits of e and lost bit 24 of n, which gave a wrong verdict for
       the first segments of the largest PDUs.
     - minor
     - The digits cover all 25 bits of e.
     - ``run.sh`` (combine at n = 2^24 and n = 2^24 + 3)

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - A reload after an aborted task. The flush saw no burst or fill of the task, but a segment of
       the task still waited in the place unit and later wrote the old page, and a queued OKAY credit
       of the old task was applied to the new entry.
     - serious
     - Fixed in the RTL. The load writes the entry invalid, and the flush waits until no segment of
       the task is left between lookup and its last AW. The task unit then applies every queued
       count update to the invalid entry before it sets the valid bit.
     - ``make model`` (``messages.m``), ``run_task.sh`` (load with flush, credits during a flush).
       No bench run reloads a task while its segments are still in the place unit.
   * - M2
     - A resent PDU's writes race writes of the bad PDU that are still outstanding on other AXI IDs
       to the same addresses. The bad write lands last, and the task completes with bad data in its
       buffer.
     - serious
     - Fixed in the RTL by the resend fence (Kudus-DDP specification, Resend fence): the first
       segment looked up after a bad verdict carries a barrier, and its first burst is issued only
       into an empty burst table. 13 flops and 34 cells. The review of the fence is the next
       section.
     - ``+test=errors`` (resend race phase: the bad PDU's held burst lands after the resent
       PDU's writes on the RTL without the fence, 181 of 6,000 bytes wrong), the bench's fence
       rule on every AW of every run, ``run_place.sh`` (four fence phases), ``make model``
       (the barrier itself, two bad digests)
   * - M3
     - The combine unit forwarded by the whole 12-bit handle. When one slot carries generations 0,
       1 and 0 in three consecutive cycles, the third segment passed over the second one's update
       and started from the first one's partial.
     - minor
     - Fixed in the RTL. The forward compares the slot first, takes the newest update of the slot
       and then checks its generation, which passes for any sequence of generations.
     - ``make model`` (``combine.m``), ``run.sh`` (a slot taken over by a newer generation between
       two segments of the old PDU), ``+test=spacing`` (a slot reused right after an abandoned PDU)

Resend fence review
-------------------

The resend fence (Kudus-DDP specification, Resend fence) was reviewed before its RTL in the same
way as the plan. We worked each case through the design note and the current RTL, cycle by cycle
where the timing matters, ran the bench on a scratch build of the planned edit, and ran the message
model with the barrier in place of its fence rule. The barrier closes M2, and no case needs a change
to the planned RTL. F1 to F3 must be settled in the note, the bench and the model before the RTL is
written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case, or case examined
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Hit latency behind a barrier. A PDU with a bad digest (one segment, 60 data bytes) is
       followed at full rate by ten one-beat segments of a good PDU of the same task, and each write
       response comes 300 cycles after its burst, well inside the 768 cycles that the burst table
       covers. The first follower queued after the verdict takes the barrier, and the next four fill
       the piece queue. The one after that is accepted, but its lookup waits for piece space, and W
       descriptors are reserved together with pieces, so its data beat stays in the delay line until
       the drain ends. Its first byte left on W 305 cycles after it was taken. There was no AW or W
       backpressure, ID shortage or miss, so the bench counted the beat and its latency check
       failed. The note says that the fence holds no W beat, and the 13-cycle limit has no exception
       for it.
     - serious
     - No RTL change. The note states that while a barrier waits, a segment beyond the four pieces
       that the piece queue holds behind it waits for piece space, and its W beats with it, so the
       hit latency limit does not apply to it, as for a burst that waits for a free ID. The same
       exception is written wherever the hit latency target is stated. The bench counts a barrier
       wait as a disturbance, from the last beat of a PDU with a bad digest until it next sees no
       burst waiting for B.
     - A scratch run of the planned edit (the case above) fails the latency check, and the current
       RTL passes it with 11 cycles. Not covered yet with the disturbance rule in place.
   * - F2
     - The message model checks its own fence rule, not the barrier, and allows one bad digest per
       run. With two, the rule fails. A bad burst of PDU 1 waits for B, and the resent first segment
       of PDU 1 waits for it as an unfenced segment. The bad verdict of PDU 0 then marks every
       queued segment fenced, the resent one included, which passes the bad burst, and the bad write
       lands last ("completion with a byte holding data of a bad PDU" after 143,824 states).
     - minor
     - ``messages.m`` models the barrier. A bad verdict sets fence_armed, the next segment looked up
       takes the barrier, a tag miss passes it on through barrier_pending, and a burst with the
       barrier is issued only into an empty table. Two bad digests are allowed per run, and the rule
       stays as an assertion that the barrier lets through no burst that the rule holds. On a
       scratch copy with this change no error was found with one load and two bad digests (393,756
       states), with two loads and two bad digests (1,037,724 states), and with two loads, one bad
       digest, one write error, one unmatched B or fill and one core reset (10,475,034 states). With
       two bad digests and those faults together, all 40,290,192 states pass the assertions, and the
       liveness proof did not finish within 600 s.
     - ``make model`` after the change
   * - F3
     - The fence has no rule in Kudus-DDP interface, and only the resend race phase of
       ``+test=errors`` observes it, through the buffer contents after one held B. The note also
       argues by allocation time ("at the barrier every valid entry was taken before the verdict"),
       but bursts ahead of the barrier can be allocated well after the verdict, for example those of
       a segment that arrived before it and waits for a fill. A check written by AW time would flag
       correct behaviour. "The table is empty in the cycle after the last outstanding B is taken"
       reads as the B handshake, while the table frees the ID a cycle after the handshake.
     - minor
     - Kudus-DDP interface, Host writes, states the rule by delivery order, which the bench can see.
       After a PDU with a bad digest, no burst of a segment delivered after its digest error event
       is issued while a burst of the PDU's last segment, or of any segment delivered before it,
       waits for its response. Segments delivered in between are not ordered by this rule. The bench
       checks it on every AW of every run. The note argues by segment arrival, and gives the table
       as empty two cycles after the last B handshake at the earliest, with the barrier AW valid a
       cycle later.
     - ``+test=errors``, ``+test=random`` and ``+test=workload`` (all with bad digests) once the
       check is in
   * - F4
     - Second bad verdict, for PDU B, while the fence is up, with B's bursts partly issued. If no
       header has been queued since the first verdict, fence_armed is still set, and the next header
       takes one barrier that follows every segment of both PDUs. If segment S1 already holds the
       first barrier, the second verdict arms the fence again and S2, the next header, takes a
       second barrier. B's segments lie before S1 (issued) or between S1 and S2 (waiting behind S1).
       S1 waits for the first group, S2 for everything up to it, and a resent segment of B comes
       after S2. When the second verdict falls in the cycle in which S1 is queued, S1 is a valid
       barrier for both, because it is queued at least 7 cycles after B's last segment (F10), so it
       does not matter whether the set or the clear of fence_armed wins. Two barriers merge in
       barrier_pending only when no piece is pushed between them, and the merged barrier still
       follows both PDUs.
     - none
     - Correct in every order.
     - Scratch model runs of F2 with two bad digests
   * - F5
     - A load of the bad PDU's task while its barrier waits and its bad bursts wait for B. The load
       writes the entry invalid, so segments looked up from then on are tag misses and pass the
       barrier on. The flush waits for the pieces taken before its request, the barrier piece among
       them, which costs one drain, and then for the task's bursts in the table. The task unit keeps
       applying count updates while it waits for the flush, so B is taken and the drain ends. The
       old bursts are answered before the entry turns valid, so a resend into the reloaded task
       cannot race them. A load of another task waits at most one drain longer.
     - none
     - Correct. The flush and the drain wait on nothing of each other.
     - ``+test=sgl`` (a reload while segments wait in the place unit) passes on the scratch build.
       No run reloads during a drain.
   * - F6
     - Resets with the fence up. A core reset clears fence_armed, barrier_pending, piece_barrier and
       held_barrier, the queue bits go with the queue counts, and segment_barrier is read only with
       segment_valid. The DMA slave is reset with the core, so no burst is left to wait for, and the
       host reloads every running task. A register reset alone leaves the core and the fence as they
       are.
     - none
     - Correct.
     - ``+test=reset_core`` and ``+test=reset_reg`` pass on the scratch build. No reset falls in a
       drain.
   * - F7
     - Error and stray responses. SLVERR or DECERR on a burst taken before the verdict frees the ID
       without credit, and the barrier goes on once the table is empty. The response is the last
       thing the slave does with the burst, so whatever it wrote lands before the resent writes, and
       the task never completes and is aborted as before. An error on the barrier burst itself does
       not concern the fence. A stray B matches no entry and cannot empty the table. While it waits
       for room in the event queue it holds dma_bready low, which only delays the drain.
     - none
     - Correct. A B repeated for an ID in use would open the fence early, but it would also be
       credited, and AXI4 does not allow it.
     - Reading. ``+test=axi`` and ``+test=errors`` pass on the scratch build, but no run puts an
       error or stray B into a drain.
   * - F8
     - Traffic around the barrier. A good verdict for another PDU does not touch the fence. Bursts
       of other tasks behind the barrier wait, and the input stops once the piece queue and the
       delay line are full. At a 768-cycle drain this uses up the margin of one cycle in 570 when
       one 1,448-byte segment in about 9,000 has a bad digest, as the note says. A barrier segment
       that is a tag miss, an opcode, bounds or SGL error, or has no bytes to place pushes no piece
       (the tentative first piece of a two-page segment goes only to the W side and is discarded),
       so barrier_pending hands the barrier to the next segment that pushes one. A barrier segment
       that misses the cache keeps barrier_pending set through its fills. A segment over two pages,
       or a piece cut at 4 KiB, has the barrier on its first burst only. Once that burst has been
       handed off, no burst from before the verdict can be outstanding again.
     - none
     - Correct. The piece of the previous segment that can be pushed in the accept cycle (the second
       stash) goes ahead of the barrier, and the first piece of the barrier segment is pushed one
       cycle after the accept at the earliest.
     - Reading. ``+test=pages``, ``+test=sgl``, ``+test=errors`` and ``+test=random`` pass on the
       scratch build.
   * - F9
     - Liveness. The barrier burst waits only for B of bursts already in the table. Their AWs are
       queued, and their W beats come before any beat of the barrier burst, because their data beats
       passed the ingress before the barrier segment's BHS and the delay line takes every beat. A
       slave that holds wready until the barrier burst's AW, or awready until W, still gets every
       earlier burst whole. B is taken while the task unit's update queue and the event queue have
       room, and both drain without any AW, the update queue also during a load's flush and the
       event queue as long as the event stream takes events. Fills serve lookups only, and every
       segment ahead of the barrier has been planned before the barrier piece is pushed.
     - none
     - Correct. No wait of the barrier depends on the barrier.
     - ``+test=random`` (bad digests under AW, W and B backpressure) passes on the scratch build for
       both seeds, and the three scratch model runs of F2 that finished prove liveness
   * - F10
     - Header against verdict timing. BHS beat 1 is on the beat bus at cycle 0, hdr_valid is high at
       1 and header_valid_q at 2, so the header enters the header queue at cycle 2. The data beat of
       a one-beat segment is on the bus at 1, its partial at 3 and its verdict at 3 + M + 2 = 9 for
       M = 4, and fence_armed is set at the end of that cycle. Every segment has its data beats
       after its own beat 1, and the verdict comes with the last segment of the PDU to land, which
       is the last in stream order. Every header of the PDU is therefore queued at least 7 cycles
       before the verdict (6 for M = 3), whatever the spacing of the segments, the holds or the
       delay of the last segment.
     - none
     - Correct. The margin rests on the fixed latencies of the header register stages and of the CRC
       and combine pipelines, none of which can stall.
     - Reading of ``header_unit``, ``segment_planner``, ``crc_unit`` and ``combine_unit``
   * - F11
     - M2 as the bench tests it. The resend race phase of ``+test=errors`` keeps the B, and with it
       the data, of the first burst of a corrupted PDU until the resent PDU's bursts have been
       answered or AW has stopped for 2,000 cycles. The current RTL fails it, with 181 of the 6,000
       buffer bytes holding the corrupted data after the complete event. The scratch build passes.
       AW stops with 7 resent bursts predicted, and the complete event follows the resent PDU's last
       write response. Run alone with quiet neighbours (``+test=resend_race``), the first resent AW
       comes 3 cycles after the held B's handshake.
     - none
     - The fence closes M2. It leaves one system rule, that the slave answers every write and that a
       write whose B has been taken lands before any later write to the same bytes, which AXI4 also
       gives for a response from an intermediate point (awcache 0011). Known limitations (Resend
       race) and M2 are rewritten when the RTL is in.
     - ``+test=errors``. All twelve bench runs pass on the scratch build, with the largest hit
       latency still 13 cycles.

Clock tree for release 1.1
--------------------------

The plan to take the balance stages out of the clock tree (Kudus-DDP specification, Clock tree for
release 1.1) was reviewed twice by working cases through it: first the plan of the job (J), then
the tree plan as written in the specification together with its first trial trees (K1 to K12).
K13 and K14 were found by runs, K13 on release 1.0's shift constraints and K14 by the tree stage's
own check on run d3. Trial
figures are from runs/t11_clock_tree_trials.rst, on placement parasitics, and from runs d1 and d2
(runs/d1_tree_flow.rst), the flow's own tree and global routing on run c14's placement. The flow
builds the new tree since commit dbbf788. A finding whose cover needs a routed run of the new tree
stays open until one has been read.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - J1
     - A tree is judged at clock tree synthesis against the final limits and routed, and routing
       widens it (35.9 ps of skew at placement in run c7, 69.0 ps at sign-off in run c13).
     - serious
     - Working targets at the tree stage (40 ps skew, 325 and 395 ps insertion at SS), and the stage
       stops when one is missed.
     - The tree stage's check (``make check-tree-targets``, clock_tree.tcl with
       KUDUS_TREE_TARGETS=1) stops the flow. It fails on trial t17 (skew 53.3 ps, reg_clk -26.0 ps)
       and passes on run d2: skew 37.9 ps (SS) and 37.2 ps (FF), pairs 35.7 and 31.6 ps,
       insertion 292.8 ps. At global routing (run d1, global-route parasitics) skew reads 38.7 and
       37.6 ps. Skew after routing is open.
   * - J2
     - Wire delay does not scale with cell delay from SS to FF, so a leaf balanced by wire at SS is
       early at FF.
     - serious
     - Balance by equal numbers of cells and equal wire at each branch, and size any cell change
       at SS and FF together.
     - Every core_clk register and macro clock pin is 8 cells below the port, and every reg_clk
       register 7, the divider gate counted. The sizing changes threshold only, weighing FF 1.6
       times. On run d2 the
       skew is 37.9 ps at SS and 37.2 ps at FF. Skew on the flow's extraction is open.
   * - J3
     - reg_clk's subtree ends 50 ps after core_clk's mean arrival at FF, and the shift-mode hold
       at the ``csr_`` ports has a fixed 35 ps allowance.
     - serious
     - reg_clk's mean within 20 ps of core_clk's at SS and FF, set by the divider's level.
     - Run d2: reg_clk's mean 12.0 ps before core_clk's at SS and 3.3 ps before at FF, with a
       register clock trunk one level deeper than the core's halves would give (t25; t19 at depth 3
       read -28.4 ps at SS). The stop check judges it. Shift-mode hold at the ``csr_`` ports on a
       routed new tree is open (see K13).
   * - J4
     - Useful skew by added BUFx2 stages and their LVT swaps brings the chains back.
     - serious
     - No stage is added for setup; the ECO may only swap a whole leaf's driver.
     - setup_skew.tcl is out of the flow, and the ECO swaps only the threshold of the capturing
       register's leaf driver (flow/eco/vt_swap.tcl). Run d2 meets setup at global routing without
       it (+0.087 ps). The trunk census after the ECO of a full run is open.
   * - J5
     - With the stages gone about 600 trunk nets and 2,700 pins were expected to remain, and
       overruns of a pin's own window do not depend on crowding.
     - serious
     - Leaf drivers before the trunk and a trunk of equal depth. The router-side step is planned
       with the tree.
     - Run d1 after global routing: 160 trunk nets, 1,468 trunk pins, nearest trunk pin of another
       net 1.67 um (median), against 5,601, 12,670 and 0.072 um on c14_eco2. The router-side step
       is the trunk stage (flow/trunk): on d1 its copied wires had 79 shapes outside their windows
       on 129 of 160 nets. The manufacturability report on a routed run is open.
   * - K1
     - The tree builder's trunk spreads the leaf driver inputs over 64 ps at SS (t11: 210.9 to
       275.1 ps), more than the leaf level can take up, and its depth differs by one buffer between
       branches (path depth 3 to 4).
     - serious
     - A binary trunk of equal depth with each joining buffer at the midpoint of its pair
       (flow/trials/clock_tree/trunk_tree.tcl).
     - t12: 553 of 656 leaf driver inputs within 15 ps of the earliest at SS (t11: 2 of 656). The
       late tail near the task bank macros is taken up by the cluster buffers' threshold (t19, t25),
       not removed: the cluster inputs still spread over about 20 ps at SS.
   * - K2
     - The drive strengths do not order by delay at a leaf's load (BUFx12 is slower than BUFx10 at
       10 fF), and a step-by-step search freezes cells at their first master.
     - serious
     - Each cell tries every drive of its ladder and keeps the one whose own stage delay best makes
       up its error.
     - t13 (t12 with the sizing) reads 78.6 ps (SS) and 83.9 ps (FF) against 74.2 and 63.8 ps
       without it, because larger clock gates load their cluster net and delay their neighbours.
       The flow's sizing uses threshold ladders instead (t19: 37.8 and 37.2 ps).
   * - K3
     - Halving by count leaves leaves of one or two registers, which no drive strength can slow.
     - serious
     - Parts under 8 registers join their nearest neighbour.
     - t11 and t12: 656 leaf drivers. An earlier form of the script without the merge gave 958 on
       the same placement (not kept).
   * - K4
     - Sizing ignores clock slew, and weak clock gates cannot be repaired later.
     - serious
     - The ladders keep each leaf driver's drive (ICGx4, BUFx12 or BUFx16f); no weak gate is used.
     - Clock slew is not in the stop check. Sign-off's clock slew check on a routed run is open.
   * - K5
     - Nothing steers reg_clk's mean arrival.
     - moderate
     - The divider gate is sized up, and the core trunk level that it hangs from is chosen.
     - t12 (see J3).
   * - K6
     - The working targets were undefined: which parasitics, which pins, which session.
     - moderate
     - The stop check is the clock tree check, one corner a session, on placement parasitics.
     - Specification, Clock tree for release 1.1.
   * - K7
     - leaf_split.tcl and leaf_buffers.tcl count clock gates as registers, so a net that feeds
       gates looked like a leaf and could get a buffer in series.
     - moderate
     - Both skip any net that feeds a clock gate.
     - On the 1.0 tree, leaf_split put leaf_slow_split_017483 ahead of two clock gates (c14). Not
       yet run with the change.
   * - K8
     - setup_skew.tcl still adds BUFx2 stages after global routing.
     - moderate
     - Left out of the flow with the new tree.
     - Commit dbbf788 deletes it.
   * - K9
     - The ECO's leaf swap stops at a clock gate, and a BUFx12 swap to LVT moves a leaf only about
       5 ps at SS.
     - moderate
     - The capture-clock swap takes a clock gate leaf driver as well as a buffer.
     - Code change only; a routed run has not used it yet.
   * - K10
     - Fewer trunk pins do not remove pin-access misses by themselves.
     - moderate
     - The trunk guides stay, the trunk stage routes the trunk alone first, and every cell with a
       trunk pin is moved clear of the M5 strap pairs (flow/clock/strap_clearance.tcl: 34 cells on
       d1's tree).
     - On d1's scratch route, 39 of the 42 violations not against the obstructions were M5 or M6
       spacing or shorts to the straps; with the clearance (d2) 10 of 14 still are, and 13 of 160
       trunk nets are left to the ordinary router. A routed run is open.
   * - K11
     - Hold repair after global routing may reach its buffer bound on the new tree.
     - moderate
     - None before a run.
     - Run d2: 4,562 hold buffers at the tree stage and 291 after global routing, neither bound
       reached (c14: 9,046 in all at global routing).
   * - K12
     - The macro views have no internal clock latency, and each register file gets two buffers.
     - minor
     - One buffer for both clocks of a register file is a later change.
     - Open.
   * - K13
     - In shift mode test_mode was held at 1 by case analysis, and OpenSTA then drops the divider
       gate's only rising CLK to GCLK arc, so none of the 319 CSR registers was timed in shift mode,
       in the flow or in sign-off, which reads the same constraints.
     - serious
     - test_mode is left free in the shift constraints and timed into the gate's SE pin.
     - On c14's tree database at FF: 319 CSR clock pins timed instead of 0, 8 ``csr_`` input hold misses
       down to -2.9 ps before repair. On c14_eco2 with sign-off's SPEF all 319 CSR data pins are
       timed, worst hold +13.5 ps at FF, and sign-off's timing checks (slack, corners, constrained,
       clocks, sdc) pass with the change. A whole sign-off run with it is open.
   * - K14
     - A tree tuned on one placement misses on another: the RTL change moved the placement, and
       run d3's tree stage read 46.1 ps (SS) and 42.4 ps (FF) of skew and reg_clk 23.3 ps early
       where run d2 read 37.9, 37.2 and 12.0 ps.
     - serious
     - Clusters wider than 40 um are cut under their branch buffer, the ladders reach weaker LVT
       cells, and the divider gate's cell is chosen on the built tree for reg_clk's mean.
     - Trials e5 and f5 on both placements (runs/d3_tree_signoff.rst): skew 23.8 / 26.3 ps and
       20.8 / 21.7 ps, reg_clk -0.9 / -7.1 ps and +2.9 / +1.3 ps, both within every target.

W backlog and long-segment placement review
-------------------------------------------

Two changes were reviewed after their RTL and before the next layout, by working cases through the
requirements and the changed plan only: the ingress hold on the W backlog (specification,
Pipeline), and the placement of a segment longer than a page as its elements hit (specification,
Placement). The review modelled the plan's timing cycle by cycle. Where its model and the RTL
disagree, the latency bench on the RTL decides, and its figures are those of ``make latency-bench``
on the commit that adds this section.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case, or case examined
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - W beats that finish no data beat, missed by the backlog. One 7,814-byte segment from page
       offset 4,072 over pages at host lanes 3, 6 and 28 (mod 32), and two back-to-back 1,448-byte
       segments each cut 2 bytes before a page end at host lane 31. A count of the head piece's added
       beats alone gives 14 cycles for a run of beats.
     - serious
     - The count takes the late first data beat of a piece whose host lane lies above its data
       offset, and the next piece's beats once the head has at most 12 W beats left. The plan names
       both.
     - Latency bench cases "7,814 bytes over host lanes 11, 6 and 28" (12 cycles) and "two 1,448-byte
       segments cut at host lane 31" (13 cycles).
   * - B2
     - A TOE pause inside a piece whose host lane lies above its data lane. The W beat with the last
       bytes of a data beat also carries the first bytes of the next one, so it waits for that beat.
       The block's own hold can make such a pause. On the RTL the W beat leaves about 6 cycles after
       the later beat arrives, so a pause of 5 cycles gives 12, and longer pauses give more.
     - moderate
     - The burst is cut at the pause (see Update merge and W path review, U8).
     - Latency bench case "TOE pause inside a piece above its data lane" (a pause of 10 cycles, 10
       cycles), pages run case of pauses of 1 to 12 cycles.
   * - B3
     - Throughput of cut segments over unaligned pages. Each 1,448-byte segment cut at host lane 31
       needs 49 W beats in 48 TOE cycles (266 Gb/s), and an 8 KiB segment at lane 31 needs 260 W beats
       in 258 cycles.
     - minor
     - None, since the W channel moves one beat per cycle. Known limitations gives the rule A <= 2 +
       0.0017 (D + 2) for the added beats A of a segment of D data beats.
     - Workload run, long segments on unaligned host pages (listed, against the W channel bound).
   * - B4
     - The SGL error event of a long segment can leave before the writes of its earlier pages are
       issued, for example while all 16 IDs are in use. A host that reuses the buffer on the event
       can be overwritten.
     - moderate
     - The interface says so, and that the buffer is free again only after a reload of the task
       index, whose flush waits for every burst of the task.
     - Document only. The errors run checks the pieces placed before the invalid element.
   * - B5
     - "Longer than one page" was not defined. With 4,096 placed bytes over two pages and the digest
       in the segment, the length and the placed bytes give different outcomes.
     - minor
     - The plan counts placed bytes, as the RTL does.
     - Document only.
   * - B6
     - The data beats of a long segment from its invalid element on must still leave the sequencer,
       or the backlog never falls.
     - minor
     - The discard that follows the SGL error makes the sequencer drop them. The plan says so.
     - Errors run, "SGL error in a long segment", which ends.
   * - B7
     - Checked and sound: the throughput arithmetic, the 8-cycle stay of a plain hit in the backlog,
       4 KiB aligned pages (at most one beat per segment that finishes no data beat, no hold), random
       1,448-byte segments, the W beat arithmetic, deadlock freedom of the hold (with the last beat
       blocked the backlog drains to about 5), credits, the barrier hand-off, the flush on load, misses
       and reset against long segments, and the width of the count.
     - none
     - None needed.
     - Review only.

Planner rate review
-------------------

The segment planner's look-ahead, the burst planner's one piece per cycle and the task unit's hold
level of 8 were checked after their RTL by counting, with a monitor bound into the whole-block
testbench for one build (not kept in the repository), how often each hazard below occurs in the
twelve runs at seed 1 and in the place unit testbench, and by planting faults in a copy of the RTL.
Counts are from the RTL of the commit that adds this section.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case, or case examined
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - A segment queued behind the engine's segment has issued its first lookup when the engine's
       last piece meets an invalid element. The lookup must be dropped and the segment started again.
       No run reached this before.
     - serious
     - None needed in the RTL. With the restart removed, every run passes and only the new case
       fails. Letting the dropped lookup reach the hit stage passes the new case as well, because
       the restarted segment writes the same stash entry. Where the discard waits for a full event
       or descriptor queue, that stray result would confirm the tentative piece before it, and no
       run makes the discard wait here.
     - Errors run, "SGL error with the next segment's lookup issued ahead".
   * - P2
     - The same with a miss of the engine's piece.
     - serious
     - None needed. Counted 598 times in the workload run, 70 in the pages run, and 9 in the place
       unit testbench, all passing.
     - Workload and pages runs, place unit testbench.
   * - P3
     - A lookup that would reach the hit stage as the stash pushes the second piece of a two-page
       segment, since the piece queue takes one push per cycle.
     - moderate
     - The lookup waits one cycle unless it is a tentative first piece. Counted 29 times in the
       place unit testbench and once in the spacing run.
     - Place unit testbench, spacing run.
   * - P4
     - The burst planner loads the next piece while the barrier burst waits for an empty table.
     - moderate
     - It computes no burst of that piece until the barrier burst is handed off, so no burst passes
       the barrier. Counted 10 times in the place unit testbench and 1 to 3 times in the errors and
       random runs.
     - Place unit testbench fence cases, errors run.
   * - P5
     - The task unit's update queue at a hold level of 8: at most 9 entries when hold rises and 13
       at the peak, within 16.
     - serious
     - The RTL assertion on an overflow stays. The largest queue seen was 8, in the axi run.
     - RTL assertion in every run, task unit testbench hold case.
   * - P6
     - Short segments cut at unaligned host pages. A data beat at a cut can have bytes in four W
       beats (a short first piece across a 32-byte line, then a second piece whose host lane lies
       above its data lane). With the first W handshake of a hit at edge 10 these left at edges 10
       to 13, so one W beat still queued ahead, from a segment that needs more W beats than its TOE
       beats or from a cycle in which the sequencer waited for a descriptor, took them to 14. The
       pieces of a short segment, and of the short segments ahead of it, are known only after its
       data beats are taken.
     - serious
     - The task lookup and the planner's header are taken one cycle earlier (see Early lookup
       review), so the first W handshake comes at edge 9, and the backlog limit is 11. Holding the
       TOE ahead of each segment's data beats at a lower backlog, or counting each segment not yet
       planned as two added beats, had left bytes at 14 cycles and cost throughput
       (runs/v5_cut_latency.rst).
     - Latency bench case "the same cut behind a segment one W beat over" (14 cycles before, 13
       now); workload and pages runs, no longer listed (14 before, 13 and 12 now).

Early lookup review
-------------------

The task lookup moved from the beat bus to the beat that enters the ingress output register, and
the segment planner takes beat 1's buffer offset from the beat bus, one cycle ahead of the header
registers. Each case below was worked through on the RTL of commit b99600d and counted or run where
a run could reach it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case, or case examined
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - Two lookups closer than three cycles would overwrite the task unit's capture register.
     - moderate
     - None needed for legal input: BHS beats 0 enter the output register at most one beat a cycle
       and at least three beats apart, since a segment has at least three beats. An RTL assertion
       of the spacing fired in the reset_handshake run, whose random phase before the first
       transfer drives toe_tlast at random and so makes segments of one or two beats, outside the
       interface. The assertion was not kept, and the spacing rests on the interface's segment
       minimum, as it did before the change.
     - Every bench run with legal segments; reasoning for the rest.
   * - E2
     - The header fields that the planner takes with beat 1 on the bus: opcode, DSL and ITT come from
       the header unit's beat 0 registers, loaded one edge earlier, and the sideband is held from
       beat 0, so all belong to the same segment.
     - serious
     - None needed. A stale field would misplace a segment, which the bench's reference model
       checks for every byte.
     - All twelve bench runs.
   * - E3
     - The resend fence: a header is queued one cycle earlier, so a bad verdict in the cycle that
       used to come before the push now gives its barrier to the next header.
     - serious
     - None needed. Every segment of the bad PDU is queued at cycle 1 after its beat 0, before its
       verdict (cycle 9 at the earliest), so it stays ahead of the barrier, and a resent segment
       follows the digest error event.
     - Errors run (digest errors, then their PDUs resent).
   * - E4
     - A task load racing a lookup of the same entry: the lookup now reads the bank one cycle
       earlier against the TOE stream.
     - minor
     - The interface gives the rule by the bank read, which is unchanged: a lookup before the load's
       first write sees the old entry, and one after its last write the new one.
     - sgl and csr runs.
   * - E5
     - The backlog limit of 11 against throughput: the limit holds the TOE one beat earlier.
     - moderate
     - All streams of the workload run read at least 271 Gb/s at seeds 1 to 6, except the listed
       long segments over unaligned host pages, which stay within 0.3% of their W bound. The
       1,448-byte workload reads 271.27 to 271.36 Gb/s at seed 1.
     - Workload run.
   * - E6
     - Two paths get longer: the ingress's next beat through the task unit's bank select to the
       bank address registers, and the beat bus through the planner's header adders. On run f1_eco2
       at SS their old forms had +256 ps and +87 ps.
     - serious
     - Judged on the layout run of the change (run g1).
     - Run g1's placement, global routing and sign-off timing.

Update merge and W path review
------------------------------

Three changes mend the rate and hit latency of back-to-back cut segments of two data beats: each
task's open update entry takes its credits and one good verdict, the write master takes a write
response every cycle, and the byte rotator feeds the W output register without a stage of its own.
A fourth mends the hit latency behind a TOE pause: the W side commits each burst before its AW, and
cuts a burst at the pause. Each case below was worked through on the RTL of commit c1ecebd and
counted or run where a run could reach it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case, or case examined
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - Credits and a good verdict applied together, out of their arrival order, could bring the
       count to zero early and send the complete event before a write response.
     - serious
     - None needed. Both only subtract, and the count starts at the sum of all of them, so it
       reaches zero only with the last one. The bench fails a complete event that comes before its
       model count reaches zero or while a burst of the task still waits for its response.
     - All twelve bench runs, workload streams of cut segments.
   * - U2
     - A bad verdict adds its DSL back, so a credit applied before it could reach zero early.
     - serious
     - A bad verdict joins no entry, closes the open entry of its task and is queued closed, so a
       later credit opens a new entry behind it.
     - Errors run (digest errors, then the PDUs resent).
   * - U3
     - A verdict whose connection or ITT check bits do not match the entry, in an entry that also
       holds credits.
     - moderate
     - The job applies the credit sum alone, as the two entries would have done apart. Merging
       stops while a command runs, so a reloaded entry never receives an old task's credit from a
       merge made after the flush answer.
     - Reasoning. No bench run was checked to reach a joined entry with a mismatching verdict.
   * - U4
     - A credit sum that overflows its 24 bits.
     - minor
     - An entry whose sum has bit 23 set takes no more credits, and a burst brings at most 4,096
       bytes, so the sum stays below 2^24.
     - Reasoning. The bench never builds a sum of 2^23 bytes.
   * - U5
     - The queue bound of 16 with joined verdicts.
     - serious
     - None needed. A join adds no entry, so the bound of 13 at the hold level of 8 stands. The RTL
       asserts one open entry per task for credits and for verdicts, and no overflow.
     - RTL assertions in every run, task unit testbenches.
   * - U6
     - A write response that waits in the second B register reaches the burst table one or more
       cycles later than it was taken.
     - moderate
     - The table takes the in-use bit of a response in its first cycle in the second register, as
       it would have in the first, and a delayed response matches only when that bit and the live
       one are both set.
     - Burst unit testbench case "second B register", which fails on the RTL of commit 1fe21d6,
       where a delayed response was checked only when it reached the table.
   * - U7
     - Without the rotator stage a W beat leaves one cycle after its issue, so it can come before its
       burst's AW more often, and the W output register's input path is longer.
     - serious
     - W ahead of AW is legal AXI4 and was already allowed (Kudus-DDP interface, corner cases). The
       burst unit testbench took its W count after the probe's AW and now takes it before. The path
       is judged on the layout run of the change.
     - All bench runs, burst unit testbench; layout run h2.
   * - U8
     - A TOE pause between two data beats whose bytes share a W beat held the earlier beat's bytes
       for the whole pause (14 to 18 cycles for pauses of 8 to 12).
     - serious
     - The sequencer cuts the burst at that beat after 2 cycles of waiting for the later data beat
       alone, and the burst planner splits the burst on the cut commit.
     - Pages run case of pauses of 1 to 12 cycles (9 to 10 cycles now), latency bench pause case.
   * - U9
     - The AW of a burst now waits for its commit, so a slave that holds dma_wready low until it has
       the AW could deadlock the block.
     - serious
     - A W beat stalled at the edge before commits the burst in progress whole, and the commit queue
       keeps room for that commit. With the forced commit taken out, the axi run's slave that takes
       W only after the AW hangs.
     - Axi run, phase with that slave.
   * - U10
     - Throughput and IDs with the AW late: each burst holds its ID for a shorter time, W can lead
       AW by at most about 6 bursts, and a slave that waits for AW loses about 3 cycles per burst.
     - moderate
     - None needed for the DMA that the requirements name, which takes W before AW. The workload
       run makes no cut, and on the RTL of commit 5445804 its throughput lines were the same with and
       without the cut at seeds 1 to 6.
     - Workload run. The rate with a slave that waits for AW is not measured.
   * - U11
     - Cut paths that no run was seen to take: a cut at a piece's first beat, and a W stall while a
       cut beat waits in the control register (which pushes the cut commit at once).
     - moderate
     - None found by reading the RTL.
     - Reasoning only. The bench cuts 1 to 20 times in nine of its twelve runs at seed 1.
