// Task table with fixed-latency lookups, remaining-count updates and register commands.
module task_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         lookup_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  lookup_itt,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   lookup_conn,
  input  logic         bcount_valid,
  input  logic [9:0]   bcount_task,
  input  logic [12:0]  bcount_bytes,
  input  logic         digest_valid,
  input  logic         digest_good,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  digest_itt,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   digest_conn,
  input  logic [23:0]  digest_dsl,
  input  logic         event_ready,
  input  logic         cmd_req,
  input  logic [1:0]   cmd_op,
  input  logic [9:0]   cmd_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         flush_done,
  output logic         ready,
  output logic         entry_valid,
  output logic         entry_hit,
  output logic [9:0]   entry_task,
  output logic [19:0]  entry_list_index,
  output logic [2:0]   entry_page_code,
  output logic [15:0]  entry_first_offset,
  output logic [31:0]  entry_expected,
  output logic         bcount_ready,
  output logic         hold,
  output logic         event_valid,
  output logic [63:0]  event_data,
  output logic         cmd_ack,
  output logic [127:0] cmd_read_data,
  output logic         flush_req,
  output logic [9:0]   flush_task
);

  // Update queue sizing. Credits are taken only while fewer than CreditLevel updates wait, and hold
  // rises the cycle after the queue reaches HoldLevel. A verdict arrives 8 cycles after the last beat
  // of its segment left the ingress, which passes at most 4 more beats once hold is high, so at most
  // 12 beats (4 segment ends) are still on their way. The queue then peaks at 8 + 4 = 12 entries,
  // even while a stalled event stream keeps the update engine from taking any.
  localparam int QueueDepth  = 16;
  localparam int CreditLevel = 8;
  localparam int HoldLevel   = 4;

  localparam logic [1:0] OpLoad       = 2'd1;
  localparam logic [1:0] OpRead       = 2'd2;

  // INITIALIZATION WALK
  logic       walk_active;
  logic [7:0] walk_row;
  logic       ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_row    <= 8'd0;
      ready_q     <= 1'b0;
    end else if (walk_active) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'd255) begin
        walk_active <= 1'b0;
        ready_q     <= 1'b1;
      end
    end
  end

  assign ready = ready_q;

  // UPDATE QUEUE
  // Entry: [51] digest, [50] good, [49:40] task, [39:16] amount, [15:8] connection, [7:0] ITT[17:10].
  // A credit and a verdict can arrive together, and the credit is then queued first.
  logic [4:0]  queue_count;
  logic [4:0]  queue_count_next;
  logic [3:0]  queue_write_pointer;
  logic [3:0]  queue_read_pointer;
  logic        credit_push;
  logic        queue_pop;
  logic [51:0] credit_entry;
  logic [51:0] digest_entry;
  logic [51:0] queue_head;
  logic [51:0] queue_entry [QueueDepth];

  assign bcount_ready = ready_q & (queue_count < 5'(CreditLevel));
  assign credit_push  = bcount_valid & bcount_ready;

  assign credit_entry = {1'b0, 1'b0, bcount_task, 11'd0, bcount_bytes, 8'd0, 8'd0};
  assign digest_entry = {1'b1, digest_good, digest_itt[9:0], digest_dsl, digest_conn, digest_itt[17:10]};

  for (genvar slot = 0; slot < QueueDepth; slot++) begin : g_queue
    logic        credit_here;
    logic        digest_here;
    logic        slot_clk;
    logic [51:0] slot_entry;

    assign credit_here = credit_push & (queue_write_pointer == 4'(slot));
    assign digest_here = digest_valid & ((queue_write_pointer + {3'd0, credit_push}) == 4'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (credit_here | digest_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= credit_here ? credit_entry : digest_entry;
    end

    assign queue_entry[slot] = slot_entry;
  end

  assign queue_head = queue_entry[queue_read_pointer];

  assign queue_count_next = queue_count + {4'd0, credit_push} + {4'd0, digest_valid} - {4'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count         <= 5'd0;
      queue_write_pointer <= 4'd0;
      queue_read_pointer  <= 4'd0;
    end else begin
      queue_count         <= queue_count_next;
      queue_write_pointer <= queue_write_pointer + {3'd0, credit_push} + {3'd0, digest_valid};
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
    end
  end

  // Verdicts have no ready, so a push into a full queue would lose one. Synthesis and Icarus do not
  // take concurrent assertions.
`ifndef SYNTHESIS
`ifndef __ICARUS__
  assert property (@(posedge clk) disable iff (reset)
                   {1'b0, queue_count} + {5'd0, credit_push} + {5'd0, digest_valid}
                   <= 6'(QueueDepth) + {5'd0, queue_pop});
`endif
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
    end else begin
      hold <= queue_count >= 5'(HoldLevel);
    end
  end

  // BANK PORTS
  // Lookups always win their bank. The background job (count update or command) retries in the
  // next cycle when a lookup takes its bank, which happens at most once every three cycles.
  typedef enum logic [2:0] {
    BgIdle,
    BgRead,
    BgWait1,
    BgWait2,
    BgModify,
    BgFinish,
    BgWrite
  } background_state_t;

  background_state_t bg_state;
  logic [9:0]        job_task;
  logic [3:0]        job_bank;     // one-hot copy of job_task[9:8]
  logic              bg_request;
  logic              bg_grant;
  logic [1:0]        lookup_bank;
  logic [127:0]      write_data_q;

  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [7:0]        bank_address [4];
  logic [127:0]      bank_read_data [4];

  assign lookup_bank = lookup_itt[9:8];
  assign bg_request  = (bg_state == BgRead) | (bg_state == BgWrite);
  assign bg_grant    = bg_request & ~(lookup_valid & (lookup_bank == job_task[9:8]));

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic lookup_here;
    logic job_here;

    assign lookup_here = lookup_valid & (lookup_bank == 2'(bank));
    assign job_here    = bg_grant & (job_task[9:8] == 2'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
      end else begin
        bank_enable[bank] <= walk_active | lookup_here | job_here;
        bank_write[bank]  <= walk_active | (job_here & (bg_state == BgWrite));
      end
    end

    always_ff @(posedge clk) begin
      if (walk_active) begin
        bank_address[bank] <= walk_row;
      end else if (lookup_here) begin
        bank_address[bank] <= lookup_itt[7:0];
      end else begin
        bank_address[bank] <= job_task[7:0];
      end
    end
  end

  task_bank u_bank0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data_q),
    .read_data  (bank_read_data[0])
  );

  task_bank u_bank1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data_q),
    .read_data  (bank_read_data[1])
  );

  task_bank u_bank2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data_q),
    .read_data  (bank_read_data[2])
  );

  task_bank u_bank3 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data_q),
    .read_data  (bank_read_data[3])
  );

  // LOOKUP PIPELINE
  // Segments are at least three beats long, so lookups come at least three cycles apart and one
  // capture register carries a lookup until its entry is read.
  logic [2:0]   lookup_stage;
  logic [17:0]  lookup_itt_q;
  logic [7:0]   lookup_conn_q;
  logic [121:34] lookup_entry;
  logic         lookup_hit;
  logic         lookup_capture_clk;
  logic         entry_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_stage <= 3'd0;
    end else begin
      lookup_stage <= {lookup_stage[1:0], lookup_valid};
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_capture_clk)
  );

  always_ff @(posedge lookup_capture_clk) begin
    lookup_itt_q  <= lookup_itt[17:0];
    lookup_conn_q <= lookup_conn;
  end

  assign lookup_entry = bank_read_data[lookup_itt_q[9:8]][121:34];
  assign lookup_hit   = lookup_entry[121]
                      & (lookup_entry[112:105] == lookup_conn_q)
                      & (lookup_entry[120:113] == lookup_itt_q[17:10])
                      & (lookup_entry[88:86] <= 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= lookup_stage[2];
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (lookup_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_hit          <= lookup_hit;
    entry_task         <= lookup_itt_q[9:0];
    entry_list_index   <= lookup_entry[85:66];
    entry_page_code    <= lookup_entry[88:86];
    entry_first_offset <= lookup_entry[104:89];
    entry_expected     <= lookup_entry[65:34];
  end

  // COMMAND HANDSHAKE
  // A register reset drops the request while the core may still work on the command. The core then
  // raises the acknowledge at once and holds it until the command is finished, so that the register
  // side shows the command busy and starts no other before the entry has been written.
  //
  // A load first writes the new entry with its valid bit clear, so that new lookups of the task miss,
  // and lets the lookups already in the pipeline reach the place unit. Only then is the flush asked
  // for. Updates queued before the flush answer are applied next, to the invalid entry, so that no
  // late credit of the old task reaches the new one. A final read-modify-write sets the valid bit.
  typedef enum logic [2:0] {
    CmdIdle,
    CmdClear,
    CmdSettle,
    CmdFlush,
    CmdDrain,
    CmdAccess,
    CmdRun,
    CmdAck
  } command_state_t;

  localparam int SettleCycles = 8;   // lookup latency of four, with margin

  command_state_t cmd_state;
  logic [1:0]     cmd_op_q;
  logic [9:0]     cmd_index_q;
  logic           load_valid;
  logic [2:0]     settle_count;
  logic [4:0]     drain_count;
  logic           cmd_take;
  logic           load_take;
  logic           clear_written;
  logic           cmd_start;
  logic           cmd_finish;

  // The load data is taken into the write data register in the same cycle as the command, because
  // a register reset clears the staging registers behind cmd_data.
  assign cmd_take      = (cmd_state == CmdIdle) & ready_q & cmd_req & ~flush_done;
  assign load_take     = cmd_take & (cmd_op == OpLoad) & (bg_state == BgIdle);
  assign clear_written = (cmd_state == CmdClear) & (bg_state == BgWrite) & bg_grant;
  assign cmd_start     = (bg_state == BgIdle) & (cmd_state == CmdAccess);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_state    <= CmdIdle;
      cmd_op_q     <= 2'd0;
      cmd_index_q  <= 10'd0;
      cmd_ack      <= 1'b0;
      flush_req    <= 1'b0;
      load_valid   <= 1'b0;
      settle_count <= 3'd0;
      drain_count  <= 5'd0;
    end else begin
      if ((cmd_state != CmdIdle) & (cmd_state != CmdAck) & ~cmd_req) begin
        cmd_ack <= 1'b1;
      end

      case (cmd_state)
        CmdIdle: begin
          if (load_take) begin
            cmd_op_q    <= cmd_op;
            cmd_index_q <= cmd_index;
            load_valid  <= cmd_data[121];
            cmd_state   <= CmdClear;
          end else if (cmd_take & (cmd_op == 2'd0)) begin
            cmd_op_q  <= cmd_op;
            cmd_ack   <= 1'b1;
            cmd_state <= CmdAck;
          end else if (cmd_take & (cmd_op != OpLoad)) begin
            cmd_op_q    <= cmd_op;
            cmd_index_q <= cmd_index;
            cmd_state   <= CmdAccess;
          end
        end

        CmdClear: begin
          settle_count <= 3'd0;
          if (clear_written) begin
            cmd_state <= CmdSettle;
          end
        end

        CmdSettle: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(SettleCycles - 1)) begin
            flush_req <= 1'b1;
            cmd_state <= CmdFlush;
          end
        end

        CmdFlush: begin
          if (flush_done) begin
            flush_req   <= 1'b0;
            drain_count <= queue_count_next;
            cmd_state   <= CmdDrain;
          end
        end

        CmdDrain: begin
          if (drain_count == 5'd0) begin
            cmd_state <= CmdAccess;
          end else if (queue_pop) begin
            drain_count <= drain_count - 5'd1;
          end
        end

        CmdAccess: begin
          if (cmd_start) begin
            cmd_state <= CmdRun;
          end
        end

        CmdRun: begin
          if (cmd_finish) begin
            cmd_ack   <= 1'b1;
            cmd_state <= CmdAck;
          end
        end

        CmdAck: begin
          if (~cmd_req) begin
            cmd_ack   <= 1'b0;
            cmd_state <= CmdIdle;
          end
        end

        default: begin
          cmd_state <= CmdIdle;
        end
      endcase
    end
  end

  assign flush_task = cmd_index_q;

  // BACKGROUND JOB
  // One job at a time, so updates of a task are applied in queue order and a command never
  // overlaps an update of the same entry. The modify step takes two cycles: the count is added in
  // the first, and tested for zero in the second from the write data register.
  logic         job_command;
  logic         job_digest;
  logic         job_good;
  logic [23:0]  job_amount;
  logic [7:0]   job_conn;
  logic [7:0]   job_check;
  logic         job_hit_q;
  logic         update_start;
  logic [127:0] job_entry;
  logic [33:0]  job_count_entry;
  logic         job_hit;
  logic [33:0]  job_count;
  logic         job_zero;
  logic [127:0] load_entry;
  logic         write_data_load;
  logic [127:0] write_data_next;
  logic         write_data_clk;

  assign update_start = (bg_state == BgIdle) & (cmd_state != CmdAccess) & ~load_take & ready_q
                      & (queue_count != 5'd0) & ~event_valid;
  assign queue_pop    = update_start;

  // The final step of a load finds the entry it wrote itself, with the valid bit clear.
  assign job_entry = bank_read_data[job_task[9:8]];
  assign job_hit   = (job_entry[121] | (job_command & (cmd_op_q == OpLoad)))
                   & (~job_digest | ((job_entry[112:105] == job_conn)
                                   & (job_entry[120:113] == job_check)
                                   & (job_entry[88:86] <= 3'd4)));

  // The count field takes its bank from job_bank, so that the late select stays off the adder.
  always_comb begin
    job_count_entry = 34'd0;
    for (int bank = 0; bank < 4; bank++) begin
      job_count_entry |= bank_read_data[bank][33:0] & {34{job_bank[bank]}};
    end
  end

  always_comb begin
    if (job_command) begin
      job_count = job_count_entry;
    end else if (~job_digest | job_good) begin
      job_count = job_count_entry - {10'd0, job_amount};
    end else begin
      job_count = job_count_entry + {10'd0, job_amount};
    end
  end

  assign job_zero = write_data_q[33:0] == 34'd0;

  // A load counts twice the expected length, once for the bytes written and once for the digests.
  assign load_entry = {6'd0, 1'b0, cmd_data[120:34], 1'b0, cmd_data[65:34], 1'b0};

  always_comb begin
    if (bg_state == BgFinish) begin
      write_data_next = {write_data_q[127:122], write_data_q[121] & (job_command | ~job_zero),
                         write_data_q[120:0]};
    end else if (bg_state == BgModify) begin
      write_data_next = {6'd0, job_command ? (cmd_op_q == OpLoad) & load_valid : job_entry[121],
                         job_entry[120:34], job_count};
    end else begin
      write_data_next = load_entry;
    end
  end

  // The register is also loaded for jobs that end without a write, which is harmless because
  // only BgWrite passes it to a macro.
  assign write_data_load = load_take | (bg_state == BgModify) | (bg_state == BgFinish);

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load | reset),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  // The walk writes this register's reset value, zero, into every row.
  always_ff @(posedge write_data_clk) begin
    if (reset) begin
      write_data_q <= 128'd0;
    end else begin
      write_data_q <= write_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bg_state    <= BgIdle;
      job_task    <= 10'd0;
      job_bank    <= 4'b0001;
      job_command <= 1'b0;
      job_digest  <= 1'b0;
      job_good    <= 1'b0;
      job_amount  <= 24'd0;
      job_conn    <= 8'd0;
      job_check   <= 8'd0;
      job_hit_q   <= 1'b0;
    end else begin
      case (bg_state)
        BgIdle: begin
          if (load_take) begin
            job_task    <= cmd_index;
            job_bank    <= 4'b0001 << cmd_index[9:8];
            job_command <= 1'b1;
            job_digest  <= 1'b0;
            bg_state    <= BgWrite;
          end else if (cmd_start) begin
            job_task    <= cmd_index_q;
            job_bank    <= 4'b0001 << cmd_index_q[9:8];
            job_command <= 1'b1;
            job_digest  <= 1'b0;
            bg_state    <= BgRead;
          end else if (update_start) begin
            job_task    <= queue_head[49:40];
            job_bank    <= 4'b0001 << queue_head[49:48];
            job_command <= 1'b0;
            job_digest  <= queue_head[51];
            job_good    <= queue_head[50];
            job_amount  <= queue_head[39:16];
            job_conn    <= queue_head[15:8];
            job_check   <= queue_head[7:0];
            bg_state    <= BgRead;
          end
        end

        BgRead: begin
          if (bg_grant) begin
            bg_state <= BgWait1;
          end
        end

        BgWait1: begin
          bg_state <= BgWait2;
        end

        BgWait2: begin
          bg_state <= BgModify;
        end

        BgModify: begin
          job_hit_q <= job_hit;
          if (job_command & (cmd_op_q == OpRead)) begin
            bg_state <= BgIdle;
          end else begin
            bg_state <= BgFinish;
          end
        end

        BgFinish: begin
          if (job_hit_q) begin
            bg_state <= BgWrite;
          end else begin
            bg_state <= BgIdle;
          end
        end

        BgWrite: begin
          if (bg_grant) begin
            bg_state <= BgIdle;
          end
        end

        default: begin
          bg_state <= BgIdle;
        end
      endcase
    end
  end

  assign cmd_finish = job_command & (cmd_state == CmdRun)
                    & (((bg_state == BgModify) & (cmd_op_q == OpRead))
                     | ((bg_state == BgFinish) & ~job_hit_q)
                     | ((bg_state == BgWrite) & bg_grant));

`ifndef SYNTHESIS
`ifndef __ICARUS__
  // job_bank must follow job_task wherever the count is read.
  assert property (@(posedge clk) disable iff (reset)
                   (bg_state == BgModify) |-> (job_bank == 4'b0001 << job_task[9:8]));
`endif
`endif

  // COMMAND READ DATA
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      ((bg_state == BgModify) & job_command & (cmd_op_q == OpRead)),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    cmd_read_data <= job_entry;
  end

  // TASK COMPLETE EVENT
  logic [7:0] event_conn;
  logic [9:0] event_task;
  logic [7:0] event_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      event_conn  <= 8'd0;
      event_task  <= 10'd0;
      event_check <= 8'd0;
    end else if ((bg_state == BgFinish) & ~job_command & job_hit_q & job_zero) begin
      event_valid <= 1'b1;
      event_conn  <= write_data_q[112:105];
      event_task  <= job_task;
      event_check <= write_data_q[120:113];
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  assign event_data = {4'd1, event_conn, 12'd0, event_task, event_check, 22'd0};

endmodule
