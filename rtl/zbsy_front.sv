// ==============================================================
// zbsy_front.sv
// Ingest, correlator, search and estimator with counters
// ==============================================================

module zbsy_front
  import zbsy_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [63:0]                   smp_tdata,
  input  logic                          smp_tvalid,
  input  logic                          slot_start,

  input  logic                          act_enable,
  input  logic [10:0]                   act_len,
  input  logic [18:0]                   act_recip,
  input  logic [10:0]                   act_wstart,
  input  logic [11:0]                   act_wlen,
  input  logic [15:0]                   act_thresh,
  input  logic [63:0]                   act_uw,

  output logic [NUM_BUFFERS-1:0]        buf_wr_en,
  output logic [8:0]                    buf_wr_addr,
  output logic [63:0]                   buf_wr_data,
  output logic [NUM_BUFFERS-1:0][63:0]  edge_before,
  output logic [NUM_BUFFERS-1:0][63:0]  edge_after,

  output logic                          est_valid,
  output logic [1:0]                    est_buf,
  output logic [POS_BITS-1:0]           est_start,
  output logic [PERIOD_BITS-1:0]        est_period,
  output logic [PHASE_BITS-1:0]         est_phase,
  output logic [DPHI_BITS-1:0]          est_dphi,
  output logic [LEN_BITS-1:0]           est_len,
  output logic [9:0]                    est_nw,
  output logic [SLOT_BITS-1:0]          est_slot,
  input  logic [NUM_BUFFERS-1:0]        drain_done,

  output logic [15:0]                   det_count,
  output logic [15:0]                   miss_count,
  output logic [15:0]                   drop_count,
  output logic [15:0]                   last_delta,
  output logic [15:0]                   last_rate,
  output logic [15:0]                   last_freq,
  output logic [15:0]                   last_phase,
  output logic [6:0]                    last_slot
);

  // Cycles from the accept cycle of a word to the search results on it
  localparam int SEARCH_LATENCY = 6;
  localparam int REJECT_LATENCY = 16;
  localparam int REJECT_DELAY   = REJECT_LATENCY - 1 - SEARCH_LATENCY;

  // ------------------------------------------------------------
  // Sample ingest
  // ------------------------------------------------------------

  logic                         word_valid;
  logic [63:0]                  word_data;
  logic                         word_slot;
  logic                         word_first;
  logic                         word_edge;
  logic [1:0]                   word_buf;
  logic                         word_need;
  logic                         word_shift;
  logic [63:0]                  word_before;
  logic [15:0]                  fill_thresh;
  logic [10:0]                  fill_wstart;
  logic [11:0]                  fill_wlen;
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
    .scan_en      (scan_en),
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
    .word_need    (word_need),
    .word_shift   (word_shift),
    .word_before  (word_before),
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

  // ------------------------------------------------------------
  // Correlator
  // ------------------------------------------------------------

  logic             corr_valid;
  logic             corr_first;
  logic             corr_edge;
  logic [1:0]       corr_buf;
  logic [3:0][15:0] corr_mag;
  logic [3:0][13:0] corr_a;
  logic [3:0][13:0] corr_b;

  zbsy_correlator u_correlator (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_slot   (word_slot),
    .word_first  (word_first),
    .word_edge   (word_edge),
    .word_buf    (word_buf),
    .word_need   (word_need),
    .word_shift  (word_shift),
    .act_uw      (act_uw),
    .word_before (word_before),
    .corr_valid  (corr_valid),
    .corr_first  (corr_first),
    .corr_edge   (corr_edge),
    .corr_buf    (corr_buf),
    .corr_mag    (corr_mag),
    .corr_a      (corr_a),
    .corr_b      (corr_b)
  );

  // ------------------------------------------------------------
  // Preamble search and end captures
  // ------------------------------------------------------------

  logic             cap_valid;
  logic             cap_post;
  logic [1:0]       cap_buf;
  logic [10:0]      cap_pos;
  logic [2:0][15:0] cap_mag;
  logic [13:0]      cap_a;
  logic [13:0]      cap_b;
  logic             end_valid;
  logic [1:0]       end_buf;
  logic             end_late;

  zbsy_peak_search u_search (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .corr_valid  (corr_valid),
    .corr_first  (corr_first),
    .corr_edge   (corr_edge),
    .corr_buf    (corr_buf),
    .corr_mag    (corr_mag),
    .corr_a      (corr_a),
    .corr_b      (corr_b),
    .fill_thresh (fill_thresh),
    .fill_wstart (fill_wstart),
    .fill_wlen   (fill_wlen),
    .buf_len     (buf_len),
    .cap_valid   (cap_valid),
    .cap_post    (cap_post),
    .cap_buf     (cap_buf),
    .cap_pos     (cap_pos),
    .cap_mag     (cap_mag),
    .cap_a       (cap_a),
    .cap_b       (cap_b),
    .end_valid   (end_valid),
    .end_buf     (end_buf),
    .end_late    (end_late)
  );

  // ------------------------------------------------------------
  // Estimator
  // ------------------------------------------------------------

  logic [12:0] est_delta;
  logic [15:0] est_rate;
  logic [15:0] est_freq;
  logic [15:0] est_phi;
  logic        tap_drop;
  logic [1:0]  tap_buf;

  zbsy_estimator #(
    .CAPTURE_LATENCY (SEARCH_LATENCY)
  ) u_estimator (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .cap_valid  (cap_valid),
    .cap_post   (cap_post),
    .cap_buf    (cap_buf),
    .cap_pos    (cap_pos),
    .cap_mag    (cap_mag),
    .cap_a      (cap_a),
    .cap_b      (cap_b),
    .buf_len    (buf_len),
    .buf_recip  (buf_recip),
    .buf_slot   (buf_slot),
    .buf_words  (buf_words),
    .buf_filling (buf_filling),
    .est_valid  (est_valid),
    .est_buf    (est_buf),
    .est_start  (est_start),
    .est_period (est_period),
    .est_phase  (est_phase),
    .est_dphi   (est_dphi),
    .est_len    (est_len),
    .est_nw     (est_nw),
    .est_slot   (est_slot),
    .est_delta  (est_delta),
    .est_rate   (est_rate),
    .est_freq   (est_freq),
    .est_phi    (est_phi),
    .tap_drop   (tap_drop),
    .tap_buf    (tap_buf)
  );

  // ------------------------------------------------------------
  // Buffer release
  // ------------------------------------------------------------

  // A rejected buffer is idle 16 cycles after its after-edge word
  logic [REJECT_DELAY-1:0]      reject_valid;
  logic [REJECT_DELAY-1:0][1:0] reject_buf;
  logic [REJECT_DELAY-1:0]      reject_late;
  logic                         reject_now;
  logic                         reject_miss;
  logic                         reject_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_valid <= '0;
    end else begin
      reject_valid <= {reject_valid[REJECT_DELAY-2:0], end_valid};
    end
    reject_buf  <= {reject_buf[REJECT_DELAY-2:0], end_buf};
    reject_late <= {reject_late[REJECT_DELAY-2:0], end_late};
  end

  assign reject_now  = reject_valid[REJECT_DELAY-1];
  assign reject_miss = reject_now & ~reject_late[REJECT_DELAY-1];
  assign reject_drop = reject_now & reject_late[REJECT_DELAY-1];

  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      release_buf[b] = (reject_now && reject_buf[REJECT_DELAY-1] == 2'(b)) ||
                       (tap_drop && tap_buf == 2'(b)) ||
                       drain_done[b];
    end
  end

  // ------------------------------------------------------------
  // Counters and last estimate
  // ------------------------------------------------------------

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      det_count  <= '0;
      miss_count <= '0;
      drop_count <= '0;
    end else begin
      det_count  <= count_up(det_count, {1'b0, est_valid});
      miss_count <= count_up(miss_count, {1'b0, reject_miss});
      drop_count <= count_up(drop_count, 2'(slot_dropped) + 2'(reject_drop) + 2'(tap_drop));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_delta <= '0;
      last_rate  <= '0;
      last_freq  <= '0;
      last_phase <= '0;
      last_slot  <= '0;
    end else if (est_valid) begin
      last_delta <= 16'($signed(est_delta));
      last_rate  <= est_rate;
      last_freq  <= est_freq;
      last_phase <= est_phi;
      last_slot  <= est_slot;
    end
  end

endmodule
