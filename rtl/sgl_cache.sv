// SGL element cache: tag and data macros, miss requests, fill install and tag walks.
module sgl_cache (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         lookup_request,
  input  logic [7:0]   lookup_set,
  output logic         lookup_grant,
  output logic [63:0]  tag_row,       // valid two cycles after the grant
  output logic [127:0] way0_element,
  output logic [127:0] way1_element,

  input  logic         miss_valid,
  input  logic [9:0]   miss_task,
  input  logic [19:0]  miss_index,
  input  logic [63:0]  miss_address,
  output logic         miss_accept,
  output logic         fills_pending,

  output logic [127:0] sgl_req_data,
  output logic         sgl_req_valid,
  input  logic         sgl_req_ready,
  input  logic [127:0] sgl_fill_data,
  input  logic         sgl_fill_valid,
  output logic         sgl_fill_ready,
  output logic         unmatched_fill,
  input  logic         unmatched_fill_taken,

  input  logic         flush_req,
  input  logic [9:0]   flush_task,
  input  logic         flush_blocked,
  output logic         flush_done,

  input  logic         sgl_cmd_req,
  input  logic [1:0]   sgl_cmd_op,
  input  logic [7:0]   sgl_cmd_set,
  output logic         sgl_cmd_ack,
  output logic [63:0]  sgl_cmd_tag_row,

  output logic         ready
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_WRITE
  } port_state_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_WALK,
    FLUSH_DONE
  } flush_state_t;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_WALK,
    COMMAND_READ,
    COMMAND_CAPTURE,
    COMMAND_DONE
  } command_state_t;

  // FILL PORT
  logic         fill_valid_q;
  logic         fill_matched_q;
  logic [127:0] fill_data_q;

  assign sgl_fill_ready = ready && !fill_valid_q;
  assign unmatched_fill = fill_valid_q && !fill_matched_q;

  // MACROS
  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_address;
  logic [63:0] tag_write_data;
  logic [63:0] tag_read_data;
  logic        data_enable [2];
  logic        data_write [2];
  logic [7:0]  data_address;
  logic [127:0] data_read_data [2];

  sram_256x64 u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  sram_256x128 u_data0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address),
    .write_data (fill_data_q),
    .read_data  (data_read_data[0])
  );

  sram_256x128 u_data1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address),
    .write_data (fill_data_q),
    .read_data  (data_read_data[1])
  );

  // READ CAPTURE
  logic tag_read_q;
  logic data_read_q;
  logic tag_clk;
  logic data_clk;

  clock_gate u_tag_capture_gate (
    .clk         (clk),
    .enable      (tag_read_q),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  clock_gate u_data_capture_gate (
    .clk         (clk),
    .enable      (data_read_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_row <= tag_read_data;
  end

  always_ff @(posedge data_clk) begin
    way0_element <= data_read_data[0];
    way1_element <= data_read_data[1];
  end

  // MISS REQUESTS
  logic         request_valid_q;
  logic [9:0]   request_task_q;
  logic [19:0]  request_index_q;
  logic [1:0]   pending_count;
  logic [9:0]   pending_task [2];
  logic [19:0]  pending_index [2];
  logic         request_sent;
  logic         install_done;

  assign request_sent  = request_valid_q && sgl_req_ready;
  assign miss_accept   = ready && !request_valid_q && pending_count != 2'd2;
  assign sgl_req_valid = request_valid_q;
  assign fills_pending = request_valid_q || pending_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else if (miss_valid && miss_accept) begin
      request_valid_q <= 1'b1;
    end else if (request_sent) begin
      request_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid && miss_accept) begin
      sgl_req_data    <= {34'd0, miss_task, miss_index, miss_address};
      request_task_q  <= miss_task;
      request_index_q <= miss_index;
    end
  end

  // Requests in flight, oldest in entry 0; the oldest leaves when its fill is installed.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_count <= 2'd0;
    end else begin
      pending_count <= pending_count + (request_sent ? 2'd1 : 2'd0) - (install_done ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (install_done) begin
      pending_task[0]  <= pending_task[1];
      pending_index[0] <= pending_index[1];
    end
    if (request_sent) begin
      if (pending_count == 2'd0 || (pending_count == 2'd1 && install_done)) begin
        pending_task[0]  <= request_task_q;
        pending_index[0] <= request_index_q;
      end else begin
        pending_task[1]  <= request_task_q;
        pending_index[1] <= request_index_q;
      end
    end
  end

  // FILL REGISTER
  // The fill is taken by plain flops in its handshake cycle. sgl_fill_valid feeds no clock gate and
  // no shared net, because the data is only held by the fetcher in that cycle.
  always_ff @(posedge clk) begin
    if (sgl_fill_valid && sgl_fill_ready)
      fill_data_q <= sgl_fill_data;
  end

  // A fill matches the oldest request; none can be installing while the register is free.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q   <= 1'b0;
      fill_matched_q <= 1'b0;
    end else if (sgl_fill_valid && sgl_fill_ready) begin
      fill_valid_q   <= 1'b1;
      fill_matched_q <= pending_count != 2'd0;
    end else if (install_done || (unmatched_fill && unmatched_fill_taken)) begin
      fill_valid_q <= 1'b0;
    end
  end

  // WALKER
  logic       init_active;
  logic [7:0] init_set;
  logic       walk_active;
  logic       walk_all;
  logic [7:0] walk_set;
  logic [9:0] walk_task;
  logic       walk_step;
  logic       flush_start;
  logic       command_walk_start;

  assign ready = !init_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_set    <= 8'd0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'd255)
        init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_all    <= 1'b0;
      walk_set    <= 8'd0;
    end else if (flush_start || command_walk_start) begin
      walk_active <= 1'b1;
      walk_all    <= command_walk_start;
      walk_set    <= 8'd0;
    end else if (walk_step) begin
      walk_set <= walk_set + 8'd1;
      if (walk_set == 8'd255)
        walk_active <= 1'b0;
    end
  end

  // FLUSH HANDSHAKE
  flush_state_t flush_state;
  logic         fill_for_task;

  assign fill_for_task = (request_valid_q && request_task_q == flush_task)
                      || (pending_count != 2'd0 && pending_task[0] == flush_task)
                      || (pending_count == 2'd2 && pending_task[1] == flush_task);
  assign flush_start   = flush_state == FLUSH_WAIT && !walk_active && !flush_blocked && !fill_for_task;
  assign flush_done    = flush_state == FLUSH_DONE;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: if (flush_req && ready) flush_state <= FLUSH_WAIT;
        FLUSH_WAIT: if (flush_start) flush_state <= FLUSH_WALK;
        FLUSH_WALK: if (!walk_active) flush_state <= FLUSH_DONE;
        default:    if (!flush_req) flush_state <= FLUSH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start)
      walk_task <= flush_task;
  end

  // SGL COMMANDS
  command_state_t command_state;
  logic           command_read_issue;
  logic           tag_capture_ready;
  logic [7:0]     command_set;      // set of a read command, taken with the request

  // The set is read from csr_unit only in the cycle that starts the command, because a register
  // reset can clear it before the tag port is free.
  always_ff @(posedge clk) begin
    if (command_state == COMMAND_IDLE)
      command_set <= sgl_cmd_set;
  end

  assign command_walk_start = command_state == COMMAND_IDLE && sgl_cmd_req && ready && sgl_cmd_op == 2'd1
                           && !walk_active && !flush_start;
  // A request that drops before its command is done was cut by a register reset. The
  // acknowledge then stays high until the command has finished, so the CSR side reads it busy.
  assign sgl_cmd_ack        = command_state == COMMAND_DONE
                           || (command_state != COMMAND_IDLE && !sgl_cmd_req);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_state <= COMMAND_IDLE;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (sgl_cmd_req && ready) begin
            if (sgl_cmd_op == 2'd1) begin
              if (command_walk_start)
                command_state <= COMMAND_WALK;
            end else if (sgl_cmd_op == 2'd2) begin
              command_state <= COMMAND_READ;
            end else begin
              command_state <= COMMAND_DONE;
            end
          end
        end
        COMMAND_WALK:    if (!walk_active) command_state <= COMMAND_DONE;
        COMMAND_READ:    if (command_read_issue) command_state <= COMMAND_CAPTURE;
        COMMAND_CAPTURE: if (tag_capture_ready) command_state <= COMMAND_DONE;
        default:         if (!sgl_cmd_req) command_state <= COMMAND_IDLE;
      endcase
    end
  end

  // The row read for a command is in tag_row two cycles after the read.
  logic command_read_d1;
  logic command_read_d2;

  assign tag_capture_ready = command_read_d2;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_read_d1 <= 1'b0;
      command_read_d2 <= 1'b0;
    end else begin
      command_read_d1 <= command_read_issue;
      command_read_d2 <= command_read_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_read_d2)
      sgl_cmd_tag_row <= tag_row;
  end

  // PORT SEQUENCER
  port_state_t port_state;
  logic        port_install;    // read-modify-write belongs to a fill install, else a flush step
  logic        install_pending;
  logic [7:0]  install_set;
  logic [7:0]  rmw_set;

  assign install_pending = fill_valid_q && fill_matched_q;
  assign install_set     = pending_index[0][7:0] ^ pending_task[0][7:0];

  logic idle_init;
  logic idle_install;
  logic idle_lookup;
  logic idle_step;
  logic idle_clear;
  logic idle_command;

  always_comb begin
    idle_init    = 1'b0;
    idle_install = 1'b0;
    idle_lookup  = 1'b0;
    idle_step    = 1'b0;
    idle_clear   = 1'b0;
    idle_command = 1'b0;
    if (port_state == PORT_IDLE) begin
      if (init_active)
        idle_init = 1'b1;
      else if (install_pending)
        idle_install = 1'b1;
      else if (lookup_request)
        idle_lookup = 1'b1;
      else if (walk_active && !walk_all)
        idle_step = 1'b1;
      else if (walk_active)
        idle_clear = 1'b1;
      else if (command_state == COMMAND_READ)
        idle_command = 1'b1;
    end
  end

  assign lookup_grant       = idle_lookup;
  assign command_read_issue = idle_command;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE:  if (idle_install || idle_step) port_state <= PORT_WAIT;
        PORT_WAIT:  port_state <= PORT_WRITE;
        default:    port_state <= PORT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (idle_install || idle_step) begin
      port_install <= idle_install;
      rmw_set      <= idle_install ? install_set : walk_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_read_q  <= 1'b0;
      data_read_q <= 1'b0;
    end else begin
      tag_read_q  <= idle_install || idle_lookup || idle_step || idle_command;
      data_read_q <= idle_lookup;
    end
  end

  // INSTALL AND FLUSH ROW
  logic [9:0]  install_task;
  logic [19:0] install_index;
  logic        match0;
  logic        match1;
  logic        install_way;
  logic [31:0] install_half;
  logic [63:0] install_row;
  logic [63:0] flush_row;
  logic        port_writing;

  assign install_task  = pending_task[0];
  assign install_index = pending_index[0];
  assign match0        = tag_row[31] && tag_row[29:20] == install_task && tag_row[19:0] == install_index;
  assign match1        = tag_row[63] && tag_row[61:52] == install_task && tag_row[51:32] == install_index;
  assign install_way   = match0 ? 1'b0 : (match1 ? 1'b1 : tag_row[30]);
  assign install_half  = {1'b1, 1'b0, install_task, install_index};

  // The replacement bit in way 0 points at the way that was not written last.
  always_comb begin
    install_row = tag_row;
    if (install_way) begin
      install_row[63:32] = install_half;
      install_row[30]    = 1'b0;
    end else begin
      install_row[31:0] = install_half;
      install_row[30]   = 1'b1;
    end
  end

  always_comb begin
    flush_row = tag_row;
    if (tag_row[29:20] == walk_task)
      flush_row[31] = 1'b0;
    if (tag_row[61:52] == walk_task)
      flush_row[63] = 1'b0;
  end

  assign port_writing = port_state == PORT_WRITE;
  assign install_done = port_writing && port_install;
  assign walk_step    = (port_writing && !port_install) || idle_clear;

  // MACRO PINS
  always_comb begin
    tag_enable     = 1'b0;
    tag_write      = 1'b0;
    tag_address    = lookup_set;
    tag_write_data = 64'd0;
    data_enable[0] = 1'b0;
    data_enable[1] = 1'b0;
    data_write[0]  = 1'b0;
    data_write[1]  = 1'b0;
    data_address   = lookup_set;
    if (port_writing) begin
      tag_enable     = 1'b1;
      tag_write      = 1'b1;
      tag_address    = rmw_set;
      tag_write_data = port_install ? install_row : flush_row;
      data_address   = rmw_set;
      if (port_install) begin
        data_enable[install_way] = 1'b1;
        data_write[install_way]  = 1'b1;
      end
    end else if (idle_init) begin
      tag_enable  = 1'b1;
      tag_write   = 1'b1;
      tag_address = init_set;
    end else if (idle_install) begin
      tag_enable  = 1'b1;
      tag_address = install_set;
    end else if (idle_lookup) begin
      tag_enable     = 1'b1;
      data_enable[0] = 1'b1;
      data_enable[1] = 1'b1;
    end else if (idle_step || idle_clear) begin
      tag_enable  = 1'b1;
      tag_write   = idle_clear;
      tag_address = walk_set;
    end else if (idle_command) begin
      tag_enable  = 1'b1;
      tag_address = command_set;
    end
  end

endmodule
