// ----------------------------------------------------------------------
// east_edge.sv
// Frame total queue and drain stream under ready stalls
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module east_edge;

`include "port_harness.svh"

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  // ft_ready low for low_cycles and high for high_cycles, repeated
  task automatic ft_pattern(int low_cycles, int high_cycles, int total_cycles);
    int count = 0;
    while (count < total_cycles) begin
      ft_ready_percent = (count % (low_cycles + high_cycles)) < low_cycles ? 0 : 100;
      next_cycle();
      count++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Frame total queue
  // ----------------------------------------------------------------------

  // The harness predicts ft_valid, ft_total and ft_frame in every cycle:
  // the oldest total not yet taken, from its E6 edge on.
  task automatic frame_totals();
    int transfers;
    int waiting;

    write_register(ADDR_WINDOW_LEN, 32'h0);

    // empty queue, every total loaded straight into the output register
    tog_enable = 1;
    for (int i = 0; i < 12; i++) begin
      push_frame(1 + i % 3);
      wait_words_taken();
      wait_cycles(i % 4);
    end
    settle();
    ft_ready_percent = 0;
    push_frame(1);
    wait_cycles(12);
    if (ft_valid !== 1'b1 || totals.size() != 1) begin
      fail("a total with ft_ready low and an empty queue is not shown");
    end
    ft_ready_percent = 100;
    settle();

    // partly full, with pops and enqueues at the same edge
    feed_words = 60;
    for (int low = 1; low <= 9; low += 4) begin
      for (int high = 1; high <= 3; high++) begin
        ft_pattern(low, high, 60);
      end
    end
    feed_words = 0;
    words.delete();
    settle();

    // full: 16 totals in the output register and the queue
    ft_ready_percent = 0;
    feed_words = 24;
    wait_lasts(last_word_edges.size() + 16 - totals.size());
    wait_cycles(12);
    if (totals.size() != 16 || tog_ready !== 1'b0) begin
      fail($sformatf("%0d totals waiting with ft_ready low, 16 expected", totals.size()));
    end

    // One pop every period cycles. At a period of 8 the total of the word
    // that the pop admits is enqueued at the edge of the next pop.
    for (int period = 5; period <= 10; period++) begin
      for (int pop = 0; pop < 6; pop++) begin
        ft_pattern(period - 1, 1, period);
      end
    end
    feed_words = 0;
    words.delete();
    waiting = totals.size();
    transfers = transfer_edges.size();
    ft_ready_percent = 100;
    wait_cycles(40);
    if (waiting < 15 || transfer_edges.size() - transfers != waiting) begin
      fail($sformatf("%0d totals outstanding after the pops, %0d of them taken", waiting,
                     transfer_edges.size() - transfers));
    end

    // random stalls over frames of one to three words
    for (int percent = 30; percent <= 90; percent += 30) begin
      ft_ready_percent = percent;
      push_frames(60, 1, 3);
      wait_words_taken();
    end
    settle();
  endtask

  // ----------------------------------------------------------------------
  // Drain stalls
  // ----------------------------------------------------------------------

  // Each window is one frame of a few words. The harness checks every entry,
  // dr_last, the data held while dr_ready is low and after the drain, and
  // the start at E8 and end at E0 + 136 of a drain with no stall.
  task automatic drain_stalls();
    int drains;

    settle();
    write_register(ADDR_WINDOW_LEN, 32'h1);

    // dr_ready high throughout, for the long window closed by a command and
    // for a window of one frame
    drains = drain_end_edges.size();
    write_register(ADDR_CONTROL, 32'h1);
    push_frame(6);
    wait_drain_ends(drains + 2);
    settle();

    // stalls at the first entry, in the middle and at dr_last
    dr_stall_at[0]   = 5;
    dr_stall_at[1]   = 1;
    dr_stall_at[63]  = 2;
    dr_stall_at[64]  = 3;
    dr_stall_at[126] = 1;
    dr_stall_at[127] = 4;
    drains = drain_end_edges.size();
    push_frame(5);
    wait_drain_ends(drains + 1);
    dr_stall_at.delete();
    settle();

    // a stall at every entry
    dr_stall_each = 1;
    drains = drain_end_edges.size();
    push_frame(7);
    wait_drain_ends(drains + 1);
    dr_stall_each = 0;
    settle();

    // dr_ready low before the first entry and at random
    dr_ready_percent = 0;
    drains = drain_end_edges.size();
    push_frame(4);
    wait_cycles(30);
    dr_ready_percent = 40;
    wait_drain_ends(drains + 1);
    settle();

    // A second window ends while the first drain is stalled. Its drain
    // waits, and the two leave in order with dr_valid low in between.
    dr_ready_percent = 0;
    drains = drain_end_edges.size();
    push_frame(3);
    push_frame(2);
    push_frame(4);
    wait_cycles(60);
    dr_ready_percent = 70;
    wait_drain_ends(drains + 3, 4000);
    settle();
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    start_case(40000);
    frame_totals();
    drain_stalls();
    finish_case();
  end

endmodule
