// Shifts each segment partial into place, folds it into its PDU accumulator and checks the digest.
module combine_unit #(
  parameter int MULTIPLIERS = 4 // 3 to 6
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        part_valid,
  input  logic [31:0] part_crc,
  input  logic [24:0] part_exponent,
  input  logic [15:0] part_length,
  input  logic [24:0] part_total,
  input  logic [11:0] part_pdu,
  input  logic [31:0] part_itt,
  input  logic [7:0]  part_conn,
  input  logic [23:0] part_dsl,

  output logic        ready,
  output logic        digest_valid,
  output logic        digest_good,
  output logic [11:0] digest_pdu,
  output logic [31:0] digest_itt,
  output logic [7:0]  digest_conn,
  output logic [23:0] digest_dsl
);

  localparam int M = MULTIPLIERS;
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78; // reflected
  localparam logic [31:0] ONE = 32'h80000000;        // x^0 in the reflected order
  localparam logic [31:0] X_POWER_8 = 32'h00800000;

  // DIGITS OF THE EXPONENT
  function automatic int digit_width(input int digit);
    digit_width = 25 / M + ((digit < 25 % M) ? 1 : 0);
  endfunction

  function automatic int digit_shift(input int digit);
    digit_shift = digit * (25 / M) + ((digit < 25 % M) ? digit : 25 % M);
  endfunction

  // Exponent bits still to be used after the lookup of stage k
  function automatic int rest_width(input int stage);
    rest_width = 25 - digit_shift(stage + 1);
  endfunction

  function automatic int rest_offset(input int stage);
    int offset;
    offset = 0;
    for (int i = 0; i < stage; i++) begin
      offset = offset + rest_width(i);
    end
    rest_offset = offset;
  endfunction

  localparam int MAX_ENTRIES = 1 << digit_width(0);

  // CONSTANT ARITHMETIC
  function automatic logic [31:0] multiply_mod(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] shifted;
    logic [31:0] product;
    shifted = b;
    product = 32'd0;
    for (int i = 31; i >= 0; i--) begin
      if (a[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[0] ? ((shifted >> 1) ^ POLYNOMIAL) : (shifted >> 1);
    end
    multiply_mod = product;
  endfunction

  // x^(8 * 2^shift) mod P
  function automatic logic [31:0] byte_power(input int shift);
    logic [31:0] power;
    power = X_POWER_8;
    for (int i = 0; i < shift; i++) begin
      power = multiply_mod(power, power);
    end
    byte_power = power;
  endfunction

  // Powers base^0 to base^(entries-1), entry d in bits 32d+31:32d. The multiply is
  // written out here because function calls are slow in constant evaluation.
  function automatic logic [32*MAX_ENTRIES-1:0] power_table(input logic [31:0] base, input int entries);
    logic [31:0] power;
    logic [31:0] shifted;
    logic [31:0] product;
    power = ONE;
    for (int d = 0; d < MAX_ENTRIES; d++) begin
      power_table[32*d +: 32] = (d < entries) ? power : 32'd0;
      shifted = base;
      product = 32'd0;
      for (int i = 31; i >= 0 && d < entries; i--) begin
        if (power[i]) begin
          product = product ^ shifted;
        end
        shifted = shifted[0] ? ((shifted >> 1) ^ POLYNOMIAL) : (shifted >> 1);
      end
      power = product;
    end
  endfunction

  // Raw CRC of four 0xFF bytes: the value of R over any intact PDU with the init folded in
  function automatic logic [31:0] intact_residue();
    logic [31:0] register;
    register = 32'd0;
    for (int i = 0; i < 32; i++) begin
      register = ~register[0] ? ((register >> 1) ^ POLYNOMIAL) : (register >> 1);
    end
    intact_residue = register;
  endfunction

  localparam logic [31:0] RESIDUE = intact_residue();
  localparam logic [31:0] CHECK = multiply_mod(RESIDUE, byte_power(5));

  localparam int REST_BITS = rest_offset(M - 1);

  // INITIALIZATION WALK
  logic       walking_q;
  logic [6:0] walk_row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      walking_q <= 1'b1;
      walk_row_q <= 7'd0;
    end else if (walking_q) begin
      walking_q <= walk_row_q != 7'd127;
      walk_row_q <= walk_row_q + 7'd1;
    end
  end

  assign ready = ~walking_q;

  // PIPELINE REGISTERS
  // Stage k holds the partial after k multiplications. Data registers load every cycle
  // and are qualified by the stage's valid bit.
  logic [M:0]        valid_q;
  logic [M:0][31:0]  product_q;
  logic [M-1:0][31:0] constant_q;
  logic [REST_BITS-1:0] rest_q;
  logic [M:0][11:0]  handle_q;
  logic [M:0][15:0]  length_q;
  logic [M:0][25:0]  remaining_q; // T - L, bit 25 set when L exceeds T
  logic [M:0][31:0]  itt_q;
  logic [M:0][7:0]   conn_q;
  logic [M:0][23:0]  dsl_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[M-1:0], part_valid & ~walking_q};
    end
  end

  always_ff @(posedge clk) begin
    product_q[0] <= part_crc;
    rest_q[rest_width(0)-1:0] <= part_exponent[24:digit_shift(1)];
    handle_q[0] <= part_pdu;
    length_q[0] <= part_length;
    remaining_q[0] <= {1'b0, part_total} - {10'd0, part_length};
    itt_q[0] <= part_itt;
    conn_q[0] <= part_conn;
    dsl_q[0] <= part_dsl;
    for (int k = 1; k <= M; k++) begin
      handle_q[k] <= handle_q[k-1];
      length_q[k] <= length_q[k-1];
      remaining_q[k] <= remaining_q[k-1];
      itt_q[k] <= itt_q[k-1];
      conn_q[k] <= conn_q[k-1];
      dsl_q[k] <= dsl_q[k-1];
    end
  end

  for (genvar k = 1; k <= M - 2; k++) begin : g_rest
    always_ff @(posedge clk) begin
      rest_q[rest_offset(k) +: rest_width(k)] <= rest_q[rest_offset(k-1) + digit_width(k) +: rest_width(k)];
    end
  end

  // CONSTANT TABLES
  // Digit k of the exponent selects x^(8 * d * 2^shift) from its own table, one stage
  // ahead of the multiplier that uses it.
  for (genvar k = 0; k < M; k++) begin : g_digit
    localparam int WIDTH = digit_width(k);
    localparam int ENTRIES = 1 << WIDTH;
    localparam logic [31:0] BASE = byte_power(digit_shift(k));

    localparam logic [32*MAX_ENTRIES-1:0] TABLE = power_table(BASE, ENTRIES);

    logic [WIDTH-1:0]      digit;
    logic [32*ENTRIES-1:0] table_bits;

    assign table_bits = TABLE[32*ENTRIES-1:0];

    if (k == 0) begin : g_first
      assign digit = part_exponent[WIDTH-1:0];
    end else begin : g_later
      assign digit = rest_q[rest_offset(k-1) +: WIDTH];
    end

    always_ff @(posedge clk) begin
      constant_q[k] <= table_bits[32*digit +: 32];
    end
  end

  // MULTIPLIER CHAIN
  for (genvar k = 1; k <= M; k++) begin : g_multiply
    logic [31:0] product;

    gf_multiplier u_multiplier (
      .multiplicand (product_q[k-1]),
      .multiplier   (constant_q[k-1]),
      .product      (product)
    );

    always_ff @(posedge clk) begin
      product_q[k] <= product;
    end
  end

  // ACCUMULATOR FILE
  // The entry is read M-1 cycles after the partial arrives and registered, so that it meets
  // the contribution in the update cycle. The update writes in that same cycle, so a read
  // issued two cycles later already sees it and only two updates need forwarding.
  logic        write_enable;
  logic [7:0]  write_slot;
  logic [63:0] write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data_bank0; // entry bits 63:62 are always zero
  logic [63:0] read_data_bank1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [61:0] read_bank0_q;
  logic [61:0] read_bank1_q;

  accumulator_file u_accumulators (
    .clk             (clk),
    .read_enable     (valid_q[M-2]),
    .read_slot       (handle_q[M-2][7:0]),
    .write_enable    (write_enable),
    .write_both      (walking_q),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .read_data_bank0 (read_data_bank0),
    .read_data_bank1 (read_data_bank1)
  );

  always_ff @(posedge clk) begin
    read_bank0_q <= read_data_bank0[61:0];
    read_bank1_q <= read_data_bank1[61:0];
  end

  // UPDATE
  logic [7:0]  slot;
  logic [3:0]  generation;
  logic [61:0] read_entry;
  logic        forward1_valid_q;
  logic [11:0] forward1_handle_q;
  logic [31:0] forward1_crc_q;
  logic [24:0] forward1_landed_q;
  logic        forward1_open_q;
  logic        forward2_valid_q;
  logic [11:0] forward2_handle_q;
  logic [31:0] forward2_crc_q;
  logic [24:0] forward2_landed_q;
  logic        forward2_open_q;

  assign slot = handle_q[M][7:0];
  assign generation = handle_q[M][11:8];
  assign read_entry = slot[0] ? read_bank1_q : read_bank0_q;

  // Source of the old entry. The newest write of the slot decides even when its generation
  // differs, so a slot match without a generation match blocks the older sources.
  logic hit1;
  logic hit2;
  logic live1;
  logic live2;
  logic live_read;
  logic take1;
  logic take2;
  logic take_read;

  assign hit1 = forward1_valid_q & (forward1_handle_q[7:0] == slot);
  assign hit2 = forward2_valid_q & (forward2_handle_q[7:0] == slot);
  assign live1 = forward1_open_q & (forward1_handle_q[11:8] == generation);
  assign live2 = forward2_open_q & (forward2_handle_q[11:8] == generation);
  assign live_read = read_entry[61] & (read_entry[60:57] == generation);
  assign take1 = hit1 & live1;
  assign take2 = ~hit1 & hit2 & live2;
  assign take_read = ~hit1 & ~hit2 & live_read;

  // CANDIDATE RESULTS
  // Every possible old entry is summed and compared in parallel, so the handle compare
  // only selects among finished results and the adder stays off the select path.
  logic [31:0]      contribution;
  logic [15:0]      length;
  logic [24:0]      remaining;
  logic             remaining_negative;
  logic [3:0][24:0] candidate_landed; // 0 empty, 1 and 2 forwarded, 3 read
  logic [3:0][31:0] candidate_crc;
  logic [3:0][24:0] candidate_sum;
  logic [3:0][31:0] candidate_xor;
  logic [3:0]       candidate_finished;
  logic [3:0]       candidate_exact;

  assign contribution = product_q[M];
  assign length = length_q[M];
  assign remaining = remaining_q[M][24:0];
  assign remaining_negative = remaining_q[M][25];
  assign candidate_landed = {read_entry[56:32], forward2_landed_q, forward1_landed_q, 25'd0};
  assign candidate_crc = {read_entry[31:0], forward2_crc_q, forward1_crc_q, 32'd0};

  for (genvar i = 0; i < 4; i++) begin : g_candidate
    assign candidate_sum[i] = candidate_landed[i] + {9'd0, length};
    assign candidate_xor[i] = candidate_crc[i] ^ contribution;
    assign candidate_finished[i] = remaining_negative | (candidate_landed[i] >= remaining);
    assign candidate_exact[i] = ~remaining_negative & (candidate_landed[i] == remaining);
  end

  // SELECT
  // No source is selected during the walk, which makes the write data zero.
  logic [3:0]  source;
  logic [31:0] crc_next;
  logic [24:0] landed_next;
  logic        open_next;
  logic        finished;
  logic        exact;
  logic        good;

  assign source = {take_read, take2, take1, ~(take1 | take2 | take_read)} & {4{~walking_q}};

  always_comb begin
    crc_next = 32'd0;
    landed_next = 25'd0;
    open_next = 1'b0;
    finished = 1'b0;
    exact = 1'b0;
    for (int i = 0; i < 4; i++) begin
      crc_next = crc_next | ({32{source[i]}} & candidate_xor[i]);
      landed_next = landed_next | ({25{source[i]}} & candidate_sum[i]);
      open_next = open_next | (source[i] & ~candidate_finished[i]);
      finished = finished | (source[i] & candidate_finished[i]);
      exact = exact | (source[i] & candidate_exact[i]);
    end
  end

  assign good = exact & (crc_next == CHECK);

  // The walk clears both banks row by row. No partial is taken while it runs.
  assign write_enable = valid_q[M] | walking_q;
  assign write_slot = walking_q ? {walk_row_q, 1'b0} : slot;
  assign write_data = {2'b00, open_next, generation & {4{~walking_q}}, landed_next, crc_next};

  // FORWARDING
  always_ff @(posedge clk) begin
    if (reset) begin
      forward1_valid_q <= 1'b0;
      forward2_valid_q <= 1'b0;
    end else begin
      forward1_valid_q <= valid_q[M];
      forward2_valid_q <= forward1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    forward1_handle_q <= handle_q[M];
    forward1_crc_q <= crc_next;
    forward1_landed_q <= landed_next;
    forward1_open_q <= open_next;
    forward2_handle_q <= forward1_handle_q;
    forward2_crc_q <= forward1_crc_q;
    forward2_landed_q <= forward1_landed_q;
    forward2_open_q <= forward1_open_q;
  end

  // VERDICT
  logic        digest_valid_q;
  logic        digest_good_q;
  logic [11:0] digest_pdu_q;
  logic [31:0] digest_itt_q;
  logic [7:0]  digest_conn_q;
  logic [23:0] digest_dsl_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      digest_valid_q <= 1'b0;
    end else begin
      digest_valid_q <= valid_q[M] & finished;
    end
  end

  always_ff @(posedge clk) begin
    digest_good_q <= good;
    digest_pdu_q <= handle_q[M];
    digest_itt_q <= itt_q[M];
    digest_conn_q <= conn_q[M];
    digest_dsl_q <= dsl_q[M];
  end

  assign digest_valid = digest_valid_q;
  assign digest_good = digest_good_q;
  assign digest_pdu = digest_pdu_q;
  assign digest_itt = digest_itt_q;
  assign digest_conn = digest_conn_q;
  assign digest_dsl = digest_dsl_q;

endmodule
