// Byte rotator: merges two data beats and rotates them onto host lanes in two steps.
module byte_rotator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [255:0] window_low,
  input  logic [255:0] window_high,
  input  logic         control_valid,
  input  logic [31:0]  control_mask,
  input  logic [4:0]   control_shift,
  input  logic [31:0]  control_strobe,
  input  logic         control_last,

  output logic         rotated_valid,
  output logic [255:0] rotated_data,    // second step, taken by the W output register
  output logic [31:0]  rotated_strobe,
  output logic         rotated_last
);

  // MERGE AND 16-BYTE STEP
  logic [255:0] merged;
  logic [255:0] coarse;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged[lane*8 +: 8] = control_mask[lane] ? window_high[lane*8 +: 8] : window_low[lane*8 +: 8];
    end
  end

  assign coarse = control_shift[4] ? {merged[127:0], merged[255:128]} : merged;

  assign rotated_valid  = control_valid;
  assign rotated_strobe = control_strobe;
  assign rotated_last   = control_last;

  // 1-BYTE STEPS
  logic [511:0] doubled;

  assign doubled      = {coarse, coarse};
  assign rotated_data = doubled[{2'b00, control_shift[3:0], 3'b000} +: 256];

endmodule
