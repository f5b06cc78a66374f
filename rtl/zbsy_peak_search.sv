// ==============================================================
// zbsy_peak_search.sv
// Preamble search and end captures of the filling buffer
// ==============================================================

module zbsy_peak_search
  import zbsy_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         corr_valid,
  input  logic                         corr_first,
  input  logic                         corr_edge,
  input  logic [1:0]                   corr_buf,
  input  logic [3:0][15:0]             corr_mag,
  input  logic [3:0][13:0]             corr_a,
  input  logic [3:0][13:0]             corr_b,

  input  logic [15:0]                  fill_thresh,
  input  logic [10:0]                  fill_wstart,
  input  logic [11:0]                  fill_wlen,
  input  logic [NUM_BUFFERS-1:0][10:0] buf_len,

  // Capture at p (preamble) or q (postamble)
  output logic                         cap_valid,
  output logic                         cap_post,
  output logic [1:0]                   cap_buf,
  output logic [10:0]                  cap_pos,
  output logic [2:0][15:0]             cap_mag,
  output logic [13:0]                  cap_a,
  output logic [13:0]                  cap_b,

  // Buffer rejected at its after-edge word
  output logic                         end_valid,
  output logic [1:0]                   end_buf,
  output logic                         end_late
);

  // A word carries the positions whose last sample it holds, so word j
  // of a fill ends positions 4j-62 to 4j-59. Each word is resolved one
  // word late in an eight-position window (previous word, this word):
  // crossings are tried at window slots 1 to 4, which are exactly the
  // positions n with n+65 inside this word, and their refinement and
  // captures fall in slots 0 to 7.

  // ------------------------------------------------------------
  // Word gate
  // ------------------------------------------------------------

  logic word_gclk;

  zbsy_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (corr_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (word_gclk)
  );

  // ------------------------------------------------------------
  // Fill context
  // ------------------------------------------------------------

  logic        ctx_active;
  logic [1:0]  ctx_buf;
  logic [9:0]  ctx_word;
  logic [15:0] ctx_thresh;
  logic [11:0] ctx_low;
  logic [12:0] ctx_high;
  logic [9:0]  word_index;

  assign word_index = ctx_word + 10'd1;

  // The set of the newest fill is read four cycles after its word 0.
  // A fill that another slot_start ended by then holds too few words
  // for a crossing, so a later set does no harm.
  always_ff @(posedge word_gclk) begin
    if (rst) begin
      ctx_active <= 1'b0;
    end else if (corr_first) begin
      ctx_active <= 1'b1;
    end else if (corr_edge) begin
      ctx_active <= 1'b0;
    end
  end

  always_ff @(posedge word_gclk) begin
    if (corr_first) begin
      ctx_buf    <= corr_buf;
      ctx_word   <= '0;
      ctx_thresh <= fill_thresh;
      ctx_low    <= 12'(fill_wstart) + 12'd62;
      ctx_high   <= 13'(fill_wstart) + 13'(fill_wlen) + 13'd62;
    end else begin
      ctx_word   <= word_index;
    end
  end

  // ------------------------------------------------------------
  // Window candidates
  // ------------------------------------------------------------

  logic [3:0] candidate;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [11:0] key;
      key = {word_index, 2'(k)};
      candidate[k] = ctx_active && key >= ctx_low && 13'(key) < ctx_high &&
                     corr_mag[k] >= ctx_thresh;
    end
    // Slots 1 to 3 of a word 0 would be tried by the next fill
    candidate[3:1] = candidate[3:1] & {3{~corr_first}};
  end

  logic             s2_valid;
  logic             s2_start;
  logic             s2_edge;
  logic [1:0]       s2_buf;
  logic [9:0]       s2_word;
  logic [7:0][15:0] win_mag;
  logic [7:0][13:0] win_a;
  logic [7:0][13:0] win_b;
  logic [7:0]       win_cand;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_start <= 1'b0;
    end else begin
      s2_valid <= corr_valid & ctx_active;
      s2_start <= corr_valid & corr_first;
    end
  end

  always_ff @(posedge word_gclk) begin
    win_mag  <= {corr_mag, win_mag[7:4]};
    win_a    <= {corr_a, win_a[7:4]};
    win_b    <= {corr_b, win_b[7:4]};
    win_cand <= {candidate, win_cand[7:4]};
    s2_edge  <= corr_edge;
    s2_buf   <= ctx_buf;
    s2_word  <= word_index;
  end

  // ------------------------------------------------------------
  // Crossing and refinement
  // ------------------------------------------------------------

  function automatic logic [1:0] best_of_three(input logic [15:0] first,
                                               input logic [15:0] second,
                                               input logic [15:0] third);
    if (first >= second && first >= third) begin
      return 2'd0;
    end else if (second >= third) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  logic        found;
  logic        armed;
  logic        post_done;
  logic [10:0] peak_pos;
  logic [11:0] post_end;
  logic        cross_found;
  logic [2:0]  peak_slot;
  logic [10:0] cross_pos;

  // Earliest crossing wins
  always_comb begin
    cross_found = 1'b0;
    peak_slot   = 3'd0;
    for (int i = 4; i >= 1; i--) begin
      if (win_cand[i]) begin
        cross_found = 1'b1;
        peak_slot   = 3'(i) + 3'(best_of_three(win_mag[i], win_mag[i+1], win_mag[i+2]));
      end
    end
  end

  // Slot s of word j holds position 4j - 66 + s
  assign cross_pos = 11'({s2_word, 2'b00} + 12'(peak_slot) - 12'd66);

  // ------------------------------------------------------------
  // Postamble
  // ------------------------------------------------------------

  logic        post_hit;
  logic [2:0]  post_slot;
  logic [10:0] length;

  always_comb begin
    length = buf_len[0];
    for (int b = 1; b < NUM_BUFFERS; b++) begin
      if (s2_buf == 2'(b)) begin
        length = buf_len[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    post_end <= 12'(peak_pos) + {length, 1'b0} - 12'd1;
  end

  // p + 2L - 1 is the last sample of m(q+1). The postamble is armed a
  // cycle after the crossing, once its end stands in post_end.
  assign post_hit  = s2_valid && armed && !post_done && s2_word == post_end[11:2];
  assign post_slot = 3'd3 + 3'(post_end[1:0]);

  // ------------------------------------------------------------
  // Captures and outcome
  // ------------------------------------------------------------

  logic       pre_hit;
  logic [2:0] cap_slot;
  logic       found_next;
  logic       done_next;

  assign pre_hit    = s2_valid & ~found & cross_found;
  assign cap_slot   = post_hit ? post_slot : peak_slot;
  assign found_next = found | pre_hit;
  assign done_next  = post_done | post_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      cap_valid <= pre_hit | post_hit;
      end_valid <= s2_valid & s2_edge & ~(found_next & done_next);
    end
  end

  always_ff @(posedge clk) begin
    cap_post   <= post_hit;
    cap_buf    <= s2_buf;
    cap_pos    <= cross_pos;
    cap_mag[0] <= win_mag[cap_slot - 3'd1];
    cap_mag[1] <= win_mag[cap_slot];
    cap_mag[2] <= win_mag[cap_slot + 3'd1];
    cap_a      <= win_a[cap_slot];
    cap_b      <= win_b[cap_slot];
    end_buf    <= s2_buf;
    end_late   <= found_next;
  end

  always_ff @(posedge clk) begin
    if (rst || s2_start) begin
      found     <= 1'b0;
      armed     <= 1'b0;
      post_done <= 1'b0;
    end else begin
      found     <= found_next;
      armed     <= found;
      post_done <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_hit) begin
      peak_pos <= cross_pos;
    end
  end

endmodule
