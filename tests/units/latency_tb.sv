`timescale 1ns/1ps

module latency_tb;

  // CLOCK AND PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_clk_phase = 1'b0;
  int   edge_count = 0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) edge_count <= edge_count + 1;

  logic [7:0]   scan_out;
  logic [255:0] toe_tdata = '0;
  logic [31:0]  toe_tkeep = '0;
  logic         toe_tlast = 1'b0;
  logic         toe_tvalid = 1'b0;
  logic         toe_tready;
  logic [7:0]   toe_tuser_conn = '0;
  logic [11:0]  toe_tuser_pdu = '0;
  logic [24:0]  toe_tuser_offset = '0;
  logic [15:0]  toe_tuser_length = '0;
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
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [11:0]  csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;

  kudus_ddp dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .reg_rst_n (reg_rst_n), .reg_clk_phase (reg_clk_phase),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .toe_tdata (toe_tdata), .toe_tkeep (toe_tkeep), .toe_tlast (toe_tlast), .toe_tvalid (toe_tvalid),
    .toe_tready (toe_tready), .toe_tuser_conn (toe_tuser_conn), .toe_tuser_pdu (toe_tuser_pdu),
    .toe_tuser_offset (toe_tuser_offset), .toe_tuser_length (toe_tuser_length),
    .dma_awid (dma_awid), .dma_awaddr (dma_awaddr), .dma_awlen (dma_awlen), .dma_awsize (dma_awsize),
    .dma_awburst (dma_awburst), .dma_awcache (dma_awcache), .dma_awprot (dma_awprot),
    .dma_awvalid (dma_awvalid), .dma_awready (dma_awready), .dma_wdata (dma_wdata), .dma_wstrb (dma_wstrb),
    .dma_wlast (dma_wlast), .dma_wvalid (dma_wvalid), .dma_wready (dma_wready), .dma_bid (dma_bid),
    .dma_bresp (dma_bresp), .dma_bvalid (dma_bvalid), .dma_bready (dma_bready),
    .sgl_req_data (sgl_req_data), .sgl_req_valid (sgl_req_valid), .sgl_req_ready (sgl_req_ready),
    .sgl_fill_data (sgl_fill_data), .sgl_fill_valid (sgl_fill_valid), .sgl_fill_ready (sgl_fill_ready),
    .evt_data (evt_data), .evt_valid (evt_valid), .evt_ready (evt_ready),
    .csr_awaddr (csr_awaddr), .csr_awvalid (csr_awvalid), .csr_awready (csr_awready),
    .csr_wdata (csr_wdata), .csr_wstrb (csr_wstrb), .csr_wvalid (csr_wvalid), .csr_wready (csr_wready),
    .csr_bresp (csr_bresp), .csr_bvalid (csr_bvalid), .csr_bready (csr_bready),
    .csr_araddr (csr_araddr), .csr_arvalid (csr_arvalid), .csr_arready (csr_arready),
    .csr_rdata (csr_rdata), .csr_rresp (csr_rresp), .csr_rvalid (csr_rvalid), .csr_rready (csr_rready)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  // The register clock rises on every second core edge.
  always @(negedge core_clk)
    reg_clk_phase <= ~reg_clk_phase;

  // REGISTER MASTER
  // Inputs change at the falling edge and outputs are judged there, so each handshake is the one
  // that the next rising edge takes.
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    int guard;
    guard = 0;
    @(negedge core_clk);
    csr_awaddr  = address;
    csr_wdata   = data;
    csr_wstrb   = 4'hF;
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    csr_bready  = 1'b0;
    while (!csr_bvalid && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b1;
    while (csr_bvalid && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    csr_bready = 1'b0;
    if (guard >= 200)
      fail($sformatf("register write to %h did not finish", address));
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    int guard;
    guard = 0;
    @(negedge core_clk);
    csr_araddr  = address;
    csr_arvalid = 1'b1;
    csr_rready  = 1'b0;
    while (!csr_rvalid && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    data = csr_rdata;
    csr_arvalid = 1'b0;
    csr_rready  = 1'b1;
    while (csr_rvalid && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    csr_rready = 1'b0;
    if (guard >= 200)
      fail($sformatf("register read of %h did not finish", address));
  endtask

  task automatic wait_command();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      csr_read(12'h008, status);
      polls++;
    end while (status[2:1] != 2'd0 && polls < 500);
    if (polls >= 500)
      fail("command stays busy");
  endtask

  // TASKS AND PAGE LISTS
  localparam int TASKS = 8;
  localparam int ELEMENTS = 32;
  logic [63:0] list_base = 64'h0000_0123_4560_0000;
  int          task_index [TASKS] = '{7, 300, 513, 1000, 64, 352, 640, 928};
  int          task_list [TASKS] = '{16, 17, 18, 19, 20, 21, 22, 23};
  int          task_first [TASKS] = '{200, 0, 4000, 1, 0, 0, 0, 0};
  logic [63:0] element_address [TASKS][ELEMENTS];

  function automatic logic [127:0] task_entry(int slot);
    logic [127:0] entry;
    entry = '0;
    entry[65:34]   = 32'd1_000_000;
    entry[85:66]   = 20'(task_list[slot]);
    entry[88:86]   = 3'd0;
    entry[104:89]  = 16'(task_first[slot]);
    entry[112:105] = 8'(slot + 40);
    entry[120:113] = 8'(slot * 3 + 1);
    entry[121]     = 1'b1;
    return entry;
  endfunction

  task automatic load_task(int slot);
    logic [127:0] entry;
    entry = task_entry(slot);
    for (int word = 0; word < 4; word++)
      csr_write(12'h020 + 12'(4 * word), entry[32 * word +: 32]);
    csr_write(12'h030, {14'd0, 2'd1, 6'd0, 10'(task_index[slot])});
    wait_command();
  endtask

  task automatic set_list_base(logic [63:0] base);
    csr_write(12'h010, base[31:0]);
    csr_write(12'h014, base[63:32]);
  endtask

  // SGL FETCHER
  int           fill_delay = 12;
  int           fill_due [$];
  logic [127:0] fill_value [$];
  int           requests_seen = 0;
  logic [63:0]  request_address [$];
  logic [19:0]  request_index [$];
  logic [9:0]   request_task [$];

  function automatic int slot_of(int index);
    for (int t = 0; t < TASKS; t++)
      if (task_index[t] == index)
        return t;
    return -1;
  endfunction

  // CRC32C
  function automatic logic [31:0] crc32c(logic [7:0] bytes [], int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'd0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return ~crc;
  endfunction

  // SEGMENTS
  // Every segment here is a whole PDU, so its digest is good and no resend barrier is raised.
  typedef struct {
    logic [1:0]   kind;
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [7:0]   conn;
    logic [11:0]  pdu;
    logic [24:0]  offset;
    logic [15:0]  length;
    int           beat_id;
    int           gap;         // idle cycles before this beat
  } beat_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
    int           first_beat;  // oldest data beat with a byte in this W beat
  } wbeat_t;

  beat_t  toe_queue [$];
  wbeat_t expected_w [$];
  int     expected_aw = 0;
  int     next_beat_id = 0;
  int     next_pdu = 0;
  int     accept_edge [int];
  int     case_worst = 0;
  int     case_beats = 0;
  int     case_late = 0;

  // The byte of segment position j lands at element k of q / 4096 plus q mod 4096; bursts are cut
  // at pages and 4 KiB host lines.
  function automatic void model_bursts(int slot, longint q0, int count, logic [7:0] bytes [], int first_id);
    longint start;
    longint host_start;
    longint host;
    longint q;
    start = 0;
    host_start = 0;
    for (longint j = 0; j <= count; j++) begin
      q    = q0 + j;
      host = (j < count) ? longint'(element_address[slot][q / 4096]) + (q % 4096) : 0;
      if (j == count || (j > 0 && (q % 4096 == 0 || host % 4096 == 0))) begin
        longint length;
        longint base;
        int     beats;
        length = j - start;
        base   = host_start & ~longint'(31);
        beats  = int'(((host_start % 32) + length + 31) / 32);
        expected_aw++;
        for (int w = 0; w < beats; w++) begin
          wbeat_t e;
          e.data       = '0;
          e.strobe     = '0;
          e.last       = w == beats - 1;
          e.first_beat = -1;
          for (int lane = 0; lane < 32; lane++) begin
            longint address;
            longint position;
            address  = base + 32 * w + lane;
            position = start + (address - host_start);
            if (address >= host_start && address < host_start + length) begin
              e.strobe[lane]      = 1'b1;
              e.data[lane*8 +: 8] = bytes[position];
              if (e.first_beat < 0 || first_id + int'(position / 32) < e.first_beat)
                e.first_beat = first_id + int'(position / 32);
            end
          end
          expected_w.push_back(e);
        end
        start      = j;
        host_start = host;
      end
      if (j == 0)
        host_start = host;
    end
  endfunction

  // Data, pad and digest bytes of a PDU
  function automatic void make_pdu(int dsl, output logic [7:0] bytes []);
    int          total;
    logic [31:0] digest;
    total = ((dsl + 3) / 4) * 4 + 4;
    bytes = new[total];
    for (int i = 0; i < total; i++)
      bytes[i] = (i < dsl) ? 8'($urandom) : 8'd0;
    digest = crc32c(bytes, total - 4);
    for (int i = 0; i < 4; i++)
      bytes[total - 4 + i] = digest[8 * i +: 8];
  endfunction

  function automatic logic [11:0] new_handle();
    logic [11:0] handle;
    handle = {4'(next_pdu / 256), 8'(next_pdu % 256)};
    next_pdu++;
    return handle;
  endfunction

  // Positions offset to offset + length - 1 of a PDU at buffer offset buffer_offset of the task in slot
  task automatic send_segment(int slot, int dsl, longint buffer_offset, logic [11:0] handle, logic [7:0] bytes [],
                              int offset, int length, int gap = 0);
    logic [7:0]  placed_bytes [];
    int          placed;
    int          beats;
    logic [31:0] itt;
    beat_t       b;
    placed = (offset + length < dsl ? offset + length : dsl) - offset;
    if (placed > 0) begin
      placed_bytes = new[placed];
      for (int i = 0; i < placed; i++)
        placed_bytes[i] = bytes[offset + i];
      model_bursts(slot, task_first[slot] + buffer_offset + offset, placed, placed_bytes, next_beat_id);
    end

    itt = {14'd0, 8'(slot * 3 + 1), 10'(task_index[slot])};
    b.conn   = 8'(slot + 40);
    b.pdu    = handle;
    b.offset = 25'(offset);
    b.length = 16'(length);
    b.beat_id = -1;
    b.kind = 2'd0;
    b.data = '0;
    b.data[7:0]     = 8'h25;
    b.data[47:40]   = 8'(dsl >> 16);
    b.data[55:48]   = 8'(dsl >> 8);
    b.data[63:56]   = 8'(dsl);
    b.data[135:128] = itt[31:24];
    b.data[143:136] = itt[23:16];
    b.data[151:144] = itt[15:8];
    b.data[159:152] = itt[7:0];
    b.keep = '1;
    b.last = 1'b0;
    b.gap  = gap;
    toe_queue.push_back(b);
    b.kind = 2'd1;
    b.data = '0;
    b.data[71:64]   = 8'(buffer_offset >> 24);
    b.data[79:72]   = 8'(buffer_offset >> 16);
    b.data[87:80]   = 8'(buffer_offset >> 8);
    b.data[95:88]   = 8'(buffer_offset);
    b.keep = 32'h0000_FFFF;
    b.gap  = 0;
    toe_queue.push_back(b);
    beats = (length + 31) / 32;
    for (int m = 0; m < beats; m++) begin
      b.kind = 2'd2;
      b.data = '0;
      b.keep = '0;
      for (int lane = 0; lane < 32; lane++)
        if (32 * m + lane < length) begin
          b.data[lane*8 +: 8] = bytes[offset + 32 * m + lane];
          b.keep[lane] = 1'b1;
        end
      b.last    = m == beats - 1;
      b.beat_id = next_beat_id++;
      toe_queue.push_back(b);
    end
  endtask

  // One PDU of DSL bytes in one segment at buffer offset buffer_offset of the task in slot.
  task automatic send_pdu(int slot, int dsl, longint buffer_offset, int gap = 0);
    logic [7:0] bytes [];
    make_pdu(dsl, bytes);
    send_segment(slot, dsl, buffer_offset, new_handle(), bytes, 0, bytes.size(), gap);
  endtask

  // Two PDUs of every task at buffer offset 16 and 16 bytes into the next free page, cut into
  // segments of 32 bytes. Eight PDUs are open at a time, a waiting PDU takes the place of one that
  // ends, and each PDU's segments come in order.
  task automatic send_open_pdus(int dsl);
    logic [7:0]  bytes [2 * TASKS][];
    longint      offsets [2 * TASKS];
    logic [11:0] handles [2 * TASKS];
    int          sent [2 * TASKS];
    int          open [$];
    int          waiting;
    int          pick;
    int          pdu;
    int          length;
    bit          first;
    for (pdu = 0; pdu < 2 * TASKS; pdu++) begin
      offsets[pdu] = pdu < TASKS ? 16 : 16 + (dsl + 16 + 4095) / 4096 * 4096;
      make_pdu(dsl, bytes[pdu]);
      handles[pdu] = new_handle();
      sent[pdu] = 0;
    end

    for (waiting = 0; waiting < 8; waiting++)
      open.push_back(waiting);
    first = 1'b1;
    while (open.size() > 0) begin
      pick = int'($urandom % open.size());
      pdu = open[pick];
      length = bytes[pdu].size() - sent[pdu] < 32 ? bytes[pdu].size() - sent[pdu] : 32;
      send_segment(pdu % TASKS, dsl, offsets[pdu], handles[pdu], bytes[pdu], sent[pdu], length, first ? 40 : 0);
      first = 1'b0;
      sent[pdu] += length;
      if (sent[pdu] < bytes[pdu].size())
        continue;
      if (waiting < 2 * TASKS)
        open[pick] = waiting++;
      else
        open.delete(pick);
    end
  endtask

  // TOE DRIVER
  int gap_left = -1;

  always @(negedge core_clk) begin
    if (toe_tvalid && toe_queue.size() > 0 && toe_handshake) begin
      if (toe_queue[0].beat_id >= 0)
        accept_edge[toe_queue[0].beat_id] = edge_count;
      void'(toe_queue.pop_front());
      gap_left = -1;
    end
    toe_tvalid = 1'b0;
    if (core_rst_n && toe_queue.size() > 0) begin
      if (gap_left < 0)
        gap_left = toe_queue[0].gap;
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        toe_tvalid = 1'b1;
        toe_tdata  = toe_queue[0].data;
        toe_tkeep  = toe_queue[0].keep;
        toe_tlast  = toe_queue[0].last;
        if (toe_queue[0].kind == 2'd0) begin
          toe_tuser_conn   = toe_queue[0].conn;
          toe_tuser_pdu    = toe_queue[0].pdu;
          toe_tuser_offset = toe_queue[0].offset;
          toe_tuser_length = toe_queue[0].length;
        end
      end
    end
  end

  // Handshakes of the coming rising edge, judged at the falling edge before it
  logic toe_handshake = 1'b0;

  always @(posedge core_clk)
    toe_handshake <= toe_tvalid && toe_tready;

  // DMA SLAVE
  int         bursts_open = 0;
  int         last_w_seen = 0;
  logic [3:0] b_ids [$];
  int         b_due [$];
  int         aw_count = 0;
  int         w_count = 0;

  // A burst cut at a TOE pause adds an AW, which can come before the cut W beat shows it.
  always @(posedge core_clk) begin
    if (core_rst_n && dma_awvalid && dma_awready) begin
      b_ids.push_back(dma_awid);
      aw_count++;
      if (aw_count > expected_aw + 1)
        fail($sformatf("unexpected AW %h", dma_awaddr));
    end
    if (core_rst_n && dma_wvalid && dma_wready) begin
      if (expected_w.size() == 0) begin
        fail("unexpected W beat");
      end else begin
        wbeat_t e;
        int     latency;
        e = expected_w.pop_front();
        if (dma_wlast && dma_wstrb != 32'd0 && dma_wstrb != e.strobe && (dma_wstrb & ~e.strobe) == 32'd0) begin
          wbeat_t rest;
          rest = e;
          rest.strobe = e.strobe & ~dma_wstrb;
          rest.first_beat = e.first_beat + 1;
          expected_w.push_front(rest);
          e.strobe = dma_wstrb;
          e.last = 1'b1;
          expected_aw++;
        end
        if (dma_wstrb != e.strobe || dma_wlast != e.last)
          fail($sformatf("W %0d strobe %h last %0d, expected %h %0d", w_count, dma_wstrb, dma_wlast, e.strobe, e.last));
        for (int lane = 0; lane < 32; lane++)
          if (e.strobe[lane] && dma_wdata[lane*8 +: 8] != e.data[lane*8 +: 8]) begin
            fail($sformatf("W %0d lane %0d data", w_count, lane));
            break;
          end
        if (!accept_edge.exists(e.first_beat)) begin
          fail("W beat ahead of its data");
        end else begin
          latency = edge_count + 1 - accept_edge[e.first_beat];
          if (latency > 13 && case_worst <= 13)
            $display("  W %0d at edge %0d carries data beat %0d taken at edge %0d", w_count, edge_count + 1,
                     e.first_beat, accept_edge[e.first_beat]);
          case_beats++;
          if (latency > 13)
            case_late++;
          if (latency > case_worst)
            case_worst = latency;
        end
      end
      if (dma_wlast)
        last_w_seen++;
      w_count++;
    end
    if (dma_bvalid && dma_bready)
      dma_bvalid <= 1'b0;
    // A W burst can end ahead of its AW, so a response waits for an AW that no response has claimed.
    if (last_w_seen > 0 && b_ids.size() > b_due.size()) begin
      last_w_seen--;
      b_due.push_back(edge_count + 2 + int'($urandom % 9));
    end
    if ((!dma_bvalid || dma_bready) && b_due.size() > 0 && b_due[0] <= edge_count) begin
      void'(b_due.pop_front());
      dma_bvalid <= 1'b1;
      dma_bid    <= b_ids.pop_front();
      dma_bresp  <= 2'd0;
    end
  end

  // SGL FETCHER
  always @(posedge core_clk) begin
    if (core_rst_n && sgl_req_valid && sgl_req_ready) begin
      int slot;
      int k;
      slot = slot_of(int'(sgl_req_data[93:84]));
      k    = int'(sgl_req_data[83:64]);
      requests_seen++;
      request_address.push_back(sgl_req_data[63:0]);
      request_index.push_back(sgl_req_data[83:64]);
      request_task.push_back(sgl_req_data[93:84]);
      fill_due.push_back(edge_count + fill_delay);
      if (slot < 0 || k >= ELEMENTS)
        fill_value.push_back({63'd0, 1'b1, 64'h0000_00AA_0000_0000});
      else
        fill_value.push_back({63'd0, 1'b1, element_address[slot][k]});
    end
    if (sgl_fill_valid && sgl_fill_ready)
      sgl_fill_valid <= 1'b0;
    else if (!sgl_fill_valid && fill_due.size() > 0 && fill_due[0] <= edge_count) begin
      void'(fill_due.pop_front());
      sgl_fill_valid <= 1'b1;
      sgl_fill_data  <= fill_value.pop_front();
    end
  end

  // EVENTS
  always @(posedge core_clk)
    if (core_rst_n && evt_valid && evt_ready && evt_data[63:60] != 4'd1)
      fail($sformatf("event %h", evt_data));

  // SEQUENCE HELPERS
  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((toe_queue.size() != 0 || expected_w.size() != 0 || aw_count != expected_aw || b_due.size() != 0
            || dma_bvalid || fill_due.size() != 0) && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    repeat (40) @(posedge core_clk);
    if (guard >= 200000)
      fail($sformatf("not drained: TOE %0d W %0d AW %0d of %0d", toe_queue.size(), expected_w.size(), aw_count,
                     expected_aw));
  endtask

  int failed_cases = 0;
  int listed_cases = 0;

  task automatic start_case();
    wait_idle();
    case_worst = 0;
    case_beats = 0;
    case_late = 0;
  endtask

  // A listed case is a known miss (specification, Known limitations). It is printed and counted
  // apart, and it does not fail the test.
  task automatic end_case(string name, int seen_before, bit listed = 1'b0);
    wait_idle();
    if (requests_seen != seen_before)
      fail($sformatf("%s: %0d SGL requests in a hit case", name, requests_seen - seen_before));
    $display("%-52s worst %2d cycles over %5d W beats%s", name, case_worst, case_beats,
             case_worst <= 13 ? "" : $sformatf("  ABOVE 13 in %0d%s", case_late, listed ? ", LISTED MISS" : ""));
    if (case_worst > 13 && listed)
      listed_cases++;
    else if (case_worst > 13)
      failed_cases++;
  endtask

  // Buffer offset whose first byte sits `ahead` bytes ahead of the end of page k.
  function automatic longint offset_before_page(int slot, int k, int ahead);
    return longint'(k) * 4096 - task_first[slot] - ahead;
  endfunction

  task automatic set_lanes(int slot, int lane, int step);
    for (int k = 0; k < ELEMENTS; k++)
      element_address[slot][k] = (64'(slot + 1) << 36) + (64'(k) << 20) + 64'((lane + step * k) % 32)
                               + ((step != 0) ? 64'((k * 1357) % 4096) & ~64'd31 : 64'd0);
  endtask

  // Warms every element of every task with one short PDU per page, then flushes nothing.
  task automatic warm_all();
    for (int t = 0; t < TASKS; t++)
      for (int k = 1; k < ELEMENTS - 1; k++)
        send_pdu(t, 8, offset_before_page(t, k, -100));
    wait_idle();
  endtask

  // LIST_BASE ACROSS A REGISTER RESET
  // A miss is built while reg_rst_n is low for two reg_clk cycles, started at every core cycle of a
  // window after BHS beat 0. Each request must use the old LIST_BASE or 0, never a mix.
  task automatic list_base_reset_test();
    logic [63:0] old_base;
    int          mixed;
    int          base_zero;
    mixed = 0;
    base_zero = 0;
    old_base = 64'h8332_d729_28f7_3000;
    task_list[2] = 'h2E908;
    load_task(2);
    for (int start = 0; start < 24; start++) begin
      int first_request;
      set_list_base(old_base);
      first_request = request_address.size();
      wait_idle();
      send_pdu(2, 64, offset_before_page(2, 2 + (start % 14), -200), 0);
      while (!(toe_tvalid && toe_tready && toe_queue.size() > 0 && toe_queue[0].kind == 2'd0))
        @(negedge core_clk);
      repeat (start) @(negedge core_clk);
      reg_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      reg_rst_n = 1'b1;
      wait_idle();
      for (int r = first_request; r < request_address.size(); r++) begin
        logic [63:0] low;
        low = (64'(task_list[2]) << 12) + (64'(request_index[r]) << 4);
        if (request_address[r] == low)
          base_zero++;
        else if (request_address[r] != old_base + low) begin
          mixed++;
          fail($sformatf("request for element %0d at %h: neither LIST_BASE %h nor 0", request_index[r],
                         request_address[r], old_base));
        end
      end
      // The next round misses again on other elements, so the cache is flushed.
      csr_write(12'h040, {22'd0, 2'd1, 8'd0});
      wait_command();
    end
    $display("LIST_BASE across a register reset: %0d requests with LIST_BASE 0, %0d mixed", base_zero, mixed);
    if (base_zero == 0)
      fail("no request was built after the register reset");
    task_list[2] = 18;
  endtask

  // The RTL's assertions are disabled by the core reset, which is itself a random register until
  // the first clock edge has loaded it.
  initial begin
    $assertoff;
    repeat (2) @(posedge core_clk);
    $asserton;
  end

  // STIMULUS
  initial begin
    int seen;
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "all";
    for (int t = 0; t < TASKS; t++)
      set_lanes(t, 0, 0);

    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (600) @(negedge core_clk);
    set_list_base(list_base);
    for (int t = 0; t < TASKS; t++)
      load_task(t);

    if (test == "all" || test == "list_base")
      list_base_reset_test();

    if (test == "all" || test == "latency") begin
      // Task 0 aligned, task 1 at lane 19 on every page, task 2 and 3 at changing lanes.
      set_lanes(0, 0, 0);
      set_lanes(1, 19, 0);
      set_lanes(2, 19, 7);
      set_lanes(3, 5, 13);
      // Case A: both pieces start at host lane 19, the first at page offset 4079
      element_address[1][3] = (element_address[1][3] & ~64'd31) | 64'd4;
      warm_all();
      seen = requests_seen;

      // Plain hit
      start_case();
      send_pdu(0, 1448, offset_before_page(0, 3, 2000), 40);
      end_case("plain hit, 1448 bytes", seen);

      // Case A: 17 bytes end a page, both host pages at 19 mod 32
      start_case();
      send_pdu(1, 735, offset_before_page(1, 4, 17), 40);
      end_case("page cut after 17 bytes, host pages 19 mod 32", seen);

      for (int ahead = 1; ahead < 64; ahead += 3) begin
        start_case();
        send_pdu(2, 1448, offset_before_page(2, 5, ahead), 40);
        end_case($sformatf("page cut after %0d bytes, changing lanes", ahead), seen);
      end

      // Case B: segments over 3, 6 and 9 pages
      for (int t = 0; t < 4; t++) begin
        start_case();
        send_pdu(t, 7648, offset_before_page(t, 2, 1000), 40);
        end_case($sformatf("7,652 bytes over 3 pages, task %0d", t), seen);
        start_case();
        send_pdu(t, 17828, offset_before_page(t, 2, 700), 40);
        end_case($sformatf("17,832 bytes over 6 pages, task %0d", t), seen);
        start_case();
        send_pdu(t, 35072, offset_before_page(t, 2, 3000), 40);
        end_case($sformatf("35,076 bytes over 9 pages, task %0d", t), seen);
      end

      // Back to back: cut segments behind segments that end with an added W beat
      for (int round = 0; round < 6; round++) begin
        start_case();
        for (int i = 0; i < 12; i++) begin
          int slot;
          slot = 1 + ((round + i) % 3);
          send_pdu(slot, 100 + int'($urandom % 1400), offset_before_page(slot, 3 + (i % 20), 1 + int'($urandom % 90)),
                   i == 0 ? 40 : 0);
        end
        end_case($sformatf("back-to-back cut segments, round %0d", round), seen);
      end

      // Back to back long and short segments at changing lanes
      start_case();
      for (int i = 0; i < 10; i++) begin
        int slot;
        int dsl;
        slot = 2 + (i % 2);
        dsl = (i % 3 == 0) ? 4 * (1200 + int'($urandom % 5000)) : 4 * (10 + int'($urandom % 400));
        send_pdu(slot, dsl, offset_before_page(slot, 2 + (i % 4), 1 + int'($urandom % 3000)), i == 0 ? 40 : 0);
      end
      end_case("back-to-back long and short segments", seen);

      // Aligned 1448-byte segments stream at one beat per cycle
      start_case();
      begin
        int first_edge;
        int last_edge;
        int beats_before;
        beats_before = next_beat_id;
        for (int i = 0; i < 60; i++)
          send_pdu(0, 1444, 4 * 4096 - task_first[0] + 1444 * longint'(i), i == 0 ? 40 : 0);
        while (!accept_edge.exists(beats_before))
          @(posedge core_clk);
        first_edge = accept_edge[beats_before];
        while (toe_queue.size() != 0)
          @(posedge core_clk);
        last_edge = accept_edge[next_beat_id - 1];
        $display("aligned stream: %0d TOE beats in %0d cycles", 60 * 48 - 2, last_edge - first_edge + 1);
        if (last_edge - first_edge + 1 != 60 * 48 - 2)
          fail("aligned 1448-byte segments were held");
      end
      end_case("aligned 1448-byte stream", seen);

      // W beats that finish no data beat: a segment over three pages at host lanes 11, 6 and 28, and
      // two 1,448-byte segments each cut 2 bytes before a page end at host lane 31
      csr_write(12'h040, {22'd0, 2'd1, 8'd0});
      wait_command();
      element_address[0][27] = (64'd1 << 36) + (64'd27 << 20) + 64'd3;
      element_address[0][28] = (64'd1 << 36) + (64'd28 << 20) + 64'd6;
      element_address[0][29] = (64'd1 << 36) + (64'd29 << 20) + 64'd28;
      for (int t = 1; t < TASKS; t += 2) begin
        element_address[t][27] = (64'(t + 1) << 36) + (64'd27 << 20) + 64'd1;
        element_address[t][28] = (64'(t + 1) << 36) + (64'd28 << 20) + 64'd31;
      end
      for (int k = 27; k < 30; k++)
        send_pdu(0, 8, offset_before_page(0, k, -100));
      send_pdu(0, 8, offset_before_page(0, 4, -100));
      for (int t = 1; t < TASKS; t += 2)
        for (int k = 27; k < 29; k++)
          send_pdu(t, 8, offset_before_page(t, k, -100));
      wait_idle();
      seen = requests_seen;
      start_case();
      send_pdu(0, 7814, offset_before_page(0, 28, 24), 40);
      end_case("7,814 bytes over host lanes 11, 6 and 28", seen);
      start_case();
      send_pdu(1, 1444, offset_before_page(1, 28, 2), 40);
      send_pdu(3, 1444, offset_before_page(3, 28, 2), 0);
      end_case("two 1,448-byte segments cut at host lane 31", seen);

      // The same cut right behind a 60-byte segment cut 8 bytes before a page end, whose pieces (8
      // bytes at host lane 25, 52 at lane 31) need five W beats for its two data beats. One W beat
      // of it is still queued when the cut's first beat is due. Data beat 0 of the cut has bytes in
      // four W beats, which leave at edges 9 to 12 with nothing queued ahead, and one cycle later
      // here.
      start_case();
      send_pdu(3, 60, offset_before_page(3, 28, 8), 40);
      send_pdu(1, 1444, offset_before_page(1, 28, 2), 0);
      end_case("the same cut behind a segment one W beat over", seen);

      // A TOE pause of 10 cycles before data beat 10 of a piece whose host lane (16) lies above its
      // data lane (0). The W beat with the last bytes of data beat 9 leaves without data beat 10, as
      // the end of a burst, and its other lanes start the next burst.
      start_case();
      begin
        int first;
        first = toe_queue.size();
        send_pdu(0, 1024, offset_before_page(0, 5, 4096 - 16), 40);
        toe_queue[first + 12].gap = 10;
      end
      end_case("TOE pause inside a piece above its data lane", seen);

      // One-data-beat segments of eight open PDUs. Every task is reloaded onto 4 KiB aligned host
      // pages from buffer offset 0, so each data beat lands on host lanes 16 to 31 and 0 to 15. The
      // 8,000-byte PDUs cross a page, and the segment across it is cut into two pieces of 16 bytes.
      for (int t = 0; t < TASKS; t++) begin
        task_first[t] = 0;
        set_lanes(t, 0, 0);
        load_task(t);
        for (int k = 0; k < 4; k++)
          send_pdu(t, 8, offset_before_page(t, k, -100));
      end
      wait_idle();
      seen = requests_seen;
      start_case();
      send_open_pdus(8000);
      end_case("32-byte segments of eight open PDUs across a page", seen);
      start_case();
      send_open_pdus(4000);
      end_case("32-byte segments of eight open PDUs within a page", seen);
    end

    $display("latency cases above 13 cycles: %0d, and %0d listed", failed_cases, listed_cases);
    if (failed_cases != 0)
      fail($sformatf("%0d latency cases above 13 cycles", failed_cases));
    if (errors != 0)
      $fatal(1, "latency test FAILED with %0d errors", errors);
    $display("latency test PASSED");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "latency test timed out");
  end

endmodule
