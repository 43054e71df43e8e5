// ----------------------------------------------------------------------
// tog_ingress.sv
// Toggle ingress register, credits and window control
// ----------------------------------------------------------------------

module tog_ingress #(
  parameter int LANES = 128
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_next,

  input  logic               tog_valid,
  output logic               tog_ready,
  input  logic [LANES-1:0]   tog_word,
  input  logic [7:0]         tog_group,
  input  logic               tog_last,

  input  logic               init_done,
  input  logic               credit_return,
  input  logic [15:0]        window_len,
  input  logic               window_end_cmd,
  input  logic               commit_req,
  output logic               commit_done,
  output logic               commit_write,
  input  logic [1:0]         bank_cleared,

  output logic               e0_valid,
  output logic [LANES-1:0]   e0_word,
  output logic [7:0]         e0_group,

  output logic               e3_valid,
  output logic               e3_first,
  output logic               e3_last,
  output logic               e3_wend,
  output logic               e3_tag,

  output logic               frame_open,
  output logic               win_end_pending,
  output logic [1:0]         bank_busy,
  output logic               cur_bank,
  output logic               hold,
  output logic [15:0]        frame_count,
  output logic [15:0]        window_count
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic        accept;
  logic        accept_last;
  logic [15:0] window_len_sample;
  logic [15:0] frames_remaining;
  logic        window_started;
  logic        command_valid;
  logic        commit_wait;

  logic [15:0] frames_left;
  logic [4:0]  credits;
  logic        window_close;
  logic [1:0]  bank_busy_kept;
  logic        bank_idle;
  logic        bank_last;
  logic        ready_base;
  logic [15:0] window_count_next;

  // Next values for no word (idle), a word not last (word) and a last word.
  // tog_valid and tog_last arrive late from the west edge, so they only
  // select among these just ahead of the flops. The nets are kept, because
  // synthesis would otherwise fold the selects back into the adders.
  (* keep *) logic        close_idle;
  (* keep *) logic        close_last;
  (* keep *) logic [15:0] frames_left_last;
  (* keep *) logic [15:0] frame_count_next;
  (* keep *) logic [15:0] window_count_idle;
  (* keep *) logic [15:0] window_count_last;
  (* keep *) logic [1:0]  bank_busy_idle;
  (* keep *) logic [1:0]  bank_busy_last;
  (* keep *) logic [4:0]  credits_idle;
  (* keep *) logic [4:0]  credits_last;
  (* keep *) logic        ready_idle;
  (* keep *) logic        ready_word;
  (* keep *) logic        ready_last;

  // Sideband stages E0..E3
  logic [3:0]  valid_stage;
  logic [3:0]  first_stage;
  logic [3:0]  last_stage;
  logic [3:0]  wend_stage;
  logic [3:0]  tag_stage;

  assign accept      = tog_valid & tog_ready;
  assign accept_last = accept & tog_last;

  // ----------------------------------------------------------------------
  // Window end
  // ----------------------------------------------------------------------

  assign cur_bank = window_count[0];
  assign hold     = bank_busy[cur_bank];

  // A command is dropped while the bank of the current window is still busy.
  // That window cannot hold a word yet, and closing it would queue its bank a
  // second time.
  assign command_valid = window_end_cmd & ~hold;

  assign window_len_sample = (window_len == 16'd0) ? 16'hffff : window_len;
  assign frames_remaining  = window_started ? frames_left : window_len_sample;

  // Close without a word and with a last word
  assign close_idle = command_valid & ~frame_open;
  assign close_last = (frames_remaining == 16'd1) | win_end_pending | command_valid;

  assign window_close = accept ? (tog_last & close_last) : close_idle;

  // A last word either closes the window or finds no command, so it always
  // clears the flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_end_pending <= 1'b0;
    end
    else if (accept_last) begin
      win_end_pending <= 1'b0;
    end
    else if (accept) begin
      win_end_pending <= win_end_pending | command_valid;
    end
    else begin
      win_end_pending <= ~close_idle & (win_end_pending | (command_valid & frame_open));
    end
  end

  // WINDOW_LEN is taken with the first word of each window, so a write
  // during a window applies from the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_started <= 1'b0;
    end
    else if (accept_last) begin
      window_started <= ~close_last;
    end
    else if (accept) begin
      window_started <= 1'b1;
    end
    else begin
      window_started <= window_started & ~close_idle;
    end
  end

  assign frames_left_last = frames_remaining - 16'd1;

  always_ff @(posedge clk) begin
    if (accept_last) begin
      frames_left <= frames_left_last;
    end
    else if (accept) begin
      frames_left <= frames_remaining;
    end
  end

  // ----------------------------------------------------------------------
  // Frame and window counters
  // ----------------------------------------------------------------------

  assign frame_count_next  = frame_count + 16'd1;
  assign window_count_next = window_count + 16'd1;
  assign window_count_idle = close_idle ? window_count_next : window_count;
  assign window_count_last = close_last ? window_count_next : window_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open   <= 1'b0;
      frame_count  <= '0;
      window_count <= '0;
    end
    else if (accept_last) begin
      frame_open   <= 1'b0;
      frame_count  <= frame_count_next;
      window_count <= window_count_last;
    end
    else if (accept) begin
      frame_open   <= 1'b1;
    end
    else begin
      window_count <= window_count_idle;
    end
  end

  // ----------------------------------------------------------------------
  // Bank busy flags
  // ----------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign bank_busy_kept[b] = bank_busy[b] & ~bank_cleared[b];
    assign bank_busy_idle[b] = bank_busy_kept[b] | (close_idle & (cur_bank == 1'(b)));
    assign bank_busy_last[b] = bank_busy_kept[b] | (close_last & (cur_bank == 1'(b)));
  end

  assign bank_idle = cur_bank ^ close_idle;
  assign bank_last = cur_bank ^ close_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
    end
    else if (accept_last) begin
      bank_busy <= bank_busy_last;
    end
    else if (accept) begin
      bank_busy <= bank_busy_kept;
    end
    else begin
      bank_busy <= bank_busy_idle;
    end
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  assign credits_idle = credits + {4'd0, credit_return};
  assign credits_last = credits_idle - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end
    else if (accept_last) begin
      credits <= credits_last;
    end
    else begin
      credits <= credits_idle;
    end
  end

  // ----------------------------------------------------------------------
  // Commit bubble
  // ----------------------------------------------------------------------

  // The write goes into a cycle after one with tog_ready low, so the ingress
  // register is empty and the weight macros are free.
  assign commit_wait = commit_req & ~commit_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_write <= 1'b0;
    end
    else begin
      commit_write <= commit_wait & ~tog_ready;
    end
  end

  assign commit_done = commit_write;

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------

  // Every term is taken at its next-cycle value, so a word is never accepted
  // into a window whose bank is busy or without a credit for its total.
  assign ready_base = init_done & ~(commit_wait & tog_ready);
  assign ready_idle = ready_base & (credits_idle != 5'd0) & ~bank_busy_idle[bank_idle];
  assign ready_word = ready_base & (credits_idle != 5'd0) & ~bank_busy_kept[cur_bank];
  assign ready_last = ready_base & (credits_last != 5'd0) & ~bank_busy_last[bank_last];

  // Cleared also from rst_next, so that tog_ready is low in every cycle in
  // which rst is asserted and no word is taken at an edge at which the core
  // resets.
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      tog_ready <= 1'b0;
    end
    else if (accept_last) begin
      tog_ready <= ready_last;
    end
    else if (accept) begin
      tog_ready <= ready_word;
    end
    else begin
      tog_ready <= ready_idle;
    end
  end

  // ----------------------------------------------------------------------
  // Ingress register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept) begin
      e0_word  <= tog_word;
      e0_group <= tog_group;
    end
  end

  // ----------------------------------------------------------------------
  // Sideband to E3
  // ----------------------------------------------------------------------

  // A close marker rides in the E0 slot of a cycle without a word.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      wend_stage  <= '0;
    end
    else begin
      valid_stage <= {valid_stage[2:0], accept};
      wend_stage  <= {wend_stage[2:0], window_close};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[2:0], ~frame_open};
    last_stage  <= {last_stage[2:0], tog_last};
    tag_stage   <= {tag_stage[2:0], cur_bank};
  end

  assign e0_valid = valid_stage[0];
  assign e3_valid = valid_stage[3];
  assign e3_first = first_stage[3];
  assign e3_last  = last_stage[3];
  assign e3_wend  = wend_stage[3];
  assign e3_tag   = tag_stage[3];

endmodule
