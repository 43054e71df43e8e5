// ----------------------------------------------------------------------
// pwr_slice.sv
// Toggle-weighted power summation slice, top level
// ----------------------------------------------------------------------

module pwr_slice #(
  parameter int LANES = 128
) (
  input  logic               clk_core,
  input  logic               clk_cfg,

  input  logic               rst_core_n,
  input  logic               rst_cfg_n,

  input  logic               tog_valid,
  output logic               tog_ready,
  input  logic [LANES-1:0]   tog_word,
  input  logic [7:0]         tog_group,
  input  logic               tog_last,

  output logic               ft_valid,
  input  logic               ft_ready,
  output logic [31:0]        ft_total,
  output logic [15:0]        ft_frame,

  output logic               dr_valid,
  input  logic               dr_ready,
  output logic [63:0]        dr_data,
  output logic               dr_last,

  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [11:0]        s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,

  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  localparam int MACROS   = LANES / 16;
  localparam int ROW_BITS = LANES * 16;

  // ----------------------------------------------------------------------
  // Resets and register port
  // ----------------------------------------------------------------------

  logic        rst_core_sampled_n;
  logic        rst;
  logic        rst_next;
  logic        core_in_reset;
  logic        init_done;
  logic        core_busy;

  logic        bridge_req;
  logic        bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        bridge_busy;

  assign core_busy = core_in_reset | ~init_done;

  cfg_axi u_cfg_axi (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .rst_core_n         (rst_core_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .rst_core_sampled_n (rst_core_sampled_n),
    .bridge_req         (bridge_req),
    .bridge_write       (bridge_write),
    .bridge_addr        (bridge_addr),
    .bridge_wdata       (bridge_wdata),
    .bridge_ack         (bridge_ack),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .bridge_busy        (bridge_busy),
    .core_busy          (core_busy)
  );

  reset_pipe u_reset_pipe (
    .clk                (clk_core),
    .rst_core_sampled_n (rst_core_sampled_n),
    .rst                (rst),
    .rst_next           (rst_next),
    .core_in_reset      (core_in_reset)
  );

  // ----------------------------------------------------------------------
  // Core register file
  // ----------------------------------------------------------------------

  logic [15:0] window_len;
  logic        window_end_cmd;
  logic        commit_req;
  logic [7:0]  commit_group;
  logic        commit_done;
  logic        commit_write;
  logic        staging_write;
  logic [5:0]  staging_index;
  logic [31:0] staging_data;
  logic        map_write;
  logic [7:0]  map_index;
  logic [6:0]  map_data;
  logic [6:0]  map_read_data;
  logic [6:0]  status;
  logic [15:0] frame_count;
  logic [15:0] window_count;

  logic        frame_open;
  logic        win_end_pending;
  logic [1:0]  bank_busy;
  logic        cur_bank;
  logic        hold;
  logic        drain_active;

  assign status = {hold, cur_bank, drain_active, bank_busy, win_end_pending, frame_open};

  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .clk            (clk_core),
    .rst            (rst),
    .init_done      (init_done),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error),
    .bridge_busy    (bridge_busy),
    .window_len     (window_len),
    .window_end_cmd (window_end_cmd),
    .commit_req     (commit_req),
    .commit_group   (commit_group),
    .commit_done    (commit_done),
    .staging_write  (staging_write),
    .staging_index  (staging_index),
    .staging_data   (staging_data),
    .map_write      (map_write),
    .map_index      (map_index),
    .map_data       (map_data),
    .map_read_data  (map_read_data),
    .status         (status),
    .frame_count    (frame_count),
    .window_count   (window_count)
  );

  // ----------------------------------------------------------------------
  // Toggle ingress, west edge
  // ----------------------------------------------------------------------

  logic               e0_valid;
  logic [LANES-1:0]   e0_word;
  logic [7:0]         e0_group;
  logic               e3_valid;
  logic               e3_first;
  logic               e3_last;
  logic               e3_wend;
  logic               e3_tag;
  logic               credit_return;
  logic [1:0]         bank_cleared;

  tog_ingress #(
    .LANES (LANES)
  ) u_tog_ingress (
    .clk             (clk_core),
    .rst             (rst),
    .rst_next        (rst_next),
    .tog_valid       (tog_valid),
    .tog_ready       (tog_ready),
    .tog_word        (tog_word),
    .tog_group       (tog_group),
    .tog_last        (tog_last),
    .init_done       (init_done),
    .credit_return   (credit_return),
    .window_len      (window_len),
    .window_end_cmd  (window_end_cmd),
    .commit_req      (commit_req),
    .commit_done     (commit_done),
    .commit_write    (commit_write),
    .bank_cleared    (bank_cleared),
    .e0_valid        (e0_valid),
    .e0_word         (e0_word),
    .e0_group        (e0_group),
    .e3_valid        (e3_valid),
    .e3_first        (e3_first),
    .e3_last         (e3_last),
    .e3_wend         (e3_wend),
    .e3_tag          (e3_tag),
    .frame_open      (frame_open),
    .win_end_pending (win_end_pending),
    .bank_busy       (bank_busy),
    .cur_bank        (cur_bank),
    .hold            (hold),
    .frame_count     (frame_count),
    .window_count    (window_count)
  );

  logic [6:0] inst_e3;

  inst_map u_inst_map (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .e0_group      (e0_group),
    .inst_e3       (inst_e3),
    .map_write     (map_write),
    .map_index     (map_index),
    .map_data      (map_data),
    .map_read_data (map_read_data)
  );

  // ----------------------------------------------------------------------
  // Weight store and summation tree
  // ----------------------------------------------------------------------

  logic [ROW_BITS-1:0]  weights;
  logic [MACROS*20-1:0] lane_sum_e2;
  logic [MACROS*20-1:0] lane_carry_e2;
  logic [22:0]          group_sum_e4;

  weight_store #(
    .LANES (LANES)
  ) u_weight_store (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .e0_valid      (e0_valid),
    .e0_group      (e0_group),
    .commit_write  (commit_write),
    .commit_group  (commit_group),
    .staging_write (staging_write),
    .staging_index (staging_index),
    .staging_data  (staging_data),
    .weights       (weights)
  );

  for (genvar m = 0; m < MACROS; m++) begin : gen_lane_sum
    lane_sum u_lane_sum (
      .clk      (clk_core),
      .toggles  (e0_word[16*m +: 16]),
      .weights  (weights[256*m +: 256]),
      .sum_e2   (lane_sum_e2[20*m +: 20]),
      .carry_e2 (lane_carry_e2[20*m +: 20])
    );
  end

  tree_merge #(
    .LANES (LANES)
  ) u_tree_merge (
    .clk          (clk_core),
    .sum_e2       (lane_sum_e2),
    .carry_e2     (lane_carry_e2),
    .group_sum_e4 (group_sum_e4)
  );

  // ----------------------------------------------------------------------
  // Frame total and instance bins, east edge
  // ----------------------------------------------------------------------

  frame_total u_frame_total (
    .clk           (clk_core),
    .rst           (rst),
    .e3_valid      (e3_valid),
    .e3_first      (e3_first),
    .e3_last       (e3_last),
    .group_sum_e4  (group_sum_e4),
    .ft_valid      (ft_valid),
    .ft_ready      (ft_ready),
    .ft_total      (ft_total),
    .ft_frame      (ft_frame),
    .credit_return (credit_return)
  );

  inst_bins u_inst_bins (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .e3_valid     (e3_valid),
    .e3_first     (e3_first),
    .e3_wend      (e3_wend),
    .e3_tag       (e3_tag),
    .inst_e3      (inst_e3),
    .group_sum_e4 (group_sum_e4),
    .dr_valid     (dr_valid),
    .dr_ready     (dr_ready),
    .dr_data      (dr_data),
    .dr_last      (dr_last),
    .init_done    (init_done),
    .bank_cleared (bank_cleared),
    .drain_active (drain_active)
  );

  // ----------------------------------------------------------------------
  // Scan ports
  // ----------------------------------------------------------------------

  // The chains are stitched in the layout, which drives scan_out from the
  // chain ends gated by scan_en; scan_in is read only there.
  assign scan_out = '0;

endmodule
