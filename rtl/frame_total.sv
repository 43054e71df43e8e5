// ----------------------------------------------------------------------
// frame_total.sv
// Frame accumulator and frame total output queue
// ----------------------------------------------------------------------

module frame_total (
  input  logic        clk,
  input  logic        rst,

  input  logic        e3_valid,
  input  logic        e3_first,
  input  logic        e3_last,
  input  logic [22:0] group_sum_e4,

  output logic        ft_valid,
  input  logic        ft_ready,
  output logic [31:0] ft_total,
  output logic [15:0] ft_frame,

  output logic        credit_return
);

  // The output register is the head of the 16-entry queue.
  localparam int         DEPTH     = 15;
  localparam logic [3:0] LAST_SLOT = 4'(DEPTH - 1);

  logic        e4_valid;
  logic        e4_first;
  logic        e4_last;
  logic [31:0] frame_sum;
  logic        total_ready;
  logic [15:0] frame_number;

  logic [47:0] queue [DEPTH];
  logic [47:0] queue_head;
  logic [47:0] output_next;
  logic [3:0]  read_slot;
  logic [3:0]  read_slot_next;
  logic [3:0]  write_slot;
  logic [3:0]  write_slot_next;
  logic [3:0]  queue_count;
  logic        queue_empty;

  // Next values with ft_ready high (on_ready) and low (on_stall). ft_ready
  // arrives late from the east edge, so it only selects among these just
  // ahead of the flops. The nets are kept, because synthesis would otherwise
  // turn ft_ready back into load enables and count steps.
  logic        load_on_ready;
  logic        load_on_stall;
  logic        pop_on_ready;
  logic        push_on_ready;
  logic        push_on_stall;
  (* keep *) logic        valid_on_stall;
  (* keep *) logic [3:0]  read_slot_on_ready;
  (* keep *) logic [3:0]  write_slot_on_ready;
  (* keep *) logic [3:0]  write_slot_on_stall;
  (* keep *) logic [3:0]  count_on_ready;
  (* keep *) logic [3:0]  count_on_stall;
  (* keep *) logic [47:0] output_on_ready;
  (* keep *) logic [47:0] output_on_stall;

  // ----------------------------------------------------------------------
  // E4 sideband
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid <= 1'b0;
    end
    else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_first <= e3_first;
    e4_last  <= e3_last;
  end

  // ----------------------------------------------------------------------
  // Frame loop at E5
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (e4_valid) begin
      frame_sum <= (e4_first ? 32'd0 : frame_sum) + {9'd0, group_sum_e4};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_ready  <= 1'b0;
      frame_number <= '0;
    end
    else begin
      total_ready <= e4_valid & e4_last;
      if (total_ready) begin
        frame_number <= frame_number + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output queue at E6
  // ----------------------------------------------------------------------

  assign queue_empty = queue_count == 4'd0;

  // With ft_ready low the output register is free only while ft_valid is
  // low. A total waits in the queue only behind a full output register, so
  // the queue is then empty and nothing is popped.
  assign load_on_ready = ~queue_empty | total_ready;
  assign load_on_stall = ~ft_valid & total_ready;
  assign pop_on_ready  = ~queue_empty;
  assign push_on_ready = total_ready & ~queue_empty;
  assign push_on_stall = total_ready & ft_valid;

  assign valid_on_stall = ft_valid | total_ready;

  assign count_on_ready = queue_count + {3'd0, push_on_ready} - {3'd0, pop_on_ready};
  assign count_on_stall = queue_count + {3'd0, push_on_stall};

  assign read_slot_next  = (read_slot == LAST_SLOT) ? 4'd0 : read_slot + 4'd1;
  assign write_slot_next = (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;

  assign read_slot_on_ready  = pop_on_ready ? read_slot_next : read_slot;
  assign write_slot_on_ready = push_on_ready ? write_slot_next : write_slot;
  assign write_slot_on_stall = push_on_stall ? write_slot_next : write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ft_valid <= 1'b0;
    end
    else if (ft_ready) begin
      ft_valid <= load_on_ready;
    end
    else begin
      ft_valid <= valid_on_stall;
    end
  end

  // Read mux over the 15 slots only; a plain index would also decode
  // slot 15, which does not exist.
  always_comb begin
    queue_head = queue[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_slot == 4'(slot)) begin
        queue_head = queue[slot];
      end
    end
  end

  // A total goes straight to the output register only when the queue is empty
  assign output_next     = queue_empty ? {frame_number, frame_sum} : queue_head;
  assign output_on_ready = load_on_ready ? output_next : {ft_frame, ft_total};
  assign output_on_stall = load_on_stall ? output_next : {ft_frame, ft_total};

  always_ff @(posedge clk) begin
    if (ft_ready) begin
      {ft_frame, ft_total} <= output_on_ready;
    end
    else begin
      {ft_frame, ft_total} <= output_on_stall;
    end
  end

  // Every total is written into the write slot, whatever ft_ready holds. A
  // total that goes straight to the output register finds the queue empty.
  // Its slot then lies outside the queue and the write slot does not
  // advance, so the next total overwrites it.
  always_ff @(posedge clk) begin
    if (total_ready) begin
      queue[write_slot] <= {frame_number, frame_sum};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot   <= '0;
      write_slot  <= '0;
      queue_count <= '0;
    end
    else if (ft_ready) begin
      read_slot   <= read_slot_on_ready;
      write_slot  <= write_slot_on_ready;
      queue_count <= count_on_ready;
    end
    else begin
      write_slot  <= write_slot_on_stall;
      queue_count <= count_on_stall;
    end
  end

  // ----------------------------------------------------------------------
  // Credit return at the east edge
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end
    else begin
      credit_return <= ft_valid & ft_ready;
    end
  end

endmodule
