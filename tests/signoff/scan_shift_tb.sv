`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64; // bits shifted beyond the longest chain
  localparam int MAX_LENGTH = 8192;

  // STIMULUS
  reg core_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  kudus_ddp dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .reg_rst_n(1'b0),
    .reg_clk_phase(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .toe_tdata('0),
    .toe_tkeep('0),
    .toe_tlast(1'b0),
    .toe_tvalid(1'b0),
    .toe_tready(),
    .toe_tuser_conn('0),
    .toe_tuser_pdu('0),
    .toe_tuser_offset('0),
    .toe_tuser_length('0),
    .dma_awid(),
    .dma_awaddr(),
    .dma_awlen(),
    .dma_awsize(),
    .dma_awburst(),
    .dma_awcache(),
    .dma_awprot(),
    .dma_awvalid(),
    .dma_awready(1'b0),
    .dma_wdata(),
    .dma_wstrb(),
    .dma_wlast(),
    .dma_wvalid(),
    .dma_wready(1'b0),
    .dma_bid('0),
    .dma_bresp('0),
    .dma_bvalid(1'b0),
    .dma_bready(),
    .sgl_req_data(),
    .sgl_req_valid(),
    .sgl_req_ready(1'b0),
    .sgl_fill_data('0),
    .sgl_fill_valid(1'b0),
    .sgl_fill_ready(),
    .evt_data(),
    .evt_valid(),
    .evt_ready(1'b0),
    .csr_awaddr('0),
    .csr_awvalid(1'b0),
    .csr_awready(),
    .csr_wdata('0),
    .csr_wstrb('0),
    .csr_wvalid(1'b0),
    .csr_wready(),
    .csr_bresp(),
    .csr_bvalid(),
    .csr_bready(1'b0),
    .csr_araddr('0),
    .csr_arvalid(1'b0),
    .csr_arready(),
    .csr_rdata(),
    .csr_rresp(),
    .csr_rvalid(),
    .csr_rready(1'b0)
  );

  always #5 core_clk = ~core_clk; // 10 ns shift clock

  // CHAIN TABLE
  // One line per chain from the database trace: index, flop count, inversions modulo 2
  int length [CHAINS];
  int parity [CHAINS];
  reg pattern [CHAINS][MAX_LENGTH + EXTRA];
  int errors [CHAINS];
  int compared [CHAINS];
  int longest;
  int shifts;
  int seed = 1;

  initial begin
    string path;
    int file;
    int index;
    int fields;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift_tb: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift_tb: cannot open %s", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(file, "%d %d %d\n", index, length[chain], parity[chain]);
      if (fields != 3 || index != chain) $fatal(1, "scan_shift_tb: line %0d of %s is not 'chain length parity'", chain + 1, path);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) $fatal(1, "scan_shift_tb: chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
    shifts = longest + EXTRA;

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      for (int bit_index = 0; bit_index < shifts; bit_index++) pattern[chain][bit_index] = $random(seed) & 1;
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled on the falling edge. After rising edge k the chain end
  // holds input bit k - length, inverted once per flop and inverter, and X before that, since
  // the flops start unknown. A known bit earlier means a shorter chain, and X later a longer one.
  initial begin
    reg expected;
    reg observed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (edge_count < length[chain]) begin
          if (observed !== 1'bx) begin
            errors[chain]++;
            if (errors[chain] <= 5) $display("scan_shift_tb: chain %0d after edge %0d: %b, expected x (chain shorter than %0d)", chain, edge_count, observed, length[chain]);
          end
        end else begin
          expected = pattern[chain][edge_count - length[chain]] ^ parity[chain][0];
          compared[chain]++;
          if (observed !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5) $display("scan_shift_tb: chain %0d after edge %0d: %b, expected %b", chain, edge_count, observed, expected);
          end
        end
        if (edge_count < shifts) scan_in[chain] = pattern[chain][edge_count];
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift_tb: chain %0d: %0d flops, inversion parity %0d, %0d bits compared, %0d errors", chain,
          length[chain], parity[chain], compared[chain], errors[chain]);
        if (errors[chain] != 0) failed++;
      end
      if (failed != 0) $fatal(1, "scan_shift_tb: FAILED on %0d chains", failed);
      $display("scan_shift_tb: passed, %0d shifts", shifts);
    end
    $finish;
  end

endmodule
