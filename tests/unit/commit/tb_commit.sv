// ==============================================================
// tb_commit.sv
// Commits and clk resets against back-to-back fill opens
// ==============================================================

`timescale 1ns / 1fs

module tb_commit;

  import zbsy_pkg::*;

  // ------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------

  localparam realtime RING_HALF = 5.0;

  logic    clk        = 1'b0;
  logic    ring_clk   = 1'b0;
  logic    rst_n      = 1'b0;
  logic    ring_rst_n = 1'b0;
  realtime ring_slip  = 0.0;
  realtime clk_cycle  = 0.941;

  // The period is read before the first edge, so that no edge runs at
  // the default when +period_ns= gives another
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_cycle = period_ns;
    end
    $display("clk period %0.3f ns", clk_cycle);
    forever begin
      #(clk_cycle / 2);
      clk = ~clk;
    end
  end

  // A slip set by the sequence stretches one low phase of ring_clk,
  // which moves every later ring edge against clk
  initial begin
    realtime low;
    forever begin
      low       = RING_HALF + ring_slip;
      ring_slip = 0.0;
      #low;
      ring_clk  = 1'b1;
      #RING_HALF;
      ring_clk  = 1'b0;
    end
  end

  logic rst;
  logic ring_rst;

  zbsy_reset_sync u_reset_clk (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  zbsy_reset_sync u_reset_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // ------------------------------------------------------------
  // Ring and configuration units
  // ------------------------------------------------------------

  logic [7:0]   ring_in_data  = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         cfg_req;
  logic         cfg_ack;
  logic [114:0] cfg_committed;
  logic         sts_req;
  logic         sts_ack;
  logic [119:0] sts_snapshot;

  zbsy_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_req        (cfg_req),
    .cfg_ack_async  (cfg_ack),
    .cfg_committed  (cfg_committed),
    .sts_req_async  (sts_req),
    .sts_ack        (sts_ack),
    .sts_snapshot   (sts_snapshot)
  );

  logic        act_enable;
  logic [10:0] act_len;
  logic [18:0] act_recip;
  logic [10:0] act_wstart;
  logic [11:0] act_wlen;
  logic [15:0] act_thresh;
  logic [63:0] act_uw;

  // The status inputs step at every edge, so that every snapshot load
  // changes the snapshot
  logic [15:0] status_count = '0;

  always @(posedge clk) begin
    status_count <= status_count + 16'd1;
  end

  zbsy_config u_config (
    .clk            (clk),
    .rst            (rst),
    .ring_rst_async (ring_rst),
    .scan_en        (1'b0),
    .cfg_req_async  (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_committed  (cfg_committed),
    .sts_req        (sts_req),
    .sts_ack_async  (sts_ack),
    .sts_snapshot   (sts_snapshot),
    .act_enable     (act_enable),
    .act_len        (act_len),
    .act_recip      (act_recip),
    .act_wstart     (act_wstart),
    .act_wlen       (act_wlen),
    .act_thresh     (act_thresh),
    .act_uw         (act_uw),
    .det_count      (status_count),
    .miss_count     (~status_count),
    .drop_count     (status_count),
    .last_delta     (~status_count),
    .last_rate      (status_count),
    .last_freq      (~status_count),
    .last_phase     (status_count),
    .last_slot      (status_count[6:0])
  );

  // ------------------------------------------------------------
  // Ingest
  // ------------------------------------------------------------

  logic [63:0]                  smp_tdata  = '0;
  logic                         smp_tvalid = 1'b0;
  logic                         slot_start = 1'b0;
  logic                         word_valid;
  logic [63:0]                  word_data;
  logic                         word_slot;
  logic                         word_first;
  logic                         word_edge;
  logic [1:0]                   word_buf;
  logic [15:0]                  fill_thresh;
  logic [10:0]                  fill_wstart;
  logic [11:0]                  fill_wlen;
  logic [NUM_BUFFERS-1:0]       buf_wr_en;
  logic [8:0]                   buf_wr_addr;
  logic [63:0]                  buf_wr_data;
  logic [NUM_BUFFERS-1:0][63:0] edge_before;
  logic [NUM_BUFFERS-1:0][63:0] edge_after;
  logic [NUM_BUFFERS-1:0][10:0] buf_len;
  logic [NUM_BUFFERS-1:0][18:0] buf_recip;
  logic [NUM_BUFFERS-1:0][6:0]  buf_slot;
  logic [NUM_BUFFERS-1:0][9:0]  buf_words;
  logic [NUM_BUFFERS-1:0]       buf_filling;
  logic [NUM_BUFFERS-1:0]       release_buf;
  logic                         slot_dropped;

  zbsy_ingest u_ingest (
    .clk          (clk),
    .rst          (rst),
    .smp_tdata    (smp_tdata),
    .smp_tvalid   (smp_tvalid),
    .slot_start   (slot_start),
    .act_enable   (act_enable),
    .act_len      (act_len),
    .act_recip    (act_recip),
    .act_wstart   (act_wstart),
    .act_wlen     (act_wlen),
    .act_thresh   (act_thresh),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_slot    (word_slot),
    .word_first   (word_first),
    .word_edge    (word_edge),
    .word_buf     (word_buf),
    .word_before  (64'd0),
    .fill_thresh  (fill_thresh),
    .fill_wstart  (fill_wstart),
    .fill_wlen    (fill_wlen),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_data  (buf_wr_data),
    .edge_before  (edge_before),
    .edge_after   (edge_after),
    .buf_len      (buf_len),
    .buf_recip    (buf_recip),
    .buf_slot     (buf_slot),
    .buf_words    (buf_words),
    .buf_filling  (buf_filling),
    .release_buf  (release_buf),
    .slot_dropped (slot_dropped)
  );

  // Release each buffer in the cycle after its fill closes, so a
  // slot_start in every cycle always finds an idle buffer
  logic [NUM_BUFFERS-1:0] held;

  always @(posedge clk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (rst !== 1'b0) begin
        held[b] <= 1'b0;
      end else if (word_first === 1'b1 && word_buf == 2'(b)) begin
        held[b] <= 1'b1;
      end else if (release_buf[b]) begin
        held[b] <= 1'b0;
      end
    end
  end

  assign release_buf = held & ~buf_filling;

  // ------------------------------------------------------------
  // Register sets
  // ------------------------------------------------------------

  typedef struct packed {
    logic        enable;
    logic [10:0] len;
    logic [10:0] wstart;
    logic [11:0] wlen;
    logic [15:0] thresh;
    logic [63:0] uw;
  } set_t;

  // Every L gets its own window, threshold and unique word, so a
  // latched field shows which commit it came from
  function automatic set_t committed_set(input int len);
    set_t set;
    set.enable = 1'b1;
    set.len    = 11'(len);
    set.wstart = 11'(len / 8);
    set.wlen   = 12'(len / 2);
    set.thresh = 16'(7 * len + 3);
    set.uw     = DEFAULT_UW ^ (64'(len) * 64'h0001_0001_0001_0001);
    return set;
  endfunction

  localparam set_t DEFAULT_SET = '{1'b0, DEFAULT_LEN, DEFAULT_WSTART, DEFAULT_WLEN,
                                   DEFAULT_THRESH, DEFAULT_UW};

  function automatic logic [18:0] reciprocal(input logic [10:0] len);
    longint distance;
    distance = longint'(len) - 32;
    if ($isunknown(len) || distance <= 0) begin
      return 'x;
    end
    return 19'(((longint'(1) << 25) + distance) / (2 * distance));
  endfunction

  set_t active;
  assign active = {act_enable, act_len, act_wstart, act_wlen, act_thresh, act_uw};

  // ------------------------------------------------------------
  // Check totals
  // ------------------------------------------------------------

  localparam int ACTIVE_RD   = 0;
  localparam int ACTIVE_SET  = 1;
  localparam int FILL_RD     = 2;
  localparam int FILL_LEN    = 3;
  localparam int FILL_SET    = 4;
  localparam int RESET_HOLD  = 5;
  localparam int RESET_FIRST = 6;
  localparam int RING        = 7;
  localparam int SNAPSHOT    = 8;
  localparam int RELOAD      = 9;
  localparam int CHECKS      = 10;
  localparam int SHOWN       = 10;

  string check_name[CHECKS] = '{
    "a  active RD of active L     ",
    "a  active set is one set     ",
    "b  latched RD of latched L   ",
    "b  latched L before or after ",
    "b  latched set as active     ",
    "c  reset set, no early fill  ",
    "c  first fill after reload   ",
    "   ring commits and status   ",
    "e  snapshot steady in request",
    "f  reload within its bounds  "
  };

  int passed[CHECKS];
  int failed[CHECKS];

  task automatic tally(input int check, input bit ok, input string message);
    if (ok) begin
      passed[check]++;
    end else begin
      failed[check]++;
      if (failed[check] <= SHOWN) begin
        $error("%s", message);
      end
    end
  endtask

  // ------------------------------------------------------------
  // Edge monitor
  // ------------------------------------------------------------

  // Sampled at the rising edge, before the design updates
  int          cycle = 0;
  realtime     last_clk_rise = 0.0;
  logic        open_seen = 1'b0;
  logic [1:0]  open_buffer;
  set_t        open_active;
  logic [18:0] open_recip;
  logic        request_high = 1'b0;
  int          request_cycle = 0;
  realtime     request_phase = 0.0;

  // Status request and the ring's two stages of it at the last edge.
  // The stages are unknown until the ring's power-up reset, so changes
  // are judged from then on.
  logic [119:0] snapshot_last;
  logic [2:0]   handshake_last = 3'b000;
  bit           ring_reset_seen = 1'b0;
  bit           judged_last = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst === 1'b1) begin
      ring_reset_seen = 1'b1;
    end
  end

  always @(posedge clk) begin
    cycle++;
    last_clk_rise = $realtime;

    // A snapshot that differs now was loaded at the last edge
    if (judged_last && u_config.snapshot_q !== snapshot_last) begin
      tally(SNAPSHOT, handshake_last === 3'b000,
            $sformatf("cycle %0d snapshot changed with the status request %b and the ring's stages %b %b",
                      cycle - 1, handshake_last[2], handshake_last[1], handshake_last[0]));
    end
    snapshot_last  = u_config.snapshot_q;
    handshake_last = {u_config.sts_req_q, u_ring.u_sts_req_sync.meta_q,
                      u_ring.u_sts_req_sync.sync_q};
    judged_last    = ring_reset_seen;

    open_seen     = (rst === 1'b0) && (word_first === 1'b1);
    open_buffer   = word_buf;
    open_active   = active;
    open_recip    = act_recip;
    if (cfg_req === 1'b1 && !request_high) begin
      request_cycle = cycle;
    end
    request_high = (cfg_req === 1'b1);
  end

  always @(posedge cfg_req) begin
    request_phase = $realtime - last_clk_rise;
  end

  // L that a fill may latch: the committed set before the current
  // commit and the one after it
  logic [10:0] len_before = DEFAULT_LEN;
  logic [10:0] len_after  = DEFAULT_LEN;
  set_t        committed  = DEFAULT_SET;

  typedef struct {
    int          cycle;
    logic        enable_from;
    logic [10:0] len_from;
    logic [10:0] len_to;
    logic [18:0] recip_from;
    logic [18:0] recip_to;
  } load_t;

  load_t       loads[$];
  bit          fill_at[int];
  int          fills_opened = 0;
  int          slots_dropped = 0;
  set_t        active_last;
  logic [18:0] recip_last;
  logic        rst_last = 1'b1;

  // clk reset and reload
  logic reload_wait = 1'b0;
  logic first_fill_due = 1'b0;
  int   release_cycle = 0;
  int   reload_cycle = 0;
  int   ignored_slots = 0;

  // Checked after the edge, on the values the edge has written
  always @(negedge clk) begin
    logic [10:0] len;
    logic [18:0] recip;
    set_t        want;

    // Fill opened at this edge
    if (open_seen) begin
      len   = buf_len[open_buffer];
      recip = buf_recip[open_buffer];
      want  = committed_set(len);
      fills_opened++;
      fill_at[cycle] = 1'b1;

      tally(FILL_RD, recip === reciprocal(len),
            $sformatf("cycle %0d buffer %0d latched pair L %0d RD %0d, the RD of L %0d is %0d",
                      cycle, open_buffer, len, recip, len, reciprocal(len)));
      tally(FILL_LEN, len === len_before || len === len_after,
            $sformatf("cycle %0d buffer %0d latched L %0d, the commit goes from L %0d to L %0d",
                      cycle, open_buffer, len, len_before, len_after));
      tally(FILL_SET, len === open_active.len && recip === open_recip &&
                      fill_wstart === want.wstart && fill_wlen === want.wlen &&
                      fill_thresh === want.thresh,
            $sformatf("cycle %0d buffer %0d latched L %0d RD %0d WS %0d WL %0d THR %0d, active L %0d RD %0d",
                      cycle, open_buffer, len, recip, fill_wstart, fill_wlen, fill_thresh,
                      open_active.len, open_recip));

      if (reload_wait) begin
        tally(RESET_HOLD, 1'b0,
              $sformatf("cycle %0d buffer %0d opened %0d cycles after the reset ended, before the reload (L %0d RD %0d)",
                        cycle, open_buffer, cycle - release_cycle, len, recip));
      end else if (first_fill_due) begin
        first_fill_due = 1'b0;
        tally(RESET_FIRST, len === committed.len && recip === reciprocal(committed.len),
              $sformatf("cycle %0d first fill after the reload latched L %0d RD %0d, committed L %0d RD %0d",
                        cycle, len, recip, committed.len, reciprocal(committed.len)));
        $display("  first fill after the reload at +%0d, L %0d RD %0d", cycle - reload_cycle,
                 len, recip);
      end
    end

    if (rst === 1'b0 && slot_dropped === 1'b1) begin
      slots_dropped++;
    end

    // Active set after this edge
    if (rst === 1'b0) begin
      tally(ACTIVE_RD, act_recip === reciprocal(act_len),
            $sformatf("cycle %0d active pair L %0d RD %0d, the RD of L %0d is %0d",
                      cycle, act_len, act_recip, act_len, reciprocal(act_len)));
      tally(ACTIVE_SET, active === DEFAULT_SET || active === committed_set(act_len),
            $sformatf("cycle %0d active set ENABLE %0b L %0d WS %0d WL %0d THR %0d is no committed set",
                      cycle, act_enable, act_len, act_wstart, act_wlen, act_thresh));
      if (!rst_last && (active !== active_last || act_recip !== recip_last)) begin
        loads.push_back('{cycle, active_last.enable, active_last.len, act_len, recip_last, act_recip});
      end
    end

    // Reset values from the first edge with the reset in effect. The
    // power-up reload brings the defaults back and is not tracked.
    if (rst === 1'b1) begin
      if (rst_last === 1'b1) begin
        tally(RESET_HOLD, active === DEFAULT_SET && act_recip === DEFAULT_RECIP,
              $sformatf("cycle %0d active set in reset L %0d RD %0d ENABLE %0b is not the default",
                        cycle, act_len, act_recip, act_enable));
      end
      reload_wait    = committed.enable;
      first_fill_due = 1'b0;
      release_cycle  = cycle;
    end else if (reload_wait) begin
      if (slot_start === 1'b1) begin
        ignored_slots++;
      end
      if (active === committed && act_recip === reciprocal(committed.len)) begin
        reload_wait    = 1'b0;
        first_fill_due = 1'b1;
        reload_cycle   = cycle;
        tally(RESET_HOLD, 1'b1, "");
        $display("  reload loaded L %0d RD %0d %0d cycles after the reset ended",
                 act_len, act_recip, cycle - release_cycle);
      end
    end

    active_last = active;
    recip_last  = act_recip;
    rst_last    = rst;
  end

  // ------------------------------------------------------------
  // Sample stream
  // ------------------------------------------------------------

  // Dense: slot_start in every cycle. Otherwise one slot every 29.
  logic dense = 1'b0;

  always @(negedge clk) begin
    smp_tdata  <= smp_tdata + 64'd1;
    smp_tvalid <= 1'b1;
    slot_start <= dense || (cycle % 29 == 0);
  end

  // ------------------------------------------------------------
  // PENDING length
  // ------------------------------------------------------------

  // Ring edges from the one that sets PENDING to the one that clears
  // it, by what raised it
  string pending_kind = "reload";
  int    pending_edges = 0;
  int    pending_low[string];
  int    pending_high[string];

  always @(posedge ring_clk) begin
    if (u_ring.pending_q === 1'b1) begin
      pending_edges++;
    end else if (pending_edges != 0) begin
      $display("  PENDING %0d ring_clk cycles (%s)", pending_edges, pending_kind);
      if (!pending_low.exists(pending_kind) || pending_edges < pending_low[pending_kind]) begin
        pending_low[pending_kind] = pending_edges;
      end
      if (!pending_high.exists(pending_kind) || pending_edges > pending_high[pending_kind]) begin
        pending_high[pending_kind] = pending_edges;
      end
      pending_edges = 0;
    end
  end

  // ------------------------------------------------------------
  // Ring access
  // ------------------------------------------------------------

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] data,
                            output logic [7:0] returned);
    logic [7:0] bytes[3];
    bytes = '{8'h00, command, data};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    returned      = ring_out_data;
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] returned;
    ring_frame({1'b0, address}, data, returned);
  endtask

  task automatic wait_not_pending(input string what);
    logic [7:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      ring_frame(8'h81, 8'h00, status);
      if (status[0] === 1'b0) begin
        tally(RING, status[1] === 1'b0,
              $sformatf("%s: STATUS %02h shows the commit refused", what, status));
        return;
      end
    end
    tally(RING, 1'b0, $sformatf("%s: PENDING still set after 200 polls", what));
  endtask

  task automatic wait_clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------

  int first_load;
  int fills_near_loads = 0;
  int fills_possible = 0;
  int loads_counted = 0;

  // Fills that opened within 3 cycles of each load since first_load.
  // A load that sets ENABLE can have fills only in the 3 cycles after.
  task automatic report_loads(input string what);
    int near;
    int possible;
    for (int i = first_load; i < loads.size(); i++) begin
      near     = 0;
      possible = loads[i].enable_from ? 7 : 3;
      for (int offset = -3; offset <= 3; offset++) begin
        near += fill_at.exists(loads[i].cycle + offset);
      end
      fills_near_loads += near;
      fills_possible   += possible;
      loads_counted++;
      $display("  %s: load at cycle %0d (+%0d from the request), L %0d RD %0d -> L %0d RD %0d, %0d of %0d fills within 3 cycles",
               what, loads[i].cycle, loads[i].cycle - request_cycle, loads[i].len_from,
               loads[i].recip_from, loads[i].len_to, loads[i].recip_to, near, possible);
    end
  endtask

  // Fills open in every cycle from well before the commit frame until
  // 64 cycles after the active set has loaded
  task automatic commit(input int index, input int len, input realtime slip);
    set_t        set;
    logic [10:0] previous;
    set      = committed_set(len);
    previous = len_after;

    write_reg(7'h02, set.len[7:0]);
    write_reg(7'h03, {5'd0, set.len[10:8]});
    write_reg(7'h04, set.wstart[7:0]);
    write_reg(7'h05, {5'd0, set.wstart[10:8]});
    write_reg(7'h06, set.wlen[7:0]);
    write_reg(7'h07, {4'd0, set.wlen[11:8]});
    write_reg(7'h08, set.thresh[7:0]);
    write_reg(7'h09, set.thresh[15:8]);
    for (int i = 0; i < 8; i++) begin
      write_reg(7'(7'h0A + i), set.uw[8 * i +: 8]);
    end

    @(negedge ring_clk);
    ring_slip  = slip;
    dense      = 1'b1;
    first_load = loads.size();
    len_before = len_after;
    len_after  = set.len;
    committed  = set;
    repeat (3) @(negedge ring_clk);
    pending_kind = "commit";
    write_reg(7'h00, 8'h03);

    fork
      begin
        wait (loads.size() > first_load);
      end
      begin
        repeat (2000) @(negedge clk);
      end
    join_any
    disable fork;
    wait_clk_cycles(64);
    dense      = 1'b0;
    len_before = len_after;

    $display("commit %0d: L %0d -> %0d, request %0.3f ns after a clk edge, seen at cycle %0d",
             index, previous, len, request_phase, request_cycle);
    if (loads.size() == first_load) begin
      tally(RING, 1'b0, $sformatf("commit %0d: the active set never loaded L %0d", index, len));
    end
    report_loads($sformatf("commit %0d", index));
    wait_not_pending($sformatf("commit %0d", index));
  endtask

  // clk reset alone, the ring left untouched until the reload is in
  task automatic clk_reset(input int index, input realtime offset);
    $display("clk reset %0d: committed L %0d", index, len_after);
    pending_kind = "reload";
    dense      = 1'b1;
    first_load = loads.size();
    wait_clk_cycles(40);
    #(offset);
    rst_n = 1'b0;
    wait_clk_cycles(5);
    #(offset);
    rst_n = 1'b1;

    fork
      begin
        wait (rst === 1'b1);
        wait (rst === 1'b0);
        wait (reload_wait === 1'b0);
      end
      begin
        repeat (2000) @(negedge clk);
      end
    join_any
    disable fork;
    if (reload_wait) begin
      tally(RESET_HOLD, 1'b0,
            $sformatf("clk reset %0d: no reload within 2000 cycles", index));
    end
    wait_clk_cycles(64);
    dense = 1'b0;
    $display("  %0d slot_starts ignored while waiting, request %0.3f ns after a clk edge",
             ignored_slots, request_phase);
    ignored_slots = 0;
    report_loads($sformatf("clk reset %0d", index));
    wait_not_pending($sformatf("clk reset %0d", index));
  endtask

  // ------------------------------------------------------------
  // Resets across the status handshake
  // ------------------------------------------------------------

  realtime ring_rise_last = 0.0;

  always @(posedge ring_clk) begin
    ring_rise_last = $realtime;
  end

  // Returns at the clk edge that raises the status request, with the
  // time since the ring edge before it
  task automatic wait_status_request(input string what, output bit risen,
                                     output realtime after_ring);
    risen = 1'b0;
    fork
      begin
        @(posedge u_config.sts_req_q);
        risen = 1'b1;
      end
      begin
        repeat (500) @(negedge clk);
      end
    join_any
    disable fork;
    after_ring = $realtime - ring_rise_last;
    if (!risen) begin
      tally(RING, 1'b0, $sformatf("%s: no status request within 500 cycles", what));
    end
  endtask

  // Longest of four status loops, rise to rise
  task automatic measure_status_loop(output int longest);
    bit      risen;
    realtime after_ring;
    int      rise_cycle;
    longest = 0;
    wait_status_request("status loop", risen, after_ring);
    rise_cycle = cycle;
    repeat (4) begin
      wait_status_request("status loop", risen, after_ring);
      if (!risen) begin
        longest = 70;
        return;
      end
      if (cycle - rise_cycle > longest) begin
        longest = cycle - rise_cycle;
      end
      rise_cycle = cycle;
    end
  endtask

  // By the length of the clk reset. The request rises a few clk edges
  // after a ring edge, so the position kept is the ring edge's place
  // within a clk cycle, in tenths.
  int swept_resets[int];
  int swept_torn[int];

  // Reload bounds of the grade from the model (+reload_* plusargs); a
  // run without them fails every reload check
  real reload_earliest_b2 = 0.0;
  real reload_latest_a2   = 0.0;
  real reload_latest_b2   = 0.0;
  bit  reload_bounds_given;

  initial begin
    reload_bounds_given = $value$plusargs("reload_earliest_b2=%f", reload_earliest_b2) &&
                          $value$plusargs("reload_latest_a2=%f", reload_latest_a2) &&
                          $value$plusargs("reload_latest_b2=%f", reload_latest_b2);
  end
  int swept_reload_low[int];
  int swept_reload_high[int];
  int swept_start_high[int];
  bit swept_position[int][int];
  int swept_count = 0;

  // clk reset whose first low edge follows the status request's rise
  // by offset + 1 cycles. Each one slips ring_clk by its own fraction
  // of a clk cycle, so the ring edges fall at other points of the loop.
  task automatic swept_reset(input int low, input int offset);
    bit      risen;
    realtime after_ring;
    int      latency;
    int      start_cycle;
    int      failed_before;
    string   what;
    what = $sformatf("clk reset of %0d cycles at +%0d", low, offset + 1);
    if (!swept_resets.exists(low)) begin
      swept_resets[low] = 0;
      swept_torn[low]   = 0;
    end
    swept_resets[low]++;
    failed_before = failed[SNAPSHOT];

    @(negedge ring_clk);
    ring_slip = clk_cycle * ((0.618 * swept_count) - $floor(0.618 * swept_count));
    swept_count++;
    pending_kind = "reload";
    wait_status_request(what, risen, after_ring);
    if (!risen) begin
      return;
    end
    swept_position[low][int'($floor(10.0 * (after_ring / clk_cycle - $floor(after_ring / clk_cycle))))] = 1'b1;

    repeat (offset + 1) @(negedge clk);
    rst_n       = 1'b0;
    start_cycle = cycle;
    wait_clk_cycles(low);
    rst_n = 1'b1;

    fork
      begin
        wait (rst === 1'b1);
        wait (rst === 1'b0);
        wait (reload_wait === 1'b0);
      end
      begin
        repeat (2000) @(negedge clk);
      end
    join_any
    disable fork;
    if (reload_wait) begin
      tally(RESET_HOLD, 1'b0, $sformatf("%s: no reload within 2000 cycles", what));
      return;
    end

    // Edge A is start_cycle + 1 and edge B is release_cycle
    latency = reload_cycle - release_cycle - 2;
    tally(RELOAD, reload_bounds_given && latency >= reload_earliest_b2 &&
                  (reload_cycle - start_cycle - 3 <= reload_latest_a2 || latency <= reload_latest_b2),
          $sformatf("%s: reload %0d cycles after edge B + 2 and %0d after A + 2, bounds %0.1f after B + 2 at the earliest, %0.1f after A + 2 or %0.1f after B + 2 at the latest%s",
                    what, latency, reload_cycle - start_cycle - 3, reload_earliest_b2, reload_latest_a2,
                    reload_latest_b2, reload_bounds_given ? "" : " (no bounds given)"));
    if (!swept_reload_low.exists(low)) begin
      swept_reload_low[low]  = latency;
      swept_reload_high[low] = latency;
      swept_start_high[low]  = 0;
    end
    if (reload_cycle - start_cycle - 3 > swept_start_high[low]) begin
      swept_start_high[low] = reload_cycle - start_cycle - 3;
    end
    if (latency < swept_reload_low[low]) begin
      swept_reload_low[low] = latency;
    end
    if (latency > swept_reload_high[low]) begin
      swept_reload_high[low] = latency;
    end
    wait_not_pending(what);
    if (failed[SNAPSHOT] != failed_before) begin
      swept_torn[low]++;
    end
  endtask

  // Ring reset alone, its first low edge near a given point of the
  // status loop. The ring's committed set returns to the defaults and
  // the active set stays.
  task automatic ring_reset_at(input int index, input int offset, input int hold);
    bit      risen;
    realtime after_ring;
    string   what;
    what = $sformatf("ring reset %0d of %0d cycles at +%0d", index, hold, offset + 1);

    wait_status_request(what, risen, after_ring);
    if (!risen) begin
      return;
    end
    repeat (offset + 1) @(negedge clk);
    ring_rst_n = 1'b0;
    repeat (hold) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    committed  = DEFAULT_SET;
    repeat (20) @(negedge ring_clk);
    wait_not_pending(what);
    $display("%s: status request %0.3f ns after a ring edge", what, after_ring);
  endtask

  int lengths[] = '{96, 1024, 96, 1024, 350, 96, 1022, 98, 1024, 512, 96, 1024, 200, 1024, 96, 640};
  int sweep_lows[] = '{1, 5, 80};
  int loop_cycles;
  int total_passed;
  int total_failed;

  initial begin
    #31.3;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Power-up reload of the default set
    repeat (40) @(negedge ring_clk);
    wait_not_pending("power-up reload");
    first_load = loads.size();

    foreach (lengths[k]) begin
      // Slip by 0.382 of a clk cycle more each time
      commit(k, lengths[k], clk_cycle * ((0.382 * k) - $floor(0.382 * k)));
      if (k == 2 || k == 6 || k == 14) begin
        clk_reset(k, 0.137 * (k % 5));
      end
    end

    // clk resets starting at every cycle of one status loop, three
    // times over with the ring edges elsewhere
    measure_status_loop(loop_cycles);
    $display("status loop at most %0d clk cycles, clk resets swept over it", loop_cycles);
    dense = 1'b1;
    repeat (3) begin
      foreach (sweep_lows[i]) begin
        for (int offset = 0; offset < loop_cycles; offset++) begin
          swept_reset(sweep_lows[i], offset);
        end
      end
    end
    dense = 1'b0;

    // Ring resets over the loop, then a commit and a clk reset after
    // them
    for (int i = 0; i < 8; i++) begin
      ring_reset_at(i, (loop_cycles * i) / 8, 1 + i % 3);
    end
    commit(lengths.size(), 400, 0.5 * clk_cycle);
    clk_reset(lengths.size(), 0.3);

    // Totals
    total_passed = 0;
    total_failed = 0;
    $display("");
    for (int c = 0; c < CHECKS; c++) begin
      $display("check %s %7d passed, %0d failed", check_name[c], passed[c], failed[c]);
      total_passed += passed[c];
      total_failed += failed[c];
    end
    $display("d  fills opened %0d in %0d cycles, %0d slots dropped", fills_opened, cycle,
             slots_dropped);
    $display("d  %0d fills within 3 cycles of %0d active-set loads (%0d possible)",
             fills_near_loads, loads_counted, fills_possible);
    foreach (swept_resets[low]) begin
      $display("d  clk resets of %0d cycles: %0d swept, %0d changed the snapshot in a request, reload %0d to %0d cycles after edge B + 2 and at most %0d after A + 2, ring edge at %0d of 10 tenths of a clk cycle",
               low, swept_resets[low], swept_torn[low], swept_reload_low[low],
               swept_reload_high[low], swept_start_high[low], swept_position[low].size());
    end
    foreach (pending_low[kind]) begin
      $display("d  PENDING of a %s %0d to %0d ring_clk cycles", kind, pending_low[kind],
               pending_high[kind]);
    end
    $display("commit bench: %0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0) begin
      $error("commit bench: %0d checks failed", total_failed);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #400us;
    $error("commit bench: timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
