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
  logic divided_clk;
  logic core_reset_q;
  logic reg_reset_q;

  // DIVIDER
  // The divider copies the phase input while core_rst_n is low, so that after every core reset
  // reg_clk rises on the core edge that the chip's own register clock rises on.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      divider_q <= reg_clk_phase;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  clock_buffer u_divider_buffer (
    .clk_in  (divider_q),
    .clk_out (divided_clk)
  );

  clock_mux u_test_mux (
    .clk0    (divided_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (reg_clk)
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
