// ----------------------------------------------------------------------
// tree_merge.sv
// Carry-save merge of lane sums into the group sum
// ----------------------------------------------------------------------

module tree_merge #(
  parameter int LANES = 128
) (
  input  logic                   clk,
  input  logic [LANES/16*20-1:0] sum_e2,
  input  logic [LANES/16*20-1:0] carry_e2,
  output logic [22:0]            group_sum_e4
);

  localparam int MACROS = LANES / 16;

  // ----------------------------------------------------------------------
  // Input vectors
  // ----------------------------------------------------------------------

  // The tree takes 16 vectors, two from each of up to 8 lane sums. Below
  // 128 lanes the missing vectors are zero and their logic folds away.
  logic [15:0][19:0] vectors;

  for (genvar v = 0; v < 8; v++) begin : gen_vector
    if (v < MACROS) begin : gen_used
      assign vectors[2*v]     = sum_e2[20*v +: 20];
      assign vectors[2*v + 1] = carry_e2[20*v +: 20];
    end
    else begin : gen_unused
      assign vectors[2*v]     = '0;
      assign vectors[2*v + 1] = '0;
    end
  end

  // ----------------------------------------------------------------------
  // Compression, 16 to 2
  // ----------------------------------------------------------------------

  logic [3:0][20:0] level1_sum;
  logic [3:0][20:0] level1_carry;
  logic [1:0][21:0] level2_sum;
  logic [1:0][21:0] level2_carry;
  logic [22:0]      level3_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0]      level3_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 4; i++) begin : gen_level1
    csa42 #(
      .WIDTH (20)
    ) u_csa (
      .a     (vectors[4*i]),
      .b     (vectors[4*i + 1]),
      .c     (vectors[4*i + 2]),
      .d     (vectors[4*i + 3]),
      .sum   (level1_sum[i]),
      .carry (level1_carry[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : gen_level2
    csa42 #(
      .WIDTH (21)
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
    .WIDTH (22)
  ) u_level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .d     (level2_carry[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  // ----------------------------------------------------------------------
  // Carry-save register, E3
  // ----------------------------------------------------------------------

  // Carry bits 1:0 are always zero and get no flop.
  logic [22:0] sum_e3;
  logic [22:2] carry_e3;

  always_ff @(posedge clk) begin
    sum_e3   <= level3_sum;
    carry_e3 <= level3_carry[22:2];
  end

  // ----------------------------------------------------------------------
  // Group sum, E4
  // ----------------------------------------------------------------------

  // The group sum is below 2^23, so the carry out of bit 22 is always zero.
  always_ff @(posedge clk) begin
    group_sum_e4 <= sum_e3 + {carry_e3, 2'b00};
  end

endmodule
