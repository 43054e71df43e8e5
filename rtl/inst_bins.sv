// ----------------------------------------------------------------------
// inst_bins.sv
// Instance bins, active-frame count and bank drain
// ----------------------------------------------------------------------

module inst_bins (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        e3_valid,
  input  logic        e3_first,
  input  logic        e3_wend,
  input  logic        e3_tag,
  input  logic [6:0]  inst_e3,
  input  logic [22:0] group_sum_e4,

  output logic        dr_valid,
  input  logic        dr_ready,
  output logic [63:0] dr_data,
  output logic        dr_last,

  output logic        init_done,
  output logic [1:0]  bank_cleared,
  output logic        drain_active
);

  logic          e4_valid;
  logic          e4_first;
  logic          e4_wend;
  logic          e4_tag;
  logic [6:0]    e4_inst;
  logic          same_entry;
  logic          select_forward;
  logic [1:0]    select_bank;

  logic [63:0]   read_data [2];
  logic [63:0]   forward_entry;
  logic [63:0]   operand;
  logic          nonzero;
  logic          count_up;
  logic [47:0]   new_sum;
  logic [15:0]   new_count;
  logic [63:0]   new_entry;
  logic [127:0]  active_flag;

  logic [7:0]    entry;
  logic          drain_bank;
  logic [1:0]    drain_queued;
  logic          drain_start;
  logic          done_on_ready;
  logic          read_blocked;
  logic          move_on_stall;
  logic [7:0]    entry_step;
  logic [6:0]    address_step;
  logic [63:0]   bank_data;
  logic          read_pending;
  logic          clear_pending;
  logic [6:0]    clear_address;

  // Next values with dr_ready high (on_ready) and low (on_stall). dr_ready
  // arrives late from the east edge, so it only selects between these just
  // ahead of the flops and the bank read enables. The nets are kept, because
  // synthesis would otherwise turn dr_ready back into load enables.
  (* keep *) logic          active_on_ready;
  (* keep *) logic          active_on_stall;
  (* keep *) logic [1:0]    cleared_on_ready;
  (* keep *) logic          read_on_ready;
  (* keep *) logic          read_on_stall;
  (* keep *) logic          pending_on_stall;
  (* keep *) logic [7:0]    entry_on_ready;
  (* keep *) logic [7:0]    entry_on_stall;
  (* keep *) logic          valid_on_stall;
  (* keep *) logic          last_on_ready;
  (* keep *) logic          last_on_stall;
  (* keep *) logic [63:0]   data_on_ready;
  (* keep *) logic [63:0]   data_on_stall;
  (* keep *) logic [6:0]    address_on_ready;
  (* keep *) logic [6:0]    address_on_stall;

  // ----------------------------------------------------------------------
  // E4 stage
  // ----------------------------------------------------------------------

  // The word in E4 writes its entry at the edge where the word in E3 reads
  // it. That read returns the old data, so the new entry is forwarded.
  assign same_entry = e4_valid & (inst_e3 == e4_inst) & (e3_tag == e4_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid <= 1'b0;
      e4_wend  <= 1'b0;
    end
    else begin
      e4_valid <= e3_valid;
      e4_wend  <= e3_wend;
    end
  end

  always_ff @(posedge clk) begin
    e4_first       <= e3_first;
    e4_tag         <= e3_tag;
    e4_inst        <= inst_e3;
    select_forward <= same_entry;
    select_bank[0] <= ~same_entry & ~e3_tag;
    select_bank[1] <= ~same_entry & e3_tag;
  end

  // ----------------------------------------------------------------------
  // Instance loop
  // ----------------------------------------------------------------------

  // Only the one-hot operand select and the add sit between the bank read
  // data and the write data.
  assign operand = ({64{select_forward}} & forward_entry)
                 | ({64{select_bank[0]}} & read_data[0])
                 | ({64{select_bank[1]}} & read_data[1]);

  assign nonzero   = |group_sum_e4;
  assign count_up  = nonzero & (e4_first | ~active_flag[e4_inst]);
  assign new_sum   = operand[47:0] + {25'd0, group_sum_e4};
  assign new_count = operand[63:48] + {15'd0, count_up};
  assign new_entry = {new_count, new_sum};

  always_ff @(posedge clk) begin
    forward_entry <= new_entry;
  end

  // ----------------------------------------------------------------------
  // Active-frame flags
  // ----------------------------------------------------------------------

  // The first word of a frame counts without looking at the flags, which it
  // clears at the same edge.
  always_ff @(posedge clk) begin
    if (e4_valid) begin
      active_flag <= (active_flag & {128{~e4_first}}) | ({127'd0, count_up} << e4_inst);
    end
  end

  // ----------------------------------------------------------------------
  // Drain queue
  // ----------------------------------------------------------------------

  // Window hold in the ingress keeps the queue to one waiting bank.
  assign drain_start = ~drain_active & (|drain_queued);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_queued <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        if (e4_wend & (e4_tag == 1'(b))) begin
          drain_queued[b] <= 1'b1;
        end
        else if (drain_start & (drain_queued[1] == 1'(b))) begin
          drain_queued[b] <= 1'b0;
        end
      end
    end
  end

  // A drain ends only with the transfer of dr_last.
  assign done_on_ready       = dr_valid & dr_last;
  assign active_on_ready     = drain_start | (drain_active & ~done_on_ready);
  assign active_on_stall     = drain_start | drain_active;
  assign cleared_on_ready[0] = done_on_ready & ~drain_bank;
  assign cleared_on_ready[1] = done_on_ready & drain_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      bank_cleared <= '0;
    end
    else if (dr_ready) begin
      drain_active <= active_on_ready;
      bank_cleared <= cleared_on_ready;
    end
    else begin
      drain_active <= active_on_stall;
      bank_cleared <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_bank <= drain_queued[1];
    end
  end

  // ----------------------------------------------------------------------
  // Drain engine
  // ----------------------------------------------------------------------

  // The bank output holds an entry until the next read, so an entry is read
  // only when the one before it can move into the output register. With
  // dr_ready high the pending entry always moves. With dr_ready low it moves
  // only into an empty output register, and a full one blocks the next read.
  assign read_blocked  = read_pending & dr_valid;
  assign move_on_stall = read_pending & ~dr_valid;
  assign read_on_ready = drain_active & ~entry[7];
  assign read_on_stall = read_on_ready & ~read_blocked;

  assign entry_step     = entry + 8'd1;
  assign entry_on_ready = drain_start ? 8'd0 : read_on_ready ? entry_step : entry;
  assign entry_on_stall = drain_start ? 8'd0 : read_on_stall ? entry_step : entry;

  always_ff @(posedge clk) begin
    if (dr_ready) begin
      entry <= entry_on_ready;
    end
    else begin
      entry <= entry_on_stall;
    end
  end

  assign pending_on_stall = read_on_stall | read_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      clear_pending <= 1'b0;
    end
    else if (dr_ready) begin
      read_pending  <= read_on_ready;
      clear_pending <= read_on_ready;
    end
    else begin
      read_pending  <= pending_on_stall;
      clear_pending <= read_on_stall;
    end
  end

  // Output register
  assign valid_on_stall = dr_valid | read_pending;
  assign last_on_ready  = read_pending ? entry[7] : dr_last;
  assign last_on_stall  = move_on_stall ? entry[7] : dr_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_valid <= 1'b0;
      dr_last  <= 1'b0;
    end
    else if (dr_ready) begin
      dr_valid <= read_pending;
      dr_last  <= last_on_ready;
    end
    else begin
      dr_valid <= valid_on_stall;
      dr_last  <= last_on_stall;
    end
  end

  assign bank_data     = read_data[drain_bank];
  assign data_on_ready = read_pending ? bank_data : dr_data;
  assign data_on_stall = move_on_stall ? bank_data : dr_data;

  always_ff @(posedge clk) begin
    if (dr_ready) begin
      dr_data <= data_on_ready;
    end
    else begin
      dr_data <= data_on_stall;
    end
  end

  // ----------------------------------------------------------------------
  // Initialization and clear address
  // ----------------------------------------------------------------------

  // After reset the clear address walks all 128 entries of both banks, then
  // follows the drain one entry behind its reads.
  assign address_step     = clear_address + 7'd1;
  assign address_on_ready = ~init_done ? address_step : read_on_ready ? entry[6:0] : clear_address;
  assign address_on_stall = ~init_done ? address_step : read_on_stall ? entry[6:0] : clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end
    else if (~init_done) begin
      init_done <= clear_address == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address <= '0;
    end
    else if (dr_ready) begin
      clear_address <= address_on_ready;
    end
    else begin
      clear_address <= address_on_stall;
    end
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic        drain_here;
    logic        word_read;
    logic        zero_write;
    logic        word_write;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    // Read enable with dr_ready low, and the drain read that dr_ready adds
    (* keep *) logic enable_on_stall;
    (* keep *) logic enable_on_transfer;

    assign drain_here = drain_active & (drain_bank == 1'(b));
    assign word_read  = e3_valid & (e3_tag == 1'(b)) & ~same_entry;
    assign zero_write = ~init_done | (clear_pending & (drain_bank == 1'(b)));
    assign word_write = e4_valid & (e4_tag == 1'(b));

    // Every read with dr_ready low is also one with dr_ready high, which
    // adds only the drain read that waits for the transfer of a full output
    // register. Chip enables are held low in scan shift.
    assign enable_on_stall    = (word_read | (drain_here & read_on_stall)) & ~scan_en;
    assign enable_on_transfer = drain_here & read_on_ready & read_blocked & ~scan_en;
    assign read_enable        = enable_on_stall | (dr_ready & enable_on_transfer);
    assign read_address       = drain_here ? entry[6:0] : inst_e3;
    assign write_enable       = (zero_write | word_write) & ~scan_en;
    assign write_address      = zero_write ? clear_address : e4_inst;
    assign write_data         = zero_write ? 64'd0 : new_entry;

    sram_1r1w_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

endmodule
