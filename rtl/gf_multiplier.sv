// Product of two 32-bit CRC32C residues modulo the CRC32C polynomial.
module gf_multiplier (
  input  logic [31:0] multiplicand, // reflected: bit i is the coefficient of x^(31-i)
  input  logic [31:0] multiplier,
  output logic [31:0] product
);

  localparam logic [31:0] POLYNOMIAL = 32'h1EDC6F41; // normal order, x^32 implied

  // Reduction mask of output bit j: bit k set when x^(32+k) mod P has term x^j
  function automatic logic [30:0] reduction_mask(input logic [4:0] bit_index);
    logic [31:0] residue;
    residue = POLYNOMIAL;
    for (int k = 0; k < 31; k++) begin
      reduction_mask[k] = residue[bit_index];
      residue = residue[31] ? ((residue << 1) ^ POLYNOMIAL) : (residue << 1);
    end
  endfunction

  // NORMAL BIT ORDER
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] result;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      operand_a[i] = multiplicand[31 - i];
      operand_b[i] = multiplier[31 - i];
      product[i] = result[31 - i];
    end
  end

  // AND ARRAY AND XOR TREES
  logic [62:0] wide;

  for (genvar power = 0; power < 63; power++) begin : g_wide
    logic [31:0] terms;
    for (genvar i = 0; i < 32; i++) begin : g_term
      if (power - i >= 0 && power - i < 32) begin : g_and
        assign terms[i] = operand_a[i] & operand_b[power - i];
      end else begin : g_zero
        assign terms[i] = 1'b0;
      end
    end
    assign wide[power] = ^terms;
  end

  // REDUCTION
  for (genvar j = 0; j < 32; j++) begin : g_reduce
    localparam logic [30:0] MASK = reduction_mask(5'(j));
    assign result[j] = wide[j] ^ (^(wide[62:32] & MASK));
  end

endmodule
