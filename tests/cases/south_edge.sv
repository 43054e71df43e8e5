// ----------------------------------------------------------------------
// south_edge.sv
// Register port reads and writes during streaming
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module south_edge;

`include "port_harness.svh"

  // ----------------------------------------------------------------------
  // STATUS bits seen
  // ----------------------------------------------------------------------

  int status_high [7];
  int status_low [7];

  // Reads STATUS, FRAME_COUNT and WINDOW_COUNT, which the harness checks
  // against the state of cycle H + 3.
  task automatic read_counters(int rounds);
    int id;
    for (int round = 0; round < rounds; round++) begin
      id = post_access(0, ADDR_STATUS, 32'h0);
      wait_access(id);
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (accesses[id].rdata[bit_index]) begin
          status_high[bit_index]++;
        end
        else begin
          status_low[bit_index]++;
        end
      end
      read_register(ADDR_FRAME_COUNT);
      read_register(ADDR_WINDOW_COUNT);
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  longint map_cycle;

  initial begin
    start_case(40000);
    read_register(ADDR_ID);
    read_register(ADDR_STATUS);

    // frames of one to five words, windows of three frames
    write_register(ADDR_WINDOW_LEN, 32'd3);
    ft_ready_percent = 85;
    dr_ready_percent = 80;
    feed_shortest    = 1;
    feed_longest     = 5;
    feed_words       = 8;
    tog_enable       = 1;
    read_counters(20);

    // drains stalled, so the banks stay busy and the window hold acts
    dr_ready_percent = 0;
    read_counters(15);
    dr_ready_percent = 50;
    read_counters(15);

    // WINDOW_LEN lowered and raised during a window
    write_register(ADDR_WINDOW_LEN, 32'd2);
    read_counters(5);
    write_register(ADDR_WINDOW_LEN, 32'd5);
    read_register(ADDR_WINDOW_LEN);
    read_counters(10);

    // window-end commands on an open frame, read back while pending
    dr_ready_percent = 100;
    feed_shortest    = 30;
    feed_longest     = 50;
    for (int i = 0; i < 6; i++) begin
      write_register(ADDR_CONTROL, 32'h1);
      read_register(ADDR_STATUS);
      read_counters(2);
    end

    // MAP write of group 4 while every word is on group 4, so the words on
    // either side of the write land in the old and the new instance. The
    // write pulses in cycle m = H + 4, and the words at edges m and m + 1
    // must both be there.
    write_register(ADDR_WINDOW_LEN, 32'd0);
    write_register(ADDR_CONTROL, 32'h1);
    feed_group    = 4;
    feed_shortest = 1;
    feed_longest  = 3;
    wait_cycles(400);
    write_register(ADDR_MAP + 12'h010, 32'd100);
    map_cycle = write_handshakes[write_handshakes.size() - 1] + 4;
    if (!(map_cycle inside {accept_edges}) || !(map_cycle + 1 inside {accept_edges})) begin
      fail("no words on group 4 at edges m and m + 1 of the MAP write");
    end
    read_register(ADDR_MAP + 12'h010);
    read_counters(3);
    write_register(ADDR_MAP + 12'h010, 32'd9);
    read_register(ADDR_MAP + 12'h010);
    feed_group = -1;
    read_counters(5);

    // other registers during streaming
    read_register(ADDR_COMMIT);
    read_register(ADDR_CONTROL);
    read_register(ADDR_STAGING);
    read_register(ADDR_MAP + 12'h3FC);
    read_counters(5);
    settle();
    read_counters(2);

    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (status_high[bit_index] == 0 || status_low[bit_index] == 0) begin
        fail($sformatf("STATUS bit %0d read %0d times high and %0d times low, both needed", bit_index,
                       status_high[bit_index], status_low[bit_index]));
      end
    end
    finish_case();
  end

endmodule
