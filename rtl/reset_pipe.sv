// ----------------------------------------------------------------------
// reset_pipe.sv
// Core reset retiming, three stages
// ----------------------------------------------------------------------

module reset_pipe (
  input  logic clk,
  input  logic rst_core_sampled_n,
  output logic rst,
  output logic core_in_reset
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= ~rst_core_sampled_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  assign rst = stage[2];

  // Covers the two clk_core cycles before rst reaches the core, so that
  // the register port holds off from the first sampled reset on
  assign core_in_reset = |stage;

endmodule
