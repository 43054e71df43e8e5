// ----------------------------------------------------------------------
// reset_pipe.sv
// Core reset retiming, three stages
// ----------------------------------------------------------------------

module reset_pipe (
  input  logic clk,
  input  logic rst_core_sampled_n,
  output logic rst,
  output logic rst_next,
  output logic core_in_reset
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= ~rst_core_sampled_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  assign rst = stage[2];

  // The value that rst takes at the next edge. A ready flop cleared by it
  // as well as by rst is low in every cycle in which rst is asserted.
  assign rst_next = stage[1];

  // Covers the two clk_core cycles before rst reaches the core, so that
  // the register port holds off from the first sampled reset on
  assign core_in_reset = |stage;

endmodule
