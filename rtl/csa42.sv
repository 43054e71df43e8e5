// ----------------------------------------------------------------------
// csa42.sv
// 4:2 carry-save compressor of four vectors
// ----------------------------------------------------------------------

module csa42 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH:0]   sum,
  output logic [WIDTH:0]   carry
);

  logic [WIDTH-1:0] xor_ab;
  logic [WIDTH-1:0] xor_cd;
  logic [WIDTH-1:0] xor_all;
  logic [WIDTH-1:0] carry_out;
  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-1:0] sum_bits;
  logic [WIDTH-1:0] carry_bits;

  // Column parity
  assign xor_ab  = a ^ b;
  assign xor_cd  = c ^ d;
  assign xor_all = xor_ab ^ xor_cd;

  // Lateral carry, majority of a, b and c
  assign carry_out = (a & b) | (a & c) | (b & c);
  assign carry_in  = {carry_out[WIDTH-2:0], 1'b0};

  // Outputs of each column
  assign sum_bits = xor_all ^ carry_in;

  // Majority of a^b^c, d and carry_in, written as a select: where a^b^c
  // equals d the majority is d, else it is carry_in.
  assign carry_bits = (xor_all & carry_in) | (~xor_all & d);

  // The top lateral carry keeps its weight in the sum vector, so that
  // a + b + c + d = sum + carry exactly.
  assign sum   = {carry_out[WIDTH-1], sum_bits};
  assign carry = {carry_bits, 1'b0};

endmodule
