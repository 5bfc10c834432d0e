// Register clock divider with test bypass and reset staging for both clock domains.
module clock_unit (
  input  logic core_clk,
  input  logic reg_clk_phase,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic core_rst_n,
  input  logic reg_rst_n,
  output logic reg_clk,
  output logic core_reset,
  output logic reg_reset
);

  logic divider_q;
  logic core_reset_q;
  logic reg_reset_q;

  // DIVIDER
  // divider_q is high in every core cycle that ends on a reg_clk rising edge, the same meaning as
  // reg_clk_phase, so while core_rst_n is low it takes the inverse of the phase for the next cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      divider_q <= ~reg_clk_phase;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // The gate passes every second core pulse, so reg_clk rises with core_clk in the same delta and
  // core-to-register transfers never race in zero-delay simulation. Its test enable passes every
  // core pulse in test mode.
  clock_gate u_divider_gate (
    .clk         (core_clk),
    .enable      (divider_q),
    .test_enable (test_mode),
    .gated_clk   (reg_clk)
  );

  // RESET STAGING
  always_ff @(posedge core_clk) begin
    core_reset_q <= ~core_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_reset_q <= ~reg_rst_n;
  end

  assign core_reset = core_reset_q;
  assign reg_reset  = reg_reset_q;

endmodule
