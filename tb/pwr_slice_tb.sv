// ----------------------------------------------------------------------
// pwr_slice_tb.sv
// Self-checking top-level testbench of the slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pwr_slice_tb;
  import pwr_slice_model_pkg::*;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------
  localparam int     LANES           = 128;
  localparam int     FIFO_DEPTH      = 16;
  localparam int     LATENCY         = 6;
  localparam int     LATENCY_LIMIT   = 10;
  localparam int     INIT_CYCLES     = 131;
  localparam int     WORKLOAD_FRAMES = 6;
  localparam longint NEVER           = 64'h7FFF_FFFF_FFFF_FFFF;

  // ----------------------------------------------------------------------
  // Ports of the slice
  // ----------------------------------------------------------------------
  logic             clk_core = 1'b0;
  logic             clk_cfg = 1'b0;
  logic             rst_core_n = 1'b0;
  logic             rst_cfg_n = 1'b0;
  logic             tog_valid = 1'b0;
  logic             tog_ready;
  logic [LANES-1:0] tog_word = '0;
  logic [7:0]       tog_group = '0;
  logic             tog_last = 1'b0;
  logic             ft_valid;
  logic             ft_ready = 1'b0;
  logic [31:0]      ft_total;
  logic [15:0]      ft_frame;
  logic             dr_valid;
  logic             dr_ready = 1'b0;
  logic [63:0]      dr_data;
  logic             dr_last;
  logic             s_axi_awvalid = 1'b0;
  logic             s_axi_awready;
  logic [11:0]      s_axi_awaddr = '0;
  logic             s_axi_wvalid = 1'b0;
  logic             s_axi_wready;
  logic [31:0]      s_axi_wdata = '0;
  logic [3:0]       s_axi_wstrb = '0;
  logic             s_axi_bvalid;
  logic             s_axi_bready = 1'b0;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_arvalid = 1'b0;
  logic             s_axi_arready;
  logic [11:0]      s_axi_araddr = '0;
  logic             s_axi_rvalid;
  logic             s_axi_rready = 1'b0;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic             scan_en = 1'b0;
  logic [7:0]       scan_in = '0;
  logic [7:0]       scan_out;

  pwr_slice dut (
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  // clk_cfg toggles on every clk_core rising edge in the same process, so
  // both rising edges fall in one time step with no delta race. cyc counts
  // clk_core rising edges; inside cycle N (after edge N) cyc is N.
  real    period_ns = 1.0;
  longint cyc = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      cyc = cyc + 1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------
  // An own generator keeps the stimulus identical in every simulator.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    bit [63:0] product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  // AXI fields whose valid is low are filled from a second generator, so
  // they never shift the stimulus stream.
  bit [63:0] noise_state = 64'hD6E8_FEB8_6659_FD93;

  function automatic bit [31:0] noise32();
    bit [63:0] product;
    noise_state ^= noise_state >> 12;
    noise_state ^= noise_state << 25;
    noise_state ^= noise_state >> 27;
    product = noise_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    bit [31:0] span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [LANES-1:0] random_word(int density);
    logic [LANES-1:0] word;
    if (density == 50) begin
      for (int part = 0; part < LANES / 32; part++)
        word[32*part +: 32] = random32();
    end
    else begin
      for (int l = 0; l < LANES; l++)
        word[l] = chance(density);
    end
    return word;
  endfunction

  // ----------------------------------------------------------------------
  // Errors and end of run
  // ----------------------------------------------------------------------
  int    errors = 0;
  int    max_errors = 20;
  string test_name = "workload";

  bit    finished = 0;

  // Some simulators end the run only after the current time step, so a
  // second call must not print a second verdict.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "testbench found %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void report_error(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cyc, message);
    if (errors >= max_errors) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  bit verbose = 0;
  bit trace = 0;

  function automatic void note(string message);
    if (verbose)
      $display("cycle %0d: %s", cyc, message);
  endfunction

  function automatic void timeout(string what);
    errors++;
    $display("ERROR %s cycle %0d: timeout waiting for %s", test_name, cyc, what);
    finish_run();
  endfunction

  // ----------------------------------------------------------------------
  // Reference model and bench state
  // ----------------------------------------------------------------------
  pwr_slice_model  model;
  pwr_slice_model  alternative;
  bit              alternative_command = 0;
  bit              drain_defer = 0;
  pwr_drain_record observed_drains [$];
  pwr_drain_record observed_current;

  typedef struct packed {
    logic [LANES-1:0] word;
    logic [7:0]       group;
    logic             last;
  } tog_item_t;

  // toggle stream
  tog_item_t tog_queue [$];
  bit        tog_presenting = 0;
  bit        tog_reset_pause = 0;
  bit        tog_through_reset = 0;
  int        tog_gap_percent = 0;
  longint    tog_release_cycle = 0;
  longint    group_block_until [256];
  int        gen_frames_left = 0;
  int        gen_min_words = 1;
  int        gen_max_words = 1;
  int        gen_group_low = 0;
  int        gen_group_high = 15;
  int        gen_density = 50;
  longint    words_accepted = 0;

  // frame totals
  int        ft_ready_percent = 100;
  longint    last_edges [$];
  bit        last_clean [$];
  int        outstanding = 0;
  int        max_outstanding = 0;
  bit        ft_showing = 0;
  bit        ft_clean = 1;
  longint    previous_pop_edge = 0;
  int        worst_latency = 0;
  int        latency_checks = 0;
  longint    totals_checked = 0;

  // drain
  int        dr_ready_percent = 100;
  int        dr_index = 0;
  bit        dr_showing = 0;
  logic [63:0] dr_held_data = '0;
  logic      dr_held_last = 1'b0;
  longint    drains_done = 0;
  longint    entries_checked = 0;

  // workload measurement
  bit        measuring = 0;
  longint    measure_first = NEVER;
  longint    measure_last = 0;
  longint    measure_words = 0;
  longint    measure_stalls = 0;
  realtime   measure_first_time = 0;
  realtime   measure_last_time = 0;

  // resets
  int        core_reset_cycles_left = 8;
  int        cfg_reset_cycles_left = 8;
  bit        core_release_now = 0;
  bit        cfg_release_now = 0;
  longint    core_flush_cycle = NEVER;
  longint    core_release_edge = 0;
  longint    live_from = 6;
  longint    core_quiet_from = 6;
  longint    core_quiet_to = NEVER;
  longint    axi_quiet_from = 6;
  longint    axi_quiet_to = NEVER;
  longint    cfg_quiet_from = 6;
  longint    cfg_quiet_to = NEVER;

  // window-end probe
  bit        probe_armed = 0;
  longint    probe_edge = 0;
  longint    probe_low_cycle = NEVER;
  bit        sweep_armed = 0;
  longint    sweep_accept_edge = NEVER;

  longint    watchdog_cycles = 400000;
  int        wait_limit = 20000;

  // ----------------------------------------------------------------------
  // Register port master
  // ----------------------------------------------------------------------
  typedef struct {
    int        id;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        use_model;
    int        block_group;
    int        hold;
    int        release_offset;
    bit        probe;
    int        address_delay;
    int        data_delay;
    int        response_delay;
  } axi_request_t;

  typedef struct {
    bit        done;
    bit        lost;
    bit [1:0]  resp;
    bit [31:0] data;
    longint    accept_edge;
    longint    response_edge;
    int        stall_cycles;
  } axi_result_t;

  typedef enum int {
    CHANNEL_IDLE,
    CHANNEL_ADDRESS,
    CHANNEL_RESPONSE
  } channel_state_t;

  axi_request_t   write_requests [$];
  axi_request_t   read_requests [$];
  axi_result_t    axi_results [int];
  int             next_axi_id = 1;
  bit             axi_random_timing = 1;

  channel_state_t write_state = CHANNEL_IDLE;
  axi_request_t   write_active;
  bit             aw_done = 0;
  bit             w_done = 0;
  bit             aw_fired = 0;
  bit             w_fired = 0;
  bit             b_fired = 0;
  int             aw_wait = 0;
  int             w_wait = 0;
  int             b_wait = 0;
  longint         write_accept_edge = NEVER;
  int             write_stall_cycles = 0;

  channel_state_t read_state = CHANNEL_IDLE;
  axi_request_t   read_active;
  bit             ar_fired = 0;
  bit             r_fired = 0;
  int             ar_wait = 0;
  int             r_wait = 0;

  // slave-side protocol state
  bit             slave_write_open = 0;
  bit             slave_read_open = 0;
  bit             b_waiting = 0;
  bit             r_waiting = 0;
  logic [1:0]     b_held_resp = '0;
  logic [1:0]     r_held_resp = '0;
  logic [31:0]    r_held_data = '0;

  function automatic axi_request_t new_request(bit write, bit [11:0] address, bit [31:0] data = '0,
                                               bit [3:0] strobe = 4'hF);
    axi_request_t request;
    request.id = 0;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.use_model = 1;
    request.block_group = -1;
    request.hold = 0;
    request.release_offset = -1;
    request.probe = 0;
    request.address_delay = axi_random_timing ? random_range(0, 2) : 0;
    request.data_delay = axi_random_timing ? random_range(0, 2) : 0;
    request.response_delay = axi_random_timing ? random_range(0, 2) : 0;
    return request;
  endfunction

  function automatic int axi_submit(axi_request_t request);
    axi_result_t result;
    request.id = next_axi_id;
    next_axi_id++;
    result.done = 0;
    result.lost = 0;
    result.resp = '0;
    result.data = '0;
    result.accept_edge = NEVER;
    result.response_edge = NEVER;
    result.stall_cycles = 0;
    axi_results[request.id] = result;
    if (request.block_group >= 0)
      group_block_until[request.block_group] = NEVER;
    if (request.hold != 0) begin
      request.address_delay = 0;
      request.data_delay = 0;
    end
    if (request.write)
      write_requests.push_back(request);
    else
      read_requests.push_back(request);
    return request.id;
  endfunction

  function automatic bit axi_can_start(axi_request_t request);
    if (request.hold == 1)
      return core_release_now;
    if (request.hold == 2)
      return cfg_release_now;
    return rst_cfg_n === 1'b1 && cfg_reset_cycles_left == 0;
  endfunction

  function automatic string access_kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void axi_on_accept(axi_request_t request, longint edge_number);
    axi_results[request.id].accept_edge = edge_number;
    if (verbose)
      $display("cycle %0d: AXI %s 0x%03h accepted at edge %0d", cyc, access_kind(request.write),
               request.address, edge_number);
    if (request.release_offset >= 0)
      tog_release_cycle = edge_number - 1 + request.release_offset;
    if (request.probe) begin
      probe_edge = edge_number;
      probe_low_cycle = NEVER;
      probe_armed = 1;
    end
  endfunction

  function automatic void complete_write(longint edge_number);
    bit [1:0] expected;
    axi_results[write_active.id].done = 1;
    axi_results[write_active.id].resp = s_axi_bresp;
    axi_results[write_active.id].response_edge = edge_number;
    axi_results[write_active.id].stall_cycles = write_stall_cycles;
    if (verbose)
      $display("cycle %0d: AXI write 0x%03h answered %b at edge %0d", cyc, write_active.address, s_axi_bresp,
               edge_number);
    if (write_active.use_model) begin
      expected = model.write_register(write_active.address, write_active.data, write_active.strobe);
      if (s_axi_bresp !== expected)
        report_error($sformatf("write 0x%03h data 0x%08h strobe %b: BRESP %b, expected %b",
                               write_active.address, write_active.data, write_active.strobe, s_axi_bresp, expected));
      if (write_active.block_group >= 0)
        group_block_until[write_active.block_group] = cyc + 1;
    end
  endfunction

  function automatic void complete_read(longint edge_number);
    bit [1:0]  expected;
    bit [31:0] expected_data;
    bit        known;
    axi_results[read_active.id].done = 1;
    axi_results[read_active.id].resp = s_axi_rresp;
    axi_results[read_active.id].data = s_axi_rdata;
    axi_results[read_active.id].response_edge = edge_number;
    if (verbose)
      $display("cycle %0d: AXI read 0x%03h answered %b data 0x%08h at edge %0d", cyc, read_active.address,
               s_axi_rresp, s_axi_rdata, edge_number);
    if (s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'h0)
      report_error($sformatf("read 0x%03h: SLVERR with RDATA 0x%08h", read_active.address, s_axi_rdata));
    if (read_active.use_model) begin
      expected = model.read_register(read_active.address, expected_data, known);
      if (s_axi_rresp !== expected)
        report_error($sformatf("read 0x%03h: RRESP %b, expected %b", read_active.address, s_axi_rresp, expected));
      else if (known && s_axi_rdata !== expected_data)
        report_error($sformatf("read 0x%03h: RDATA 0x%08h, expected 0x%08h",
                               read_active.address, s_axi_rdata, expected_data));
    end
  endfunction

  // Drives the write channel for the clk_cfg edge at cyc + 1.
  function automatic void axi_write_step();
    longint edge_number = cyc + 1;
    if (aw_fired) begin
      s_axi_awvalid = 1'b0;
      aw_fired = 0;
    end
    if (w_fired) begin
      s_axi_wvalid = 1'b0;
      w_fired = 0;
    end
    if (!s_axi_awvalid)
      s_axi_awaddr = 12'(noise32());
    if (!s_axi_wvalid) begin
      s_axi_wdata = noise32();
      s_axi_wstrb = 4'(noise32());
    end
    if (b_fired) begin
      s_axi_bready = 1'b0;
      b_fired = 0;
    end
    if (write_state == CHANNEL_IDLE && write_requests.size() > 0 && axi_can_start(write_requests[0])) begin
      write_active = write_requests.pop_front();
      write_state = CHANNEL_ADDRESS;
      aw_done = 0;
      w_done = 0;
      aw_wait = write_active.address_delay;
      w_wait = write_active.data_delay;
      b_wait = write_active.response_delay;
      write_stall_cycles = 0;
      write_accept_edge = NEVER;
    end

    if (write_state == CHANNEL_ADDRESS) begin
      if (!aw_done) begin
        if (aw_wait > 0)
          aw_wait--;
        else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = write_active.address;
        end
      end
      if (!w_done) begin
        if (w_wait > 0)
          w_wait--;
        else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = write_active.data;
          s_axi_wstrb = write_active.strobe;
        end
      end
      if (s_axi_awvalid && !aw_done && s_axi_awready === 1'b1) begin
        aw_done = 1;
        aw_fired = 1;
      end
      if (s_axi_wvalid && !w_done && s_axi_wready === 1'b1) begin
        w_done = 1;
        w_fired = 1;
      end
      if (aw_done && w_done) begin
        write_state = CHANNEL_RESPONSE;
        write_accept_edge = edge_number;
        axi_on_accept(write_active, edge_number);
      end
    end
    else if (write_state == CHANNEL_RESPONSE) begin
      if (b_wait > 0)
        b_wait--;
      else
        s_axi_bready = 1'b1;
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        b_fired = 1;
        complete_write(edge_number);
        write_state = CHANNEL_IDLE;
      end
    end
  endfunction

  // Drives the read channel for the clk_cfg edge at cyc + 1.
  function automatic void axi_read_step();
    longint edge_number = cyc + 1;
    if (ar_fired) begin
      s_axi_arvalid = 1'b0;
      ar_fired = 0;
    end
    if (!s_axi_arvalid)
      s_axi_araddr = 12'(noise32());
    if (r_fired) begin
      s_axi_rready = 1'b0;
      r_fired = 0;
    end
    if (read_state == CHANNEL_IDLE && read_requests.size() > 0 && axi_can_start(read_requests[0])) begin
      read_active = read_requests.pop_front();
      read_state = CHANNEL_ADDRESS;
      ar_wait = read_active.address_delay;
      r_wait = read_active.response_delay;
    end

    if (read_state == CHANNEL_ADDRESS) begin
      if (ar_wait > 0)
        ar_wait--;
      else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_active.address;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_fired = 1;
        read_state = CHANNEL_RESPONSE;
        axi_on_accept(read_active, edge_number);
      end
    end
    else if (read_state == CHANNEL_RESPONSE) begin
      if (r_wait > 0)
        r_wait--;
      else
        s_axi_rready = 1'b1;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        r_fired = 1;
        complete_read(edge_number);
        read_state = CHANNEL_IDLE;
      end
    end
  endfunction

  // A register-port reset loses the transactions in flight.
  function automatic void axi_abort();
    if (write_state != CHANNEL_IDLE) begin
      axi_results[write_active.id].done = 1;
      axi_results[write_active.id].lost = 1;
      write_state = CHANNEL_IDLE;
    end
    if (read_state != CHANNEL_IDLE) begin
      axi_results[read_active.id].done = 1;
      axi_results[read_active.id].lost = 1;
      read_state = CHANNEL_IDLE;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    aw_fired = 0;
    w_fired = 0;
    b_fired = 0;
    ar_fired = 0;
    r_fired = 0;
  endfunction

  // Protocol of the slave, judged on the values seen at the next clk_cfg edge
  function automatic void axi_monitor();
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    // A response left over from before the register-port reset may show
    // until the reset reaches the slave.
    if (cyc < live_from || cyc < cfg_quiet_from) begin
      slave_write_open = 0;
      slave_read_open = 0;
      b_waiting = 0;
      r_waiting = 0;
      return;
    end
    aw_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
    w_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
    b_handshake = s_axi_bready && s_axi_bvalid === 1'b1;
    r_handshake = s_axi_rready && s_axi_rvalid === 1'b1;

    if (s_axi_awready !== s_axi_wready)
      report_error("AWREADY and WREADY differ");
    if (aw_handshake && !s_axi_wvalid)
      report_error("AW accepted without WVALID");
    if (w_handshake && !s_axi_awvalid)
      report_error("W accepted without AWVALID");
    if ((aw_handshake || ar_handshake) && (slave_write_open || slave_read_open))
      report_error("transaction accepted while another is open");
    if (aw_handshake && ar_handshake)
      report_error("write and read accepted at the same edge");
    if (ar_handshake && s_axi_awvalid && s_axi_wvalid)
      report_error("read accepted ahead of a pending write");
    if (s_axi_bvalid === 1'b1 && !slave_write_open)
      report_error("BVALID without an accepted write");
    if (s_axi_rvalid === 1'b1 && !slave_read_open)
      report_error("RVALID without an accepted read");
    if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp))
      report_error("write response changed before BREADY");
    if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data))
      report_error("read response changed before RREADY");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR)
      report_error($sformatf("BRESP %b is neither OKAY nor SLVERR", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== RESP_OKAY && s_axi_rresp !== RESP_SLVERR)
      report_error($sformatf("RRESP %b is neither OKAY nor SLVERR", s_axi_rresp));

    b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_held_resp = s_axi_rresp;
    r_held_data = s_axi_rdata;
    if (aw_handshake)
      slave_write_open = 1;
    if (b_handshake)
      slave_write_open = 0;
    if (ar_handshake)
      slave_read_open = 1;
    if (r_handshake)
      slave_read_open = 0;
  endfunction

  // ----------------------------------------------------------------------
  // Resets, driven for the clk_cfg edge at cyc + 1
  // ----------------------------------------------------------------------
  // The port is sampled by a clk_cfg flop and then passes three clk_core
  // stages, so the core is in reset from edge +4 after the sampling edge.
  // The AXI READY flops see the sampled value one clk_cfg edge later (+2).
  function automatic void reset_step();
    longint edge_number = cyc + 1;
    if (core_reset_cycles_left > 0) begin
      if (rst_core_n === 1'b1) begin
        core_quiet_from = edge_number + 4;
        core_quiet_to = NEVER;
        axi_quiet_from = edge_number + 2;
        axi_quiet_to = NEVER;
        core_flush_cycle = edge_number + 4;
        note($sformatf("rst_core_n sampled low at edge %0d", edge_number));
        if (!tog_through_reset) begin
          tog_queue.delete();
          gen_frames_left = 0;
          tog_reset_pause = 1;
        end
      end
      rst_core_n = 1'b0;
      core_reset_cycles_left--;
    end
    else if (rst_core_n === 1'b0) begin
      rst_core_n = 1'b1;
      core_quiet_to = edge_number + INIT_CYCLES;
      axi_quiet_to = edge_number + INIT_CYCLES;
      core_release_edge = edge_number;
      note($sformatf("rst_core_n sampled high at edge %0d", edge_number));
      core_release_now = 1;
      tog_reset_pause = 0;
    end

    if (cfg_reset_cycles_left > 0) begin
      if (rst_cfg_n === 1'b1) begin
        cfg_quiet_from = edge_number + 2;
        cfg_quiet_to = NEVER;
        note($sformatf("rst_cfg_n sampled low at edge %0d", edge_number));
        axi_abort();
      end
      rst_cfg_n = 1'b0;
      cfg_reset_cycles_left--;
    end
    else if (rst_cfg_n === 1'b0) begin
      rst_cfg_n = 1'b1;
      cfg_quiet_to = edge_number + 1;
      note($sformatf("rst_cfg_n sampled high at edge %0d", edge_number));
      cfg_release_now = 1;
    end
  endfunction

  // Frames in flight are lost once the core reset has acted.
  function automatic void flush_core();
    if (tog_through_reset) begin
      tog_queue.delete();
      gen_frames_left = 0;
      tog_presenting = 0;
      tog_through_reset = 0;
    end
    model.reset_core();
    last_edges.delete();
    last_clean.delete();
    outstanding = 0;
    ft_showing = 0;
    ft_clean = 1;
    dr_index = 0;
    dr_showing = 0;
    alternative = null;
    alternative_command = 0;
    core_flush_cycle = NEVER;
  endfunction

  function automatic bit in_window(longint from, longint to);
    return cyc >= from && cyc <= to;
  endfunction

  function automatic void check_quiet_ports();
    if (cyc < live_from)
      return;
    if ($isunknown({tog_ready, ft_valid, dr_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                    s_axi_bvalid, s_axi_rvalid}))
      report_error("a control output is unknown");
    if (scan_out !== 8'h00)
      report_error($sformatf("scan_out is %b in functional mode", scan_out));
    if (in_window(core_quiet_from, core_quiet_to)) begin
      if (tog_ready !== 1'b0)
        report_error("tog_ready high while the core is in reset or initializing");
      if (ft_valid !== 1'b0)
        report_error("ft_valid high while the core is in reset or initializing");
      if (dr_valid !== 1'b0)
        report_error("dr_valid high while the core is in reset or initializing");
    end
    if (in_window(axi_quiet_from, axi_quiet_to) || in_window(cfg_quiet_from, cfg_quiet_to))
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        report_error($sformatf("AXI READY high in reset or initialization (AW %b W %b AR %b)",
                               s_axi_awready, s_axi_wready, s_axi_arready));
    if (in_window(cfg_quiet_from, cfg_quiet_to))
      if ({s_axi_bvalid, s_axi_rvalid} !== 2'b00)
        report_error("BVALID or RVALID high during the register-port reset");
  endfunction

  // ----------------------------------------------------------------------
  // Frame total stream
  // ----------------------------------------------------------------------
  function automatic void ft_step();
    frame_result_t expected;
    longint        latency;
    ft_ready = chance(ft_ready_percent);
    if (cyc >= live_from && ft_valid === 1'b1) begin
      if (model.totals.size() == 0) begin
        report_error($sformatf("unexpected frame total 0x%08h frame %0d", ft_total, ft_frame));
      end
      else begin
        expected = model.totals[0];
        if (!ft_showing) begin
          latency = cyc - last_edges[0];
          if (last_clean[0] && ft_clean) begin
            latency_checks++;
            if (latency > worst_latency)
              worst_latency = int'(latency);
            if (latency > LATENCY_LIMIT)
              report_error($sformatf("frame %0d presented %0d cycles after its last word, limit %0d",
                                     expected.frame, latency, LATENCY_LIMIT));
            else if (previous_pop_edge < last_edges[0] + 5 && latency != LATENCY)
              report_error($sformatf("frame %0d presented %0d cycles after its last word %s, expected %0d",
                                     expected.frame, latency, "with an empty FIFO", LATENCY));
          end
        end
        if (ft_total !== expected.total || ft_frame !== expected.frame)
          report_error($sformatf("frame total 0x%08h frame %0d, expected 0x%08h frame %0d",
                                 ft_total, ft_frame, expected.total, expected.frame));
        if (ft_ready) begin
          void'(model.totals.pop_front());
          void'(last_edges.pop_front());
          void'(last_clean.pop_front());
          outstanding--;
          previous_pop_edge = cyc + 1;
          ft_showing = 0;
          totals_checked++;
        end
        else begin
          ft_showing = 1;
          ft_clean = 0;
        end
      end
    end
    else if (cyc >= live_from && ft_showing) begin
      report_error("ft_valid fell before the total was taken");
      ft_showing = 0;
    end
    if (outstanding == 0)
      ft_clean = 1;
  endfunction

  // ----------------------------------------------------------------------
  // Drain stream
  // ----------------------------------------------------------------------
  function automatic void dr_step();
    bit [63:0] expected;
    dr_ready = chance(dr_ready_percent);
    if (cyc < live_from)
      return;
    if (dr_valid !== 1'b1) begin
      if (dr_showing)
        report_error("dr_valid fell before the entry was taken");
      dr_showing = 0;
      return;
    end
    if (dr_showing && (dr_data !== dr_held_data || dr_last !== dr_held_last))
      report_error("drain entry changed before dr_ready");
    if (dr_last !== (dr_index == 127))
      report_error($sformatf("dr_last %b on entry %0d", dr_last, dr_index));
    if (!drain_defer) begin
      if (model.drains.size() == 0)
        report_error($sformatf("unexpected drain entry %0d: 0x%016h", dr_index, dr_data));
      else begin
        expected = model.drains[0].entry[dr_index];
        entries_checked++;
        if (dr_data !== expected)
          report_error($sformatf("window %0d entry %0d: count %0d sum 0x%012h, expected count %0d sum 0x%012h",
                                 model.drains[0].window, dr_index, dr_data[63:48], dr_data[47:0],
                                 expected[63:48], expected[47:0]));
      end
    end
    if (dr_ready) begin
      if (drain_defer)
        observed_current.entry[dr_index] = dr_data;
      dr_showing = 0;
      dr_index++;
      if (dr_index == 128) begin
        dr_index = 0;
        drains_done++;
        if (drain_defer) begin
          observed_drains.push_back(observed_current);
          observed_current = new();
        end
        else if (model.drains.size() > 0) begin
          note($sformatf("drain of window %0d complete", model.drains[0].window));
          void'(model.drains.pop_front());
          model.drain_complete();
        end
      end
    end
    else begin
      dr_showing = 1;
      dr_held_data = dr_data;
      dr_held_last = dr_last;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Toggle stream
  // ----------------------------------------------------------------------
  function automatic void push_word(logic [LANES-1:0] word, int group, bit last);
    tog_item_t item;
    item.word = word;
    item.group = 8'(group);
    item.last = last;
    tog_queue.push_back(item);
  endfunction

  // One random call per statement keeps the stimulus the same in every
  // simulator, because the order of argument evaluation is not defined.
  function automatic void push_random_word(int density, int group_low, int group_high, bit last);
    logic [LANES-1:0] word = random_word(density);
    int               group = random_range(group_low, group_high);
    push_word(word, group, last);
  endfunction

  function automatic void push_frame(int words, int group_low, int group_high, int density);
    for (int i = 0; i < words; i++)
      push_random_word(density, group_low, group_high, i == words - 1);
  endfunction

  function automatic void accept_item(tog_item_t item);
    word_info_t info;
    longint     edge_number = cyc + 1;
    if (outstanding >= FIFO_DEPTH)
      report_error($sformatf("word accepted with %0d totals outstanding and no credit", outstanding));
    if (alternative != null) begin
      if (alternative_command) begin
        void'(alternative.window_end_command(1));
        alternative_command = 0;
      end
      void'(alternative.accept_word(item.word, item.group, item.last));
    end
    info = model.accept_word(item.word, item.group, item.last);
    if (info.row_unknown)
      report_error($sformatf("bench used group %0d before loading its row and map entry", item.group));
    if (info.bank_was_busy)
      report_error($sformatf("%s %0d while bank %0d still holds an undrained window (%s)",
                             "word taken for window", info.window, info.bank,
                             "window hold, or a window end unlike the model's"));
    words_accepted++;
    if (verbose && info.first_of_window)
      $display("cycle %0d: window %0d starts in bank %0d at edge %0d", cyc, info.window, info.bank, edge_number);
    if (verbose && info.closes_window)
      $display("cycle %0d: window %0d ends with the word at edge %0d", cyc, info.window, edge_number);
    if (sweep_armed) begin
      sweep_accept_edge = edge_number;
      sweep_armed = 0;
    end
    if (item.last) begin
      last_edges.push_back(edge_number);
      last_clean.push_back(ft_clean);
      outstanding++;
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
    end
    if (measuring) begin
      if (measure_first == NEVER) begin
        measure_first = edge_number;
        measure_first_time = $realtime + period_ns / 2.0;
      end
      measure_last = edge_number;
      measure_last_time = $realtime + period_ns / 2.0;
      measure_words++;
    end
  endfunction

  function automatic void tog_step();
    bit        present = 0;
    tog_item_t item;
    if (tog_queue.size() == 0 && gen_frames_left > 0) begin
      push_frame(random_range(gen_min_words, gen_max_words), gen_group_low, gen_group_high, gen_density);
      gen_frames_left--;
    end
    if (!tog_reset_pause && (core_flush_cycle == NEVER || tog_through_reset) && tog_queue.size() > 0
        && cyc >= tog_release_cycle) begin
      item = tog_queue[0];
      if (cyc >= group_block_until[item.group])
        present = tog_presenting || !chance(tog_gap_percent);
    end
    tog_presenting = present;
    if (present) begin
      tog_valid = 1'b1;
      tog_word = item.word;
      tog_group = item.group;
      tog_last = item.last;
      if (cyc >= live_from && tog_ready === 1'b1) begin
        accept_item(item);
        void'(tog_queue.pop_front());
        tog_presenting = 0;
      end
    end
    else begin
      tog_valid = 1'b0;
      tog_word = random_word(50);
      tog_group = 8'(random32());
      tog_last = 1'(random32());
    end
    if (measuring && measure_first != NEVER && present && tog_ready !== 1'b1)
      measure_stalls++;
  endfunction

  // ----------------------------------------------------------------------
  // Cycle step at every clk_core falling edge
  // ----------------------------------------------------------------------
  // Inputs are driven here for the next rising edge and every output is
  // judged here, so a handshake at edge cyc + 1 is known when it is driven.
  function automatic void cycle_step();
    bit cfg_edge_next = (clk_cfg == 1'b0);
    if (trace)
      $display("trace %0d tog %b%b ft %b%b %h dr %b%b %h aw %b%b w %b%b b %b%b ar %b%b r %b%b %h rst %b%b",
               cyc, tog_valid, tog_ready, ft_valid, ft_ready, ft_total, dr_valid, dr_ready, dr_data[15:0],
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready,
               s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rdata, rst_core_n, rst_cfg_n);
    core_release_now = 0;
    cfg_release_now = 0;
    if (cyc > watchdog_cycles) begin
      $display("ERROR %s cycle %0d: watchdog expired", test_name, cyc);
      errors++;
      finish_run();
    end
    if (cyc == core_flush_cycle)
      flush_core();
    if (write_state == CHANNEL_RESPONSE && cyc >= write_accept_edge && tog_ready === 1'b0)
      write_stall_cycles++;
    if (probe_armed && cyc >= probe_edge && tog_ready === 1'b0) begin
      probe_low_cycle = cyc;
      probe_armed = 0;
    end
    check_quiet_ports();
    ft_step();
    dr_step();
    if (cfg_edge_next) begin
      reset_step();
      axi_write_step();
      axi_read_step();
      axi_monitor();
    end
    tog_step();
  endfunction

  always @(negedge clk_core)
    cycle_step();

  // ----------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic axi_wait(int id);
    int count = 0;
    while (!axi_results[id].done) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout($sformatf("AXI transaction %0d", id));
    end
  endtask

  // Registers as seen when a wait runs out, against the model
  task automatic diagnose();
    bit [31:0] data;
    bit [31:0] expected;
    bit [1:0]  resp;
    bit        known;
    bit [11:0] addresses [3] = '{ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_WINDOW_COUNT};
    $display("  tog_valid %b tog_ready %b, %0d words queued, %0d drains and %0d totals expected",
             tog_valid, tog_ready, tog_queue.size(), model.drains.size(), model.totals.size());
    foreach (addresses[i]) begin
      reg_read(addresses[i], data, resp);
      void'(model.read_register(addresses[i], expected, known));
      $display("  register 0x%03h reads 0x%08h (resp %b), model 0x%08h", addresses[i], data, resp, expected);
    end
  endtask

  task automatic wait_stream();
    int count = 0;
    while (tog_queue.size() > 0 || gen_frames_left > 0 || tog_presenting) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit) begin
        diagnose();
        timeout("the toggle stream to drain");
      end
    end
  endtask

  task automatic wait_totals();
    int count = 0;
    while (model.totals.size() > 0) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout($sformatf("%0d frame totals", model.totals.size()));
    end
  endtask

  task automatic wait_drains();
    int count = 0;
    while (model.drains.size() > 0 || dr_index != 0) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout($sformatf("%0d drains", model.drains.size()));
    end
    wait_cycles(8);
  endtask

  // stream finished and the pipeline empty
  task automatic settle();
    wait_stream();
    wait_cycles(16);
  endtask

  task automatic quiesce();
    settle();
    wait_totals();
    wait_drains();
    wait_cycles(8);
  endtask

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------
  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int id;
    id = axi_submit(new_request(1, address, data, strobe));
    axi_wait(id);
  endtask

  task automatic reg_check(bit [11:0] address);
    int id;
    id = axi_submit(new_request(0, address));
    axi_wait(id);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    int           id;
    axi_request_t request;
    request = new_request(0, address);
    request.use_model = 0;
    id = axi_submit(request);
    axi_wait(id);
    data = axi_results[id].data;
    resp = axi_results[id].resp;
  endtask

  task automatic window_end();
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic set_window_len(int frames);
    reg_write(ADDR_WINDOW_LEN, 32'(frames));
  endtask

  // Counters against the count a section expects
  task automatic expect_count(bit [11:0] address, int expected, string what);
    bit [31:0] data;
    bit [1:0]  resp;
    reg_read(address, data, resp);
    if (resp !== RESP_OKAY || data !== {16'h0, 16'(expected)})
      report_error($sformatf("register 0x%03h reads 0x%08h (resp %b), expected %0d: %s",
                             address, data, resp, 16'(expected), what));
  endtask

  // ----------------------------------------------------------------------
  // Loading weights and map
  // ----------------------------------------------------------------------
  function automatic bit [15:0] random_weight();
    int pick = random_range(0, 15);
    if (pick == 0)
      return 16'h0000;
    if (pick == 1)
      return 16'hFFFF;
    return 16'(random32());
  endfunction

  function automatic bit [31:0] random_weights();
    bit [15:0] low = random_weight();
    bit [15:0] high = random_weight();
    return {high, low};
  endfunction

  task automatic write_random_staging();
    int        k = random_range(0, LANES / 2 - 1);
    bit [31:0] data = random32();
    reg_write(ADDR_STAGING + 12'(4 * k), data);
  endtask

  // kind 0 random, 1 all zero, 2 all 0xFFFF
  task automatic load_staging(int kind);
    int id = 0;
    bit saved = axi_random_timing;
    axi_random_timing = 0;
    for (int k = 0; k < LANES / 2; k++) begin
      bit [31:0] data;
      if (kind == 1)
        data = '0;
      else if (kind == 2)
        data = '1;
      else
        data = random_weights();
      id = axi_submit(new_request(1, ADDR_STAGING + 12'(4 * k), data));
    end
    axi_random_timing = saved;
    axi_wait(id);
  endtask

  // Each row differs from the last in two staging words.
  task automatic load_rows(int low, int high);
    int id = 0;
    bit saved = axi_random_timing;
    axi_random_timing = 0;
    for (int g = low; g <= high; g++) begin
      for (int i = 0; i < 2; i++) begin
        int k = random_range(0, LANES / 2 - 1);
        id = axi_submit(new_request(1, ADDR_STAGING + 12'(4 * k), random_weights()));
      end
      id = axi_submit(new_request(1, ADDR_COMMIT, 32'(g)));
    end
    axi_random_timing = saved;
    axi_wait(id);
  endtask

  task automatic load_map_random(int low, int high);
    int id = 0;
    bit saved = axi_random_timing;
    axi_random_timing = 0;
    for (int g = low; g <= high; g++)
      id = axi_submit(new_request(1, ADDR_MAP + 12'(4 * g), random32()));
    axi_random_timing = saved;
    axi_wait(id);
  endtask

  task automatic map_group(int group, int instance_id);
    reg_write(ADDR_MAP + 12'(4 * group), 32'(instance_id));
  endtask

  // ----------------------------------------------------------------------
  // Start and end of a run
  // ----------------------------------------------------------------------
  task automatic start_up();
    int count = 0;
    while (!(rst_core_n === 1'b1 && rst_cfg_n === 1'b1 && cyc > core_quiet_to && tog_ready === 1'b1)) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout("the end of initialization");
    end
  endtask

  task automatic wait_core_ready();
    int count = 0;
    while (!(rst_core_n === 1'b1 && core_reset_cycles_left == 0 && core_flush_cycle == NEVER
             && cyc > core_quiet_to)) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout("the core to leave reset");
    end
  endtask

  task automatic request_core_reset(int cfg_cycles);
    int count = 0;
    core_reset_cycles_left = cfg_cycles;
    while (rst_core_n !== 1'b0) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout("the core reset");
    end
  endtask

  task automatic request_cfg_reset(int cfg_cycles);
    int count = 0;
    cfg_reset_cycles_left = cfg_cycles;
    while (rst_cfg_n !== 1'b0) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout("the register-port reset");
    end
  endtask

  task automatic wait_accepted(int id);
    int count = 0;
    while (axi_results[id].accept_edge == NEVER && !axi_results[id].done) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout($sformatf("AXI transaction %0d to be accepted", id));
    end
  endtask

  task automatic finish_test();
    ft_ready_percent = 100;
    dr_ready_percent = 100;
    quiesce();
    if (observed_drains.size() != 0 || alternative != null)
      report_error("unresolved drain order at the end of the run");
    if (outstanding != 0)
      report_error($sformatf("%0d frame totals never presented", outstanding));
    $display("checked %0d words, %0d frame totals, %0d drains (%0d entries), %0d latencies (worst %0d)",
             words_accepted, totals_checked, drains_done, entries_checked, latency_checks, worst_latency);
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Run: sustained workload
  // ----------------------------------------------------------------------
  task automatic test_workload();
    int    order [256];
    real   nets_per_cycle;
    start_up();
    load_map_random(0, 255);
    load_staging(0);
    load_rows(0, 254);
    load_staging(2);
    reg_write(ADDR_COMMIT, 32'd255);
    set_window_len(2);
    window_end();
    quiesce();

    for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
      for (int i = 0; i < 256; i++)
        order[i] = i;
      for (int i = 255; i > 0; i--) begin
        int j = random_range(0, i);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < 256; i++) begin
        logic [LANES-1:0] word = random_word(50);
        if (f == 2 && order[i] == 255)
          word = '1;
        push_word(word, order[i], i == 255);
      end
    end
    measuring = 1;
    wait_stream();
    measuring = 0;
    quiesce();

    if (measure_words != WORKLOAD_FRAMES * 256)
      report_error($sformatf("measured %0d words, expected %0d", measure_words, WORKLOAD_FRAMES * 256));
    if (measure_stalls != 0)
      report_error($sformatf("tog_ready low in %0d cycles of the sustained workload", measure_stalls));
    nets_per_cycle = real'(measure_words) * LANES / real'(measure_last - measure_first + 1);
    $display("FIGURE nets_per_cycle %0.2f", nets_per_cycle);
    $display("FIGURE frame_latency_cycles %0d", worst_latency);
    $display("FIGURE workload_start_ns %0.3f", measure_first_time);
    $display("FIGURE workload_end_ns %0.3f", measure_last_time);
    if (latency_checks < WORKLOAD_FRAMES)
      report_error($sformatf("only %0d frame latencies measured", latency_checks));
    reg_check(ADDR_FRAME_COUNT);
    reg_check(ADDR_WINDOW_COUNT);
    reg_check(ADDR_STATUS);
  endtask

  // ----------------------------------------------------------------------
  // Run: resets alone in mid-traffic
  // ----------------------------------------------------------------------
  task automatic start_traffic(int frames);
    gen_min_words = 1;
    gen_max_words = 12;
    gen_group_low = 0;
    gen_group_high = 15;
    gen_frames_left = frames;
  endtask

  // A commit cut off by the register-port reset either reached the core or not.
  task automatic resolve_commit(bit [31:0] data, bit [7:0] previous, bit [7:0] target);
    if (data == 32'(target))
      note($sformatf("interrupted commit of group %0d reached the core", target));
    else
      note($sformatf("interrupted commit of group %0d did not reach the core", target));
    if (data == 32'(target))
      model.commit(target);
    else if (data != 32'(previous))
      report_error($sformatf("COMMIT reads 0x%08h after an interrupted commit of group %0d", data, target));
    group_block_until[target] = cyc + 1;
  endtask

  task automatic test_resets();
    int           id;
    int           held;
    axi_request_t request;
    bit [31:0]    data;
    bit [1:0]     resp;
    bit [6:0]     map_before;
    bit [6:0]     map_after;
    bit [7:0]     commit_before;
    bit [7:0]     commit_target;
    int           count;

    start_up();
    load_map_random(0, 255);
    load_staging(0);
    load_rows(0, 15);
    set_window_len(3);
    window_end();
    ft_ready_percent = 80;
    dr_ready_percent = 40;
    start_traffic(100000);
    wait_cycles(400);

    note("core reset with a frame open, a drain running and a write in flight");
    count = 0;
    while (!(model.frame_open && dr_index > 0)) begin
      wait_cycles(1);
      count++;
      if (count > wait_limit)
        timeout("an open frame during a drain");
    end
    request = new_request(1, ADDR_WINDOW_LEN, 32'd5);
    request.use_model = 0;
    id = axi_submit(request);
    wait_accepted(id);
    request_core_reset(3);
    request = new_request(1, ADDR_MAP + 12'(4 * 20), 32'd77);
    request.hold = 1;
    held = axi_submit(request);
    start_traffic(100000);
    axi_wait(id);
    if (axi_results[id].resp !== RESP_OKAY && axi_results[id].resp !== RESP_SLVERR)
      report_error("write in flight at the core reset got no valid response");
    note($sformatf("write in flight at the core reset answered %b", axi_results[id].resp));
    axi_wait(held);
    if (axi_results[held].accept_edge <= core_release_edge + INIT_CYCLES)
      report_error("write accepted before the core finished initializing");
    note($sformatf("write offered as the core reset ended was taken at edge +%0d",
                   axi_results[held].accept_edge - core_release_edge));
    wait_core_ready();
    reg_check(ADDR_WINDOW_LEN);
    reg_check(ADDR_MAP + 12'(4 * 20));
    wait_cycles(600);

    note("core reset with a read in flight, egress and drain stalled");
    ft_ready_percent = 0;
    dr_ready_percent = 0;
    wait_cycles(100);
    request = new_request(0, ADDR_ID);
    request.use_model = 0;
    id = axi_submit(request);
    wait_accepted(id);
    request_core_reset(2);
    ft_ready_percent = 100;
    dr_ready_percent = 100;
    axi_wait(id);
    if (axi_results[id].resp === RESP_OKAY && axi_results[id].data !== {16'h5057, 8'h01, 8'(LANES)})
      report_error($sformatf("ID read across the core reset returned 0x%08h", axi_results[id].data));
    else if (axi_results[id].resp !== RESP_OKAY && axi_results[id].resp !== RESP_SLVERR)
      report_error("read in flight at the core reset got no valid response");
    note($sformatf("read in flight at the core reset answered %b", axi_results[id].resp));
    wait_core_ready();
    settle();
    wait_totals();
    wait_drains();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_FRAME_COUNT);
    reg_check(ADDR_WINDOW_COUNT);
    ft_ready_percent = 80;
    dr_ready_percent = 60;
    start_traffic(100000);
    wait_cycles(300);

    note("register-port reset during a map write; the stream keeps running");
    map_before = model.map[7];
    request = new_request(1, ADDR_MAP + 12'(4 * 7), 32'(map_before ^ 7'h55));
    request.use_model = 0;
    request.block_group = 7;
    id = axi_submit(request);
    wait_accepted(id);
    request_cfg_reset(2);
    request = new_request(0, ADDR_MAP + 12'(4 * 7));
    request.use_model = 0;
    request.hold = 2;
    held = axi_submit(request);
    axi_wait(held);
    if (axi_results[held].resp !== RESP_OKAY)
      report_error("map read in the first cycle after the register-port reset failed");
    map_after = axi_results[held].data[6:0];
    if (map_after !== map_before && map_after !== (map_before ^ 7'h55))
      report_error($sformatf("map entry 7 is 0x%02h after an interrupted write, expected 0x%02h or 0x%02h",
                             map_after, map_before, map_before ^ 7'h55));
    model.map[7] = map_after;
    if (map_after == map_before)
      note("interrupted map write did not reach the core");
    else
      note("interrupted map write reached the core");
    group_block_until[7] = cyc + 1;
    wait_cycles(300);

    note("register-port reset during a weight commit, read in the first cycle after");
    commit_before = model.commit_group;
    commit_target = (commit_before == 8'd9) ? 8'd10 : 8'd9;
    reg_write(ADDR_STAGING + 12'(4 * 3), random32());
    reg_write(ADDR_STAGING + 12'(4 * 40), random32());
    request = new_request(1, ADDR_COMMIT, 32'(commit_target));
    request.use_model = 0;
    request.block_group = commit_target;
    request.address_delay = 0;
    request.data_delay = 0;
    id = axi_submit(request);
    wait_accepted(id);
    request_cfg_reset(1);
    request = new_request(0, ADDR_COMMIT);
    request.use_model = 0;
    request.hold = 2;
    held = axi_submit(request);
    axi_wait(held);
    if (axi_results[held].resp !== RESP_OKAY)
      report_error("COMMIT read in the first cycle after the register-port reset failed");
    resolve_commit(axi_results[held].data, commit_before, commit_target);
    wait_cycles(300);

    note("register-port reset during a second commit, write in the first cycle after");
    commit_before = model.commit_group;
    commit_target = (commit_before == 8'd11) ? 8'd12 : 8'd11;
    reg_write(ADDR_STAGING + 12'(4 * 17), random32());
    request = new_request(1, ADDR_COMMIT, 32'(commit_target));
    request.use_model = 0;
    request.block_group = commit_target;
    id = axi_submit(request);
    wait_accepted(id);
    request_cfg_reset(3);
    request = new_request(1, ADDR_MAP + 12'(4 * 21), 32'd99);
    request.hold = 2;
    held = axi_submit(request);
    axi_wait(held);
    reg_read(ADDR_COMMIT, data, resp);
    resolve_commit(data, commit_before, commit_target);
    reg_check(ADDR_MAP + 12'(4 * 21));
    wait_cycles(300);

    note("shortest core reset, a write in the first cycle after it");
    request_core_reset(1);
    request = new_request(1, ADDR_MAP + 12'(4 * 22), 32'd33);
    request.hold = 1;
    request.address_delay = 0;
    request.data_delay = 0;
    held = axi_submit(request);
    start_traffic(100000);
    axi_wait(held);
    if (axi_results[held].accept_edge <= core_release_edge + INIT_CYCLES)
      report_error("write accepted before the core finished initializing");
    note($sformatf("write offered as the short core reset ended was taken at edge +%0d",
                   axi_results[held].accept_edge - core_release_edge));
    wait_core_ready();
    reg_check(ADDR_MAP + 12'(4 * 22));
    wait_cycles(400);

    note("shortest core reset with a read in the first cycle after it");
    request_core_reset(1);
    request = new_request(0, ADDR_WINDOW_LEN);
    request.hold = 1;
    request.address_delay = 0;
    held = axi_submit(request);
    axi_wait(held);
    if (axi_results[held].accept_edge <= core_release_edge + INIT_CYCLES)
      report_error("read accepted before the core finished initializing");
    start_traffic(200);
    settle();
    wait_totals();
    window_end();
    wait_drains();
    reg_check(ADDR_FRAME_COUNT);
    reg_check(ADDR_WINDOW_COUNT);

    // rst_core_n is sampled at edge E and the core resets at edges E+4 and
    // E+5, so words taken from E+1 to E+4 are still in the pipeline then.
    note("shortest core reset against one-word windows taken up to the edge the core resets");
    for (int offset = 0; offset < 4; offset++) begin
      set_window_len(1);
      quiesce();
      tog_release_cycle = NEVER;
      push_word(random_word(50), 4, 1);
      push_word(random_word(50), 5, 1);
      tog_through_reset = 1;
      request_core_reset(1);
      tog_release_cycle = core_flush_cycle - 4 + offset;
      wait_core_ready();
      tog_release_cycle = 0;
      if (tog_through_reset || tog_queue.size() != 0)
        report_error("bench expected the words left at the core reset to be dropped");
      set_window_len(1);
      push_word(random_word(50), 6, 1);
      push_word(random_word(50), 7, 1);
      quiesce();
      expect_count(ADDR_FRAME_COUNT, 2, "frames after a core reset that cut off words in flight");
      expect_count(ADDR_WINDOW_COUNT, 2, "windows after a core reset that cut off words in flight");
    end
  endtask

  // ----------------------------------------------------------------------
  // Run: back-pressure on both output streams
  // ----------------------------------------------------------------------
  task automatic test_backpressure();
    start_up();
    load_map_random(0, 255);
    load_staging(0);
    load_rows(0, 31);
    ft_ready_percent = 0;
    dr_ready_percent = 0;
    gen_min_words = 1;
    gen_max_words = 3;
    gen_group_low = 0;
    gen_group_high = 31;
    gen_frames_left = 100000;
    wait_cycles(300);
    if (max_outstanding != FIFO_DEPTH)
      report_error($sformatf("%0d totals outstanding with ft_ready low, expected the FIFO depth %0d",
                             max_outstanding, FIFO_DEPTH));
    if (tog_ready !== 1'b0)
      report_error("tog_ready high with the frame total FIFO full");
    wait_cycles(100);
    if (outstanding != FIFO_DEPTH)
      report_error($sformatf("%0d totals outstanding after the stall, expected %0d", outstanding, FIFO_DEPTH));

    note("random toggling of both ready inputs");
    ft_ready_percent = 30;
    dr_ready_percent = 20;
    wait_cycles(1500);
    gen_frames_left = 0;
    ft_ready_percent = 100;
    dr_ready_percent = 100;
    settle();
    set_window_len(3);
    gen_frames_left = 100000;
    ft_ready_percent = 60;
    dr_ready_percent = 50;
    gen_max_words = 8;
    wait_cycles(1500);
    ft_ready_percent = 90;
    dr_ready_percent = 10;
    wait_cycles(800);
    gen_frames_left = 0;
    ft_ready_percent = 100;
    dr_ready_percent = 100;
    settle();
    wait_totals();
    window_end();
    wait_drains();

    note("stall the egress again once the stream is idle, then release it");
    ft_ready_percent = 0;
    gen_min_words = 1;
    gen_max_words = 1;
    gen_frames_left = 40;
    wait_cycles(200);
    ft_ready_percent = 100;
    settle();
    reg_check(ADDR_FRAME_COUNT);
    reg_check(ADDR_WINDOW_COUNT);
  endtask

  // ----------------------------------------------------------------------
  // Run: one-word frames and zero sums
  // ----------------------------------------------------------------------
  task automatic test_oneword();
    logic [LANES-1:0] zero_word = '0;
    int               base;
    start_up();
    load_map_random(0, 255);
    load_staging(0);
    load_rows(0, 15);
    load_staging(1);
    reg_write(ADDR_COMMIT, 32'd7);
    map_group(1, 9);
    map_group(2, 9);
    map_group(7, 9);
    map_group(6, 12);
    map_group(5, 12);
    quiesce();

    note("two and three back-to-back one-word frames on instance 9");
    push_word(random_word(50), 1, 1);
    push_word(random_word(50), 1, 1);
    push_word(random_word(50), 2, 1);
    push_word(random_word(50), 1, 1);
    push_word(random_word(50), 2, 1);

    note("frames whose sums are zero: no toggles, or a row of zero weights");
    push_word(zero_word, 1, 1);
    push_word(zero_word, 2, 1);
    push_word(random_word(50), 7, 1);
    push_word(zero_word, 6, 1);

    note("a zero word ahead of a nonzero word in one frame");
    push_word(zero_word, 1, 0);
    push_word(random_word(50), 1, 1);
    push_word(random_word(50), 1, 0);
    push_word(random_word(50), 2, 1);

    note("alternating instances, one-word frames");
    push_word(random_word(50), 6, 1);
    push_word(random_word(50), 1, 1);
    push_word(random_word(50), 6, 1);
    settle();
    window_end();
    quiesce();

    note("second bank, all-zero frames between active ones");
    for (int f = 0; f < 20; f++) begin
      case (random_range(0, 3))
        0: push_word(zero_word, random_range(0, 15), 1);
        1: push_word(random_word(50), 7, 1);
        2: push_random_word(50, 1, 2, 1);
        default: begin
          push_word(random_word(3), 5, 0);
          push_word(random_word(50), 6, 1);
        end
      endcase
    end
    settle();
    window_end();
    quiesce();

    note("many one-word frames on few instances, windows closed by length");
    set_window_len(5);
    window_end();
    gen_min_words = 1;
    gen_max_words = 1;
    gen_group_low = 0;
    gen_group_high = 7;
    gen_density = 2;
    gen_frames_left = 200;
    settle();
    gen_density = 50;
    gen_frames_left = 100;
    settle();
    wait_totals();
    window_end();
    wait_drains();
    reg_check(ADDR_FRAME_COUNT);
    reg_check(ADDR_WINDOW_COUNT);

    // Two instances take 2,048 full-weight words each per window, so their
    // sums carry up to bit 33. The words come in pairs, so half of them add
    // to an entry read from the bank and half to the forwarded entry.
    note("frames of 256 full-weight words on two instances, one window in each bank");
    load_staging(2);
    reg_write(ADDR_COMMIT, 32'd8);
    reg_write(ADDR_COMMIT, 32'd9);
    map_group(8, 100);
    map_group(9, 101);
    set_window_len(16);
    base = model.window_count;
    for (int f = 0; f < 32; f++)
      for (int i = 0; i < 256; i++)
        push_word('1, 8 + (i / 2) % 2, i == 255);
    settle();
    wait_totals();
    wait_drains();
    expect_count(ADDR_WINDOW_COUNT, base + 2, "two windows of full-weight frames");
  endtask

  // ----------------------------------------------------------------------
  // Run: window boundaries
  // ----------------------------------------------------------------------
  task automatic test_windows();
    int base;
    int frames_before;

    start_up();
    load_map_random(0, 255);
    load_staging(0);
    load_rows(0, 15);
    for (int g = 0; g < 4; g++)
      map_group(g, 9);

    note("WINDOW_LEN 1, one-word and short frames on one instance");
    set_window_len(1);
    window_end();
    gen_group_low = 0;
    gen_group_high = 3;
    gen_min_words = 1;
    gen_max_words = 1;
    gen_frames_left = 12;
    settle();
    gen_max_words = 4;
    gen_frames_left = 10;
    settle();

    note("WINDOW_LEN 2");
    set_window_len(2);
    gen_max_words = 1;
    gen_frames_left = 13;
    settle();
    gen_max_words = 3;
    gen_frames_left = 13;
    settle();
    wait_totals();

    note("a write in the middle of a window applies from the next one");
    if (model.words_in_window != 0)
      report_error("bench expected no word in the current window");
    base = model.window_count;
    set_window_len(3);
    push_frame(1, 0, 3, 50);
    settle();
    push_frame(2, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base, "two frames into a window of 3");
    push_frame(1, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 1, "window of 3 frames");
    push_word(random_word(50), 2, 0);
    settle();
    if (!model.frame_open)
      report_error("bench expected an open frame");
    set_window_len(5);
    push_word(random_word(50), 3, 1);
    push_frame(1, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 1, "window that took 3 before the write of 5, after 2 frames");
    push_frame(2, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 2, "window that took 3 before the write of 5, after 3 frames");
    for (int f = 0; f < 4; f++)
      push_frame(2, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 2, "first window of 5 frames, after 4");
    push_frame(1, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 3, "first window of 5 frames, after 5");
    gen_max_words = 2;
    gen_frames_left = 14;
    settle();
    wait_totals();
    window_end();
    wait_drains();
    reg_check(ADDR_WINDOW_COUNT);

    // With dr_ready low both banks stay busy after two one-frame windows,
    // so the third window cannot take a word until a drain ends.
    note("a write before the first word of a window applies to it, also while it waits for its bank");
    set_window_len(1);
    window_end();
    wait_drains();
    base = model.window_count;
    dr_ready_percent = 0;
    push_frame(1, 0, 3, 50);
    push_frame(1, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 2, "two windows of one frame");
    reg_check(ADDR_STATUS);
    set_window_len(3);
    for (int f = 0; f < 4; f++)
      push_frame(1, 0, 3, 50);
    wait_cycles(20);
    if (model.words_in_window != 0 || tog_queue.size() != 4)
      report_error("bench expected the third window to wait for its bank");
    dr_ready_percent = 100;
    settle();
    wait_totals();
    wait_drains();
    expect_count(ADDR_WINDOW_COUNT, base + 3, "window written to 3 while it waited for its bank, after 4 frames");
    push_frame(1, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 3, "next window of 3 frames, after 2");
    push_frame(1, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 4, "next window of 3 frames, after 3");
    wait_totals();
    wait_drains();

    // The first word is taken with WINDOW_LEN 0, and the write of 1 that
    // follows must wait for the next window.
    // Groups 0 to 3 all map to instance 9, so its count reaches 65,535.
    note("WINDOW_LEN 0 is 65,535 frames; the frame counter wraps on the way");
    set_window_len(0);
    window_end();
    wait_drains();
    base = model.window_count;
    frames_before = model.frame_count;
    push_frame(1, 0, 3, 50);
    settle();
    set_window_len(1);
    gen_group_low = 0;
    gen_group_high = 3;
    gen_min_words = 1;
    gen_max_words = 1;
    wait_limit = 200000;
    gen_frames_left = 65535 - 2;
    settle();
    wait_limit = 20000;
    expect_count(ADDR_WINDOW_COUNT, base, "window of WINDOW_LEN 0 after 65,534 frames");
    push_frame(1, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, base + 1, "window of WINDOW_LEN 0 after 65,535 frames");
    if (model.drains.size() == 0 || model.drains[model.drains.size() - 1].entry[9][63:48] != 16'hFFFF)
      report_error("bench expected instance 9 to count 65,535 frames in the long window");
    gen_frames_left = 3;
    settle();
    wait_totals();
    wait_drains();
    expect_count(ADDR_WINDOW_COUNT, base + 4, "three windows of one frame after the long one");
    expect_count(ADDR_FRAME_COUNT, frames_before + 65535 + 3, "frame counter past its wrap");
    if (frames_before + 65535 + 3 < 65536)
      report_error("bench expected the frame counter to wrap");
    reg_check(ADDR_STATUS);

    note("the first window after a core reset takes a value written before its first word");
    request_core_reset(1);
    wait_core_ready();
    reg_check(ADDR_WINDOW_LEN);
    set_window_len(2);
    push_frame(1, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, 0, "first window after the core reset, after 1 frame");
    push_frame(2, 0, 3, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, 1, "first window after the core reset, written to 2");
    gen_max_words = 1;
    gen_frames_left = 18;
    settle();
    wait_totals();
    wait_drains();
    expect_count(ADDR_WINDOW_COUNT, 10, "windows of 2 frames after the core reset");

    note("with no write, the first window after a core reset takes the reset value");
    request_core_reset(1);
    wait_core_ready();
    gen_frames_left = 15;
    settle();
    expect_count(ADDR_WINDOW_COUNT, 0, "first window after the core reset, after 15 frames");
    push_frame(1, 0, 15, 50);
    settle();
    expect_count(ADDR_WINDOW_COUNT, 1, "first window after the core reset, after 16 frames");
    wait_totals();
    wait_drains();
    reg_check(ADDR_WINDOW_LEN);
  endtask

  // ----------------------------------------------------------------------
  // Run: drain stalled with one-word windows
  // ----------------------------------------------------------------------
  task automatic test_drainstall();
    start_up();
    load_map_random(0, 255);
    load_staging(0);
    load_rows(0, 15);
    set_window_len(1);
    window_end();
    quiesce();

    dr_ready_percent = 0;
    gen_min_words = 1;
    gen_max_words = 1;
    gen_group_low = 0;
    gen_group_high = 15;
    gen_frames_left = 60;
    wait_cycles(150);
    reg_check(ADDR_STATUS);
    wait_cycles(150);
    dr_ready_percent = 100;
    wait_cycles(400);
    dr_ready_percent = 30;
    wait_cycles(600);
    dr_ready_percent = 0;
    wait_cycles(300);
    dr_ready_percent = 100;
    settle();
    wait_totals();
    wait_drains();

    note("the same with frames of a few words");
    dr_ready_percent = 0;
    gen_max_words = 4;
    gen_frames_left = 30;
    wait_cycles(300);
    dr_ready_percent = 60;
    settle();
    wait_totals();
    dr_ready_percent = 100;
    wait_drains();
    reg_check(ADDR_WINDOW_COUNT);
    if (latency_checks == 0)
      report_error("no frame latency was measured");
  endtask

  // ----------------------------------------------------------------------
  // Run: window-end command
  // ----------------------------------------------------------------------
  // Runs one command against a two-word frame whose first word is offered
  // offset cycles after the command's AW handshake. The outcome is 1 when
  // the frame ended the window and 2 when the command came first.
  task automatic command_against_frame(int offset, output int outcome, output int accepted_offset);
    int           id;
    axi_request_t request;
    pwr_drain_record seen;
    bit           with_frame;
    bit           before_frame;
    int           count = 0;

    alternative = model.copy();
    alternative_command = 1;
    void'(model.window_end_command(0));
    drain_defer = 1;
    observed_current = new();
    tog_release_cycle = NEVER;
    sweep_armed = 1;
    sweep_accept_edge = NEVER;
    push_word('1, 3, 0);
    push_word('1, 3, 1);

    request = new_request(1, ADDR_CONTROL, 32'h1);
    request.use_model = 0;
    request.release_offset = offset;
    request.address_delay = 0;
    request.data_delay = 0;
    request.response_delay = 0;
    id = axi_submit(request);
    axi_wait(id);
    if (axi_results[id].resp !== RESP_OKAY)
      report_error("window-end command answered with an error");
    settle();
    while (observed_drains.size() == 0) begin
      @(posedge clk_core);
      count++;
      if (count > wait_limit)
        timeout("the drain after a window-end command");
    end
    tog_release_cycle = 0;
    accepted_offset = int'(sweep_accept_edge - axi_results[id].accept_edge);

    seen = observed_drains.pop_front();
    before_frame = model.drains.size() > 0 && model.drains[0].same_as(seen);
    with_frame = alternative.drains.size() > 0 && alternative.drains[0].same_as(seen);
    drain_defer = 0;
    if (with_frame && !before_frame) begin
      alternative.totals = model.totals;
      model = alternative;
      outcome = 1;
    end
    else if (before_frame && !with_frame)
      outcome = 2;
    else begin
      outcome = 0;
      for (int i = 0; i < INSTANCES; i++)
        if (seen.entry[i] != model.drains[0].entry[i] || seen.entry[i] != alternative.drains[0].entry[i])
          $display("  entry %0d: drained 0x%016h, command first 0x%016h, frame first 0x%016h",
                   i, seen.entry[i], model.drains[0].entry[i], alternative.drains[0].entry[i]);
      report_error($sformatf("drain after a command at offset %0d matches neither order", offset));
      finish_run();
    end
    alternative = null;
    alternative_command = 0;
    void'(model.drains.pop_front());
    model.drain_complete();
    wait_cycles(8);
    quiesce();
    window_end();
    wait_drains();
  endtask

  task automatic test_winend();
    int           id;
    axi_request_t request;
    longint       drains_before;
    int           boundary;
    int           outcome;
    int           accepted_offset;
    int           last_with_frame;
    int           first_before_frame;

    start_up();
    load_map_random(0, 255);
    load_staging(0);
    load_rows(0, 15);
    map_group(3, 40);
    map_group(4, 41);
    quiesce();

    note("command after the stream has stopped");
    push_frame(3, 0, 15, 50);
    push_frame(1, 0, 15, 50);
    push_frame(5, 0, 15, 50);
    quiesce();
    reg_check(ADDR_STATUS);
    window_end();
    reg_check(ADDR_STATUS);
    wait_drains();
    reg_check(ADDR_WINDOW_COUNT);

    note("empty window");
    window_end();
    wait_drains();
    reg_check(ADDR_WINDOW_COUNT);

    note("command while a frame is open, repeated, then the frame ends");
    push_word(random_word(50), 4, 0);
    settle();
    reg_check(ADDR_STATUS);
    window_end();
    reg_check(ADDR_STATUS);
    window_end();
    reg_check(ADDR_STATUS);
    push_word(random_word(50), 3, 0);
    push_word(random_word(50), 4, 1);
    settle();
    wait_drains();
    reg_check(ADDR_WINDOW_COUNT);
    reg_check(ADDR_STATUS);

    note("length and command end the window at the same word");
    set_window_len(2);
    window_end();
    wait_drains();
    push_frame(2, 0, 15, 50);
    push_word(random_word(50), 3, 0);
    settle();
    window_end();
    push_word(random_word(50), 4, 1);
    settle();
    push_frame(1, 0, 15, 50);
    push_frame(1, 0, 15, 50);
    push_frame(2, 0, 15, 50);
    quiesce();
    reg_check(ADDR_WINDOW_COUNT);

    note("commands while both banks are busy and during a long drain");
    set_window_len(16);
    window_end();
    wait_drains();
    dr_ready_percent = 0;
    push_frame(3, 0, 15, 50);
    settle();
    window_end();
    push_frame(2, 0, 15, 50);
    settle();
    window_end();
    window_end();
    window_end();
    reg_check(ADDR_STATUS);
    push_frame(2, 3, 4, 50);
    wait_cycles(30);
    reg_check(ADDR_STATUS);
    dr_ready_percent = 20;
    for (int i = 0; i < 4; i++) begin
      drains_before = drains_done;
      if (dr_index > 90)
        break;
      window_end();
      if (drains_done != drains_before)
        report_error("bench: a drain ended during a command meant for a busy bank");
      wait_cycles(20);
    end
    dr_ready_percent = 100;
    wait_drains();
    settle();
    wait_totals();
    window_end();
    wait_drains();
    reg_check(ADDR_WINDOW_COUNT);

    // The cycle in which a command acts is not seen at the ports. Closing a
    // window while the other bank still drains makes tog_ready fall in the
    // next cycle, which locates it.
    note("edge of the command in the core, seen where the window hold starts");
    dr_ready_percent = 0;
    window_end();
    request = new_request(1, ADDR_CONTROL, 32'h1);
    request.use_model = 0;
    request.probe = 1;
    request.address_delay = 0;
    request.data_delay = 0;
    request.response_delay = 0;
    id = axi_submit(request);
    axi_wait(id);
    void'(model.window_end_command(0));
    wait_cycles(20);
    if (probe_low_cycle == NEVER) begin
      report_error("tog_ready stayed high after a window end with both banks busy");
      boundary = -1;
    end
    else
      boundary = int'(probe_low_cycle - probe_edge);
    probe_armed = 0;
    reg_check(ADDR_STATUS);
    dr_ready_percent = 100;
    wait_drains();
    $display("window-end command takes effect in the cycle before edge +%0d of its AW handshake", boundary);

    note("command against the first word of a frame at offsets around that cycle");
    last_with_frame = -1;
    first_before_frame = 1000;
    if (boundary >= 0) begin
      for (int offset = (boundary > 3 ? boundary - 3 : 0); offset <= boundary + 3; offset++) begin
        command_against_frame(offset, outcome, accepted_offset);
        if (outcome == 1)
          $display("first word accepted at edge +%0d of the command: window ends with the frame", accepted_offset);
        else
          $display("first word accepted at edge +%0d of the command: window ends ahead of the frame", accepted_offset);
        if (outcome == 1 && accepted_offset > last_with_frame)
          last_with_frame = accepted_offset;
        if (outcome == 2 && accepted_offset < first_before_frame)
          first_before_frame = accepted_offset;
        if (outcome == 1 && accepted_offset > boundary)
          report_error($sformatf("word accepted at +%0d, after the command took effect, joined the closed window",
                                 accepted_offset));
        if (outcome == 2 && accepted_offset <= boundary)
          report_error($sformatf("word accepted at +%0d, in or before the command's cycle, was left out of the window",
                                 accepted_offset));
      end
      if (last_with_frame != boundary || first_before_frame != boundary + 1)
        report_error($sformatf("window-end boundary at +%0d/+%0d, expected +%0d/+%0d",
                               last_with_frame, first_before_frame, boundary, boundary + 1));
    end
    reg_check(ADDR_WINDOW_COUNT);
    reg_check(ADDR_FRAME_COUNT);
  endtask

  // ----------------------------------------------------------------------
  // Run: register port
  // ----------------------------------------------------------------------
  task automatic test_registers();
    int           id;
    int           read_id;
    int           group;
    axi_request_t request;
    bit [11:0]    unmapped [12] = '{12'h01C, 12'h020, 12'h0FC, 12'h200, 12'h3FC, 12'h800,
                                    12'h804, 12'hBFC, 12'hFFC, 12'h002, 12'h00D, 12'h401};
    bit [11:0]    read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_WINDOW_COUNT};

    start_up();

    note("values after reset");
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_WINDOW_LEN);
    reg_check(ADDR_FRAME_COUNT);
    reg_check(ADDR_WINDOW_COUNT);
    reg_check(ADDR_COMMIT);

    note("WINDOW_LEN holds 16 bits");
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_WINDOW_LEN, random32());
      reg_check(ADDR_WINDOW_LEN);
    end
    reg_write(ADDR_WINDOW_LEN, 32'hFFFF_FFFF);
    reg_check(ADDR_WINDOW_LEN);
    reg_write(ADDR_WINDOW_LEN, 32'h0);
    reg_check(ADDR_WINDOW_LEN);

    note("every map entry and staging word");
    load_map_random(0, 255);
    for (int g = 0; g < 256; g++)
      id = axi_submit(new_request(0, ADDR_MAP + 12'(4 * g)));
    axi_wait(id);
    load_staging(0);
    for (int k = 0; k < LANES / 2; k++)
      id = axi_submit(new_request(0, ADDR_STAGING + 12'(4 * k)));
    axi_wait(id);

    note("COMMIT reads the last committed group");
    reg_write(ADDR_COMMIT, 32'h0000_0137);
    reg_check(ADDR_COMMIT);
    load_rows(0, 31);
    reg_check(ADDR_COMMIT);

    note("strobes other than all ones");
    reg_write(ADDR_WINDOW_LEN, 32'h0000_0008);
    reg_write(ADDR_WINDOW_LEN, 32'h0000_1234, 4'b0111);
    reg_write(ADDR_WINDOW_LEN, 32'h0000_1234, 4'b0000);
    reg_write(ADDR_WINDOW_LEN, 32'h0000_1234, 4'b0011);
    reg_check(ADDR_WINDOW_LEN);
    reg_write(ADDR_MAP + 12'(4 * 5), 32'h0000_0011, 4'b0001);
    reg_check(ADDR_MAP + 12'(4 * 5));
    reg_write(ADDR_COMMIT, 32'h0000_0003, 4'b1110);
    reg_check(ADDR_COMMIT);
    reg_write(ADDR_STAGING, 32'h1234_5678, 4'b1100);
    reg_write(ADDR_CONTROL, 32'h1, 4'b0001);
    reg_check(ADDR_WINDOW_COUNT);
    reg_check(ADDR_STATUS);

    note("unmapped addresses and read-only registers");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random32());
      reg_check(unmapped[i]);
    end
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_check(read_only[i]);
    end
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDR_WINDOW_COUNT);
    for (int g = 0; g < 256; g++)
      id = axi_submit(new_request(0, ADDR_MAP + 12'(4 * g)));
    axi_wait(id);
    reg_check(ADDR_WINDOW_LEN);
    reg_check(ADDR_COMMIT);

    note("a write and a read offered together: the write goes first");
    axi_random_timing = 0;
    for (int i = 0; i < 4; i++) begin
      id = axi_submit(new_request(1, ADDR_WINDOW_LEN, 32'(8 + i)));
      read_id = axi_submit(new_request(0, ADDR_WINDOW_LEN));
      axi_wait(id);
      axi_wait(read_id);
      if (axi_results[read_id].accept_edge <= axi_results[id].accept_edge)
        report_error("read taken ahead of a write offered in the same cycle");
    end
    axi_random_timing = 1;
    reg_write(ADDR_WINDOW_LEN, 32'd8);
    window_end();
    quiesce();

    note("weight commits and map writes while words stream");
    gen_min_words = 20;
    gen_max_words = 40;
    gen_group_low = 0;
    gen_group_high = 31;
    gen_frames_left = 100000;
    wait_cycles(300);
    for (int i = 0; i < 6; i++) begin
      group = random_range(0, 31);
      write_random_staging();
      write_random_staging();
      request = new_request(1, ADDR_COMMIT, 32'(group));
      request.block_group = group;
      id = axi_submit(request);
      axi_wait(id);
      if (axi_results[id].stall_cycles != 1)
        report_error($sformatf("commit held tog_ready low for %0d cycles, expected 1",
                               axi_results[id].stall_cycles));
      wait_cycles(60);
      group = random_range(0, 31);
      request = new_request(1, ADDR_MAP + 12'(4 * group), random32());
      request.block_group = group;
      id = axi_submit(request);
      axi_wait(id);
      if (axi_results[id].stall_cycles != 0)
        report_error($sformatf("map write held tog_ready low for %0d cycles", axi_results[id].stall_cycles));
      wait_cycles(60);
    end
    gen_frames_left = 0;
    quiesce();
    reg_check(ADDR_FRAME_COUNT);
    reg_check(ADDR_WINDOW_COUNT);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_COMMIT);

    note("STATUS through an open frame, a pending end and two busy banks");
    push_word(random_word(50), 1, 0);
    settle();
    reg_check(ADDR_STATUS);
    window_end();
    reg_check(ADDR_STATUS);
    dr_ready_percent = 0;
    push_word(random_word(50), 2, 1);
    settle();
    reg_check(ADDR_STATUS);
    window_end();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_WINDOW_COUNT);
    dr_ready_percent = 100;
    wait_drains();
    reg_check(ADDR_STATUS);
  endtask

  // ----------------------------------------------------------------------
  // Run: random mix of traffic, register writes, commands and resets
  // ----------------------------------------------------------------------
  // Window-end commands and WINDOW_LEN writes are only issued with the
  // stream stopped and the drain frozen, where their outcome is defined.
  task automatic frozen_window_end();
    int saved = dr_ready_percent;
    dr_ready_percent = 0;
    wait_cycles(12);
    window_end();
    dr_ready_percent = saved;
  endtask

  task automatic test_random();
    int           id;
    int           group;
    int           words;
    int           split;
    int           densities [4] = '{2, 20, 50, 90};
    int           percents [5] = '{100, 100, 90, 50, 20};
    axi_request_t request;
    bit           reset_done = 0;

    start_up();
    load_map_random(0, 255);
    load_staging(0);
    load_rows(0, 63);
    set_window_len(random_range(1, 6));
    window_end();
    quiesce();

    for (int phase = 0; phase < 24; phase++) begin
      case (random_range(0, 5))
        0, 1, 2: begin
          note("traffic with register writes");
          gen_min_words = 1;
          gen_max_words = random_range(1, 40);
          gen_group_low = 0;
          gen_group_high = 63;
          gen_density = densities[random_range(0, 3)];
          tog_gap_percent = random_range(0, 2) == 0 ? 30 : 0;
          ft_ready_percent = percents[random_range(0, 4)];
          dr_ready_percent = percents[random_range(0, 4)];
          gen_frames_left = 100000;
          repeat (random_range(1, 4)) begin
            wait_cycles(random_range(50, 400));
            group = random_range(0, 63);
            if (random_range(0, 1) == 0) begin
              write_random_staging();
              request = new_request(1, ADDR_COMMIT, 32'(group));
            end
            else
              request = new_request(1, ADDR_MAP + 12'(4 * group), random32());
            request.block_group = group;
            id = axi_submit(request);
            axi_wait(id);
          end
          gen_frames_left = 0;
          tog_gap_percent = 0;
          ft_ready_percent = 100;
          dr_ready_percent = 100;
          settle();
          wait_totals();
        end
        3: begin
          note("new window length at a stopped stream");
          set_window_len(random_range(0, 3) == 0 ? random_range(7, 20) : random_range(1, 6));
          if (random_range(0, 1) == 0)
            frozen_window_end();
        end
        4: begin
          note("command with a frame open");
          words = random_range(2, 6);
          split = random_range(1, words - 1);
          for (int i = 0; i < split; i++)
            push_random_word(50, 0, 63, 0);
          settle();
          frozen_window_end();
          if (random_range(0, 1) == 0)
            frozen_window_end();
          for (int i = split; i < words; i++)
            push_random_word(50, 0, 63, i == words - 1);
          settle();
          wait_totals();
        end
        default: begin
          if (!reset_done) begin
            note("core reset in traffic");
            gen_min_words = 1;
            gen_max_words = 10;
            ft_ready_percent = 70;
            dr_ready_percent = 70;
            gen_frames_left = 100000;
            wait_cycles(random_range(100, 400));
            request_core_reset(random_range(1, 3));
            ft_ready_percent = 100;
            dr_ready_percent = 100;
            wait_core_ready();
            reset_done = 1;
          end
          else begin
            note("idle register checks");
            quiesce();
            reg_check(ADDR_STATUS);
            reg_check(ADDR_FRAME_COUNT);
            reg_check(ADDR_WINDOW_COUNT);
            reg_check(ADDR_WINDOW_LEN);
            reg_check(ADDR_COMMIT);
          end
        end
      endcase
    end
    quiesce();
    frozen_window_end();
    wait_drains();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_FRAME_COUNT);
    reg_check(ADDR_WINDOW_COUNT);
  endtask

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------
  int seed = 1;

  initial begin
    for (int g = 0; g < 256; g++)
      group_block_until[g] = 0;
    model = new(LANES);
    observed_current = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 64'h1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":    test_workload();
      "resets":      test_resets();
      "backpressure": test_backpressure();
      "oneword":     test_oneword();
      "windows":     test_windows();
      "drainstall":  test_drainstall();
      "winend":      test_winend();
      "registers":   test_registers();
      "random":      test_random();
      default:       report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
