// Place unit: maps Data-In payload to host addresses and writes it over the AXI4 master.
module place_unit (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic [31:0]   beat_keep,
  input  logic          beat_last,
  input  logic [1:0]    beat_kind,

  input  logic          hdr_valid,
  input  logic [5:0]    hdr_opcode,
  input  logic [23:0]   hdr_dsl,
  input  logic [31:0]   hdr_itt,
  input  logic [31:0]   hdr_buffer_offset,
  input  logic [7:0]    hdr_conn,
  input  logic [11:0]   hdr_pdu,
  input  logic [24:0]   hdr_offset,
  input  logic [15:0]   hdr_length,

  input  logic          digest_valid,
  input  logic          digest_good,

  input  logic          entry_valid,
  input  logic          entry_hit,
  input  logic [9:0]    entry_task,
  input  logic [19:0]   entry_list_index,
  input  logic [2:0]    entry_page_code,
  input  logic [15:0]   entry_first_offset,
  input  logic [31:0]   entry_expected,
  input  logic [63:12]  list_base,

  output logic          ready,
  output logic          hold,
  output logic [1:0]    beats_done,
  output logic [2:0]    added_owed,

  output logic [3:0]    dma_awid,
  output logic [63:0]   dma_awaddr,
  output logic [7:0]    dma_awlen,
  output logic [2:0]    dma_awsize,
  output logic [1:0]    dma_awburst,
  output logic [3:0]    dma_awcache,
  output logic [2:0]    dma_awprot,
  output logic          dma_awvalid,
  input  logic          dma_awready,
  output logic [255:0]  dma_wdata,
  output logic [31:0]   dma_wstrb,
  output logic          dma_wlast,
  output logic          dma_wvalid,
  input  logic          dma_wready,
  input  logic [3:0]    dma_bid,
  input  logic [1:0]    dma_bresp,
  input  logic          dma_bvalid,
  output logic          dma_bready,

  output logic [127:0]  sgl_req_data,
  output logic          sgl_req_valid,
  input  logic          sgl_req_ready,
  input  logic [127:0]  sgl_fill_data,
  input  logic          sgl_fill_valid,
  output logic          sgl_fill_ready,

  output logic          bcount_valid,
  output logic [9:0]    bcount_task,
  output logic [12:0]   bcount_bytes,
  input  logic          bcount_ready,

  input  logic          flush_req,
  input  logic [9:0]    flush_task,
  output logic          flush_done,

  input  logic          sgl_cmd_req,
  input  logic [1:0]    sgl_cmd_op,
  input  logic [7:0]    sgl_cmd_set,
  output logic          sgl_cmd_ack,
  output logic [63:0]   sgl_cmd_tag_row,

  output logic          event_valid,
  output logic [63:0]   event_data,
  input  logic          event_ready,

  output logic          sgl_miss_pulse,
  output logic          burst_pulse
);

  // DATA BEATS
  logic [256:0] beat_head;
  logic         beat_available;
  logic         beat_pop;
  logic [4:0]   beat_count;

  gated_fifo #(
    .WIDTH (257),
    .DEPTH (16)
  ) u_beat_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (beat_valid && beat_kind == 2'd2),
    .push_data ({beat_last, beat_data}),
    .pop       (beat_pop),
    .head      (beat_head),
    .second    (),
    .not_empty (beat_available),
    .count     (beat_count)
  );

  // SEGMENT PLANNER
  logic         lookup_request;
  logic [7:0]   lookup_set;
  logic         lookup_grant;
  logic [63:0]  tag_row;
  logic [127:0] way0_element;
  logic [127:0] way1_element;
  logic         miss_valid;
  logic [9:0]   miss_task;
  logic [19:0]  miss_index;
  logic [63:0]  miss_address;
  logic         miss_accept;
  logic         fills_pending;
  logic         wdesc_push;
  logic [47:0]  wdesc_data;
  logic [3:0]   wdesc_count;
  logic         piece_push;
  logic [107:0] piece_data;
  logic [2:0]   piece_count;
  logic         planner_event_valid;
  logic [63:0]  planner_event_data;
  logic         planner_event_taken;
  logic         planner_hold;

  segment_planner u_planner (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_kind          (beat_kind),
    .hdr_valid          (hdr_valid),
    .hdr_opcode         (hdr_opcode),
    .hdr_dsl            (hdr_dsl),
    .hdr_itt            (hdr_itt[17:0]),
    .hdr_buffer_offset  (hdr_buffer_offset),
    .hdr_conn           (hdr_conn),
    .hdr_pdu            (hdr_pdu),
    .hdr_offset         (hdr_offset),
    .hdr_length         (hdr_length),
    .verdict_bad        (digest_valid && !digest_good),
    .entry_valid        (entry_valid),
    .entry_hit          (entry_hit),
    .entry_task         (entry_task),
    .entry_list_index   (entry_list_index),
    .entry_page_code    (entry_page_code),
    .entry_first_offset (entry_first_offset),
    .entry_expected     (entry_expected),
    .list_base          (list_base),
    .lookup_request     (lookup_request),
    .lookup_set         (lookup_set),
    .lookup_grant       (lookup_grant),
    .tag_row            (tag_row),
    .way0_element       (way0_element),
    .way1_element       (way1_element),
    .miss_valid         (miss_valid),
    .miss_task          (miss_task),
    .miss_index         (miss_index),
    .miss_address       (miss_address),
    .miss_accept        (miss_accept),
    .fills_pending      (fills_pending),
    .wdesc_push         (wdesc_push),
    .wdesc_data         (wdesc_data),
    .wdesc_free         (4'd8 - wdesc_count),
    .piece_push         (piece_push),
    .piece_data         (piece_data),
    .piece_free         ({1'b0, 3'd4 - piece_count}),
    .event_valid        (planner_event_valid),
    .event_data         (planner_event_data),
    .event_taken        (planner_event_taken),
    .sgl_miss_pulse     (sgl_miss_pulse),
    .hold               (planner_hold)
  );

  // SGL CACHE
  logic unmatched_fill;
  logic unmatched_fill_taken;
  logic flush_blocked;
  logic table_busy;

  sgl_cache u_cache (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lookup_request       (lookup_request),
    .lookup_set           (lookup_set),
    .lookup_grant         (lookup_grant),
    .tag_row              (tag_row),
    .way0_element         (way0_element),
    .way1_element         (way1_element),
    .miss_valid           (miss_valid),
    .miss_task            (miss_task),
    .miss_index           (miss_index),
    .miss_address         (miss_address),
    .miss_accept          (miss_accept),
    .fills_pending        (fills_pending),
    .sgl_req_data         (sgl_req_data),
    .sgl_req_valid        (sgl_req_valid),
    .sgl_req_ready        (sgl_req_ready),
    .sgl_fill_data        (sgl_fill_data),
    .sgl_fill_valid       (sgl_fill_valid),
    .sgl_fill_ready       (sgl_fill_ready),
    .unmatched_fill       (unmatched_fill),
    .unmatched_fill_taken (unmatched_fill_taken),
    .flush_req            (flush_req),
    .flush_task           (flush_task),
    .flush_blocked        (flush_blocked),
    .flush_done           (flush_done),
    .sgl_cmd_req          (sgl_cmd_req),
    .sgl_cmd_op           (sgl_cmd_op),
    .sgl_cmd_set          (sgl_cmd_set),
    .sgl_cmd_ack          (sgl_cmd_ack),
    .sgl_cmd_tag_row      (sgl_cmd_tag_row),
    .ready                (ready)
  );

  // DESCRIPTOR QUEUES
  logic [47:0] wdesc_head;
  logic [47:0] wdesc_second;
  logic        wdesc_available;
  logic        wdesc_pop;
  logic [107:0] piece_head;
  logic        piece_available;
  logic        piece_pop;

  gated_fifo #(
    .WIDTH (48),
    .DEPTH (8)
  ) u_wdesc_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (wdesc_push),
    .push_data (wdesc_data),
    .pop       (wdesc_pop),
    .head      (wdesc_head),
    .second    (wdesc_second),
    .not_empty (wdesc_available),
    .count     (wdesc_count)
  );

  gated_fifo #(
    .WIDTH (108),
    .DEPTH (4)
  ) u_piece_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (piece_push),
    .push_data (piece_data),
    .pop       (piece_pop),
    .head      (piece_head),
    .second    (),
    .not_empty (piece_available),
    .count     (piece_count)
  );

  // W DATAPATH
  logic         advance;
  logic         segment_end;
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic         control_valid;
  logic [31:0]  control_mask;
  logic [4:0]   control_shift;
  logic [31:0]  control_strobe;
  logic         control_last;
  logic         rotated_valid;
  logic [255:0] rotated_data;
  logic [31:0]  rotated_strobe;
  logic         rotated_last;
  logic         beat_stalled;
  logic         commit_push;
  logic [12:0]  commit_data;
  logic [12:0]  commit_head;
  logic         commit_valid;
  logic         commit_pop;
  logic [3:0]   commit_count;

  beat_sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .descriptor       (wdesc_head),
    .successor        (wdesc_second),
    .descriptor_valid (wdesc_available),
    .successor_valid  (wdesc_count >= 4'd2),
    .descriptor_pop   (wdesc_pop),
    .beat             (beat_head),
    .beat_available   (beat_available),
    .beat_pop         (beat_pop),
    .window_low       (window_low),
    .window_high      (window_high),
    .control_valid    (control_valid),
    .control_mask     (control_mask),
    .control_shift    (control_shift),
    .control_strobe   (control_strobe),
    .control_last     (control_last),
    .beats_done       (beats_done),
    .added_owed       (added_owed),
    .segment_end      (segment_end),
    .stalled          (beat_stalled),
    .commit_count     (commit_count),
    .commit_push      (commit_push),
    .commit_data      (commit_data)
  );

  gated_fifo #(
    .WIDTH (13),
    .DEPTH (8)
  ) u_commit_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (commit_push),
    .push_data (commit_data),
    .pop       (commit_pop),
    .head      (commit_head),
    .second    (),
    .not_empty (commit_valid),
    .count     (commit_count)
  );

  byte_rotator u_rotator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .advance        (advance),
    .window_low     (window_low),
    .window_high    (window_high),
    .control_valid  (control_valid),
    .control_mask   (control_mask),
    .control_shift  (control_shift),
    .control_strobe (control_strobe),
    .control_last   (control_last),
    .rotated_valid  (rotated_valid),
    .rotated_data   (rotated_data),
    .rotated_strobe (rotated_strobe),
    .rotated_last   (rotated_last)
  );

  // AW PATH
  logic        id_available;
  logic        table_empty;
  logic [3:0]  free_id;
  logic        burst_ready;
  logic        burst_valid;
  logic [3:0]  burst_id;
  logic [63:0] burst_address;
  logic [7:0]  burst_length;
  logic        allocate;
  logic [9:0]  allocate_task;
  logic [12:0] allocate_bytes;
  logic        piece_done;

  burst_planner u_burst_planner (
    .clk            (clk),
    .reset          (reset),
    .piece          (piece_head),
    .piece_valid    (piece_available),
    .piece_pop      (piece_pop),
    .commit_valid   (commit_valid),
    .commit         (commit_head),
    .commit_pop     (commit_pop),
    .id_available   (id_available),
    .table_empty    (table_empty),
    .free_id        (free_id),
    .burst_ready    (burst_ready),
    .burst_valid    (burst_valid),
    .burst_id       (burst_id),
    .burst_address  (burst_address),
    .burst_length   (burst_length),
    .allocate       (allocate),
    .allocate_task  (allocate_task),
    .allocate_bytes (allocate_bytes),
    .piece_done     (piece_done)
  );

  // AXI4 MASTER
  logic       response_valid;
  logic [3:0] response_id;
  logic [1:0] response_code;
  logic       response_delayed;
  logic       skid_fresh;
  logic [3:0] skid_id;
  logic       response_taken;
  logic [3:0] transfer_id;

  write_master u_master (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ready          (ready),
    .burst_valid    (burst_valid),
    .burst_id       (burst_id),
    .burst_address  (burst_address),
    .burst_length   (burst_length),
    .burst_ready    (burst_ready),
    .beat_valid     (rotated_valid),
    .beat_data      (rotated_data),
    .beat_strobe    (rotated_strobe),
    .beat_last      (rotated_last),
    .advance        (advance),
    .dma_awid       (dma_awid),
    .dma_awaddr     (dma_awaddr),
    .dma_awlen      (dma_awlen),
    .dma_awsize     (dma_awsize),
    .dma_awburst    (dma_awburst),
    .dma_awcache    (dma_awcache),
    .dma_awprot     (dma_awprot),
    .dma_awvalid    (dma_awvalid),
    .dma_awready    (dma_awready),
    .dma_wdata      (dma_wdata),
    .dma_wstrb      (dma_wstrb),
    .dma_wlast      (dma_wlast),
    .dma_wvalid     (dma_wvalid),
    .dma_wready     (dma_wready),
    .dma_bid        (dma_bid),
    .dma_bresp      (dma_bresp),
    .dma_bvalid     (dma_bvalid),
    .dma_bready     (dma_bready),
    .response_valid (response_valid),
    .response_id    (response_id),
    .response_code    (response_code),
    .response_delayed (response_delayed),
    .skid_fresh       (skid_fresh),
    .skid_id          (skid_id),
    .response_taken   (response_taken),
    .beat_stalled     (beat_stalled),
    .burst_pulse    (burst_pulse),
    .transfer_id    (transfer_id)
  );

  // BURST TABLE
  logic        table_event_valid;
  logic [63:0] table_event_data;
  logic        table_event_taken;

  burst_table u_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .allocate       (allocate),
    .allocate_task  (allocate_task),
    .allocate_bytes (allocate_bytes),
    .id_available   (id_available),
    .free_id        (free_id),
    .table_empty    (table_empty),
    .transfer_valid (burst_pulse),
    .transfer_id    (transfer_id),
    .response_valid (response_valid),
    .response_id    (response_id),
    .response_code    (response_code),
    .response_delayed (response_delayed),
    .skid_fresh       (skid_fresh),
    .skid_id          (skid_id),
    .response_taken   (response_taken),
    .bcount_valid   (bcount_valid),
    .bcount_task    (bcount_task),
    .bcount_bytes   (bcount_bytes),
    .bcount_ready   (bcount_ready),
    .event_valid    (table_event_valid),
    .event_data     (table_event_data),
    .event_taken    (table_event_taken),
    .query_task     (flush_task),
    .query_busy     (table_busy)
  );

  // FLUSH TRACKING
  // A flush waits for every segment whose task entry arrived before the request to leave the
  // sequencer, then for the pieces queued by then to reach the burst table, and then for the
  // table and the fills. The task unit sends no entry of the flushed task after the request.
  typedef enum logic [1:0] {
    TRACK_IDLE,
    TRACK_SEGMENTS,
    TRACK_PIECES,
    TRACK_CLEAR
  } track_state_t;

  track_state_t track_state;
  logic [5:0]   segments_entered;
  logic [5:0]   segments_left;
  logic [5:0]   segment_target;
  logic [5:0]   pieces_entered;
  logic [5:0]   pieces_left;
  logic [5:0]   piece_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      segments_entered <= 6'd0;
      segments_left    <= 6'd0;
      pieces_entered   <= 6'd0;
      pieces_left      <= 6'd0;
    end else begin
      segments_entered <= segments_entered + {5'd0, entry_valid};
      segments_left    <= segments_left + {5'd0, segment_end};
      pieces_entered   <= pieces_entered + {5'd0, piece_push};
      pieces_left      <= pieces_left + {5'd0, piece_done};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      track_state <= TRACK_IDLE;
    end else begin
      case (track_state)
        TRACK_IDLE: begin
          if (flush_req)
            track_state <= TRACK_SEGMENTS;
        end
        TRACK_SEGMENTS: begin
          if (segments_left == segment_target)
            track_state <= TRACK_PIECES;
        end
        TRACK_PIECES: begin
          if (pieces_left == piece_target)
            track_state <= TRACK_CLEAR;
        end
        default: begin
          if (!flush_req)
            track_state <= TRACK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (track_state == TRACK_IDLE)
      segment_target <= segments_entered + {5'd0, entry_valid};
    if (track_state == TRACK_SEGMENTS)
      piece_target <= pieces_entered + {5'd0, piece_push};
  end

  assign flush_blocked = table_busy || track_state != TRACK_CLEAR;

  // EVENTS
  logic event_load;

  assign event_load           = !event_valid || event_ready;
  assign table_event_taken    = event_load && table_event_valid;
  assign unmatched_fill_taken = event_load && !table_event_valid && unmatched_fill;
  assign planner_event_taken  = event_load && !table_event_valid && !unmatched_fill && planner_event_valid;

  always_ff @(posedge clk) begin
    if (reset)
      event_valid <= 1'b0;
    else if (event_load)
      event_valid <= table_event_valid || unmatched_fill || planner_event_valid;
  end

  always_ff @(posedge clk) begin
    if (table_event_taken)
      event_data <= table_event_data;
    else if (unmatched_fill_taken)
      event_data <= {4'd6, 60'd0};
    else if (planner_event_taken)
      event_data <= planner_event_data;
  end

  // HOLD
  assign hold = !ready || planner_hold || beat_count >= 5'd12;

endmodule
