// ----------------------------------------------------------------------
// cfg_reset_traffic.sv
// Register port reset in mid-access during streaming
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cfg_reset_traffic;

`include "port_harness.svh"

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  // Posts an access and returns in the cycle of its handshake H. A
  // pulse_cfg_reset from here is sampled at H + 4, after the core has
  // taken the request at H + 3.
  task automatic access_then_reset(bit write, bit [11:0] address, bit [31:0] data, output int id);
    id = post_access(write, address, data);
    while (accesses[id].handshake == NEVER) begin
      next_cycle();
    end
  endtask

  // An access from the first cycle after the port reset, cycle n. Its
  // handshake is at clk_cfg edge n + 3 when the core has no access of
  // its own to finish, and later when it has.
  task automatic access_after_reset(bit write, bit [11:0] address, bit [31:0] data, bit core_idle);
    longint release_cycle = cycle;
    int     id = post_access(write, address, data);
    wait_access(id);
    if (core_idle) begin
      expect_edge("first handshake after the port reset", accesses[id].handshake, release_cycle + 6);
    end
    else if (accesses[id].handshake < release_cycle + 6) begin
      fail($sformatf("handshake at n + %0d clk_cfg cycles, before n + 3",
                     (accesses[id].handshake - release_cycle) / 2));
    end
    $display("access after the port reset: handshake at clk_cfg edge n + %0d",
             (accesses[id].handshake - release_cycle) / 2);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  int id;
  int windows;

  initial begin
    start_case(40000);

    // Frames of one to four words over every group, in one long window
    write_register(ADDR_WINDOW_LEN, 32'h0);
    ft_ready_percent = 100;
    dr_ready_percent = 80;
    feed_shortest    = 1;
    feed_longest     = 4;
    feed_words       = 8;
    tog_enable       = 1;
    wait_cycles(100);

    // A COMMIT loses its response in the reset but still writes its row,
    // which the words after its bubble read. The access after the reset
    // waits for the core to finish and reads the new COMMIT.
    for (int k = 0; k < LANES / 2; k += 5) begin
      write_register(ADDR_STAGING + 12'(4 * k), random32());
    end
    access_then_reset(1, ADDR_COMMIT, 32'd5, id);
    pulse_cfg_reset(1);
    access_after_reset(0, ADDR_COMMIT, 32'h0, 0);
    if (!accesses[id].lost) begin
      fail("the COMMIT interrupted by the port reset was answered");
    end
    wait_cycles(50);

    // A window-end command and a MAP write still take effect.
    windows = close_edges.size();
    access_then_reset(1, ADDR_CONTROL, 32'h1, id);
    pulse_cfg_reset(2);
    access_after_reset(0, ADDR_WINDOW_COUNT, 32'h0, 1);
    wait_cycles(20);
    if (close_edges.size() != windows + 1) begin
      fail("the window-end command interrupted by the port reset did not end the window");
    end
    access_then_reset(1, ADDR_MAP + 12'h014, 32'd77, id);
    pulse_cfg_reset(1);
    access_after_reset(0, ADDR_MAP + 12'h014, 32'h0, 1);
    wait_cycles(50);

    // A read whose response waits with RREADY low is dropped, and the next
    // access comes at n + 3. It sets windows of three frames.
    ft_ready_percent = 80;
    response_ready   = 0;
    id = post_access(0, ADDR_FRAME_COUNT, 32'h0);
    wait_cycles(20);
    if (s_axi_rvalid !== 1'b1) begin
      fail("read response not waiting before the port reset");
    end
    pulse_cfg_reset(1);
    response_ready = 1;
    access_after_reset(1, ADDR_WINDOW_LEN, 32'd3, 1);
    wait_cycles(300);

    // A long port reset with no access leaves the stream, the windows and
    // the drains alone, and an access posted during it starts at n.
    pulse_cfg_reset(12);
    access_after_reset(0, ADDR_WINDOW_LEN, 32'h0, 1);
    read_register(ADDR_COMMIT);
    read_register(ADDR_STATUS);
    read_register(ADDR_FRAME_COUNT);
    settle();
    read_register(ADDR_WINDOW_COUNT);
    finish_case();
  end

endmodule
