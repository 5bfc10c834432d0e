// Outstanding burst table by AXI ID: byte credit on OKAY, events on errors and strays.
module burst_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         allocate,
  input  logic [9:0]   allocate_task,
  input  logic [12:0]  allocate_bytes,
  output logic         id_available,
  output logic [3:0]   free_id,
  output logic         table_empty,

  input  logic         transfer_valid,
  input  logic [3:0]   transfer_id,

  input  logic         response_valid,
  input  logic [3:0]   response_id,
  input  logic [1:0]   response_code,
  input  logic         response_delayed,
  input  logic         skid_fresh,
  input  logic [3:0]   skid_id,
  output logic         response_taken,

  output logic         bcount_valid,
  output logic [9:0]   bcount_task,
  output logic [12:0]  bcount_bytes,
  input  logic         bcount_ready,

  output logic         event_valid,
  output logic [63:0]  event_data,
  input  logic         event_taken,

  input  logic [9:0]   query_task,
  output logic         query_busy
);

  localparam logic [3:0] CODE_WRITE_ERROR = 4'd4;
  localparam logic [3:0] CODE_UNMATCHED_B = 4'd5;

  logic [15:0] entry_valid;     // allocated
  logic [15:0] entry_in_use;    // AW transferred, response not yet taken
  logic [9:0]  entry_task [16];
  logic [12:0] entry_bytes [16];

  // ALLOCATION
  always_comb begin
    free_id = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (!entry_valid[i])
        free_id = 4'(i);
    end
  end

  assign id_available = entry_valid != 16'hFFFF;
  assign table_empty  = entry_valid == 16'd0;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [9:0]  task_value;
    logic [12:0] bytes_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && free_id == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      task_value  <= allocate_task;
      bytes_value <= allocate_bytes;
    end

    assign entry_task[i]  = task_value;
    assign entry_bytes[i] = bytes_value;
  end

  // RESPONSES
  // A response matches only an ID whose AW was transferred before the edge that took it. An ID
  // allocated to a burst still waiting in the write master stays allocated when a response for it
  // is dropped.
  logic       matched;
  logic       okay;
  logic [9:0] response_task;
  logic       skid_in_use;

  always_ff @(posedge clk) begin
    if (skid_fresh)
      skid_in_use <= entry_in_use[skid_id];
  end

  assign matched       = entry_in_use[response_id] && (!response_delayed || skid_in_use);
  assign okay          = response_code == 2'd0;
  assign response_task = entry_task[response_id];

  always_comb begin
    response_taken = 1'b0;
    if (response_valid) begin
      if (matched && okay)
        response_taken = !bcount_valid || bcount_ready;
      else
        response_taken = !event_valid || event_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid  <= 16'd0;
      entry_in_use <= 16'd0;
      bcount_valid <= 1'b0;
      event_valid  <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (allocate && free_id == 4'(i))
          entry_valid[i] <= 1'b1;
        else if (response_taken && matched && response_id == 4'(i))
          entry_valid[i] <= 1'b0;
        if (transfer_valid && transfer_id == 4'(i))
          entry_in_use[i] <= 1'b1;
        else if (response_taken && matched && response_id == 4'(i))
          entry_in_use[i] <= 1'b0;
      end
      if (response_taken && matched && okay)
        bcount_valid <= 1'b1;
      else if (bcount_ready)
        bcount_valid <= 1'b0;
      if (response_taken && !(matched && okay))
        event_valid <= 1'b1;
      else if (event_taken)
        event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_taken && matched && okay) begin
      bcount_task  <= response_task;
      bcount_bytes <= entry_bytes[response_id];
    end
    if (response_taken && !(matched && okay)) begin
      event_data <= {matched ? CODE_WRITE_ERROR : CODE_UNMATCHED_B, 20'd0,
                     matched ? response_task : 10'd0, 8'd0, 16'd0, response_id, response_code};
    end
  end

  // FLUSH QUERY
  always_ff @(posedge clk) begin
    if (reset) begin
      query_busy <= 1'b1;
    end else begin
      query_busy <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (entry_valid[i] && entry_task[i] == query_task)
          query_busy <= 1'b1;
      end
    end
  end

endmodule
