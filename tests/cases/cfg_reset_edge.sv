// ----------------------------------------------------------------------
// cfg_reset_edge.sv
// Register port reset against a waiting response
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cfg_reset_edge;

`include "port_harness.svh"

  // ----------------------------------------------------------------------
  // One reset against one waiting response
  // ----------------------------------------------------------------------

  // The access is answered and its valid waits with the ready low. The
  // port reset is sampled low at edge s, for cfg_cycles clk_cfg edges,
  // and the master, on the same reset, drops the access and holds the
  // ready high from the first cycle with its reset high. BVALID and RVALID
  // must be low from the cycle that starts at s, and no response is
  // transferred for the dropped access.
  task automatic reset_against_response(bit write, bit [11:0] address, bit [31:0] data, int cfg_cycles);
    int     id;
    int     count = 0;
    longint low;
    int     answered = accesses_checked;
    response_ready = 0;
    id = post_access(write, address, data);
    while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1) begin
      next_cycle();
      count++;
      if (count > 200) begin
        fail($sformatf("no response waiting for the access to 0x%03h", address));
        finish_case();
      end
    end
    wait_cycles(4);

    // The reset is driven here rather than by pulse_cfg_reset, so that
    // the outputs are seen from cycle s on.
    next_cfg_cycle();
    rst_cfg_n = 1'b0;
    low       = cycle + 2;
    while (cycle < low + 2 * cfg_cycles + 8) begin
      next_cycle();
      if (cycle == low + 2 * (cfg_cycles - 1)) begin
        rst_cfg_n      = 1'b1;
        response_ready = 1;
      end
      if (is_cfg_edge(cycle) && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
        fail($sformatf("%s high in the clk_cfg cycle that starts at s + %0d, in a port reset of %0d %s",
                       write ? "BVALID" : "RVALID", (cycle - low) / 2, cfg_cycles, "clk_cfg cycles"));
      end
    end
    if (cfg_low_edge != low) begin
      fail($sformatf("port reset sampled low at edge %0d, expected %0d", cfg_low_edge, low));
    end
    if (!accesses[id].lost || accesses_checked != answered) begin
      fail($sformatf("the %s dropped in the port reset was answered", write ? "write" : "read"));
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    start_case(20000);

    // Words stream in one long window while the port resets.
    write_register(ADDR_WINDOW_LEN, 32'h0);
    ft_ready_percent = 100;
    dr_ready_percent = 100;
    feed_shortest    = 1;
    feed_longest     = 4;
    feed_words       = 8;
    tog_enable       = 1;
    wait_cycles(20);

    // One clk_cfg edge of reset, then a longer one, each against a write
    // response and a read response
    reset_against_response(1, ADDR_WINDOW_LEN, 32'h0, 1);
    read_register(ADDR_WINDOW_LEN);
    reset_against_response(0, ADDR_FRAME_COUNT, 32'h0, 1);
    read_register(ADDR_FRAME_COUNT);
    reset_against_response(1, ADDR_WINDOW_LEN, 32'h0, 3);
    read_register(ADDR_STATUS);
    reset_against_response(0, ADDR_WINDOW_COUNT, 32'h0, 3);
    read_register(ADDR_WINDOW_LEN);

    settle();
    finish_case();
  end

endmodule
