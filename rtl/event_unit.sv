// Event unit: queues task, place and digest events onto the event stream and counts them.
module event_unit (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  input  logic           task_event_valid,
  input  logic [63:0]    task_event_data,
  output logic           task_event_ready,
  input  logic           place_event_valid,
  input  logic [63:0]    place_event_data,
  output logic           place_event_ready,

  input  logic           digest_valid,
  input  logic           digest_good,
  input  logic [11:0]    digest_pdu,
  input  logic [31:0]    digest_itt,
  input  logic [7:0]     digest_conn,

  input  logic           segment_pulse,
  input  logic           sgl_miss_pulse,
  input  logic           burst_pulse,

  output logic           hold,
  output logic [63:0]    evt_data,
  output logic           evt_valid,
  input  logic           evt_ready,
  output logic [12*32-1:0] counter_values
);

  localparam logic [3:0] CODE_DIGEST = 4'd2;

  // Digest verdicts have no ready, so other sources stop at half the queue to keep room for them.
  localparam int DEPTH         = 16;
  localparam int SHARED_LIMIT  = 8;

  // SOURCES
  logic        digest_event;
  logic [63:0] digest_data;
  logic [4:0]  count;
  logic        shared_room;
  logic        push;
  logic [63:0] push_data;

  assign digest_event = digest_valid && !digest_good;
  assign digest_data  = {CODE_DIGEST, digest_conn, digest_pdu, digest_itt[9:0], digest_itt[17:10], 22'd0};
  assign shared_room  = count < 5'(SHARED_LIMIT);

  // Digest events win, then task events, then place events.
  assign task_event_ready  = shared_room && !digest_event;
  assign place_event_ready = shared_room && !digest_event && !task_event_valid;
  assign push              = digest_event || (task_event_valid && task_event_ready) || (place_event_valid && place_event_ready);
  assign push_data         = digest_event ? digest_data : (task_event_valid ? task_event_data : place_event_data);

  // QUEUE
  logic [63:0] head;
  logic        available;
  logic        pop;

  gated_fifo #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .second    (),
    .not_empty (available),
    .count     (count)
  );

  assign hold = count >= 5'(SHARED_LIMIT);

  // OUTPUT REGISTER
  logic output_load;
  logic output_clk;

  assign output_load = !evt_valid || evt_ready;
  assign pop         = output_load && available;

  always_ff @(posedge clk) begin
    if (reset)
      evt_valid <= 1'b0;
    else if (output_load)
      evt_valid <= available;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    evt_data <= head;
  end

  // COUNTERS
  logic [31:0] counter [12];
  logic        delivered;
  logic [3:0]  delivered_code;

  // A delivery is counted one cycle later, to keep evt_ready off the counter adders.
  always_ff @(posedge clk) begin
    if (reset)
      delivered <= 1'b0;
    else
      delivered <= evt_valid && evt_ready;
  end

  always_ff @(posedge clk) begin
    delivered_code <= evt_data[63:60];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 12; i++)
        counter[i] <= 32'd0;
    end else begin
      if (segment_pulse)
        counter[0] <= counter[0] + 32'd1;
      for (int code = 1; code <= 9; code++) begin
        if (delivered && delivered_code == 4'(code))
          counter[code] <= counter[code] + 32'd1;
      end
      if (sgl_miss_pulse)
        counter[10] <= counter[10] + 32'd1;
      if (burst_pulse)
        counter[11] <= counter[11] + 32'd1;
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_counter
    assign counter_values[i*32 +: 32] = counter[i];
  end

endmodule
