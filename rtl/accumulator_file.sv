// Digest accumulators in two 128x64 register file macros, bank chosen by slot bit 0.
module accumulator_file (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_slot,
  input  logic        write_enable,
  input  logic        write_both, // same row in both banks, for the clearing walk
  input  logic [7:0]  write_slot,
  input  logic [63:0] write_data,
  output logic [63:0] read_data_bank0, // macro outputs, register before use
  output logic [63:0] read_data_bank1
);

  // BANK DECODE
  logic read_enable0;
  logic read_enable1;
  logic write_enable0;
  logic write_enable1;

  assign read_enable0 = read_enable & ~read_slot[0];
  assign read_enable1 = read_enable & read_slot[0];
  assign write_enable0 = write_enable & (write_both | ~write_slot[0]);
  assign write_enable1 = write_enable & (write_both | write_slot[0]);

  // MACROS
  fakeregfile_128x64 u_bank0 (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_slot[7:1]),
    .raddr_in  (read_slot[7:1]),
    .wen_in    (write_enable0),
    .ren_in    (read_enable0),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data_bank0)
  );

  fakeregfile_128x64 u_bank1 (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_slot[7:1]),
    .raddr_in  (read_slot[7:1]),
    .wen_in    (write_enable1),
    .ren_in    (read_enable1),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data_bank1)
  );

endmodule
