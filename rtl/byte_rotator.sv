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

  logic         stage_clk;
  logic [255:0] stage_data;
  logic [3:0]   stage_shift;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance && control_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data     <= coarse;
    stage_shift    <= control_shift[3:0];
    rotated_strobe <= control_strobe;
    rotated_last   <= control_last;
  end

  always_ff @(posedge clk) begin
    if (reset)
      rotated_valid <= 1'b0;
    else if (advance)
      rotated_valid <= control_valid;
  end

  // 1-BYTE STEPS
  logic [511:0] doubled;

  assign doubled      = {stage_data, stage_data};
  assign rotated_data = doubled[{2'b00, stage_shift, 3'b000} +: 256];

endmodule
