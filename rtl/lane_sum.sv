// ----------------------------------------------------------------------
// lane_sum.sv
// Gated 16-lane weight sum in carry-save form
// ----------------------------------------------------------------------

module lane_sum (
  input  logic         clk,
  input  logic [15:0]  toggles,
  input  logic [255:0] weights,
  output logic [19:0]  sum_e2,
  output logic [19:0]  carry_e2
);

  // ----------------------------------------------------------------------
  // Toggle register, E1
  // ----------------------------------------------------------------------

  logic [15:0] toggles_e1;

  always_ff @(posedge clk) begin
    toggles_e1 <= toggles;
  end

  // ----------------------------------------------------------------------
  // Gating
  // ----------------------------------------------------------------------

  // Bit b of lane l arrives on weights[16*b + l].
  logic [15:0][15:0] gated;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    for (genvar b = 0; b < 16; b++) begin : gen_bit
      assign gated[lane][b] = weights[16*b + lane] & toggles_e1[lane];
    end
  end

  // ----------------------------------------------------------------------
  // Compression, 16 to 2
  // ----------------------------------------------------------------------

  logic [3:0][16:0] level1_sum;
  logic [3:0][16:0] level1_carry;
  logic [1:0][17:0] level2_sum;
  logic [1:0][17:0] level2_carry;
  logic [18:0]      level3_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]      level3_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 4; i++) begin : gen_level1
    csa42 #(
      .WIDTH (16)
    ) u_csa (
      .a     (gated[4*i]),
      .b     (gated[4*i + 1]),
      .c     (gated[4*i + 2]),
      .d     (gated[4*i + 3]),
      .sum   (level1_sum[i]),
      .carry (level1_carry[i])
    );
  end

  // Carry vectors enter on b and d, so that their zero low bits meet in
  // the same columns.
  for (genvar i = 0; i < 2; i++) begin : gen_level2
    csa42 #(
      .WIDTH (17)
    ) u_csa (
      .a     (level1_sum[2*i]),
      .b     (level1_carry[2*i]),
      .c     (level1_sum[2*i + 1]),
      .d     (level1_carry[2*i + 1]),
      .sum   (level2_sum[i]),
      .carry (level2_carry[i])
    );
  end

  csa42 #(
    .WIDTH (18)
  ) u_level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .d     (level2_carry[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  // ----------------------------------------------------------------------
  // Carry-save register, E2
  // ----------------------------------------------------------------------

  // Both vectors fit in 19 bits, and carry bits 1:0 are always zero, so
  // those bits get no flop.
  logic [18:0] sum_e2_bits;
  logic [18:2] carry_e2_bits;

  always_ff @(posedge clk) begin
    sum_e2_bits   <= level3_sum;
    carry_e2_bits <= level3_carry[18:2];
  end

  assign sum_e2   = {1'b0, sum_e2_bits};
  assign carry_e2 = {1'b0, carry_e2_bits, 2'b00};

endmodule
