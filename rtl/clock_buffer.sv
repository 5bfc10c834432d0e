// Clock buffer cell behind a wrapper so that the clock tree tools can find it by name.
module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_L u_buffer (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
