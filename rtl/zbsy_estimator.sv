// ==============================================================
// zbsy_estimator.sv
// Timing, period and phase estimate, hand-off to drain
// ==============================================================

module zbsy_estimator
  import zbsy_pkg::*;
#(
  parameter int CAPTURE_LATENCY = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          cap_valid,
  input  logic                          cap_post,
  input  logic [1:0]                    cap_buf,
  input  logic [10:0]                   cap_pos,
  input  logic [2:0][15:0]              cap_mag,
  input  logic [13:0]                   cap_a,
  input  logic [13:0]                   cap_b,

  input  logic [NUM_BUFFERS-1:0][10:0]  buf_len,
  input  logic [NUM_BUFFERS-1:0][18:0]  buf_recip,
  input  logic [NUM_BUFFERS-1:0][6:0]   buf_slot,
  input  logic [NUM_BUFFERS-1:0][9:0]   buf_words,
  input  logic [NUM_BUFFERS-1:0]        buf_filling,

  output logic                          est_valid,
  output logic [1:0]                    est_buf,
  output logic [POS_BITS-1:0]           est_start,
  output logic [PERIOD_BITS-1:0]        est_period,
  output logic [PHASE_BITS-1:0]         est_phase,
  output logic [DPHI_BITS-1:0]          est_dphi,
  output logic [LEN_BITS-1:0]           est_len,
  output logic [9:0]                    est_nw,
  output logic [SLOT_BITS-1:0]          est_slot,

  // Status of the handed-off burst
  output logic [12:0]                   est_delta,
  output logic [15:0]                   est_rate,
  output logic [15:0]                   est_freq,
  output logic [15:0]                   est_phi,

  output logic                          tap_drop,
  output logic [1:0]                    tap_buf
);

  // Cycles from the postamble capture to the hand-off decision
  localparam int HANDOFF_WAIT = EST_LATENCY - 3 - CAPTURE_LATENCY;

  // ------------------------------------------------------------
  // Estimator gate
  // ------------------------------------------------------------

  logic est_gclk;
  logic engine_start;
  logic engine_busy;
  logic final_busy;

  zbsy_clock_gate u_est_gate (
    .clk     (clk),
    .enable  (engine_start | engine_busy | final_busy),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (est_gclk)
  );

  // ------------------------------------------------------------
  // Capture queue
  // ------------------------------------------------------------

  // Captures are at least 16 words apart and an end takes 17 cycles,
  // so one waiting capture is enough.
  logic             job_pending;
  logic             job_post;
  logic [1:0]       job_buf;
  logic [10:0]      job_pos;
  logic [2:0][15:0] job_mag;
  logic [13:0]      job_a;
  logic [13:0]      job_b;

  assign engine_start = job_pending & ~engine_busy;

  logic job_gclk;

  zbsy_clock_gate u_job_gate (
    .clk     (clk),
    .enable  (cap_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (job_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending <= 1'b0;
    end else if (cap_valid) begin
      job_pending <= 1'b1;
    end else if (engine_start) begin
      job_pending <= 1'b0;
    end
  end

  always_ff @(posedge job_gclk) begin
    if (cap_valid) begin
      job_post <= cap_post;
      job_buf  <= cap_buf;
      job_pos  <= cap_pos;
      job_mag  <= cap_mag;
      job_a    <= cap_a;
      job_b    <= cap_b;
    end
  end

  // ------------------------------------------------------------
  // End engine: delta and phase
  // ------------------------------------------------------------

  logic               div_done;
  logic signed [12:0] div_delta;
  logic               cordic_done;
  logic [15:0]        cordic_phase;
  logic               div_seen;
  logic               cordic_seen;
  logic               engine_finish;
  logic               engine_post;
  logic [1:0]         engine_buf;
  logic [10:0]        engine_pos;

  zbsy_delta_div u_delta_div (
    .clk   (est_gclk),
    .rst   (rst),
    .start (engine_start),
    .mag   (job_mag),
    .done  (div_done),
    .delta (div_delta)
  );

  zbsy_cordic_atan u_cordic (
    .clk    (est_gclk),
    .rst    (rst),
    .start  (engine_start),
    .corr_a (job_a),
    .corr_b (job_b),
    .done   (cordic_done),
    .phase  (cordic_phase)
  );

  assign engine_finish = engine_busy & (div_done | div_seen) & (cordic_done | cordic_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      div_seen    <= 1'b0;
      cordic_seen <= 1'b0;
    end else if (engine_start) begin
      engine_busy <= 1'b1;
    end else if (engine_finish) begin
      engine_busy <= 1'b0;
      div_seen    <= 1'b0;
      cordic_seen <= 1'b0;
    end else begin
      div_seen    <= div_seen | div_done;
      cordic_seen <= cordic_seen | cordic_done;
    end
  end

  // Both loads fall inside the estimator gate's busy window
  always_ff @(posedge est_gclk) begin
    if (engine_start) begin
      engine_post <= job_post;
      engine_buf  <= job_buf;
      engine_pos  <= job_pos;
    end
  end

  // Preamble results per buffer
  logic [NUM_BUFFERS-1:0][12:0] pre_delta;
  logic [NUM_BUFFERS-1:0][15:0] pre_phase;
  logic [NUM_BUFFERS-1:0][10:0] pre_pos;

  always_ff @(posedge est_gclk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (engine_finish && !engine_post && engine_buf == 2'(b)) begin
        pre_delta[b] <= div_delta;
        pre_phase[b] <= cordic_phase;
        pre_pos[b]   <= engine_pos;
      end
    end
  end

  // ------------------------------------------------------------
  // Hand-off arithmetic
  // ------------------------------------------------------------

  logic                       final_go;
  logic signed [12:0]         delta_p;
  logic [15:0]                phi_p;
  logic signed [POS_BITS-1:0] start_pos;
  logic [18:0]                recip;
  logic [9:0]                 len_m1;
  logic                       rate_neg;
  logic [12:0]                rate_mag;
  logic                       freq_neg;
  logic [15:0]                freq_mag;
  logic signed [13:0]         delta_diff;
  logic [15:0]                phase_diff;
  logic                       rate_done;
  logic                       freq_done;
  logic                       span_done;
  logic                       span_go;
  logic                       phase_go;
  logic                       limit_go;

  // Set of the buffer being estimated
  logic [12:0] sel_delta;
  logic [15:0] sel_phase;
  logic [10:0] sel_pos;
  logic [18:0] sel_recip;
  logic [10:0] sel_len;

  always_comb begin
    sel_delta = pre_delta[0];
    sel_phase = pre_phase[0];
    sel_pos   = pre_pos[0];
    sel_recip = buf_recip[0];
    sel_len   = buf_len[0];
    for (int b = 1; b < NUM_BUFFERS; b++) begin
      if (engine_buf == 2'(b)) begin
        sel_delta = pre_delta[b];
        sel_phase = pre_phase[b];
        sel_pos   = pre_pos[b];
        sel_recip = buf_recip[b];
        sel_len   = buf_len[b];
      end
    end
  end

  assign delta_diff = 14'(div_delta) - 14'($signed(sel_delta));
  assign phase_diff = cordic_phase - sel_phase;

  always_ff @(posedge est_gclk) begin
    if (rst) begin
      final_go <= 1'b0;
    end else begin
      final_go <= engine_finish & engine_post;
    end
  end

  always_ff @(posedge est_gclk) begin
    if (engine_finish && engine_post) begin
      delta_p   <= sel_delta;
      phi_p     <= sel_phase;
      start_pos <= POS_BITS'({sel_pos, 22'd0}) + (POS_BITS'($signed(sel_delta)) <<< 10);
      recip     <= sel_recip;
      len_m1    <= 10'(sel_len - 11'd1);
      rate_neg  <= delta_diff[13];
      rate_mag  <= delta_diff[13] ? 13'(-delta_diff) : 13'(delta_diff);
      freq_neg  <= phase_diff[15];
      freq_mag  <= phase_diff[15] ? 16'(-phase_diff) : phase_diff;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_busy <= 1'b0;
    end else if (engine_finish && engine_post) begin
      final_busy <= 1'b1;
    end else if (limit_go) begin
      final_busy <= 1'b0;
    end
  end

  // Period: dT = rnd((delta_q - delta_p) RD, 14)
  logic [31:0]            rate_product;
  logic [18:0]            rate_round;
  logic signed [18:0]     rate;
  logic [PERIOD_BITS-1:0] period;

  zbsy_seq_mult #(
    .WA (19),
    .WB (13)
  ) u_rate_mult (
    .clk     (est_gclk),
    .rst     (rst),
    .start   (final_go),
    .a       (recip),
    .b       (rate_mag),
    .done    (rate_done),
    .product (rate_product)
  );

  assign rate_round = 19'((33'(rate_product) + 33'd8192) >> 14);

  always_ff @(posedge est_gclk) begin
    if (rst) begin
      span_go <= 1'b0;
    end else begin
      span_go <= rate_done;
    end
  end

  always_ff @(posedge est_gclk) begin
    if (rate_done) begin
      rate   <= rate_neg ? -$signed(rate_round) : $signed(rate_round);
      period <= PERIOD_BITS'(1 << 23) + (rate_neg ? -PERIOD_BITS'(rate_round) : PERIOD_BITS'(rate_round));
    end
  end

  // Phase step: dphi = rnd(dphi16 RD, 16)
  logic [34:0]           freq_product;
  logic [19:0]           freq_round;
  logic signed [19:0]    freq;
  logic [23:0]           phase_back;
  logic [PHASE_BITS-1:0] phase0;

  zbsy_seq_mult #(
    .WA (19),
    .WB (16)
  ) u_freq_mult (
    .clk     (est_gclk),
    .rst     (rst),
    .start   (final_go),
    .a       (recip),
    .b       (freq_mag),
    .done    (freq_done),
    .product (freq_product)
  );

  assign freq_round = 20'((36'(freq_product) + 36'd32768) >> 16);

  always_ff @(posedge est_gclk) begin
    if (rst) begin
      phase_go <= 1'b0;
    end else begin
      phase_go <= freq_done;
    end
  end

  always_ff @(posedge est_gclk) begin
    if (freq_done) begin
      freq <= freq_neg ? -$signed(freq_round) : $signed(freq_round);
    end
  end

  // phi0 = phi_p 2^8 - rnd(31 dphi, 1), symmetric rounding on the magnitude
  always_comb begin
    logic [24:0] scaled;
    logic [23:0] half;
    scaled     = (25'(freq_round) << 5) - 25'(freq_round) + 25'd1;
    half       = 24'(scaled >> 1);
    phase_back = freq_neg ? -half : half;
  end

  always_ff @(posedge est_gclk) begin
    if (phase_go) begin
      phase0 <= {phi_p, 8'd0} - phase_back;
    end
  end

  // Taps: n = rnd(P, 12) >> 10 for P(0) = start and P(L-1) = start + (L-1) T
  logic [34:0]        span_product;
  logic signed [35:0] end_pos;
  logic signed [13:0] first_sample;
  logic signed [13:0] last_sample;

  zbsy_seq_mult #(
    .WA (PERIOD_BITS),
    .WB (10)
  ) u_span_mult (
    .clk     (est_gclk),
    .rst     (rst),
    .start   (span_go),
    .a       (period),
    .b       (len_m1),
    .done    (span_done),
    .product (span_product)
  );

  function automatic logic signed [13:0] tap_sample(input logic signed [35:0] position);
    logic signed [35:0] biased;
    biased = position + (position[35] ? 36'sd2047 : 36'sd2048);
    return 14'(biased >>> 22);
  endfunction

  always_ff @(posedge est_gclk) begin
    if (rst) begin
      limit_go <= 1'b0;
    end else begin
      limit_go <= span_done;
    end
  end

  always_ff @(posedge est_gclk) begin
    if (span_done) begin
      end_pos <= 36'(start_pos) + 36'(span_product);
    end
    if (limit_go) begin
      first_sample <= tap_sample(36'(start_pos));
      last_sample  <= tap_sample(end_pos);
    end
  end

  // ------------------------------------------------------------
  // Hand-off timing
  // ------------------------------------------------------------

  logic        wait_active;
  logic [5:0]  wait_count;
  logic [1:0]  wait_buf;
  logic        handoff_now;
  logic        taps_inside;
  logic        wait_filling;
  logic [9:0]  wait_words;
  logic [6:0]  wait_slot;
  logic [10:0] wait_len;

  always_comb begin
    wait_filling = buf_filling[0];
    wait_words   = buf_words[0];
    wait_slot    = buf_slot[0];
    wait_len     = buf_len[0];
    for (int b = 1; b < NUM_BUFFERS; b++) begin
      if (wait_buf == 2'(b)) begin
        wait_filling = buf_filling[b];
        wait_words   = buf_words[b];
        wait_slot    = buf_slot[b];
        wait_len     = buf_len[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_active <= 1'b0;
    end else if (cap_valid && cap_post) begin
      wait_active <= 1'b1;
    end else if (handoff_now) begin
      wait_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid && cap_post) begin
      wait_count <= 6'(HANDOFF_WAIT);
      wait_buf   <= cap_buf;
    end else if (wait_count != 6'd1) begin
      wait_count <= wait_count - 6'd1;
    end
  end

  // A burst that ends early in a long slot waits for its fill to close,
  // because the drain must not read a buffer that is still written and
  // the tap check needs the final word count.
  assign handoff_now = wait_active && wait_count == 6'd1 && !wait_filling;

  // Open from the end of the wait until the fill closes
  logic handoff_gclk;

  zbsy_clock_gate u_handoff_gate (
    .clk     (clk),
    .enable  (wait_active && wait_count == 6'd1),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (handoff_gclk)
  );

  // First tap n - 1 >= -4, last tap n + 2 <= LAST = 4 NW + 3
  assign taps_inside = first_sample >= -14'sd3 &&
                       last_sample <= $signed({2'b00, wait_words, 2'b01});

  // Capture overrun and late estimate
  logic final_ready;

  always_ff @(posedge clk) begin
    if (rst || handoff_now) begin
      final_ready <= 1'b0;
    end else if (limit_go) begin
      final_ready <= 1'b1;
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

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(cap_valid && job_pending && !engine_start));
      assert (!(handoff_now && !final_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      tap_drop  <= 1'b0;
    end else begin
      est_valid <= handoff_now & taps_inside;
      tap_drop  <= handoff_now & ~taps_inside;
    end
  end

  always_ff @(posedge handoff_gclk) begin
    if (handoff_now) begin
      est_buf    <= wait_buf;
      tap_buf    <= wait_buf;
      est_start  <= start_pos;
      est_period <= period;
      est_phase  <= phase0;
      est_dphi   <= DPHI_BITS'(freq);
      est_len    <= wait_len;
      est_nw     <= wait_words;
      est_slot   <= wait_slot;
      est_delta  <= delta_p;
      est_rate   <= (rate > 19'sd32767) ? 16'h7FFF : (rate < -19'sd32768) ? 16'h8000 : 16'(rate);
      est_freq   <= (freq > 20'sd32767) ? 16'h7FFF : (freq < -20'sd32768) ? 16'h8000 : 16'(freq);
      est_phi    <= phi_p;
    end
  end

endmodule
