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
  // rises the cycle after the queue reaches HoldLevel. A credit and a verdict can both join a queue
  // of HoldLevel - 1, so it holds at most 9 entries when hold rises. A verdict arrives 8 cycles after
  // the last beat of its segment left the ingress, which passes at most 4 more beats once hold is
  // high, so at most 12 beats (4 segment ends) are still on their way. The queue then peaks at
  // 9 + 4 = 13 entries, even while a stalled event stream keeps the jobs from taking any. Updates in
  // flight have left the queue and do not count. A lower HoldLevel would hold the TOE behind short
  // bursts of updates that the jobs clear at their average rate.
  localparam int QueueDepth  = 16;
  localparam int CreditLevel = 8;
  localparam int HoldLevel   = 8;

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
  // Entry: [75] verdict, [74] good, [73:64] task, [63:40] credit sum, [39:16] DSL, [15:8] connection,
  // [7:0] ITT[17:10].
  //
  // Each task has at most one open entry, which later credits and one good verdict of the task join,
  // so the bursts and the verdict of a segment can cost the bank one update. Credits and good
  // verdicts only subtract from the count, so their order does not matter. A bad verdict adds its
  // length back and is never joined or passed: it closes the open entry of its task and is queued
  // closed. The job applies the verdict's part only when the verdict matches the entry. A merge
  // never adds an entry, so the queue bound is unchanged. Merging stops while a command runs, so
  // that no credit taken after a flush answer joins an update that is drained to the invalid entry.
  logic [4:0]  queue_count;
  logic [4:0]  queue_count_next;
  logic [3:0]  queue_write_pointer;
  logic [3:0]  queue_read_pointer;
  logic        credit_take;
  logic        credit_merge;
  logic        credit_push;
  logic        verdict_merge;
  logic        verdict_fold;    // a good verdict joins the credit pushed in the same cycle
  logic        digest_push;
  logic        merge_allowed;
  logic        queue_pop;
  logic [75:0] queue_head;
  logic [75:0] queue_entry [QueueDepth];
  logic [QueueDepth-1:0] slot_open;
  logic [QueueDepth-1:0] credit_match;
  logic [QueueDepth-1:0] verdict_match;

  assign bcount_ready  = ready_q & (queue_count < 5'(CreditLevel));
  assign credit_take   = bcount_valid & bcount_ready;
  assign credit_merge  = credit_take & |credit_match;
  assign credit_push   = credit_take & ~|credit_match;
  assign verdict_fold  = digest_valid & digest_good & merge_allowed & credit_push & ~|verdict_match
                       & (digest_itt[9:0] == bcount_task);
  assign verdict_merge = digest_valid & (|verdict_match | verdict_fold);
  assign digest_push   = digest_valid & ~verdict_merge;

  for (genvar slot = 0; slot < QueueDepth; slot++) begin : g_queue
    logic        credit_here;
    logic        digest_here;
    logic        credit_join;
    logic        verdict_join;
    logic        slot_popped;
    logic        slot_closed;
    logic        slot_clk;
    logic [75:0] slot_entry;

    assign credit_here  = credit_push & (queue_write_pointer == 4'(slot));
    assign digest_here  = digest_push & ((queue_write_pointer + {3'd0, credit_push}) == 4'(slot));
    assign credit_join  = credit_merge & credit_match[slot];
    assign verdict_join = digest_valid & verdict_match[slot];
    assign slot_popped  = queue_pop & (queue_read_pointer == 4'(slot));
    assign slot_closed  = (credit_push & (slot_entry[73:64] == bcount_task))
                        | (digest_push & (slot_entry[73:64] == digest_itt[9:0]));

    // A credit sum with bit 23 set takes no more credits, so it cannot overflow.
    assign credit_match[slot]  = merge_allowed & slot_open[slot] & ~slot_popped & ~slot_entry[63]
                               & (slot_entry[73:64] == bcount_task);
    assign verdict_match[slot] = merge_allowed & slot_open[slot] & ~slot_popped & ~slot_entry[75] & digest_good
                               & (slot_entry[73:64] == digest_itt[9:0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (credit_here | digest_here | credit_join | verdict_join),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (credit_here) begin
        slot_entry <= {verdict_fold, verdict_fold, bcount_task, 11'd0, bcount_bytes,
                       verdict_fold ? {digest_dsl, digest_conn, digest_itt[17:10]} : 40'd0};
      end else if (digest_here) begin
        slot_entry <= {1'b1, digest_good, digest_itt[9:0], 24'd0, digest_dsl, digest_conn, digest_itt[17:10]};
      end else begin
        if (credit_join)
          slot_entry[63:40] <= slot_entry[63:40] + {11'd0, bcount_bytes};
        if (verdict_join)
          {slot_entry[75:74], slot_entry[39:0]} <= {2'b11, digest_dsl, digest_conn, digest_itt[17:10]};
      end
    end

    // An entry pushed behind an open one of the same task takes over as the open one.
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_open[slot] <= 1'b0;
      end else if (credit_here) begin
        slot_open[slot] <= merge_allowed & ~(digest_push & (digest_itt[9:0] == bcount_task));
      end else if (digest_here) begin
        slot_open[slot] <= merge_allowed & digest_good;
      end else if (slot_popped | slot_closed | ~merge_allowed) begin
        slot_open[slot] <= 1'b0;
      end
    end

    assign queue_entry[slot] = slot_entry;
  end

  assign queue_head = queue_entry[queue_read_pointer];

  assign queue_count_next = queue_count + {4'd0, credit_push} + {4'd0, digest_push} - {4'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count         <= 5'd0;
      queue_write_pointer <= 4'd0;
      queue_read_pointer  <= 4'd0;
    end else begin
      queue_count         <= queue_count_next;
      queue_write_pointer <= queue_write_pointer + {3'd0, credit_push} + {3'd0, digest_push};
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
                   {1'b0, queue_count} + {5'd0, credit_push} + {5'd0, digest_push}
                   <= 6'(QueueDepth) + {5'd0, queue_pop});

  // One open entry per task, or a merge would split its sum.
  assert property (@(posedge clk) disable iff (reset) $onehot0(credit_match));
  assert property (@(posedge clk) disable iff (reset) $onehot0(verdict_match));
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
  // Lookups always win their bank. The background port makes one access per cycle, for the oldest
  // job whose write waits, else for the job that waits for its read. A job that loses its bank to a
  // lookup retries in the next cycle, which the lookup rate of one in three always allows.
  localparam int Jobs = 3;

  typedef enum logic [2:0] {
    JobIdle,
    JobRead,
    JobFetch,
    JobFinish,
    JobWrite
  } job_state_t;

  job_state_t   job_state [Jobs];
  logic [9:0]   job_task [Jobs];
  logic [3:0]   job_bank [Jobs];      // one-hot copy of job_task[9:8]
  logic         job_command [Jobs];
  logic         job_digest [Jobs];
  logic         job_good [Jobs];
  logic [23:0]  job_credit [Jobs];
  logic [23:0]  job_dsl [Jobs];
  logic [7:0]   job_conn [Jobs];
  logic [7:0]   job_check [Jobs];
  logic [121:0] job_row [Jobs];
  logic [33:0]  job_base [Jobs];      // count before the update, kept for a verdict that misses
  logic         job_hit [Jobs];
  logic [Jobs-1:0] job_older [Jobs];  // bit j set when this job was read before job j

  logic [Jobs-1:0] job_idle;
  logic [Jobs-1:0] job_active;
  logic [Jobs-1:0] job_blocked;
  logic [Jobs-1:0] read_request;
  logic [Jobs-1:0] write_request;
  logic [Jobs-1:0] read_grant;
  logic [Jobs-1:0] write_grant;
  logic [Jobs-1:0] bg_grant;
  logic [Jobs-1:0] write_select;
  logic [3:0]      lookup_banks;
  logic [7:0]      bg_address;
  logic [127:0]    bank_write_data;

  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [7:0]        bank_address [4];
  logic [127:0]      bank_read_data [4];

  assign lookup_banks = {4{lookup_valid}} & (4'b0001 << lookup_itt[9:8]);

  // Reads of one task are kept two cycles apart, so that a forwarded result is final in time.
  logic [2:0] fetch_stage;
  logic [9:0] last_read_task;

  always_ff @(posedge clk) begin
    for (int job = 0; job < Jobs; job++) begin
      if (read_grant[job]) begin
        last_read_task <= job_task[job];
      end
    end
  end

  for (genvar job = 0; job < Jobs; job++) begin : g_request
    logic [Jobs-1:0] older_writes;

    assign job_idle[job]      = job_state[job] == JobIdle;
    assign job_active[job]    = (job_state[job] == JobFetch) | (job_state[job] == JobFinish)
                              | (job_state[job] == JobWrite);
    assign job_blocked[job]   = |(job_bank[job] & lookup_banks);
    assign read_request[job]  = (job_state[job] == JobRead) & ~job_blocked[job]
                              & ~(fetch_stage[0] & (job_task[job] == last_read_task));
    assign write_request[job] = (job_state[job] == JobWrite) & ~job_blocked[job];

    for (genvar other = 0; other < Jobs; other++) begin : g_older
      assign older_writes[other] = write_request[other] & job_older[other][job];
    end

    assign write_grant[job] = write_request[job] & ~|older_writes;
    assign read_grant[job]  = read_request[job] & ~|write_request;
    assign bg_grant[job]    = write_grant[job] | read_grant[job];
  end

  always_comb begin
    bg_address = 8'd0;
    for (int job = 0; job < Jobs; job++) begin
      bg_address |= job_task[job][7:0] & {8{bg_grant[job]}};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic lookup_here;
    logic job_here;

    assign lookup_here = lookup_banks[bank];

    always_comb begin
      job_here = 1'b0;
      for (int job = 0; job < Jobs; job++) begin
        job_here |= bg_grant[job] & job_bank[job][bank];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
      end else begin
        bank_enable[bank] <= walk_active | lookup_here | job_here;
        bank_write[bank]  <= walk_active | (job_here & |write_grant);
      end
    end

    always_ff @(posedge clk) begin
      if (walk_active) begin
        bank_address[bank] <= walk_row;
      end else if (lookup_here) begin
        bank_address[bank] <= lookup_itt[7:0];
      end else begin
        bank_address[bank] <= bg_address;
      end
    end
  end

  // WRITE DATA
  // The granted job's row is selected by a registered one-hot and held until its macro write. The
  // select is clear after reset, so the walk writes zero into every row.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= '0;
    end else begin
      write_select <= write_grant;
    end
  end

  always_comb begin
    bank_write_data = 128'd0;
    for (int job = 0; job < Jobs; job++) begin
      bank_write_data[121:0] |= job_row[job] & {122{write_select[job]}};
    end
  end

  task_bank u_bank0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  task_bank u_bank1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  task_bank u_bank2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  task_bank u_bank3 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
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
  // Commands run in job 0 once every job is idle, and no update starts while one waits or runs.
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
  assign load_take     = cmd_take & (cmd_op == OpLoad) & (&job_idle);
  assign clear_written = (cmd_state == CmdClear) & write_grant[0];
  assign cmd_start     = (&job_idle) & (cmd_state == CmdAccess);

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

  assign flush_task    = cmd_index_q;
  assign merge_allowed = cmd_state == CmdIdle;

  // UPDATE JOBS
  // Up to three updates are in flight, each in its own job with its own row. Reads are issued in
  // queue order, and writes go oldest first, so the writes of one entry keep their order.
  logic [Jobs-1:0] job_reading;
  logic [Jobs-1:0] job_free;
  logic [Jobs-1:0] pop_job;
  logic [Jobs-1:0] job_zero;
  logic [Jobs-1:0] job_completes;
  logic [Jobs-1:0] event_take;
  logic [33:0]     effective_count [Jobs];
  logic [Jobs-1:0] effective_valid;
  logic [Jobs-1:0] forward_source [Jobs];
  logic            update_start;
  logic [127:0]    load_entry;

  for (genvar job = 0; job < Jobs; job++) begin : g_reading
    assign job_reading[job] = job_state[job] == JobRead;
    assign job_free[job]    = job_idle[job] | write_grant[job] | ((job_state[job] == JobFinish) & ~job_hit[job]);
  end

  assign update_start = ready_q & (queue_count != 5'd0) & ~event_valid & ~|(job_reading & ~read_grant) & |job_free
                      & (cmd_state != CmdClear) & (cmd_state != CmdAccess) & (cmd_state != CmdRun)
                      & ~(cmd_take & (cmd_op == OpLoad));
  assign queue_pop    = update_start;

  // The lowest free job takes the queue head.
  assign pop_job = {Jobs{update_start}} & job_free & ~(job_free - Jobs'(1));

  // A load counts twice the expected length, once for the bytes written and once for the digests.
  assign load_entry = {6'd0, 1'b0, cmd_data[120:34], 1'b0, cmd_data[65:34], 1'b0};

  // FORWARDING
  // A read granted before an older job of the same task has written takes that job's result. The
  // newest such job is chosen at the read grant, and its result is final two cycles later, because
  // reads of one task are at least two cycles apart. A job that missed passes on the count it
  // started from.
  for (genvar job = 0; job < Jobs; job++) begin : g_result
    logic [Jobs-1:0] candidate;
    logic [Jobs-1:0] newest;

    assign job_zero[job]        = job_row[job][33:0] == 34'd0;
    assign job_completes[job]   = ~job_command[job] & job_hit[job] & job_zero[job];
    assign effective_count[job] = job_hit[job] ? job_row[job][33:0] : job_base[job];
    assign effective_valid[job] = job_row[job][121] & ~job_completes[job];

    for (genvar other = 0; other < Jobs; other++) begin : g_candidate
      assign candidate[other] = (other != job) & job_active[other] & (job_task[other] == job_task[job]);
    end

    for (genvar other = 0; other < Jobs; other++) begin : g_newest
      assign newest[other] = candidate[other] & ~|(candidate & job_older[other]);
    end

    assign forward_source[job] = newest;
  end

  // READ PIPELINE
  // Stage 0 is the macro access, stage 1 the bank read register, stage 2 the modify step. The
  // operands and the forwarded result are registered in stage 1, off the adders' path. The credit
  // operand subtracts the credit sum alone, the verdict operand also the DSL of a good verdict or
  // adds that of a bad one.
  logic [Jobs-1:0] fetch_job [3];
  logic [3:0]      fetch_bank [3];
  logic [Jobs-1:0] fetch_source [2];
  logic            modify_command;
  logic            modify_load;
  logic            modify_read;
  logic            modify_digest;
  logic [7:0]      modify_conn;
  logic [7:0]      modify_check;
  logic [33:0]     credit_operand;
  logic [33:0]     verdict_operand;
  logic            modify_credit;   // the entry carries credits
  logic            forward_use;
  logic            forward_valid;
  logic [33:0]     forward_count;
  logic [3:0]      count_select;    // bank select of the count and valid bit, clear when forwarding

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_stage <= 3'd0;
    end else begin
      fetch_stage <= {fetch_stage[1:0], |read_grant};
    end
  end

  always_ff @(posedge clk) begin
    fetch_job[0]    <= read_grant;
    fetch_job[1]    <= fetch_job[0];
    fetch_job[2]    <= fetch_job[1];
    fetch_bank[1]   <= fetch_bank[0];
    fetch_bank[2]   <= fetch_bank[1];
    fetch_source[1] <= fetch_source[0];
  end

  always_ff @(posedge clk) begin
    fetch_bank[0]   <= 4'd0;
    fetch_source[0] <= '0;
    for (int job = 0; job < Jobs; job++) begin
      if (read_grant[job]) begin
        fetch_bank[0]   <= job_bank[job];
        fetch_source[0] <= forward_source[job];
      end
    end
  end

  always_ff @(posedge clk) begin
    logic        command;
    logic        digest;
    logic        good;
    logic [23:0] credit;
    logic [23:0] dsl;
    command = 1'b0;
    digest  = 1'b0;
    good    = 1'b0;
    credit  = 24'd0;
    dsl     = 24'd0;
    modify_conn   <= 8'd0;
    modify_check  <= 8'd0;
    forward_count <= 34'd0;
    forward_valid <= 1'b0;
    for (int job = 0; job < Jobs; job++) begin
      if (fetch_job[1][job]) begin
        command = job_command[job];
        digest  = job_digest[job];
        good    = job_good[job];
        credit  = job_credit[job];
        dsl     = job_dsl[job];
        modify_conn  <= job_conn[job];
        modify_check <= job_check[job];
      end
      if (fetch_source[1][job]) begin
        forward_count <= effective_count[job];
        forward_valid <= effective_valid[job];
      end
    end
    modify_command <= command;
    modify_load    <= command & (cmd_op_q == OpLoad);
    modify_read    <= command & (cmd_op_q == OpRead);
    modify_digest  <= digest;
    modify_credit  <= ~command & (credit != 24'd0);
    if (command) begin
      credit_operand  <= 34'd0;
      verdict_operand <= 34'd0;
    end else begin
      credit_operand  <= 34'd0 - {10'd0, credit};
      verdict_operand <= good ? 34'd0 - {10'd0, credit} - {10'd0, dsl} : {10'd0, dsl} - {10'd0, credit};
    end
    forward_use  <= |fetch_source[1];
    count_select <= fetch_bank[1] & {4{~|fetch_source[1]}};
  end

  // MODIFY STEP
  // The count is added here and tested for zero in the job's finish step, from its row.
  logic [127:0] modify_entry;
  logic [33:0]  modify_count_entry;
  logic         modify_valid;
  logic [33:0]  modify_count;
  logic         modify_hit;
  logic         verdict_hit;

  always_comb begin
    modify_entry       = 128'd0;
    modify_count_entry = forward_count & {34{forward_use}};
    modify_valid       = forward_valid & forward_use;
    for (int bank = 0; bank < 4; bank++) begin
      modify_entry       |= bank_read_data[bank] & {128{fetch_bank[2][bank]}};
      modify_count_entry |= bank_read_data[bank][33:0] & {34{count_select[bank]}};
      modify_valid       |= bank_read_data[bank][121] & count_select[bank];
    end
  end

  // The final step of a load finds the entry it wrote itself, with the valid bit clear. A verdict
  // that does not match the entry is dropped, and its credits are applied alone.
  assign verdict_hit  = modify_digest & (modify_entry[112:105] == modify_conn)
                      & (modify_entry[120:113] == modify_check) & (modify_entry[88:86] <= 3'd4);
  assign modify_count = verdict_hit ? modify_count_entry + verdict_operand : modify_count_entry + credit_operand;
  assign modify_hit   = (modify_valid | modify_load) & (~modify_digest | verdict_hit | modify_credit);

  // EVENT SLOT
  // A job that lands on zero waits in its finish step until the event register is free, and the
  // oldest such job goes first.
  for (genvar job = 0; job < Jobs; job++) begin : g_event
    logic [Jobs-1:0] older_events;

    for (genvar other = 0; other < Jobs; other++) begin : g_older
      assign older_events[other] = (job_state[other] == JobFinish) & job_completes[other]
                                 & job_older[other][job];
    end

    assign event_take[job] = (job_state[job] == JobFinish) & job_completes[job] & ~event_valid
                           & ~|older_events;
  end

  // JOB STATE
  for (genvar job = 0; job < Jobs; job++) begin : g_job
    logic modify_here;

    assign modify_here = fetch_stage[2] & fetch_job[2][job];

    always_ff @(posedge clk) begin
      if (reset) begin
        job_state[job]   <= JobIdle;
        job_task[job]    <= 10'd0;
        job_bank[job]    <= 4'b0001;
        job_command[job] <= 1'b0;
        job_digest[job]  <= 1'b0;
        job_good[job]    <= 1'b0;
        job_credit[job]  <= 24'd0;
        job_dsl[job]     <= 24'd0;
        job_conn[job]    <= 8'd0;
        job_check[job]   <= 8'd0;
        job_older[job]   <= '0;
      end else begin
        case (job_state[job])
          JobIdle: begin
            if ((job == 0) & load_take) begin
              job_task[job]    <= cmd_index;
              job_bank[job]    <= 4'b0001 << cmd_index[9:8];
              job_command[job] <= 1'b1;
              job_digest[job]  <= 1'b0;
              job_state[job]   <= JobWrite;
            end else if ((job == 0) & cmd_start) begin
              job_task[job]    <= cmd_index_q;
              job_bank[job]    <= 4'b0001 << cmd_index_q[9:8];
              job_command[job] <= 1'b1;
              job_digest[job]  <= 1'b0;
              job_state[job]   <= JobRead;
            end
          end

          JobRead: begin
            if (read_grant[job]) begin
              job_state[job] <= JobFetch;
            end
          end

          JobFetch: begin
            if (modify_here & modify_read) begin
              job_state[job] <= JobIdle;
            end else if (modify_here) begin
              job_state[job] <= JobFinish;
            end
          end

          JobFinish: begin
            if (~job_hit[job]) begin
              job_state[job] <= JobIdle;
            end else if (~job_completes[job] | event_take[job]) begin
              job_state[job] <= JobWrite;
            end
          end

          JobWrite: begin
            if (write_grant[job]) begin
              job_state[job] <= JobIdle;
            end
          end

          default: begin
            job_state[job] <= JobIdle;
          end
        endcase

        // A job takes the queue head in the cycle it becomes free.
        if (pop_job[job]) begin
          job_task[job]    <= queue_head[73:64];
          job_bank[job]    <= 4'b0001 << queue_head[73:72];
          job_command[job] <= 1'b0;
          job_digest[job]  <= queue_head[75];
          job_good[job]    <= queue_head[74];
          job_credit[job]  <= queue_head[63:40];
          job_dsl[job]     <= queue_head[39:16];
          job_conn[job]    <= queue_head[15:8];
          job_check[job]   <= queue_head[7:0];
          job_state[job]   <= JobRead;
        end

        // The job read now becomes the youngest.
        for (int other = 0; other < Jobs; other++) begin
          if (read_grant[job]) begin
            job_older[job][other] <= 1'b0;
          end else if (read_grant[other]) begin
            job_older[job][other] <= 1'b1;
          end
        end
      end
    end

    // ROW
    // The register is also loaded for jobs that end without a write, which is harmless because
    // only a granted write passes it to a macro.
    logic row_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (((job == 0) & load_take) | modify_here | (job_state[job] == JobFinish) | reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        job_row[job]  <= 122'd0;
        job_base[job] <= 34'd0;
        job_hit[job]  <= 1'b0;
      end else if (modify_here) begin
        job_row[job]  <= {modify_command ? modify_load & load_valid : modify_valid, modify_entry[120:34],
                          modify_count};
        job_base[job] <= modify_count_entry;
        job_hit[job]  <= modify_hit;
      end else if (job_state[job] == JobFinish) begin
        job_row[job][121] <= job_row[job][121] & (job_command[job] | ~job_zero[job]);
      end else begin
        job_row[job]  <= load_entry[121:0];
      end
    end
  end

  assign cmd_finish = (cmd_state == CmdRun)
                    & ((fetch_stage[2] & fetch_job[2][0] & modify_read)
                     | ((job_state[0] == JobFinish) & ~job_hit[0])
                     | write_grant[0]);

`ifndef SYNTHESIS
`ifndef __ICARUS__
  // The bank copies must follow the task wherever the count is read.
  for (genvar job = 0; job < Jobs; job++) begin : g_check
    assert property (@(posedge clk) disable iff (reset)
                     (job_state[job] != JobIdle) |-> (job_bank[job] == 4'b0001 << job_task[job][9:8]));
  end
  assert property (@(posedge clk) disable iff (reset) $onehot0(bg_grant));
`endif
`endif

  // COMMAND READ DATA
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (fetch_stage[2] & modify_read),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    cmd_read_data <= modify_entry;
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
    end else if (|event_take) begin
      event_valid <= 1'b1;
      for (int job = 0; job < Jobs; job++) begin
        if (event_take[job]) begin
          event_conn  <= job_row[job][112:105];
          event_task  <= job_task[job];
          event_check <= job_row[job][120:113];
        end
      end
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

  assign event_data = {4'd1, event_conn, 12'd0, event_task, event_check, 22'd0};

endmodule
