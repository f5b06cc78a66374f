// ==============================================================
// zbsy_read_seq.sv
// Buffer read requests and window word selects
// ==============================================================

module zbsy_read_seq
  import zbsy_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst,

  input  logic                          launch,
  input  logic [1:0]                    launch_buf,
  input  logic [POS_BITS-1:0]           launch_start,
  input  logic [9:0]                    launch_nw,

  input  logic                          run,
  input  logic                          first,
  input  logic                          last,
  input  logic [POS_BITS-1:0]           position,

  output logic [NUM_BUFFERS-1:0]        rd_en0,
  output logic [NUM_BUFFERS-1:0][7:0]   rd_addr0,
  output logic [NUM_BUFFERS-1:0]        rd_en1,
  output logic [NUM_BUFFERS-1:0][7:0]   rd_addr1,
  output logic [NUM_BUFFERS-1:0]        drain_done,

  output logic [NUM_BUFFERS-1:0][3:0]   word1_sel,
  output logic [NUM_BUFFERS-1:0][3:0]   word2_sel,
  output logic [3:0]                    word0_sel,
  output logic [NUM_BUFFERS-1:0][3:0]   prime_sel
);

  // Word sources, one-hot positions in the selects
  localparam int SRC_BANK0  = 0;
  localparam int SRC_BANK1  = 1;
  localparam int SRC_BEFORE = 2;
  localparam int SRC_AFTER  = 3;

  // First window word, wb = (n0 - 1) div 4, folded into one sum
  function automatic logic [11:0] word_base(input logic [POS_BITS-1:0] pos,
                                            input logic                prime);
    logic [POS_BITS:0] biased;
    biased = {pos[POS_BITS-1], pos}
           + (pos[POS_BITS-1] ? (POS_BITS+1)'(2047) : (POS_BITS+1)'(2048))
           - (POS_BITS+1)'(1 << 22)
           - (prime ? (POS_BITS+1)'(1 << 24) : '0);
    return 12'(biased >> 24);
  endfunction

  function automatic logic word_in_sram(input logic [11:0] word,
                                        input logic [9:0]  nw);
    return !word[11] && (word[10:0] < {1'b0, nw});
  endfunction

  // Words -1 and NW come from the edge registers
  function automatic logic [3:0] word_source(input logic [11:0] word,
                                             input logic [9:0]  nw);
    logic [3:0] source;
    source = '0;
    if (word_in_sram(word, nw)) begin
      source[word[0] ? SRC_BANK1 : SRC_BANK0] = 1'b1;
    end
    if (word == 12'hfff) begin
      source[SRC_BEFORE] = 1'b1;
    end
    if (word == {2'b00, nw}) begin
      source[SRC_AFTER] = 1'b1;
    end
    return source;
  endfunction

  // ------------------------------------------------------------
  // Active drain
  // ------------------------------------------------------------

  logic [1:0] buf_q;
  logic [9:0] nw_q;

  always_ff @(posedge clk) begin
    if (launch) begin
      buf_q <= launch_buf;
      nw_q  <= launch_nw;
    end
  end

  // ------------------------------------------------------------
  // Position and priming requests
  // ------------------------------------------------------------

  // A position cycle reads wb + 1 and wb + 2, the priming read wb0 and
  // wb0 + 1. Word wb + 1 sits in bank 0 when wb is odd.
  logic [11:0]     pos_base;
  logic [11:0]     prime_base;
  logic [1:0]      pos_en;
  logic [1:0][7:0] pos_addr;
  logic [1:0]      prime_en;
  logic [1:0][7:0] prime_addr;

  function automatic logic [1:0] bank_enables(input logic [11:0] base,
                                              input logic [9:0]  nw);
    logic read1;
    logic read2;
    read1 = word_in_sram(base + 12'd1, nw);
    read2 = word_in_sram(base + 12'd2, nw);
    return base[0] ? {read2, read1} : {read1, read2};
  endfunction

  // Only the low nine bits of the base reach the addresses
  function automatic logic [1:0][7:0] bank_addresses(input logic [8:0] base);
    logic [7:0] half;
    half = base[8:1];
    return {half + {7'd0, base[0]}, half + 8'd1};
  endfunction

  assign pos_base   = word_base(position, 1'b0);
  assign prime_base = word_base(launch_start, 1'b1);
  assign pos_en     = bank_enables(pos_base, nw_q);
  assign pos_addr   = bank_addresses(pos_base[8:0]);
  assign prime_en   = bank_enables(prime_base, launch_nw);
  assign prime_addr = bank_addresses(prime_base[8:0]);

  // ------------------------------------------------------------
  // Request registers
  // ------------------------------------------------------------

  // The priming read of the next drain meets the last position read of
  // the previous one in the same cycle, always in another buffer.
  logic [NUM_BUFFERS-1:0] pos_hit;
  logic [NUM_BUFFERS-1:0] prime_hit;

  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      pos_hit[b]   = run && (buf_q == 2'(b));
      prime_hit[b] = launch && (launch_buf == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (rst) begin
        rd_en0[b] <= 1'b0;
        rd_en1[b] <= 1'b0;
      end else begin
        rd_en0[b] <= (pos_hit[b] && pos_en[0]) || (prime_hit[b] && prime_en[0]);
        rd_en1[b] <= (pos_hit[b] && pos_en[1]) || (prime_hit[b] && prime_en[1]);
      end
    end
  end

  // Addresses select on the running drain, which is known early, and
  // keep the launch decision off their path.
  always_ff @(posedge gclk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      rd_addr0[b] <= pos_hit[b] ? pos_addr[0] : prime_addr[0];
      rd_addr1[b] <= pos_hit[b] ? pos_addr[1] : prime_addr[1];
    end
  end

  // ------------------------------------------------------------
  // Position token
  // ------------------------------------------------------------

  logic        valid_r;
  logic        first_r;
  logic        last_r;
  logic [1:0]  buf_r;
  logic [11:0] base_r;
  logic [11:0] base_rr;
  logic [3:0]  source1_r;
  logic [3:0]  source2_r;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_r <= 1'b0;
    end else begin
      valid_r <= run;
    end
  end

  always_ff @(posedge gclk) begin
    first_r   <= first;
    last_r    <= last;
    buf_r     <= buf_q;
    base_r    <= pos_base;
    base_rr   <= base_r;
    source1_r <= word_source(pos_base + 12'd1, nw_q);
    source2_r <= word_source(pos_base + 12'd2, nw_q);
  end

  // Word wb comes from the previous window, or from the priming read
  logic [11:0] advance;
  logic [3:0]  source0;

  assign advance = base_r - base_rr;

  always_comb begin
    source0 = '0;
    if (first_r) begin
      source0[3] = 1'b1;
    end else if (advance < 12'd3) begin
      source0[advance[1:0]] = 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Drain done
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (rst) begin
        drain_done[b] <= 1'b0;
      end else begin
        drain_done[b] <= valid_r && last_r && (buf_r == 2'(b));
      end
    end
  end

  // ------------------------------------------------------------
  // Select pipeline
  // ------------------------------------------------------------

  // Read cycle and the cycle after it
  logic [1:0] buf_c;
  logic [1:0] buf_d;
  logic [3:0] source0_c;
  logic [3:0] source0_d;
  logic [3:0] source1_c;
  logic [3:0] source1_d;
  logic [3:0] source2_c;
  logic [3:0] source2_d;
  logic [1:0] prime_buf_r;
  logic [1:0] prime_buf_c;
  logic [1:0] prime_buf_d;
  logic [3:0] prime_source_r;
  logic [3:0] prime_source_c;
  logic [3:0] prime_source_d;

  always_ff @(posedge gclk) begin
    buf_c          <= buf_r;
    source0_c      <= valid_r ? source0 : '0;
    source1_c      <= valid_r ? source1_r : '0;
    source2_c      <= valid_r ? source2_r : '0;
    buf_d          <= buf_c;
    source0_d      <= source0_c;
    source1_d      <= source1_c;
    source2_d      <= source2_c;
    prime_buf_r    <= launch_buf;
    prime_source_r <= launch ? word_source(prime_base + 12'd1, launch_nw) : '0;
    prime_buf_c    <= prime_buf_r;
    prime_source_c <= prime_source_r;
    prime_buf_d    <= prime_buf_c;
    prime_source_d <= prime_source_c;
  end

  // One-hot per buffer and source, standing with the capture registers
  always_ff @(posedge gclk) begin
    word0_sel <= source0_d;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      word1_sel[b] <= (buf_d == 2'(b)) ? source1_d : '0;
      word2_sel[b] <= (buf_d == 2'(b)) ? source2_d : '0;
      prime_sel[b] <= (prime_buf_d == 2'(b)) ? prime_source_d : '0;
    end
  end

endmodule
