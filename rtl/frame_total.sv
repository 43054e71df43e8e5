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
  logic [3:0]  read_slot;
  logic [3:0]  write_slot;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        output_free;
  logic        load_from_queue;
  logic        load_direct;
  logic        enqueue;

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

  assign queue_empty     = queue_count == 4'd0;
  assign output_free     = ~ft_valid | ft_ready;
  assign load_from_queue = output_free & ~queue_empty;
  assign load_direct     = output_free & queue_empty & total_ready;
  assign enqueue         = total_ready & ~load_direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      ft_valid <= 1'b0;
    end
    else if (output_free) begin
      ft_valid <= ~queue_empty | total_ready;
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

  always_ff @(posedge clk) begin
    if (load_from_queue) begin
      {ft_frame, ft_total} <= queue_head;
    end
    else if (load_direct) begin
      {ft_frame, ft_total} <= {frame_number, frame_sum};
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue[write_slot] <= {frame_number, frame_sum};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot   <= '0;
      write_slot  <= '0;
      queue_count <= '0;
    end
    else begin
      if (load_from_queue) begin
        read_slot <= (read_slot == LAST_SLOT) ? 4'd0 : read_slot + 4'd1;
      end
      if (enqueue) begin
        write_slot <= (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;
      end
      queue_count <= queue_count + {3'd0, enqueue} - {3'd0, load_from_queue};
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
