// ----------------------------------------------------------------------
// tog_ingress.sv
// Toggle ingress register, credits and window control
// ----------------------------------------------------------------------

module tog_ingress #(
  parameter int LANES = 128
) (
  input  logic               clk,
  input  logic               rst,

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
  logic [4:0]  credits;
  logic [4:0]  credits_next;
  logic [15:0] frames_left;
  logic [15:0] window_len_sample;
  logic [15:0] frames_remaining;
  logic        window_started;
  logic        command_valid;
  logic        close_on_word;
  logic        close_marker;
  logic        window_close;
  logic [1:0]  bank_busy_next;
  logic        bank_next;
  logic        commit_wait;
  logic        ready_next;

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

  assign close_on_word = accept_last & ((frames_remaining == 16'd1) | win_end_pending | command_valid);
  assign close_marker  = command_valid & ~frame_open & ~accept;
  assign window_close  = close_on_word | close_marker;

  assign window_len_sample = (window_len == 16'd0) ? 16'hffff : window_len;
  assign frames_remaining  = window_started ? frames_left : window_len_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_end_pending <= 1'b0;
    end
    else begin
      win_end_pending <= ~window_close & (win_end_pending | (command_valid & (frame_open | accept)));
    end
  end

  // WINDOW_LEN is taken with the first word of each window, so a write
  // during a window applies from the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_started <= 1'b0;
    end
    else if (window_close) begin
      window_started <= 1'b0;
    end
    else if (accept) begin
      window_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_last) begin
      frames_left <= frames_remaining - 16'd1;
    end
    else if (accept & ~window_started) begin
      frames_left <= window_len_sample;
    end
  end

  // ----------------------------------------------------------------------
  // Frame and window counters
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open   <= 1'b0;
      frame_count  <= '0;
      window_count <= '0;
    end
    else begin
      if (accept) begin
        frame_open <= ~tog_last;
      end
      if (accept_last) begin
        frame_count <= frame_count + 16'd1;
      end
      if (window_close) begin
        window_count <= window_count + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Bank busy flags
  // ----------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign bank_busy_next[b] = (bank_busy[b] & ~bank_cleared[b]) | (window_close & (cur_bank == 1'(b)));
  end

  assign bank_next = cur_bank ^ window_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
    end
    else begin
      bank_busy <= bank_busy_next;
    end
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  assign credits_next = credits + {4'd0, credit_return} - {4'd0, accept_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end
    else begin
      credits <= credits_next;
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
  assign ready_next = init_done
                    & (credits_next != 5'd0)
                    & ~bank_busy_next[bank_next]
                    & ~(commit_wait & tog_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      tog_ready <= 1'b0;
    end
    else begin
      tog_ready <= ready_next;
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
