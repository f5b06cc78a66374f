// ==============================================================
// zbsy_ring.sv
// Ring node, register sets and ring-side crossings
// ==============================================================

module zbsy_ring
  import zbsy_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         cfg_req,
  input  logic         cfg_ack_async,
  output logic [114:0] cfg_committed,
  input  logic         sts_req_async,
  output logic         sts_ack,
  input  logic [119:0] sts_snapshot
);

  // No clock gate in the ring domain
  logic scan_en_unused;
  assign scan_en_unused = scan_en;

  // ------------------------------------------------------------
  // Frame tracking
  // ------------------------------------------------------------

  localparam logic [1:0] BYTE_HOP   = 2'd0;
  localparam logic [1:0] BYTE_CMD   = 2'd1;
  localparam logic [1:0] BYTE_DATA  = 2'd2;
  localparam logic [1:0] BYTE_TRAIL = 2'd3;

  logic [1:0] byte_pos_q;
  logic       target_q;
  logic       cmd_read_q;
  logic [6:0] cmd_addr_q;

  // A run still going at the last reset edge is not framed
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_pos_q <= ring_in_valid ? BYTE_TRAIL : BYTE_HOP;
    end else if (!ring_in_valid) begin
      byte_pos_q <= BYTE_HOP;
    end else if (byte_pos_q != BYTE_TRAIL) begin
      byte_pos_q <= byte_pos_q + 2'd1;
    end
  end

  // Nor is it forwarded, so that the next node never sees its rest as
  // a run of its own: its bytes are dropped until ring_in_valid is low
  logic drop_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      drop_q <= ring_in_valid;
    end else if (!ring_in_valid) begin
      drop_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      target_q   <= 1'b0;
      cmd_read_q <= 1'b0;
      cmd_addr_q <= '0;
    end else if (ring_in_valid) begin
      if (byte_pos_q == BYTE_HOP) begin
        target_q <= (ring_in_data == 8'd0);
      end
      if (byte_pos_q == BYTE_CMD) begin
        cmd_read_q <= ring_in_data[7];
        cmd_addr_q <= ring_in_data[6:0];
      end
    end
  end

  logic data_byte;
  logic reg_write;
  logic reg_read;

  assign data_byte = ring_in_valid & (byte_pos_q == BYTE_DATA) & target_q;
  assign reg_write = data_byte & ~cmd_read_q;
  assign reg_read  = data_byte & cmd_read_q;

  // ------------------------------------------------------------
  // Working set
  // ------------------------------------------------------------

  logic        work_enable_q;
  logic [10:0] work_len_q;
  logic [10:0] work_wstart_q;
  logic [11:0] work_wlen_q;
  logic [15:0] work_thresh_q;
  logic [63:0] work_uw_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      work_enable_q <= 1'b0;
      work_len_q    <= DEFAULT_LEN;
      work_wstart_q <= DEFAULT_WSTART;
      work_wlen_q   <= DEFAULT_WLEN;
      work_thresh_q <= DEFAULT_THRESH;
      work_uw_q     <= DEFAULT_UW;
    end else if (reg_write) begin
      case (cmd_addr_q)
        7'h00: work_enable_q        <= ring_in_data[0];
        7'h02: work_len_q[7:0]      <= ring_in_data;
        7'h03: work_len_q[10:8]     <= ring_in_data[2:0];
        7'h04: work_wstart_q[7:0]   <= ring_in_data;
        7'h05: work_wstart_q[10:8]  <= ring_in_data[2:0];
        7'h06: work_wlen_q[7:0]     <= ring_in_data;
        7'h07: work_wlen_q[11:8]    <= ring_in_data[3:0];
        7'h08: work_thresh_q[7:0]   <= ring_in_data;
        7'h09: work_thresh_q[15:8]  <= ring_in_data;
        7'h0A: work_uw_q[7:0]       <= ring_in_data;
        7'h0B: work_uw_q[15:8]      <= ring_in_data;
        7'h0C: work_uw_q[23:16]     <= ring_in_data;
        7'h0D: work_uw_q[31:24]     <= ring_in_data;
        7'h0E: work_uw_q[39:32]     <= ring_in_data;
        7'h0F: work_uw_q[47:40]     <= ring_in_data;
        7'h10: work_uw_q[55:48]     <= ring_in_data;
        7'h11: work_uw_q[63:56]     <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------
  // Commit check
  // ------------------------------------------------------------

  logic        commit_write;
  logic        len_ok;
  logic [12:0] window_end;
  logic [12:0] window_limit;
  logic        window_ok;
  logic        set_valid;

  assign commit_write = reg_write & (cmd_addr_q == 7'h00) & ring_in_data[1];

  assign len_ok       = ~work_len_q[0] & (work_len_q >= 11'd96) & (work_len_q <= 11'd1024);
  assign window_end   = {2'b00, work_wstart_q} + {1'b0, work_wlen_q};
  assign window_limit = {1'b0, work_len_q, 1'b0} - 13'd64;
  assign window_ok    = (work_wlen_q != 12'd0) & (window_end <= window_limit);
  assign set_valid    = len_ok & window_ok;

  // ------------------------------------------------------------
  // Configuration handshake
  // ------------------------------------------------------------

  logic cfg_ack_sync;
  logic pending_q;
  logic refused_q;
  logic acked_q;
  logic cfg_req_q;
  logic commit_accept;
  logic reload_start;

  zbsy_sync2 #(
    .WIDTH (1)
  ) u_cfg_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (cfg_ack_async),
    .q   (cfg_ack_sync)
  );

  assign commit_accept = commit_write & ~pending_q & set_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      refused_q <= 1'b0;
    end else if (commit_write) begin
      refused_q <= pending_q | ~set_valid;
    end
  end

  // Request waits for a stale acknowledge to clear after a reset
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending_q <= 1'b0;
      acked_q   <= 1'b0;
      cfg_req_q <= 1'b0;
    end else if (!pending_q) begin
      pending_q <= commit_accept | reload_start;
    end else if (acked_q) begin
      if (!cfg_ack_sync) begin
        pending_q <= 1'b0;
        acked_q   <= 1'b0;
      end
    end else if (cfg_req_q) begin
      if (cfg_ack_sync) begin
        cfg_req_q <= 1'b0;
        acked_q   <= 1'b1;
      end
    end else if (!cfg_ack_sync) begin
      cfg_req_q <= 1'b1;
    end
  end

  assign cfg_req = cfg_req_q;

  // ------------------------------------------------------------
  // Committed set
  // ------------------------------------------------------------

  logic        comm_enable_q;
  logic [10:0] comm_len_q;
  logic [10:0] comm_wstart_q;
  logic [11:0] comm_wlen_q;
  logic [15:0] comm_thresh_q;
  logic [63:0] comm_uw_q;

  // Enable comes from the commit write itself
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      comm_enable_q <= 1'b0;
      comm_len_q    <= DEFAULT_LEN;
      comm_wstart_q <= DEFAULT_WSTART;
      comm_wlen_q   <= DEFAULT_WLEN;
      comm_thresh_q <= DEFAULT_THRESH;
      comm_uw_q     <= DEFAULT_UW;
    end else if (commit_accept) begin
      comm_enable_q <= ring_in_data[0];
      comm_len_q    <= work_len_q;
      comm_wstart_q <= work_wstart_q;
      comm_wlen_q   <= work_wlen_q;
      comm_thresh_q <= work_thresh_q;
      comm_uw_q     <= work_uw_q;
    end
  end

  assign cfg_committed = {comm_enable_q, comm_len_q, comm_wstart_q, comm_wlen_q,
                          comm_thresh_q, comm_uw_q};

  // ------------------------------------------------------------
  // Status handshake and mirror
  // ------------------------------------------------------------

  logic        sts_req_sync;
  logic        sts_ack_q;
  logic        sts_capture;
  logic [15:0] det_count_q;
  logic [15:0] miss_count_q;
  logic [15:0] drop_count_q;
  logic [15:0] last_delta_q;
  logic [15:0] last_rate_q;
  logic [15:0] last_freq_q;
  logic [15:0] last_phase_q;
  logic [6:0]  last_slot_q;

  zbsy_sync2 #(
    .WIDTH (1)
  ) u_sts_req_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (sts_req_async),
    .q   (sts_req_sync)
  );

  assign sts_capture  = sts_req_sync & ~sts_ack_q;
  assign reload_start = sts_capture & sts_snapshot[119];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sts_ack_q <= 1'b0;
    end else if (sts_capture) begin
      sts_ack_q <= 1'b1;
    end else if (!sts_req_sync) begin
      sts_ack_q <= 1'b0;
    end
  end

  assign sts_ack = sts_ack_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      det_count_q  <= '0;
      miss_count_q <= '0;
      drop_count_q <= '0;
      last_delta_q <= '0;
      last_rate_q  <= '0;
      last_freq_q  <= '0;
      last_phase_q <= '0;
      last_slot_q  <= '0;
    end else if (sts_capture) begin
      det_count_q  <= sts_snapshot[118:103];
      miss_count_q <= sts_snapshot[102:87];
      drop_count_q <= sts_snapshot[86:71];
      last_delta_q <= sts_snapshot[70:55];
      last_rate_q  <= sts_snapshot[54:39];
      last_freq_q  <= sts_snapshot[38:23];
      last_phase_q <= sts_snapshot[22:7];
      last_slot_q  <= sts_snapshot[6:0];
    end
  end

  // ------------------------------------------------------------
  // Register read
  // ------------------------------------------------------------

  logic [7:0] read_data;
  logic [7:0] revision;

  zbsy_revision u_revision (
    .value (revision)
  );

  always_comb begin
    case (cmd_addr_q)
      7'h00:   read_data = {7'd0, work_enable_q};
      7'h01:   read_data = {6'd0, refused_q, pending_q};
      7'h02:   read_data = work_len_q[7:0];
      7'h03:   read_data = {5'd0, work_len_q[10:8]};
      7'h04:   read_data = work_wstart_q[7:0];
      7'h05:   read_data = {5'd0, work_wstart_q[10:8]};
      7'h06:   read_data = work_wlen_q[7:0];
      7'h07:   read_data = {4'd0, work_wlen_q[11:8]};
      7'h08:   read_data = work_thresh_q[7:0];
      7'h09:   read_data = work_thresh_q[15:8];
      7'h0A:   read_data = work_uw_q[7:0];
      7'h0B:   read_data = work_uw_q[15:8];
      7'h0C:   read_data = work_uw_q[23:16];
      7'h0D:   read_data = work_uw_q[31:24];
      7'h0E:   read_data = work_uw_q[39:32];
      7'h0F:   read_data = work_uw_q[47:40];
      7'h10:   read_data = work_uw_q[55:48];
      7'h11:   read_data = work_uw_q[63:56];
      7'h20:   read_data = det_count_q[7:0];
      7'h21:   read_data = det_count_q[15:8];
      7'h22:   read_data = miss_count_q[7:0];
      7'h23:   read_data = miss_count_q[15:8];
      7'h24:   read_data = drop_count_q[7:0];
      7'h25:   read_data = drop_count_q[15:8];
      7'h26:   read_data = last_delta_q[7:0];
      7'h27:   read_data = last_delta_q[15:8];
      7'h28:   read_data = last_rate_q[7:0];
      7'h29:   read_data = last_rate_q[15:8];
      7'h2A:   read_data = last_freq_q[7:0];
      7'h2B:   read_data = last_freq_q[15:8];
      7'h2C:   read_data = last_phase_q[7:0];
      7'h2D:   read_data = last_phase_q[15:8];
      7'h2E:   read_data = {1'b0, last_slot_q};
      7'h7F:   read_data = revision;
      default: read_data = 8'd0;
    endcase
  end

  // ------------------------------------------------------------
  // Ring output
  // ------------------------------------------------------------

  logic [7:0] out_data;
  logic [7:0] ring_out_data_q;
  logic       ring_out_valid_q;

  logic out_valid;

  assign out_valid = ring_in_valid & ~drop_q;

  always_comb begin
    out_data = ring_in_data;
    if (!out_valid) begin
      out_data = 8'd0;
    end else if (byte_pos_q == BYTE_HOP) begin
      out_data = ring_in_data - 8'd1;
    end else if (reg_read) begin
      out_data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid_q <= 1'b0;
      ring_out_data_q  <= '0;
    end else begin
      ring_out_valid_q <= out_valid;
      ring_out_data_q  <= out_data;
    end
  end

  assign ring_out_data  = ring_out_data_q;
  assign ring_out_valid = ring_out_valid_q;

endmodule
