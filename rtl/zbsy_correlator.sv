// ==============================================================
// zbsy_correlator.sv
// Unique-word correlation and magnitude, four positions
// ==============================================================

module zbsy_correlator
  import zbsy_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             word_valid,
  input  logic [63:0]      word_data,
  input  logic             word_slot,
  input  logic             word_first,
  input  logic             word_edge,
  input  logic [1:0]       word_buf,
  input  logic             word_need,
  input  logic             word_shift,
  input  logic [63:0]      act_uw,
  output logic [63:0]      word_before,

  output logic             corr_valid,
  output logic             corr_first,
  output logic             corr_edge,
  output logic [1:0]       corr_buf,
  output logic [3:0][15:0] corr_mag,
  output logic [3:0][13:0] corr_a,
  output logic [3:0][13:0] corr_b
);

  // The correlation is formed from the two sums
  //   A(n) = (cI(n) + cQ(n)) / 2 and B(n) = (cI(n) - cQ(n)) / 2.
  // Each unique-word symbol adds one signed sample component to each
  // sum, which halves the adder trees, and cI^2 + cQ^2 = 2 (A^2 + B^2)
  // gives m = (A^2 + B^2 + 512) >> 10 without saturation.

  localparam int SPAN   = 62;
  localparam int TAPS   = 32;
  localparam int GROUPS = 4;
  localparam int GROUP  = TAPS / GROUPS;

  // ------------------------------------------------------------
  // Correlator search gates
  // ------------------------------------------------------------

  // The stages and the older samples load only on the words that the
  // search and the postamble capture read. A stage left unloaded keeps
  // the magnitudes of an older word, and the search never reads those
  // because their positions lie outside its window and captures.
  logic       search_gclk;
  logic       shift_gclk;
  logic       uw_gclk;
  logic       stage1_gclk;
  logic       stage2_gclk;
  logic       stage3_gclk;
  logic       stage4_gclk;
  logic [2:0] stage_need;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_need <= '0;
    end else begin
      stage_need <= {stage_need[1:0], word_need};
    end
  end

  zbsy_clock_gate u_search_gate (
    .clk     (clk),
    .enable  (word_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (search_gclk)
  );

  zbsy_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (word_shift),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (shift_gclk)
  );

  zbsy_clock_gate u_uw_gate (
    .clk     (clk),
    .enable  (word_slot),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (uw_gclk)
  );

  zbsy_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (word_need),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (stage1_gclk)
  );

  zbsy_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage_need[0]),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (stage2_gclk)
  );

  zbsy_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (stage_need[1]),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (stage3_gclk)
  );

  zbsy_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (stage_need[2]),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (stage4_gclk)
  );

  // ------------------------------------------------------------
  // Sample history
  // ------------------------------------------------------------

  // history[0] is the oldest sample, history[SPAN-1] the newest
  logic [SPAN-1:0][15:0] history;
  logic [SPAN+3:0][15:0] samples;

  assign samples     = {word_data, history};
  assign word_before = history[SPAN-1 -: 4];

  // Only the newest word is cleared: it is the before-edge word after a
  // reset, and no capture reaches further back than sample -4. It loads
  // on every word because a fill can open at any word.
  always_ff @(posedge search_gclk) begin
    if (rst) begin
      history[SPAN-1 -: 4] <= '0;
    end else begin
      history[SPAN-1 -: 4] <= samples[SPAN+3 -: 4];
    end
  end

  always_ff @(posedge shift_gclk) begin
    history[SPAN-5:0] <= samples[SPAN-1:4];
  end

  // ------------------------------------------------------------
  // Unique word selects
  // ------------------------------------------------------------

  // Symbol k adds s x(n+2k) to A and t x(n+2k) to B. Both take the same
  // component when the symbol's two bits are equal, and each is negated
  // by one of them.
  function automatic logic [TAPS-1:0] pick_same(input logic [63:0] value);
    logic [TAPS-1:0] same;
    for (int k = 0; k < TAPS; k++) begin
      same[k] = ~(value[2*k] ^ value[2*k+1]);
    end
    return same;
  endfunction

  function automatic logic [TAPS-1:0] pick_sign(input logic [63:0] value, input int phase);
    logic [TAPS-1:0] sign;
    for (int k = 0; k < TAPS; k++) begin
      sign[k] = value[2*k+phase];
    end
    return sign;
  endfunction

  function automatic logic [5:0] ones(input logic [TAPS-1:0] value);
    logic [5:0] count;
    count = '0;
    for (int k = 0; k < TAPS; k++) begin
      count = count + 6'(value[k]);
    end
    return count;
  endfunction

  // One copy of the selects per position to keep their fan-out low.
  // They load after the slot_start word, which still correlates with the
  // old word.
  logic [3:0][TAPS-1:0] uw_same;
  logic [3:0][TAPS-1:0] uw_sign_a;
  logic [3:0][TAPS-1:0] uw_sign_b;
  logic [5:0]           uw_ones_a;
  logic [5:0]           uw_ones_b;

  always_ff @(posedge uw_gclk) begin
    if (rst) begin
      uw_same   <= {4{pick_same(DEFAULT_UW)}};
      uw_sign_a <= {4{pick_sign(DEFAULT_UW, 0)}};
      uw_sign_b <= {4{pick_sign(DEFAULT_UW, 1)}};
      uw_ones_a <= ones(pick_sign(DEFAULT_UW, 0));
      uw_ones_b <= ones(pick_sign(DEFAULT_UW, 1));
    end else begin
      uw_same   <= {4{pick_same(act_uw)}};
      uw_sign_a <= {4{pick_sign(act_uw, 0)}};
      uw_sign_b <= {4{pick_sign(act_uw, 1)}};
      uw_ones_a <= ones(pick_sign(act_uw, 0));
      uw_ones_b <= ones(pick_sign(act_uw, 1));
    end
  end

  // ------------------------------------------------------------
  // Stage 1: terms and group sums
  // ------------------------------------------------------------

  // A negative term enters inverted, and the count of inverted terms is
  // added in stage 2.
  logic [3:0][GROUPS-1:0][10:0] group_a;
  logic [3:0][GROUPS-1:0][10:0] group_b;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic signed [10:0] sum_a;
        logic signed [10:0] sum_b;
        logic signed [8:0]  pair_a [GROUP/2];
        logic signed [8:0]  pair_b [GROUP/2];
        logic signed [9:0]  quad_a [GROUP/4];
        logic signed [9:0]  quad_b [GROUP/4];
        logic signed [7:0]  term_a [GROUP];
        logic signed [7:0]  term_b [GROUP];
        for (int j = 0; j < GROUP; j++) begin
          int         k;
          logic [7:0] x_i;
          logic [7:0] x_q;
          k         = g * GROUP + j;
          x_i       = samples[r+2*k][7:0];
          x_q       = samples[r+2*k][15:8];
          term_a[j] = (uw_same[r][k] ? x_q : x_i) ^ {8{uw_sign_a[r][k]}};
          term_b[j] = (uw_same[r][k] ? x_i : x_q) ^ {8{uw_sign_b[r][k]}};
        end
        for (int j = 0; j < GROUP / 2; j++) begin
          pair_a[j] = 9'(term_a[2*j]) + 9'(term_a[2*j+1]);
          pair_b[j] = 9'(term_b[2*j]) + 9'(term_b[2*j+1]);
        end
        for (int j = 0; j < GROUP / 4; j++) begin
          quad_a[j] = 10'(pair_a[2*j]) + 10'(pair_a[2*j+1]);
          quad_b[j] = 10'(pair_b[2*j]) + 10'(pair_b[2*j+1]);
        end
        sum_a = 11'(quad_a[0]) + 11'(quad_a[1]);
        sum_b = 11'(quad_b[0]) + 11'(quad_b[1]);
        group_a[r][g] = sum_a;
        group_b[r][g] = sum_b;
      end
    end
  end

  logic [3:0][GROUPS-1:0][10:0] s1_a;
  logic [3:0][GROUPS-1:0][10:0] s1_b;
  logic [5:0]                   s1_ones_a;
  logic [5:0]                   s1_ones_b;

  always_ff @(posedge stage1_gclk) begin
    s1_a      <= group_a;
    s1_b      <= group_b;
    s1_ones_a <= uw_ones_a;
    s1_ones_b <= uw_ones_b;
  end

  // ------------------------------------------------------------
  // Stage 2: A and B
  // ------------------------------------------------------------

  logic [3:0][13:0] sum_a;
  logic [3:0][13:0] sum_b;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic signed [12:0] half_a [2];
      logic signed [12:0] half_b [2];
      logic signed [13:0] total_a;
      logic signed [13:0] total_b;
      half_a[0] = 13'($signed(s1_a[r][0])) + 13'($signed(s1_a[r][1]));
      half_a[1] = 13'($signed(s1_a[r][2])) + 13'($signed(s1_a[r][3]));
      half_b[0] = 13'($signed(s1_b[r][0])) + 13'($signed(s1_b[r][1]));
      half_b[1] = 13'($signed(s1_b[r][2])) + 13'($signed(s1_b[r][3]));
      total_a   = 14'(half_a[0]) + 14'(half_a[1]) + 14'(s1_ones_a);
      total_b   = 14'(half_b[0]) + 14'(half_b[1]) + 14'(s1_ones_b);
      sum_a[r]  = total_a;
      sum_b[r]  = total_b;
    end
  end

  logic [3:0][13:0] s2_a;
  logic [3:0][13:0] s2_b;

  always_ff @(posedge stage2_gclk) begin
    s2_a <= sum_a;
    s2_b <= sum_b;
  end

  // ------------------------------------------------------------
  // Stage 3: squares
  // ------------------------------------------------------------

  logic [3:0][24:0] s3_sq_a;
  logic [3:0][24:0] s3_sq_b;
  logic [3:0][13:0] s3_a;
  logic [3:0][13:0] s3_b;

  always_ff @(posedge stage3_gclk) begin
    for (int r = 0; r < 4; r++) begin
      s3_sq_a[r] <= 25'($signed(s2_a[r]) * $signed(s2_a[r]));
      s3_sq_b[r] <= 25'($signed(s2_b[r]) * $signed(s2_b[r]));
    end
    s3_a <= s2_a;
    s3_b <= s2_b;
  end

  // ------------------------------------------------------------
  // Stage 4: magnitude
  // ------------------------------------------------------------

  logic [3:0][15:0] magnitude;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      magnitude[r] = 16'((26'(s3_sq_a[r]) + 26'(s3_sq_b[r]) + 26'd512) >> 10);
    end
  end

  always_ff @(posedge stage4_gclk) begin
    corr_mag <= magnitude;
    corr_a   <= s3_a;
    corr_b   <= s3_b;
  end

  // ------------------------------------------------------------
  // Word tags
  // ------------------------------------------------------------

  logic [3:0]      tag_valid;
  logic [3:0]      tag_first;
  logic [3:0]      tag_edge;
  logic [3:0][1:0] tag_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], word_valid};
    end
    tag_first <= {tag_first[2:0], word_first};
    tag_edge  <= {tag_edge[2:0], word_edge};
    tag_buf   <= {tag_buf[2:0], word_buf};
  end

  assign corr_valid = tag_valid[3];
  assign corr_first = tag_first[3] & tag_valid[3];
  assign corr_edge  = tag_edge[3] & tag_valid[3];
  assign corr_buf   = tag_buf[3];

endmodule
