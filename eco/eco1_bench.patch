--- a/model/pwr_slice_model.sv
+++ b/model/pwr_slice_model.sv
@@ -28,6 +28,8 @@
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
   localparam bit [15:0] WINDOW_LEN_RESET = 16'h0010;
+  localparam bit [7:0]  VERSION          = 8'h02;
+  localparam int        FRAME_WORDS      = 256;
 
   // window-end command outcomes
   typedef enum int {
@@ -102,6 +104,8 @@
     bit [31:0]   frame_acc;
     bit [15:0]   frame_number;
     bit [15:0]   frame_count;
+    int unsigned frame_words;
+    bit          long_frame;
 
     // window state
     int unsigned window_index;
@@ -150,6 +154,8 @@
       frame_acc = '0;
       frame_number = '0;
       frame_count = '0;
+      frame_words = 0;
+      long_frame = 0;
       window_index = 0;
       window_len_active = WINDOW_LEN_RESET;
       frames_in_window = 0;
@@ -222,6 +228,12 @@
       end
       frame_acc += 32'(sum);
 
+      // word beyond the frame length
+      if (frame_words >= FRAME_WORDS)
+        long_frame = 1;
+      else
+        frame_words++;
+
       // bin of the instance
       bin_sum[bank][instance_id] += 48'(sum);
       if (sum != 0 && !active_flag[instance_id]) begin
@@ -239,6 +251,7 @@
         frame_number++;
         frame_count++;
         frame_open = 0;
+        frame_words = 0;
         frames_in_window++;
         if (frames_in_window >= window_len_active || win_end_pending) begin
           close_window();
@@ -289,6 +302,12 @@
       return last_command;
     endfunction
 
+    // LONG_FRAME clear. Within one cycle it goes ahead of the word that
+    // the cycle accepts, so a set in that cycle wins.
+    function void long_frame_clear();
+      long_frame = 0;
+    endfunction
+
     // Last entry of the oldest queued bank sent and cleared
     function void drain_complete();
       int bank;
@@ -312,6 +331,7 @@
       value[4] = drain_active();
       value[5] = current_bank();
       value[6] = (words_in_window == 0) && bank_busy[current_bank()];
+      value[7] = long_frame;
       return value;
     endfunction
 
@@ -350,6 +370,8 @@
       if (address == ADDR_CONTROL) begin
         if (data[0])
           void'(window_end_command(0));
+        if (data[1])
+          long_frame_clear();
       end
       else if (address == ADDR_WINDOW_LEN)
         window_len = data[15:0];
@@ -377,7 +399,7 @@
       if (!is_register(address))
         return RESP_SLVERR;
       case (address)
-        ADDR_ID:           data = {16'h5057, 8'h01, 8'(lanes)};
+        ADDR_ID:           data = {16'h5057, VERSION, 8'(lanes)};
         ADDR_STATUS:       data = status();
         ADDR_WINDOW_LEN:   data = {16'h0, window_len};
         ADDR_FRAME_COUNT:  data = {16'h0, frame_count};
@@ -416,6 +438,8 @@
       other.frame_acc = frame_acc;
       other.frame_number = frame_number;
       other.frame_count = frame_count;
+      other.frame_words = frame_words;
+      other.long_frame = long_frame;
       other.window_index = window_index;
       other.window_len_active = window_len_active;
       other.frames_in_window = frames_in_window;
--- a/tb/pwr_slice_tb.sv
+++ b/tb/pwr_slice_tb.sv
@@ -18,6 +18,12 @@
   localparam int     INIT_CYCLES     = 131;
   localparam int     WORKLOAD_FRAMES = 6;
   localparam longint NEVER           = 64'h7FFF_FFFF_FFFF_FFFF;
+  // clk_core edges from an AXI handshake to a clear's effect and to the
+  // cycle that a STATUS read samples, and from the first capture of VALID
+  // to the handshake
+  localparam int     CLEAR_EDGE      = 5;
+  localparam int     STATUS_CYCLE    = 3;
+  localparam int     HANDSHAKE_EDGE  = 4;
 
   // ----------------------------------------------------------------------
   // Ports of the slice
@@ -150,6 +156,24 @@
     return product[63:32];
   endfunction
 
+  // Long frames and clears in the random run come from a third generator,
+  // so that they shift the main stream as little as possible.
+  bit [63:0] side_state = 64'hA076_1D64_78BD_642F;
+
+  function automatic bit [31:0] side32();
+    bit [63:0] product;
+    side_state ^= side_state >> 12;
+    side_state ^= side_state << 25;
+    side_state ^= side_state >> 27;
+    product = side_state * 64'h2545_F491_4F6C_DD1D;
+    return product[63:32];
+  endfunction
+
+  function automatic int side_range(int low, int high);
+    bit [31:0] span = 32'(high - low + 1);
+    return low + int'(side32() % span);
+  endfunction
+
   function automatic int random_range(int low, int high);
     bit [31:0] span = 32'(high - low + 1);
     return low + int'(random32() % span);
@@ -178,6 +202,7 @@
   int    errors = 0;
   int    max_errors = 20;
   string test_name = "workload";
+  string case_name = "";
 
   bit    finished = 0;
 
@@ -199,7 +224,10 @@
 
   function automatic void report_error(string message);
     errors++;
-    $display("ERROR %s cycle %0d: %s", test_name, cyc, message);
+    if (case_name != "")
+      $display("ERROR %s cycle %0d: %s: %s", test_name, cyc, case_name, message);
+    else
+      $display("ERROR %s cycle %0d: %s", test_name, cyc, message);
     if (errors >= max_errors) begin
       $display("stopping after %0d errors", errors);
       finish_run();
@@ -250,7 +278,10 @@
   int        gen_group_low = 0;
   int        gen_group_high = 15;
   int        gen_density = 50;
+  int        gen_long_percent = 0;
   longint    words_accepted = 0;
+  longint    frame_words_seen = 0;
+  longint    long_frames_pushed = 0;
 
   // frame totals
   int        ft_ready_percent = 100;
@@ -305,6 +336,31 @@
   bit        sweep_armed = 0;
   longint    sweep_accept_edge = NEVER;
 
+  // LONG_FRAME after each edge at which the model changed it, and the
+  // clears of CONTROL writes due at their pulse edge
+  typedef struct {
+    longint edge_number;
+    bit     value;
+  } flag_change_t;
+
+  typedef struct {
+    longint edge_number;
+    bit     clear;
+    bit     command;
+  } core_action_t;
+
+  flag_change_t flag_changes [$];
+  bit           flag_recorded = 0;
+  core_action_t core_actions [$];
+  longint       flag_reads_checked = 0;
+  longint       clears_applied = 0;
+
+  // register-port reset placed against a write's VALID
+  longint    cfg_reset_edge = NEVER;
+  int        cfg_reset_length = 1;
+  bit        cfg_abort_late = 0;
+  bit        abort_pending = 0;
+
   longint    watchdog_cycles = 400000;
   int        wait_limit = 20000;
 
@@ -325,6 +381,8 @@
     int        address_delay;
     int        data_delay;
     int        response_delay;
+    bit        timed;
+    int        reset_offset;
   } axi_request_t;
 
   typedef struct {
@@ -332,6 +390,7 @@
     bit        lost;
     bit [1:0]  resp;
     bit [31:0] data;
+    longint    valid_edge;
     longint    accept_edge;
     longint    response_edge;
     int        stall_cycles;
@@ -391,6 +450,8 @@
     request.hold = 0;
     request.release_offset = -1;
     request.probe = 0;
+    request.timed = 0;
+    request.reset_offset = -1;
     request.address_delay = axi_random_timing ? random_range(0, 2) : 0;
     request.data_delay = axi_random_timing ? random_range(0, 2) : 0;
     request.response_delay = axi_random_timing ? random_range(0, 2) : 0;
@@ -405,6 +466,7 @@
     result.lost = 0;
     result.resp = '0;
     result.data = '0;
+    result.valid_edge = NEVER;
     result.accept_edge = NEVER;
     result.response_edge = NEVER;
     result.stall_cycles = 0;
@@ -443,6 +505,7 @@
                request.address, edge_number);
     if (request.release_offset >= 0)
       tog_release_cycle = edge_number - 1 + request.release_offset;
+    schedule_control(request, edge_number);
     if (request.probe) begin
       probe_edge = edge_number;
       probe_low_cycle = NEVER;
@@ -450,7 +513,74 @@
     end
   endfunction
 
+  // ----------------------------------------------------------------------
+  // LONG_FRAME against the model
+  // ----------------------------------------------------------------------
+  function automatic void record_flag(longint edge_number);
+    flag_change_t change;
+    if (model.long_frame == flag_recorded)
+      return;
+    change.edge_number = edge_number;
+    change.value = model.long_frame;
+    flag_changes.push_back(change);
+    flag_recorded = model.long_frame;
+  endfunction
+
+  // LONG_FRAME in the cycle that starts at an edge
+  function automatic bit flag_at(longint edge_number);
+    for (int i = flag_changes.size() - 1; i >= 0; i--)
+      if (flag_changes[i].edge_number <= edge_number)
+        return flag_changes[i].value;
+    return 0;
+  endfunction
+
+  // A STATUS read returns the state of cycle R + 1, three edges after its
+  // handshake.
+  function automatic void check_flag_read(longint accept_edge, logic value);
+    longint sample = accept_edge + STATUS_CYCLE;
+    bit     expected = flag_at(sample);
+    flag_reads_checked++;
+    if (value !== expected)
+      report_error($sformatf("STATUS.LONG_FRAME reads %b for cycle %0d, the model holds %b there",
+                             value, sample, expected));
+  endfunction
+
+  // The clear, and a command marked timed, act at the edge that ends the
+  // pulse cycle R + 2, five edges after the handshake. A handshake at the
+  // edge that samples rst_cfg_n low raises no request.
+  function automatic void schedule_control(axi_request_t request, longint edge_number);
+    core_action_t action;
+    if (!request.write || !request.use_model || request.address != ADDR_CONTROL || request.strobe != 4'hF)
+      return;
+    if (rst_cfg_n !== 1'b1)
+      return;
+    action.edge_number = edge_number + CLEAR_EDGE;
+    action.clear = request.data[1];
+    action.command = request.timed && request.data[0];
+    if (action.clear || action.command)
+      core_actions.push_back(action);
+  endfunction
+
+  // Actions due at edge cyc + 1, ahead of the word accepted there
+  function automatic void apply_core_actions(bit word_in_cycle);
+    core_action_t action;
+    longint       edge_number = cyc + 1;
+    while (core_actions.size() > 0 && core_actions[0].edge_number <= edge_number) begin
+      action = core_actions.pop_front();
+      if (action.command)
+        void'(model.window_end_command(word_in_cycle));
+      if (action.clear) begin
+        model.long_frame_clear();
+        if (alternative != null)
+          alternative.long_frame_clear();
+        clears_applied++;
+      end
+      record_flag(edge_number);
+    end
+  endfunction
+
   function automatic void complete_write(longint edge_number);
+    bit [31:0] model_data;
     bit [1:0] expected;
     axi_results[write_active.id].done = 1;
     axi_results[write_active.id].resp = s_axi_bresp;
@@ -460,7 +590,14 @@
       $display("cycle %0d: AXI write 0x%03h answered %b at edge %0d", cyc, write_active.address, s_axi_bresp,
                edge_number);
     if (write_active.use_model) begin
-      expected = model.write_register(write_active.address, write_active.data, write_active.strobe);
+      // the clear and a timed command were applied at their edge
+      model_data = write_active.data;
+      if (write_active.address == ADDR_CONTROL) begin
+        model_data[1] = 1'b0;
+        if (write_active.timed)
+          model_data[0] = 1'b0;
+      end
+      expected = model.write_register(write_active.address, model_data, write_active.strobe);
       if (s_axi_bresp !== expected)
         report_error($sformatf("write 0x%03h data 0x%08h strobe %b: BRESP %b, expected %b",
                                write_active.address, write_active.data, write_active.strobe, s_axi_bresp, expected));
@@ -482,8 +619,12 @@
                s_axi_rresp, s_axi_rdata, edge_number);
     if (s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'h0)
       report_error($sformatf("read 0x%03h: SLVERR with RDATA 0x%08h", read_active.address, s_axi_rdata));
+    if (read_active.address == ADDR_STATUS && s_axi_rresp === RESP_OKAY)
+      check_flag_read(axi_results[read_active.id].accept_edge, s_axi_rdata[7]);
     if (read_active.use_model) begin
       expected = model.read_register(read_active.address, expected_data, known);
+      if (read_active.address == ADDR_STATUS)
+        expected_data[7] = s_axi_rdata[7];
       if (s_axi_rresp !== expected)
         report_error($sformatf("read 0x%03h: RRESP %b, expected %b", read_active.address, s_axi_rresp, expected));
       else if (known && s_axi_rdata !== expected_data)
@@ -523,6 +664,9 @@
       b_wait = write_active.response_delay;
       write_stall_cycles = 0;
       write_accept_edge = NEVER;
+      axi_results[write_active.id].valid_edge = edge_number + 2 * write_active.address_delay;
+      if (write_active.reset_offset >= 0)
+        cfg_reset_edge = edge_number + write_active.reset_offset;
     end
 
     if (write_state == CHANNEL_ADDRESS) begin
@@ -710,6 +854,10 @@
   // The AXI READY flops see the sampled value one clk_cfg edge later (+2).
   function automatic void reset_step();
     longint edge_number = cyc + 1;
+    if (edge_number == cfg_reset_edge) begin
+      cfg_reset_cycles_left = cfg_reset_length;
+      cfg_reset_edge = NEVER;
+    end
     if (core_reset_cycles_left > 0) begin
       if (rst_core_n === 1'b1) begin
         core_quiet_from = edge_number + 4;
@@ -742,7 +890,12 @@
         cfg_quiet_from = edge_number + 2;
         cfg_quiet_to = NEVER;
         note($sformatf("rst_cfg_n sampled low at edge %0d", edge_number));
-        axi_abort();
+        // A master that keeps VALID into the sampling edge completes its
+        // handshake there and loses it afterwards.
+        if (cfg_abort_late)
+          abort_pending = 1;
+        else
+          axi_abort();
       end
       rst_cfg_n = 1'b0;
       cfg_reset_cycles_left--;
@@ -764,6 +917,8 @@
       tog_through_reset = 0;
     end
     model.reset_core();
+    record_flag(cyc);
+    frame_words_seen = 0;
     last_edges.delete();
     last_clean.delete();
     outstanding = 0;
@@ -951,6 +1106,8 @@
       void'(alternative.accept_word(item.word, item.group, item.last));
     end
     info = model.accept_word(item.word, item.group, item.last);
+    record_flag(edge_number);
+    frame_words_seen = item.last ? 0 : frame_words_seen + 1;
     if (info.row_unknown)
       report_error($sformatf("bench used group %0d before loading its row and map entry", item.group));
     if (info.bank_was_busy)
@@ -986,9 +1143,15 @@
 
   function automatic void tog_step();
     bit        present = 0;
+    bit        accepting = 0;
     tog_item_t item;
     if (tog_queue.size() == 0 && gen_frames_left > 0) begin
-      push_frame(random_range(gen_min_words, gen_max_words), gen_group_low, gen_group_high, gen_density);
+      if (gen_long_percent > 0 && side_range(0, 99) < gen_long_percent) begin
+        push_frame(side_range(257, 300), gen_group_low, gen_group_high, gen_density);
+        long_frames_pushed++;
+      end
+      else
+        push_frame(random_range(gen_min_words, gen_max_words), gen_group_low, gen_group_high, gen_density);
       gen_frames_left--;
     end
     if (!tog_reset_pause && (core_flush_cycle == NEVER || tog_through_reset) && tog_queue.size() > 0
@@ -1003,11 +1166,7 @@
       tog_word = item.word;
       tog_group = item.group;
       tog_last = item.last;
-      if (cyc >= live_from && tog_ready === 1'b1) begin
-        accept_item(item);
-        void'(tog_queue.pop_front());
-        tog_presenting = 0;
-      end
+      accepting = cyc >= live_from && tog_ready === 1'b1;
     end
     else begin
       tog_valid = 1'b0;
@@ -1015,6 +1174,12 @@
       tog_group = 8'(random32());
       tog_last = 1'(random32());
     end
+    apply_core_actions(accepting);
+    if (accepting) begin
+      accept_item(item);
+      void'(tog_queue.pop_front());
+      tog_presenting = 0;
+    end
     if (measuring && measure_first != NEVER && present && tog_ready !== 1'b1)
       measure_stalls++;
   endfunction
@@ -1050,6 +1215,10 @@
     ft_step();
     dr_step();
     if (cfg_edge_next) begin
+      if (abort_pending) begin
+        axi_abort();
+        abort_pending = 0;
+      end
       reset_step();
       axi_write_step();
       axi_read_step();
@@ -1323,6 +1492,8 @@
       report_error($sformatf("%0d frame totals never presented", outstanding));
     $display("checked %0d words, %0d frame totals, %0d drains (%0d entries), %0d latencies (worst %0d)",
              words_accepted, totals_checked, drains_done, entries_checked, latency_checks, worst_latency);
+    $display("LONG_FRAME: %0d long frames generated, %0d clears, %0d STATUS reads checked at their cycle",
+             long_frames_pushed, clears_applied, flag_reads_checked);
     finish_run();
   endtask
 
@@ -1469,7 +1640,7 @@
     ft_ready_percent = 100;
     dr_ready_percent = 100;
     axi_wait(id);
-    if (axi_results[id].resp === RESP_OKAY && axi_results[id].data !== {16'h5057, 8'h01, 8'(LANES)})
+    if (axi_results[id].resp === RESP_OKAY && axi_results[id].data !== {16'h5057, VERSION, 8'(LANES)})
       report_error($sformatf("ID read across the core reset returned 0x%08h", axi_results[id].data));
     else if (axi_results[id].resp !== RESP_OKAY && axi_results[id].resp !== RESP_SLVERR)
       report_error("read in flight at the core reset got no valid response");
@@ -2405,6 +2576,8 @@
     int           percents [5] = '{100, 100, 90, 50, 20};
     axi_request_t request;
     bit           reset_done = 0;
+    bit [31:0]    status_data;
+    bit [1:0]     status_resp;
 
     start_up();
     load_map_random(0, 255);
@@ -2495,6 +2668,36 @@
         end
       endcase
     end
+
+    // Long frames run last, so that the phases above draw the same stimulus
+    // with or without them.
+    note("traffic with long frames, clears and STATUS reads");
+    quiesce();
+    set_window_len(side_range(4, 16));
+    frozen_window_end();
+    gen_min_words = 1;
+    gen_max_words = 40;
+    gen_group_low = 0;
+    gen_group_high = 63;
+    gen_long_percent = 10;
+    tog_gap_percent = side_range(0, 1) == 0 ? 30 : 0;
+    ft_ready_percent = percents[side_range(0, 3)];
+    dr_ready_percent = percents[side_range(0, 3)];
+    gen_frames_left = 100000;
+    repeat (8) begin
+      wait_cycles(side_range(50, 400));
+      if (side_range(0, 1) == 0)
+        reg_write(ADDR_CONTROL, 32'h2);
+      reg_read(ADDR_STATUS, status_data, status_resp);
+    end
+    gen_frames_left = 0;
+    gen_long_percent = 0;
+    tog_gap_percent = 0;
+    ft_ready_percent = 100;
+    dr_ready_percent = 100;
+    settle();
+    wait_totals();
+
     quiesce();
     frozen_window_end();
     wait_drains();
@@ -2504,6 +2707,410 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Run: long-frame flag
+  // ----------------------------------------------------------------------
+  task automatic clear_long_frame();
+    reg_write(ADDR_CONTROL, 32'h2);
+  endtask
+
+  task automatic expect_long_frame(bit expected, string what);
+    bit [31:0] data;
+    bit [1:0]  resp;
+    reg_read(ADDR_STATUS, data, resp);
+    if (resp !== RESP_OKAY || data[7] !== expected)
+      report_error($sformatf("STATUS reads 0x%08h (resp %b), LONG_FRAME expected %b %s",
+                             data, resp, expected, what));
+  endtask
+
+  task automatic frame_against_flag(int words, bit expected, string what);
+    push_frame(words, 0, 15, 50);
+    settle();
+    expect_long_frame(expected, what);
+  endtask
+
+  // Words of a frame without its last word, all accepted on return
+  task automatic open_frame(int words);
+    for (int i = 0; i < words; i++)
+      push_random_word(50, 0, 15, 0);
+    settle();
+    if (frame_words_seen != words)
+      report_error($sformatf("bench expected %0d words of an open frame, found %0d", words, frame_words_seen));
+  endtask
+
+  task automatic wait_frame_words(int words);
+    int count = 0;
+    while (frame_words_seen < words) begin
+      @(posedge clk_core);
+      count++;
+      if (count > wait_limit)
+        timeout($sformatf("%0d words of the open frame", words));
+    end
+  endtask
+
+  task automatic read_status_held(int hold, output bit [31:0] data, output bit [1:0] resp);
+    int           id;
+    axi_request_t request;
+    request = new_request(0, ADDR_STATUS);
+    request.use_model = 0;
+    request.hold = hold;
+    request.address_delay = 0;
+    id = axi_submit(request);
+    axi_wait(id);
+    data = axi_results[id].data;
+    resp = axi_results[id].resp;
+  endtask
+
+  task automatic test_longframe();
+    int           id;
+    int           base;
+    int           offset;
+    int           coincidences;
+    int           count;
+    bit           expected;
+    bit [31:0]    data;
+    bit [1:0]     resp;
+    axi_request_t request;
+    int           lengths [8] = '{255, 256, 257, 258, 1, 511, 512, 600};
+    int           window_frames [14] = '{257, 20, 20, 20, 20, 300, 20, 20, 256, 256, 20, 20, 300, 10};
+    bit           window_flags [7] = '{1, 0, 1, 0, 0, 1, 0};
+    string        sides [4] = '{"one clk_cfg edge before the handshake", "at the handshake edge",
+                                "at edge R, one clk_cfg edge after the handshake", "two clk_cfg edges after the handshake"};
+
+    start_up();
+    load_map_random(0, 255);
+    load_staging(0);
+    load_rows(0, 15);
+    quiesce();
+
+    case_name = "revision 2 ID";
+    reg_read(ADDR_ID, data, resp);
+    if (resp !== RESP_OKAY || data !== {16'h5057, VERSION, 8'(LANES)})
+      report_error($sformatf("ID reads 0x%08h (resp %b), expected 0x%08h", data, resp, {16'h5057, VERSION, 8'(LANES)}));
+    reg_check(ADDR_STATUS);
+
+    case_name = "257-word frame";
+    expect_long_frame(0, "after the core reset");
+    frame_against_flag(257, 1, "after a frame of 257 words");
+    wait_totals();
+    reg_check(ADDR_STATUS);
+    reg_check(ADDR_FRAME_COUNT);
+    frame_against_flag(3, 1, "after a short frame that followed the long one, the flag being sticky");
+    clear_long_frame();
+    expect_long_frame(0, "after a clear with no frame open");
+
+    case_name = "frame lengths around 256 words";
+    foreach (lengths[i]) begin
+      frame_against_flag(lengths[i], lengths[i] > 256, $sformatf("after a frame of %0d words", lengths[i]));
+      clear_long_frame();
+    end
+    push_frame(256, 0, 15, 50);
+    push_frame(256, 0, 15, 50);
+    push_frame(1, 0, 15, 50);
+    settle();
+    expect_long_frame(0, "after two 256-word frames and a one-word frame back to back");
+    frame_against_flag(600, 1, "after a frame of 600 words");
+    clear_long_frame();
+    frame_against_flag(256, 0, "after a 256-word frame that followed one of 600 words");
+    tog_gap_percent = 40;
+    frame_against_flag(256, 0, "after a 256-word frame with idle cycles between its words");
+    frame_against_flag(257, 1, "after a 257-word frame with idle cycles between its words");
+    tog_gap_percent = 0;
+    clear_long_frame();
+    quiesce();
+    reg_check(ADDR_FRAME_COUNT);
+
+    // A STATUS read shows cycle R + 1, three edges after its handshake, so
+    // word 257 released at +1 to +3 is seen and at +4 to +6 is not.
+    case_name = "edge of the set";
+    for (int lead = 1; lead <= 6; lead++) begin
+      open_frame(256);
+      tog_release_cycle = NEVER;
+      sweep_armed = 1;
+      sweep_accept_edge = NEVER;
+      push_random_word(50, 0, 15, 1);
+      request = new_request(0, ADDR_STATUS);
+      request.use_model = 0;
+      request.release_offset = lead;
+      request.address_delay = 0;
+      request.response_delay = 0;
+      id = axi_submit(request);
+      axi_wait(id);
+      settle();
+      tog_release_cycle = 0;
+      offset = int'(sweep_accept_edge - axi_results[id].accept_edge);
+      expected = offset <= STATUS_CYCLE;
+      $display("word 257 accepted at edge +%0d of a STATUS read: LONG_FRAME reads %b", offset,
+               axi_results[id].data[7]);
+      if (axi_results[id].data[7] !== expected)
+        report_error($sformatf("word 257 accepted at edge +%0d of a STATUS read: LONG_FRAME reads %b, expected %b",
+                               offset, axi_results[id].data[7], expected));
+      expect_long_frame(1, $sformatf("after word 257 at edge +%0d of a STATUS read", offset));
+      clear_long_frame();
+    end
+
+    case_name = "long last frame of a window";
+    set_window_len(2);
+    window_end();
+    wait_drains();
+    base = model.window_count;
+    push_frame(5, 0, 15, 50);
+    push_frame(257, 0, 15, 50);
+    settle();
+    wait_totals();
+    wait_drains();
+    expect_count(ADDR_WINDOW_COUNT, base + 1, "window of a 5-word and a 257-word frame");
+    expect_long_frame(1, "after a window whose last frame has 257 words");
+    push_frame(258, 0, 15, 50);
+    push_frame(3, 0, 15, 50);
+    settle();
+    wait_drains();
+    expect_count(ADDR_WINDOW_COUNT, base + 2, "window of a 258-word and a 3-word frame");
+    clear_long_frame();
+    expect_long_frame(0, "after a clear between windows");
+    push_frame(256, 0, 15, 50);
+    push_frame(256, 0, 15, 50);
+    settle();
+    wait_drains();
+    expect_count(ADDR_WINDOW_COUNT, base + 3, "window of two 256-word frames");
+    expect_long_frame(0, "after a window of two 256-word frames");
+    reg_check(ADDR_STATUS);
+
+    case_name = "clear during an open long frame";
+    set_window_len(16);
+    window_end();
+    wait_drains();
+    open_frame(270);
+    expect_long_frame(1, "with 270 words of the frame accepted");
+    clear_long_frame();
+    reg_check(ADDR_STATUS);
+    expect_long_frame(0, "after a clear with 270 words of the frame accepted");
+    push_random_word(50, 0, 15, 0);
+    settle();
+    expect_long_frame(1, "after word 271 that followed the clear");
+    push_frame(29, 0, 15, 50);
+    settle();
+    expect_long_frame(1, "after the end of the 300-word frame");
+    clear_long_frame();
+
+    note("the same with the frame streaming and STATUS read throughout");
+    tog_gap_percent = 50;
+    push_frame(400, 0, 15, 50);
+    wait_frame_words(280);
+    clear_long_frame();
+    while (tog_queue.size() > 0)
+      reg_read(ADDR_STATUS, data, resp);
+    tog_gap_percent = 0;
+    settle();
+    expect_long_frame(1, "after a 400-word frame with a clear at word 280");
+    clear_long_frame();
+
+    case_name = "0b11 during a long frame";
+    base = model.window_count;
+    open_frame(270);
+    request = new_request(1, ADDR_CONTROL, 32'h3);
+    request.timed = 1;
+    id = axi_submit(request);
+    axi_wait(id);
+    reg_check(ADDR_STATUS);
+    expect_long_frame(0, "after 0b11 with 270 words of the frame accepted");
+    push_frame(30, 0, 15, 50);
+    settle();
+    wait_totals();
+    wait_drains();
+    expect_count(ADDR_WINDOW_COUNT, base + 1, "window ended by 0b11 after the last word of the long frame");
+    expect_long_frame(1, "after the words of the long frame that followed 0b11");
+    push_frame(10, 0, 15, 50);
+    settle();
+    expect_long_frame(1, "in the window that follows, before software clears it");
+    clear_long_frame();
+    expect_long_frame(0, "after the clear once the window ended");
+    push_frame(10, 0, 15, 50);
+    settle();
+    window_end();
+    wait_drains();
+
+    note("0b11 with the long frame streaming");
+    base = model.window_count;
+    push_frame(400, 0, 15, 50);
+    wait_frame_words(280);
+    request = new_request(1, ADDR_CONTROL, 32'h3);
+    request.timed = 1;
+    id = axi_submit(request);
+    axi_wait(id);
+    settle();
+    wait_totals();
+    wait_drains();
+    expect_count(ADDR_WINDOW_COUNT, base + 1, "window ended by 0b11 written at word 280 of a 400-word frame");
+    expect_long_frame(1, "after 0b11 written at word 280 of a 400-word frame");
+    clear_long_frame();
+
+    // The pulse of a clear ends at edge +5 of its handshake. Word 257 is
+    // released against the handshake so that some offset puts it there.
+    case_name = "set and clear in one cycle";
+    coincidences = 0;
+    for (int lead = 2; lead <= 8; lead++) begin
+      open_frame(256);
+      tog_release_cycle = NEVER;
+      sweep_armed = 1;
+      sweep_accept_edge = NEVER;
+      push_random_word(50, 0, 15, 1);
+      request = new_request(1, ADDR_CONTROL, 32'h2);
+      request.release_offset = lead;
+      request.address_delay = 0;
+      request.data_delay = 0;
+      request.response_delay = 0;
+      id = axi_submit(request);
+      axi_wait(id);
+      settle();
+      tog_release_cycle = 0;
+      offset = int'(sweep_accept_edge - axi_results[id].accept_edge);
+      if (offset == CLEAR_EDGE)
+        coincidences++;
+      expected = offset >= CLEAR_EDGE;
+      reg_read(ADDR_STATUS, data, resp);
+      $display("word 257 accepted at edge +%0d of a clear: LONG_FRAME reads %b afterwards", offset, data[7]);
+      if (resp !== RESP_OKAY || data[7] !== expected)
+        report_error($sformatf("STATUS reads 0x%08h (resp %b) after word 257 at edge +%0d of a clear that acts at +%0d, LONG_FRAME expected %b",
+                               data, resp, offset, CLEAR_EDGE, expected));
+      clear_long_frame();
+    end
+    $display("set and clear: %0d of 7 releases put word 257 on the edge of the clear", coincidences);
+    if (coincidences == 0)
+      report_error("no release put word 257 on the edge of the clear");
+
+    case_name = "core reset in mid-traffic";
+    ft_ready_percent = 70;
+    push_frame(400, 0, 15, 50);
+    wait_frame_words(280);
+    request_core_reset(2);
+    read_status_held(1, data, resp);
+    if (resp !== RESP_OKAY || data[7] !== 1'b0)
+      report_error($sformatf("STATUS read in the first cycle after the core reset reads 0x%08h (resp %b), LONG_FRAME expected 0",
+                             data, resp));
+    wait_core_ready();
+    ft_ready_percent = 100;
+    frame_against_flag(256, 0, "after a 256-word frame, the first after a core reset that cut off a long frame");
+    frame_against_flag(257, 1, "after a 257-word frame that followed");
+    reg_check(ADDR_STATUS);
+    clear_long_frame();
+    note("core reset with 100 words of a frame accepted and the flag clear");
+    push_frame(300, 0, 15, 50);
+    wait_frame_words(100);
+    request_core_reset(1);
+    read_status_held(1, data, resp);
+    if (resp !== RESP_OKAY || data[7] !== 1'b0)
+      report_error($sformatf("STATUS read in the first cycle after the core reset reads 0x%08h (resp %b), LONG_FRAME expected 0",
+                             data, resp));
+    wait_core_ready();
+    frame_against_flag(200, 0, "after a 200-word frame that followed a core reset at word 100");
+
+    case_name = "register port reset in mid-traffic";
+    ft_ready_percent = 70;
+    push_frame(400, 0, 15, 50);
+    wait_frame_words(280);
+    request_cfg_reset(2);
+    read_status_held(2, data, resp);
+    if (resp !== RESP_OKAY || data[7] !== 1'b1)
+      report_error($sformatf("STATUS read in the first cycle after the register port reset reads 0x%08h (resp %b), LONG_FRAME expected 1",
+                             data, resp));
+    settle();
+    expect_long_frame(1, "after a long frame that a register port reset interrupted");
+    clear_long_frame();
+    push_frame(257, 0, 15, 50);
+    wait_frame_words(200);
+    request_cfg_reset(1);
+    read_status_held(2, data, resp);
+    settle();
+    expect_long_frame(1, "after a 257-word frame with a register port reset at word 200");
+    clear_long_frame();
+    push_frame(256, 0, 15, 50);
+    wait_frame_words(200);
+    request_cfg_reset(3);
+    read_status_held(2, data, resp);
+    settle();
+    expect_long_frame(0, "after a 256-word frame with a register port reset at word 200");
+    ft_ready_percent = 100;
+    quiesce();
+
+    // rst_cfg_n is first sampled low one clk_cfg edge before the handshake,
+    // at it, and one or two edges after it. The master keeps VALID up to the
+    // sampling edge.
+    case_name = "clear against the register port reset";
+    for (int side = 0; side < 4; side++) begin
+      frame_against_flag(257, 1, "before the clear");
+      request = new_request(1, ADDR_CONTROL, 32'h2);
+      request.address_delay = 0;
+      request.data_delay = 0;
+      request.response_delay = 0;
+      request.reset_offset = HANDSHAKE_EDGE + 2 * (side - 1);
+      cfg_abort_late = 1;
+      cfg_reset_length = 1;
+      id = axi_submit(request);
+      count = 0;
+      while (rst_cfg_n !== 1'b0) begin
+        @(posedge clk_core);
+        count++;
+        if (count > wait_limit)
+          timeout("the placed register-port reset");
+      end
+      read_status_held(2, data, resp);
+      cfg_abort_late = 0;
+      cfg_reset_length = 1;
+      if (side >= 1 && axi_results[id].accept_edge - axi_results[id].valid_edge != HANDSHAKE_EDGE)
+        report_error($sformatf("write handshake %0d edges after VALID was first captured, expected %0d",
+                               axi_results[id].accept_edge - axi_results[id].valid_edge, HANDSHAKE_EDGE));
+      if (!axi_results[id].lost)
+        report_error($sformatf("clear with rst_cfg_n sampled low %s was answered", sides[side]));
+      expected = side < 2;
+      $display("clear with rst_cfg_n first sampled low %s: LONG_FRAME reads %b in the first read after the reset",
+               sides[side], data[7]);
+      if (resp !== RESP_OKAY || data[7] !== expected)
+        report_error($sformatf("clear with rst_cfg_n first sampled low %s: STATUS reads 0x%08h, LONG_FRAME expected %b",
+                               sides[side], data, expected));
+      expect_long_frame(expected, $sformatf("with rst_cfg_n first sampled low %s", sides[side]));
+      clear_long_frame();
+    end
+
+    // Software waits for WINDOW_COUNT to pass each window, reads STATUS and
+    // clears, while the next window streams.
+    case_name = "STATUS per window";
+    set_window_len(2);
+    window_end();
+    wait_drains();
+    base = model.window_count;
+    foreach (window_frames[i])
+      push_frame(window_frames[i], 0, 15, 50);
+    for (int window = 0; window < 7; window++) begin
+      count = 0;
+      do begin
+        reg_read(ADDR_WINDOW_COUNT, data, resp);
+        count++;
+        if (count > 1000)
+          timeout($sformatf("window %0d to end", window));
+      end while (data[15:0] < 16'(base + window + 1));
+      // Software is slow after window 5, so the 300-word frame of window 6
+      // passes 256 words before the read and is reported with window 5.
+      if (window == 5)
+        wait_cycles(400);
+      reg_read(ADDR_STATUS, data, resp);
+      $display("window %0d of %0d and %0d words: LONG_FRAME reads %b", window, window_frames[2 * window],
+               window_frames[2 * window + 1], data[7]);
+      if (resp !== RESP_OKAY || data[7] !== window_flags[window])
+        report_error($sformatf("window %0d of %0d and %0d words: STATUS reads 0x%08h, LONG_FRAME expected %b",
+                               window, window_frames[2 * window], window_frames[2 * window + 1], data,
+                               window_flags[window]));
+      clear_long_frame();
+    end
+    case_name = "";
+    settle();
+    wait_totals();
+    wait_drains();
+    reg_check(ADDR_STATUS);
+    reg_check(ADDR_FRAME_COUNT);
+    reg_check(ADDR_WINDOW_COUNT);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Run selection
   // ----------------------------------------------------------------------
   int seed = 1;
@@ -2534,6 +3141,7 @@
       "winend":      test_winend();
       "registers":   test_registers();
       "random":      test_random();
+      "longframe":   test_longframe();
       default:       report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=winend",
       "+test=registers",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=longframe"
     ]
   },
   "spec": "doc/spec.rst",
