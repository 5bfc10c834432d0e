`timescale 1ns/1ps

module task_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic chip_reg_clk = 1'b1;   // the chip's own register clock, which reg_clk must follow
  logic reg_clk;
  logic core_reset;
  logic reg_reset;
  logic phase_checked = 1'b0;
  int   errors = 0;

  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    chip_reg_clk <= ~chip_reg_clk;
  end

  clock_unit u_clock (
    .core_clk      (core_clk),
    .reg_clk_phase (~chip_reg_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .reg_clk       (reg_clk),
    .core_reset    (core_reset),
    .reg_reset     (reg_reset)
  );

  always @(posedge core_clk) begin
    #0.1;
    if (phase_checked & (reg_clk !== chip_reg_clk)) begin
      $display("ERROR: reg_clk %b does not follow the chip register clock %b", reg_clk, chip_reg_clk);
      errors++;
    end
  end

  // DEVICES UNDER TEST
  logic         lookup_valid = 1'b0;
  logic [31:0]  lookup_itt = 32'd0;
  logic [7:0]   lookup_conn = 8'd0;
  logic         bcount_valid = 1'b0;
  logic [9:0]   bcount_task = 10'd0;
  logic [12:0]  bcount_bytes = 13'd0;
  logic         digest_valid = 1'b0;
  logic         digest_good = 1'b0;
  logic [31:0]  digest_itt = 32'd0;
  logic [7:0]   digest_conn = 8'd0;
  logic [23:0]  digest_dsl = 24'd0;
  logic         event_ready = 1'b1;
  logic         flush_done = 1'b0;
  logic         ready;
  logic         entry_valid;
  logic         entry_hit;
  logic [9:0]   entry_task;
  logic [19:0]  entry_list_index;
  logic [2:0]   entry_page_code;
  logic [15:0]  entry_first_offset;
  logic [31:0]  entry_expected;
  logic         bcount_ready;
  logic         hold;
  logic         event_valid;
  logic [63:0]  event_data;
  logic         flush_req;
  logic [9:0]   flush_task;
  logic         task_cmd_req;
  logic [1:0]   task_cmd_op;
  logic [9:0]   task_cmd_index;
  logic [127:0] task_cmd_data;
  logic         task_cmd_ack;
  logic [127:0] task_read_data;
  logic         sgl_cmd_req;
  logic [1:0]   sgl_cmd_op;
  logic [7:0]   sgl_cmd_set;
  logic         sgl_cmd_ack = 1'b0;
  logic [63:12] list_base;
  logic [383:0] counter_values;

  logic [11:0]  csr_awaddr = 12'd0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = 32'd0;
  logic [3:0]   csr_wstrb = 4'd0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [11:0]  csr_araddr = 12'd0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;

  for (genvar index = 0; index < 12; index++) begin : g_counter
    assign counter_values[32*index +: 32] = 32'hC0DE_0000 + 32'(index);
  end

  task_unit u_task (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (1'b0),
    .lookup_valid       (lookup_valid),
    .lookup_itt         (lookup_itt),
    .lookup_conn        (lookup_conn),
    .bcount_valid       (bcount_valid),
    .bcount_task        (bcount_task),
    .bcount_bytes       (bcount_bytes),
    .digest_valid       (digest_valid),
    .digest_good        (digest_good),
    .digest_itt         (digest_itt),
    .digest_conn        (digest_conn),
    .digest_dsl         (digest_dsl),
    .event_ready        (event_ready),
    .cmd_req            (task_cmd_req),
    .cmd_op             (task_cmd_op),
    .cmd_index          (task_cmd_index),
    .cmd_data           (task_cmd_data),
    .flush_done         (flush_done),
    .ready              (ready),
    .entry_valid        (entry_valid),
    .entry_hit          (entry_hit),
    .entry_task         (entry_task),
    .entry_list_index   (entry_list_index),
    .entry_page_code    (entry_page_code),
    .entry_first_offset (entry_first_offset),
    .entry_expected     (entry_expected),
    .bcount_ready       (bcount_ready),
    .hold               (hold),
    .event_valid        (event_valid),
    .event_data         (event_data),
    .cmd_ack            (task_cmd_ack),
    .cmd_read_data      (task_read_data),
    .flush_req          (flush_req),
    .flush_task         (flush_task)
  );

  csr_unit u_csr (
    .clk            (reg_clk),
    .reset          (reg_reset),
    .csr_awaddr     (csr_awaddr),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_araddr     (csr_araddr),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .core_ready     (ready),
    .task_cmd_ack   (task_cmd_ack),
    .task_read_data (task_read_data),
    .sgl_cmd_ack    (sgl_cmd_ack),
    .sgl_tag_row    (64'h0123_4567_89AB_CDEF),
    .counter_values (counter_values),
    .list_base      (list_base),
    .task_cmd_req   (task_cmd_req),
    .task_cmd_op    (task_cmd_op),
    .task_cmd_index (task_cmd_index),
    .task_cmd_data  (task_cmd_data),
    .sgl_cmd_req    (sgl_cmd_req),
    .sgl_cmd_op     (sgl_cmd_op),
    .sgl_cmd_set    (sgl_cmd_set)
  );

  always @(posedge core_clk) begin
    sgl_cmd_ack <= sgl_cmd_req;
  end

  // FLUSH RESPONDER
  // The place unit's side of the flush handshake, with a delay that the test can set.
  int         flush_delay = 20;
  int         flush_count = 0;
  logic [9:0] flushed_task = 10'd0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (flush_req & ~flush_done) begin
        flushed_task = flush_task;
        repeat (flush_delay) @(posedge core_clk);
        @(negedge core_clk);
        flush_done = 1'b1;
        flush_count++;
        do begin
          @(negedge core_clk);
        end while (flush_req);
        flush_done = 1'b0;
      end
    end
  end

  // LOOKUP CHECKER
  // Every lookup must return its entry exactly four cycles later.
  logic [127:0] expected_table [1024];
  logic [4:0]   lookup_history = 5'd0;
  logic [31:0]  lookup_itt_history [5];
  logic [7:0]   lookup_conn_history [5];
  int           lookups_checked = 0;
  logic         last_hit = 1'b0;

  function automatic logic [127:0] make_entry(input logic [31:0] expected, input logic [19:0] list_index,
                                              input logic [2:0] page_code, input logic [15:0] first_offset,
                                              input logic [7:0] conn, input logic [7:0] check,
                                              input logic valid);
    return {6'd0, valid, check, conn, first_offset, page_code, list_index, expected, 34'd0};
  endfunction

  always @(posedge core_clk) begin
    lookup_history <= {lookup_history[3:0], lookup_valid};
    lookup_itt_history[0] <= lookup_itt;
    lookup_conn_history[0] <= lookup_conn;
    for (int stage = 1; stage < 5; stage++) begin
      lookup_itt_history[stage] <= lookup_itt_history[stage - 1];
      lookup_conn_history[stage] <= lookup_conn_history[stage - 1];
    end
  end

  always @(posedge core_clk) begin
    #0.2;
    if (ready) begin
      if (entry_valid !== lookup_history[3]) begin
        $display("ERROR: entry_valid %b where a lookup four cycles ago was %b", entry_valid, lookup_history[3]);
        errors++;
      end else if (entry_valid) begin
        logic [31:0]  itt;
        logic [127:0] entry;
        logic         hit;
        itt   = lookup_itt_history[3];
        entry = expected_table[itt[9:0]];
        hit   = entry[121] & (entry[112:105] == lookup_conn_history[3]) & (entry[120:113] == itt[17:10])
              & (entry[88:86] <= 3'd4);
        lookups_checked++;
        last_hit = entry_hit;
        if ((entry_hit !== hit) | (entry_task !== itt[9:0])) begin
          $display("ERROR: lookup of task %0d: hit %b, expected %b", itt[9:0], entry_hit, hit);
          errors++;
        end else if (hit & ((entry_expected !== entry[65:34]) | (entry_list_index !== entry[85:66])
                            | (entry_page_code !== entry[88:86]) | (entry_first_offset !== entry[104:89]))) begin
          $display("ERROR: lookup of task %0d returned wrong fields", itt[9:0]);
          errors++;
        end
      end
    end
  end

  // Inputs change on the falling edge, clear of both clocks' rising edges.
  task automatic lookup(input logic [9:0] task_index, input logic [7:0] check, input logic [7:0] conn);
    @(negedge core_clk);
    lookup_valid = 1'b1;
    lookup_itt   = {14'h2A5A, check, task_index};
    lookup_conn  = conn;
    @(negedge core_clk);
    lookup_valid = 1'b0;
    @(negedge core_clk);
  endtask

  // A background access that loses its bank to a lookup, counted to show that the race was run.
  int bank_collisions = 0;

  always @(posedge core_clk) begin
    for (int job = 0; job < 3; job++) begin
      if (((u_task.job_state[job] == 3'd1) | (u_task.job_state[job] == 3'd4)) & u_task.job_blocked[job]) begin
        bank_collisions++;
      end
    end
  end

  // A modify step that took an older job's result, counted to show that forwarding was run.
  int forwards = 0;

  always @(posedge core_clk) begin
    if (u_task.fetch_stage[2] & u_task.forward_use) begin
      forwards++;
    end
  end

  // EVENT CHECKER
  logic [63:0] event_log [$];

  always @(posedge core_clk) begin
    if (event_valid & event_ready) begin
      event_log.push_back(event_data);
    end
  end

  // UPDATE DRIVERS
  task automatic credit(input logic [9:0] task_index, input logic [12:0] bytes);
    @(negedge core_clk);
    bcount_valid = 1'b1;
    bcount_task  = task_index;
    bcount_bytes = bytes;
    while (!bcount_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    bcount_valid = 1'b0;
  endtask

  task automatic verdict(input logic [9:0] task_index, input logic [7:0] check, input logic [7:0] conn,
                         input logic good, input logic [23:0] dsl);
    @(negedge core_clk);
    digest_valid = 1'b1;
    digest_good  = good;
    digest_itt   = {14'h1234, check, task_index};
    digest_conn  = conn;
    digest_dsl   = dsl;
    @(negedge core_clk);
    digest_valid = 1'b0;
  endtask

  // Credits of consecutive cycles, each taken as soon as the queue has room.
  task automatic credit_stream(input logic [9:0] task_list [$], input logic [12:0] byte_list [$]);
    foreach (task_list[index]) begin
      @(negedge core_clk);
      bcount_valid = 1'b1;
      bcount_task  = task_list[index];
      bcount_bytes = byte_list[index];
      while (!bcount_ready) begin
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    bcount_valid = 1'b0;
  endtask

  // A credit and a verdict in one cycle, with the queue known to have room.
  task automatic credit_with_verdict(input logic [9:0] task_index, input logic [12:0] bytes, input logic [7:0] check,
                                     input logic [7:0] conn, input logic good, input logic [23:0] dsl);
    @(negedge core_clk);
    if (!bcount_ready) begin
      $display("ERROR: no room for a credit with its verdict");
      errors++;
    end
    bcount_valid = 1'b1;
    bcount_task  = task_index;
    bcount_bytes = bytes;
    digest_valid = 1'b1;
    digest_good  = good;
    digest_itt   = {14'h1234, check, task_index};
    digest_conn  = conn;
    digest_dsl   = dsl;
    @(negedge core_clk);
    bcount_valid = 1'b0;
    digest_valid = 1'b0;
  endtask

  // Waits until every queued update has been written back.
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(negedge core_clk);
      if ((u_task.queue_count == 5'd0) & (&u_task.job_idle)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // CSR MASTER
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] resp);
    @(negedge reg_clk);
    csr_awaddr  = address;
    csr_awvalid = 1'b1;
    csr_wdata   = data;
    csr_wstrb   = 4'hF;
    csr_wvalid  = 1'b1;
    while (!csr_awready) begin
      @(negedge reg_clk);
    end
    @(negedge reg_clk);
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b1;
    while (!csr_bvalid) begin
      @(negedge reg_clk);
    end
    if (csr_bresp !== resp) begin
      $display("ERROR: write of 0x%03h answered %0d, expected %0d", address, csr_bresp, resp);
      errors++;
    end
    @(negedge reg_clk);
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] resp);
    @(negedge reg_clk);
    csr_araddr  = address;
    csr_arvalid = 1'b1;
    while (!csr_arready) begin
      @(negedge reg_clk);
    end
    @(negedge reg_clk);
    csr_arvalid = 1'b0;
    csr_rready  = 1'b1;
    while (!csr_rvalid) begin
      @(negedge reg_clk);
    end
    data = csr_rdata;
    if (csr_rresp !== resp) begin
      $display("ERROR: read of 0x%03h answered %0d, expected %0d", address, csr_rresp, resp);
      errors++;
    end
    @(negedge reg_clk);
    csr_rready = 1'b0;
  endtask

  task automatic wait_task_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      csr_read(12'h008, status, 2'd0);
      if (!status[1]) begin
        return;
      end
    end
    $display("ERROR: task command still busy");
    errors++;
  endtask

  task automatic load_task(input logic [9:0] task_index, input logic [127:0] entry);
    for (int word = 0; word < 4; word++) begin
      csr_write(12'h020 + 12'(4 * word), entry[32*word +: 32], 2'd0);
    end
    csr_write(12'h030, {14'd0, 2'd1, 6'd0, task_index}, 2'd0);
    wait_task_idle();
    if (flushed_task !== task_index) begin
      $display("ERROR: load of task %0d flushed task %0d", task_index, flushed_task);
      errors++;
    end
    expected_table[task_index] = entry;
  endtask

  task automatic read_task(input logic [9:0] task_index, output logic [127:0] entry);
    logic [31:0] word_value;
    csr_write(12'h030, {14'd0, 2'd2, 6'd0, task_index}, 2'd0);
    wait_task_idle();
    for (int word = 0; word < 4; word++) begin
      csr_read(12'h020 + 12'(4 * word), word_value, 2'd0);
      entry[32*word +: 32] = word_value;
    end
  endtask

  task automatic check_count(input logic [9:0] task_index, input logic [33:0] count, input logic valid);
    logic [127:0] entry;
    read_task(task_index, entry);
    if ((entry[33:0] !== count) | (entry[121] !== valid)) begin
      $display("ERROR: task %0d: count %0d valid %b, expected %0d valid %b", task_index, entry[33:0], entry[121],
             count, valid);
      errors++;
    end
  endtask

  // TEST SEQUENCE
  logic [127:0] entry_a;
  logic [127:0] entry_b;
  logic [127:0] entry_c;
  logic [127:0] entry_old;
  logic [127:0] read_back;
  logic [31:0]  value;
  int           flushes_before;
  int           events_before;
  logic [33:0]  model_count [10];
  logic [9:0]   stream_tasks [$];
  logic [12:0]  stream_bytes [$];

  initial begin
    for (int index = 0; index < 1024; index++) begin
      expected_table[index] = 128'd0;
    end

    // Both resets for three register clock cycles, then the walk.
    repeat (6) @(negedge core_clk);
    phase_checked = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait (ready);
    repeat (4) @(posedge core_clk);

    csr_read(12'h000, value, 2'd0);
    if (value !== 32'h4B44_4450) begin
      $display("ERROR: ID reads 0x%08h", value);
      errors++;
    end
    csr_read(12'h004, value, 2'd3);
    csr_read(12'h08C, value, 2'd0);
    if (value !== 32'hC0DE_0003) begin
      $display("ERROR: COUNTER 3 reads 0x%08h", value);
      errors++;
    end
    csr_write(12'h0B0, 32'd0, 2'd3);

    // LOAD WITH FLUSH
    entry_a = make_entry(32'd100, 20'h00ABC, 3'd2, 16'h0123, 8'h11, 8'h5A, 1'b1);
    entry_b = make_entry(32'd5000, 20'h12345, 3'd0, 16'h0FFF, 8'h22, 8'hA5, 1'b1);
    entry_c = make_entry(32'd64, 20'h00001, 3'd4, 16'h0000, 8'h33, 8'h3C, 1'b1);

    // The old entry hits until the load clears its valid bit, which happens before the flush is
    // asked for. A lookup in that window misses, and a command written then is refused.
    entry_old = make_entry(32'd300, 20'h00777, 3'd1, 16'h0040, 8'h11, 8'h5A, 1'b1);
    load_task(10'h2C3, entry_old);
    lookup(10'h2C3, 8'h5A, 8'h11);
    repeat (6) @(posedge core_clk);
    if (!last_hit) begin
      $display("ERROR: the old entry of task 0x2C3 does not hit before the load");
      errors++;
    end
    flush_delay = 60;
    fork
      load_task(10'h2C3, entry_a);
      begin
        wait (flush_req);
        expected_table[10'h2C3][121] = 1'b0;
        repeat (8) @(posedge core_clk);
        last_hit = 1'b1;
        lookup(10'h2C3, 8'h5A, 8'h11);
        repeat (6) @(posedge core_clk);
        if (last_hit) begin
          $display("ERROR: a lookup during the load hits the entry");
          errors++;
        end
        csr_write(12'h030, {14'd0, 2'd2, 6'd0, 10'h2C3}, 2'd2);
      end
    join
    flush_delay = 5;
    load_task(10'h105, entry_b);
    load_task(10'h1A0, entry_c);
    read_task(10'h2C3, read_back);
    if (read_back !== {entry_a[127:34], 1'b0, entry_a[65:34], 1'b0}) begin
      $display("ERROR: task 0x2C3 reads back 0x%032h", read_back);
      errors++;
    end

    lookup(10'h2C3, 8'h5A, 8'h11);
    lookup(10'h2C3, 8'h5B, 8'h11);
    lookup(10'h2C3, 8'h5A, 8'h12);
    lookup(10'h105, 8'hA5, 8'h22);
    lookup(10'h106, 8'hA5, 8'h22);

    // LOOKUPS AGAINST UPDATES ON ONE BANK
    // Tasks 0x105 and 0x1A0 share bank 1. Lookups of 0x105 every third cycle race the
    // read-modify-write of 30 credits to 0x1A0.
    fork
      begin
        for (int round = 0; round < 40; round++) begin
          lookup(10'h105, 8'hA5, 8'h22);
        end
      end
      begin
        for (int round = 0; round < 30; round++) begin
          credit(10'h1A0, 13'd1);
        end
      end
    join
    settle();
    check_count(10'h1A0, 34'd98, 1'b1);

    // COUNT RULES AND COMPLETION
    // Task 0x2C3 starts at 200: two bursts, a good digest, a bad digest that is added back, the
    // resent PDU's burst and its good digest, and a verdict for another connection that is ignored.
    credit(10'h2C3, 13'd60);
    credit(10'h2C3, 13'd40);
    verdict(10'h2C3, 8'h5A, 8'h11, 1'b1, 24'd60);
    verdict(10'h2C3, 8'h5A, 8'h11, 1'b0, 24'd40);
    verdict(10'h2C3, 8'h5A, 8'h77, 1'b1, 24'd40);
    settle();
    check_count(10'h2C3, 34'd80, 1'b1);
    if (event_log.size() != 0) begin
      $display("ERROR: event before the count reached zero");
      errors++;
    end

    // The completing update meets a stalled event stream.
    event_ready = 1'b0;
    credit(10'h2C3, 13'd40);
    verdict(10'h2C3, 8'h5A, 8'h11, 1'b1, 24'd40);
    repeat (30) @(posedge core_clk);
    if (!event_valid) begin
      $display("ERROR: no task complete event");
      errors++;
    end
    event_ready = 1'b1;
    settle();
    if (event_log.size() != 1) begin
      $display("ERROR: %0d events, expected 1", event_log.size());
      errors++;
    end else if (event_log[0] !== {4'd1, 8'h11, 12'd0, 10'h2C3, 8'h5A, 22'd0}) begin
      $display("ERROR: task complete event 0x%016h", event_log[0]);
      errors++;
    end
    expected_table[10'h2C3][121] = 1'b0;
    check_count(10'h2C3, 34'd0, 1'b0);
    lookup(10'h2C3, 8'h5A, 8'h11);

    // Updates of an invalid entry change nothing.
    credit(10'h2C3, 13'd7);
    settle();
    check_count(10'h2C3, 34'd0, 1'b0);

    // CREDITS DURING A FLUSH
    // The place unit may wait for B responses before it finishes a flush, so credits must still
    // be applied while a load waits.
    flush_delay = 80;
    flushes_before = flush_count;
    fork
      load_task(10'h2C3, entry_a);
      begin
        wait (flush_req);
        credit(10'h1A0, 13'd8);
        repeat (30) @(posedge core_clk);
        if (flush_count != flushes_before) begin
          $display("ERROR: flush finished too early for this check");
          errors++;
        end
        if (u_task.queue_count != 5'd0) begin
          $display("ERROR: credit not applied while a load waits for its flush");
          errors++;
        end
      end
    join
    flush_delay = 5;
    check_count(10'h1A0, 34'd90, 1'b1);
    check_count(10'h2C3, 34'd200, 1'b1);

    // INVALIDATE
    csr_write(12'h030, {14'd0, 2'd3, 6'd0, 10'h105}, 2'd0);
    wait_task_idle();
    expected_table[10'h105][121] = 1'b0;
    lookup(10'h105, 8'hA5, 8'h22);
    check_count(10'h105, 34'd10000, 1'b0);

    // REGISTER RESET DURING A LOAD
    // The core finishes the load it has taken, with the data it took, and STATUS shows the command
    // busy until then.
    flush_delay = 120;
    flushes_before = flush_count;
    for (int word = 0; word < 4; word++) begin
      csr_write(12'h020 + 12'(4 * word), entry_c[32*word +: 32], 2'd0);
    end
    csr_write(12'h030, {14'd0, 2'd1, 6'd0, 10'h3A1}, 2'd0);
    wait (flush_req);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_read(12'h008, value, 2'd0);
    if (value[1] !== 1'b1) begin
      $display("ERROR: task command not busy after a register reset during a load");
      errors++;
    end
    csr_write(12'h030, {14'd0, 2'd2, 6'd0, 10'h3A1}, 2'd2);
    wait_task_idle();
    flush_delay = 5;
    if (flush_count != flushes_before + 1) begin
      $display("ERROR: the interrupted load was not finished");
      errors++;
    end
    expected_table[10'h3A1] = entry_c;
    lookup(10'h3A1, 8'h3C, 8'h33);
    check_count(10'h3A1, 34'd128, 1'b1);

    // BACK-TO-BACK UPDATES
    // Tasks 0x010 to 0x019 share bank 0 with the lookups of task 0x010, and their updates follow
    // each other in consecutive cycles, so that reads of one entry overlap writes of the one
    // before.
    flush_delay = 5;
    for (int index = 0; index < 10; index++) begin
      load_task(10'h010 + 10'(index), make_entry(32'd1000, 20'h00100 + 20'(index), 3'd0, 16'd0, 8'h60 + 8'(index),
                                                 8'hC0 + 8'(index), 1'b1));
      model_count[index] = 34'd2000;
    end

    // Four tasks interleaved, one credit per cycle, against lookups every third cycle.
    stream_tasks.delete();
    stream_bytes.delete();
    for (int index = 0; index < 48; index++) begin
      stream_tasks.push_back(10'h010 + 10'(index % 4));
      stream_bytes.push_back(13'(1 + index % 7));
      model_count[index % 4] -= 34'(1 + index % 7);
    end
    fork
      credit_stream(stream_tasks, stream_bytes);
      for (int round = 0; round < 16; round++) begin
        lookup(10'h010, 8'hC0, 8'h60);
      end
    join
    settle();
    for (int index = 0; index < 4; index++) begin
      check_count(10'h010 + 10'(index), model_count[index], 1'b1);
    end

    // One task, one credit per cycle.
    stream_tasks.delete();
    stream_bytes.delete();
    for (int index = 0; index < 24; index++) begin
      stream_tasks.push_back(10'h014);
      stream_bytes.push_back(13'(3 + index));
      model_count[4] -= 34'(3 + index);
    end
    credit_stream(stream_tasks, stream_bytes);
    settle();
    check_count(10'h014, model_count[4], 1'b1);

    // A credit and a verdict of one cycle go credit first. Task 0x015 stands at 50 after a credit
    // of 1,950, so the credit of 50 completes it and the bad verdict behind it finds the entry
    // invalid. The other order would leave 90.
    events_before = event_log.size();
    credit(10'h015, 13'd1950);
    credit_with_verdict(10'h015, 13'd50, 8'hC5, 8'h65, 1'b0, 24'd40);
    settle();
    expected_table[10'h015][121] = 1'b0;
    check_count(10'h015, 34'd0, 1'b0);
    if (event_log.size() != events_before + 1) begin
      $display("ERROR: %0d events after the credit with its verdict, expected 1", event_log.size() - events_before);
      errors++;
    end

    // Only the update that lands on zero completes the task. Credits of 1,994, 6 and 5 follow each
    // other, so the last finds the entry invalid while the one before is still being written.
    events_before = event_log.size();
    stream_tasks = '{10'h016, 10'h016, 10'h016};
    stream_bytes = '{13'd1994, 13'd6, 13'd5};
    credit_stream(stream_tasks, stream_bytes);
    settle();
    expected_table[10'h016][121] = 1'b0;
    check_count(10'h016, 34'd0, 1'b0);
    if ((event_log.size() != events_before + 1)
        || (event_log[event_log.size() - 1] !== {4'd1, 8'h66, 12'd0, 10'h016, 8'hC6, 22'd0})) begin
      $display("ERROR: task 0x016 did not complete exactly once");
      errors++;
    end

    // The count is taken modulo 2^34. A good verdict of 2,010 takes it below zero, a credit of 3
    // further, and a bad verdict of 13 lands on zero.
    events_before = event_log.size();
    fork
      verdict(10'h017, 8'hC7, 8'h67, 1'b1, 24'd2010);
      begin
        @(negedge core_clk);
        credit(10'h017, 13'd3);
      end
    join
    verdict(10'h017, 8'hC7, 8'h67, 1'b0, 24'd13);
    settle();
    expected_table[10'h017][121] = 1'b0;
    check_count(10'h017, 34'd0, 1'b0);
    if (event_log.size() != events_before + 1) begin
      $display("ERROR: task 0x017 did not complete on its way back from below zero");
      errors++;
    end

    // A verdict that misses between two credits of its task, in consecutive cycles, passes the
    // count on unchanged.
    @(negedge core_clk);
    bcount_valid = 1'b1;
    bcount_task  = 10'h018;
    bcount_bytes = 13'd5;
    @(negedge core_clk);
    bcount_valid = 1'b0;
    digest_valid = 1'b1;
    digest_good  = 1'b1;
    digest_itt   = {14'h1234, 8'hC8, 10'h018};
    digest_conn  = 8'h99;
    digest_dsl   = 24'd40;
    @(negedge core_clk);
    digest_valid = 1'b0;
    bcount_valid = 1'b1;
    bcount_bytes = 13'd7;
    @(negedge core_clk);
    bcount_valid = 1'b0;
    settle();
    check_count(10'h018, 34'd1988, 1'b1);

    // A missing verdict and a credit of its task in the next cycle, in both orders. The second update
    // goes to job 1 while job 0 still holds the first, and each job must finish on its own hit flag.
    @(negedge core_clk);
    digest_valid = 1'b1;
    digest_good  = 1'b1;
    digest_itt   = {14'h1234, 8'hC8, 10'h018};
    digest_conn  = 8'h99;
    digest_dsl   = 24'd40;
    @(negedge core_clk);
    digest_valid = 1'b0;
    bcount_valid = 1'b1;
    bcount_task  = 10'h018;
    bcount_bytes = 13'd9;
    @(negedge core_clk);
    bcount_valid = 1'b0;
    settle();
    check_count(10'h018, 34'd1979, 1'b1);

    @(negedge core_clk);
    bcount_valid = 1'b1;
    bcount_task  = 10'h018;
    bcount_bytes = 13'd4;
    @(negedge core_clk);
    bcount_valid = 1'b0;
    digest_valid = 1'b1;
    digest_good  = 1'b1;
    digest_itt   = {14'h1234, 8'hC8, 10'h018};
    digest_conn  = 8'h99;
    digest_dsl   = 24'd40;
    @(negedge core_clk);
    digest_valid = 1'b0;
    settle();
    check_count(10'h018, 34'd1975, 1'b1);

    // A load during traffic. Credits of task 0x019 queued before the flush answer must find the
    // entry invalid, while the credits of its neighbours go on.
    flush_delay = 60;
    stream_tasks.delete();
    stream_bytes.delete();
    for (int index = 0; index < 30; index++) begin
      stream_tasks.push_back(index % 3 == 0 ? 10'h019 : 10'h010 + 10'(index % 3));
      stream_bytes.push_back(13'd11);
      if (index % 3 != 0) begin
        model_count[index % 3] -= 34'd11;
      end
    end
    fork
      load_task(10'h019, make_entry(32'd777, 20'h00999, 3'd0, 16'd0, 8'h69, 8'hD9, 1'b1));
      begin
        wait (flush_req);
        credit_stream(stream_tasks, stream_bytes);
      end
    join
    flush_delay = 5;
    settle();
    check_count(10'h019, 34'd1554, 1'b1);
    for (int index = 1; index < 3; index++) begin
      check_count(10'h010 + 10'(index), model_count[index], 1'b1);
    end

    // CREDIT MERGE
    // A pending complete event stops every update, so the queue shows what was merged. A credit
    // joins the queued credit of its task, but never one that a verdict of the task stands behind:
    // merged, the two credits of task 0x0A2 would land on zero ahead of its bad verdict.
    load_task(10'h0A1, make_entry(32'd20, 20'h00501, 3'd0, 16'd0, 8'h71, 8'h3B, 1'b1));
    load_task(10'h0A2, make_entry(32'd40, 20'h00502, 3'd0, 16'd0, 8'h72, 8'h3C, 1'b1));
    load_task(10'h0A3, make_entry(32'd1000, 20'h00503, 3'd0, 16'd0, 8'h73, 8'h3D, 1'b1));
    event_log.delete();
    event_ready = 1'b0;
    credit(10'h0A1, 13'd20);
    verdict(10'h0A1, 8'h3B, 8'h71, 1'b1, 24'd20);
    repeat (30) @(posedge core_clk);
    if (!event_valid) begin
      $display("ERROR: no task complete event to stall the updates");
      errors++;
    end
    credit(10'h0A2, 13'd40);
    verdict(10'h0A2, 8'h3C, 8'h72, 1'b0, 24'd40);
    credit(10'h0A2, 13'd40);
    credit(10'h0A3, 13'd10);
    credit(10'h0A3, 13'd20);
    @(negedge core_clk);
    if (u_task.queue_count != 5'd4) begin
      $display("ERROR: %0d queued updates from five, expected 4 with the credits of task 0x0A3 merged",
               u_task.queue_count);
      errors++;
    end
    event_ready = 1'b1;
    settle();
    if (event_log.size() != 1) begin
      $display("ERROR: %0d complete events, expected 1", event_log.size());
      errors++;
    end
    expected_table[10'h0A1][121] = 1'b0;
    check_count(10'h0A1, 34'd0, 1'b0);
    check_count(10'h0A2, 34'd40, 1'b1);
    check_count(10'h0A3, 34'd1970, 1'b1);

    // HOLD
    // Sixteen verdicts in sixteen cycles outrun the update engine, which applies one in two cycles,
    // and fill the queue past the hold level of 8.
    @(negedge core_clk);
    digest_valid = 1'b1;
    digest_good  = 1'b1;
    digest_itt   = 32'h0000_03FF;
    digest_dsl   = 24'd1;
    repeat (16) @(negedge core_clk);
    digest_valid = 1'b0;
    repeat (1) @(negedge core_clk);
    if (!hold) begin
      $display("ERROR: hold low with the update queue backed up");
      errors++;
    end
    settle();
    if (hold) begin
      $display("ERROR: hold still high after the queue drained");
      errors++;
    end

    repeat (10) @(posedge core_clk);
    if (bank_collisions == 0) begin
      $display("ERROR: no update met a lookup on its bank");
      errors++;
    end
    if (forwards == 0) begin
      $display("ERROR: no update took the result of an older one");
      errors++;
    end
    if (lookups_checked < 45) begin
      $display("ERROR: only %0d lookups checked", lookups_checked);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "TASK UNIT FAIL: %0d errors", errors);
    end
    $display("TASK UNIT PASS: %0d lookups checked, %0d bank collisions, %0d forwarded results", lookups_checked,
             bank_collisions, forwards);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $fatal(1, "TASK UNIT FAIL: watchdog");
  end

endmodule
