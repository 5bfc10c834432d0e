=======================
Kudus-DDP design review
=======================

The plan was checked before design work by working concrete cases through it and recomputing its
budgets. Every finding below was shown with a failing case, and the plan was fixed before the RTL.
Later changes to the architecture were checked the same way.

Bench runs are named by their plusargs (``+test=NAME``). ``make model`` runs the message model and
the combine pipeline model under ``model/``. Unit tests are under ``tests/units``.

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
     - ``+test=late_completion`` (last segment misses, the DMA model delays B), the message model
   * - R2
     - A 1,448-byte segment has 46 data beats and tlast at cycle 45. AWLEN and the cuts need the
       segment's end, and a slave may hold wready until AW, so the first W beat could not leave
       before cycle 46 against the limit of 13.
     - serious
     - The segment length comes in the sideband on beat 0 (toe_tuser_length, 16 bits).
     - hit_latency_cycles in every bench run, long segments included
   * - R3
     - With 16 KiB or 64 KiB pages, a 1,448-byte segment at page offset 0xE00 made one 46-beat burst
       across a 4 KiB line, and an 8,948-byte segment needed 280 beats.
     - serious
     - Cuts at every 4 KiB host-address boundary as well as at page boundaries, so a burst has at
       most 128 beats.
     - ``+test=page_split`` (16 KiB and 64 KiB pages, unaligned host addresses, the slave model
       fails on a crossing or a long burst)
   * - R4
     - The task entry fields of the plan needed 148 to 178 bits against a 128-bit row.
     - serious
     - One remaining count in place of two counts, a short page-list pointer and an 8-bit ITT check,
       128 bits in all. The pointer later became a 20-bit index (L3).
     - ``+test=entry_fields`` (every field at full width)
   * - R5
     - The chip's CSR master makes its own 530 MHz clock. After reset it could rise on a core edge
       where our reg_clk does not, which left 66 ps of the 1,010 ps budget.
     - serious
     - A reg_clk_phase input on core_clk, which the divider follows while core_rst_n is low. A
       forwarded reg_clk output was not chosen, because a clock used as data complicates repair
       and sign-off.
     - ``+test=csr_phase`` (the CSR master follows reg_clk_phase through each core reset),
       func-mode timing of the ``csr_`` ports
   * - R6
     - A core reset with three bursts waiting for B and one fill pending. After the reset the old B
       (ID 0) was credited to a new task, which could then complete early, and the stale fill was
       installed.
     - serious
     - The neighbours are reset with core_rst_n, as AXI4 requires of both ends. A B or fill that
       matches nothing outstanding is dropped and reported. An epoch bit in the IDs was not
       adopted.
     - ``+test=resets`` (core reset in mid-traffic, neighbours reset too), ``+test=unmatched``
   * - R7
     - At the 64 nm M6 pitch the reserved tracks are 256 nm apart, while a 160 nm strap with its
       72 nm spacing needs 304 nm. Every M6 strap wider than one track covers a reserved track.
     - serious
     - No M6 or M7 straps. M5 joins M8 through via stacks that land on unreserved tracks, and the
       manufacturability report checks supply shapes as well as signals.
     - the manufacturability report on the final routed database
   * - R8
     - A DSL of 2^24 - 1 puts the digest at offsets 2^24 to 2^24 + 3, which a 24-bit offset wraps
       to 0. The init was folded in again and the digest bytes were written over the first data
       bytes.
     - minor
     - toe_tuser_offset and n are 25 bits.
     - the combine unit test at n = 2^24 + 3, ``+test=large_pdu`` (segments at offset 2^24)
   * - R9
     - A body partial and a last-beat partial of one segment reached the combine unit one cycle
       apart, closer than the forwarding planned.
     - minor
     - The CRC unit folds the last beat in and hands over one partial per segment. The combine unit
       forwards from the updates one and two cycles ahead.
     - the combine pipeline model, ``+test=back_to_back``
   * - R10
     - Choosing the multiplier count nearest 48,000 instances could pick six multipliers only to
       add cells.
     - minor
     - Kept with a change. Every value is a complete design that trades table size against
       multipliers, and the value is chosen among those that close the combine stage at 943 ps.
     - the synthesis records of the values tried
   * - R11
     - A 1,448-byte segment carries 255.9 Gb/s of payload at one beat per cycle, so a payload figure
       could never reach 271 Gb/s.
     - minor
     - throughput_gbps counts every accepted beat, headers included. payload_gbps is recorded beside
       it against the port's 200 Gb/s.
     - ``+test=workload``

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
     - ``+test=task_reuse``
   * - L2
     - The complete event was sent before a PDU's digest had been checked, or after it had failed,
       and the bytes of a resent PDU were counted twice.
     - serious
     - A 34-bit count loaded with twice the expected length. An OKAY response subtracts its bytes, a
       good digest subtracts the DSL, and a bad digest adds the DSL back.
     - ``+test=digest_resend``, the message model
   * - L3
     - A PDU reaching beyond the end of the buffer was written past it into the host memory that
       follows.
     - serious
     - The entry keeps the expected length, with the page-list pointer shortened to a 20-bit 4 KiB
       index from LIST_BASE to make room. Buffer offset plus placed length is checked against it
       before any AW.
     - ``+test=bounds``
   * - L4
     - Shift mode held scan_en at 1, which left the scan capture paths untimed.
     - serious
     - scan_en is left free in shift mode, so that the shift and capture paths are both timed.
     - shift-mode setup and hold in sign-off timing
   * - L5
     - The combine digits covered 24 bits of e and lost bit 24 of n, which gave a wrong verdict for
       the first segments of the largest PDUs.
     - minor
     - The digits cover all 25 bits of e.
     - the directed combine unit test at n = 2^24 and n = 2^24 + 3
