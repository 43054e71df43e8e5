// ----------------------------------------------------------------------
// cfg_regs.sv
// Core register file and core side of the bridge
// ----------------------------------------------------------------------

module cfg_regs #(
  parameter int LANES = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,

  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        bridge_error,
  output logic        bridge_busy,

  output logic [15:0] window_len,
  output logic        window_end_cmd,
  output logic        commit_req,
  output logic [7:0]  commit_group,
  input  logic        commit_done,
  output logic        staging_write,
  output logic [5:0]  staging_index,
  output logic [31:0] staging_data,
  output logic        map_write,
  output logic [7:0]  map_index,
  output logic [6:0]  map_data,
  input  logic [6:0]  map_read_data,

  input  logic [6:0]  status,
  input  logic [15:0] frame_count,
  input  logic [15:0] window_count
);

  localparam int          STAGING_WORDS = LANES / 2;
  localparam logic [31:0] ID_VALUE      = {16'h5057, 8'h01, 8'(LANES)};

  // ----------------------------------------------------------------------
  // Access register
  // ----------------------------------------------------------------------

  // The request is copied when it is taken, so the access completes from
  // these flops even if the cfg side drops its request in a reset.
  logic        take;
  logic        execute;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  assign take = bridge_req & ~bridge_busy;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= bridge_write;
      access_addr  <= bridge_addr;
      access_wdata <= bridge_wdata;
    end
  end

  assign staging_index = access_addr[7:2];
  assign staging_data  = access_wdata;
  assign map_index     = access_addr[9:2];
  assign map_data      = access_wdata[6:0];

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  logic aligned;
  logic is_id;
  logic is_control;
  logic is_status;
  logic is_window_len;
  logic is_frame_count;
  logic is_window_count;
  logic is_commit;
  logic is_staging;
  logic is_map;
  logic mapped;
  logic access_error;

  assign aligned         = access_addr[1:0] == 2'b00;
  assign is_id           = access_addr == 12'h000;
  assign is_control      = access_addr == 12'h004;
  assign is_status       = access_addr == 12'h008;
  assign is_window_len   = access_addr == 12'h00C;
  assign is_frame_count  = access_addr == 12'h010;
  assign is_window_count = access_addr == 12'h014;
  assign is_commit       = access_addr == 12'h018;
  assign is_staging      = aligned & (access_addr[11:8] == 4'h1) & ({1'b0, access_addr[7:2]} < 7'(STAGING_WORDS));
  assign is_map          = aligned & (access_addr[11:10] == 2'b01);

  assign mapped = is_id | is_control | is_status | is_window_len | is_frame_count
                | is_window_count | is_commit | is_staging | is_map;

  // No access takes effect before the bins are initialised
  assign access_error = ~init_done | ~mapped;

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_status) begin
      read_value[6:0] = status;
    end
    if (is_window_len) begin
      read_value[15:0] = window_len;
    end
    if (is_frame_count) begin
      read_value[15:0] = frame_count;
    end
    if (is_window_count) begin
      read_value[15:0] = window_count;
    end
    if (is_commit) begin
      read_value[7:0] = commit_group;
    end
    if (is_map) begin
      read_value[6:0] = map_read_data;
    end
  end

  // ----------------------------------------------------------------------
  // Bridge handshake and register writes
  // ----------------------------------------------------------------------

  logic write_enable;
  logic commit_start;

  assign write_enable = execute & access_write & ~access_error;
  assign commit_start = write_enable & is_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      execute        <= 1'b0;
      bridge_busy    <= 1'b0;
      bridge_ack     <= 1'b0;
      commit_req     <= 1'b0;
      commit_group   <= '0;
      window_len     <= 16'h0010;
      window_end_cmd <= 1'b0;
      staging_write  <= 1'b0;
      map_write      <= 1'b0;
    end
    else begin
      execute        <= take;
      window_end_cmd <= write_enable & is_control & access_wdata[0];
      staging_write  <= write_enable & is_staging;
      map_write      <= write_enable & is_map;

      if (take) begin
        bridge_busy <= 1'b1;
      end
      else if (bridge_ack && !bridge_req) begin
        bridge_busy <= 1'b0;
      end

      // A commit is answered only after the bubble has written the macros
      if ((execute && !commit_start) || (commit_req && commit_done)) begin
        bridge_ack <= 1'b1;
      end
      else if (!bridge_req) begin
        bridge_ack <= 1'b0;
      end

      if (commit_start) begin
        commit_req   <= 1'b1;
        commit_group <= access_wdata[7:0];
      end
      else if (commit_done) begin
        commit_req <= 1'b0;
      end

      if (write_enable && is_window_len) begin
        window_len <= access_wdata[15:0];
      end
    end
  end

  // Answer, loaded as the access executes
  always_ff @(posedge clk) begin
    if (execute) begin
      bridge_error <= access_error;
      bridge_rdata <= (access_write || access_error) ? 32'h0 : read_value;
    end
  end

endmodule
