// Raw CRC32C of each Data-In segment, 32 bytes per cycle, with its combine exponent.
module crc_unit (
  input  logic         clk,
  input  logic         reset,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,
  input  logic [1:0]   beat_kind,
  input  logic [24:0]  beat_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  beat_length, // the length is taken from the header instead
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         hdr_valid,
  input  logic [5:0]   hdr_opcode,
  input  logic [23:0]  hdr_dsl,
  input  logic [31:0]  hdr_itt,
  input  logic [7:0]   hdr_conn,
  input  logic [11:0]  hdr_pdu,
  input  logic [24:0]  hdr_offset,
  input  logic [15:0]  hdr_length,

  output logic         part_valid,
  output logic [31:0]  part_crc,
  output logic [24:0]  part_exponent,
  output logic [15:0]  part_length,
  output logic [24:0]  part_total,
  output logic [11:0]  part_pdu,
  output logic [31:0]  part_itt,
  output logic [7:0]   part_conn,
  output logic [23:0]  part_dsl
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78; // reflected
  localparam logic [1:0]  KIND_BHS1 = 2'd1;
  localparam logic [1:0]  KIND_DATA = 2'd2;
  localparam logic [5:0]  OPCODE_DATA_IN = 6'h25;

  // Register bits hit by each beat bit, beat bit 0 shifted in first. Bits 31:0 double as
  // the x^256 matrix that advances the register over one beat.
  function automatic logic [255:0] beat_mask(input logic [4:0] bit_index);
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int position = 255; position >= 0; position--) begin
      beat_mask[position] = column[bit_index];
      column = column[0] ? ((column >> 1) ^ POLYNOMIAL) : (column >> 1);
    end
  endfunction

  // HEADER CAPTURE
  logic        data_in_q;
  logic [23:0] dsl_q;
  logic [31:0] itt_q;
  logic [7:0]  conn_q;
  logic [11:0] pdu_q;
  logic [24:0] offset_q;
  logic [15:0] length_q;
  logic [24:0] total_q;
  logic [10:0] body_beats_q; // data beats before the last one
  logic [10:0] body_beats;
  logic [22:0] total_words;

  assign body_beats = hdr_length[15:5] - {10'd0, hdr_length[4:0] == 5'd0};
  assign total_words = {1'b0, hdr_dsl[23:2]} + 23'd1 + {22'd0, |hdr_dsl[1:0]};

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      data_in_q <= hdr_opcode == OPCODE_DATA_IN;
      dsl_q <= hdr_dsl;
      itt_q <= hdr_itt;
      conn_q <= hdr_conn;
      pdu_q <= hdr_pdu;
      offset_q <= hdr_offset;
      length_q <= hdr_length;
      total_q <= {total_words, 2'b00};
      body_beats_q <= body_beats;
    end
  end

  // EXPONENT
  // Recomputed every cycle from the capture. The capture holds until the next header,
  // which comes at least two cycles after the partial is handed out.
  logic [24:0] exponent_q;

  always_ff @(posedge clk) begin
    exponent_q <= total_q - offset_q - {9'd0, body_beats_q, 5'd0};
  end

  // FIRST DATA BEAT
  logic data_beat;
  logic first_pending_q;

  assign data_beat = beat_valid & (beat_kind == KIND_DATA);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending_q <= 1'b0;
    end else if (beat_valid & (beat_kind == KIND_BHS1)) begin
      first_pending_q <= 1'b1;
    end else if (data_beat) begin
      first_pending_q <= 1'b0;
    end
  end

  // INIT FOLD AND LANE MASK
  // PDU positions 0 to 3 can only sit in lanes 0 to 3 of a first data beat.
  logic [31:0]  invert_lane;
  logic [255:0] masked_data;

  always_comb begin
    invert_lane = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      invert_lane[lane] = first_pending_q & (beat_offset[24:2] == 23'd0) & ({1'b0, beat_offset[1:0]} + 3'(lane) < 3'd4);
    end
    for (int lane = 0; lane < 32; lane++) begin
      masked_data[8*lane +: 8] = (beat_data[8*lane +: 8] ^ {8{invert_lane[lane]}}) & {8{beat_keep[lane]}};
    end
  end

  // STAGE 1: BEAT XOR TREE
  logic [31:0] beat_sum;
  logic [31:0] beat_sum_q;
  logic        sum_valid_q;
  logic        sum_first_q;
  logic        sum_last_q;

  for (genvar i = 0; i < 32; i++) begin : g_beat_sum
    localparam logic [255:0] MASK = beat_mask(5'(i));
    assign beat_sum[i] = ^(masked_data & MASK);
  end

  always_ff @(posedge clk) begin
    beat_sum_q <= beat_sum;
    sum_first_q <= first_pending_q;
    sum_last_q <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= data_beat;
    end
  end

  // STAGE 2: REGISTER ADVANCE
  logic [31:0] crc_q;
  logic [31:0] advanced;
  logic        part_valid_q;

  for (genvar i = 0; i < 32; i++) begin : g_advance
    localparam logic [255:0] MASK = beat_mask(5'(i));
    assign advanced[i] = ^(crc_q & MASK[31:0]) & ~sum_first_q;
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      crc_q <= advanced ^ beat_sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= sum_valid_q & sum_last_q & data_in_q;
    end
  end

  // PARTIAL
  assign part_valid = part_valid_q;
  assign part_crc = crc_q;
  assign part_exponent = exponent_q;
  assign part_length = length_q;
  assign part_total = total_q;
  assign part_pdu = pdu_q;
  assign part_itt = itt_q;
  assign part_conn = conn_q;
  assign part_dsl = dsl_q;

endmodule
