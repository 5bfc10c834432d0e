// Basic header segment field extraction for the segment descriptor and the digest.
module header_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_kind,
  input  logic [7:0]   beat_conn,
  input  logic [11:0]  beat_pdu,
  input  logic [24:0]  beat_offset,
  input  logic [15:0]  beat_length,
  output logic         place_valid,        // BHS beat 1 on the beat bus, for the segment planner
  output logic [31:0]  place_buffer_offset,
  output logic         hdr_valid,
  output logic [5:0]   hdr_opcode,
  output logic [23:0]  hdr_dsl,
  output logic [31:0]  hdr_itt,
  output logic [7:0]   hdr_conn,
  output logic [11:0]  hdr_pdu,
  output logic [24:0]  hdr_offset,
  output logic [15:0]  hdr_length
);

  logic header0;
  logic header1;

  assign header0 = beat_valid & (beat_kind == 2'd0);
  assign header1 = beat_valid & (beat_kind == 2'd1);

  // BYTE LANES
  // Lane k holds header byte k on beat 0 and byte 32 + k on beat 1, multi-byte fields are big-endian.
  logic [7:0] lane [32];

  for (genvar index = 0; index < 32; index++) begin : g_lane
    assign lane[index] = beat_data[8*index +: 8];
  end

  // BEAT 0 FIELDS
  logic [5:0]  opcode_q;
  logic [23:0] dsl_q;
  logic [31:0] itt_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      opcode_q <= 6'd0;
      dsl_q    <= 24'd0;
      itt_q    <= 32'd0;
    end else if (header0) begin
      opcode_q <= lane[0][5:0];
      dsl_q    <= {lane[5], lane[6], lane[7]};
      itt_q    <= {lane[16], lane[17], lane[18], lane[19]};
    end
  end

  // STROBES
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= header1;
    end
  end

  // OUTPUTS
  // The segment planner takes the header in the cycle in which beat 1 is on the beat bus, with the
  // buffer offset straight from the bus, one cycle ahead of the header registers that the CRC unit
  // reads. The beat 0 fields are registered by then. The segment sideband is held by the ingress
  // from beat 0 until the next segment's beat 0, which comes at least three cycles later, so it is
  // passed on without another register.
  assign place_valid         = header1;
  assign place_buffer_offset = {lane[8], lane[9], lane[10], lane[11]};
  assign hdr_opcode        = opcode_q;
  assign hdr_dsl           = dsl_q;
  assign hdr_itt           = itt_q;
  assign hdr_conn          = beat_conn;
  assign hdr_pdu           = beat_pdu;
  assign hdr_offset        = beat_offset;
  assign hdr_length        = beat_length;

endmodule
