// ----------------------------------------------------------------------
// pwr_slice_model.sv
// Untimed reference model of the power summation slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package pwr_slice_model_pkg;

  // ----------------------------------------------------------------------
  // Sizes and register map
  // ----------------------------------------------------------------------
  localparam int MAX_LANES  = 128;
  localparam int GROUPS     = 256;
  localparam int INSTANCES  = 128;

  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_CONTROL      = 12'h004;
  localparam bit [11:0] ADDR_STATUS       = 12'h008;
  localparam bit [11:0] ADDR_WINDOW_LEN   = 12'h00C;
  localparam bit [11:0] ADDR_FRAME_COUNT  = 12'h010;
  localparam bit [11:0] ADDR_WINDOW_COUNT = 12'h014;
  localparam bit [11:0] ADDR_COMMIT       = 12'h018;
  localparam bit [11:0] ADDR_STAGING      = 12'h100;
  localparam bit [11:0] ADDR_MAP          = 12'h400;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam bit [15:0] WINDOW_LEN_RESET = 16'h0010;

  // window-end command outcomes
  typedef enum int {
    COMMAND_BANK_BUSY = 0,
    COMMAND_PENDING   = 1,
    COMMAND_CLOSED    = 2,
    COMMAND_REPEATED  = 3
  } command_effect_t;

  typedef struct packed {
    bit [31:0] total;
    bit [15:0] frame;
  } frame_result_t;

  typedef struct packed {
    bit [22:0] group_sum;
    bit [6:0]  instance_id;
    bit        first_of_frame;
    bit        first_of_window;
    bit        closes_window;
    bit        bank;
    bit        bank_was_busy;
    bit        row_unknown;
    bit [31:0] window;
  } word_info_t;

  // ----------------------------------------------------------------------
  // Expected drain of one window
  // ----------------------------------------------------------------------
  class pwr_drain_record;
    bit [63:0]   entry [INSTANCES];
    int unsigned window;
    bit          bank;

    function pwr_drain_record copy();
      pwr_drain_record other = new();
      for (int i = 0; i < INSTANCES; i++)
        other.entry[i] = entry[i];
      other.window = window;
      other.bank = bank;
      return other;
    endfunction

    function bit same_as(pwr_drain_record other);
      for (int i = 0; i < INSTANCES; i++)
        if (entry[i] != other.entry[i])
          return 0;
      return 1;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Slice model
  // ----------------------------------------------------------------------
  class pwr_slice_model;
    int unsigned lanes;

    // weight store and instance map (never reset)
    bit [15:0]   weight [GROUPS][MAX_LANES];
    bit          weight_known [GROUPS];
    bit [15:0]   staging [MAX_LANES];
    bit          staging_known [MAX_LANES];
    bit [6:0]    map [GROUPS];
    bit          map_known [GROUPS];

    // registers
    bit [15:0]   window_len;
    bit [7:0]    commit_group;

    // frame state
    bit          frame_open;
    bit [31:0]   frame_acc;
    bit [15:0]   frame_number;
    bit [15:0]   frame_count;

    // window state
    int unsigned window_index;
    int unsigned window_len_active;
    int unsigned frames_in_window;
    int unsigned words_in_window;
    bit          win_end_pending;
    bit [15:0]   window_count;
    command_effect_t last_command;

    // bins
    bit [47:0]   bin_sum [2][INSTANCES];
    bit [15:0]   bin_count [2][INSTANCES];
    bit          active_flag [INSTANCES];
    bit          bank_busy [2];
    int          busy_order [$];

    // expected outputs
    frame_result_t   totals [$];
    pwr_drain_record drains [$];

    function new(int unsigned lanes_value = MAX_LANES);
      lanes = lanes_value;
      for (int g = 0; g < GROUPS; g++) begin
        weight_known[g] = 0;
        map_known[g] = 0;
        map[g] = '0;
        for (int l = 0; l < MAX_LANES; l++)
          weight[g][l] = '0;
      end
      for (int l = 0; l < MAX_LANES; l++) begin
        staging[l] = '0;
        staging_known[l] = 0;
      end
      reset_core();
    endfunction

    // ----------------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------------
    // Weights, staging and map keep their contents.
    function void reset_core();
      window_len = WINDOW_LEN_RESET;
      commit_group = '0;
      frame_open = 0;
      frame_acc = '0;
      frame_number = '0;
      frame_count = '0;
      window_index = 0;
      window_len_active = WINDOW_LEN_RESET;
      frames_in_window = 0;
      words_in_window = 0;
      win_end_pending = 0;
      window_count = '0;
      last_command = COMMAND_BANK_BUSY;
      for (int b = 0; b < 2; b++) begin
        bank_busy[b] = 0;
        for (int i = 0; i < INSTANCES; i++) begin
          bin_sum[b][i] = '0;
          bin_count[b][i] = '0;
        end
      end
      for (int i = 0; i < INSTANCES; i++)
        active_flag[i] = 0;
      busy_order.delete();
      totals.delete();
      drains.delete();
    endfunction

    // ----------------------------------------------------------------------
    // Arithmetic
    // ----------------------------------------------------------------------
    function bit [22:0] group_sum(bit [MAX_LANES-1:0] word, bit [7:0] group);
      bit [22:0] sum = '0;
      for (int l = 0; l < lanes; l++)
        if (word[l])
          sum += 23'(weight[group][l]);
      return sum;
    endfunction

    function bit current_bank();
      return window_index[0];
    endfunction

    // ----------------------------------------------------------------------
    // Accepted toggle word
    // ----------------------------------------------------------------------
    function word_info_t accept_word(bit [MAX_LANES-1:0] word, bit [7:0] group, bit last);
      word_info_t info;
      bit         bank;
      bit [22:0]  sum;
      bit [6:0]   instance_id;

      bank = current_bank();
      sum = group_sum(word, group);
      instance_id = map[group];

      info = '0;
      info.group_sum = sum;
      info.instance_id = instance_id;
      info.first_of_frame = !frame_open;
      info.first_of_window = (words_in_window == 0);
      info.bank = bank;
      info.bank_was_busy = bank_busy[bank];
      info.row_unknown = !weight_known[group] || !map_known[group];
      info.window = window_index;

      // WINDOW_LEN is taken with the first word of each window
      if (words_in_window == 0)
        window_len_active = (window_len == 0) ? 65535 : window_len;

      // frame
      if (!frame_open) begin
        frame_open = 1;
        frame_acc = '0;
        for (int i = 0; i < INSTANCES; i++)
          active_flag[i] = 0;
      end
      frame_acc += 32'(sum);

      // bin of the instance
      bin_sum[bank][instance_id] += 48'(sum);
      if (sum != 0 && !active_flag[instance_id]) begin
        bin_count[bank][instance_id] += 16'd1;
        active_flag[instance_id] = 1;
      end
      words_in_window++;

      // end of frame and window
      if (last) begin
        frame_result_t result;
        result.total = frame_acc;
        result.frame = frame_number;
        totals.push_back(result);
        frame_number++;
        frame_count++;
        frame_open = 0;
        frames_in_window++;
        if (frames_in_window >= window_len_active || win_end_pending) begin
          close_window();
          info.closes_window = 1;
        end
      end
      return info;
    endfunction

    // ----------------------------------------------------------------------
    // Window end
    // ----------------------------------------------------------------------
    function void close_window();
      pwr_drain_record record = new();
      bit bank = current_bank();
      for (int i = 0; i < INSTANCES; i++) begin
        record.entry[i] = {bin_count[bank][i], bin_sum[bank][i]};
        bin_sum[bank][i] = '0;
        bin_count[bank][i] = '0;
      end
      record.window = window_index;
      record.bank = bank;
      drains.push_back(record);
      bank_busy[bank] = 1;
      busy_order.push_back(bank);
      window_index++;
      window_count++;
      frames_in_window = 0;
      words_in_window = 0;
      win_end_pending = 0;
    endfunction

    // Set word_in_cycle when a word is accepted in the cycle in which the
    // command takes effect; accept_word must follow for that word.
    function command_effect_t window_end_command(bit word_in_cycle = 0);
      if (bank_busy[current_bank()])
        last_command = COMMAND_BANK_BUSY;
      else if (win_end_pending)
        last_command = COMMAND_REPEATED;
      else if (frame_open || word_in_cycle) begin
        win_end_pending = 1;
        last_command = COMMAND_PENDING;
      end
      else begin
        close_window();
        last_command = COMMAND_CLOSED;
      end
      return last_command;
    endfunction

    // Last entry of the oldest queued bank sent and cleared
    function void drain_complete();
      int bank;
      if (busy_order.size() == 0)
        return;
      bank = busy_order.pop_front();
      bank_busy[bank] = 0;
    endfunction

    function bit drain_active();
      return bank_busy[0] || bank_busy[1];
    endfunction

    // STATUS as seen once the pipeline and the bridge are quiet
    function bit [31:0] status();
      bit [31:0] value = '0;
      value[0] = frame_open;
      value[1] = win_end_pending;
      value[2] = bank_busy[0];
      value[3] = bank_busy[1];
      value[4] = drain_active();
      value[5] = current_bank();
      value[6] = (words_in_window == 0) && bank_busy[current_bank()];
      return value;
    endfunction

    // ----------------------------------------------------------------------
    // Register port
    // ----------------------------------------------------------------------
    function bit is_staging(bit [11:0] address);
      return address[11:8] >= 4'h1 && address[11:8] <= 4'h3 && address[1:0] == 2'b00
             && ((address - ADDR_STAGING) >> 2) < lanes / 2;
    endfunction

    function bit is_map(bit [11:0] address);
      return address[11:10] == 2'b01 && address[1:0] == 2'b00;
    endfunction

    function bit is_register(bit [11:0] address);
      return address == ADDR_ID || address == ADDR_CONTROL || address == ADDR_STATUS
             || address == ADDR_WINDOW_LEN || address == ADDR_FRAME_COUNT
             || address == ADDR_WINDOW_COUNT || address == ADDR_COMMIT
             || is_staging(address) || is_map(address);
    endfunction

    function void commit(bit [7:0] group);
      bit known = 1;
      for (int l = 0; l < lanes; l++) begin
        weight[group][l] = staging[l];
        known &= staging_known[l];
      end
      weight_known[group] = known;
      commit_group = group;
    endfunction

    function bit [1:0] write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      if (strobe != 4'hF || !is_register(address))
        return RESP_SLVERR;
      if (address == ADDR_CONTROL) begin
        if (data[0])
          void'(window_end_command(0));
      end
      else if (address == ADDR_WINDOW_LEN)
        window_len = data[15:0];
      else if (address == ADDR_COMMIT)
        commit(data[7:0]);
      else if (is_staging(address)) begin
        int k = (address - ADDR_STAGING) >> 2;
        staging[2*k] = data[15:0];
        staging[2*k+1] = data[31:16];
        staging_known[2*k] = 1;
        staging_known[2*k+1] = 1;
      end
      else if (is_map(address)) begin
        int g = (address - ADDR_MAP) >> 2;
        map[g] = data[6:0];
        map_known[g] = 1;
      end
      return RESP_OKAY;
    endfunction

    // known is cleared for a map entry that was never written
    function bit [1:0] read_register(bit [11:0] address, output bit [31:0] data, output bit known);
      data = '0;
      known = 1;
      if (!is_register(address))
        return RESP_SLVERR;
      case (address)
        ADDR_ID:           data = {16'h5057, 8'h01, 8'(lanes)};
        ADDR_STATUS:       data = status();
        ADDR_WINDOW_LEN:   data = {16'h0, window_len};
        ADDR_FRAME_COUNT:  data = {16'h0, frame_count};
        ADDR_WINDOW_COUNT: data = {16'h0, window_count};
        ADDR_COMMIT:       data = {24'h0, commit_group};
        default: begin
          if (is_map(address)) begin
            int g = (address - ADDR_MAP) >> 2;
            data = {25'h0, map[g]};
            known = map_known[g];
          end
        end
      endcase
      return RESP_OKAY;
    endfunction

    // ----------------------------------------------------------------------
    // Copy for a fork between two possible orders
    // ----------------------------------------------------------------------
    function pwr_slice_model copy();
      pwr_slice_model other = new(lanes);
      for (int g = 0; g < GROUPS; g++) begin
        for (int l = 0; l < MAX_LANES; l++)
          other.weight[g][l] = weight[g][l];
        other.weight_known[g] = weight_known[g];
        other.map[g] = map[g];
        other.map_known[g] = map_known[g];
      end
      for (int l = 0; l < MAX_LANES; l++) begin
        other.staging[l] = staging[l];
        other.staging_known[l] = staging_known[l];
      end
      other.window_len = window_len;
      other.commit_group = commit_group;
      other.frame_open = frame_open;
      other.frame_acc = frame_acc;
      other.frame_number = frame_number;
      other.frame_count = frame_count;
      other.window_index = window_index;
      other.window_len_active = window_len_active;
      other.frames_in_window = frames_in_window;
      other.words_in_window = words_in_window;
      other.win_end_pending = win_end_pending;
      other.window_count = window_count;
      other.last_command = last_command;
      for (int b = 0; b < 2; b++) begin
        other.bank_busy[b] = bank_busy[b];
        for (int i = 0; i < INSTANCES; i++) begin
          other.bin_sum[b][i] = bin_sum[b][i];
          other.bin_count[b][i] = bin_count[b][i];
        end
      end
      for (int i = 0; i < INSTANCES; i++)
        other.active_flag[i] = active_flag[i];
      foreach (busy_order[i])
        other.busy_order.push_back(busy_order[i]);
      foreach (totals[i])
        other.totals.push_back(totals[i]);
      foreach (drains[i])
        other.drains.push_back(drains[i].copy());
      return other;
    endfunction

  endclass

endpackage
