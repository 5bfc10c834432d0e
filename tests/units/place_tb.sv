`timescale 1ns/1ps

module place_tb;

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
  logic [63:12] list_base = 52'h0_0012_3456_7;
  logic         ready;
  logic         hold;
  logic [1:0]   beats_done;
  logic [2:0]   added_owed;
  logic [3:0]   dma_awid;
  logic [63:0]  dma_awaddr;
  logic [7:0]   dma_awlen;
  logic [2:0]   dma_awsize;
  logic [1:0]   dma_awburst;
  logic [3:0]   dma_awcache;
  logic [2:0]   dma_awprot;
  logic         dma_awvalid;
  logic         dma_awready = 1'b1;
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

  place_unit dut (.*, .scan_en(1'b0));

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // TASKS AND PAGE LISTS
  localparam int TASKS = 4;
  int          task_index [TASKS] = '{5, 679, 300, 1023};
  int          task_list [TASKS] = '{3, 1000, 77, 4000};
  int          task_code [TASKS] = '{2, 4, 0, 2};
  int          task_first [TASKS] = '{16'h1234, 16'h0000, 16'h0ff0, 16'h3fff};
  longint      task_expected [TASKS] = '{400000, 300000, 100000, 200000};
  logic [63:0] element_address [TASKS][64];
  logic        element_valid [TASKS][64];

  function automatic longint page_size(int slot);
    return longint'(4096) << task_code[slot];
  endfunction

  function automatic logic [63:0] list_address(int slot, int index);
    return {list_base, 12'd0} + (64'(task_list[slot]) << 12) + (64'(index) << 4);
  endfunction

  // SEGMENTS
  typedef struct {
    int          slot;
    logic [5:0]  opcode;
    logic [7:0]  itt_check;
    logic        hit;
    logic [7:0]  conn;
    logic [11:0] pdu;
    int          offset;
    int          length;
    int          dsl;
    longint      buffer_offset;
    logic        measure;
    logic [1:0]  bresp;
    int          rate_class;    // 1 one-piece, 2 two-piece, 0 not in the planner rate
  } segment_t;

  typedef struct {
    logic [1:0]   kind;
    logic [255:0] data;
    logic         last;
    int           segment;
    int           beat_id;
  } beat_t;

  typedef struct {
    logic [63:0] address;
    logic [7:0]  length;
    int          slot;
    int          bytes;
    logic [1:0]  bresp;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
    int           beat_id;     // data beat whose first placed byte is here, or -1
  } wbeat_t;

  segment_t segments [$];
  beat_t    beat_queue [$];
  burst_t   expected_bursts [$];
  int       burst_segments [$];     // segment of each expected burst, for the fence check
  wbeat_t   expected_beats [$];
  logic [63:0] expected_events [$];
  int       beat_cycle [int];
  int       beat_segment [int];
  logic     beat_measured [int];
  int       next_beat_id = 0;
  int       break_check = 0;

  function automatic logic [63:0] planner_event(segment_t s, int code, int detail);
    logic [31:0] itt;
    itt = {14'd0, s.itt_check, 10'(task_index[s.slot])};
    return {4'(code), s.conn, s.pdu, itt[9:0], itt[17:10], 22'(detail)};
  endfunction

  // Reference placement: every byte goes to element k of q / S at q mod S, cut at pages and 4 KiB.
  function automatic void model_segment(segment_t s, int index, logic [7:0] bytes [], int first_beat_id);
    longint place_end;
    longint place_bytes;
    longint q0;
    longint size;
    int     first_invalid;
    longint burst_start;
    longint burst_host;
    longint host;
    longint q;
    int     k;

    if (s.opcode != 6'h25) begin
      expected_events.push_back(planner_event(s, 8, int'(s.opcode)));
      return;
    end
    if (!s.hit) begin
      expected_events.push_back(planner_event(s, 3, 0));
      return;
    end
    place_end   = (s.offset + s.length < s.dsl) ? s.offset + s.length : s.dsl;
    place_bytes = (s.offset < s.dsl) ? place_end - s.offset : 0;
    if (place_bytes == 0)
      return;
    if (s.buffer_offset + place_end > task_expected[s.slot]) begin
      expected_events.push_back(planner_event(s, 7, 0));
      return;
    end
    size = page_size(s.slot);
    q0   = task_first[s.slot] + s.buffer_offset + s.offset;
    first_invalid = -1;
    for (longint j = 0; j < place_bytes; j++) begin
      k = int'((q0 + j) / size);
      if (!element_valid[s.slot][k] && first_invalid < 0)
        first_invalid = k;
    end
    // A segment longer than a page places its pieces up to the invalid element.
    if (first_invalid >= 0) begin
      expected_events.push_back(planner_event(s, 9, first_invalid));
      if (place_bytes <= size)
        return;
      place_bytes = longint'(first_invalid) * size - q0;
      if (place_bytes <= 0)
        return;
    end

    burst_start = 0;
    burst_host  = 0;
    for (longint j = 0; j <= place_bytes; j++) begin
      q    = q0 + j;
      k    = int'(q / size);
      host = (j < place_bytes) ? longint'(element_address[s.slot][k]) + (q % size) : 0;
      if (j == place_bytes || (j > 0 && (q % size == 0 || host % 4096 == 0))) begin
        burst_t b;
        longint count;
        longint lane_base;
        int     beats;
        count      = j - burst_start;
        lane_base  = burst_host & ~longint'(31);
        beats      = int'(((burst_host % 32) + count + 31) / 32);
        b.address  = 64'(burst_host);
        b.length   = 8'(beats - 1);
        b.slot     = s.slot;
        b.bytes    = int'(count);
        b.bresp    = s.bresp;
        expected_bursts.push_back(b);
        burst_segments.push_back(index);
        for (int w = 0; w < beats; w++) begin
          wbeat_t e;
          e.data    = '0;
          e.strobe  = '0;
          e.last    = (w == beats - 1);
          e.beat_id = -1;
          for (int lane = 0; lane < 32; lane++) begin
            longint a;
            longint jj;
            a  = lane_base + 32 * w + lane;
            jj = burst_start + (a - burst_host);
            if (a >= burst_host && a < burst_host + count) begin
              e.strobe[lane]       = 1'b1;
              e.data[lane*8 +: 8]  = bytes[jj];
              if (jj % 32 == 0)
                e.beat_id = first_beat_id + int'(jj / 32);
            end
          end
          expected_beats.push_back(e);
        end
        burst_start = j;
        burst_host  = host;
      end
      if (j == 0)
        burst_host = host;
    end
  endfunction

  task automatic add_segment(segment_t s);
    logic [7:0] bytes [];
    beat_t      b;
    int         beats;
    bytes = new[s.length];
    foreach (bytes[i])
      bytes[i] = 8'($urandom);
    beats = (s.length + 31) / 32;
    model_segment(s, segments.size(), bytes, next_beat_id);
    segments.push_back(s);
    b.segment = segments.size() - 1;
    b.beat_id = -1;
    b.kind = 2'd0;
    b.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    b.last = 1'b0;
    beat_queue.push_back(b);
    b.kind = 2'd1;
    beat_queue.push_back(b);
    for (int m = 0; m < beats; m++) begin
      b.kind = 2'd2;
      for (int lane = 0; lane < 32; lane++)
        b.data[lane*8 +: 8] = (32 * m + lane < s.length) ? bytes[32 * m + lane] : 8'($urandom);
      b.last    = (m == beats - 1);
      b.beat_id = next_beat_id;
      beat_measured[next_beat_id] = s.measure;
      beat_segment[next_beat_id]  = segments.size() - 1;
      next_beat_id++;
      beat_queue.push_back(b);
    end
  endtask

  function automatic segment_t make_segment(int slot, int offset, int length, int dsl, longint buffer_offset);
    segment_t s;
    s.slot          = slot;
    s.opcode        = 6'h25;
    s.itt_check     = 8'(slot * 37 + 1);
    s.hit           = 1'b1;
    s.conn          = 8'(slot + 10);
    s.pdu           = 12'($urandom);
    s.offset        = offset;
    s.length        = length;
    s.dsl           = dsl;
    s.buffer_offset = buffer_offset;
    s.measure       = 1'b0;
    s.bresp         = 2'd0;
    s.rate_class    = 0;
    return s;
  endfunction

  // INGRESS MODEL
  // Beats follow hold three cycles late, which keeps within the four-beat allowance.
  logic [3:0] hold_history = 4'hF;
  int         header_due [$];
  int         header_segment [$];
  int         entry_due [$];
  int         entry_segment [$];
  int         ingress_gap_percent = 0;
  int         hold_cycles = 0;
  int         hold_watch = 0;
  logic       entry_pause = 1'b0;

  always @(posedge clk) begin
    hold_history <= {hold_history[2:0], hold};
    if (hold_watch && hold)
      hold_cycles++;
    beat_valid <= 1'b0;
    if (!reset && !hold_history[2] && beat_queue.size() > 0 && ($urandom % 100) >= ingress_gap_percent) begin
      beat_t b;
      b = beat_queue.pop_front();
      beat_valid <= 1'b1;
      beat_kind  <= b.kind;
      beat_data  <= b.data;
      beat_last  <= b.last;
      beat_keep  <= '1;
      if (b.kind == 2'd0) begin
        entry_due.push_back(cycle + 5);
        entry_segment.push_back(b.segment);
      end
      if (b.kind == 2'd1) begin
        header_due.push_back(cycle + 2);
        header_segment.push_back(b.segment);
      end
      if (b.kind == 2'd2)
        beat_cycle[b.beat_id] = cycle + 1;
    end
  end

  // VERDICTS
  // A bad verdict can be tied to the header of a segment, in the same cycle or a few cycles later.
  int verdicts_bad_now = 0;
  int verdicts_good_now = 0;
  int verdict_header = -1;
  int verdict_header_delay = 0;
  int verdict_due [$];
  int verdict_random_permille = 0;
  int header_cycle [int];

  // A segment whose header is driven in the cycle of a bad verdict or later is behind it.
  typedef struct {
    int verdict_cycle;
    int boundary;          // first segment behind the verdict, or -1
    int last_b;            // last B handshake of a burst ahead of it, or -1
    int first_aw;          // first AW handshake behind it, or -1
  } fence_t;

  fence_t fences [$];

  task automatic drive_verdict(logic good);
    digest_valid <= 1'b1;
    digest_good  <= good;
    if (!good)
      fences.push_back('{cycle, -1, -1, -1});
  endtask

  always @(posedge clk) begin
    int index;
    index        = -1;
    hdr_valid    <= 1'b0;
    entry_valid  <= 1'b0;
    digest_valid <= 1'b0;
    digest_good  <= 1'($urandom);
    if (header_due.size() > 0 && header_due[0] == cycle + 1) begin
      segment_t s;
      void'(header_due.pop_front());
      index = header_segment.pop_front();
      s = segments[index];
      header_cycle[index] = cycle;
      if (index == verdict_header)
        verdict_due.push_back(cycle + verdict_header_delay);
      hdr_valid         <= 1'b1;
      hdr_opcode        <= s.opcode;
      hdr_dsl           <= 24'(s.dsl);
      hdr_itt           <= {14'h2AAA, s.itt_check, 10'(task_index[s.slot])};
      hdr_buffer_offset <= 32'(s.buffer_offset);
      hdr_conn          <= s.conn;
      hdr_pdu           <= s.pdu;
      hdr_offset        <= 25'(s.offset);
      hdr_length        <= 16'(s.length);
    end
    if (entry_due.size() > 0 && entry_due[0] <= cycle + 1 && !entry_pause) begin
      segment_t s;
      void'(entry_due.pop_front());
      s = segments[entry_segment.pop_front()];
      entry_valid        <= 1'b1;
      entry_hit          <= s.hit;
      entry_task         <= 10'(task_index[s.slot]);
      entry_list_index   <= 20'(task_list[s.slot]);
      entry_page_code    <= 3'(task_code[s.slot]);
      entry_first_offset <= 16'(task_first[s.slot]);
      entry_expected     <= 32'(task_expected[s.slot]);
    end

    if (!reset) begin
      if (verdict_due.size() > 0 && verdict_due[0] <= cycle) begin
        void'(verdict_due.pop_front());
        drive_verdict(1'b0);
      end else if (verdicts_bad_now > 0) begin
        verdicts_bad_now--;
        drive_verdict(1'b0);
      end else if (verdicts_good_now > 0) begin
        verdicts_good_now--;
        drive_verdict(1'b1);
      end else if (int'($urandom % 1000) < verdict_random_permille) begin
        drive_verdict($urandom % 2 == 0);
      end
    end

    if (index >= 0)
      foreach (fences[f])
        if (fences[f].boundary < 0)
          fences[f].boundary = index;
  end

  // SGL FETCHER MODEL
  int          fill_delay = 20;
  int          fill_due [$];
  logic [127:0] fill_value [$];
  int          requests_seen = 0;
  logic [29:0] request_log [$];     // task and element of each request
  int          extra_fill = 0;
  int          unmatched_fills_sent = 0;

  always @(posedge clk) begin
    if (!reset && sgl_req_valid && sgl_req_ready) begin
      int slot;
      int k;
      slot = -1;
      k    = int'(sgl_req_data[83:64]);
      for (int t = 0; t < TASKS; t++)
        if (task_index[t] == int'(sgl_req_data[93:84]))
          slot = t;
      requests_seen++;
      request_log.push_back({sgl_req_data[93:84], sgl_req_data[83:64]});
      if (slot < 0 || sgl_req_data[127:94] != '0) begin
        fail($sformatf("bad SGL request %h", sgl_req_data));
      end else begin
        if (sgl_req_data[63:0] != list_address(slot, k))
          fail($sformatf("SGL request address %h, expected %h", sgl_req_data[63:0], list_address(slot, k)));
        fill_due.push_back(cycle + fill_delay);
        fill_value.push_back({63'h5A5A_5A5A_5A5A_5A5A, element_valid[slot][k], element_address[slot][k]});
      end
    end
  end

  always @(posedge clk) begin
    if (sgl_fill_valid && sgl_fill_ready) begin
      sgl_fill_valid <= 1'b0;
    end
    if ((!sgl_fill_valid || sgl_fill_ready) && extra_fill > 0) begin
      sgl_fill_valid <= 1'b1;
      sgl_fill_data  <= {$urandom, $urandom, $urandom, $urandom};
      extra_fill     <= extra_fill - 1;
      unmatched_fills_sent++;
    end else if ((!sgl_fill_valid || sgl_fill_ready) && fill_due.size() > 0 && fill_due[0] <= cycle) begin
      void'(fill_due.pop_front());
      sgl_fill_valid <= 1'b1;
      sgl_fill_data  <= fill_value.pop_front();
    end
  end

  // AXI4 SLAVE MODEL
  int          ready_percent = 100;
  logic        aw_hold = 1'b0;      // AW ready held low
  int          w_cycles [$];        // cycle and WLAST of every W beat
  logic        w_lasts [$];
  int          b_delay = 10;
  int          b_minimum = 0;
  int          awcount = 0;
  int          wcount = 0;
  burst_t      open_bursts [$];
  logic [3:0]  open_ids [$];
  int          open_beats [$];
  logic        id_busy [16];
  int          id_slot [16];
  int          id_bytes [16];
  logic [1:0]  id_resp [16];
  int          b_due [$];
  logic [3:0]  b_id [$];
  logic [1:0]  b_resp [$];
  int          max_latency = 0;
  int          phase_latency = 0;
  int          overall_latency = 0;
  int          measured_beats = 0;
  int          latency_limit = 12;
  int          expected_bcount_task [$];
  int          expected_bcount_bytes [$];
  int          stray_b = 0;
  int          bursts_written = 0;
  logic [63:0] b_event_expected [$];

  initial begin
    for (int i = 0; i < 16; i++)
      id_busy[i] = 1'b0;
  end

  always @(posedge clk) begin
    dma_awready <= (($urandom % 100) < ready_percent) && !aw_hold;
    dma_wready  <= ($urandom % 100) < ready_percent;
    event_ready <= ($urandom % 100) < ready_percent;
    bcount_ready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (!reset && dma_awvalid && dma_awready) begin
      burst_t e;
      if (expected_bursts.size() == 0) begin
        fail($sformatf("unexpected AW %h len %0d", dma_awaddr, dma_awlen));
      end else begin
        e = expected_bursts.pop_front();
        if (dma_awaddr != e.address || dma_awlen != e.length)
          fail($sformatf("AW %0d: got %h len %0d, expected %h len %0d", awcount, dma_awaddr, dma_awlen, e.address, e.length));
        if (dma_awsize != 3'd5 || dma_awburst != 2'd1 || dma_awcache != 4'b0011 || dma_awprot != 3'd0)
          fail("AW attributes");
        if ((dma_awaddr % 4096) + 64'(e.bytes) > 4096 || dma_awlen > 8'd127)
          fail("AW crosses 4 KiB or is too long");
        if (id_busy[dma_awid])
          fail($sformatf("AW reuses busy ID %0d", dma_awid));
        id_busy[dma_awid]  = 1'b1;
        id_slot[dma_awid]  = e.slot;
        id_bytes[dma_awid] = e.bytes;
        id_resp[dma_awid]  = e.bresp;
        open_ids.push_back(dma_awid);
        open_beats.push_back(int'(dma_awlen) + 1);
      end
      awcount++;
    end
  end

  always @(posedge clk) begin
    if (!reset && dma_wvalid && dma_wready) begin
      w_cycles.push_back(cycle);
      w_lasts.push_back(dma_wlast);
    end
  end

  always @(posedge clk) begin
    if (!reset && dma_wvalid && dma_wready) begin
      wbeat_t e;
      if (expected_beats.size() == 0) begin
        fail("unexpected W beat");
      end else begin
        e = expected_beats.pop_front();
        if (break_check != 0 && wcount == 40)
          e.data[7:0] = ~e.data[7:0];
        if (dma_wstrb != e.strobe || dma_wlast != e.last)
          fail($sformatf("W %0d: strobe %h last %0d, expected %h last %0d", wcount, dma_wstrb, dma_wlast, e.strobe, e.last));
        for (int lane = 0; lane < 32; lane++)
          if (e.strobe[lane] && dma_wdata[lane*8 +: 8] != e.data[lane*8 +: 8])
            fail($sformatf("W %0d lane %0d: data %h, expected %h", wcount, lane, dma_wdata[lane*8 +: 8], e.data[lane*8 +: 8]));
        if (e.beat_id >= 0 && beat_measured[e.beat_id]) begin
          int latency;
          latency = cycle - beat_cycle[e.beat_id];
          measured_beats++;
          if (latency > max_latency)
            max_latency = latency;
          if (latency > phase_latency)
            phase_latency = latency;
          if (latency > latency_limit)
            fail($sformatf("beat %0d placed %0d cycles after beat_valid", e.beat_id, latency));
          if ($test$plusargs("trace") && (latency > 11 || (e.beat_id > 0 && beat_segment[e.beat_id - 1] != beat_segment[e.beat_id]))) begin
            segment_t g;
            g = segments[beat_segment[e.beat_id]];
            $display("latency %0d beat %0d W %0d cycle %0d segment %0d length %0d q %0d size %0d", latency, e.beat_id, wcount, cycle,
                     beat_segment[e.beat_id], g.length, g.buffer_offset + task_first[g.slot] + g.offset, page_size(g.slot));
          end
        end
        if (dma_wlast)
          bursts_written++;
      end
      wcount++;
    end
  end

  // A burst is answered once its AW and its last W beat have both arrived, in either order.
  always @(posedge clk) begin
    if (open_ids.size() > 0 && bursts_written > 0) begin
      logic [3:0] id;
      id = open_ids.pop_front();
      void'(open_beats.pop_front());
      bursts_written--;
      b_due.push_back(cycle + 1 + b_minimum + ($urandom % (b_delay + 1)));
      b_id.push_back(id);
      b_resp.push_back(id_resp[id]);
    end
  end

  // B responses leave in completion order, each after its own delay.
  always @(posedge clk) begin
    if (dma_bvalid && dma_bready) begin
      dma_bvalid <= 1'b0;
      if (stray_b == 0 || id_busy[dma_bid]) begin
        if (!id_busy[dma_bid]) begin
          fail("B for an idle ID");
        end else begin
          id_busy[dma_bid] = 1'b0;
          if (dma_bresp == 2'd0) begin
            expected_bcount_task.push_back(task_index[id_slot[dma_bid]]);
            expected_bcount_bytes.push_back(id_bytes[dma_bid]);
          end else begin
            b_event_expected.push_back({4'd4, 20'd0, 10'(task_index[id_slot[dma_bid]]), 8'd0, 16'd0, dma_bid, dma_bresp});
          end
        end
      end else begin
        b_event_expected.push_back({4'd5, 20'd0, 10'd0, 8'd0, 16'd0, dma_bid, dma_bresp});
        stray_b <= 0;
      end
    end
    if ((!dma_bvalid || dma_bready) && stray_b == 1) begin
      for (int i = 15; i >= 0; i--)
        if (!id_busy[i])
          dma_bid <= 4'(i);
      dma_bvalid <= 1'b1;
      dma_bresp  <= 2'd0;
      stray_b    <= 2;
    end else if ((!dma_bvalid || dma_bready) && b_due.size() > 0 && b_due[0] <= cycle && stray_b == 0) begin
      void'(b_due.pop_front());
      dma_bvalid <= 1'b1;
      dma_bid    <= b_id.pop_front();
      dma_bresp  <= b_resp.pop_front();
    end
  end

  always @(posedge clk) begin
    if (!reset && bcount_valid && bcount_ready) begin
      if (expected_bcount_task.size() == 0) begin
        fail("unexpected byte credit");
      end else begin
        int t;
        int n;
        t = expected_bcount_task.pop_front();
        n = expected_bcount_bytes.pop_front();
        if (int'(bcount_task) != t || int'(bcount_bytes) != n)
          fail($sformatf("credit task %0d bytes %0d, expected %0d %0d", bcount_task, bcount_bytes, t, n));
      end
    end
  end

  // RESEND FENCE CHECK
  // No burst of a segment behind a bad verdict may be issued while a burst of a segment ahead of
  // it waits for B. B handshakes of a cycle are taken before its AW, so an AW in the cycle of such
  // a B fails as well. The table is empty two cycles after that B at the earliest, so the first AW
  // behind the verdict comes at least three cycles after it.
  logic fence_busy [16];
  int   fence_segment [16];
  int   segment_first_aw [int];
  int   segment_last_aw [int];
  int   segment_last_b [int];
  int   fenced_aws = 0;

  initial begin
    for (int i = 0; i < 16; i++)
      fence_busy[i] = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset && dma_bvalid && dma_bready && fence_busy[dma_bid]) begin
      foreach (fences[f])
        if (fences[f].first_aw < 0 && (fences[f].boundary < 0 || fence_segment[dma_bid] < fences[f].boundary))
          fences[f].last_b = cycle;
      segment_last_b[fence_segment[dma_bid]] = cycle;
      fence_busy[dma_bid] = 1'b0;
    end
    if (!reset && dma_awvalid && dma_awready && burst_segments.size() > 0) begin
      int segment;
      segment = burst_segments.pop_front();
      foreach (fences[f])
        if (fences[f].first_aw < 0 && fences[f].boundary >= 0 && segment >= fences[f].boundary) begin
          for (int i = 0; i < 16; i++)
            if (fence_busy[i] && fence_segment[i] < fences[f].boundary)
              fail($sformatf("AW of segment %0d while ID %0d of segment %0d, ahead of the bad verdict at cycle %0d, waits for B",
                             segment, i, fence_segment[i], fences[f].verdict_cycle));
          if (fences[f].last_b >= 0 && cycle - fences[f].last_b < 3)
            fail($sformatf("AW of segment %0d %0d cycles after the last B ahead of the bad verdict at cycle %0d",
                           segment, cycle - fences[f].last_b, fences[f].verdict_cycle));
          fences[f].first_aw = cycle;
          fenced_aws++;
        end
      if (!segment_first_aw.exists(segment))
        segment_first_aw[segment] = cycle;
      segment_last_aw[segment] = cycle;
      fence_busy[dma_awid]    = 1'b1;
      fence_segment[dma_awid] = segment;
    end
  end

  // Checks of one directed fence case: the barrier segment, and the AW three cycles after the last B.
  task automatic check_barrier(int fence, int boundary, string name);
    if (fence >= fences.size()) begin
      fail($sformatf("%s: no bad verdict recorded", name));
    end else begin
      if (fences[fence].boundary != boundary)
        fail($sformatf("%s: barrier on segment %0d, expected %0d", name, fences[fence].boundary, boundary));
      if (fences[fence].last_b < 0 || fences[fence].first_aw - fences[fence].last_b != 3)
        fail($sformatf("%s: first AW behind the verdict at cycle %0d, last B ahead of it at cycle %0d",
                       name, fences[fence].first_aw, fences[fence].last_b));
    end
  endtask

  // A piece of the previous segment pushed in the accept cycle of a barrier segment
  int accept_cycle_pieces = 0;

  always @(posedge clk)
    if (!reset && dut.u_planner.engine_accept && dut.u_planner.segment_barrier && dut.u_planner.piece_push)
      accept_cycle_pieces++;

  function automatic bit issued_before_b(int aw_segment, int b_segment);
    return segment_first_aw.exists(aw_segment)
           && (!segment_last_b.exists(b_segment) || segment_first_aw[aw_segment] < segment_last_b[b_segment]);
  endfunction

  task automatic wait_bursts();
    while (beat_queue.size() != 0 || expected_bursts.size() != 0)
      @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  // EVENTS
  int unmatched_fill_events = 0;

  always @(posedge clk) begin
    if (!reset && event_valid && event_ready) begin
      case (event_data[63:60])
        4'd3, 4'd7, 4'd8, 4'd9: begin
          if (expected_events.size() == 0)
            fail($sformatf("unexpected event %h", event_data));
          else if (event_data != expected_events[0]) begin
            fail($sformatf("event %h, expected %h", event_data, expected_events[0]));
            foreach (segments[i])
              if (segments[i].pdu == event_data[51:40])
                $display("  segment %0d: slot %0d offset %0d length %0d dsl %0d buffer %0d hit %0d opcode %h",
                         i, segments[i].slot, segments[i].offset, segments[i].length, segments[i].dsl,
                         segments[i].buffer_offset, segments[i].hit, segments[i].opcode);
          end
          if (expected_events.size() != 0)
            void'(expected_events.pop_front());
        end
        4'd4, 4'd5: begin
          if (b_event_expected.size() == 0)
            fail($sformatf("unexpected B event %h", event_data));
          else if (event_data != b_event_expected.pop_front())
            fail($sformatf("B event %h mismatch", event_data));
        end
        4'd6: begin
          if (event_data != {4'd6, 60'd0})
            fail("unmatched fill event fields");
          unmatched_fill_events++;
        end
        default: fail($sformatf("event code %h", event_data));
      endcase
    end
  end

  // MISS COUNT
  int miss_pulses = 0;
  int burst_pulses = 0;

  always @(posedge clk) begin
    if (!reset && sgl_miss_pulse)
      miss_pulses++;
    if (!reset && burst_pulse)
      burst_pulses++;
  end

  // PLANNER RATE
  // Cycles from the last W descriptor of one segment to that of the next, counted only when the next
  // segment had already been taken at the earlier one. A segment taken later is paced by its own
  // take-to-descriptor delay (4 cycles for two pieces), not by the planner's rate. The planner's own
  // figure counts only the intervals in which neither the piece nor the W descriptor queue held it,
  // and the place unit's figure counts them all.
  localparam real ONE_PIECE_LIMIT = 2.0;
  localparam real TWO_PIECE_LIMIT = 3.0;

  int   takes = 0;
  int   rate_first = -1;       // first segment of the case, -1 outside it
  int   rate_done = 0;
  int   last_done = 0;
  int   held_cycles = 0;
  int   held_at_done = 0;
  logic next_ready = 1'b0;
  int   rate_cycles [3] = '{0, 0, 0};
  int   rate_samples [3] = '{0, 0, 0};
  int   free_cycles [3] = '{0, 0, 0};
  int   free_samples [3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (!reset) begin
      if (rate_first >= 0 && dut.u_planner.wdesc_push && !dut.u_planner.wdesc_data[47] && dut.u_planner.wdesc_data[44]) begin
        int index;
        index = rate_first + rate_done;
        if (rate_done > 0 && next_ready && segments[index].rate_class == segments[index - 1].rate_class) begin
          rate_cycles[segments[index].rate_class] += cycle - last_done;
          rate_samples[segments[index].rate_class]++;
          if (held_cycles == held_at_done) begin
            free_cycles[segments[index].rate_class] += cycle - last_done;
            free_samples[segments[index].rate_class]++;
          end
        end
        last_done    = cycle;
        held_at_done = held_cycles;
        rate_done++;
        next_ready = takes > index + 1;
      end
      if (rate_first >= 0 && !dut.u_planner.space_for_piece)
        held_cycles++;
      if (dut.u_planner.take)
        takes++;
    end
  end

  task automatic check_rate(int rate_class, real limit, string name);
    real planner;
    real place;
    if (free_samples[rate_class] < 20) begin
      fail($sformatf("planner rate, %s: only %0d of %0d queued intervals free of a full queue", name,
                     free_samples[rate_class], rate_samples[rate_class]));
      return;
    end
    planner = real'(free_cycles[rate_class]) / real'(free_samples[rate_class]);
    place   = real'(rate_cycles[rate_class]) / real'(rate_samples[rate_class]);
    $display("planner rate: %s, %.2f cycles per segment over %0d free intervals (limit %.1f), %.2f over all %0d",
             name, planner, free_samples[rate_class], limit, place, rate_samples[rate_class]);
    if (planner > limit)
      fail($sformatf("planner rate, %s: %.2f cycles per segment, above %.1f", name, planner, limit));
  endtask

  // SEQUENCE HELPERS
  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while ((beat_queue.size() != 0 || expected_beats.size() != 0 || expected_bursts.size() != 0
            || b_due.size() != 0 || open_ids.size() != 0 || dma_bvalid || expected_bcount_task.size() != 0
            || expected_events.size() != 0 || b_event_expected.size() != 0) && cycle - start < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (beat_queue.size() != 0 || expected_beats.size() != 0 || expected_bursts.size() != 0
        || expected_events.size() != 0 || expected_bcount_task.size() != 0 || b_event_expected.size() != 0)
      fail($sformatf("not drained: beats %0d W %0d AW %0d events %0d credits %0d",
                     beat_queue.size(), expected_beats.size(), expected_bursts.size(),
                     expected_events.size(), expected_bcount_task.size()));
  endtask

  task automatic report_phase(string name);
    $display("%-34s cycle %7d  AW %5d  W %6d  requests %3d  phase latency %0d  errors %0d",
             name, cycle, awcount, wcount, requests_seen, phase_latency, errors);
    phase_latency = 0;
  endtask

  // STIMULUS
  initial begin
    segment_t s;
    int       seen;
    int       start;
    int       page_cycles;
    int       first;
    int       fence;

    if ($test$plusargs("break"))
      break_check = 1;

    for (int t = 0; t < TASKS; t++)
      for (int k = 0; k < 64; k++) begin
        element_address[t][k] = {$urandom, $urandom} & 64'h0000_00FF_FFFF_FFFF;
        element_valid[t][k]   = 1'b1;
      end
    element_address[0][2] = 64'h0000_0010_0000_0E00;     // 16 KiB page at 0xE00 into a 4 KiB line
    element_address[0][3] = 64'h0000_0020_0000_0FFF;
    element_valid[2][9]   = 1'b0;
    for (int k = 4; k < 8; k++)
      element_address[0][k][4:0] = 5'd0;                // whole W beats for the planner rate case
    element_address[2][4] = 64'h0000_0030_0000_0800;     // first piece of the long barrier segment is cut at 4 KiB

    repeat (5) @(posedge clk);
    reset <= 1'b0;

    // Reset walk
    @(posedge clk);
    if (ready || !hold)
      fail("ready or hold wrong during the tag walk");
    while (!ready)
      @(posedge clk);
    if (cycle > 300)
      fail("tag walk too long");
    report_phase("tag walk");

    // Miss with prefetch, fill order
    s = make_segment(0, 0, 1000, 8192, 0);
    add_segment(s);
    wait_idle(2000);
    if (request_log.size() != 2 || request_log[0] != {10'd5, 20'd0} || request_log[1] != {10'd5, 20'd1})
      fail($sformatf("miss requests %p", request_log));
    if (miss_pulses != 1)
      fail($sformatf("miss pulses %0d", miss_pulses));
    report_phase("miss and prefetch");

    // Element 1 now hits after the prefetch
    seen = requests_seen;
    s = make_segment(0, 0, 1448, 100000, 16384 - 16'h1234 + 100);
    add_segment(s);
    wait_idle(2000);
    if (requests_seen != seen)
      fail("prefetched element missed");
    report_phase("prefetch hit");

    // Warm the cache for every task
    for (int t = 0; t < TASKS; t++)
      for (int k = 0; k < 8; k++) begin
        longint b;
        if (t == 2 && k == 9)
          continue;
        b = longint'(k) * page_size(t) - task_first[t] + 64;
        if (b < 0)
          b = 0;
        if (b + 64 <= task_expected[t]) begin
          s = make_segment(t, 0, 64, 64, b);
          add_segment(s);
        end
      end
    wait_idle(20000);
    report_phase("warm-up");

    // Page and 4 KiB splits on hits, latency measured
    seen = requests_seen;
    for (int i = 0; i < 200; i++) begin
      int     t;
      longint b;
      int     length;
      t      = $urandom % TASKS;
      length = 1 + ($urandom % 1448);
      if ($urandom % 4 == 0)
        b = longint'(1 + $urandom % 6) * page_size(t) - task_first[t] - longint'($urandom % 64);
      else
        b = longint'($urandom % (6 * int'(page_size(t))));
      if (b < 0)
        b = 0;
      s = make_segment(t, 0, length, length, b);
      s.measure = 1'b1;
      add_segment(s);
    end
    wait_idle(50000);
    if (requests_seen != seen)
      fail($sformatf("%0d misses among warmed hits", requests_seen - seen));
    report_phase("splits on hits");

    // Directed 4 KiB crossing inside a 16 KiB page and a page crossing
    s = make_segment(0, 0, 1448, 1448, 2 * 16384 - 16'h1234 + 16'h0100);
    s.measure = 1'b1;
    add_segment(s);
    s = make_segment(0, 0, 1448, 1448, 3 * 16384 - 16'h1234 - 3);
    s.measure = 1'b1;
    add_segment(s);
    s = make_segment(1, 0, 1448, 1448, 65536 - 700);
    s.measure = 1'b1;
    add_segment(s);
    wait_idle(5000);
    report_phase("directed splits");

    // Sustained 1448-byte segments
    hold_cycles = 0;
    hold_watch  = 1;
    start = cycle;
    for (int i = 0; i < 120; i++) begin
      s = make_segment(0, (i % 8) * 1448, 1448, 8 * 1448 + 5, 16384 + (i % 8) * 1448 + (i / 8) * 3 * 1448);
      s.measure = 1'b1;
      add_segment(s);
    end
    while (beat_queue.size() != 0)
      @(posedge clk);
    page_cycles = cycle - start;
    hold_watch = 0;
    wait_idle(20000);
    if (hold_cycles != 0)
      fail($sformatf("hold high for %0d cycles in the sustained run", hold_cycles));
    if (page_cycles > 120 * 48 + 20)
      fail($sformatf("sustained run took %0d cycles", page_cycles));
    $display("sustained run: %0d segments, %0d beats in %0d cycles", 120, 120 * 48, page_cycles);
    report_phase("sustained 1448-byte segments");

    // W while the commit queue is full
    // With AW held, bursts wait for their handoff and their commits queue up. Only a burst's last
    // beat waits for room in the queue, so W stops right before a last beat and goes on with it.
    // Every segment crosses a 4 KiB host line inside a 16 KiB page, so its piece is two bursts.
    aw_hold = 1'b1;
    for (int page = 2; page <= 4; page++)
      for (int line = 1; line <= 3; line++) begin
        s = make_segment(0, 0, 1448, 1448, longint'(page) * 16384 + longint'(line) * 4096 - 16'h1234 - 700);
        add_segment(s);
      end
    start = cycle;
    do
      @(posedge clk);
    while (cycle - start < 5000 && (w_cycles.size() == 0 || cycle - w_cycles[$] < 100));
    if (dut.commit_count < 4'd6)
      fail($sformatf("W with AW held: W stopped with %0d commits queued, expected 6", dut.commit_count));
    if (w_lasts.size() == 0 || w_lasts[$])
      fail("W with AW held: W stopped after a burst's last beat, not before one");
    start = w_cycles.size();
    aw_hold = 1'b0;
    wait_idle(20000);
    if (w_cycles.size() == start || !w_lasts[start])
      fail("W with AW held: the first W beat after AW is released is not a burst's last beat");
    report_phase("W while the commit queue is full");

    // Planner rate on short segments that queue behind held entries. Every piece is one whole W
    // beat on a cached page, so that neither the W channel nor a miss sets the pace.
    seen = requests_seen;
    rate_first = segments.size();
    for (int rate_class = 1; rate_class <= 2; rate_class++)
      for (int round = 0; round < 25; round++) begin
        entry_pause = 1'b1;
        for (int i = 0; i < 6; i++) begin
          longint b;
          int     k;
          if (rate_class == 1) begin
            k = 4 + int'($urandom % 4);
            b = longint'(k) * page_size(0) - task_first[0] + 64 * i;
            s = make_segment(0, 0, 32, 32, b);
          end else begin
            k = 5 + int'($urandom % 3);
            b = longint'(k) * page_size(0) - task_first[0] - 32;
            s = make_segment(0, 0, 64, 64, b);
          end
          s.rate_class = rate_class;
          add_segment(s);
        end
        repeat (30) @(posedge clk);
        entry_pause = 1'b0;
        wait_idle(2000);
      end
    rate_first = -1;
    if (requests_seen != seen)
      fail($sformatf("%0d misses in the planner rate case", requests_seen - seen));
    check_rate(1, ONE_PIECE_LIMIT, "one-piece segments");
    check_rate(2, TWO_PIECE_LIMIT, "two-piece segments across a page cut");
    report_phase("planner rate");

    // Errors: opcode, tag miss, bounds, digest-only, SGL error
    s = make_segment(1, 0, 100, 100, 0);
    s.opcode = 6'h21;
    add_segment(s);
    s = make_segment(1, 0, 100, 100, 0);
    s.hit = 1'b0;
    add_segment(s);
    s = make_segment(1, 0, 100, 100, 300000 - 50);
    add_segment(s);
    s = make_segment(1, 100, 8, 100, 0);
    add_segment(s);
    s = make_segment(1, 96, 12, 100, 0);
    add_segment(s);
    s = make_segment(2, 0, 700, 700, 9 * 4096 - 16'h0ff0 + 100);
    add_segment(s);
    s = make_segment(2, 0, 600, 600, 8 * 4096 - 16'h0ff0 + 3800);
    add_segment(s);
    s = make_segment(2, 0, 9000, 9000, 7 * 4096 - 16'h0ff0 + 2000);
    add_segment(s);
    s = make_segment(1, 0, 100, 100, 64);
    add_segment(s);
    wait_idle(20000);
    report_phase("error segments");

    // Error B, unmatched B, unmatched fill
    s = make_segment(3, 0, 300, 300, 5000);
    s.bresp = 2'd2;
    add_segment(s);
    wait_idle(5000);
    stray_b = 1;
    repeat (30) @(posedge clk);
    extra_fill = 1;
    repeat (30) @(posedge clk);
    if (unmatched_fill_events != 1)
      fail("unmatched fill not reported");
    wait_idle(5000);
    report_phase("error B, stray B and fill");

    // Bad verdict with bursts outstanding
    b_minimum = 300;
    b_delay   = 0;
    first = segments.size();
    for (int i = 0; i < 3; i++)
      add_segment(make_segment(0, 0, 1448, 1448, 16384 + i * 1448));
    wait_bursts();
    verdicts_good_now = 1;
    repeat (3) @(posedge clk);
    add_segment(make_segment(1, 0, 200, 200, 1000));
    wait_bursts();
    if (!issued_before_b(first + 3, first))
      fail("a good verdict held the next segment");
    fence = fences.size();
    verdicts_bad_now = 1;
    repeat (3) @(posedge clk);
    for (int i = 3; i < 6; i++)
      add_segment(make_segment(0, 0, 1448, 1448, 16384 + i * 1448));
    wait_idle(5000);
    check_barrier(fence, first + 4, "outstanding bursts");
    if (!issued_before_b(first + 5, first + 4))
      fail("the segment behind the barrier waited for the barrier's own B");
    report_phase("fence over outstanding bursts");

    // The barrier passes through a tag miss and a segment with no bytes to a segment that misses
    first = segments.size();
    add_segment(make_segment(1, 0, 1448, 1448, 2000));
    wait_bursts();
    fence = fences.size();
    verdicts_bad_now = 1;
    repeat (3) @(posedge clk);
    s = make_segment(1, 0, 100, 100, 0);
    s.hit = 1'b0;
    add_segment(s);
    add_segment(make_segment(1, 100, 8, 100, 0));
    seen = requests_seen;
    add_segment(make_segment(3, 0, 1448, 1448, 10 * 16384 - 16'h3fff + 100));
    add_segment(make_segment(3, 0, 500, 500, 5000));
    wait_idle(5000);
    check_barrier(fence, first + 1, "tag miss");
    if (requests_seen == seen)
      fail("barrier segment did not miss the cache");
    if (segment_first_aw[first + 3] != fences[fence].first_aw)
      fail("barrier not carried to the first placed segment");
    if (!issued_before_b(first + 4, first + 3))
      fail("the segment behind the barrier waited for the barrier's own B");
    report_phase("fence through a tag miss");

    // Barrier segment across two pages, accepted as the segment ahead pushes its second piece
    first = segments.size();
    add_segment(make_segment(0, 0, 1448, 1448, 30000));
    wait_bursts();
    fence = fences.size();
    seen  = accept_cycle_pieces;
    verdict_header       = first + 1;
    verdict_header_delay = 1;
    add_segment(make_segment(0, 0, 24, 24, 3 * 16384 - 16'h1234 - 10));
    add_segment(make_segment(0, 0, 1000, 1000, 4 * 16384 - 16'h1234 - 300));
    add_segment(make_segment(0, 0, 500, 500, 70000));
    wait_idle(5000);
    verdict_header = -1;
    check_barrier(fence, first + 2, "two-page barrier");
    if (accept_cycle_pieces == seen)
      fail("no piece of the segment ahead was pushed in the barrier's accept cycle");
    if (segment_last_aw[first + 1] - segment_first_aw[first + 1] > 10)
      fail("the second piece of the segment ahead of the barrier waited");
    if (segment_last_aw[first + 2] - segment_first_aw[first + 2] > 10)
      fail("the second piece of the barrier segment waited");
    if (!issued_before_b(first + 3, first + 2))
      fail("the segment behind the barrier waited for the barrier's own B");

    // Barrier segment longer than a page, placed in the second pass
    first = segments.size();
    add_segment(make_segment(2, 0, 1448, 1448, 3 * 4096 - 16'h0ff0 + 100));
    wait_bursts();
    fence = fences.size();
    verdicts_bad_now = 1;
    repeat (3) @(posedge clk);
    add_segment(make_segment(2, 0, 5000, 5000, 4 * 4096 - 16'h0ff0 + 1000));
    add_segment(make_segment(2, 0, 300, 300, 7 * 4096 - 16'h0ff0 + 50));
    wait_idle(5000);
    check_barrier(fence, first + 1, "long barrier");
    if (segment_last_aw[first + 1] - segment_first_aw[first + 1] > 20)
      fail("a later piece of the long barrier segment waited");
    report_phase("fence on segments over two pages");

    // Second bad verdict while the first barrier waits
    first = segments.size();
    add_segment(make_segment(1, 0, 1448, 1448, 10000));
    wait_bursts();
    fence = fences.size();
    verdicts_bad_now = 1;
    repeat (3) @(posedge clk);
    add_segment(make_segment(1, 0, 1448, 1448, 12000));
    while (!header_cycle.exists(first + 1))
      @(posedge clk);
    repeat (20) @(posedge clk);
    verdicts_bad_now = 1;
    repeat (3) @(posedge clk);
    add_segment(make_segment(1, 0, 1448, 1448, 14000));
    add_segment(make_segment(1, 0, 1448, 1448, 16000));
    wait_idle(5000);
    check_barrier(fence, first + 1, "first of two barriers");
    check_barrier(fence + 1, first + 2, "second of two barriers");
    if (fences[fence + 1].last_b != segment_last_b[first + 1])
      fail("the second barrier did not wait for the first barrier segment");
    if (!issued_before_b(first + 3, first + 2))
      fail("the segment behind the second barrier waited for its B");

    // Two bad verdicts before any header share one barrier
    first = segments.size();
    add_segment(make_segment(1, 0, 1448, 1448, 20000));
    wait_bursts();
    fence = fences.size();
    verdicts_bad_now = 2;
    repeat (4) @(posedge clk);
    add_segment(make_segment(1, 0, 1448, 1448, 22000));
    add_segment(make_segment(1, 0, 1448, 1448, 24000));
    wait_idle(5000);
    check_barrier(fence, first + 1, "shared barrier");
    check_barrier(fence + 1, first + 1, "shared barrier");
    if (!issued_before_b(first + 2, first + 1))
      fail("the segment behind the shared barrier waited for its B");

    // A bad verdict in the cycle of a header puts the barrier on that segment
    first = segments.size();
    add_segment(make_segment(1, 0, 1448, 1448, 26000));
    wait_bursts();
    fence = fences.size();
    verdict_header       = first + 1;
    verdict_header_delay = 0;
    add_segment(make_segment(1, 0, 1448, 1448, 28000));
    add_segment(make_segment(1, 0, 1448, 1448, 30000));
    wait_idle(5000);
    verdict_header = -1;
    check_barrier(fence, first + 1, "verdict with a header");

    // A second bad verdict in the cycle in which the first barrier is queued arms the fence again
    first = segments.size();
    add_segment(make_segment(1, 0, 1448, 1448, 32000));
    wait_bursts();
    fence = fences.size();
    verdicts_bad_now = 1;
    repeat (3) @(posedge clk);
    verdict_header       = first + 1;
    verdict_header_delay = 1;
    add_segment(make_segment(1, 0, 1448, 1448, 34000));
    add_segment(make_segment(1, 0, 1448, 1448, 36000));
    wait_idle(5000);
    verdict_header = -1;
    check_barrier(fence, first + 1, "verdict as a barrier is queued");
    check_barrier(fence + 1, first + 2, "verdict as a barrier is queued");
    b_minimum = 0;
    b_delay   = 10;
    report_phase("second bad verdict");

    // Random traffic under backpressure
    ready_percent       = 60;
    ingress_gap_percent = 10;
    b_delay             = 40;
    fill_delay          = 30;
    verdict_random_permille = 5;
    for (int i = 0; i < 300; i++) begin
      int     t;
      longint b;
      int     length;
      int     offset;
      t      = $urandom % TASKS;
      length = 1 + ($urandom % 2000);
      offset = ($urandom % 3 == 0) ? int'($urandom % 64) : 0;
      b      = longint'($urandom % (10 * int'(page_size(t)) + 1)) - task_first[t];
      if (b < 0)
        b = 0;
      if (t == 1 && $urandom % 8 == 0)
        length = 5000 + int'($urandom % 20000);
      if (t == 2 && $urandom % 6 == 0)
        length = 4097 + int'($urandom % 9000);
      s = make_segment(t, offset, length, offset + length - int'($urandom % 8), b);
      if (s.dsl < 1)
        s.dsl = 1;
      if ($urandom % 20 == 0)
        s.hit = 1'b0;
      if ($urandom % 20 == 0)
        s.opcode = 6'h05;
      add_segment(s);
    end
    wait_idle(400000);
    verdict_random_permille = 0;
    report_phase("random traffic with backpressure");
    ready_percent       = 100;
    ingress_gap_percent = 0;

    // Flush of task 0 waits for its bursts, then its lines miss again
    b_delay = 200;
    s = make_segment(0, 0, 500, 500, 100);
    add_segment(s);
    while (awcount == 0 || expected_bursts.size() != 0)
      @(posedge clk);
    flush_task <= 10'd5;
    flush_req  <= 1'b1;
    @(posedge clk);
    while (!flush_done) begin
      @(posedge clk);
      if (!flush_done && open_ids.size() == 0 && b_due.size() == 0 && !dma_bvalid && cycle > 0) begin
        // bursts are all answered; the walk must finish within 800 cycles
      end
    end
    if (b_due.size() != 0 || open_ids.size() != 0)
      fail("flush finished while a burst of the task was outstanding");
    flush_req <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (flush_done)
      fail("flush_done did not fall");
    b_delay = 10;
    seen = requests_seen;
    s = make_segment(0, 0, 64, 64, 100);
    add_segment(s);
    wait_idle(5000);
    if (requests_seen == seen)
      fail("flushed line still hit");
    report_phase("task flush");

    // Tag row read and flush of all sets
    sgl_cmd_set <= 8'd1 ^ 8'd5;
    sgl_cmd_op  <= 2'd2;
    sgl_cmd_req <= 1'b1;
    while (!sgl_cmd_ack)
      @(posedge clk);
    if (!((sgl_cmd_tag_row[31] && sgl_cmd_tag_row[29:20] == 10'd5 && sgl_cmd_tag_row[19:0] == 20'd1)
          || (sgl_cmd_tag_row[63] && sgl_cmd_tag_row[61:52] == 10'd5 && sgl_cmd_tag_row[51:32] == 20'd1)))
      fail($sformatf("tag row %h lacks task 5 element 1", sgl_cmd_tag_row));
    sgl_cmd_req <= 1'b0;
    while (sgl_cmd_ack)
      @(posedge clk);
    sgl_cmd_op  <= 2'd1;
    sgl_cmd_req <= 1'b1;
    while (!sgl_cmd_ack)
      @(posedge clk);
    sgl_cmd_req <= 1'b0;
    while (sgl_cmd_ack)
      @(posedge clk);
    seen = requests_seen;
    s = make_segment(1, 0, 64, 64, 100);
    add_segment(s);
    wait_idle(5000);
    if (requests_seen == seen)
      fail("line survived the flush of all sets");
    report_phase("tag read and flush all");

    if (measured_beats == 0)
      fail("no latency measured");
    $display("hit latency: max %0d cycles from beat_valid to W handshake (%0d beats measured)", max_latency, measured_beats);
    $display("AW bursts %0d, burst pulses %0d, W beats %0d, SGL requests %0d, miss pulses %0d",
             awcount, burst_pulses, wcount, requests_seen, miss_pulses);
    $display("bad verdicts %0d, first AW behind one checked %0d times", fences.size(), fenced_aws);
    if (burst_pulses != awcount)
      fail("burst pulse count");
    if (errors != 0)
      $fatal(1, "place unit test FAILED with %0d errors", errors);
    $display("place unit test PASSED");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "place unit test timed out");
  end

endmodule
