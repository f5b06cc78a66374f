// ==============================================================
// zbsy_config.sv
// Active set and clk-side crossings of the ring
// ==============================================================

module zbsy_config
  import zbsy_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_rst_async,
  input  logic         scan_en,
  input  logic         cfg_req_async,
  output logic         cfg_ack,
  input  logic [114:0] cfg_committed,
  output logic         sts_req,
  input  logic         sts_ack_async,
  output logic [119:0] sts_snapshot,
  output logic         act_enable,
  output logic [10:0]  act_len,
  output logic [18:0]  act_recip,
  output logic [10:0]  act_wstart,
  output logic [11:0]  act_wlen,
  output logic [15:0]  act_thresh,
  output logic [63:0]  act_uw,
  input  logic [15:0]  det_count,
  input  logic [15:0]  miss_count,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  last_delta,
  input  logic [15:0]  last_rate,
  input  logic [15:0]  last_freq,
  input  logic [15:0]  last_phase,
  input  logic [6:0]   last_slot
);

  // ------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------

  logic cfg_req_sync;
  logic sts_ack_sync;

  zbsy_sync2 #(
    .WIDTH (1)
  ) u_cfg_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (cfg_req_async),
    .q   (cfg_req_sync)
  );

  // The status handshake's clk half is reset with the ring domain, not
  // by a clk reset: a request in flight then always completes, and the
  // snapshot never changes while the ring side may still capture it.
  // The ring's reset reaches it by a synchronizer of its own, which has
  // no reset.
  logic sts_rst;

  zbsy_sync2 #(
    .WIDTH (1)
  ) u_ring_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst_async),
    .q   (sts_rst)
  );

  zbsy_sync2 #(
    .WIDTH (1)
  ) u_sts_ack_sync (
    .clk (clk),
    .rst (sts_rst),
    .d   (sts_ack_async),
    .q   (sts_ack_sync)
  );

  // ------------------------------------------------------------
  // Committed set capture
  // ------------------------------------------------------------

  logic         cfg_ack_q;
  logic         busy_q;
  logic         cfg_start;
  logic [114:0] hold_q;

  assign cfg_start = cfg_req_sync & ~cfg_ack_q & ~busy_q;

  // ------------------------------------------------------------
  // Commit gate
  // ------------------------------------------------------------

  // The held set, the divider and the active set change only from a
  // start to the end of the divide. A request withdrawn mid-divide
  // halts the divider, and the next start reloads it before its result
  // is read.
  logic commit_enable;
  logic commit_gclk;
  logic recip_done;

  assign commit_enable = cfg_start | busy_q | recip_done;

  zbsy_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (commit_enable),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (commit_gclk)
  );

  // The set is taken at the first sight of the request, long before
  // the ring can change it again, and kept until the reciprocal is
  // ready. A ring reset in between therefore cannot tear it.
  always_ff @(posedge commit_gclk) begin
    if (cfg_start) begin
      hold_q <= cfg_committed;
    end
  end

  // ------------------------------------------------------------
  // Reciprocal
  // ------------------------------------------------------------

  logic [RECIP_BITS-1:0] recip;

  zbsy_recip u_recip (
    .clk   (commit_gclk),
    .rst   (rst),
    .start (cfg_start),
    .len   (cfg_committed[113:103]),
    .done  (recip_done),
    .recip (recip)
  );

  // ------------------------------------------------------------
  // Configuration handshake
  // ------------------------------------------------------------

  logic cfg_load;

  // A request withdrawn before the reciprocal is ready loads nothing
  assign cfg_load = busy_q & recip_done & cfg_req_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q    <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      if (cfg_start) begin
        busy_q <= 1'b1;
      end else if (recip_done || !cfg_req_sync) begin
        busy_q <= 1'b0;
      end

      if (cfg_load) begin
        cfg_ack_q <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack_q <= 1'b0;
      end
    end
  end

  assign cfg_ack = cfg_ack_q;

  // ------------------------------------------------------------
  // Active set
  // ------------------------------------------------------------

  logic        act_enable_q;
  logic [10:0] act_len_q;
  logic [18:0] act_recip_q;
  logic [10:0] act_wstart_q;
  logic [11:0] act_wlen_q;
  logic [15:0] act_thresh_q;
  logic [63:0] act_uw_q;
  logic        reload_q;

  always_ff @(posedge commit_gclk) begin
    if (rst) begin
      act_enable_q <= 1'b0;
      act_len_q    <= DEFAULT_LEN;
      act_recip_q  <= DEFAULT_RECIP;
      act_wstart_q <= DEFAULT_WSTART;
      act_wlen_q   <= DEFAULT_WLEN;
      act_thresh_q <= DEFAULT_THRESH;
      act_uw_q     <= DEFAULT_UW;
    end else if (cfg_load) begin
      {act_enable_q, act_len_q, act_wstart_q, act_wlen_q, act_thresh_q, act_uw_q} <= hold_q;
      act_recip_q <= recip;
    end
  end

  // Reload request until a set arrives
  always_ff @(posedge commit_gclk) begin
    if (rst) begin
      reload_q <= 1'b1;
    end else if (cfg_load) begin
      reload_q <= 1'b0;
    end
  end

  assign act_enable = act_enable_q;
  assign act_len    = act_len_q;
  assign act_recip  = act_recip_q;
  assign act_wstart = act_wstart_q;
  assign act_wlen   = act_wlen_q;
  assign act_thresh = act_thresh_q;
  assign act_uw     = act_uw_q;

  // ------------------------------------------------------------
  // Status handshake
  // ------------------------------------------------------------

  logic         sts_req_q;
  logic         sts_load;
  logic [119:0] snapshot_q;

  // The snapshot is loaded only as the request rises, after the ring
  // has seen the last request fall, and never while the ring domain is
  // in reset. A clk reset changes none of these, so every snapshot
  // loaded from edge A + 3 of one carries its reload request, and the
  // first of them follows the handshake in flight.
  assign sts_load = ~sts_rst & ~sts_req_q & ~sts_ack_sync;

  always_ff @(posedge clk) begin
    if (sts_rst) begin
      sts_req_q <= 1'b0;
    end else if (sts_load) begin
      sts_req_q <= 1'b1;
    end else if (sts_ack_sync) begin
      sts_req_q <= 1'b0;
    end
  end

  logic status_gclk;

  zbsy_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (sts_load),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (status_gclk)
  );

  // Held while the request is high and until the ring's acknowledge
  // of it has fallen
  always_ff @(posedge status_gclk) begin
    if (sts_load) begin
      snapshot_q <= {reload_q, det_count, miss_count, drop_count, last_delta,
                     last_rate, last_freq, last_phase, last_slot};
    end
  end

  assign sts_req      = sts_req_q;
  assign sts_snapshot = snapshot_q;

endmodule
