// ----------------------------------------------------------------------
// core_reset_traffic.sv
// Core reset during streaming, waiting totals and a drain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module core_reset_traffic;

`include "port_harness.svh"

  // ----------------------------------------------------------------------
  // Checks around one core reset
  // ----------------------------------------------------------------------

  // tog_ready is low from cycle s + 3, in which rst is asserted in the
  // core. ft_valid and dr_valid keep their stream rules up to cycle s + 3
  // and are low from s + 4. tog_ready is high again from S + 132.
  task automatic check_reset_outputs(bit streaming, bit totals_waiting, bit draining);
    longint low  = core_low_edge;
    longint high = core_high_edge;
    while (cycle < high + READY_AFTER + 4) begin
      next_cycle();
    end
    if (streaming && ready_seen[low + 3]) begin
      fail("tog_ready high in cycle s + 3, in which rst is asserted in the core");
    end
    if (totals_waiting && !ft_valid_seen[low + 3]) begin
      fail("ft_valid low in cycle s + 3 with totals waiting");
    end
    if (draining && !dr_valid_seen[low + 3]) begin
      fail("dr_valid low in cycle s + 3 during a drain");
    end
    for (longint c = low + 4; c < high + READY_AFTER; c++) begin
      if (ready_seen[c] || ft_valid_seen[c] || dr_valid_seen[c]) begin
        fail($sformatf("tog_ready, ft_valid or dr_valid high in cycle %0d, between s + 4 and S + 132", c));
        break;
      end
    end
    if (!ready_seen[high + READY_AFTER]) begin
      fail("tog_ready low in cycle S + 132");
    end
  endtask

  // The fabric offers words until the core resets at s + 4, and then
  // abandons the interrupted frame.
  task automatic abandon_stream();
    while (cycle < core_low_edge + 4) begin
      next_cycle();
    end
    feed_words = 0;
    words.delete();
  endtask

  task automatic wait_drain_entry(int entry);
    int count = 0;
    while (dr_index < entry) begin
      next_cycle();
      count++;
      if (count > 1000) begin
        fail($sformatf("drain did not reach entry %0d", entry));
        finish_case();
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  longint release_cycle;
  int     id;

  initial begin
    start_case(40000);

    // Frames of ten words with ft_ready low. Window 0 is ended by a command
    // and drains with dr_ready high up to entry 40, then stalls. The reset
    // comes while window 1 streams, with totals waiting in the queue.
    write_register(ADDR_WINDOW_LEN, 32'h0);
    ft_ready_percent = 0;
    feed_shortest    = 10;
    feed_longest     = 10;
    feed_words       = 12;
    tog_enable       = 1;
    wait_lasts(2);
    write_register(ADDR_CONTROL, 32'h1);
    wait_drain_entry(40);
    dr_ready_percent = 0;
    wait_lasts(8);
    wait_cycles(3);
    if (totals.size() < 6 || dr_valid !== 1'b1 || tog_ready !== 1'b1) begin
      fail("reset case not reached: streaming, waiting totals and a stalled drain");
    end
    pulse_core_reset(3);
    release_cycle = cycle;
    id = post_access(1, ADDR_WINDOW_LEN, 32'd2);
    abandon_stream();
    wait_access(id);
    expect_edge("first AXI handshake after the core reset", accesses[id].handshake, release_cycle + 136);
    check_reset_outputs(1, 1, 1);

    // Reset values, kept MAP entries, then traffic over both banks
    read_register(ADDR_STATUS);
    read_register(ADDR_FRAME_COUNT);
    read_register(ADDR_WINDOW_COUNT);
    read_register(ADDR_WINDOW_LEN);
    read_register(ADDR_COMMIT);
    read_register(ADDR_MAP + 12'h00C);
    ft_ready_percent = 100;
    dr_ready_percent = 100;
    push_frames(10, 1, 4);
    wait_drain_ends(drain_end_edges.size() + 4);
    settle();

    // One clk_cfg cycle of reset while both east streams transfer in every
    // cycle, and a read from the first cycle after it
    write_register(ADDR_WINDOW_LEN, 32'h0);
    feed_shortest = 1;
    feed_longest  = 2;
    feed_words    = 4;
    write_register(ADDR_CONTROL, 32'h1);
    wait_drain_entry(30);
    pulse_core_reset(1);
    release_cycle = cycle;
    id = post_access(0, ADDR_FRAME_COUNT, 32'h0);
    abandon_stream();
    wait_access(id);
    expect_edge("first AXI handshake after a one-cycle core reset", accesses[id].handshake, release_cycle + 136);
    check_reset_outputs(1, 0, 1);
    push_frames(8, 1, 3);
    write_register(ADDR_CONTROL, 32'h1);
    settle();
    finish_case();
  end

endmodule
