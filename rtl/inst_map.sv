// ----------------------------------------------------------------------
// inst_map.sv
// Group to instance table and lookup pipeline
// ----------------------------------------------------------------------

module inst_map (
  input  logic       clk,
  input  logic       scan_en,

  input  logic [7:0] e0_group,
  output logic [6:0] inst_e3,

  input  logic       map_write,
  input  logic [7:0] map_index,
  input  logic [6:0] map_data,
  output logic [6:0] map_read_data
);

  logic [6:0] entries [256];

  // ----------------------------------------------------------------------
  // Table, one gated clock per entry
  // ----------------------------------------------------------------------

  for (genvar g = 0; g < 256; g++) begin : gen_entry
    logic       gated_clk;
    logic [6:0] instance_id;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (map_write & (map_index == 8'(g))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      instance_id <= map_data;
    end

    assign entries[g] = instance_id;
  end

  assign map_read_data = entries[map_index];

  // ----------------------------------------------------------------------
  // Lookup, 16:1 then 4:1 then 4:1
  // ----------------------------------------------------------------------

  logic [6:0] candidate_e1 [16];
  logic [3:0] group_high_e1;
  logic [6:0] candidate_e2 [4];
  logic [1:0] group_high_e2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      candidate_e1[k] <= entries[16 * k + int'(e0_group[3:0])];
    end
    group_high_e1 <= e0_group[7:4];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      candidate_e2[j] <= candidate_e1[4 * j + int'(group_high_e1[1:0])];
    end
    group_high_e2 <= group_high_e1[3:2];
  end

  always_ff @(posedge clk) begin
    inst_e3 <= candidate_e2[group_high_e2];
  end

endmodule
