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
  logic          drain_read;
  logic          drain_move;
  logic          drain_done;
  logic          read_pending;
  logic          clear_pending;
  logic [6:0]    clear_address;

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
  assign drain_done  = dr_valid & dr_ready & dr_last;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      bank_cleared <= '0;
    end
    else begin
      if (drain_start) begin
        drain_active <= 1'b1;
      end
      else if (drain_done) begin
        drain_active <= 1'b0;
      end
      bank_cleared[0] <= drain_done & ~drain_bank;
      bank_cleared[1] <= drain_done & drain_bank;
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
  // only when the one before it can move into the output register.
  assign drain_move = read_pending & (~dr_valid | dr_ready);
  assign drain_read = drain_active & ~entry[7] & (~read_pending | drain_move);

  always_ff @(posedge clk) begin
    if (drain_start) begin
      entry <= 8'd0;
    end
    else if (drain_read) begin
      entry <= entry + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      clear_pending <= 1'b0;
    end
    else begin
      read_pending  <= drain_read | (read_pending & ~drain_move);
      clear_pending <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_valid <= 1'b0;
      dr_last  <= 1'b0;
    end
    else if (drain_move) begin
      dr_valid <= 1'b1;
      dr_last  <= entry[7];
    end
    else if (dr_ready) begin
      dr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_move) begin
      dr_data <= read_data[drain_bank];
    end
  end

  // ----------------------------------------------------------------------
  // Initialization and clear address
  // ----------------------------------------------------------------------

  // After reset the clear address walks all 128 entries of both banks, then
  // follows the drain one entry behind its reads.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done     <= 1'b0;
      clear_address <= '0;
    end
    else if (~init_done) begin
      init_done     <= clear_address == 7'd127;
      clear_address <= clear_address + 7'd1;
    end
    else if (drain_read) begin
      clear_address <= entry[6:0];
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

    assign drain_here = drain_active & (drain_bank == 1'(b));
    assign word_read  = e3_valid & (e3_tag == 1'(b)) & ~same_entry;
    assign zero_write = ~init_done | (clear_pending & (drain_bank == 1'(b)));
    assign word_write = e4_valid & (e4_tag == 1'(b));

    // Chip enables are held low in scan shift.
    assign read_enable   = (word_read | (drain_here & drain_read)) & ~scan_en;
    assign read_address  = drain_here ? entry[6:0] : inst_e3;
    assign write_enable  = (zero_write | word_write) & ~scan_en;
    assign write_address = zero_write ? clear_address : e4_inst;
    assign write_data    = zero_write ? 64'd0 : new_entry;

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
