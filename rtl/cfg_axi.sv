// ----------------------------------------------------------------------
// cfg_axi.sv
// AXI4-Lite slave and cfg side of the register bridge
// ----------------------------------------------------------------------

module cfg_axi (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        rst_core_sampled_n,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  input  logic        bridge_busy,
  input  logic        core_busy
);

  // ----------------------------------------------------------------------
  // Reset samplers
  // ----------------------------------------------------------------------

  logic rst_cfg_sampled_n;

  always_ff @(posedge clk_cfg) begin
    rst_cfg_sampled_n  <= rst_cfg_n;
    rst_core_sampled_n <= rst_core_n;
  end

  // ----------------------------------------------------------------------
  // Request capture
  // ----------------------------------------------------------------------

  logic       awvalid_q;
  logic       wvalid_q;
  logic       arvalid_q;
  logic       write_ready;
  logic       read_ready;
  logic [3:0] wstrb_q;

  always_ff @(posedge clk_cfg) begin
    awvalid_q <= s_axi_awvalid;
    wvalid_q  <= s_axi_wvalid;
    arvalid_q <= s_axi_arvalid;
  end

  // A ready is high for one cycle only, and only after its valid was seen
  // high, so the handshake at the end of that cycle is certain. Address,
  // data and strobes are taken from the ports at that edge.
  always_ff @(posedge clk_cfg) begin
    if (write_ready) begin
      bridge_write <= 1'b1;
      bridge_addr  <= s_axi_awaddr;
      bridge_wdata <= s_axi_wdata;
      wstrb_q      <= s_axi_wstrb;
    end
    else if (read_ready) begin
      bridge_write <= 1'b0;
      bridge_addr  <= s_axi_araddr;
    end
  end

  // ----------------------------------------------------------------------
  // Transaction control
  // ----------------------------------------------------------------------

  logic issue;
  logic idle;
  logic core_down;
  logic accept_allowed;
  logic write_pending;
  logic read_pending;
  logic strobe_error;
  logic answer;
  logic refuse;
  logic bvalid_q;
  logic rvalid_q;
  logic response_error;
  logic response_taken;

  assign idle           = ~(write_ready | read_ready | issue | bridge_req | bvalid_q | rvalid_q);
  assign core_down      = ~rst_core_sampled_n | core_busy;

  // After rst_cfg_n the core can still be finishing an access of the
  // previous request, so nothing is accepted until its side is idle.
  assign accept_allowed = idle & ~core_down & ~bridge_busy & ~bridge_ack;

  assign write_pending  = awvalid_q & wvalid_q;
  assign read_pending   = arvalid_q;
  assign strobe_error   = bridge_write & (wstrb_q != 4'b1111);

  // Answered by the core, or refused here on a strobe error or a core reset
  assign answer         = bridge_req & bridge_ack & ~core_down;
  assign refuse         = (issue & (core_down | strobe_error)) | (bridge_req & core_down);

  // BREADY and RREADY reach the valid flops without a capture flop: a
  // registered ready would be seen one cycle late, and the valid would
  // then stay high for a second, false handshake.
  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_sampled_n) begin
      write_ready    <= 1'b0;
      read_ready     <= 1'b0;
      issue          <= 1'b0;
      bridge_req     <= 1'b0;
      bvalid_q       <= 1'b0;
      rvalid_q       <= 1'b0;
      response_error <= 1'b0;
    end
    else begin
      write_ready <= accept_allowed & write_pending;
      read_ready  <= accept_allowed & ~write_pending & read_pending;
      issue       <= write_ready | read_ready;

      if (issue && !core_down && !strobe_error) begin
        bridge_req <= 1'b1;
      end
      else if (answer || refuse) begin
        bridge_req <= 1'b0;
      end

      if (answer || refuse) begin
        bvalid_q       <= bridge_write;
        rvalid_q       <= ~bridge_write;
        response_error <= refuse | bridge_error;
      end
      else if (response_taken) begin
        bvalid_q <= 1'b0;
        rvalid_q <= 1'b0;
      end
    end
  end

  // Read data, zero with every refused read
  always_ff @(posedge clk_cfg) begin
    if (answer && !bridge_write) begin
      s_axi_rdata <= bridge_rdata;
    end
    else if (refuse && !bridge_write) begin
      s_axi_rdata <= '0;
    end
  end

  // ----------------------------------------------------------------------
  // Port outputs
  // ----------------------------------------------------------------------

  // A ready or valid flop can still hold its value of the cycle before a
  // reset was sampled, so no ready and no response valid is high while the
  // sampled reset is low.
  assign s_axi_awready = write_ready & rst_cfg_sampled_n;
  assign s_axi_wready  = write_ready & rst_cfg_sampled_n;
  assign s_axi_arready = read_ready & rst_cfg_sampled_n;
  assign s_axi_bvalid  = bvalid_q & rst_cfg_sampled_n;
  assign s_axi_rvalid  = rvalid_q & rst_cfg_sampled_n;
  assign s_axi_bresp   = {response_error, 1'b0};
  assign s_axi_rresp   = {response_error, 1'b0};

endmodule
