// ----------------------------------------------------------------------
// fakeram7_256x256.v
// Simulation model of the 256x256 single-port SRAM
// ----------------------------------------------------------------------

module fakeram7_256x256 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input              clk;
  input              ce_in;
  input              we_in;
  input      [7:0]   addr_in;
  input      [255:0] wd_in;
  output reg [255:0] rd_out;

  reg [255:0] mem [0:255];

  // A write replaces the whole word and leaves rd_out unchanged. The kit's
  // own model ORs the new data into the stored word, so it is not used.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
