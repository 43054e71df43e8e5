--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -21,6 +21,7 @@
 
   output logic [15:0] window_len,
   output logic        window_end_cmd,
+  output logic        long_frame_clear,
   output logic        commit_req,
   output logic [7:0]  commit_group,
   input  logic        commit_done,
@@ -32,13 +33,13 @@
   output logic [6:0]  map_data,
   input  logic [6:0]  map_read_data,
 
-  input  logic [6:0]  status,
+  input  logic [7:0]  status,
   input  logic [15:0] frame_count,
   input  logic [15:0] window_count
 );
 
   localparam int          STAGING_WORDS = LANES / 2;
-  localparam logic [31:0] ID_VALUE      = {16'h5057, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE      = {16'h5057, 8'h02, 8'(LANES)};
 
   // ----------------------------------------------------------------------
   // Access register
@@ -113,7 +114,7 @@
       read_value = ID_VALUE;
     end
     if (is_status) begin
-      read_value[6:0] = status;
+      read_value[7:0] = status;
     end
     if (is_window_len) begin
       read_value[15:0] = window_len;
@@ -151,12 +152,14 @@
       commit_group   <= '0;
       window_len     <= 16'h0010;
       window_end_cmd <= 1'b0;
+      long_frame_clear <= 1'b0;
       staging_write  <= 1'b0;
       map_write      <= 1'b0;
     end
     else begin
       execute        <= take;
       window_end_cmd <= write_enable & is_control & access_wdata[0];
+      long_frame_clear <= write_enable & is_control & access_wdata[1];
       staging_write  <= write_enable & is_staging;
       map_write      <= write_enable & is_map;
 
--- a/rtl/pwr_slice.sv
+++ b/rtl/pwr_slice.sv
@@ -121,6 +121,7 @@
 
   logic [15:0] window_len;
   logic        window_end_cmd;
+  logic        long_frame_clear;
   logic        commit_req;
   logic [7:0]  commit_group;
   logic        commit_done;
@@ -132,7 +133,7 @@
   logic [7:0]  map_index;
   logic [6:0]  map_data;
   logic [6:0]  map_read_data;
-  logic [6:0]  status;
+  logic [7:0]  status;
   logic [15:0] frame_count;
   logic [15:0] window_count;
 
@@ -142,8 +143,9 @@
   logic        cur_bank;
   logic        hold;
   logic        drain_active;
+  logic        long_frame;
 
-  assign status = {hold, cur_bank, drain_active, bank_busy, win_end_pending, frame_open};
+  assign status = {long_frame, hold, cur_bank, drain_active, bank_busy, win_end_pending, frame_open};
 
   cfg_regs #(
     .LANES (LANES)
@@ -161,6 +163,7 @@
     .bridge_busy    (bridge_busy),
     .window_len     (window_len),
     .window_end_cmd (window_end_cmd),
+    .long_frame_clear (long_frame_clear),
     .commit_req     (commit_req),
     .commit_group   (commit_group),
     .commit_done    (commit_done),
@@ -209,6 +212,7 @@
     .commit_done     (commit_done),
     .commit_write    (commit_write),
     .bank_cleared    (bank_cleared),
+    .long_frame_clear (long_frame_clear),
     .e0_valid        (e0_valid),
     .e0_word         (e0_word),
     .e0_group        (e0_group),
@@ -222,6 +226,7 @@
     .bank_busy       (bank_busy),
     .cur_bank        (cur_bank),
     .hold            (hold),
+    .long_frame      (long_frame),
     .frame_count     (frame_count),
     .window_count    (window_count)
   );
--- a/rtl/tog_ingress.sv
+++ b/rtl/tog_ingress.sv
@@ -23,6 +23,7 @@
   output logic               commit_done,
   output logic               commit_write,
   input  logic [1:0]         bank_cleared,
+  input  logic               long_frame_clear,
 
   output logic               e0_valid,
   output logic [LANES-1:0]   e0_word,
@@ -39,12 +40,16 @@
   output logic [1:0]         bank_busy,
   output logic               cur_bank,
   output logic               hold,
+  output logic               long_frame,
   output logic [15:0]        frame_count,
   output logic [15:0]        window_count
 );
 
   localparam logic [4:0] CREDITS = 5'd16;
 
+  // State after 256 words
+  localparam logic [8:0] WORD_COUNT_FULL = 9'h19F;
+
   logic        accept;
   logic        accept_last;
   logic [15:0] window_len_sample;
@@ -61,6 +66,9 @@
   logic        bank_last;
   logic        ready_base;
   logic [15:0] window_count_next;
+  logic [8:0]  word_count;
+  logic [8:0]  word_count_next;
+  logic        word_count_full;
 
   // Next values for no word (idle), a word not last (word) and a last word.
   // tog_valid and tog_last arrive late from the west edge, so they only
@@ -184,6 +192,40 @@
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Long frame
+  // ----------------------------------------------------------------------
+
+  // Shift sequence of x^9 + x^5 + 1 rather than a binary count, because
+  // spare cells build it with one XOR in all and no carry chain.
+  assign word_count_next = {word_count[7:0], ~(word_count[8] ^ word_count[4])};
+  assign word_count_full = word_count == WORD_COUNT_FULL;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      word_count <= '0;
+    end
+    else if (accept_last) begin
+      word_count <= '0;
+    end
+    else if (accept & ~word_count_full) begin
+      word_count <= word_count_next;
+    end
+  end
+
+  // Sticky flag, a set wins over a clear
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      long_frame <= 1'b0;
+    end
+    else if (accept & word_count_full) begin
+      long_frame <= 1'b1;
+    end
+    else if (long_frame_clear) begin
+      long_frame <= 1'b0;
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Bank busy flags
   // ----------------------------------------------------------------------
