// iSCSI data digest check and direct data placement for one receive direction.
module kudus_ddp #(
  parameter int COMBINE_MULTIPLIERS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         reg_clk_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic [255:0] toe_tdata,
  input  logic [31:0]  toe_tkeep,
  input  logic         toe_tlast,
  input  logic         toe_tvalid,
  output logic         toe_tready,
  input  logic [7:0]   toe_tuser_conn,
  input  logic [11:0]  toe_tuser_pdu,
  input  logic [24:0]  toe_tuser_offset,
  input  logic [15:0]  toe_tuser_length,

  output logic [3:0]   dma_awid,
  output logic [63:0]  dma_awaddr,
  output logic [7:0]   dma_awlen,
  output logic [2:0]   dma_awsize,
  output logic [1:0]   dma_awburst,
  output logic [3:0]   dma_awcache,
  output logic [2:0]   dma_awprot,
  output logic         dma_awvalid,
  input  logic         dma_awready,
  output logic [255:0] dma_wdata,
  output logic [31:0]  dma_wstrb,
  output logic         dma_wlast,
  output logic         dma_wvalid,
  input  logic         dma_wready,
  input  logic [3:0]   dma_bid,
  input  logic [1:0]   dma_bresp,
  input  logic         dma_bvalid,
  output logic         dma_bready,

  output logic [127:0] sgl_req_data,
  output logic         sgl_req_valid,
  input  logic         sgl_req_ready,
  input  logic [127:0] sgl_fill_data,
  input  logic         sgl_fill_valid,
  output logic         sgl_fill_ready,

  output logic [63:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic reg_clk;
  logic core_reset;
  logic reg_reset;

  clock_unit u_clock (
    .core_clk      (core_clk),
    .reg_clk_phase (reg_clk_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .reg_clk       (reg_clk),
    .core_reset    (core_reset),
    .reg_reset     (reg_reset)
  );

  // READY AND HOLD
  logic task_ready;
  logic combine_ready;
  logic place_ready;
  logic core_ready;
  logic task_hold;
  logic place_hold;
  logic event_hold;
  logic ingress_hold;

  assign core_ready   = task_ready & combine_ready & place_ready;
  assign ingress_hold = place_hold | task_hold | event_hold | ~core_ready;

  // INGRESS
  logic         lookup_valid;
  logic [31:0]  lookup_itt;
  logic [7:0]   lookup_conn;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic [1:0]   beat_kind;
  logic [7:0]   beat_conn;
  logic [11:0]  beat_pdu;
  logic [24:0]  beat_offset;
  logic [15:0]  beat_length;
  logic         ingress_tready;
  logic [1:0]   beats_done;
  logic [2:0]   added_owed;

  ingress u_ingress (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .toe_tdata        (toe_tdata),
    .toe_tkeep        (toe_tkeep),
    .toe_tlast        (toe_tlast),
    .toe_tvalid       (toe_tvalid),
    .toe_tuser_conn   (toe_tuser_conn),
    .toe_tuser_pdu    (toe_tuser_pdu),
    .toe_tuser_offset (toe_tuser_offset),
    .toe_tuser_length (toe_tuser_length),
    .toe_tready       (ingress_tready),
    .hold             (ingress_hold),
    .beats_done       (beats_done),
    .added_owed       (added_owed),
    .lookup_valid     (lookup_valid),
    .lookup_itt       (lookup_itt),
    .lookup_conn      (lookup_conn),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .beat_kind        (beat_kind),
    .beat_conn        (beat_conn),
    .beat_pdu         (beat_pdu),
    .beat_offset      (beat_offset),
    .beat_length      (beat_length)
  );

  // HEADER
  logic         place_valid;
  logic [31:0]  place_buffer_offset;
  logic         hdr_valid;
  logic [5:0]   hdr_opcode;
  logic [23:0]  hdr_dsl;
  logic [31:0]  hdr_itt;
  logic [7:0]   hdr_conn;
  logic [11:0]  hdr_pdu;
  logic [24:0]  hdr_offset;
  logic [15:0]  hdr_length;

  header_unit u_header (
    .clk               (core_clk),
    .reset             (core_reset),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_kind         (beat_kind),
    .beat_conn         (beat_conn),
    .beat_pdu          (beat_pdu),
    .beat_offset       (beat_offset),
    .beat_length       (beat_length),
    .place_valid         (place_valid),
    .place_buffer_offset (place_buffer_offset),
    .hdr_valid         (hdr_valid),
    .hdr_opcode        (hdr_opcode),
    .hdr_dsl           (hdr_dsl),
    .hdr_itt           (hdr_itt),
    .hdr_conn          (hdr_conn),
    .hdr_pdu           (hdr_pdu),
    .hdr_offset        (hdr_offset),
    .hdr_length        (hdr_length)
  );

  // TASK TABLE
  logic         entry_valid;
  logic         entry_hit;
  logic [9:0]   entry_task;
  logic [19:0]  entry_list_index;
  logic [2:0]   entry_page_code;
  logic [15:0]  entry_first_offset;
  logic [31:0]  entry_expected;
  logic         bcount_valid;
  logic [9:0]   bcount_task;
  logic [12:0]  bcount_bytes;
  logic         bcount_ready;
  logic         digest_valid;
  logic         digest_good;
  logic [11:0]  digest_pdu;
  logic [31:0]  digest_itt;
  logic [7:0]   digest_conn;
  logic [23:0]  digest_dsl;
  logic         task_event_valid;
  logic [63:0]  task_event_data;
  logic         task_event_ready;
  logic         task_cmd_req;
  logic [1:0]   task_cmd_op;
  logic [9:0]   task_cmd_index;
  logic [127:0] task_cmd_data;
  logic         task_cmd_ack;
  logic [127:0] task_read_data;
  logic         flush_req;
  logic [9:0]   flush_task;
  logic         flush_done;

  task_unit u_task (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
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
    .event_ready        (task_event_ready),
    .cmd_req            (task_cmd_req),
    .cmd_op             (task_cmd_op),
    .cmd_index          (task_cmd_index),
    .cmd_data           (task_cmd_data),
    .flush_done         (flush_done),
    .ready              (task_ready),
    .entry_valid        (entry_valid),
    .entry_hit          (entry_hit),
    .entry_task         (entry_task),
    .entry_list_index   (entry_list_index),
    .entry_page_code    (entry_page_code),
    .entry_first_offset (entry_first_offset),
    .entry_expected     (entry_expected),
    .bcount_ready       (bcount_ready),
    .hold               (task_hold),
    .event_valid        (task_event_valid),
    .event_data         (task_event_data),
    .cmd_ack            (task_cmd_ack),
    .cmd_read_data      (task_read_data),
    .flush_req          (flush_req),
    .flush_task         (flush_task)
  );

  // DIGEST
  logic         part_valid;
  logic [31:0]  part_crc;
  logic [24:0]  part_exponent;
  logic [15:0]  part_length;
  logic [24:0]  part_total;
  logic [11:0]  part_pdu;
  logic [31:0]  part_itt;
  logic [7:0]   part_conn;
  logic [23:0]  part_dsl;

  crc_unit u_crc (
    .clk           (core_clk),
    .reset         (core_reset),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_kind     (beat_kind),
    .beat_offset   (beat_offset),
    .beat_length   (beat_length),
    .hdr_valid     (hdr_valid),
    .hdr_opcode    (hdr_opcode),
    .hdr_dsl       (hdr_dsl),
    .hdr_itt       (hdr_itt),
    .hdr_conn      (hdr_conn),
    .hdr_pdu       (hdr_pdu),
    .hdr_offset    (hdr_offset),
    .hdr_length    (hdr_length),
    .part_valid    (part_valid),
    .part_crc      (part_crc),
    .part_exponent (part_exponent),
    .part_length   (part_length),
    .part_total    (part_total),
    .part_pdu      (part_pdu),
    .part_itt      (part_itt),
    .part_conn     (part_conn),
    .part_dsl      (part_dsl)
  );

  combine_unit #(
    .MULTIPLIERS (COMBINE_MULTIPLIERS)
  ) u_combine (
    .clk           (core_clk),
    .reset         (core_reset),
    .part_valid    (part_valid),
    .part_crc      (part_crc),
    .part_exponent (part_exponent),
    .part_length   (part_length),
    .part_total    (part_total),
    .part_pdu      (part_pdu),
    .part_itt      (part_itt),
    .part_conn     (part_conn),
    .part_dsl      (part_dsl),
    .ready         (combine_ready),
    .digest_valid  (digest_valid),
    .digest_good   (digest_good),
    .digest_pdu    (digest_pdu),
    .digest_itt    (digest_itt),
    .digest_conn   (digest_conn),
    .digest_dsl    (digest_dsl)
  );

  // PLACEMENT
  logic [63:12] list_base;
  logic         sgl_cmd_req;
  logic [1:0]   sgl_cmd_op;
  logic [7:0]   sgl_cmd_set;
  logic         sgl_cmd_ack;
  logic [63:0]  sgl_tag_row;
  logic         place_event_valid;
  logic [63:0]  place_event_data;
  logic         place_event_ready;
  logic         sgl_miss_pulse;
  logic         burst_pulse;
  logic         place_awvalid;
  logic         place_wvalid;
  logic         place_bready;
  logic         place_req_valid;
  logic         place_fill_ready;

  place_unit u_place (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_kind          (beat_kind),
    .hdr_valid          (place_valid),
    .hdr_opcode         (hdr_opcode),
    .hdr_dsl            (hdr_dsl),
    .hdr_itt            (hdr_itt),
    .hdr_buffer_offset  (place_buffer_offset),
    .hdr_conn           (hdr_conn),
    .hdr_pdu            (hdr_pdu),
    .hdr_offset         (hdr_offset),
    .hdr_length         (hdr_length),
    .digest_valid       (digest_valid),
    .digest_good        (digest_good),
    .entry_valid        (entry_valid),
    .entry_hit          (entry_hit),
    .entry_task         (entry_task),
    .entry_list_index   (entry_list_index),
    .entry_page_code    (entry_page_code),
    .entry_first_offset (entry_first_offset),
    .entry_expected     (entry_expected),
    .list_base          (list_base),
    .dma_awid           (dma_awid),
    .dma_awaddr         (dma_awaddr),
    .dma_awlen          (dma_awlen),
    .dma_awsize         (dma_awsize),
    .dma_awburst        (dma_awburst),
    .dma_awcache        (dma_awcache),
    .dma_awprot         (dma_awprot),
    .dma_awvalid        (place_awvalid),
    .dma_awready        (dma_awready),
    .dma_wdata          (dma_wdata),
    .dma_wstrb          (dma_wstrb),
    .dma_wlast          (dma_wlast),
    .dma_wvalid         (place_wvalid),
    .dma_wready         (dma_wready),
    .dma_bid            (dma_bid),
    .dma_bresp          (dma_bresp),
    .dma_bvalid         (dma_bvalid),
    .dma_bready         (place_bready),
    .sgl_req_data       (sgl_req_data),
    .sgl_req_valid      (place_req_valid),
    .sgl_req_ready      (sgl_req_ready),
    .sgl_fill_data      (sgl_fill_data),
    .sgl_fill_valid     (sgl_fill_valid),
    .sgl_fill_ready     (place_fill_ready),
    .bcount_valid       (bcount_valid),
    .bcount_task        (bcount_task),
    .bcount_bytes       (bcount_bytes),
    .bcount_ready       (bcount_ready),
    .flush_req          (flush_req),
    .flush_task         (flush_task),
    .flush_done         (flush_done),
    .sgl_cmd_req        (sgl_cmd_req),
    .sgl_cmd_op         (sgl_cmd_op),
    .sgl_cmd_set        (sgl_cmd_set),
    .sgl_cmd_ack        (sgl_cmd_ack),
    .sgl_cmd_tag_row    (sgl_tag_row),
    .event_ready        (place_event_ready),
    .ready              (place_ready),
    .hold               (place_hold),
    .beats_done         (beats_done),
    .added_owed         (added_owed),
    .event_valid        (place_event_valid),
    .event_data         (place_event_data),
    .sgl_miss_pulse     (sgl_miss_pulse),
    .burst_pulse        (burst_pulse)
  );

  // EVENTS AND COUNTERS
  logic [383:0] counter_values;
  logic         event_valid;

  event_unit u_event (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .task_event_valid  (task_event_valid),
    .task_event_data   (task_event_data),
    .task_event_ready  (task_event_ready),
    .place_event_valid (place_event_valid),
    .place_event_data  (place_event_data),
    .place_event_ready (place_event_ready),
    .digest_valid      (digest_valid),
    .digest_good       (digest_good),
    .digest_pdu        (digest_pdu),
    .digest_itt        (digest_itt),
    .digest_conn       (digest_conn),
    .segment_pulse     (hdr_valid),
    .sgl_miss_pulse    (sgl_miss_pulse),
    .burst_pulse       (burst_pulse),
    .evt_ready         (evt_ready),
    .hold              (event_hold),
    .evt_data          (evt_data),
    .evt_valid         (event_valid),
    .counter_values    (counter_values)
  );

  // PORT MASKS
  // The unit registers clear one edge after the staged reset rises, so every handshake signal is
  // also gated by the staged reset. No valid then lingers into the reset and no port takes a
  // transfer while the logic behind it is in reset.
  assign toe_tready     = ingress_tready & ~core_reset;
  assign dma_awvalid    = place_awvalid & ~core_reset;
  assign dma_wvalid     = place_wvalid & ~core_reset;
  assign dma_bready     = place_bready & ~core_reset;
  assign sgl_req_valid  = place_req_valid & ~core_reset;
  assign sgl_fill_ready = place_fill_ready & ~core_reset;
  assign evt_valid      = event_valid & ~core_reset;

  // REGISTERS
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
    .core_ready     (core_ready),
    .task_cmd_ack   (task_cmd_ack),
    .task_read_data (task_read_data),
    .sgl_cmd_ack    (sgl_cmd_ack),
    .sgl_tag_row    (sgl_tag_row),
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

endmodule
