// ==============================================================
// zbsy_ingest.sv
// Input register, slot control and buffer fills
// ==============================================================

module zbsy_ingest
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

  // Accepted word and its fill tags
  output logic                          word_valid,
  output logic [63:0]                   word_data,
  output logic                          word_slot,
  output logic                          word_first,
  output logic                          word_edge,
  output logic [1:0]                    word_buf,
  output logic                          word_need,
  output logic                          word_shift,
  input  logic [63:0]                   word_before,

  // Search set of the newest fill
  output logic [15:0]                   fill_thresh,
  output logic [10:0]                   fill_wstart,
  output logic [11:0]                   fill_wlen,

  output logic [NUM_BUFFERS-1:0]        buf_wr_en,
  output logic [8:0]                    buf_wr_addr,
  output logic [63:0]                   buf_wr_data,
  output logic [NUM_BUFFERS-1:0][63:0]  edge_before,
  output logic [NUM_BUFFERS-1:0][63:0]  edge_after,

  // Per-buffer set
  output logic [NUM_BUFFERS-1:0][10:0]  buf_len,
  output logic [NUM_BUFFERS-1:0][18:0]  buf_recip,
  output logic [NUM_BUFFERS-1:0][6:0]   buf_slot,
  output logic [NUM_BUFFERS-1:0][9:0]   buf_words,
  output logic [NUM_BUFFERS-1:0]        buf_filling,

  input  logic [NUM_BUFFERS-1:0]        release_buf,
  output logic                          slot_dropped
);

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------

  logic        in_valid;
  logic        in_start;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= smp_tvalid;
      in_start <= smp_tvalid & slot_start;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= smp_tdata;
  end

  // ------------------------------------------------------------
  // Buffer choice
  // ------------------------------------------------------------

  logic [NUM_BUFFERS-1:0] busy;
  logic [1:0]             last_open;
  logic                   slot_accept;
  logic                   open_found;
  logic [1:0]             open_buf;

  function automatic logic [1:0] next_buf(input logic [1:0] b);
    return (b == 2'(NUM_BUFFERS - 1)) ? 2'd0 : b + 2'd1;
  endfunction

  assign slot_accept = in_valid & in_start & act_enable;

  // First idle buffer after the one opened last
  always_comb begin
    logic [1:0] probe;
    logic       idle;
    open_found = 1'b0;
    open_buf   = 2'd0;
    probe      = last_open;
    for (int step = 0; step < NUM_BUFFERS; step++) begin
      probe = next_buf(probe);
      idle  = 1'b0;
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        idle = idle | (probe == 2'(b) && !busy[b]);
      end
      if (!open_found && idle) begin
        open_found = 1'b1;
        open_buf   = probe;
      end
    end
  end

  // ------------------------------------------------------------
  // Fill control
  // ------------------------------------------------------------

  logic       fill_active;
  logic [1:0] fill_buf;
  logic [9:0] fill_count;
  logic       fill_open;
  logic       fill_close;
  logic       fill_write;

  assign fill_open  = slot_accept & open_found;
  assign fill_close = in_valid & fill_active & (slot_accept | (fill_count == 10'(WORDS)));
  assign fill_write = in_valid & fill_active & ~fill_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b0;
      fill_buf    <= 2'd0;
      fill_count  <= '0;
      last_open   <= 2'(NUM_BUFFERS - 1);
    end else if (fill_open) begin
      fill_active <= 1'b1;
      fill_buf    <= open_buf;
      fill_count  <= 10'd1;
      last_open   <= open_buf;
    end else if (fill_close) begin
      fill_active <= 1'b0;
    end else if (fill_write) begin
      fill_count  <= fill_count + 10'd1;
    end
  end

  // Busy from open until released
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        if (fill_open && open_buf == 2'(b)) begin
          busy[b] <= 1'b1;
        end else if (release_buf[b]) begin
          busy[b] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Slot number and dropped slots
  // ------------------------------------------------------------

  logic [6:0] slot_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_number <= '0;
    end else if (slot_accept) begin
      slot_number <= slot_number + 7'd1;
    end
  end

  assign slot_dropped = slot_accept & ~open_found;

  // ------------------------------------------------------------
  // Buffer write request
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_wr_en <= '0;
    end else begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        buf_wr_en[b] <= (fill_open && open_buf == 2'(b)) ||
                        (!fill_open && fill_write && fill_buf == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    buf_wr_addr <= fill_open ? 9'd0 : fill_count[8:0];
    buf_wr_data <= in_data;
  end

  // ------------------------------------------------------------
  // Latches at fill open and close
  // ------------------------------------------------------------

  logic [NUM_BUFFERS-1:0][9:0] words_written;
  logic                        open_gclk;
  logic                        close_gclk;

  zbsy_clock_gate u_open_gate (
    .clk     (clk),
    .enable  (fill_open),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (open_gclk)
  );

  zbsy_clock_gate u_close_gate (
    .clk     (clk),
    .enable  (fill_close),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (close_gclk)
  );

  always_ff @(posedge open_gclk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (fill_open && open_buf == 2'(b)) begin
        edge_before[b] <= word_before;
        buf_len[b]     <= act_len;
        buf_recip[b]   <= act_recip;
        buf_slot[b]    <= slot_number;
      end
    end
    if (fill_open) begin
      fill_thresh <= act_thresh;
      fill_wstart <= act_wstart;
      fill_wlen   <= act_wlen;
    end
  end

  always_ff @(posedge close_gclk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (fill_close && fill_buf == 2'(b)) begin
        edge_after[b]    <= in_data;
        words_written[b] <= fill_count;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      buf_filling[b] = fill_active && fill_buf == 2'(b);
      buf_words[b]   = words_written[b];
    end
  end

  // ------------------------------------------------------------
  // Word tags for the correlator
  // ------------------------------------------------------------

  assign word_valid = in_valid;
  assign word_data  = in_data;
  assign word_slot  = slot_accept;
  assign word_first = fill_open;
  assign word_edge  = fill_close;
  assign word_buf   = open_buf;

  // ------------------------------------------------------------
  // Correlator word needs
  // ------------------------------------------------------------

  // Word j of a fill ends positions 4j-62 to 4j-59. The search reads
  // positions WS-1 to WS+WL+2 and the postamble captures p+2L-65 to
  // p+2L-63 with p up to WS+WL+1, so the correlator must see fill words
  // 0 to (WS+WL+64)/4 and (WS+2L-3)/4 to (WS+WL+2L)/4. Each range gets
  // one word of margin at both ends, and the sample line shifts from 16
  // words ahead of the postamble range to fill it.
  logic               limit_gclk;
  logic [10:0]        search_last;
  logic signed [11:0] need_first;
  logic signed [11:0] shift_first;
  logic [11:0]        post_last;

  zbsy_clock_gate u_limit_gate (
    .clk     (clk),
    .enable  (slot_accept),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (limit_gclk)
  );

  // Loaded on every accepted slot_start, which also ends the open fill
  always_ff @(posedge limit_gclk) begin
    search_last <= 11'((13'(act_wstart) + 13'(act_wlen) + 13'd68) >> 2);
    need_first  <= 12'($signed(14'(act_wstart) + 14'({act_len, 1'b0}) - 14'd7) >>> 2);
    shift_first <= 12'($signed(14'(act_wstart) + 14'({act_len, 1'b0}) - 14'd71) >>> 2);
    post_last   <= 12'((14'(act_wstart) + 14'(act_wlen) + 14'({act_len, 1'b0}) + 14'd4) >> 2);
  end

  // Index of the next valid word in the open fill. A slot_start word
  // and the word after it are needed whatever the limits, because the
  // limits of a new fill load only at its slot_start word.
  logic [9:0]         ahead;
  logic signed [11:0] ahead_signed;
  logic               in_search;
  logic               in_post;
  logic               in_lead;

  assign ahead        = fill_count + 10'(in_valid);
  assign ahead_signed = 12'(ahead);
  assign in_search    = 11'(ahead) <= search_last;
  assign in_post      = ahead_signed >= need_first && 12'(ahead) <= post_last;
  assign in_lead      = ahead_signed >= shift_first && 12'(ahead) <= post_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_need  <= 1'b0;
      word_shift <= 1'b0;
    end else begin
      word_need  <= smp_tvalid & (slot_start | in_start | fill_active & (in_search | in_post));
      word_shift <= smp_tvalid & (slot_start | in_start | fill_active & (in_search | in_lead));
    end
  end

endmodule
