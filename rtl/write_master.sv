// AXI4 write master registers: AW and W outputs with skid buffers, and the B input register.
module write_master (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ready,

  input  logic         burst_valid,
  input  logic [3:0]   burst_id,
  input  logic [63:0]  burst_address,
  input  logic [7:0]   burst_length,
  output logic         burst_ready,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_strobe,
  input  logic         beat_last,
  output logic         advance,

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

  output logic         response_valid,
  output logic [3:0]   response_id,
  output logic [1:0]   response_code,
  output logic         response_delayed,  // the response waited in the second register
  output logic         skid_fresh,        // a response entered the second register at the edge before
  output logic [3:0]   skid_id,
  input  logic         response_taken,
  output logic         beat_stalled,    // W held by dma_wready at the edge before
  output logic         burst_pulse,     // AW transferred at the edge before
  output logic [3:0]   transfer_id      // its ID, with burst_pulse
);

  assign dma_awsize  = 3'd5;
  assign dma_awburst = 2'd1;
  assign dma_awcache = 4'b0011;
  assign dma_awprot  = 3'd0;

  // AW CHANNEL
  logic        address_skid_valid;
  logic [75:0] address_skid;
  logic        address_load;
  logic        address_skid_load;
  logic        address_clk;
  logic        address_skid_clk;

  assign burst_ready       = !address_skid_valid;
  assign address_load      = !dma_awvalid || dma_awready;
  assign address_skid_load = !address_load && burst_valid && !address_skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      dma_awvalid        <= 1'b0;
      address_skid_valid <= 1'b0;
      burst_pulse        <= 1'b0;
    end else begin
      burst_pulse <= dma_awvalid && dma_awready;
      if (address_load) begin
        dma_awvalid        <= address_skid_valid || burst_valid;
        address_skid_valid <= 1'b0;
      end else if (address_skid_load) begin
        address_skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load && (address_skid_valid || burst_valid)),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_address_skid_gate (
    .clk         (clk),
    .enable      (address_skid_load),
    .test_enable (scan_en),
    .gated_clk   (address_skid_clk)
  );

  always_ff @(posedge address_clk) begin
    {dma_awid, dma_awaddr, dma_awlen} <= address_skid_valid ? address_skid : {burst_id, burst_address, burst_length};
  end

  always_ff @(posedge address_skid_clk) begin
    address_skid <= {burst_id, burst_address, burst_length};
  end

  // dma_awready only reaches burst_pulse, so the ID copy runs free.
  always_ff @(posedge clk) begin
    transfer_id <= dma_awid;
  end

  // W CHANNEL
  logic         data_skid_valid;
  logic [288:0] data_skid;
  logic         data_load;
  logic         data_skid_load;
  logic         data_clk;
  logic         data_skid_clk;

  assign advance        = !data_skid_valid;
  assign data_load      = !dma_wvalid || dma_wready;
  assign data_skid_load = !data_load && beat_valid && !data_skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      dma_wvalid      <= 1'b0;
      data_skid_valid <= 1'b0;
    end else if (data_load) begin
      dma_wvalid      <= data_skid_valid || beat_valid;
      data_skid_valid <= 1'b0;
    end else if (data_skid_load) begin
      data_skid_valid <= 1'b1;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load && (data_skid_valid || beat_valid)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  clock_gate u_data_skid_gate (
    .clk         (clk),
    .enable      (data_skid_load),
    .test_enable (scan_en),
    .gated_clk   (data_skid_clk)
  );

  always_ff @(posedge data_clk) begin
    {dma_wlast, dma_wstrb, dma_wdata} <= data_skid_valid ? data_skid : {beat_last, beat_strobe, beat_data};
  end

  always_ff @(posedge data_skid_clk) begin
    data_skid <= {beat_last, beat_strobe, beat_data};
  end

  always_ff @(posedge clk) begin
    if (reset)
      beat_stalled <= 1'b0;
    else
      beat_stalled <= dma_wvalid && !dma_wready;
  end

  // B CHANNEL
  // A second register takes a response while the first waits, so a response can be taken every
  // cycle with a registered dma_bready. The burst table checks a response in that register in its
  // first cycle there, as it would have in the first register.
  logic       response_skid_valid;
  logic [5:0] response_skid;
  logic       response_in;

  assign skid_id = response_skid[5:2];

  assign dma_bready  = ready && !response_skid_valid;
  assign response_in = dma_bvalid && dma_bready;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid      <= 1'b0;
      response_skid_valid <= 1'b0;
      response_delayed    <= 1'b0;
      skid_fresh          <= 1'b0;
    end else begin
      skid_fresh <= response_in && response_valid && !response_taken;
      if (!response_valid || response_taken) begin
        response_valid      <= response_skid_valid || response_in;
        response_skid_valid <= 1'b0;
        response_delayed    <= response_skid_valid;
      end else if (response_in) begin
        response_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!response_valid || response_taken) begin
      if (response_skid_valid)
        {response_id, response_code} <= response_skid;
      else if (response_in)
        {response_id, response_code} <= {dma_bid, dma_bresp};
    end
    if (response_in && response_valid && !response_taken)
      response_skid <= {dma_bid, dma_bresp};
  end

endmodule
