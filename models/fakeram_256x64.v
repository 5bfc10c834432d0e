// Behavioural model of the fakeram_256x64 macro with plain writes.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0] addr_in;
  input            we_in;
  input      [63:0] wd_in;
  input            clk;
  input            ce_in;

  reg [63:0] mem [0:255];

  // Read data is defined only in the cycle after a read, so a late capture shows up as X.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
