=======================
Kudus-DDP specification
=======================

Kudus-DDP sits in the receive direction of one port of the storage HBA, between the TCP offload
engine (TOE) and the PCIe DMA. It takes iSCSI Data-In PDU segments from the TOE on a 256-bit stream,
checks the CRC32C data digest of every PDU although its segments can arrive in any order and
interleaved with other PDUs, and writes the payload straight into the task's host buffer over a
256-bit AXI4 write master. The chip has two instances, one per port.

The block is hardened flat as ``kudus_ddp`` in ASAP7 with a 943 ps core clock (1.06 GHz at the SS
corner). It was planned at about 48,000 instances, and the first synthesis estimate is about 67,800
cells (see Size), with nine SRAM macros. What is seen at the ports and registers is specified in
Kudus-DDP interface, and this note covers the design behind it.

Operation
---------

A segment passes through the block as follows.

- The ingress unit takes the beats from the TOE and classifies them as the two BHS beats and the
  data beats.
- The header unit takes the ITT, DSL, buffer offset and opcode from the BHS.
- The task unit looks the task up by ITT bits 9 to 0 in the 1,024-entry task table and checks the
  connection and ITT bits 17 to 10.
- The CRC unit folds the data beats into one partial digest per segment.
- The combine unit multiplies the partial by a power of x that depends on where the segment sits in
  its PDU, XORs it into the PDU's accumulator and checks the digest when the last byte has landed.
- The place unit maps the segment's bytes to host addresses through the SGL cache, cuts them into
  AXI4 bursts, rotates the bytes into their lanes and writes them.
- Each OKAY write response and each digest verdict counts the task down. The task complete event
  leaves when the count reaches zero.

Data beats wait in a delay line while the header, task and SGL lookups run. Because the BHS comes
two beats ahead of the first data beat, the lookups start early enough to place the first byte
within the latency limit.

Segment format
--------------

Every segment describes itself, so that it can be placed without state from earlier segments. The
only state shared between the segments of a PDU is the digest accumulator.

- A segment is two BHS beats followed by its data beats, at least one. Beat 0 carries BHS bytes 0 to
  31 and beat 1 carries bytes 32 to 47.
- The sideband on beat 0 gives the connection, the PDU handle (accumulator slot and generation), the
  segment's offset in the PDU and its length. The length lets the AW leave before tlast.
- Offsets count over the PDU's byte space of T = roundup4(DSL) + 4 bytes, that is the data, the
  pad to a multiple of 4 and the 4-byte data digest. Pad and digest bytes go into the CRC but are
  never placed.
- The TOE delivers every byte of a PDU exactly once. The largest DSL (2^24 - 1) puts the digest at
  offsets 2^24 to 2^24 + 3, so offsets are 25 bits wide.
- A segment whose opcode is not Data-In (0x25) is neither placed nor combined.

The beat layout and the BHS field positions are given in Kudus-DDP interface, Segment format.

Digest arithmetic
-----------------

We treat the received digest as trailing data. With a correct digest the CRC register over the
whole PDU then ends at a fixed constant, so no digest register is kept per PDU.

Polynomial values are held reflected, as in the CRC register, so bit 31 holds the coefficient of
x^0 and bit 0 that of x^31. P is the CRC32C polynomial 0x1EDC6F41 (0x82F63B78 reflected). R(M) is the
raw reflected register over the byte sequence M, with init 0 and no final XOR. R is linear,
R(M || 0^k) = R(M) x^(8k) mod P, and leading zero bytes do not change it.

- **Init folding.** For the PDU bytes B[0 .. T-1] let B'[i] = B[i] XOR 0xFF for i < 4 and B[i]
  otherwise. This folds the all-ones init into the data. For a PDU with a correct digest,
  R(B') = K = 0xB798B438, the CRC32C residue.
- **Partial.** For a segment at offset o with L bytes in N data beats, the CRC unit computes
  p = R(B'[o .. o+L-1] || 0^pad), where pad = 32 N - L is the zero fill of the last data beat.
  A lane with tkeep high whose PDU position (o + 32 j + lane in data beat j) is below 4 is
  inverted. A lane with tkeep low is taken as zero and never inverted, because its position
  belongs to another segment. The unit never needs to shift the last beat.
- **Exponent.** The combine unit uses e = n + lastbytes, where n = T - o - L is the number of bytes
  after the segment and lastbytes = L - 32 (N - 1) is the count of bytes in the last beat
  (1 to 32). Since lastbytes is at most L, e is at most T - o, which is at most 2^24 + 4 and
  needs all 25 bits.
- **Extra factor.** The contribution c = p x^(8e) mod P equals R(segment || 0^(T-o-L) || 0^32),
  because pad + e = 32 + T - o - L. Every contribution therefore carries one factor x^256 more
  than the segment's place needs. We keep it rather than remove it, so the accumulator of a whole
  PDU is R(B') x^256 mod P.
- **Check.** A PDU is good when its accumulator equals CHECK = K x^256 mod P = 0x05D9D92D. The RTL
  computes both constants with constant functions, and the values here are for the models and
  unit tests.

The combine unit raises x^8 to the power e with COMBINE_MULTIPLIERS = M digits (3 to 6). The 25
bits of e are split into M digits from bit 0 up, with widths as equal as possible and the wider
digits first. Digit k has value d and starts at bit s_k, and it selects x^(8 d 2^s_k) mod P from its
own table. The partial is multiplied by the M selected constants in M chained GF(2) 32 x 32
multipliers mod P. The tables come from constant functions. The unit takes one partial per cycle.

.. list-table::
   :header-rows: 1

   * - M
     - digit widths from bit 0
     - table entries in all
   * - 3
     - 9, 8, 8
     - 1,024
   * - 4
     - 7, 6, 6, 6
     - 320
   * - 5
     - 5, 5, 5, 5, 5
     - 160
   * - 6
     - 5, 4, 4, 4, 4, 4
     - 112

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - unit
     - job
     - macros
   * - ``clock_unit``
     - Divides core_clk by two for reg_clk, aligned to reg_clk_phase. Selects core_clk for reg_clk in
       test mode. Stages both resets.
     -
   * - ``ingress``
     - TOE skid buffer with registered tready. Classifies beats as BHS beat 0, BHS beat 1 or data.
       Issues the task lookup (ITT and connection) as BHS beat 0 enters its output register. Stops
       the stream on hold.
     -
   * - ``header_unit``
     - Passes the header fields (opcode, DSL, ITT) with the sideband after beat 1, and beat 1's
       buffer offset to the segment planner while beat 1 is on the beat bus.
     -
   * - ``task_unit``
     - Task table lookup with a fixed latency of 4 cycles, hit check, count updates from write
       responses and digest verdicts, task complete events, CSR task commands and the flush request
       of a load.
     - four fakeram_256x128 (``task_bank``)
   * - ``crc_unit``
     - CRC32C of 256 bits per cycle over two register stages, init folding and zero fill, one
       partial per Data-In segment with its exponent e.
     -
   * - ``combine_unit``
     - Partial times x^(8e) through the digit tables and the multiplier chain, accumulator read,
       XOR and write with forwarding, digest verdict.
     - two fakeregfile_128x64 (``accumulator_file``)
   * - ``place_unit``
     - Pairs each header with its task entry, bounds check, SGL cache and miss requests, burst cuts,
       byte rotation, AW and W, outstanding burst table, B handling, task flush walk, CSR SGL
       commands.
     - two fakeram_256x128 and one fakeram_256x64 (``sgl_cache``)
   * - ``event_unit``
     - Event FIFO of 16 entries onto the event stream, digest error events and the 12 counters.
     -
   * - ``csr_unit``
     - AXI4-Lite slave on reg_clk, LIST_BASE, task and SGL command handshakes, status and counters.
     -

The wrapper ``clock_gate`` holds the only kit cell in the RTL (ICGx1_ASAP7_75t_L).
The SRAMs are reached only through ``task_bank``, ``accumulator_file`` and ``sgl_cache``.

Pipeline
--------

Each stage has about 14 gate levels at most, every macro output is registered before any select,
and no path has more than one macro access between registers. We cut the known long paths in the
RTL from the first synthesis.

- The 256-bit CRC XOR tree is split over two stages.
- The byte rotator reads only registers (the sequencer's window and control register), so its merge,
  16-byte step and 1-byte step share the stage that loads the W output register.
- Each task macro's output is registered before the 4:1 bank select.
- toe_tready and dma_wready each drive only a skid buffer.
- The accumulator update sums and compares every candidate old entry in parallel, so the slot
  compare only selects among finished results.

Cycles count clock edges of core_clk from the edge at which the TOE hands over data beat 0 of the
segment (edge 0). BHS beat 0 is taken at edge -2 and beat 1 at edge -1. A row of the table below
gives the edge after which its step happens, so the step takes the interval from that edge to the
next one, and a register loaded by the step is loaded at the next edge. A beat is on the internal
beat bus in the interval after the edge that follows its handover, so BHS beat 0 is on the bus after
edge -1. The task lookup is issued one interval earlier, after edge -2, as BHS beat 0 enters the
ingress output register, and its entry arrives 4 cycles later, after edge 2. The segment planner
takes beat 1's buffer offset straight from the beat bus after edge 0 and queues the header after
edge 1, so header and entry meet after edge 2. The place unit then runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - edge
     - place unit
   * - 2
     - Entry arrives, and header and entry are paired. Page space sum, element index and set are
       computed. The tag and data macros are read for the first piece at once when the engine is
       idle and the entry comes straight from the task unit.
   * - 3
     - Macro outputs registered, piece geometry computed. A segment no longer than a page also
       reads element k + 1 now, and the result is dropped if the segment ends in its first page.
   * - 4
     - Tag compare and host address. The first piece's W descriptor is pushed, marked tentative if
       a second piece follows.
   * - 5
     - The second piece is compared. Its descriptor confirms the first one, or a discard cancels it.
       The sequencer issues the first beat.
   * - 6
     - Control register. A tentative beat waits until it is confirmed (a miss of the second piece
       holds it until the fill), and a cancelled one is dropped. Merge and rotation into the W
       register.
   * - 7
     - dma_wvalid is high, and the W handshake is taken at edge 8.

The AW of a burst is queued once its last W beat has left the control register (see Burst commits
and cuts). The latency of a byte counts from the TOE handshake of the beat that brought it to the W handshake of
the beat that carries it. On an isolated plain hit the first W handshake comes at edge 8, and a
piece whose host lane lies above its data lane puts bytes of two data beats into each W beat, so its
bytes leave 8 or 9 cycles after their data beat. At a cut, a data beat can have bytes in four W
beats: two from a short first piece that crosses a 32-byte line in host memory, and the first two of
the second piece when its host lane lies above its data lane. Alone they leave at edges 8 to 11, so
two W beats still queued ahead of them leave room within 13 cycles.

Every piece whose host lanes do not continue those of the piece before it adds up to two W beats
that carry no new data beat, and a piece whose host lane lies above its data offset takes its first
data beat one W beat late. A W beat then leaves later than its data beat by the count of such beats
ahead of it. Without a hold this count would grow with every cut, so the ingress holds the TOE
(toe_tready low) while the W backlog is 11 or more. A beat held back in this way is not late,
because the latency runs from the handshake.

- **Data beats.** The ingress counts every data beat that it takes, and the sequencer reports every
  data beat that it drops from its window, one cycle later. A beat is dropped once every W beat that
  carries its bytes has been issued.
- **Added W beats.** The sequencer adds the W beats without a new data beat that the head piece
  will issue, until its first beat issues, and those of the piece after it once the head has at
  most 12 W beats left. The lead covers the beats that the hold can no longer stop.

In a plain hit stream a data beat stays in the backlog for about 7 cycles and leaves on W 8 cycles
after its handshake, so a beat that the TOE hands over below a backlog of 11 leaves within 12
cycles. The count is in data beats, so it stands for cycles only while the data beats come close
together. Segments of two data beats that are cut at a page boundary and land on host pages off the
32-byte line need up to five W beats in their four TOE cycles, and runs of them keep the W channel
busy for tens of cycles while the count stays below 11. Their bytes leave within 13 cycles only
through the cycle of margin that the limit leaves. Both planners keep pace with the TOE for segments of any length (see Placement), so a
queue of planned segments does not build up behind the count. The added beats of a piece are known
only once its element has hit, at edge 4, which for a short segment comes after its data beats have
been taken. The cycle of margin at a cut (above) covers the W beat that such a segment ahead can
leave queued. The limit does not cover a segment that waits for piece space behind a resend
barrier, because that wait is for write responses, as it is for a burst that waits for a free ID
(see Resend fence), nor a segment taken while an earlier segment waits for an SGL fill, because
bursts leave in delivery order.

A segment's partial leaves the CRC unit 2 cycles after its last beat is on the beat bus, and the
combine unit gives the verdict M + 2 cycles after the partial (6 cycles for M = 4). The combine unit
reads the accumulator M - 1 cycles after the partial arrives and registers the read data. The update
(forward select, XOR, landed sum, verdict compare) and the macro write happen in one cycle. The read
of a segment two cycles behind falls in the cycle of that write and returns the old row, so the unit
forwards from the updates one and two cycles ahead (see Accumulator entry).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 34 16

   * - macro
     - count
     - size (um)
     - organization
     - wrapper
   * - fakeram_256x128
     - 4
     - 16.72 x 84
     - task table, 1,024 x 128, bank = task index bits 9 and 8, row = bits 7 to 0
     - ``task_bank``
   * - fakeram_256x128
     - 2
     - 16.72 x 84
     - SGL element data, one macro per way, row = set
     - ``sgl_cache``
   * - fakeram_256x64
     - 1
     - 16.72 x 42
     - SGL tags, both ways of a set in one row
     - ``sgl_cache``
   * - fakeregfile_128x64
     - 2
     - 8.36 x 33.6
     - accumulators, 256 x 64, bank = slot bit 0, row = slot bits 7 to 1
     - ``accumulator_file``

The macros cover 9,690 um2. Every macro is clocked by core_clk (both clocks of the register
files). The fakeram macros are single port and give read data the cycle after the read, undefined
in any other cycle, so it is captured in that cycle. The register files are two port, with read
data registered on rclk, and a read and a write of one row in the same cycle return the old data.
All macros have a typical timing view only, so they take the 10% derate, and every figure that rests
on them is an estimate. The repository carries its own behavioural models with the macros' pin
names for simulation, and synthesis takes the macros as black boxes.

Accumulator entry
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - CRC accumulator
   * - 56:32
     - bytes landed (25 bits)
   * - 60:57
     - generation
   * - 61
     - open
   * - 63:62
     - zero

A segment of handle (generation g, slot s) takes the entry as empty (accumulator 0, landed 0) if it
is not open or holds another generation. The update adds L to landed and XORs the contribution into
the accumulator. When landed reaches T or more the PDU is finished. Its verdict is good exactly when
landed equals T and the accumulator equals CHECK, and the entry is written closed. Otherwise the
entry is written open with generation g.

A segment of the same handle one or two cycles later must see this result, so the unit forwards from
both updates in flight. It compares the 8-bit slot first and takes the newest update of the slot,
and only then applies the generation and open checks to it. If that update holds another
generation or is closed, the segment starts from an empty entry and older sources are not used. A
compare of all 12 handle bits would pass over a newer update of another generation and could take
an abandoned PDU's partial when one slot carries generations 0, 1 and 0 in three consecutive
cycles. With the slot compare first, any sequence of generations is handled.

The TOE must keep two rules for this. A slot's generation changes for each new PDU on that slot, and
a slot is given to a new PDU only when its previous PDU takes no more segments.

Task entry
~~~~~~~~~~

The entry fills one 128-bit row. The bit layout is in Kudus-DDP interface, Task entry.

- **Remaining count (34 bits).** It is kept by hardware, and a load sets it to twice the expected
  length. The rules are under Task count and completion below.
- **Expected length (32 bits).** It is kept in the entry for the bounds check, so no segment can be
  placed beyond the buffer.
- **Page-list index (20 bits).** The task's page list starts at LIST_BASE + index x 4096. A 20-bit
  index in 4 KiB units from one 64-bit base fits where a full pointer would not.
- **Page size code (3 bits).** Codes 0 to 4 give 4, 8, 16, 32 and 64 KiB pages. Codes 5 to 7 are
  reserved and make every lookup of the entry a tag miss.
- **First-page offset (16 bits).** The offset of the buffer's first byte in its first page.
- **Connection and ITT bits 17 to 10.** Both are checked on every lookup.
- **Valid.** A load sets it in its last step (from TASK_DATA3 bit 25). It is cleared by an
  invalidate command and when the task completes.

A lookup hits when the entry is valid, its connection and ITT bits 17 to 10 match the segment and
its page size code is at most 4.

Task count and completion
-------------------------

The host reads the buffer as soon as it sees the task complete event, so the event must follow every
write of the task and only come once every PDU has passed its digest check. A PDU with a bad digest
is resent, and its bytes are written a second time. We therefore count both the bytes and the
verdicts.

- A load sets the count to 2 x expected length.
- Every OKAY write response subtracts the burst's bytes.
- Every good verdict of a PDU whose ITT hits subtracts its DSL.
- Every bad verdict of a PDU whose ITT hits adds its DSL back, which cancels the bytes of the failed
  attempt. The resent PDU then subtracts its bytes and its DSL again.
- A verdict whose ITT does not hit, and a write response for an entry that is not valid, change
  nothing.
- When an update leaves the count at exactly zero, the task complete event is sent and the entry's
  valid bit is cleared.

A count of 2 x expected length needs 33 bits. The 34th bit gives room above that for bad verdicts
that are applied before the bytes of their PDU have been credited. The count is taken modulo 2^34,
and only an update that lands on zero completes the task. A load with an expected length of zero
gives a count of zero and no event.

Lookups have priority in a task bank, with a fixed latency of 4 cycles, and take at most one cycle
in three. Count updates and CSR commands share one background port, which makes one access per
cycle to the bank that a lookup leaves free.

- Write response credits and verdicts share one update queue of 16 entries. A credit and a verdict
  of the same cycle are queued credit first.
- Each task has at most one open entry in the queue. Later credits of the task are added into its
  credit sum, and one good verdict of the task joins it as well, so the bursts and the verdict of a
  segment can cost the bank one update. Credits and good verdicts only subtract, so their order does
  not change the count, and the count reaches zero only with the last of them. A bad verdict adds
  its DSL back, so it joins no entry and none joins it: it closes the open entry of its task and is
  queued closed. A second verdict also closes the open entry and opens its own. A credit sum of 2^23
  bytes or more takes no further credit.
- An entry with a verdict applies the credit sum and the verdict's DSL when the verdict's connection,
  ITT check bits and page size code match the entry, and the credit sum alone when they do not. An
  entry whose verdict does not match and that holds no credit changes nothing. A merge adds no
  entry, and nothing joins a queued entry while a command runs, so that no credit taken after a
  flush answer joins an update that is drained to the invalid entry.
- Each update is a read-modify-write: read, macro, read register, add, zero test and write, 6 cycles
  at least. Up to three updates are in flight, each with its own row register. Reads are issued in
  queue order, and writes go ahead of reads and oldest first. The port therefore applies one update
  every two cycles, or one every three cycles when the lookups take every third cycle of the same
  bank.
- An update whose read comes before the write of an older update of the same task takes that
  update's count and valid bit instead of the macro's, so each update works on the result of the one
  before. Reads of one task are kept two cycles apart, so that the older result is final in time. An
  older update that missed passes on the count it started from.
- An update that lands on zero waits until the event register is free, then sends the task complete
  event and writes the entry with its valid bit clear. Later updates of the task find it invalid.
  No update starts while a task complete event waits for the event unit.
- Credits are taken while fewer than 8 updates wait in the queue, and hold rises when 8 or more
  wait. A credit and a verdict can both join a queue of 7, so the queue holds at most 9 entries
  when hold rises. Verdicts have no ready. A verdict reaches the task unit 8 cycles after its
  segment's last beat left the ingress, and the ingress passes at most 4 beats once hold has risen,
  so at most 4 verdicts arrive after hold and the queue peaks at 13 entries. Updates in flight have left the
  queue, so they do not add to this bound. An assertion in the RTL fires on an overflow.
- A command waits until no update is in flight and then goes ahead of the queued updates. While a
  load waits to be taken, no update starts.

A verdict waits behind at most 12 queued updates and 3 in flight, which takes under 50 cycles while
the event stream takes events. A resent PDU follows the digest error event by a round trip to the
initiator, so the count never passes zero while a bad verdict is still queued.

A write error response gives no credit, and neither does a segment that is not placed (bounds error,
SGL error) or the part of a longer segment behind an invalid element. Such a task never completes,
and software aborts it after the error event.

SGL page list and cache
-----------------------

The SGL of a task is a page list. Element k is 16 bytes at LIST_BASE + list index x 4096 + 16 k and
maps page k of the buffer to a host address of any byte alignment, with a valid bit. The element
index of a buffer position is then a shift, and a miss fetches one element.

Placement
~~~~~~~~~

Only data bytes are placed, that is positions o to min(o + L, DSL) - 1 of the PDU. A segment with
o >= DSL places nothing.

- The buffer position of PDU position x is b = buffer offset + x.
- Before any AW, a segment that places bytes is checked against the expected length. The sum buffer
  offset + min(o + L, DSL) must not exceed it, or else nothing of the segment is placed and a bounds
  error event is sent.
- The page space position is q = first-page offset + b. With the page size S = 4096 << code, the
  element is k = q / S, the in-page offset is r = q mod S, and the host address is
  element[k].address + r.
- The placed range is cut at every page boundary (in q) and at every 4 KiB host-address boundary.
  Each piece is one AXI4 burst of at most 4 KiB, so at most 128 beats. A piece never crosses a
  4 KiB line of host memory.
- The W beats carry each byte in lane (host address mod 32), with wstrb marking exactly the burst's
  bytes. W follows AW order without interleaving. The AW of a burst waits for the burst's commit
  from the W side (see Burst commits and cuts), so W beats usually lead their AW, as AXI4 allows.
- An element whose valid bit is 0 is not used. The segment gets an SGL error event, and nothing of a
  segment of at most one page is placed (see below for longer segments).

The place unit takes the segments one at a time in arrival order. It looks up the element of each
page a segment touches and hands each page's piece to a burst planner, which cuts it into bursts at
the 4 KiB host-address boundaries. When it takes a segment, it checks in this order: opcode, tag
miss, no bytes to place, bounds. The first that applies ends the segment,
with an opcode error, tag miss or bounds error event, or with no event for a segment that places no
bytes. The element valid bits are checked by the lookups that follow.

- A segment of at most one page touches at most two pages, so it needs at most two element
  lookups. They go back to back, and the first page's piece goes to the W side marked tentative. It
  is confirmed when the second element hits and dropped when that element is invalid, and its AW is
  queued only after the confirmation. A miss of the second element holds the tentative beat until
  the fill.
- A segment that places more bytes than one page looks its elements up in page order and pushes
  each page's piece as it hits. It cannot wait for all of its elements before its first W beat,
  because it may touch up to 17 pages and the limit of 13 cycles leaves room for about three
  lookups. An invalid element therefore ends the segment with an SGL error event after the pieces
  of the pages before it have been pushed, and a discard makes the sequencer drop the segment's
  remaining data beats. A miss stalls the segment at the missed piece, and the pieces before it go
  on.

The planner overlaps consecutive segments. Once the segment in the engine has issued its last
lookup, the next segment issues its lookups from the segment registers, and the engine accepts it
in the cycle in which the last piece of the one before hits. A stage 1 flag marks the lookups of
the waiting segment, so a piece that fails drops them too, and that segment starts its lookups
again after the miss or the SGL error. A lookup that would reach the hit stage in the cycle in which
the stash pushes the second piece of a two-page segment waits one cycle, because the piece queue
takes one push per cycle. With segments queued, the planner takes a one-piece segment in 1.67 cycles
and a two-piece segment in 3 (place unit testbench). The burst planner loads the next piece in the
cycle in which it computes the last burst of the one before, so it takes one piece per cycle.

The first-page offset must be below S. With that, k stays below 2^20 for every buffer shorter than
4 GiB less one page.

Cache
~~~~~

The cache is two-way set-associative with 256 sets and holds 512 elements.

- The set is k[7:0] XOR task[7:0], so that the first pages of different tasks spread over the sets.
- The tag macro row holds both ways of a set, way 0 in bits 31:0 and way 1 in bits 63:32. Each half
  has a valid bit, the task index (10 bits) and k (20 bits), and the way 0 half also holds the LRU
  way. The row layout is in Kudus-DDP interface, SGL cache tag row.
- One data macro per way holds the element's 128 bits in the row of its set.
- A lookup reads the tag row and both data rows in one cycle. A hit needs a valid half with the same
  task and k.
- Hits do not write the tag macro. The LRU bit is written only when a fill is installed, and it then
  points to the other way, so replacement follows the order of fills.
- The tag macro has one port, served in this order: the walk after reset, a fill install (read,
  wait, write, three cycles), a lookup, a step of the task flush walk (a read-modify-write in cycles
  with no lookup), a step of the flush-all walk (a write), a tag row read command.

Miss and prefetch
~~~~~~~~~~~~~~~~~

A miss stalls the segment. If fills are still pending when the miss is seen, the unit waits for
them and looks up again. Otherwise it requests element k, and also k + 1 when page k + 1 starts
below first-page offset + expected length, so that a segment crossing into the next page usually
hits. It then waits until every fill has been installed and retries from the missed piece. At most
two requests are outstanding, and fills come back in request order, one per request.

A fill is installed into its set, in the way that already holds the same tag if there is one, else
in the LRU way. No lookup is issued while a request is outstanding, and the install takes the tag
port ahead of lookups, so a fill and a lookup of the same set never overlap. A miss therefore never
requests an element that is already on its way, and a lookup never sees a half-written line. A fill
is taken in its handshake cycle, and sgl_fill_ready stays low until it has been installed, so fills
come at most one every two cycles. A fill that matches no outstanding request is dropped with an
unmatched fill event and never installed.

Flush on load
~~~~~~~~~~~~~

A task index is reused by a new task, and its new page list can differ. A reload may therefore go
ahead only when no burst, fill, queued segment or queued count update of the task is left. The load
runs as follows.

- The task unit takes the load data with the command and writes the new entry with its valid bit
  clear, so new lookups of the task miss.
- It waits 8 cycles, so that lookups already in the pipeline (latency 4) reach the place unit, and
  then raises the flush request.
- The place unit waits until every segment it had taken before the request has left the sequencer
  and its pieces have reached the burst table, no burst of the task is outstanding and no fill for
  it is pending. It then walks the 256 sets and clears every line whose tag holds the task index,
  with one read-modify-write per set in cycles with no lookup, so other traffic goes on. After the
  walk it answers.
- The task unit applies the count updates queued before the answer. They find the entry invalid and
  change nothing, so no late credit of the old task reaches the new one.
- A final read-modify-write sets the valid bit, and the command finishes.

A segment that reads the entry before the load's first write sees the old entry. Software must
therefore stop the TOE from delivering segments of the old task before it loads the entry. Stopped
means that the last beat of the old task's last segment has left the ingress before the load is
written, so that segment has read the old entry and its verdict (8 cycles behind the beat) is queued
long before the flush answers. The TOE handshake of the beat is not enough, because the ingress
keeps up to two taken beats for as long as the block holds the stream, and the flush does not wait
for beats with no bytes to place. A verdict behind a held digest beat could otherwise reach the new
entry. The beat has left once toe_tready has been high in two consecutive cycles after its
handshake. When the new task uses other ITT bits 17 to 10, whatever of the old task still arrives is
rejected as a tag miss.

Burst commits and cuts
~~~~~~~~~~~~~~~~~~~~~~

The burst planner computes each burst from its piece, but it hands the burst off (ID and AW) only
with a commit from the W side. The sequencer commits the bursts in W order through a commit queue of
8 entries, as the last beat of each burst leaves the control register. A commit is either whole or
a burst cut, which gives the line and lane at which the burst ends early.

In a piece whose host lane lies above its data lane, each W beat after the first carries the end of
data beat n and the start of data beat n + 1, so it waits for beat n + 1. When the TOE pauses between
the two, we cut the burst at that beat rather than hold the bytes of beat n.

- The sequencer cuts the pending W beat when, for 2 cycles in a row, the high data beat is the only
  thing it lacks to issue.
- The cut beat carries the lanes of beat n and WLAST. The same line then issues again with the lanes
  of beat n + 1 as the first beat of a new burst, which runs on to where the cut burst would have
  ended.
- The burst planner hands off the first part with the original address, the bytes up to the cut
  lane and the barrier. The rest stays held and starts at the cut byte, with the remaining bytes.
- A tentative head's first beat and a burst already committed are never cut.
- A burst cut costs one W beat and one burst. The extra W beat is not counted in the W backlog of the
  ingress hold, which is low after a pause anyway.

Verification accepts a burst cut at a W beat that carries bytes of data beats n and n + 1 only when the
TOE took beat n + 1 at least 2 cycles after beat n, or has not taken it when the cut is seen. The
workload run makes no burst cut.

A slave may hold dma_wready low until it has the AW. So when the W output was stalled at the edge
before (dma_wvalid high, dma_wready low) while the burst with beats past the control register is not
committed, the sequencer commits it whole at once. That burst can no longer be cut. A burst's last
beat and a cut issue only while the commit queue holds at most 5 commits, which leaves room for the
commit of the beat in the control register and for one forced by a stall.

With a TOE pause of P cycles before data beat 11 of a 996-byte segment at host lane 1 to 31 (bench
pages run, seeds 1 to 6), the worst byte leaves as below. The latency bench's pause of 10 cycles
reads 10 cycles.

.. list-table::
   :header-rows: 1

   * - P
     - worst latency (cycles)
   * - 1 to 3
     - 9
   * - 4 to 12
     - 10

Outstanding bursts
~~~~~~~~~~~~~~~~~~

The place unit keeps a table of 16 entries by AXI ID, each with a valid bit, an in-use bit, the task
index and the burst's byte count. A burst takes the lowest free ID when it is handed to the AW
register or its skid register, and waits when none is free. That sets the valid bit. The in-use bit
is set at the edge after the AW transfer, from a registered copy of the transfer and of dma_awid, so
the match adds no logic behind dma_awready. The B input register adds the same cycle, so a response
taken at any edge after the AW transfer finds the bit set, and one taken at the transfer edge or
before does not. A response taken while an earlier one still waits for the table goes to a second
register, so dma_bready stays registered and a response can be taken every cycle. The table takes
the in-use bit of such a response in its first cycle there, as it would have in the first register,
and the response matches only when that bit and the live one are both set.

A response is matched by the in-use bit of its ID. An OKAY response credits the bytes to the task
and clears both bits. Any other response sends a write error event and clears both bits without
credit. A response whose ID is not in use is dropped with an unmatched B event and never credited.
When its ID is allocated to a burst that still waits in the write master, the entry is kept, and the
burst is credited by its own response. Allocation, the flush query and the resend fence all go by
the valid bit.

The guard catches responses whose ID is not in use, and no more. A stale response that carries the
ID of a later burst in use is taken as that burst's response.

Resend fence
~~~~~~~~~~~~

The host resends a PDU with a bad digest to the same addresses, and AXI4 keeps no order between
IDs. A burst of a segment that arrived after a bad verdict must therefore wait until no burst of a
segment that arrived before the verdict is outstanding. The place unit keeps segments, pieces and
bursts in arrival order, so the segments before a verdict form a prefix of the burst stream. We
mark the end of that prefix with a barrier on the next segment, and that segment's first burst
waits until the burst table is empty.

.. list-table::
   :header-rows: 1
   :widths: 30 18 7 45

   * - register
     - unit
     - flops
     - holds
   * - ``fence_armed``
     - ``segment_planner``
     - 1
     - a bad verdict whose barrier no header has taken yet
   * - barrier bit of the header queue
     - ``segment_planner``
     - 4
     - the segment is the first after a bad verdict
   * - ``segment_barrier``, ``barrier_pending``
     - ``segment_planner``
     - 2
     - the barrier of the segment taken, and one owed to the next piece pushed
   * - barrier bit of the piece queue
     - ``place_unit``
     - 4
     - the piece carries the barrier
   * - ``piece_barrier``, ``held_barrier``
     - ``burst_planner``
     - 2
     - the barrier of the current piece and of the burst held for handoff

The burst table entries carry no mark. The barrier segment is the first whose header is queued
after the verdict, and the burst planner hands off bursts in the order in which their segments
arrived. When the barrier burst reaches the handoff, every burst of a segment ahead of it has
therefore been allocated, and every valid entry belongs to such a segment, however late it was
allocated (a segment ahead of the barrier can wait for a fill long after the verdict). An empty
table then means that no burst of a segment ahead of the barrier is outstanding, and none can
follow. The fence is global. A fence per task would need 16 task compares at the handoff, and the
bursts behind the barrier would wait all the same, because the burst planner is in order.

- A verdict with digest_good low sets ``fence_armed`` at the end of its cycle V, whatever its ITT.
- The first header pushed into the header queue from cycle V + 1 on takes the barrier and clears
  ``fence_armed``. A verdict in the cycle of a push sets it again, and the next header takes a
  barrier of its own. A segment's header is pushed at cycle 1 and its earliest verdict comes at
  cycle 9 (M = 4), so every segment of the bad PDU is ahead of the barrier. A resent segment
  follows the digest error event and is always behind it.
- When the engine accepts the segment, its barrier sets ``barrier_pending``. The next piece pushed
  into the piece queue carries the barrier and clears it, but a piece of the previous segment pushed
  in the accept cycle does not. A segment that pushes no piece (an error, or no bytes to place)
  leaves the barrier to the next one that does.
- The burst planner gives the barrier to the first burst of the piece only, and to the first part
  of a cut burst. While that burst holds
  it and any table entry is valid, burst_valid and the handoff stay low, so no ID is allocated and
  no AW is queued.
- The write master registers a B in its handshake cycle t, and the table frees the ID at the end of
  cycle t + 1. After the last outstanding B, OKAY or error, the table is therefore empty in cycle
  t + 2 at the earliest, later if the credit or the event waits for room. The barrier burst is
  handed off in the cycle the table is empty, and its AW is valid in the next one, t + 3 at the
  earliest.

While ``held_barrier`` is set and the table is not empty, the burst planner hands off no burst and
computes none, although it may already have loaded the next piece. An AW already handed to the write
master goes out. Lookups and fills of the segments behind the barrier go on until the piece queue
holds four pieces, and their W descriptors are pushed, so their
W beats and those of the barrier burst can leave ahead of their AWs, as AXI4 allows. A segment
beyond those four pieces waits for piece space, because its W descriptors are reserved together
with its pieces, and its W beats wait with it in the delay line. Such a segment is outside the
13-cycle hit latency, like a burst that waits for a free ID, because the wait is for write
responses (backpressure from the write response channel).

The wait cannot deadlock, because the barrier burst waits only for B responses of bursts already in
the table. The barrier piece is pushed only after every earlier segment has been planned, so those
bursts have their AW queued and their W descriptors confirmed. Their data beats passed the ingress,
which keeps stream order, before the barrier segment's BHS, and the delay line takes every beat from
the beat bus. W follows AW order, so their W beats leave before any beat of the barrier burst, even
when the slave holds wready until that burst's AW. B is taken whenever the task unit's update queue
or the event queue has room, and neither waits for an AW. The wait therefore ends as long as the
slave answers every write, as AXI4 requires.

- **Second bad verdict.** If no header has taken the barrier yet, one barrier serves both verdicts.
  Otherwise a later segment gets a second barrier and its own drain. Two barriers merge in
  ``barrier_pending`` only when no piece lies between them.
- **Reload.** A load neither waits for the fence nor clears it. The flush waits for the pieces taken
  before its request to reach the table, which can take one drain longer. A segment of the old task
  that misses the tag passes its barrier on.
- **Core reset.** It clears ``fence_armed``, ``barrier_pending``, ``piece_barrier`` and
  ``held_barrier``, and the queue bits go with the queue counts. ``segment_barrier`` has no reset,
  because it is read only with segment_valid. The neighbours are reset too, so no burst is left to
  wait for.
- **Error response.** SLVERR or DECERR frees the ID without credit, and the burst counts as
  finished. The task never completes and is aborted, as before.
- **Stray B.** It matches no entry, so it leaves the table as it is and cannot open the fence.
- **Task abort.** An invalidate changes nothing in the place unit. The task's segments already taken
  are placed, and the barrier waits for their bursts like any others.
- **Other tasks.** Their bursts behind a barrier wait too. A drain stops AW issue for about one
  write-response latency per bad verdict, and the input once the piece queue and the delay line are
  full. At the 768 cycles that the burst table covers, this uses up the throughput margin of one
  cycle in 570 only if one 1,448-byte segment in about 9,000 has a bad digest.

The message model has the barrier itself. A bad verdict sets ``fence_armed``, the next segment
looked up takes the barrier, and a burst that carries the barrier is issued only into an empty
table. A tag miss passes the barrier on through ``barrier_pending``, but the model's traffic has no
tag misses, so only the place unit test checks that step. The model allows two bad digests in a run.
The plain rule (no burst of a segment looked up after a bad verdict while a burst of a segment
looked up before it is outstanding) is kept as an assertion that the barrier never lets through a
burst the rule would hold. The rule alone is not enough with two bad verdicts. It marks a resent
segment that waits behind the first verdict's bursts as fenced at the second verdict, and the
segment then passes them. The barrier is stronger, because it reacts to verdicts of any ITT, waits
for other tasks' bursts and is taken only by a segment that arrives after the verdict.

The fence adds 13 flops and 34 cells in a Yosys mapping of the changed modules at the LVT SS corner
(``segment_planner`` 15, the wider piece queue 10, ``burst_planner`` 7, ``burst_table`` 2). In the
flow's synthesis of the whole design the flops go from 16,486 to 16,499, while the cell count moves
by more than the fence itself (71,044 against 71,498 without it), because the unchanged logic maps
differently. The empty test is a 16-input NOR of the entry valid bits beside ``id_available`` and
adds one gate to burst_valid and the handoff. In the sign-off timing of run c9_eco2 (SS), which has
no fence, the worst path through the handoff has +178 ps (``held_valid`` to the burst planner
address registers), and the worst from the entry valid bits +318 ps. The verdict reaches
``fence_armed`` from the combine unit's output register through one gate, and the queue bits add
one bit each to muxes that feed registers only.

Events
------

The task unit, the place unit and the event unit itself (digest errors) feed one event queue of 16
entries. The format and codes are in Kudus-DDP interface, Events.

- Every event is delivered, and none is ever dropped. Digest verdicts have no ready, so a digest
  error event always enters the queue. Task and place events enter only while fewer than 8 are
  queued, which keeps 8 places for digest events, and hold rises at 8. At most 4 verdicts can still
  come after hold (see Task count and completion), so the queue never overflows.
- In one cycle a digest error event goes first, then a task event, then a place event. Within the
  place unit a waiting write response event goes ahead of a waiting unmatched fill event, and that
  ahead of a waiting segment event.
- Events of one kind from one unit leave in the order in which they happened.
- A digest error event enters the queue in the cycle of its verdict, when the verdict itself only
  enters the task unit's update queue. The complete event that the verdict can cause is therefore
  queued later, and the host never sees a complete event before the digest error event of one of
  the task's PDUs.
- The complete event of a task follows every write response of the task and every verdict of its
  PDUs. This holds by construction of the count.
- The per-code counters count events as they are delivered, one cycle after the transfer.

Registers and commands
----------------------

``csr_unit`` takes AW and W together. It raises both readies in the reg_clk cycle after it sees both
valids, and the response follows in the next cycle. The read address is registered on every reg_clk
edge and decoded from that register, so arready rises a cycle after arvalid and the read data comes
a cycle later. Each command passes to the core as a four-phase level handshake (request,
acknowledge, request low, acknowledge low) and is busy until the acknowledge has dropped.

The task unit copies TASK_DATA into its write data register in the cycle it takes a load, which can
be some cycles after the command write. What a TASK_DATA write during a busy command does is given
in Kudus-DDP interface, Where requests meet.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - core_clk
     - port core_clk
     - 943 ps
     - 10 ns
   * - reg_clk
     - core_clk divided by two in ``clock_unit``
     - 1,886 ps
     - core_clk through the divider gate's test enable

reg_clk runs only ``csr_unit``, and every other register is on core_clk. The two clocks are related
and the rising edges of reg_clk fall on rising edges of core_clk. Paths between them are timed as
synchronous paths, and they carry only registered level handshakes, so there is no synchronizer.

- The divider is a register that is high in every core cycle ending on a reg_clk rising edge, the
  meaning of reg_clk_phase. While core_rst_n is low it loads the inverse of reg_clk_phase for the
  next cycle, and afterwards it toggles on its own. Our reg_clk so has the edges that the chip's CSR
  master uses, and a glitch on the input after reset cannot move it.
- The divider enables a clock gate (``u_divider_gate``) on core_clk, which passes every second core
  pulse. reg_clk is therefore high for the first half of every second core cycle, and the SDC
  defines it on the gate's output with edges 1, 2 and 5 of core_clk. The gate's test enable is
  test_mode, so in test mode every core pulse passes and the whole design runs on core_clk.
- A gate rather than a divided flop output gives reg_clk its edge in the same simulation step as
  core_clk. With a flop output the register domain's edge comes a step later, so in zero-delay
  simulation its registers would take the core values of the next cycle.
- The clock tree has an M5 to M7 trunk near the centre, and the macro clock pins are on the register
  tree. Insertion delay stays within 350 ps on core_clk and 420 ps on reg_clk, counted from the
  first cell behind the core_clk port. Skew stays within 80 ps, and this also holds between
  core_clk and reg_clk registers that exchange data.
- A clock net is a leaf net when every one of its loads is a register clock pin or a macro clock
  pin. Clock gates do not count as registers, so a net that feeds a gate is a trunk net, and so is
  every net behind a gate down to its last buffer level, whatever else it drives. Trunk nets use M5
  to M7 only. Below M5 a trunk net may have only the via stacks to its own pins, and no shape of
  such a stack reaches more than 0.082 um beyond the pin's box (the M4 landing with its
  minimum-area patch, derived in tests/signoff/manufacturability.tcl).
- The tree is balanced by its own structure (Clock tree for release 1.1, below): every core_clk
  register and macro clock pin lies eight cells below the core_clk port and every reg_clk register
  seven, the divider gate counted, and no cell is added to delay a leaf.
  Release 1.0 (commit b59c4a2) cloned gates above 64 registers, delayed early leaves by BUFx2
  stages at their inputs and let repair after global routing add or remove such stages for
  setup. Every stage was a trunk net, and the trunk rule above was missed by 28,710 shapes.
- Port budgets count from the mean clock arrival at the registers. The ``csr_`` ports are timed
  against reg_clk and reg_clk_phase against core_clk.

Clock tree for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage builds the tree before the tree builder runs (flow/clock, called from the tree
stage's hooks). The settings are in flow/config.mk.

- Leaf level. Every register and macro clock pin gets a leaf driver at the centroid of its loads.
  Each clock gate is cloned once for every placement cluster of at most 16 of its registers within
  20 um, and parts under 8 registers join their nearest neighbour. The copies are ICGx4 and share
  the enable and the test enable. The free registers get a BUFx12 for each such cluster, and so do
  the reg_clk registers below the divider gate. Each macro clock pin gets a BUFx12 beside the pin.
- Trunk. The leaf driver inputs are cut in halves along the wider side of their region, six times
  everywhere, and each part gets a BUFx16f cluster buffer at its centroid, or several under the
  same branch buffer where the part is wider than 40 um. Each pair of parts is joined by a BUFx16f
  at the midpoint between them, so that both branches of every buffer have equal wire and an equal
  number of cells. The trunk's top buffer is the first cell behind the port. Every leaf and trunk
  net, and the port's net, is left out of the tree builder, which therefore builds nothing. Its
  delay buffers between clock gates and registers are taken out.
- Register clock. The divider gate is not cloned, because reg_clk is defined on its output. It
  hangs from the port's net and drives a trunk of its own, four levels deep, over its leaves. That
  trunk starts reg_clk early, and the divider gate takes the cell (ICGx5 SLVT down to ICGx2 LVT)
  that brings reg_clk's mean arrival nearest core_clk's at SS and FF together. It must stay within
  20 ps of core_clk's at both corners.
- Equal stage delay. A cell's delay depends on its load. The cluster buffers, and then the leaf
  drivers, each take the cell of a short ladder that makes up its error against a common target
  best at SS and FF together (FF counted 1.6 times, since a cell's delay falls by about that
  factor from SS to FF). Each ladder starts at the tree's own cell in SLVT and goes to its LVT twin
  and to weaker LVT cells, whose input capacitance is the same or smaller, so that a change does
  not load the net that feeds the cell. Stronger cells did (a trial with them widened the skew).
  The one exception is the leaf buffer, which may also become a BUFx16f, so that a late leaf, such
  as a macro's, can be made earlier. Wire is never lengthened for delay, because wire delay does
  not scale with the cells' delay between the corners.
- Trunk pins clear of the straps. Every cell with a trunk pin moves along its row until each of
  its trunk pins has an M5 track in its window clear of the power grid's M5 straps, and is then
  held in place.
- Working targets. The tree stage stops unless the clock tree check (tests/signoff/clock_tree.tcl
  with KUDUS_TREE_TARGETS=1, one corner a session, placement parasitics) reads at most 40 ps of
  skew on each clock and between the clocks at SS and at FF, at most 325 ps of insertion on
  core_clk and 395 ps on reg_clk, and reg_clk's mean arrival within 20 ps of core_clk's. Routing
  widened the skew of the 1.0 tree by about 35 ps, which the margin to the 80 ps limit covers.
- Useful skew. No stage is added to the clock for setup. After routing, the ECO may swap the leaf
  driver of a capturing register to LVT, which moves its whole leaf later. The swap stays only if
  the worst setup slack rises and the leaf's registers keep their hold margin.

Resets
------

core_rst_n and reg_rst_n are synchronous and active low, each on its own clock. ``clock_unit``
stages each through one register of its domain. Every register has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. The TOE, the PCIe DMA, the SGL fetcher and
the event consumer are reset with core_rst_n, and the CSR master with reg_rst_n, as AXI4 requires of
both ends of a channel. No port takes a transfer while the logic behind it is in reset. The core
port handshake outputs (toe_tready, dma_bready, sgl_fill_ready, dma_awvalid, dma_wvalid,
sgl_req_valid, evt_valid) are forced low while the staged core reset is high, and the readies and
valids of ``csr_unit`` while reg_reset is high.

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - reset
     - minimum
     - what it clears
     - what the other domain sees
   * - core_rst_n
     - 4 core_clk cycles
     - Every core register: pipelines, FIFOs, burst table, counters, the pending SGL requests. The
       macros are cleared by the initialization walk after the reset.
     - The reg domain runs on. STATUS shows the core not ready and the counters read 0. A task or
       SGL command pending at the reset, or written during it, stays busy and is carried out in whole
       after the walk. One the core had already acknowledged counts as done, and the walk clears
       what it wrote. The host reloads every task that was running.
   * - reg_rst_n
     - 2 reg_clk cycles (4 core_clk cycles)
     - Every ``csr_unit`` register and its AXI4-Lite state. LIST_BASE and TASK_DATA read 0.
     - Core traffic goes on. Misses after the reset use LIST_BASE = 0 until software writes it
       again. A command the core has already taken is completed by the core, and its result is
       discarded.

- The core minimum covers the staging register and the divider's alignment to reg_clk_phase, and it
  lets two reg_clk edges see the core in reset, so that ``csr_unit`` sees the command handshakes
  return to idle.
- The reg minimum covers the staging register and keeps the command requests low for a whole
  reg_clk cycle, so that the core sees every request fall.
- While reg_reset is high, ``csr_unit`` takes no transfer and all its readies are low. A transfer
  offered from the first cycle after reg_rst_n rises waits until the readies rise and is then
  carried out.
- A core port transfer offered from the first cycle after core_rst_n rises waits until the
  initialization walk has ended.
- Both resets together clear both domains, and no command is pending afterwards because the reg
  reset drops the requests.
- When a reg reset drops the request of a command the core has taken, the core raises the
  acknowledge at once and holds it until the command has finished. STATUS shows the command busy
  until then, and a new command write gets SLVERR. A load completes with the data it took at the
  start, because the reset clears TASK_DATA.

After a core reset, each unit with macros clears them in an initialization walk and then raises its
ready. The walks run together. The task unit writes rows 0 to 255 of all four banks (256 cycles),
the place unit writes the 256 tag rows (256 cycles), and the combine unit writes the 128 rows of both
register files (128 cycles). The SGL data macros are not cleared, because the tags' valid bits cover
them. Until every ready is high the block takes nothing on any core port (toe_tready, dma_bready and
sgl_fill_ready low) and drives no valid (dma_awvalid, dma_wvalid, sgl_req_valid, evt_valid low).
STATUS bit 0 shows the end of the walk.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - core_clk
   * - func
     - 0
     - 0
     - 943 ps
   * - shift
     - 1
     - free
     - 10 ns

In shift mode scan_en is left free, so that the shift paths (scan_en = 1) and the capture paths
(scan_en = 0) are both timed. The divider gate gives every register core_clk.

- Every flop becomes an SDFH scan flop after synthesis. Scan is inserted by an odb script, because
  the kit's scan flops have no asynchronous reset and only a QN output.
- There are 8 chains, from scan_in[i] to scan_out[i], balanced to within one flop and stitched in
  placement order. Each flop's QN feeds the next flop's SI, so a bit comes out of a chain inverted
  once for every flop of the chain.
- Once the clock tree is built, each chain is reordered so that the flops of one clock leaf follow
  one another. The chain keeps its flops, its first and last flop and its course through the
  placement. Between flops of one leaf there is no skew, so only the hops from one leaf to the
  next can miss hold in shift mode.
- Within a chain, the flops on reg_clk come first. In shift mode every register takes core_clk, but
  the CSR registers still get it through the divider gate and so later than their core neighbours.
  A chain that crossed from core_clk to reg_clk would therefore begin with a hold miss, and one that
  crosses the other way cannot.
- In the RTL, scan_out is tied to 0 and scan_in is unused. Sign-off holds scan_en and test_mode at
  0 for the functional netlist checks.
- The macros are not on the chains. Their inputs and outputs are observed through the registers
  around them.

Clock gating
------------

Wide register banks that are written rarely sit behind clock gates. These are the delay line and
event FIFO entries, the burst table entries and staging registers of 32 bits or more.
``clock_gate`` wraps ICGx1_ASAP7_75t_L with its SE pin on scan_en, so every gated clock runs during
shift. Registers behind a gate still take a synchronous reset where they need one.

Floorplan
---------

The data flow runs west to east across the short side of the block. Ingress, header and CRC sit near
the west edge, combine in the middle, and place with the AXI4 master near the east edge.

Outline
~~~~~~~

The outline (the die) is a rectangle whose height is 1.4 times its width. The core is inset from it
by a margin for the pins on every side and is sized at a starting utilization of 50%. Utilization
counts the macros and the cells over the core area, with the cells taken after scan insertion and
with their padding sites. With 9,690 um2 of macros and a cell area A, the core area is
2 (9,690 + A) um2. Leaving the margin aside, the width is the square root of that area over 1.4,
and the height is 1.4 times the width. The cell area comes from the first synthesis.

The flow's synthesis gives 10,278 um2 of cells (run p1 in the run records). Scan flops and one
site of padding on each side of every pin-dense cell bring that to about 12,500 um2, so the core is
about 44,400 um2. The floorplan script rounds to the placement grid: the die is 181.44 um by
254.88 um (height 1.405 times width) and the core 177.12 um by 250.56 um, at 49.4% utilization after
the floorplan.

The outline is fixed at RTL freeze.

Macros
~~~~~~

The fakeram signal pins lie on the west edge of the macro in R0, so a macro in MY has them on its
east edge. Macros are placed on the manufacturing grid by script, found by master name.

- **Task bank.** The four task macros stand along the south edge in the western half, in two facing
  pairs. In each pair the western macro is MY and the eastern one R0, so both face a shared channel,
  which holds the task unit's address registers and the per-macro output registers.
- **Accumulators.** The two register files face each other (MY and R0) along the south edge east of
  the task bank, under the combine unit.
- **SGL cache.** The three cache macros hang from the north edge in the eastern half, above the
  AXI4 master. From west to east they are the tag macro (R0, pins west, toward the lookup logic),
  data way 0 (MY) and data way 1 (R0), the two data macros facing a shared channel.

Where no pins face, macros stand back to back. On its pin side every macro keeps a channel of
10.8 um, shared by a facing pair, which holds the macro's registers and about five hold buffers for
every input. The channels are held at 30% placement density, so that the registers and the hold
buffers added later have room. At 0.073 um2 per buffer (BUFx2_ASAP7_75t_L) the buffers alone need
the following width along one macro.

.. list-table::
   :header-rows: 1

   * - macro
     - signal inputs
     - hold buffers
     - buffer area (um2)
     - width at 30% (um)
   * - fakeram_256x128
     - 138
     - 690
     - 50.3
     - 2.0
   * - fakeram_256x64
     - 74
     - 370
     - 27.0
     - 2.1
   * - fakeregfile_128x64
     - 144
     - 720
     - 52.5
     - 5.2

A task pair's channel also holds 276 output and address flops (0.394 um2 each as SDFHx1 with its
padding). With both macros' buffers that is about 210 um2, which needs 8.3 um over the 84 um height
at 30%, within the 10.8 um channel. The register file pair needs 10.4 um for its buffers, so its
registers spread above the macros. The task bank is 4 x 16.72 + 2 x 10.8 = 88.5 um wide, and it
stays in the western half when the core is at least 177 um wide. At a smaller width the bank
reaches past the middle of the south edge, and the register files move east with it.

Pins
~~~~

Pins use M4 on the west and east edges and M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - ports
     - pins
     - place
   * - ``toe_``
     - 352
     - middle 60% of the west edge
   * - ``dma_``
     - 389
     - east edge, below the SGL cache
   * - ``sgl_``, ``evt_``
     - 326
     - north edge, west of the SGL cache
   * - ``csr_``, reg_clk_phase
     - 107
     - north edge, west of the ``sgl_`` and ``evt_`` pins
   * - clock, resets, scan, test_mode
     - 21
     - south edge, east of the register files

Manufacturability rules
-----------------------

One rules script applies the product's three rules to a copy of the platform outside the repository
at build time.

- One M6 and one M7 track in four is reserved for chip routing over the block. The M6 and M7 pitch
  is 64 nm, so the reserved tracks are 256 nm apart. The reserved track is the first of each group
  of four, counted from the die origin. No block shape, signal or supply, lies on a reserved
  track, and the LEF abstract marks them.
- Clock nets from the root to the last buffer level use M5 to M7 only. The nets from the last buffer
  level to the registers may use the lower layers.
- Every cell with five or more signal pins gets one site (54 nm) of padding on each side. The SDFH
  scan flops have five (D, SI, SE, CLK, QN), so every scan flop is padded. The ICG has four and is
  not padded.

A report from the final routed database shows zero block shapes on reserved tracks, no clock wire
below M5 between the root and the last buffer level (pin vias aside), and padding intact on every
pin-dense cell.

Power grid
----------

- M1 and M2 rails along the rows.
- M5 straps over the whole core, the macros included, because the macro supply pins are on M4.
- Over each accumulator register file, an M5 strap pair on every fourth free M7 line (1.024 um).
- An M8 and M9 mesh, which is where the supply enters the block. M8 pairs repeat every 5.12 um.
- No M6 or M7 straps. At a 64 nm pitch any strap wider than one track, with its spacing, covers a
  reserved track. M5 joins M8 through via stacks whose M6 and M7 landings sit on unreserved tracks.

Static IR drop stays within 3% per rail, 18.9 mV at the SS corner's 0.63 V. The plan took the macros
at 3.0 mW per fakeram_256x128, 2.0 mW per fakeram_256x64 and 1.5 mW per fakeregfile_128x64, 23 mW
in all (36.5 mA). The workload run gives more: 55.6 mW for the nine macros, 7.3 mW for each register
file (sign-off power on run c8). With the core grid alone one register file dropped 11.7%, hence
their own straps and the denser M8. The cell power comes from the workload run's activity.

Vt plan
-------

Flops, clock buffers and the logic are LVT. SLVT is used only by repair on critical paths and stays
within 32% of the cells.

Main sizes and margins
----------------------

- **Throughput.** One beat per cycle gives 256 bits / 0.943 ns = 271.5 Gb/s against the target of
  271 Gb/s. The target therefore allows 0.17% of cycles without a beat, about one in 570. A
  1,448-byte segment takes 48 beats (two BHS beats and 46 data beats) and carries 255.9 Gb/s of
  payload against the port's 200 Gb/s.
- **Combine rate.** A segment has at least three beats, so partials come at most one every three
  cycles, and the combine unit takes one every cycle.
- **Count updates.** Segments of three beats bring at most one credit every three cycles, and a
  PDU adds one verdict. When the tasks and their lookups share one bank, each 3-cycle segment then
  takes one cycle of the bank for its lookup and two for its credit's read and write, so the bank is
  full. The digest segment of a PDU brings a verdict and no credit, so it pays for its own update.
  One-data-beat segments of 8 tasks in one bank run at 3.00 cycles per segment, with no cycle of
  hold in the task unit's rate testbench.
- **Count updates behind cuts.** A segment cut at a page boundary places one burst per piece, or
  more where a piece crosses a 4 KiB host boundary, so it brings two to four credits and its PDU's
  verdict. Over tasks in one bank a segment of 2 data beats has 4 TOE cycles, one of which the
  bank gives to its lookup, and an update takes two accesses, so the segment can afford 1.5 updates.
  The open entry of a task takes every credit and the good verdict that arrive while it waits, so
  the queue settles at about one entry per task, each carrying a segment's worth of updates or more,
  and stays below the hold level of 8. The bench's streams of such segments, over four tasks in one
  bank or in four banks and on aligned or unaligned host pages, run at 271.47 Gb/s, and so do the
  mixed streams of 2 to 6 data beats.
- **Write responses.** The same segments over host pages off the 4 KiB line place two to four
  bursts in four cycles. B is taken every cycle, so each ID is in use from its AW until 2 to 4
  cycles after its last W beat, and such streams hold 2 to 5 of the 16 IDs.
- **Latency.** The first W handshake of a plain hit comes at edge 8, and a data beat stays in the W
  backlog for about 7 cycles, so the hold at a backlog of 11 lets a byte leave within 12 cycles
  (see Pipeline). A segment longer than a page looks its elements up as it goes, so it needs no more
  time before its first W beat than a one-page segment. The bench's long streams, 4,128 to 65,535
  bytes on 4 KiB aligned pages, run at one beat per cycle within 13 cycles.
- **W beats.** A 1,448-byte piece needs 46 or 47 W beats, so one burst per segment keeps up with the
  48 input beats. When the pages are 4 KiB aligned in host memory, the cuts add no beat. A page
  that is not 32-byte aligned in host memory adds one W beat for every 4 KiB of data, since 4,096
  bytes off the line touch 129 lines. A segment of D data beats gives the W channel D + 2 cycles
  and needs D + A W beats, A being its added beats, so it keeps 0.9983 beats per cycle only while
  A <= 2 + 0.0017 (D + 2). An 8 KiB segment (D = 256) can take 2 added beats, and a 16 KiB segment
  (D = 512, A = 4 or 5 over such pages) cannot reach 271 Gb/s at all (see Known limitations).
- **Delay line.** On a hit a data beat leaves the 16-entry delay line about 6 cycles after it
  entered, and up to 3 cycles later behind a cut, so at one beat per cycle it holds about 6 to 10
  beats. The place unit raises hold when the delay line reaches 12 entries or three segments wait
  between BHS beat 0 and their take, and the 4 beats that can still come after hold fit.
- **Burst table.** At one burst per 48-cycle segment the 16 IDs cover 768 cycles (724 ns) of
  write-response latency before AW waits. At the worst of four bursts per 1,448-byte segment they
  cover 192 cycles (181 ns).
- **Interface budgets.** The setup uncertainty is 28 ps and the hold uncertainty 8 ps. Each port is
  driven by BUFx4_ASAP7_75t_R and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 18 28

   * - ports
     - edge
     - period (ps)
     - outside (ps)
     - inside, after uncertainty (ps)
   * - ``toe_`` in and toe_tready out
     - west
     - 943
     - 613
     - 302
   * - ``dma_``
     - east
     - 943
     - 377
     - 538
   * - ``sgl_``, ``evt_``
     - north
     - 943
     - 470
     - 445
   * - ``csr_``
     - north
     - 1,886
     - 849
     - 1,009
   * - reg_clk_phase and the south pins
     - north, south
     - 943
     - 471.5
     - 443.5

The TOE leaves 302 ps at each end, so the ingress registers toe_tkeep and the other inputs straight
from the pins, and toe_tready comes from a register through one AND gate with the staged core
reset.

Size
----

COMBINE_MULTIPLIERS sets the number of GF(2) multipliers in the combine chain (3 to 6). Fewer
multipliers need larger digit tables (see Digest arithmetic), so the value moves the cell count
while the combine rate stays at one per cycle. Every value is a complete design. The value chosen
is the one that comes nearest 48,000 instances among those that close the combine stage at 943 ps.

We synthesized the combine unit alone for each value, with Yosys and the ABC speed script at the
ASAP7 LVT SS corner, before placement and without its two register files.

.. list-table::
   :header-rows: 1

   * - M
     - cells
     - flops
     - worst slack (ps)
   * - 3
     - 15,959
     - 1,064
     - +225
   * - 4
     - 13,952
     - 1,259
     - +236
   * - 5
     - 15,211
     - 1,456
     - +296
   * - 6
     - 17,370
     - 1,649
     - +290

All four values close 943 ps. M = 4 has the fewest cells, so it comes nearest 48,000 for the whole
design, and COMBINE_MULTIPLIERS = 4 is set. The units synthesized the same way, before buffering,
give the following counts.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - macros, not counted
   * - ``ingress``
     - 3,715
     -
   * - ``header_unit``
     - 423
     -
   * - ``task_unit``
     - 7,208
     - 4
   * - ``csr_unit``
     - 2,593
     -
   * - ``clock_unit``
     - 16
     -
   * - ``crc_unit``
     - 4,087
     -
   * - ``combine_unit`` (M = 4)
     - 13,952
     - 2
   * - ``place_unit``
     - 32,289 (9,990 flops)
     - 3
   * - ``event_unit``
     - 3,559
     -
   * - total
     - about 67,800
     - 9

The design is therefore about 40% over the 48,000 estimate, before buffering, scan and repair add to
it. The place unit dominates. Its 16-entry beat FIFO (the delay line) alone is 4,112 flops, which it
needs to absorb the lookups' head start and the 4 beats that can still come after hold at one beat
per cycle. The combine unit is next, with its digit tables and multiplier chain. No logic was cut or
added to move the count toward 48,000.

These figures are Yosys estimates made before the flow. The flow's own synthesis of the whole
design gives 71,517 cells (run p2 in the run records), about 48% over the estimate, and the placed
design holds 71,107 standard cells before the clock tree and repair.

Known limitations
-----------------

The case below misses the requirements' throughput. The bench's workload run measures it as a
listed miss, so the run passes, and its figure throughput_gbps includes it.

- **Segments over unaligned host pages.** A 4 KiB page that does not start on a 32-byte line in
  host memory spans 129 lines, so it needs one W beat more than its 128 data beats, and a cut
  between two such pages can add two. The W channel moves one beat per cycle, so a segment of D
  data beats with A added beats keeps 271 Gb/s only while A <= 2 + 0.0017 (D + 2) (see Main sizes
  and margins, W beats). Segments of 16 KiB or more over such pages always miss, and so do
  1,448-byte segments that are each cut at a page end with both pieces at host lane 31 (266 Gb/s).
  The block comes within 0.1% of what its W beats allow, 270.5 Gb/s at 16,384 bytes and 269.7 Gb/s
  at 65,004 bytes.

RTL freeze
----------

The RTL froze at commit 3fba07a, when the outline (181.44 um by 254.88 um) joined the sign-off
limits and coverage joined CI. One change followed, the resend fence of model finding M2 (commit
54b899b), after the same review as the plan (Kudus-DDP design review, Resend fence review). The
changes after it are design repairs, each with a test that fails on the RTL before it. Any further
change needs a failing test or a report.
