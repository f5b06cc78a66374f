// ==============================================================
// zbsy_drain.sv
// Drain control, interpolators, derotators and symbol output
// ==============================================================

module zbsy_drain
  import zbsy_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          est_valid,
  input  logic [1:0]                    est_buf,
  input  logic [POS_BITS-1:0]           est_start,
  input  logic [PERIOD_BITS-1:0]        est_period,
  input  logic [PHASE_BITS-1:0]         est_phase,
  input  logic [DPHI_BITS-1:0]          est_dphi,
  input  logic [LEN_BITS-1:0]           est_len,
  input  logic [9:0]                    est_nw,
  input  logic [SLOT_BITS-1:0]          est_slot,

  output logic [NUM_BUFFERS-1:0]        buf_rd_en0,
  output logic [NUM_BUFFERS-1:0][7:0]   buf_rd_addr0,
  output logic [NUM_BUFFERS-1:0]        buf_rd_en1,
  output logic [NUM_BUFFERS-1:0][7:0]   buf_rd_addr1,
  input  logic [NUM_BUFFERS-1:0][63:0]  buf_rd_data0,
  input  logic [NUM_BUFFERS-1:0][63:0]  buf_rd_data1,
  input  logic [NUM_BUFFERS-1:0][63:0]  edge_before,
  input  logic [NUM_BUFFERS-1:0][63:0]  edge_after,
  output logic [NUM_BUFFERS-1:0]        drain_done,

  output logic [39:0]                   sym_tdata,
  output logic                          sym_tvalid,
  output logic                          sym_tlast,
  output logic [7:0]                    sym_tuser
);

  // Beats of a burst, L / LANES
  localparam int BEAT_SHIFT = (LANES == 2) ? 1 : 0;

  // Pipeline stages from the first read-request register to the output
  localparam int STAGES = BEAT_LATENCY + 1;

  // Token stage of the phase load, one ahead of the phase accumulator
  localparam int PHASE_LOAD_STAGE = 8;

  typedef struct packed {
    logic [1:0]             buffer;
    logic [POS_BITS-1:0]    start;
    logic [PERIOD_BITS-1:0] period;
    logic [PHASE_BITS-1:0]  phase;
    logic [DPHI_BITS-1:0]   dphi;
    logic [LEN_BITS-1:0]    len;
    logic [9:0]             nw;
    logic [SLOT_BITS-1:0]   slot;
  } handoff_t;

  // ------------------------------------------------------------
  // Hand-off queue
  // ------------------------------------------------------------

  handoff_t       incoming;
  handoff_t [1:0] queue_q;
  logic [1:0]     queue_count;
  handoff_t       next;

  logic           run_q;
  logic           first_q;
  logic           last_q;
  logic [10:0]    beats_left_q;
  logic [10:0]    next_beats;
  logic           last_beat;
  logic           slot_free;
  logic           launch_queued;
  logic           launch_direct;
  logic           launch;
  logic           enqueue;

  assign incoming = '{
    buffer: est_buf,
    start:  est_start,
    period: est_period,
    phase:  est_phase,
    dphi:   est_dphi,
    len:    est_len,
    nw:     est_nw,
    slot:   est_slot
  };

  // A drain may start once the accumulator holds the previous last beat
  assign last_beat     = run_q && last_q;
  assign slot_free     = !run_q || last_beat;
  assign launch_queued = slot_free && (queue_count != 2'd0);
  assign launch_direct = slot_free && (queue_count == 2'd0) && est_valid;
  assign launch        = launch_queued || launch_direct;
  assign enqueue       = est_valid && !launch_direct;
  assign next          = launch_queued ? queue_q[0] : incoming;

  // ------------------------------------------------------------
  // Hand-off gate
  // ------------------------------------------------------------

  // The queue, its count and the launch registers change only on
  // est_valid or a launch from the queue
  logic handoff_gclk;

  zbsy_clock_gate u_handoff_gate (
    .clk     (clk),
    .enable  (est_valid | launch_queued),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (handoff_gclk)
  );

  always_ff @(posedge handoff_gclk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(enqueue) - 2'(launch_queued);
    end
  end

  always_ff @(posedge handoff_gclk) begin
    if (launch_queued) begin
      queue_q[0] <= queue_q[1];
    end
    if (enqueue) begin
      queue_q[queue_count - 2'(launch_queued)] <= incoming;
    end
  end

  // Checks begin once a reset has acted. The flag is a two-state bit,
  // so it starts at 0 also in a run from a random start state, and
  // synthesis drops it with the assertions that read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Three buffers allow at most two waiting hand-offs
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(enqueue && !launch_queued && queue_count == 2'd2));
    end
  end

  // ------------------------------------------------------------
  // Beat counter
  // ------------------------------------------------------------

  logic beat_gclk;

  // The last-beat flag is registered to keep the count off the launch path
  assign next_beats = next.len >> BEAT_SHIFT;

  always_ff @(posedge beat_gclk) begin
    if (rst) begin
      run_q        <= 1'b0;
      first_q      <= 1'b0;
      last_q       <= 1'b0;
      beats_left_q <= '0;
    end else if (launch) begin
      run_q        <= 1'b1;
      first_q      <= 1'b1;
      last_q       <= (next_beats == 11'd1);
      beats_left_q <= next_beats;
    end else if (run_q) begin
      run_q        <= !last_q;
      first_q      <= 1'b0;
      last_q       <= (beats_left_q == 11'd2);
      beats_left_q <= beats_left_q - 11'd1;
    end
  end

  // ------------------------------------------------------------
  // Active drain
  // ------------------------------------------------------------

  logic [PHASE_BITS-1:0] phase_q;
  logic [DPHI_BITS-1:0]  dphi_q;
  logic [SLOT_BITS-1:0]  slot_q;

  always_ff @(posedge handoff_gclk) begin
    if (launch) begin
      phase_q <= next.phase;
      dphi_q  <= next.dphi;
      slot_q  <= next.slot;
    end
  end

  // ------------------------------------------------------------
  // Beat tokens
  // ------------------------------------------------------------

  // Stage k holds the beat whose read request is k cycles old
  logic [STAGES-1:0] token_valid;
  logic [STAGES-1:0] token_first;
  logic [STAGES-1:0] token_last;

  always_ff @(posedge beat_gclk) begin
    if (rst) begin
      token_valid <= '0;
      token_first <= '0;
      token_last  <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], run_q};
      token_first <= {token_first[STAGES-2:0], run_q && first_q};
      token_last  <= {token_last[STAGES-2:0], last_beat};
    end
  end

  // ------------------------------------------------------------
  // Beat gate
  // ------------------------------------------------------------

  // Between drains the beat counter, the tokens, the read requests and
  // the output registers all hold 0 and no launch comes, so their clock
  // can stop. sym_tvalid keeps it open for the edge that clears the
  // last beat from the output.
  zbsy_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (launch | run_q | (|token_valid) | sym_tvalid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (beat_gclk)
  );

  // ------------------------------------------------------------
  // Datapath clock gate
  // ------------------------------------------------------------

  logic gate_enable;
  logic gclk;

  assign gate_enable = launch || run_q || (|token_valid[STAGES-2:0]);

  zbsy_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (gclk)
  );

  // ------------------------------------------------------------
  // Timing accumulator
  // ------------------------------------------------------------

  logic [POS_BITS-1:0]        position;
  logic [LANES-1:0][1:0][2:0] tap_offset;
  logic [LANES-1:0][9:0]      mu;

  // The accumulator loads in every cycle in which a drain may start, so
  // its wide load select does not wait for est_valid. A value loaded
  // without a launch is never used.
  zbsy_timing_acc #(
    .LANES (LANES)
  ) u_timing_acc (
    .clk        (gclk),
    .load       (slot_free),
    .start      (next.start),
    .period     (next.period),
    .position   (position),
    .tap_offset (tap_offset),
    .mu         (mu)
  );

  // ------------------------------------------------------------
  // Read sequencer
  // ------------------------------------------------------------

  logic [NUM_BUFFERS-1:0][3:0] word1_sel;
  logic [NUM_BUFFERS-1:0][3:0] word2_sel;
  logic [3:0]                  word0_sel;
  logic [NUM_BUFFERS-1:0][3:0] prime_sel;

  zbsy_read_seq u_read_seq (
    .clk          (beat_gclk),
    .gclk         (gclk),
    .rst          (rst),
    .launch       (launch),
    .launch_buf   (next.buffer),
    .launch_start (next.start),
    .launch_nw    (next.nw),
    .run          (run_q),
    .first        (first_q),
    .last         (last_beat),
    .position     (position),
    .rd_en0       (buf_rd_en0),
    .rd_addr0     (buf_rd_addr0),
    .rd_en1       (buf_rd_en1),
    .rd_addr1     (buf_rd_addr1),
    .drain_done   (drain_done),
    .word1_sel    (word1_sel),
    .word2_sel    (word2_sel),
    .word0_sel    (word0_sel),
    .prime_sel    (prime_sel)
  );

  // ------------------------------------------------------------
  // Window and tap select
  // ------------------------------------------------------------

  logic [LANES-1:0][1:0][3:0][7:0] taps;

  zbsy_window #(
    .LANES (LANES)
  ) u_window (
    .clk         (gclk),
    .rd_data0    (buf_rd_data0),
    .rd_data1    (buf_rd_data1),
    .edge_before (edge_before),
    .edge_after  (edge_after),
    .word1_sel   (word1_sel),
    .word2_sel   (word2_sel),
    .word0_sel   (word0_sel),
    .prime_sel   (prime_sel),
    .tap_offset  (tap_offset),
    .taps        (taps)
  );

  // ------------------------------------------------------------
  // Phase accumulator
  // ------------------------------------------------------------

  logic                   phase_load;
  logic [LANES-1:0][11:0] sine;
  logic [LANES-1:0][11:0] cosine;

  assign phase_load = token_valid[PHASE_LOAD_STAGE] && token_first[PHASE_LOAD_STAGE];

  zbsy_phase_acc #(
    .LANES (LANES)
  ) u_phase_acc (
    .clk    (gclk),
    .load   (phase_load),
    .phase  (phase_q),
    .dphi   (dphi_q),
    .sine   (sine),
    .cosine (cosine)
  );

  // ------------------------------------------------------------
  // Interpolators and derotators
  // ------------------------------------------------------------

  logic [LANES-1:0][1:0][9:0] symbol;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [1:0][11:0] y;

    zbsy_farrow u_farrow (
      .clk  (gclk),
      .taps (taps[lane]),
      .mu   (mu[lane]),
      .y    (y)
    );

    zbsy_derotator u_derotator (
      .clk    (gclk),
      .y      (y),
      .sine   (sine[lane]),
      .cosine (cosine[lane]),
      .symbol (symbol[lane])
    );

  end

  // ------------------------------------------------------------
  // Output
  // ------------------------------------------------------------

  zbsy_output #(
    .LANES (LANES)
  ) u_output (
    .clk        (beat_gclk),
    .rst        (rst),
    .valid      (token_valid[STAGES-1]),
    .first      (token_first[STAGES-1]),
    .last       (token_last[STAGES-1]),
    .slot       (slot_q),
    .symbol     (symbol),
    .sym_tdata  (sym_tdata),
    .sym_tvalid (sym_tvalid),
    .sym_tlast  (sym_tlast),
    .sym_tuser  (sym_tuser)
  );

endmodule
