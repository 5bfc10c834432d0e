===================
Kudus-DDP interface
===================

Kudus-DDP has a TOE stream in, an AXI4 write master to the PCIe DMA, a miss request and fill pair to
the SGL fetcher, an event stream out and an AXI4-Lite register slave. Everything except the register
slave runs on core_clk. The register slave runs on reg_clk, which the block makes from core_clk
(Kudus-DDP specification, Clocks).

Conventions
-----------

- Every port is sampled and driven on the rising edge of its clock. The ``csr_`` ports are on
  reg_clk and every other port on core_clk.
- A transfer takes place at a rising edge where valid and ready are both high. The block never makes
  a valid wait for a ready and holds valid and payload stable until the transfer, and it expects the
  same of its neighbours, as AXI4 requires.
- Byte i of a 256-bit bus is in bits 8i+7:8i, called lane i.
- Fields not named in a table are zero when the block drives them and are ignored when it reads
  them.
- From core reset to the end of the initialization walk the block takes nothing on a core port
  (toe_tready, dma_bready and sgl_fill_ready low) and drives no valid. While reg_reset is high the
  register slave takes nothing. Reset lengths and what each reset does are in Kudus-DDP
  specification, Resets.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - core_clk
     - in
     - 1
     - core clock, 943 ps in func mode, 10 ns in shift mode
   * - core_rst_n
     - in
     - 1
     - core reset, synchronous to core_clk, active low
   * - reg_rst_n
     - in
     - 1
     - register reset, synchronous to reg_clk, active low
   * - reg_clk_phase
     - in
     - 1
     - on core_clk, high in the core cycle that ends on a rising edge of the chip's register clock
   * - test_mode
     - in
     - 1
     - 0 in func mode, 1 in shift mode
   * - scan_en
     - in
     - 1
     - scan shift enable, 0 in func mode
   * - scan_in
     - in
     - 8
     - bit i feeds scan chain i
   * - scan_out
     - out
     - 8
     - bit i is the end of scan chain i (0 in the RTL, where there are no chains)

TOE stream (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - toe_tdata
     - in
     - 256
     - beat data, lane i in bits 8i+7:8i
   * - toe_tkeep
     - in
     - 32
     - lane enables
   * - toe_tlast
     - in
     - 1
     - last beat of the segment
   * - toe_tvalid
     - in
     - 1
     -
   * - toe_tready
     - out
     - 1
     - driven straight from a register
   * - toe_tuser_conn
     - in
     - 8
     - connection
   * - toe_tuser_pdu
     - in
     - 12
     - PDU handle, bits 7:0 accumulator slot, bits 11:8 generation
   * - toe_tuser_offset
     - in
     - 25
     - offset o of the segment's first byte in the PDU byte space
   * - toe_tuser_length
     - in
     - 16
     - byte count L of the segment, counting data, pad and digest bytes

The four toe_tuser ports are valid on beat 0 and held for the whole segment.

DMA write master (AXI4)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - dma_awid
     - out
     - 4
     - the lowest free ID
   * - dma_awaddr
     - out
     - 64
     - exact host byte address of the burst's first byte, of any alignment
   * - dma_awlen
     - out
     - 8
     - beats minus one, at most 127
   * - dma_awsize
     - out
     - 3
     - always 5 (32 bytes)
   * - dma_awburst
     - out
     - 2
     - always 1 (INCR)
   * - dma_awcache
     - out
     - 4
     - always 4'b0011
   * - dma_awprot
     - out
     - 3
     - always 0
   * - dma_awvalid
     - out
     - 1
     -
   * - dma_awready
     - in
     - 1
     -
   * - dma_wdata
     - out
     - 256
     - the byte for host address A in lane A mod 32
   * - dma_wstrb
     - out
     - 32
     - marks exactly the burst's bytes
   * - dma_wlast
     - out
     - 1
     - last beat of the burst
   * - dma_wvalid
     - out
     - 1
     -
   * - dma_wready
     - in
     - 1
     -
   * - dma_bid
     - in
     - 4
     -
   * - dma_bresp
     - in
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR, with 1 (EXOKAY) taken as an error
   * - dma_bvalid
     - in
     - 1
     -
   * - dma_bready
     - out
     - 1
     -

SGL miss request and fill
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - sgl_req_data
     - out
     - 128
     - miss or prefetch request (see SGL request and fill)
   * - sgl_req_valid
     - out
     - 1
     -
   * - sgl_req_ready
     - in
     - 1
     -
   * - sgl_fill_data
     - in
     - 128
     - the requested page-list element
   * - sgl_fill_valid
     - in
     - 1
     -
   * - sgl_fill_ready
     - out
     - 1
     -

Event stream
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - evt_data
     - out
     - 64
     - event (see Events)
   * - evt_valid
     - out
     - 1
     -
   * - evt_ready
     - in
     - 1
     -

Register slave (AXI4-Lite, reg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - csr_awaddr
     - in
     - 12
     - byte address
   * - csr_awvalid
     - in
     - 1
     -
   * - csr_awready
     - out
     - 1
     -
   * - csr_wdata
     - in
     - 32
     -
   * - csr_wstrb
     - in
     - 4
     - byte enables, honoured on RW registers
   * - csr_wvalid
     - in
     - 1
     -
   * - csr_wready
     - out
     - 1
     -
   * - csr_bresp
     - out
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR
   * - csr_bvalid
     - out
     - 1
     -
   * - csr_bready
     - in
     - 1
     -
   * - csr_araddr
     - in
     - 12
     - byte address
   * - csr_arvalid
     - in
     - 1
     -
   * - csr_arready
     - out
     - 1
     -
   * - csr_rdata
     - out
     - 32
     -
   * - csr_rresp
     - out
     - 2
     - 0 OKAY, 3 DECERR
   * - csr_rvalid
     - out
     - 1
     -
   * - csr_rready
     - in
     - 1
     -

Segment format
--------------

A segment is a run of beats that ends with tlast. It has at least three beats.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - beat
     - tkeep
     - content
   * - 0
     - 0xFFFFFFFF
     - BHS bytes 0 to 31 in lanes 0 to 31
   * - 1
     - 0x0000FFFF
     - BHS bytes 32 to 47 in lanes 0 to 15
   * - 2 onwards
     - contiguous from lane 0, all ones except on the last beat
     - segment byte 32 j + i in lane i of data beat j (beat 2 is data beat 0)

A segment has ceil(L / 32) data beats. Lanes with tkeep low are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - BHS field
     - bytes
     - use
   * - opcode
     - byte 0, bits 5:0
     - 0x25 is Data-In
   * - DSL
     - 5 to 7
     - data segment length, at least 1
   * - ITT
     - 16 to 19
     - bits 9:0 task index, bits 17:10 checked against the task entry, bits 31:18 unused
   * - buffer offset
     - 40 to 43
     - offset of the PDU's first data byte in the task's buffer

Multi-byte fields are big-endian, with the lowest byte number most significant. The other BHS bytes
are not used.

A PDU's byte space has T = roundup4(DSL) + 4 positions: the data at 0 to DSL - 1, zero pad bytes up
to the next multiple of 4, and the 4-byte data digest (CRC32C of data and pad, least significant byte
first). A segment covers positions o to o + L - 1, with L at least 1 and o + L at most T. The TOE
delivers every position of a PDU exactly once, in segments that can arrive in any order and
interleaved with the segments of other PDUs.

A segment whose opcode is not 0x25 is dropped whole, neither placed nor used for the digest, with an
opcode error event.

Host writes
-----------

Only data bytes (positions below DSL) of a segment whose ITT hits a valid task entry are written. The
mapping from PDU position to host address and the bounds check are in Kudus-DDP specification, SGL
page list and cache.

- Each burst covers a run of consecutive host addresses that crosses neither a 4 KiB host-address
  boundary nor a page boundary of the task's page space.
- dma_awaddr is the address of the burst's first byte, and
  dma_awlen = ceil((dma_awaddr mod 32 + bytes) / 32) - 1.
- Beat j of a burst covers the 32-byte line at (dma_awaddr - dma_awaddr mod 32) + 32 j. Data in
  lanes with wstrb low is not specified.
- Bursts are issued in byte order: segments in the order the TOE delivered them and, within a
  segment, in increasing position.
- W beats follow AW order, and the beats of two bursts never interleave.
- A burst can end early, but only at a line that carries bytes of two data beats, and only when
  the TOE took the second data beat at least 2 cycles after the first. That W beat has WLAST and
  only the lanes of the first data beat. The next burst starts at the first byte of the other lanes,
  writes them in the same line and ends where the first burst would have ended. No byte is written
  twice.
- An ID is in use from its AW transfer until its response has been taken, and it is not used
  again before then. Responses can come in any order.
  dma_bready is registered and falls only while two responses wait in the block, so a response can
  be taken every cycle.

The host resends a PDU with a bad digest to the same addresses, so the block orders the resent
writes after the failed ones. After a PDU with a bad digest, no burst of a segment delivered after
the PDU's digest error event is issued while a burst of the PDU's last segment, or of any segment
delivered before that one, still waits for its write response. For this rule a segment is delivered
in the cycle of its BHS beat 0 handshake, the PDU's last segment is the last of its segments to be
delivered, and the event counts from its handshake on the event stream. A burst is issued in the
first cycle of its dma_awvalid, and it waits for its response up to and including the cycle of its B
handshake. Segments delivered between the PDU's last segment and the event are not ordered by this
rule.

SGL request and fill
--------------------

The page list of a task starts at LIST_BASE + list index x 4096, and element k is the 16 bytes at
list start + 16 k.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - sgl_req_data bits
     - field
   * - 63:0
     - element address, LIST_BASE + list index x 4096 + 16 k, modulo 2^64
   * - 83:64
     - element index k
   * - 93:84
     - task index
   * - 127:94
     - zero

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - sgl_fill_data bits
     - field
   * - 63:0
     - host address of page k, any byte alignment
   * - 64
     - valid (an element with valid 0 is not used, and the segment gets an SGL error event)
   * - 127:65
     - ignored

- A request is outstanding from its transfer to the transfer of its fill. At most two requests are
  outstanding. A fill taken at the edge that transfers a request does not answer that request. It
  answers an older outstanding request, or is dropped with an unmatched fill event when there is
  none.
- The fetcher returns exactly one fill per request, in request order. A fill belongs to the oldest
  outstanding request.
- A miss of element k is followed by a request for k + 1 when page k + 1 starts below first-page
  offset + expected length. This prefetch has the same format.
- A fill with no outstanding request is taken and dropped with an unmatched fill event.

Task entry
----------

A task entry is 128 bits. TASK_DATA0 holds bits 31:0 and TASK_DATA3 bits 127:96.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - bits
     - field
     - TASK_DATA
     - notes
   * - 33:0
     - remaining count
     - 0 [31:0], 1 [1:0]
     - kept by hardware, set to 2 x expected length by a load
   * - 65:34
     - expected length
     - 1 [31:2], 2 [1:0]
     - buffer length in bytes
   * - 85:66
     - page-list index
     - 2 [21:2]
     - page list at LIST_BASE + index x 4096
   * - 88:86
     - page size code
     - 2 [24:22]
     - 0 to 4 for 4, 8, 16, 32 and 64 KiB, while 5 to 7 are reserved and make a lookup a tag miss
   * - 104:89
     - first-page offset
     - 2 [31:25], 3 [8:0]
     - offset of the buffer's first byte in its first page, below the page size
   * - 112:105
     - connection
     - 3 [16:9]
     -
   * - 120:113
     - ITT check
     - 3 [24:17]
     - compared with ITT bits 17:10
   * - 121
     - valid
     - 3 [25]
     -
   * - 127:122
     - zero
     - 3 [31:26]
     - a load writes 0

A lookup hits when the entry is valid, its connection equals toe_tuser_conn, its ITT check equals ITT
bits 17:10 and its page size code is at most 4.

SGL cache tag row
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 31
     - way 0 valid
   * - 30
     - LRU way (the way the next fill of a new tag replaces)
   * - 29:20
     - way 0 task index
   * - 19:0
     - way 0 element index k
   * - 63
     - way 1 valid
   * - 62
     - zero
   * - 61:52
     - way 1 task index
   * - 51:32
     - way 1 element index k

Events
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - evt_data bits
     - field
   * - 63:60
     - code
   * - 59:52
     - connection
   * - 51:40
     - PDU handle
   * - 39:30
     - task index (ITT bits 9:0)
   * - 29:22
     - ITT bits 17:10
   * - 21:0
     - detail

.. list-table::
   :header-rows: 1
   :widths: 6 16 16 12 14 14 22

   * - code
     - event
     - connection
     - handle
     - task index
     - ITT 17:10
     - detail
   * - 1
     - task complete
     - entry's
     - 0
     - the task
     - entry's
     - 0
   * - 2
     - digest error
     - segment's
     - segment's
     - from ITT
     - from ITT
     - 0
   * - 3
     - tag miss
     - segment's
     - segment's
     - from ITT
     - from ITT
     - 0
   * - 4
     - write error
     - 0
     - 0
     - the burst's task
     - 0
     - [1:0] bresp, [5:2] bid
   * - 5
     - unmatched B
     - 0
     - 0
     - 0
     - 0
     - [1:0] bresp, [5:2] bid
   * - 6
     - unmatched fill
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 7
     - bounds error
     - segment's
     - segment's
     - from ITT
     - from ITT
     - 0
   * - 8
     - opcode error
     - segment's
     - segment's
     - from ITT
     - from ITT
     - [5:0] opcode
   * - 9
     - SGL error
     - segment's
     - segment's
     - from ITT
     - from ITT
     - [19:0] element index k

- A digest error event is sent for every finished PDU whose verdict is bad, whether its task hits or
  not. The verdict is bad when more bytes landed than T, or when the accumulator does not match.
- A segment gets at most one of codes 3, 7, 8 and 9. The first that applies is taken, in the order
  opcode error, tag miss, bounds error, SGL error. A segment with such an event places nothing,
  except that a segment that places more bytes than one page writes the pieces of its pages before
  an invalid element. The SGL error event can leave before those writes are issued or answered, and
  the buffer is free again for software only once a reload of the task index has finished, because
  the reload waits for every burst of the task.
- Every event is delivered, and none is dropped. Events of one source leave in the order in which
  they happened. The task unit sends code 1, the event unit code 2, and the place unit the others.
- The complete event of a task follows every write response of the task and every digest error event
  of its PDUs.

Registers
---------

The registers are 32 bits wide at byte addresses. The two lowest address bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 10 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4B444450
     - "KDDP"
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] core ready, [1] task command busy, [2] SGL command busy
   * - 0x010
     - LIST_BASE_LO
     - RW
     - 0
     - [31:12] LIST_BASE bits 31:12, [11:0] read 0
   * - 0x014
     - LIST_BASE_HI
     - RW
     - 0
     - [31:0] LIST_BASE bits 63:32
   * - 0x020 + 4w
     - TASK_DATA0 to TASK_DATA3
     - RW
     - 0
     - task entry bits 32w+31:32w, written by a read command
   * - 0x030
     - TASK_COMMAND
     - RW
     - 0
     - [9:0] task index, [17:16] op (1 load, 2 read, 3 invalidate)
   * - 0x040
     - SGL_COMMAND
     - RW
     - 0
     - [7:0] set, [9:8] op (1 flush all sets, 2 read tag row)
   * - 0x044
     - SGL_TAG0
     - RO
     - 0
     - tag row bits 31:0 from the last read command
   * - 0x048
     - SGL_TAG1
     - RO
     - 0
     - tag row bits 63:32 from the last read command
   * - 0x080 + 4i
     - COUNTER0 to COUNTER11
     - RO
     - 0 on core reset
     - counter i

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - counter
     - counts
   * - 0
     - segments accepted, every segment whose BHS has been taken, Data-In or not, counted when its
       BHS beat 1 leaves the ingress, which can be later than its handshake while toe_tready is low
   * - 1 to 9
     - events of code i, counted as they are delivered on the event stream
   * - 10
     - SGL misses, one for each demand request (prefetch requests not counted)
   * - 11
     - bursts issued (AW transfers)

- An address outside the map returns DECERR (3) for reads and writes. A write to an RO register is
  ignored with OKAY. Bits not named read 0.
- On RW registers a byte lane with its csr_wstrb bit low keeps its value.
- The counters are 32 bits, wrap, live in the core domain and clear on core reset only.
- The slave takes one write (address and data in either order) and one read at a time.

Commands
~~~~~~~~

A write to TASK_COMMAND or SGL_COMMAND starts the command that the register holds after the write,
whatever csr_wstrb, when that op is valid, and sets its busy bit. The command's effect is complete,
and its read data in place, when the busy bit reads 0.

- A write to TASK_COMMAND while the task command is busy returns SLVERR (2) and is ignored, and so
  does a write to SGL_COMMAND while the SGL command is busy.
- A write with op 0 (or SGL op 3) only updates the register and starts nothing.
- **Load (task op 1).** The task is flushed from the SGL cache first (Kudus-DDP specification, Flush
  on load). The entry is then written from TASK_DATA0 to TASK_DATA3, with bits 33:0 replaced by
  2 x bits 65:34 and bits 127:122 written as 0.
- **Read (task op 2).** The entry, its count included, is copied to TASK_DATA0 to TASK_DATA3.
- **Invalidate (task op 3).** The entry's valid bit is cleared, and its other fields are kept.
- **Flush all sets (SGL op 1).** Every tag row is written to zero. The set field is ignored.
- **Read tag row (SGL op 2).** The tag row of the set is copied to SGL_TAG0 and SGL_TAG1.

A STATUS read returns the busy bits as they stand just before the reg_clk edge that takes its
address (csr_arvalid and csr_arready both high). Edges below are reg_clk edges, and the timing holds
outside a register reset.

- A busy bit is set by the edge that takes the command write. A STATUS read taken at that same edge
  still shows the bit clear.
- The register side drops the command request at the edge E at which it first sees the core's
  acknowledge. A read command writes its result to TASK_DATA or SGL_TAG at E, so a read of the result
  taken at E returns the previous result, and one taken at E + 1 or later the new result.
- The busy bit reads 1 in a STATUS read taken at E + 1, where the register side sees the
  acknowledge low, and 0 in one taken at E + 2 or later, until the next command write.

LIST_BASE is read for every miss request that is built after a write to it. Because its two halves
are written separately, software changes it while no task is active and then flushes all sets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Accumulator update, and the next segment of the same PDU one cycle later at the combine unit
     - The second segment combines on the first one's result (forwarded).
   * - Accumulator update, and the next segment of the same PDU two cycles later
     - Also forwarded. From three cycles on, the result is read from the register file. The digest is
       the same as for segments combined one by one.
   * - Segments of two generations of one slot within two cycles
     - The newest update of the slot decides. A segment whose generation differs from it starts from
       an empty entry, so a new PDU only has to differ in generation from the PDU before it on the
       slot. The TOE changes a slot's generation for each new PDU on it and sends no more segments of
       the previous PDU.
   * - SGL fill, and a lookup of the same set
     - Never at the same time. No lookup is issued while a request is outstanding, and a fill install
       (three cycles) takes the tag port ahead of lookups. A lookup after the install sees the new
       line.
   * - Two fills back to back
     - sgl_fill_ready is low in the cycle after each fill. It rises again when the fill has been
       installed, at least three cycles later, or for an unmatched fill when its event has been
       taken. Fills are taken at most one every two cycles, and fills that match a request at most
       one every four.
   * - W beat ready before its AW
     - W beats are not held for their AW, as AXI4 allows. The AW of a burst is presented about when
       its last W beat is, so W usually leads, and the AW can come after the last W beat. When
       dma_wready stays low on a burst whose AW has not been presented, the AW follows within a few
       cycles, as long as an ID is free and no resend barrier holds it. The AW of the first piece of
       a segment that is cut in two waits until the second piece has hit, and its W beat waits as
       well.
   * - Task load, and a lookup of the same entry
     - A segment looks its entry up as its BHS beat 0 enters the ingress output register, which can be
       long after that beat was taken while toe_tready is low. A lookup that reads the bank before
       the load's first write sees the old entry. The load first writes the new entry with valid
       clear, so lookups from then until its last write (after the flush) are tag misses. Lookups
       after the last write see the new entry.
   * - TASK_DATA write while the task command is busy
     - Taken with OKAY. A load uses TASK_DATA as it is when the core takes the command, which can be
       some cycles after the command write or after the walk of a core reset. A read command
       overwrites all four words when it finishes. Software therefore writes them only while the
       command is idle.
   * - Task read or invalidate, and count updates of the same entry
     - The command and each update take effect whole, in the order in which the task unit takes
       them, and that order is free. After an invalidate no update changes the entry.
   * - SGL flush all, and traffic
     - A line filled before the walk reaches its set is cleared, and a line filled after it is kept.
       Lookups during the walk can hit lines that have not been cleared yet.
   * - SGL tag row read, and a fill of that set
     - The row is read either before or after the fill's write. The order is free.
   * - Task count update, and a lookup of the same entry
     - Lookups go first, and the lookup sees the entry before or after the update. Only the valid
       bit can differ, so a lookup just after the completing update is a tag miss.
   * - Two count updates of one task
     - Applied one at a time in arrival order, each on the result of the one before. A write response
       and a verdict that arrive in the same cycle are applied response first. Write responses and
       verdicts of one task can arrive in any order.
   * - OKAY response for a task whose entry is no longer valid
     - The ID is freed, and the entry is not changed. No event is sent.
   * - Events from several sources at once
     - A digest error event goes first, then a task complete event, then a place unit event. Within
       the place unit a write error or unmatched B event goes ahead of an unmatched fill event, and
       that ahead of a segment event.
   * - Event queue filling up
     - Nothing is dropped. Digest error events always enter the queue. Task and place events enter
       only while fewer than 8 are queued, which keeps the rest for digest events, and at 8 the block
       stops taking TOE beats. A source whose event cannot enter waits. Write responses and fills
       that need an event then wait too. OKAY responses stop once 8 count updates wait in the task
       unit, because no update starts while a complete event waits.
   * - AXI4 error response (bresp other than 0)
     - Write error event with the burst's task index, bresp and bid, and zero connection, handle and
       ITT bits 17:10. The ID is freed and the bytes are not credited, so the task does not
       complete.
   * - Write response with an ID not in use
     - Taken and dropped, never credited. Unmatched B event with bresp and bid and every other field
       zero. An ID is in use from its AW transfer until its response has been taken, so a response
       taken at the edge that transfers the AW, or before it, does not answer that burst. The burst
       keeps its ID and is credited by its own response.
   * - Fill with no request outstanding
     - Taken and dropped, never installed. Unmatched fill event.
   * - CSR command during a core reset
     - The write is taken (OKAY, unless the command is busy) and the command stays busy. It is
       carried out in whole after the initialization walk. A command pending or in progress when
       the reset starts is also carried out again in whole after the walk, unless the register side
       had already seen its acknowledge. Such a command counts as done, and the walk clears what it
       wrote.
   * - Reg reset during a command
     - A command the core has taken is completed by the core, and its read data is discarded. A load
       completes with the TASK_DATA it took at the start. The core raises the acknowledge as soon as
       the request drops and holds it until the command has finished, so STATUS shows the command
       busy and a new command write gets SLVERR until then. A command the core has not seen is lost.
   * - CSR read and write outstanding together
     - Served independently. If they address the same register, the order is free.
