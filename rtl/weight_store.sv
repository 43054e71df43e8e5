// ----------------------------------------------------------------------
// weight_store.sv
// Weight SRAMs, staging register and address mux
// ----------------------------------------------------------------------

module weight_store #(
  parameter int LANES = 128
) (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                e0_valid,
  input  logic [7:0]          e0_group,

  input  logic                commit_write,
  input  logic [7:0]          commit_group,

  input  logic                staging_write,
  input  logic [5:0]          staging_index,
  input  logic [31:0]         staging_data,

  output logic [16*LANES-1:0] weights
);

  localparam int MACROS = LANES / 16;

  // ----------------------------------------------------------------------
  // Macro controls
  // ----------------------------------------------------------------------

  // Chip enables are held low in scan shift, because the flops that drive
  // the macro pins then carry chain data.
  logic       chip_enable;
  logic [7:0] address;

  assign chip_enable = (e0_valid | commit_write) & ~scan_en;
  assign address     = commit_write ? commit_group : e0_group;

  // The hold check of the macros' write data is not timed, because the
  // staging words never load at an edge where the macros write. The bridge
  // runs one access at a time and answers a commit only after its write.
  // Both controls are unknown until the core reset reaches them, so only
  // known highs count.
  staging_apart_from_commit : assert property (@(posedge clk) !(staging_write === 1'b1 && commit_write === 1'b1))
    else $error("staging word loaded at the edge of a weight commit");

  // ----------------------------------------------------------------------
  // Staging slices and macros
  // ----------------------------------------------------------------------

  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    logic [255:0] write_data;

    // Staging word k holds lanes 2k and 2k+1 and lies in macro k/8.
    for (genvar w = 0; w < 8; w++) begin : gen_word
      logic        word_enable;
      logic        word_clk;
      logic [31:0] staging_word;

      assign word_enable = staging_write & (staging_index == 6'(8*m + w));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        staging_word <= staging_data;
      end

      // Bit b of lane l goes to row bit 16*b + (l mod 16).
      for (genvar b = 0; b < 16; b++) begin : gen_bit
        assign write_data[16*b + 2*w]     = staging_word[b];
        assign write_data[16*b + 2*w + 1] = staging_word[16 + b];
      end
    end

    sram_sp_256x256 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (commit_write),
      .address      (address),
      .write_data   (write_data),
      .read_data    (weights[256*m +: 256])
    );
  end

endmodule
