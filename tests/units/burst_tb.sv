`timescale 1ns/1ps

module burst_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT SIGNALS
  logic         beat_valid = 1'b0;
  logic [255:0] beat_data = '0;
  logic [31:0]  beat_keep = '0;
  logic         beat_last = 1'b0;
  logic [1:0]   beat_kind = 2'd0;
  logic         hdr_valid = 1'b0;
  logic [5:0]   hdr_opcode = '0;
  logic [23:0]  hdr_dsl = '0;
  logic [31:0]  hdr_itt = '0;
  logic [31:0]  hdr_buffer_offset = '0;
  logic [7:0]   hdr_conn = '0;
  logic [11:0]  hdr_pdu = '0;
  logic [24:0]  hdr_offset = '0;
  logic [15:0]  hdr_length = '0;
  logic         digest_valid = 1'b0;
  logic         digest_good = 1'b0;
  logic         entry_valid = 1'b0;
  logic         entry_hit = 1'b0;
  logic [9:0]   entry_task = '0;
  logic [19:0]  entry_list_index = '0;
  logic [2:0]   entry_page_code = '0;
  logic [15:0]  entry_first_offset = '0;
  logic [31:0]  entry_expected = '0;
  logic [63:12] list_base = 52'h0_0000_0800_0;
  logic         ready;
  logic         hold;
  logic [3:0]   dma_awid;
  logic [63:0]  dma_awaddr;
  logic [7:0]   dma_awlen;
  logic [2:0]   dma_awsize;
  logic [1:0]   dma_awburst;
  logic [3:0]   dma_awcache;
  logic [2:0]   dma_awprot;
  logic         dma_awvalid;
  logic         dma_awready = 1'b0;
  logic [255:0] dma_wdata;
  logic [31:0]  dma_wstrb;
  logic         dma_wlast;
  logic         dma_wvalid;
  logic         dma_wready = 1'b1;
  logic [3:0]   dma_bid = '0;
  logic [1:0]   dma_bresp = '0;
  logic         dma_bvalid = 1'b0;
  logic         dma_bready;
  logic [127:0] sgl_req_data;
  logic         sgl_req_valid;
  logic         sgl_req_ready = 1'b1;
  logic [127:0] sgl_fill_data = '0;
  logic         sgl_fill_valid = 1'b0;
  logic         sgl_fill_ready;
  logic         bcount_valid;
  logic [9:0]   bcount_task;
  logic [12:0]  bcount_bytes;
  logic         bcount_ready = 1'b1;
  logic         flush_req = 1'b0;
  logic [9:0]   flush_task = '0;
  logic         flush_done;
  logic         sgl_cmd_req = 1'b0;
  logic [1:0]   sgl_cmd_op = '0;
  logic [7:0]   sgl_cmd_set = '0;
  logic         sgl_cmd_ack;
  logic [63:0]  sgl_cmd_tag_row;
  logic         event_valid;
  logic [63:0]  event_data;
  logic         event_ready = 1'b1;
  logic         sgl_miss_pulse;
  logic         burst_pulse;
  logic [1:0]   beats_done;
  logic [2:0]   added_owed;

  place_unit dut (.*, .scan_en(1'b0));

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // TASKS
  // Every task has 4 KiB pages at 4 KiB aligned host addresses and an expected length of 256.
  localparam int TASKS = 9;

  function automatic logic [9:0] task_of(int slot);
    return 10'(100 + 37 * slot);
  endfunction

  function automatic logic [63:0] element_of(int slot, int k);
    return 64'h0000_0040_0000_0000 + (64'(slot) << 20) + (64'(k) << 12);
  endfunction

  // INGRESS MODEL
  // Beats follow hold three cycles late, the header comes two cycles after BHS beat 1 and the task
  // entry six cycles after BHS beat 0.
  typedef struct {
    logic [1:0]   kind;
    logic [255:0] data;
    logic         last;
    int           slot;
    int           length;
  } beat_t;

  beat_t      beat_queue [$];
  logic [3:0] hold_history = 4'hF;
  int         header_due [$];
  int         header_slot [$];
  int         header_length [$];
  int         entry_due [$];
  int         entry_slot [$];

  // One PDU of DSL = length at buffer offset 0, in one segment.
  task automatic add_segment(int slot, int length);
    beat_t b;
    b.slot   = slot;
    b.length = length;
    b.last   = 1'b0;
    b.data   = {8{$urandom}};
    b.kind   = 2'd0;
    beat_queue.push_back(b);
    b.kind = 2'd1;
    beat_queue.push_back(b);
    for (int m = 0; m < (length + 31) / 32; m++) begin
      b.kind = 2'd2;
      b.data = {8{$urandom}};
      b.last = m == (length + 31) / 32 - 1;
      beat_queue.push_back(b);
    end
  endtask

  always @(posedge clk) begin
    hold_history <= {hold_history[2:0], hold};
    beat_valid   <= 1'b0;
    if (!reset && !hold_history[2] && beat_queue.size() > 0) begin
      beat_t b;
      b = beat_queue.pop_front();
      beat_valid <= 1'b1;
      beat_kind  <= b.kind;
      beat_data  <= b.data;
      beat_last  <= b.last;
      beat_keep  <= '1;
      if (b.kind == 2'd0) begin
        entry_due.push_back(cycle + 6);
        entry_slot.push_back(b.slot);
      end
      if (b.kind == 2'd1) begin
        header_due.push_back(cycle + 2);
        header_slot.push_back(b.slot);
        header_length.push_back(b.length);
      end
    end
  end

  always @(posedge clk) begin
    hdr_valid   <= 1'b0;
    entry_valid <= 1'b0;
    if (header_due.size() > 0 && header_due[0] == cycle + 1) begin
      int slot;
      int length;
      void'(header_due.pop_front());
      slot   = header_slot.pop_front();
      length = header_length.pop_front();
      hdr_valid         <= 1'b1;
      hdr_opcode        <= 6'h25;
      hdr_dsl           <= 24'(length);
      hdr_itt           <= {14'd0, 8'(slot + 1), task_of(slot)};
      hdr_buffer_offset <= 32'd0;
      hdr_conn          <= 8'(slot);
      hdr_pdu           <= 12'(slot);
      hdr_offset        <= 25'd0;
      hdr_length        <= 16'(length);
    end
    if (entry_due.size() > 0 && entry_due[0] == cycle + 1) begin
      int slot;
      void'(entry_due.pop_front());
      slot = entry_slot.pop_front();
      entry_valid        <= 1'b1;
      entry_hit          <= 1'b1;
      entry_task         <= task_of(slot);
      entry_list_index   <= 20'(slot + 1);
      entry_page_code    <= 3'd0;
      entry_first_offset <= 16'd0;
      entry_expected     <= 32'd256;
    end
  end

  // SGL FETCHER MODEL
  int           fill_delay = 5;
  int           fill_due [$];
  logic [127:0] fill_value [$];
  int           request_cycle = -1;
  int           fill_cycle = -1;
  int           request_cycles [$];
  int           fill_cycles [$];

  always @(posedge clk) begin
    if (!reset && sgl_fill_valid && sgl_fill_ready) begin
      fill_cycle = cycle;
      fill_cycles.push_back(cycle);
    end
    if (!reset && sgl_req_valid && sgl_req_ready) begin
      int slot;
      request_cycle = cycle;
      request_cycles.push_back(cycle);
      slot = -1;
      for (int t = 0; t < TASKS; t++)
        if (task_of(t) == sgl_req_data[93:84])
          slot = t;
      if (slot < 0) begin
        fail($sformatf("SGL request for an unknown task: %h", sgl_req_data));
      end else begin
        fill_due.push_back(cycle + fill_delay);
        fill_value.push_back({63'd0, 1'b1, element_of(slot, int'(sgl_req_data[83:64]))});
      end
    end
    if (sgl_fill_valid && sgl_fill_ready)
      sgl_fill_valid <= 1'b0;
    if ((!sgl_fill_valid || sgl_fill_ready) && fill_due.size() > 0 && fill_due[0] <= cycle) begin
      void'(fill_due.pop_front());
      sgl_fill_valid <= 1'b1;
      sgl_fill_data  <= fill_value.pop_front();
    end
  end

  // AXI4 SLAVE MONITOR
  // An ID is outstanding for the slave from its AW handshake until the response is handed over.
  logic       id_outstanding [16];
  int         aw_count = 0;
  int         aw_cycle [$];
  logic [3:0] aw_id [$];
  int         last_w_count = 0;
  int         last_w_cycle = -1;
  int         b_count = 0;
  int         b_cycle = -1;

  initial
    for (int i = 0; i < 16; i++)
      id_outstanding[i] = 1'b0;

  always @(posedge clk) begin
    if (!reset && dma_bvalid && dma_bready) begin
      b_count++;
      b_cycle = cycle;
      if ($test$plusargs("trace"))
        $display("cycle %0d: B ID %0d", cycle, dma_bid);
      id_outstanding[dma_bid] = 1'b0;
    end
    if (!reset && dma_awvalid && dma_awready) begin
      if (id_outstanding[dma_awid])
        fail($sformatf("AW with ID %0d, which still waits for its response", dma_awid));
      id_outstanding[dma_awid] = 1'b1;
      if ($test$plusargs("trace"))
        $display("cycle %0d: AW ID %0d", cycle, dma_awid);
      aw_count++;
      aw_cycle.push_back(cycle);
      aw_id.push_back(dma_awid);
    end
    if (!reset && dma_wvalid && dma_wready && dma_wlast) begin
      last_w_count++;
      last_w_cycle = cycle;
    end
  end

  // The stimulus moves a tenth of a cycle after each edge, so that what it drives and reads never
  // races the edge.
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // One response, held until taken
  task automatic respond(logic [3:0] id);
    logic taken;
    dma_bvalid = 1'b1;
    dma_bid    = id;
    dma_bresp  = 2'd0;
    do begin
      taken = dma_bready;
      step(1);
    end while (!taken);
    dma_bvalid = 1'b0;
  endtask

  // CREDITS AND EVENTS
  typedef struct {
    int          cycle;
    logic [9:0]  task_index;
    logic [12:0] bytes;
  } credit_t;

  typedef struct {
    int          cycle;
    logic [63:0] data;
  } event_t;

  credit_t credits [$];
  event_t  events [$];

  always @(posedge clk) begin
    if (!reset && bcount_valid && bcount_ready)
      credits.push_back('{cycle, bcount_task, bcount_bytes});
    if (!reset && event_valid && event_ready)
      events.push_back('{cycle, event_data});
  end

  function automatic logic [63:0] unmatched_b(logic [3:0] id);
    return {4'd5, 20'd0, 10'd0, 8'd0, 16'd0, id, 2'd0};
  endfunction

  // CHECK HELPERS
  function automatic int credits_for(int slot, int first, int last, int bytes = 256);
    int count;
    count = 0;
    foreach (credits[i])
      if (credits[i].task_index == task_of(slot) && credits[i].cycle > first && credits[i].cycle <= last) begin
        if (credits[i].bytes != 13'(bytes))
          fail($sformatf("task %0d credited %0d bytes", task_of(slot), credits[i].bytes));
        count++;
      end
    return count;
  endfunction

  task automatic expect_events(string name, logic [63:0] expected [$], int after);
    int seen;
    seen = 0;
    foreach (events[i])
      if (events[i].cycle > after) begin
        if (seen >= expected.size())
          fail($sformatf("%s: unexpected event %h", name, events[i].data));
        else if (events[i].data != expected[seen])
          fail($sformatf("%s: event %h, expected %h", name, events[i].data, expected[seen]));
        seen++;
      end
    if (seen < expected.size())
      fail($sformatf("%s: %0d events, expected %0d", name, seen, expected.size()));
  endtask

  function automatic logic event_near(logic [63:0] data, int at, int window);
    foreach (events[i])
      if (events[i].data == data && events[i].cycle > at && events[i].cycle <= at + window)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int first_after(int times [$], int at);
    foreach (times[i])
      if (times[i] > at)
        return times[i];
    return -1;
  endfunction

  task automatic wait_for(ref int counter, input int target, input int limit, input string what);
    int start;
    start = cycle;
    while (counter < target && cycle - start < limit)
      step(1);
    if (counter < target)
      fail($sformatf("no %s within %0d cycles", what, limit));
  endtask

  task automatic wait_awvalid(int limit);
    int start;
    start = cycle;
    while (!dma_awvalid && cycle - start < limit)
      step(1);
    if (!dma_awvalid)
      fail($sformatf("no AW within %0d cycles", limit));
  endtask

  // A probe segment issued while earlier IDs wait for responses must take the next ID. Its W
  // beats can end before its AW.
  task automatic probe(int slot, logic [3:0] expected_id, string name);
    int start;
    start = last_w_count;
    add_segment(slot, 64);
    wait_for(aw_count, aw_id.size() + 1, 200, "probe AW");
    if (aw_id[$] != expected_id)
      fail($sformatf("%s: probe AW took ID %0d, expected %0d", name, aw_id[$], expected_id));
    wait_for(last_w_count, start + 1, 200, "probe W");
    step(5);
    respond(aw_id[$]);
  endtask

  // STIMULUS
  initial begin
    int start;
    int stray;
    int real_b [2];
    int last_w;
    int quiet;
    int edge_fill;

    step(5);
    reset <= 1'b0;
    while (!ready)
      step(1);
    step(5);

    // Stray response for the ID of the waiting AW
    start = cycle;
    add_segment(0, 256);
    wait_awvalid(500);
    step(40);
    if (dma_awid != 4'd0)
      fail($sformatf("waiting AW has ID %0d, expected 0", dma_awid));
    respond(4'd0);
    stray = b_cycle;
    step(100);
    if (!event_near(unmatched_b(4'd0), stray, 20))
      fail("waiting AW: no unmatched B event for the stray response");
    if (credits_for(0, start, cycle) != 0)
      fail("waiting AW: the stray response was credited");
    dma_awready = 1'b1;
    wait_for(aw_count, 1, 10, "AW after awready");
    wait_for(last_w_count, 1, 100, "last W beat");
    last_w = last_w_cycle;
    probe(1, 4'd1, "waiting AW");
    while (cycle < last_w + 1500)
      step(1);
    if (credits_for(0, start, cycle) != 0)
      fail("waiting AW: credit before the real response");
    respond(4'd0);
    real_b[0] = b_cycle;
    step(20);
    if (credits_for(0, real_b[0], cycle) != 1 || credits_for(1, start, cycle, 64) != 1)
      fail("waiting AW: credits after the real responses");
    expect_events("waiting AW", '{unmatched_b(4'd0)}, start);
    $display("waiting AW: stray response at cycle %0d, real response at %0d, errors %0d", stray, real_b[0], errors);

    // Stray response for the ID of a second burst held behind the waiting AW
    start = cycle;
    dma_awready = 1'b0;
    add_segment(2, 256);
    add_segment(3, 256);
    wait_awvalid(500);
    step(40);
    if (!dut.u_master.address_skid_valid)
      fail("held burst: no second burst behind the waiting AW");
    respond(4'd1);
    stray = b_cycle;
    step(100);
    if (!event_near(unmatched_b(4'd1), stray, 20))
      fail("held burst: no unmatched B event for the stray response");
    if (credits_for(2, start, cycle) != 0 || credits_for(3, start, cycle) != 0)
      fail("held burst: the stray response was credited");
    dma_awready = 1'b1;
    wait_for(aw_count, 4, 10, "two AWs after awready");
    if (aw_id[2] != 4'd0 || aw_id[3] != 4'd1)
      fail($sformatf("held burst: AW IDs %0d and %0d, expected 0 and 1", aw_id[2], aw_id[3]));
    wait_for(last_w_count, 3, 100, "last W beat");
    last_w = last_w_cycle;
    probe(4, 4'd2, "held burst");
    while (cycle < last_w + 1500)
      step(1);
    if (credits_for(2, start, cycle) != 0 || credits_for(3, start, cycle) != 0)
      fail("held burst: credit before the real responses");
    respond(4'd1);
    real_b[1] = b_cycle;
    respond(4'd0);
    real_b[0] = b_cycle;
    step(20);
    if (credits_for(3, real_b[1], cycle) != 1 || credits_for(2, real_b[0], cycle) != 1
        || credits_for(4, start, cycle, 64) != 1)
      fail("held burst: credits after the real responses");
    expect_events("held burst", '{unmatched_b(4'd1)}, start);
    $display("held burst: stray response at cycle %0d, real responses at %0d and %0d, errors %0d",
             stray, real_b[1], real_b[0], errors);

    // A response taken at the edge of its AW transfer is a stray, and one edge later it matches
    start = cycle;
    dma_awready = 1'b0;
    add_segment(5, 256);
    wait_awvalid(500);
    wait_for(last_w_count, 5, 100, "last W beat");
    dma_awready = 1'b1;
    respond(dma_awid);
    stray = b_cycle;
    if (aw_cycle[$] != stray)
      fail($sformatf("same edge: AW at cycle %0d, response at %0d", aw_cycle[$], stray));
    dma_awready = 1'b0;
    step(20);
    if (!event_near(unmatched_b(aw_id[$]), stray, 20))
      fail("same edge: no unmatched B event for the stray response");
    if (credits_for(5, start, cycle) != 0)
      fail("same edge: the response was credited");
    respond(aw_id[$]);
    real_b[0] = b_cycle;
    step(20);
    if (credits_for(5, real_b[0], cycle) != 1)
      fail("same edge: credit after the real response");
    expect_events("same edge", '{unmatched_b(aw_id[$])}, start);

    start = cycle;
    add_segment(6, 256);
    wait_awvalid(500);
    wait_for(last_w_count, 6, 100, "last W beat");
    dma_awready = 1'b1;
    step(1);
    dma_awready = 1'b0;
    respond(aw_id[$]);
    if (b_cycle != aw_cycle[$] + 1)
      fail($sformatf("next edge: AW at cycle %0d, response at %0d", aw_cycle[$], b_cycle));
    step(20);
    if (credits_for(6, start, cycle) != 1)
      fail("next edge: the response was not credited");
    expect_events("next edge", '{}, start);
    $display("response at the AW edge: stray at cycle %0d, real at %0d; next edge at %0d, errors %0d",
             stray, real_b[0], b_cycle, errors);

    // A fill taken at the edge that transfers a request does not answer it
    start = cycle;
    sgl_req_ready = 1'b0;
    dma_awready   = 1'b1;
    add_segment(7, 256);
    while (!sgl_req_valid && cycle - start < 200)
      step(1);
    step(5);
    sgl_fill_valid = 1'b1;
    sgl_fill_data  = {64'd0, 64'h0000_0050_0000_0000};
    sgl_req_ready  = 1'b1;
    step(1);
    if (request_cycle != cycle - 1 || fill_cycle != cycle - 1)
      fail($sformatf("fill at the request edge: request at cycle %0d, fill at %0d", request_cycle, fill_cycle));
    edge_fill = fill_cycle;
    wait_for(aw_count, aw_id.size() + 1, 200, "AW after the fill");
    if (dma_awaddr != element_of(7, 0))
      fail($sformatf("fill at the request edge: AW address %h, expected %h", dma_awaddr, element_of(7, 0)));
    wait_for(last_w_count, 7, 100, "last W beat");
    step(5);
    respond(aw_id[$]);
    step(20);
    if (!event_near({4'd6, 60'd0}, edge_fill, 20))
      fail("fill at the request edge: no unmatched fill event");
    if (credits_for(7, start, cycle) != 1)
      fail("fill at the request edge: credit after the response");
    expect_events("fill at the request edge", '{{4'd6, 60'd0}}, start);

    // A fill taken at the edge after the transfer answers it
    start = cycle;
    fill_delay = 0;
    add_segment(8, 256);
    wait_for(aw_count, aw_id.size() + 1, 200, "AW after the fill");
    stray = first_after(request_cycles, start);
    if (stray < 0 || first_after(fill_cycles, start) != stray + 1)
      fail($sformatf("fill at the next edge: request at cycle %0d, fill at %0d", stray, first_after(fill_cycles, start)));
    wait_for(last_w_count, 8, 100, "last W beat");
    step(5);
    respond(aw_id[$]);
    step(20);
    if (credits_for(8, start, cycle) != 1)
      fail("fill at the next edge: credit after the response");
    expect_events("fill at the next edge", '{}, start);
    $display("fill at the request edge: fill at cycle %0d; request at %0d, fill at the next edge, errors %0d",
             edge_fill, stray, errors);

    // A response behind a refused credit
    // The task unit refuses credits while its update queue is at the credit level. The first
    // response fills the credit register, and the second must wait behind it in the write master
    // until the credit is taken.
    start = cycle;
    bcount_ready = 1'b0;
    last_w = last_w_count;
    quiet = aw_count;
    add_segment(1, 64);
    add_segment(2, 64);
    wait_for(aw_count, quiet + 2, 300, "two AWs");
    wait_for(last_w_count, last_w + 2, 300, "last W beats");
    step(5);
    respond(aw_id[$ - 1]);
    respond(aw_id[$]);
    step(20);
    if (!bcount_valid || bcount_task != task_of(1) || bcount_bytes != 13'd64)
      fail($sformatf("response behind a refused credit: waiting credit valid %b task %0d bytes %0d, expected task %0d",
                     bcount_valid, bcount_task, bcount_bytes, task_of(1)));
    bcount_ready = 1'b1;
    step(20);
    if (credits_for(1, start, cycle, 64) != 1 || credits_for(2, start, cycle, 64) != 1)
      fail("response behind a refused credit: each task must be credited once");
    expect_events("response behind a refused credit", '{}, start);

    // A stray response in the second B register
    // A refused credit and a waiting response fill the registers ahead of it, and the AW of its ID
    // transfers while it waits there. It was taken before that AW, so it stays a stray.
    start = cycle;
    bcount_ready = 1'b0;
    dma_awready = 1'b1;
    last_w = last_w_count;
    quiet = aw_count;
    add_segment(3, 64);
    add_segment(4, 64);
    wait_for(aw_count, quiet + 2, 300, "two AWs");
    wait_for(last_w_count, last_w + 2, 300, "last W beats");
    dma_awready = 1'b0;
    add_segment(5, 64);
    wait_awvalid(500);
    step(5);
    respond(aw_id[$ - 1]);
    respond(aw_id[$]);
    respond(dma_awid);
    stray = b_cycle;
    if (dma_bready)
      fail("second B register: dma_bready high with two responses waiting");
    dma_awready = 1'b1;
    wait_for(aw_count, quiet + 3, 10, "AW of the third segment");
    step(5);
    bcount_ready = 1'b1;
    step(20);
    if (!event_near(unmatched_b(aw_id[$]), stray, 40))
      fail("second B register: no unmatched B event for the stray response");
    if (credits_for(3, start, cycle, 64) != 1 || credits_for(4, start, cycle, 64) != 1)
      fail("second B register: each waiting response must be credited once");
    if (credits_for(5, start, cycle, 64) != 0)
      fail("second B register: the stray response was credited");
    wait_for(last_w_count, last_w + 3, 300, "last W beat of the third segment");
    respond(aw_id[$]);
    real_b[0] = b_cycle;
    step(20);
    if (credits_for(5, real_b[0], cycle, 64) != 1)
      fail("second B register: credit after the real response");
    expect_events("second B register", '{unmatched_b(aw_id[$])}, start);
    $display("second B register: stray response at cycle %0d, real response at %0d, errors %0d", stray,
             real_b[0], errors);

    // Nothing else arrives
    quiet = credits.size() + events.size();
    step(200);
    if (credits.size() + events.size() != quiet)
      fail("credit or event after the last case");
    if (credits.size() != 14)
      fail($sformatf("%0d credits in all, expected 14", credits.size()));

    if (errors == 0)
      $display("burst unit test PASSED");
    else
      $display("burst unit test FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    fail("timeout");
    $display("burst unit test FAILED");
    $finish;
  end

endmodule
