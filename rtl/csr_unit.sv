// AXI4-Lite register slave on the register clock with command handshakes into the core.
module csr_unit (
  input  logic         clk,
  input  logic         reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  input  logic         core_ready,
  input  logic         task_cmd_ack,
  input  logic [127:0] task_read_data,
  input  logic         sgl_cmd_ack,
  input  logic [63:0]  sgl_tag_row,
  input  logic [383:0] counter_values,
  output logic [63:12] list_base,
  output logic         task_cmd_req,
  output logic [1:0]   task_cmd_op,
  output logic [9:0]   task_cmd_index,
  output logic [127:0] task_cmd_data,
  output logic         sgl_cmd_req,
  output logic [1:0]   sgl_cmd_op,
  output logic [7:0]   sgl_cmd_set
);

  localparam logic [31:0] IdValue = 32'h4B44_4450;
  localparam logic [1:0]  RespOkay   = 2'd0;
  localparam logic [1:0]  RespSlave  = 2'd2;
  localparam logic [1:0]  RespDecode = 2'd3;

  // Word addresses, byte address bits 1:0 are ignored.
  localparam logic [9:0] AddrId          = 10'h000;
  localparam logic [9:0] AddrStatus      = 10'h002;
  localparam logic [9:0] AddrListBaseLow = 10'h004;
  localparam logic [9:0] AddrListBaseHigh = 10'h005;
  localparam logic [9:0] AddrTaskData0   = 10'h008;
  localparam logic [9:0] AddrTaskData3   = 10'h00B;
  localparam logic [9:0] AddrTaskCommand = 10'h00C;
  localparam logic [9:0] AddrSglCommand  = 10'h010;
  localparam logic [9:0] AddrSglTag0     = 10'h011;
  localparam logic [9:0] AddrSglTag1     = 10'h012;
  localparam logic [9:0] AddrCounter0    = 10'h020;
  localparam logic [9:0] AddrCounter11   = 10'h02B;

  // REGISTERS
  logic [31:12] list_base_low;
  logic [31:0]  list_base_high;
  logic [31:0]  task_data [4];
  logic [9:0]   task_index;
  logic [1:0]   task_op;
  logic [7:0]   sgl_set;
  logic [1:0]   sgl_op;
  logic [63:0]  sgl_tag;

  assign list_base      = {list_base_high, list_base_low};
  assign task_cmd_op    = task_op;
  assign task_cmd_index = task_index;
  assign task_cmd_data  = {task_data[3], task_data[2], task_data[1], task_data[0]};
  assign sgl_cmd_op     = sgl_op;
  assign sgl_cmd_set    = sgl_set;

  // Byte-enable merge of one register word.
  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data,
                                              input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
  endfunction

  // COMMAND STATE
  // A command is busy from the write that starts it until the core has dropped its acknowledge.
  logic task_busy;
  logic sgl_busy;
  logic task_waiting;
  logic sgl_waiting;

  assign task_busy = task_cmd_req | task_waiting | task_cmd_ack;
  assign sgl_busy  = sgl_cmd_req | sgl_waiting | sgl_cmd_ack;

  // HANDSHAKE OUTPUTS
  // The readies and valids are masked in the first cycle of a register reset, before the
  // registers behind them have been cleared, so that no transfer is taken during the reset.
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;

  assign csr_awready = awready_q & ~reset;
  assign csr_wready  = wready_q & ~reset;
  assign csr_bvalid  = bvalid_q & ~reset;
  assign csr_arready = arready_q & ~reset;
  assign csr_rvalid  = rvalid_q & ~reset;

  // WRITE CHANNEL
  logic [9:0]  write_word;
  logic        write_accept;
  logic        write_decode_error;
  logic        write_busy_error;
  logic [9:0]  task_index_next;
  logic [1:0]  task_op_next;
  logic [7:0]  sgl_set_next;
  logic [1:0]  sgl_op_next;
  logic [31:12] list_base_low_next;
  logic        task_command_write;
  logic        sgl_command_write;

  assign write_word   = csr_awaddr[11:2];
  assign write_accept = csr_awready & csr_awvalid & csr_wvalid;

  always_comb begin
    write_decode_error = 1'b0;
    if ((write_word != AddrId) & (write_word != AddrStatus) & (write_word != AddrListBaseLow)
        & (write_word != AddrListBaseHigh) & ((write_word < AddrTaskData0) | (write_word > AddrTaskCommand))
        & ((write_word < AddrSglCommand) | (write_word > AddrSglTag1))
        & ((write_word < AddrCounter0) | (write_word > AddrCounter11))) begin
      write_decode_error = 1'b1;
    end
  end

  assign task_index_next[7:0]      = csr_wstrb[0] ? csr_wdata[7:0] : task_index[7:0];
  assign task_index_next[9:8]      = csr_wstrb[1] ? csr_wdata[9:8] : task_index[9:8];
  assign task_op_next              = csr_wstrb[2] ? csr_wdata[17:16] : task_op;
  assign sgl_set_next              = csr_wstrb[0] ? csr_wdata[7:0] : sgl_set;
  assign sgl_op_next               = csr_wstrb[1] ? csr_wdata[9:8] : sgl_op;
  assign list_base_low_next[15:12] = csr_wstrb[1] ? csr_wdata[15:12] : list_base_low[15:12];
  assign list_base_low_next[23:16] = csr_wstrb[2] ? csr_wdata[23:16] : list_base_low[23:16];
  assign list_base_low_next[31:24] = csr_wstrb[3] ? csr_wdata[31:24] : list_base_low[31:24];

  assign write_busy_error   = ((write_word == AddrTaskCommand) & task_busy)
                            | ((write_word == AddrSglCommand) & sgl_busy);
  assign task_command_write = write_accept & (write_word == AddrTaskCommand) & ~task_busy;
  assign sgl_command_write  = write_accept & (write_word == AddrSglCommand) & ~sgl_busy;

  // AW and W are taken together in one cycle, with both readies raised once both valids are seen.
  always_ff @(posedge clk) begin
    if (reset) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      csr_bresp <= RespOkay;
    end else begin
      awready_q <= csr_awvalid & csr_wvalid & ~awready_q & ~bvalid_q;
      wready_q  <= csr_awvalid & csr_wvalid & ~awready_q & ~bvalid_q;
      if (write_accept) begin
        bvalid_q <= 1'b1;
        if (write_decode_error) begin
          csr_bresp <= RespDecode;
        end else if (write_busy_error) begin
          csr_bresp <= RespSlave;
        end else begin
          csr_bresp <= RespOkay;
        end
      end else if (csr_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_base_low  <= 20'd0;
      list_base_high <= 32'd0;
    end else if (write_accept) begin
      if (write_word == AddrListBaseLow) begin
        list_base_low <= list_base_low_next;
      end
      if (write_word == AddrListBaseHigh) begin
        list_base_high <= merge_bytes(list_base_high, csr_wdata, csr_wstrb);
      end
    end
  end

  // TASK COMMAND
  always_ff @(posedge clk) begin
    if (reset) begin
      task_index   <= 10'd0;
      task_op      <= 2'd0;
      task_cmd_req <= 1'b0;
      task_waiting <= 1'b0;
    end else begin
      if (task_command_write) begin
        task_index   <= task_index_next;
        task_op      <= task_op_next;
        task_cmd_req <= task_op_next != 2'd0;
      end else if (task_cmd_req & task_cmd_ack) begin
        task_cmd_req <= 1'b0;
        task_waiting <= 1'b1;
      end else if (task_waiting & ~task_cmd_ack) begin
        task_waiting <= 1'b0;
      end
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_task_data
    always_ff @(posedge clk) begin
      if (reset) begin
        task_data[word] <= 32'd0;
      end else if (task_cmd_req & task_cmd_ack & (task_op == 2'd2)) begin
        task_data[word] <= task_read_data[32*word +: 32];
      end else if (write_accept & (write_word == AddrTaskData0 + 10'(word))) begin
        task_data[word] <= merge_bytes(task_data[word], csr_wdata, csr_wstrb);
      end
    end
  end

  // SGL COMMAND
  always_ff @(posedge clk) begin
    if (reset) begin
      sgl_set     <= 8'd0;
      sgl_op      <= 2'd0;
      sgl_cmd_req <= 1'b0;
      sgl_waiting <= 1'b0;
      sgl_tag     <= 64'd0;
    end else begin
      if (sgl_command_write) begin
        sgl_set     <= sgl_set_next;
        sgl_op      <= sgl_op_next;
        sgl_cmd_req <= (sgl_op_next == 2'd1) | (sgl_op_next == 2'd2);
      end else if (sgl_cmd_req & sgl_cmd_ack) begin
        sgl_cmd_req <= 1'b0;
        sgl_waiting <= 1'b1;
        if (sgl_op == 2'd2) begin
          sgl_tag <= sgl_tag_row;
        end
      end else if (sgl_waiting & ~sgl_cmd_ack) begin
        sgl_waiting <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  logic [9:0]  read_word;
  logic        read_accept;
  logic [31:0] read_value;
  logic [1:0]  read_resp;

  assign read_accept = csr_arready & csr_arvalid;

  // The read address is registered on every edge. arready rises a cycle after arvalid, so the
  // register holds the address by the accepting edge. Verilator 5.046 evaluated the range decode of
  // the port only at start-up (TASK_DATA, COUNTER and DECERR reads came back 0 with OKAY), and the
  // register also takes the port off the decode path.
  always_ff @(posedge clk) begin
    read_word <= csr_araddr[11:2];
  end

  always_comb begin
    read_value = 32'd0;
    read_resp  = RespOkay;
    case (read_word)
      AddrId:           read_value = IdValue;
      AddrStatus:       read_value = {29'd0, sgl_busy, task_busy, core_ready};
      AddrListBaseLow:  read_value = {list_base_low, 12'd0};
      AddrListBaseHigh: read_value = list_base_high;
      AddrTaskCommand:  read_value = {14'd0, task_op, 6'd0, task_index};
      AddrSglCommand:   read_value = {22'd0, sgl_op, sgl_set};
      AddrSglTag0:      read_value = sgl_tag[31:0];
      AddrSglTag1:      read_value = sgl_tag[63:32];
      default: begin
        if ((read_word >= AddrTaskData0) & (read_word <= AddrTaskData3)) begin
          read_value = task_data[read_word[1:0]];
        end else if ((read_word >= AddrCounter0) & (read_word <= AddrCounter11)) begin
          read_value = counter_values[32*read_word[3:0] +: 32];
        end else begin
          read_resp = RespDecode;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      csr_rresp <= RespOkay;
      csr_rdata <= 32'd0;
    end else begin
      arready_q <= csr_arvalid & ~arready_q & ~rvalid_q;
      if (read_accept) begin
        rvalid_q  <= 1'b1;
        csr_rresp <= read_resp;
        csr_rdata <= read_value;
      end else if (csr_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

endmodule
