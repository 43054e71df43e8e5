// ----------------------------------------------------------------------
// reset_pulse_access.sv
// Register port access after a one-cycle port reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_pulse_access;

  localparam logic [11:0] ADDR_COMMIT  = 12'h018;
  localparam logic [11:0] ADDR_STAGING = 12'h100;

  logic         clk_core = 1'b0;
  logic         clk_cfg  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;

  logic         awvalid = 1'b0;
  logic         awready;
  logic [11:0]  awaddr  = '0;
  logic         wvalid  = 1'b0;
  logic         wready;
  logic [31:0]  wdata   = '0;
  logic         bvalid;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [11:0]  araddr  = '0;
  logic         rvalid;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  logic         tog_ready;
  logic         ft_valid;
  logic [31:0]  ft_total;
  logic [15:0]  ft_frame;
  logic         dr_valid;
  logic [63:0]  dr_data;
  logic         dr_last;
  logic [7:0]   scan_out;

  pwr_slice dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .tog_valid     (1'b0),
    .tog_ready     (tog_ready),
    .tog_word      (128'h0),
    .tog_group     (8'h0),
    .tog_last      (1'b0),
    .ft_valid      (ft_valid),
    .ft_ready      (1'b1),
    .ft_total      (ft_total),
    .ft_frame      (ft_frame),
    .dr_valid      (dr_valid),
    .dr_ready      (1'b1),
    .dr_data       (dr_data),
    .dr_last       (dr_last),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks, with clk_cfg rising on every second clk_core rising edge
  // ----------------------------------------------------------------------

  int edge_count = 0;

  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #0.5;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_cfg) begin
    edge_count <= edge_count + 1;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int failures = 0;

  task automatic fail(string text);
    $error("%s", text);
    failures++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    #0.1;
    arvalid = 1'b1;
    araddr  = address;
    do @(posedge clk_cfg); while (!arready);
    #0.1;
    arvalid = 1'b0;
    do @(posedge clk_cfg); while (!rvalid);
    value = rdata;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  int          release_edge;
  int          handshake_edge;
  logic [31:0] commit_before;
  logic [31:0] commit_after;

  initial begin
    repeat (4) @(posedge clk_cfg);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (120) @(posedge clk_cfg);

    read_register(ADDR_COMMIT, commit_before);

    // STAGING[3] is presented for one cycle, and the master then drops it
    // in a register port reset of one clk_cfg cycle.
    #0.1;
    awvalid = 1'b1;
    awaddr  = ADDR_STAGING + 12'd12;
    wvalid  = 1'b1;
    wdata   = 32'hAAAA_0003;
    @(posedge clk_cfg);
    #0.1;
    rst_cfg_n = 1'b0;
    awvalid   = 1'b0;
    wvalid    = 1'b0;
    @(posedge clk_cfg);

    // STAGING[4] from the first cycle after the reset, edge n
    #0.1;
    release_edge = edge_count;
    rst_cfg_n    = 1'b1;
    awvalid      = 1'b1;
    awaddr       = ADDR_STAGING + 12'd16;
    wvalid       = 1'b1;
    wdata        = 32'hBBBB_0004;
    @(posedge clk_cfg iff (awready && wready));
    #0.1;
    handshake_edge = edge_count;

    // After its handshake the master may drive anything with VALID low.
    awvalid = 1'b0;
    wvalid  = 1'b0;
    awaddr  = ADDR_COMMIT;
    wdata   = 32'h0000_0055;
    do @(posedge clk_cfg); while (!bvalid);
    if (bresp != 2'b00) begin
      fail($sformatf("STAGING[4] answered with BRESP %b", bresp));
    end
    repeat (20) @(posedge clk_cfg);

    if (handshake_edge - release_edge != 3) begin
      fail($sformatf("first handshake at n + %0d, the specification gives n + 3", handshake_edge - release_edge));
    end
    read_register(ADDR_COMMIT, commit_after);
    if (commit_after != commit_before) begin
      fail($sformatf("COMMIT reads 0x%08h after the reset, 0x%08h before, with no COMMIT written", commit_after, commit_before));
    end

    if (failures == 0) begin
      $display("CASE PASS");
    end
    else begin
      $display("CASE FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $error("watchdog: no end after 5 us");
    $display("CASE FAIL");
    $finish;
  end

endmodule
