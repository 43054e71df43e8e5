// ----------------------------------------------------------------------
// port_harness.svh
// Ports, drivers and cycle checks of the port cases
// ----------------------------------------------------------------------

  import pwr_slice_model_pkg::*;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  // Overridable from the command line, 96 to 128 in steps of 16
  parameter  int     LANES         = 128;
  localparam int     CREDITS       = 16;
  localparam int     LATENCY       = 6;
  localparam int     READY_AFTER   = 132;
  localparam int     FIRST_ENTRY   = 8;
  localparam int     DRAIN_CYCLES  = 136;
  localparam int     GROUPS_USED   = 16;
  localparam longint NEVER         = 64'h7FFF_FFFF_FFFF_FFFF;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic             clk_core      = 1'b0;
  logic             clk_cfg       = 1'b0;
  logic             rst_core_n    = 1'b0;
  logic             rst_cfg_n     = 1'b0;
  logic             tog_valid     = 1'b0;
  logic             tog_ready;
  logic [LANES-1:0] tog_word      = '0;
  logic [7:0]       tog_group     = '0;
  logic             tog_last      = 1'b0;
  logic             ft_valid;
  logic             ft_ready      = 1'b0;
  logic [31:0]      ft_total;
  logic [15:0]      ft_frame;
  logic             dr_valid;
  logic             dr_ready      = 1'b0;
  logic [63:0]      dr_data;
  logic             dr_last;
  logic             s_axi_awvalid = 1'b0;
  logic             s_axi_awready;
  logic [11:0]      s_axi_awaddr  = '0;
  logic             s_axi_wvalid  = 1'b0;
  logic             s_axi_wready;
  logic [31:0]      s_axi_wdata   = '0;
  logic [3:0]       s_axi_wstrb   = 4'hF;
  logic             s_axi_bvalid;
  logic             s_axi_bready  = 1'b0;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_arvalid = 1'b0;
  logic             s_axi_arready;
  logic [11:0]      s_axi_araddr  = '0;
  logic             s_axi_rvalid;
  logic             s_axi_rready  = 1'b0;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic [7:0]       scan_out;

  pwr_slice #(
    .LANES (LANES)
  ) dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .tog_valid     (tog_valid),
    .tog_ready     (tog_ready),
    .tog_word      (tog_word),
    .tog_group     (tog_group),
    .tog_last      (tog_last),
    .ft_valid      (ft_valid),
    .ft_ready      (ft_ready),
    .ft_total      (ft_total),
    .ft_frame      (ft_frame),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_data       (dr_data),
    .dr_last       (dr_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // The odd clk_core edges, counted from 1, are the clk_cfg edges.
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Cycle k starts at clk_core edge k
  longint cycle = 0;

  function automatic bit is_cfg_edge(longint edge_number);
    return edge_number[0];
  endfunction

  // A case sets its inputs here, after the checks of the edge and before
  // the drivers act at the falling edge.
  task automatic next_cycle();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  // The next cycle that starts at a clk_cfg edge
  task automatic next_cfg_cycle();
    next_cycle();
    if (!is_cfg_edge(cycle)) begin
      next_cycle();
    end
  endtask

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // Own generators, the second for values offered with a valid low
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  bit [63:0] noise_state  = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] next_random(ref bit [63:0] state);
    bit [63:0] product;
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic bit [31:0] random32();
    return next_random(random_state);
  endfunction

  function automatic bit [31:0] noise32();
    return next_random(noise_state);
  endfunction

  function automatic int random_range(int low, int high);
    bit [31:0] span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Filled in whole 32-bit parts and cut to LANES, which need not be a
  // multiple of 32 (112)
  function automatic logic [LANES-1:0] random_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      word[32*part +: 32] = random32();
    end
    return word[LANES-1:0];
  endfunction

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  int     failures        = 0;
  bit     finished        = 0;
  longint watchdog_cycles = 100000;

  longint words_checked   = 0;
  longint totals_checked  = 0;
  longint entries_checked = 0;
  longint ready_checked   = 0;
  longint accesses_checked = 0;

  function automatic void finish_case();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("period %0.2f ns: checked %0d words, %0d totals, %0d drain entries, %0d cycles of tog_ready, %0d %s",
             period_ns, words_checked, totals_checked, entries_checked, ready_checked, accesses_checked,
             "register accesses");
    if (failures == 0) begin
      $display("CASE PASS");
    end
    else begin
      $display("CASE FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (failures >= 20) begin
      $display("stopping after %0d errors", failures);
      finish_case();
    end
  endfunction

  function automatic void expect_edge(string what, longint seen, longint expected);
    if (seen != expected) begin
      fail($sformatf("%s at edge %0d, expected %0d", what, seen, expected));
    end
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus settings
  // ----------------------------------------------------------------------

  typedef struct {
    logic [LANES-1:0] word;
    logic [7:0]       group;
    logic             last;
  } word_t;

  // Words offered at the west edge
  word_t words [$];
  bit    tog_enable        = 0;
  int    tog_every         = 1;

  int    ft_ready_percent  = 100;
  int    dr_ready_percent  = 100;

  // dr_ready low in the first cycle that each entry is shown
  bit    dr_stall_each     = 0;

  // dr_ready low for a number of cycles when an entry is first shown
  int    dr_stall_at [int];

  function automatic void push_word(logic [LANES-1:0] word, int group, bit last);
    word_t item;
    item.word  = word;
    item.group = 8'(group);
    item.last  = last;
    words.push_back(item);
  endfunction

  function automatic void push_frame(int length);
    for (int i = 0; i < length; i++) begin
      logic [LANES-1:0] word  = random_word();
      int               group = random_range(0, GROUPS_USED - 1);
      push_word(word, group, i == length - 1);
    end
  endfunction

  function automatic void push_frames(int count, int shortest, int longest);
    for (int i = 0; i < count; i++) begin
      push_frame(random_range(shortest, longest));
    end
  endfunction

  // Frames added in the background
  int feed_words    = 0;
  int feed_shortest = 1;
  int feed_longest  = 1;
  int feed_group    = -1;

  function automatic void feed();
    while (words.size() < feed_words) begin
      int length = random_range(feed_shortest, feed_longest);
      for (int i = 0; i < length; i++) begin
        logic [LANES-1:0] word  = random_word();
        int               group = random_range(0, GROUPS_USED - 1);
        push_word(word, feed_group >= 0 ? feed_group : group, i == length - 1);
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Monitor state
  // ----------------------------------------------------------------------

  pwr_slice_model model = new(LANES);

  // Resets as the clk_cfg samplers see them: s is the edge that first
  // samples a reset low, S the edge that first samples it high again.
  bit     core_sample    = 1'b1;
  bit     cfg_sample     = 1'b1;
  longint core_low_edge  = -1;
  longint core_high_edge = -1;
  longint cfg_low_edge   = -1;
  longint cfg_high_edge  = -1;
  bit     live           = 0;

  // Toggle ingress
  longint accept_edges [$];
  longint last_word_edges [$];
  bit     ready_seen [longint];
  bit     ft_valid_seen [longint];
  bit     dr_valid_seen [longint];
  bit     ready_expected   = 0;
  int     credit_count     = CREDITS;
  bit     transfer_before  = 0;
  longint commit_cycles [$];

  // Frame totals, each shown from edge E0 + 6 until its transfer
  typedef struct {
    bit [31:0] total;
    bit [15:0] frame;
    longint    shown_from;
  } total_t;

  total_t totals [$];
  longint transfer_edges [$];

  // Windows and drains
  longint close_edges [$];
  longint drain_closes [$];
  longint drain_start      = NEVER;
  bit     drain_start_free = 0;
  bit     drain_running    = 0;
  bit     drain_stalled    = 0;
  longint drain_end_edges [$];
  longint release_edge     = NEVER;
  int     dr_index         = 0;
  bit     dr_showing       = 0;
  int     dr_shown_cycles  = 0;
  logic [63:0] dr_held_data;
  logic        dr_held_last;
  bit     dr_after_drain   = 0;
  logic [63:0] dr_final_data;

  // Register port
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    longint    handshake;
    longint    answered;
    bit [1:0]  resp;
    bit [31:0] rdata;
    bit        executed;
    bit [1:0]  expected_resp;
    bit [31:0] expected_data;
    bit [31:0] data_mask;
    bit        done;
    bit        lost;
  } access_t;

  typedef enum int {
    EFFECT_WRITE,
    EFFECT_COMMAND,
    EFFECT_COMMIT,
    EFFECT_READ
  } effect_kind_t;

  typedef struct {
    int           id;
    longint       edge_number;
    effect_kind_t kind;
  } effect_t;

  access_t accesses [int];
  int      access_queue [$];
  int      access_active     = -1;
  bit      access_responding = 0;
  int      access_count      = 0;
  bit      response_ready    = 1;
  longint  response_from     = 0;
  effect_t effects [$];
  longint  write_handshakes [$];

  // ----------------------------------------------------------------------
  // Reset windows
  // ----------------------------------------------------------------------

  // ft_valid and dr_valid are low from s + 4 until initialization has
  // finished, and tog_ready is high again from S + 132.
  function automatic bit core_held(longint cycle_number);
    if (core_low_edge < 0 || cycle_number < core_low_edge + 4) begin
      return 0;
    end
    if (core_high_edge < core_low_edge) begin
      return 1;
    end
    return cycle_number < core_high_edge + READY_AFTER;
  endfunction

  // tog_ready is low already in cycle s + 3, in which rst is asserted in
  // the core, because a word taken at edge s + 4 would be lost in the reset.
  function automatic bit ingress_held(longint cycle_number);
    if (core_low_edge < 0 || cycle_number < core_low_edge + 3) begin
      return 0;
    end
    if (core_high_edge < core_low_edge) begin
      return 1;
    end
    return cycle_number < core_high_edge + READY_AFTER;
  endfunction

  // AWREADY, WREADY and ARREADY after a core reset and a port reset
  function automatic bit axi_held(longint cycle_number);
    bit core_part = core_low_edge >= 0 && cycle_number >= core_low_edge + 2
                    && (core_high_edge < core_low_edge || cycle_number < core_high_edge + READY_AFTER);
    bit cfg_part  = cfg_low_edge >= 0 && cycle_number >= cfg_low_edge
                    && (cfg_high_edge < cfg_low_edge || cycle_number < cfg_high_edge + 2);
    return core_part || cfg_part;
  endfunction

  // BVALID and RVALID are low from the cycle that starts at edge s
  function automatic bit response_held(longint cycle_number);
    return cfg_low_edge >= 0 && cycle_number >= cfg_low_edge
           && (cfg_high_edge < cfg_low_edge || cycle_number < cfg_high_edge + 2);
  endfunction

  function automatic void sample_resets(longint edge_number);
    if (rst_core_n !== core_sample) begin
      if (rst_core_n === 1'b0) begin
        core_low_edge = edge_number;
      end
      else begin
        core_high_edge = edge_number;
      end
      core_sample = rst_core_n;
    end
    if (rst_cfg_n !== cfg_sample) begin
      if (rst_cfg_n === 1'b0) begin
        cfg_low_edge = edge_number;
        abort_access();
      end
      else begin
        cfg_high_edge = edge_number;
      end
      cfg_sample = rst_cfg_n;
    end
  endfunction

  // Core reset acting at s + 4
  function automatic void flush_core();
    model.reset_core();
    totals.delete();
    drain_closes.delete();
    drain_start      = NEVER;
    drain_running    = 0;
    release_edge     = NEVER;
    credit_count     = CREDITS;
    transfer_before  = 0;
    dr_index         = 0;
    dr_showing       = 0;
    dr_after_drain   = 0;
    effects.delete();
    live = 1;
  endfunction

  // ----------------------------------------------------------------------
  // Register port effects
  // ----------------------------------------------------------------------

  // Edges counted from the write handshake H: the request is raised at
  // H + 2 (R), the core executes at R + 2, and a word accepted at that
  // edge or earlier is ahead of the access. A COMMIT raises its request
  // in cycle H + 4 and its row is read by words accepted from H + 6 on.
  function automatic void schedule_access(int id, longint edge_number);
    effect_t effect;
    effect.id = id;
    if (!accesses[id].write) begin
      effect.kind        = EFFECT_READ;
      effect.edge_number = edge_number + 3;
    end
    else if (accesses[id].address == ADDR_COMMIT) begin
      effect.kind        = EFFECT_COMMIT;
      effect.edge_number = edge_number + 6;
      commit_cycles.push_back(edge_number + 4);
    end
    else if (accesses[id].address == ADDR_CONTROL && accesses[id].data[0]) begin
      effect.kind        = EFFECT_COMMAND;
      effect.edge_number = edge_number + 5;
    end
    else begin
      effect.kind        = EFFECT_WRITE;
      effect.edge_number = edge_number + 5;
    end
    effects.push_back(effect);
  endfunction

  function automatic void apply_writes(longint edge_number, bit word_now);
    for (int i = 0; i < effects.size(); i++) begin
      effect_t effect = effects[i];
      if (effect.edge_number != edge_number || effect.kind == EFFECT_READ) begin
        continue;
      end
      if (effect.kind == EFFECT_COMMAND) begin
        void'(model.window_end_command(word_now));
        accesses[effect.id].expected_resp = RESP_OKAY;
      end
      else begin
        accesses[effect.id].expected_resp = model.write_register(accesses[effect.id].address,
                                                                 accesses[effect.id].data);
      end
      accesses[effect.id].executed = 1;
      effects.delete(i);
      i--;
    end
  endfunction

  // A read returns the state of cycle H + 3. DRAIN_ACTIVE is taken from
  // the drain stream, and is left open in the cycles between a drain and
  // one that waited for it, whose start the interface does not give.
  function automatic void apply_reads(longint edge_number);
    for (int i = 0; i < effects.size(); i++) begin
      effect_t   effect = effects[i];
      bit [31:0] value;
      bit        known;
      if (effect.edge_number != edge_number || effect.kind != EFFECT_READ) begin
        continue;
      end
      accesses[effect.id].expected_resp = model.read_register(accesses[effect.id].address, value, known);
      accesses[effect.id].data_mask     = known ? 32'hFFFF_FFFF : 32'h0;
      if (accesses[effect.id].address == ADDR_STATUS) begin
        value[4] = drain_running;
        if (!drain_running && drain_closes.size() > 0 && !drain_start_free) begin
          accesses[effect.id].data_mask[4] = 1'b0;
        end
      end
      accesses[effect.id].expected_data = value;
      accesses[effect.id].executed      = 1;
      effects.delete(i);
      i--;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Toggle ingress checks
  // ----------------------------------------------------------------------

  function automatic void accept_word(longint edge_number);
    word_info_t info;
    int         windows = model.window_count;
    if (words.size() == 0) begin
      fail("word accepted with none offered");
      return;
    end
    if (tog_word !== words[0].word || tog_group !== words[0].group || tog_last !== words[0].last) begin
      fail("accepted word differs from the word offered");
    end
    info = model.accept_word(tog_word, tog_group, tog_last);
    if (info.bank_was_busy) begin
      fail($sformatf("word of window %0d accepted while bank %0d is not drained", info.window, info.bank));
    end
    if (info.row_unknown) begin
      fail($sformatf("group %0d used before its row and map entry were written", tog_group));
    end
    void'(words.pop_front());
    accept_edges.push_back(edge_number);
    words_checked++;
    if (tog_last) begin
      total_t total;
      last_word_edges.push_back(edge_number);
      credit_count--;
      total.total      = model.totals[model.totals.size() - 1].total;
      total.frame      = model.totals[model.totals.size() - 1].frame;
      total.shown_from = edge_number + LATENCY;
      totals.push_back(total);
      model.totals.delete();
    end
    if (credit_count < 0) begin
      fail("more than 16 totals outstanding");
    end
  endfunction

  function automatic void note_closes(longint edge_number, int windows_before);
    for (int w = windows_before; w != int'(model.window_count); w = (w + 1) % 65536) begin
      close_edges.push_back(edge_number);
      drain_closes.push_back(edge_number);
      if (drain_closes.size() == 1) begin
        drain_start      = edge_number + 6;
        drain_start_free = 1;
        drain_stalled    = 0;
      end
    end
  endfunction

  // tog_ready of a cycle from the rules of the interface: initialization
  // finished, a credit left after the edge, the bank of the window current
  // after the edge not busy, and no COMMIT that waited in the cycle before
  // while tog_ready was high.
  function automatic bit ready_rule(longint cycle_number);
    bit commit_bubble = 0;
    foreach (commit_cycles[i]) begin
      if (commit_cycles[i] == cycle_number - 1 && ready_seen.exists(cycle_number - 1)
          && ready_seen[cycle_number - 1]) begin
        commit_bubble = 1;
      end
    end
    return !ingress_held(cycle_number) && credit_count != 0 && !model.bank_busy[model.current_bank()]
           && !commit_bubble;
  endfunction

  // ----------------------------------------------------------------------
  // Frame total checks
  // ----------------------------------------------------------------------

  // The oldest total not yet taken is shown from its E6 edge on.
  function automatic bit total_check(longint cycle_number);
    bit expected_valid = totals.size() > 0 && totals[0].shown_from <= cycle_number;
    if (ft_valid !== expected_valid) begin
      if (expected_valid) begin
        fail($sformatf("ft_valid low, expected frame %0d shown from edge %0d", totals[0].frame,
                       totals[0].shown_from));
      end
      else begin
        fail($sformatf("ft_valid high with frame %0d total 0x%08h, none expected", ft_frame, ft_total));
      end
      return 0;
    end
    if (!expected_valid) begin
      return 0;
    end
    if (ft_total !== totals[0].total || ft_frame !== totals[0].frame) begin
      fail($sformatf("frame %0d total 0x%08h, expected frame %0d total 0x%08h", ft_frame, ft_total,
                     totals[0].frame, totals[0].total));
    end
    if (ft_ready !== 1'b1) begin
      return 0;
    end
    void'(totals.pop_front());
    totals_checked++;
    return 1;
  endfunction

  // ----------------------------------------------------------------------
  // Drain checks
  // ----------------------------------------------------------------------

  function automatic void drain_check(longint edge_number);
    longint    shown = edge_number - 1;
    bit [63:0] expected;
    if (dr_valid !== 1'b1) begin
      if (dr_showing) begin
        fail($sformatf("dr_valid fell before entry %0d was taken", dr_index));
      end
      else if (dr_after_drain && (dr_last !== 1'b1 || dr_data !== dr_final_data)) begin
        fail("dr_data or dr_last left entry 127 while dr_valid is low after a drain");
      end
      dr_showing = 0;
      return;
    end
    dr_after_drain = 0;
    if (model.drains.size() == 0 || drain_closes.size() == 0) begin
      fail($sformatf("drain entry 0x%016h with no ended window", dr_data));
      dr_showing = !dr_ready;
      return;
    end
    if (dr_index == 0 && !dr_showing) begin
      if (drain_start_free) begin
        expect_edge("first drain entry shown", shown, drain_closes[0] + FIRST_ENTRY);
      end
      else if (drain_end_edges.size() > 0 && shown < drain_end_edges[drain_end_edges.size() - 1] + 3) begin
        fail("dr_valid low for fewer than 3 cycles between drains");
      end
    end
    if (dr_showing && (dr_data !== dr_held_data || dr_last !== dr_held_last)) begin
      fail($sformatf("drain entry %0d changed while dr_ready was low", dr_index));
    end
    if (dr_last !== (dr_index == 127)) begin
      fail($sformatf("dr_last %b on entry %0d", dr_last, dr_index));
    end
    expected = model.drains[0].entry[dr_index];
    if (dr_data !== expected) begin
      fail($sformatf("window %0d entry %0d: count %0d sum 0x%012h, expected count %0d sum 0x%012h",
                     model.drains[0].window, dr_index, dr_data[63:48], dr_data[47:0], expected[63:48],
                     expected[47:0]));
    end
    if (dr_ready !== 1'b1) begin
      dr_showing   = 1;
      dr_held_data = dr_data;
      dr_held_last = dr_last;
      drain_stalled = 1;
      return;
    end
    entries_checked++;
    dr_showing = 0;
    dr_index++;
    if (dr_index < 128) begin
      return;
    end

    // dr_last taken: the bank is busy through this cycle
    if (drain_start_free && !drain_stalled) begin
      expect_edge("dr_last transfer of a drain without stalls", edge_number, drain_closes[0] + DRAIN_CYCLES);
    end
    dr_index       = 0;
    dr_after_drain = 1;
    dr_final_data  = dr_data;
    void'(model.drains.pop_front());
    void'(drain_closes.pop_front());
    drain_end_edges.push_back(edge_number);
    drain_running  = 0;
    release_edge   = edge_number + 1;
    if (drain_closes.size() > 0) begin
      drain_start      = (drain_closes[0] + 6 > edge_number + 1) ? drain_closes[0] + 6 : edge_number + 1;
      drain_start_free = drain_start == drain_closes[0] + 6;
      drain_stalled    = 0;
    end
    else begin
      drain_start = NEVER;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Register port checks
  // ----------------------------------------------------------------------

  function automatic void abort_access();
    if (access_active >= 0) begin
      accesses[access_active].lost = 1;
      accesses[access_active].done = 1;
      access_active = -1;
    end
  endfunction

  function automatic void complete_access(longint edge_number, bit [1:0] resp, bit [31:0] data);
    access_t access = accesses[access_active];
    access.answered = edge_number;
    access.resp     = resp;
    access.rdata    = data;
    access.done     = 1;
    if (!access.executed) begin
      fail($sformatf("access to 0x%03h answered at edge %0d before it was executed", access.address,
                     edge_number));
    end
    else if (resp !== access.expected_resp) begin
      fail($sformatf("access to 0x%03h answered %b, expected %b", access.address, resp, access.expected_resp));
    end
    else if (!access.write && ((data ^ access.expected_data) & access.data_mask) != 0) begin
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", access.address, data,
                     access.expected_data));
    end
    accesses_checked++;
    accesses[access_active] = access;
    access_active = -1;
  endfunction

  function automatic void axi_check(longint edge_number);
    longint shown = edge_number - 2;
    bit     write_handshake;
    bit     read_handshake;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("a register port control output is unknown");
      return;
    end
    if (s_axi_awready !== s_axi_wready) begin
      fail("AWREADY and WREADY differ");
    end
    if (axi_held(shown) && (s_axi_awready || s_axi_arready)) begin
      fail("AXI READY high while a reset or the initialization holds the port off");
    end
    if (response_held(shown) && (s_axi_bvalid || s_axi_rvalid)) begin
      fail($sformatf("BVALID or RVALID high in cycle %0d, in the register port reset sampled at %0d", shown,
                     cfg_low_edge));
    end
    write_handshake = s_axi_awvalid && s_axi_awready && s_axi_wvalid;
    read_handshake  = s_axi_arvalid && s_axi_arready;
    if (write_handshake || read_handshake) begin
      if (access_active < 0 || access_responding || accesses[access_active].write != write_handshake) begin
        fail("handshake of an access that was not offered");
      end
      else begin
        accesses[access_active].handshake = edge_number;
        access_responding = 1;
        if (write_handshake) begin
          write_handshakes.push_back(edge_number);
        end
        schedule_access(access_active, edge_number);
      end
    end
    if (s_axi_bvalid && s_axi_bready) begin
      if (access_active < 0 || !access_responding || !accesses[access_active].write) begin
        fail("write response without a write");
      end
      else begin
        complete_access(edge_number, s_axi_bresp, 32'h0);
      end
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (access_active < 0 || !access_responding || accesses[access_active].write) begin
        fail("read response without a read");
      end
      else begin
        complete_access(edge_number, s_axi_rresp, s_axi_rdata);
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Checks at each rising clk_core edge
  // ----------------------------------------------------------------------

  // Everything sampled here is the value of cycle k - 1, because the flops
  // of the slice take their new values only after this time step.
  function automatic void check_edge();
    longint k        = cycle;
    longint previous = k - 1;
    bit     accepted;
    bit     transfer;
    int     windows;

    if (k > watchdog_cycles) begin
      fail("watchdog: the case did not finish");
      finish_case();
    end
    if (is_cfg_edge(k)) begin
      sample_resets(k);
    end

    if (live) begin
      if ($isunknown({tog_ready, ft_valid, dr_valid})) begin
        fail("tog_ready, ft_valid or dr_valid unknown");
      end
      if (scan_out !== 8'h00) begin
        fail("scan_out not low in functional mode");
      end
      if (ingress_held(previous) && tog_ready) begin
        fail($sformatf("tog_ready high in cycle %0d, with the core in reset from cycle %0d", previous,
                       core_low_edge + 3));
      end
      if (core_held(previous) && (ft_valid || dr_valid)) begin
        fail("ft_valid or dr_valid high during a core reset or the initialization");
      end
      if (tog_ready !== ready_expected) begin
        fail($sformatf("tog_ready %b, the interface gives %b", tog_ready, ready_expected));
      end
      ready_checked++;
    end
    ready_seen[previous]    = tog_ready === 1'b1;
    ft_valid_seen[previous] = ft_valid === 1'b1;
    dr_valid_seen[previous] = dr_valid === 1'b1;

    accepted = live && tog_valid === 1'b1 && tog_ready === 1'b1;
    windows  = model.window_count;
    if (accepted && ingress_held(previous)) begin
      fail($sformatf("word taken at edge %0d, at which the core is in reset", k));
    end
    apply_writes(k, accepted);
    if (accepted) begin
      accept_word(k);
    end
    note_closes(k, windows);
    if (k == release_edge) begin
      model.drain_complete();
      release_edge = NEVER;
    end

    credit_count += transfer_before;
    transfer = live && total_check(previous);
    if (transfer) begin
      transfer_edges.push_back(k);
    end
    transfer_before = transfer;
    if (live) begin
      drain_check(k);
    end
    if (drain_closes.size() > 0 && k == drain_start) begin
      drain_running = 1;
    end

    if (is_cfg_edge(k) && live) begin
      axi_check(k);
    end
    if (core_low_edge >= 0 && k == core_low_edge + 4) begin
      flush_core();
    end
    apply_reads(k);
    ready_expected = ready_rule(k);
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    check_edge();
  end

  // ----------------------------------------------------------------------
  // Drivers at each falling clk_core edge
  // ----------------------------------------------------------------------

  function automatic void drive_toggles();
    bit           offer;
    logic [127:0] noise_word;
    feed();
    offer = tog_enable && words.size() > 0 && (tog_every == 1 || cycle[0] == 1'b0);
    tog_valid = offer;
    if (offer) begin
      tog_word  = words[0].word;
      tog_group = words[0].group;
      tog_last  = words[0].last;
    end
    else begin
      for (int part = 0; part < 4; part++) begin
        noise_word[32*part +: 32] = noise32();
      end
      tog_word = noise_word[LANES-1:0];
      tog_group = 8'(noise32());
      tog_last  = 1'(noise32());
    end
  endfunction

  function automatic void drive_drain_ready();
    if (dr_valid === 1'b1 && dr_showing) begin
      dr_shown_cycles++;
    end
    else begin
      dr_shown_cycles = 0;
    end
    if (dr_valid === 1'b1 && dr_stall_each && dr_shown_cycles == 0) begin
      dr_ready = 1'b0;
    end
    else if (dr_valid === 1'b1 && dr_stall_at.exists(dr_index) && dr_shown_cycles < dr_stall_at[dr_index]) begin
      dr_ready = 1'b0;
    end
    else begin
      dr_ready = chance(dr_ready_percent);
    end
  endfunction

  // In its own reset the master drops its access. It takes responses
  // again from the first clk_cfg cycle in which its reset is high, which
  // can start at the edge that samples the reset.
  function automatic void drive_register_port();
    if (!is_cfg_edge(cycle)) begin
      return;
    end
    if (rst_cfg_n !== 1'b1) begin
      abort_access();
      response_from = cycle + 2;
    end
    if (access_active < 0 && access_queue.size() > 0 && rst_cfg_n === 1'b1) begin
      access_active     = access_queue.pop_front();
      access_responding = 0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr  = 12'(noise32());
    s_axi_wdata   = noise32();
    s_axi_araddr  = 12'(noise32());
    if (access_active >= 0 && !access_responding) begin
      if (accesses[access_active].write) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = accesses[access_active].address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = accesses[access_active].data;
      end
      else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = accesses[access_active].address;
      end
    end
    s_axi_bready = response_ready && rst_cfg_n === 1'b1 && cycle >= response_from;
    s_axi_rready = response_ready && rst_cfg_n === 1'b1 && cycle >= response_from;
  endfunction

  always @(negedge clk_core) begin
    drive_toggles();
    ft_ready = chance(ft_ready_percent);
    drive_drain_ready();
    drive_register_port();
  end

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  function automatic int post_access(bit write, bit [11:0] address, bit [31:0] data);
    access_t access;
    access.write     = write;
    access.address   = address;
    access.data      = data;
    access.handshake = NEVER;
    access.answered  = NEVER;
    access.executed  = 0;
    access.data_mask = 32'hFFFF_FFFF;
    access.done      = 0;
    access.lost      = 0;
    accesses[access_count] = access;
    access_queue.push_back(access_count);
    access_count++;
    return access_count - 1;
  endfunction

  task automatic wait_access(int id);
    int count = 0;
    while (!accesses[id].done) begin
      next_cycle();
      count++;
      if (count > 2000) begin
        fail($sformatf("access to 0x%03h not answered", accesses[id].address));
        finish_case();
      end
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    wait_access(post_access(1, address, data));
  endtask

  task automatic read_register(bit [11:0] address);
    wait_access(post_access(0, address, 32'h0));
  endtask

  // ----------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------

  task automatic wait_words_taken(int limit = 5000);
    int count = 0;
    while (words.size() > 0) begin
      next_cycle();
      count++;
      if (count > limit) begin
        fail($sformatf("%0d words still offered", words.size()));
        finish_case();
      end
    end
  endtask

  task automatic wait_lasts(int count_wanted, int limit = 2000);
    int count = 0;
    while (last_word_edges.size() < count_wanted) begin
      next_cycle();
      count++;
      if (count > limit) begin
        fail($sformatf("%0d last words accepted, waited for %0d", last_word_edges.size(), count_wanted));
        finish_case();
      end
    end
  endtask

  task automatic wait_closes(int count_wanted, int limit = 2000);
    int count = 0;
    while (close_edges.size() < count_wanted) begin
      next_cycle();
      count++;
      if (count > limit) begin
        fail($sformatf("%0d windows ended, waited for %0d", close_edges.size(), count_wanted));
        finish_case();
      end
    end
  endtask

  task automatic wait_drain_ends(int count_wanted, int limit = 3000);
    int count = 0;
    while (drain_end_edges.size() < count_wanted) begin
      next_cycle();
      count++;
      if (count > limit) begin
        fail($sformatf("%0d drains ended, waited for %0d", drain_end_edges.size(), count_wanted));
        finish_case();
      end
    end
  endtask

  // Stream, totals and drains empty
  task automatic settle(int limit = 5000);
    int count = 0;
    ft_ready_percent = 100;
    dr_ready_percent = 100;
    dr_stall_each    = 0;
    dr_stall_at.delete();
    feed_words       = 0;
    while (words.size() > 0 || totals.size() > 0 || drain_closes.size() > 0 || release_edge != NEVER) begin
      next_cycle();
      count++;
      if (count > limit) begin
        fail($sformatf("not settled: %0d words, %0d totals, %0d drains left", words.size(), totals.size(),
                       drain_closes.size()));
        finish_case();
      end
    end
    wait_cycles(4);
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // Both return in cycle n, the first with the port high again.
  task automatic pulse_core_reset(int cfg_cycles);
    next_cfg_cycle();
    rst_core_n = 1'b0;
    wait_cycles(2 * cfg_cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cfg_cycles);
    next_cfg_cycle();
    rst_cfg_n = 1'b0;
    wait_cycles(2 * cfg_cycles);
    rst_cfg_n = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------------

  // Resets released, rows and map entries of the used groups loaded
  task automatic start_case(longint watchdog);
    int count = 0;
    watchdog_cycles = watchdog;
    wait_cycles(8);
    next_cfg_cycle();
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    while (tog_ready !== 1'b1) begin
      next_cycle();
      count++;
      if (count > 400) begin
        fail("tog_ready did not rise after the reset");
        finish_case();
      end
    end
    load_rows();
  endtask

  task automatic load_rows();
    for (int k = 0; k < LANES / 2; k++) begin
      write_register(ADDR_STAGING + 12'(4 * k), random32());
    end
    for (int g = 0; g < GROUPS_USED; g++) begin
      write_register(ADDR_STAGING + 12'(4 * g), random32());
      write_register(ADDR_COMMIT, 32'(g));
      write_register(ADDR_MAP + 12'(4 * g), 32'((g * 37 + 5) % 128));
    end
  endtask
