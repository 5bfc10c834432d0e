`timescale 1ns/1ps
module reset_tb;
  localparam int CHECK_CYCLES = 700;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_clk_phase = 1'b0;
  logic         unknown_valid = 1'b0;
  wire  [7:0]   scan_out;
  wire          toe_tready;
  wire  [3:0]   dma_awid;
  wire  [63:0]  dma_awaddr;
  wire  [7:0]   dma_awlen;
  wire  [2:0]   dma_awsize;
  wire  [1:0]   dma_awburst;
  wire  [3:0]   dma_awcache;
  wire  [2:0]   dma_awprot;
  wire          dma_awvalid;
  wire  [255:0] dma_wdata;
  wire  [31:0]  dma_wstrb;
  wire          dma_wlast;
  wire          dma_wvalid;
  wire          dma_bready;
  wire  [127:0] sgl_req_data;
  wire          sgl_req_valid;
  wire          sgl_fill_ready;
  wire  [63:0]  evt_data;
  wire          evt_valid;
  wire          csr_awready;
  wire          csr_wready;
  wire  [1:0]   csr_bresp;
  wire          csr_bvalid;
  wire          csr_arready;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_rvalid;

  kudus_ddp dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n), .reg_clk_phase(reg_clk_phase),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .toe_tdata(256'd0), .toe_tkeep(32'd0), .toe_tlast(1'b0), .toe_tvalid(unknown_valid), .toe_tready(toe_tready),
    .toe_tuser_conn(8'd0), .toe_tuser_pdu(12'd0), .toe_tuser_offset(25'd0), .toe_tuser_length(16'd0),
    .dma_awid(dma_awid), .dma_awaddr(dma_awaddr), .dma_awlen(dma_awlen), .dma_awsize(dma_awsize),
    .dma_awburst(dma_awburst), .dma_awcache(dma_awcache), .dma_awprot(dma_awprot), .dma_awvalid(dma_awvalid),
    .dma_awready(1'b0), .dma_wdata(dma_wdata), .dma_wstrb(dma_wstrb), .dma_wlast(dma_wlast),
    .dma_wvalid(dma_wvalid), .dma_wready(1'b0), .dma_bid(4'd0), .dma_bresp(2'd0), .dma_bvalid(unknown_valid),
    .dma_bready(dma_bready), .sgl_req_data(sgl_req_data), .sgl_req_valid(sgl_req_valid), .sgl_req_ready(1'b0),
    .sgl_fill_data(128'd0), .sgl_fill_valid(unknown_valid), .sgl_fill_ready(sgl_fill_ready),
    .evt_data(evt_data), .evt_valid(evt_valid), .evt_ready(1'b0),
    .csr_awaddr(12'd0), .csr_awvalid(unknown_valid), .csr_awready(csr_awready), .csr_wdata(32'd0), .csr_wstrb(4'd0),
    .csr_wvalid(unknown_valid), .csr_wready(csr_wready), .csr_bresp(csr_bresp), .csr_bvalid(csr_bvalid),
    .csr_bready(1'b0), .csr_araddr(12'd0), .csr_arvalid(unknown_valid), .csr_arready(csr_arready),
    .csr_rdata(csr_rdata), .csr_rresp(csr_rresp), .csr_rvalid(csr_rvalid), .csr_rready(1'b0)
  );

  wire [16:0] control = {toe_tready, dma_awvalid, dma_wvalid, dma_bready, sgl_req_valid, sgl_fill_ready,
                         evt_valid, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, scan_out[4:0]};
  wire [2:0]  scan_rest = scan_out[7:5];

  always #0.4715 core_clk = ~core_clk;

  // reg_clk_phase is high in every other core cycle, ending on the register clock's rising edge.
  always @(negedge core_clk)
    reg_clk_phase <= ~reg_clk_phase;

  // With +bad_input the valids are left unknown, to show that the check sees an unknown output.
  initial
    if ($test$plusargs("bad_input"))
      unknown_valid = 1'bx;

  integer failures = 0;
  integer cycle = 0;

  initial begin
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(posedge core_clk);
      cycle = cycle + 1;
      if ((^control === 1'bx) || (^scan_rest === 1'bx)) begin
        failures = failures + 1;
        if (failures <= 5)
          $display("ERROR cycle %0d after reset: control outputs %b %b", cycle, control, scan_rest);
      end
    end
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end
endmodule
