// ----------------------------------------------------------------------
// west_edge.sv
// Toggle ingress credits, window hold and commit bubble
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module west_edge;

`include "port_harness.svh"

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic longint first_accept_after(longint edge_number);
    foreach (accept_edges[i]) begin
      if (accept_edges[i] > edge_number) begin
        return accept_edges[i];
      end
    end
    return NEVER;
  endfunction

  function automatic int accepts_between(longint first, longint last);
    int count = 0;
    foreach (accept_edges[i]) begin
      if (accept_edges[i] >= first && accept_edges[i] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void expect_ready(longint cycle_number, bit value, string what);
    if (!ready_seen.exists(cycle_number) || ready_seen[cycle_number] != value) begin
      fail($sformatf("tog_ready not %b in cycle %0d: %s", value, cycle_number, what));
    end
  endfunction

  // One cycle with ft_ready high, then low again
  task automatic take_one_total();
    ft_ready_percent = 100;
    next_cycle();
    ft_ready_percent = 0;
  endtask

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  // With ft_ready low the 16th last word takes the last credit, and
  // tog_ready falls at its acceptance edge. A transfer at P gives
  // tog_ready from P + 1 and the next word at P + 2.
  task automatic credit_limit();
    longint sixteenth;
    longint transfer;
    int     taken;

    write_register(ADDR_WINDOW_LEN, 32'h0);
    ft_ready_percent = 0;
    for (int i = 0; i < 24; i++) begin
      push_frame(1);
    end
    tog_enable = 1;
    wait_lasts(16);
    wait_cycles(30);
    sixteenth = last_word_edges[15];
    expect_ready(sixteenth - 1, 1, "before the 16th last word");
    expect_ready(sixteenth, 0, "at the acceptance edge of the 16th last word");
    if (accept_edges.size() != 16) begin
      fail($sformatf("%0d words accepted with ft_ready low, 16 allowed", accept_edges.size()));
    end

    // one transfer
    take_one_total();
    wait_cycles(6);
    transfer = transfer_edges[transfer_edges.size() - 1];
    expect_ready(transfer, 0, "in the cycle of the credit return");
    expect_ready(transfer + 1, 1, "one edge after the transfer");
    expect_ready(transfer + 2, 0, "after the returned credit is used");
    expect_edge("word after one transfer", first_accept_after(transfer), transfer + 2);

    // two transfers back to back
    ft_ready_percent = 100;
    next_cycle();
    next_cycle();
    ft_ready_percent = 0;
    wait_cycles(6);
    transfer = transfer_edges[transfer_edges.size() - 2];
    expect_edge("second of two transfers", transfer_edges[transfer_edges.size() - 1], transfer + 1);
    expect_edge("first word after two transfers", first_accept_after(transfer), transfer + 2);
    if (accepts_between(transfer + 2, transfer + 8) != 2) begin
      fail("two transfers did not admit exactly two words");
    end

    ft_ready_percent = 100;
    wait_words_taken();
    settle();

    // Every word needs a credit, so the first word of the 17th frame waits.
    ft_ready_percent = 0;
    taken = accept_edges.size();
    for (int i = 0; i < 18; i++) begin
      push_frame(3);
    end
    wait_cycles(100);
    if (accept_edges.size() - taken != 48) begin
      fail($sformatf("%0d words of 3-word frames accepted with ft_ready low, 48 allowed",
                     accept_edges.size() - taken));
    end
    take_one_total();
    wait_cycles(12);
    transfer = transfer_edges[transfer_edges.size() - 1];
    expect_edge("first word of frame 17", first_accept_after(transfer), transfer + 2);
    if (accepts_between(transfer + 2, transfer + 12) != 3) begin
      fail("one credit did not admit exactly one frame of 3 words");
    end

    ft_ready_percent = 40;
    wait_cycles(150);
    settle();
  endtask

  // ----------------------------------------------------------------------
  // Window hold
  // ----------------------------------------------------------------------

  typedef enum int {
    END_BY_LENGTH,
    END_OPEN_FRAME,
    END_LAST_IN_COMMAND_CYCLE,
    END_FIRST_IN_COMMAND_CYCLE,
    END_CLOSE_MARKER
  } ending_t;

  // Issues the window-end command and returns its command cycle.
  task automatic window_end_command(output longint command_cycle);
    int count = write_handshakes.size();
    int id    = post_access(1, ADDR_CONTROL, 32'h1);
    while (write_handshakes.size() == count) begin
      next_cycle();
    end
    command_cycle = write_handshakes[count] + 4;
    wait_access(id);
  endtask

  // The window before is closed by a close marker with dr_ready low, so
  // its bank stays busy. The window under test then ends in the way
  // given, and its next window must wait for that bank.
  task automatic window_hold(ending_t ending);
    longint command_cycle;
    longint close_edge;
    longint drain_end;
    longint first_word;
    int     closes;
    int     drains;

    settle();
    tog_enable = 0;
    write_register(ADDR_WINDOW_LEN, ending == END_BY_LENGTH ? 32'd2 : 32'd0);
    dr_ready_percent = 0;
    window_end_command(command_cycle);
    drains = drain_end_edges.size();
    closes = close_edges.size();
    expect_edge("close marker with no frame open", close_edges[closes - 1], command_cycle + 1);

    case (ending)
      END_BY_LENGTH: begin
        push_frame(2);
        push_frame(2);
        tog_enable = 1;
      end
      END_OPEN_FRAME: begin
        push_word(random_word(), 3, 0);
        push_word(random_word(), 4, 0);
        tog_enable = 1;
        wait_words_taken();
        window_end_command(command_cycle);
        push_word(random_word(), 5, 0);
        push_word(random_word(), 6, 1);
      end
      END_LAST_IN_COMMAND_CYCLE, END_FIRST_IN_COMMAND_CYCLE: begin
        int count = write_handshakes.size();
        void'(post_access(1, ADDR_CONTROL, 32'h1));
        while (write_handshakes.size() == count) begin
          next_cycle();
        end
        command_cycle = write_handshakes[count] + 4;
        while (cycle < command_cycle) begin
          next_cycle();
        end
        push_word(random_word(), 7, ending == END_LAST_IN_COMMAND_CYCLE);
        tog_enable = 1;
        next_cycle();
        tog_enable = 0;
        expect_edge("word of the command cycle", accept_edges[accept_edges.size() - 1], command_cycle + 1);
        if (ending == END_FIRST_IN_COMMAND_CYCLE) begin
          wait_cycles(3);
          push_word(random_word(), 8, 0);
          push_word(random_word(), 9, 1);
          tog_enable = 1;
        end
      end
      END_CLOSE_MARKER: begin
        window_end_command(command_cycle);
      end
    endcase
    wait_closes(closes + 1);
    close_edge = close_edges[closes];
    if (ending == END_LAST_IN_COMMAND_CYCLE || ending == END_CLOSE_MARKER) begin
      expect_edge("window end", close_edge, command_cycle + 1);
    end
    else begin
      expect_edge("window end with the last word", close_edge, last_word_edges[last_word_edges.size() - 1]);
    end

    // The next window's words wait for the stalled drain.
    push_frames(4, 1, 2);
    tog_enable = 1;
    wait_cycles(40);
    if (first_accept_after(close_edge) != NEVER) begin
      fail($sformatf("word accepted at edge %0d while the bank of the next window drains",
                     first_accept_after(close_edge)));
    end
    dr_ready_percent = 100;
    wait_drain_ends(drains + 1);
    wait_cycles(4);
    drain_end = drain_end_edges[drains];
    for (longint c = close_edge; c <= drain_end; c++) begin
      expect_ready(c, 0, "while the bank of the next window is busy");
    end
    expect_ready(drain_end + 1, 1, "one edge after the dr_last transfer");
    first_word = first_accept_after(close_edge);
    expect_edge("first word of the next window", first_word, drain_end + 2);
    settle();
  endtask

  // ----------------------------------------------------------------------
  // Commit bubble against streaming words
  // ----------------------------------------------------------------------

  // One-word frames on the committed group in every cycle. Words accepted
  // up to c + 1 read the old row and later ones the new row, which the
  // totals show because every word toggles the lanes that change.
  task automatic commit_bubble();
    longint commit_cycle;
    int     count;
    int     id;
    logic [LANES-1:0] word;

    settle();
    write_register(ADDR_WINDOW_LEN, 32'h0);
    for (int i = 0; i < 400; i++) begin
      word = random_word();
      word[15:0] = 16'hFFFF;
      push_word(word, 2, 1);
    end
    tog_enable = 1;
    for (int k = 0; k < 8; k++) begin
      write_register(ADDR_STAGING + 12'(4 * k), random32());
    end
    count = write_handshakes.size();
    id = post_access(1, ADDR_COMMIT, 32'd2);
    while (write_handshakes.size() == count) begin
      next_cycle();
    end
    commit_cycle = write_handshakes[count] + 4;
    wait_access(id);
    while (cycle < commit_cycle + 14) begin
      next_cycle();
    end
    expect_ready(commit_cycle, 1, "in the commit cycle");
    expect_ready(commit_cycle + 1, 0, "in the bubble");
    expect_ready(commit_cycle + 2, 1, "after the bubble");
    if (accepts_between(commit_cycle - 10, commit_cycle + 12) != 22) begin
      fail($sformatf("%0d words accepted from edge c - 10 to c + 12 of commit cycle c = %0d, 22 expected",
                     accepts_between(commit_cycle - 10, commit_cycle + 12), commit_cycle));
    end
    wait_words_taken();
    settle();

    // With tog_ready already low in the commit cycle no cycle is lost.
    ft_ready_percent = 0;
    for (int i = 0; i < 30; i++) begin
      word = random_word();
      word[31:16] = 16'hFFFF;
      push_word(word, 3, 1);
    end
    wait_lasts(last_word_edges.size() + 16);
    for (int k = 8; k < 16; k++) begin
      write_register(ADDR_STAGING + 12'(4 * k), random32());
    end
    count = write_handshakes.size();
    id = post_access(1, ADDR_COMMIT, 32'd3);
    while (write_handshakes.size() == count) begin
      next_cycle();
    end
    commit_cycle = write_handshakes[count] + 4;
    wait_access(id);
    expect_ready(commit_cycle, 0, "in the commit cycle with no credit");
    ft_ready_percent = 100;
    settle();
  endtask

  // ----------------------------------------------------------------------
  // tog_valid every second cycle
  // ----------------------------------------------------------------------

  task automatic valid_toggling();
    int taken;
    settle();
    write_register(ADDR_WINDOW_LEN, 32'd5);
    write_register(ADDR_CONTROL, 32'h1);
    taken = accept_edges.size();
    tog_every = 2;
    push_frames(40, 1, 1);
    tog_enable = 1;
    wait_words_taken();
    ft_ready_percent = 50;
    push_frames(40, 1, 1);
    wait_words_taken();
    for (int i = taken; i < accept_edges.size(); i++) begin
      if (accept_edges[i][0] != 1'b1) begin
        fail($sformatf("word accepted at edge %0d, where tog_valid was low", accept_edges[i]));
      end
    end
    tog_every = 1;
    settle();
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    start_case(40000);
    credit_limit();
    window_hold(END_BY_LENGTH);
    window_hold(END_OPEN_FRAME);
    window_hold(END_LAST_IN_COMMAND_CYCLE);
    window_hold(END_FIRST_IN_COMMAND_CYCLE);
    window_hold(END_CLOSE_MARKER);
    commit_bubble();
    valid_toggling();
    finish_case();
  end

endmodule
