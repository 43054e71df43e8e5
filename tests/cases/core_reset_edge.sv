// ----------------------------------------------------------------------
// core_reset_edge.sv
// Core reset against a word offered in every cycle
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module core_reset_edge;

`include "port_harness.svh"

  // ----------------------------------------------------------------------
  // Checks around one core reset
  // ----------------------------------------------------------------------

  bit offered_seen [longint];

  // Records tog_valid of every cycle up to S + 136. The fabric drops the
  // interrupted frame when the core resets at s + 4, and offers whole
  // frames again from the next cycle on.
  task automatic watch_reset();
    bit dropped = 0;
    while (core_high_edge < core_low_edge || cycle < core_high_edge + READY_AFTER + 4) begin
      next_cycle();
      offered_seen[cycle - 1] = tog_valid === 1'b1;
      if (!dropped && cycle >= core_low_edge + 4) begin
        words.delete();
        dropped = 1;
      end
    end
  endtask

  // A word is offered in cycles s + 2 and s + 3, tog_ready is high in
  // s + 2 and low from s + 3 to S + 131, no word is taken at an edge from
  // s + 4 to S + 132, and tog_ready is high again in S + 132.
  task automatic check_reset_edge();
    longint low  = core_low_edge;
    longint high = core_high_edge;
    if (!offered_seen[low + 2] || !offered_seen[low + 3] || !ready_seen[low + 2]) begin
      fail("reset case not reached: a word offered and tog_ready high up to cycle s + 2");
    end
    if (ready_seen[low + 3]) begin
      fail($sformatf("tog_ready high in cycle s + 3 (%0d), in which rst is asserted in the core", low + 3));
    end
    foreach (accept_edges[i]) begin
      if (accept_edges[i] >= low + 4 && accept_edges[i] <= high + READY_AFTER) begin
        fail($sformatf("word handshaked at edge %0d, s + %0d, while the core resets or initializes",
                       accept_edges[i], accept_edges[i] - low));
      end
    end
    for (longint c = low + 3; c < high + READY_AFTER; c++) begin
      if (ready_seen[c]) begin
        fail($sformatf("tog_ready high in cycle %0d, between s + 3 and S + 132", c));
        break;
      end
    end
    if (!ready_seen[high + READY_AFTER] || !offered_seen[high + READY_AFTER]) begin
      fail("tog_ready low, or no word offered, in cycle S + 132");
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    start_case(20000);

    // WINDOW_LEN 0 and a word in every cycle, with both east streams free
    write_register(ADDR_WINDOW_LEN, 32'h0);
    ft_ready_percent = 100;
    dr_ready_percent = 100;
    feed_shortest    = 1;
    feed_longest     = 6;
    feed_words       = 8;
    tog_every        = 1;
    tog_enable       = 1;

    // rst_core_n low for two clk_cfg cycles, twice, the second time from
    // the other phase of the frames
    for (int round = 0; round < 2; round++) begin
      wait_cycles(40 + 5 * round);
      pulse_core_reset(2);
      watch_reset();
      check_reset_edge();
    end

    wait_cycles(60);
    settle();
    finish_case();
  end

endmodule
