// ==============================================================
// zbsy_buffer.sv
// Sample buffer on one 256x128 SRAM, derivative
// ==============================================================

module zbsy_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en0,
  input  logic [7:0]  rd_addr0,
  input  logic        rd_en1,
  input  logic [7:0]  rd_addr1,
  output logic [63:0] rd_data0,
  output logic [63:0] rd_data1
);

  // Word w sits in pair w div 2, even words in bits 63:0. The word
  // requests are those of a two-bank buffer: rd_en0 asks for an even
  // word and rd_en1 for an odd word, each by its pair address.

  // ------------------------------------------------------------
  // Write data and held word
  // ------------------------------------------------------------

  // Every word is written in the cycle of its own write request. An
  // even word goes into both halves of its pair and is held, so that
  // its odd partner can rewrite the pair whole: the SRAM has no write
  // mask, and the buffer never sees where a fill ends.
  logic        even_write;
  logic        wr_gclk;
  logic        held_gclk;
  logic [63:0] wd_odd_q;
  logic [63:0] held_q;

  assign even_write = wr_en & ~wr_addr[0];

  zbsy_clock_gate u_wr_gate (
    .clk     (clk),
    .enable  (wr_en),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (wr_gclk)
  );

  zbsy_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (even_write),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (held_gclk)
  );

  always_ff @(posedge wr_gclk) begin
    wd_odd_q <= wr_data;
  end

  always_ff @(posedge held_gclk) begin
    held_q <= wr_data;
  end

  // ------------------------------------------------------------
  // Pair requests
  // ------------------------------------------------------------

  // Tags of the pair window: the newest pair read and the pair before
  // it, of which only the odd word is kept. A write clears both.
  logic [7:0] newest_addr_q;
  logic       newest_ok_q;
  logic [7:0] older_addr_q;
  logic       older_ok_q;

  logic       even_newest;
  logic       odd_newest;
  logic       odd_older;
  logic       even_miss;
  logic       odd_miss;
  logic       pair_read;
  logic [7:0] pair_addr;
  logic       odd_from_older;

  assign even_newest = newest_ok_q && rd_addr0 == newest_addr_q;
  assign odd_newest  = newest_ok_q && rd_addr1 == newest_addr_q;
  assign odd_older   = older_ok_q && rd_addr1 == older_addr_q;
  assign even_miss   = rd_en0 && !even_newest;
  assign odd_miss    = rd_en1 && !odd_newest && !odd_older;
  assign pair_read   = even_miss || odd_miss;

  // Two missing pairs come only with a priming read of an odd word
  // wb0, whose pair is the lower one and the only one that the window
  // keeps
  assign pair_addr = odd_miss ? rd_addr1 : rd_addr0;

  // Where the odd word stands once this cycle's read is captured
  assign odd_from_older = pair_read ? rd_addr1 != pair_addr : !odd_newest;

  // ------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------

  logic [7:0] addr_q;
  logic       ce_q;
  logic       we_q;
  logic       rd_valid_q;

  // Closed only when the pin registers and the read flag already hold
  // 0 and no request arrives
  logic request_enable;
  logic request_gclk;

  assign request_enable = wr_en | rd_en0 | rd_en1 | ce_q | rd_valid_q;

  zbsy_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_enable),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (request_gclk)
  );

  // Write wins over read
  always_ff @(posedge request_gclk) begin
    if (rst) begin
      ce_q        <= 1'b0;
      we_q        <= 1'b0;
      rd_valid_q  <= 1'b0;
      newest_ok_q <= 1'b0;
      older_ok_q  <= 1'b0;
    end else begin
      ce_q       <= wr_en | pair_read;
      we_q       <= wr_en;
      rd_valid_q <= ce_q & ~we_q;
      if (wr_en) begin
        newest_ok_q <= 1'b0;
        older_ok_q  <= 1'b0;
      end else if (pair_read) begin
        newest_ok_q <= 1'b1;
        older_ok_q  <= newest_ok_q;
      end
    end
    addr_q <= wr_en ? wr_addr[8:1] : pair_addr;
    if (!wr_en && pair_read) begin
      newest_addr_q <= pair_addr;
      older_addr_q  <= newest_addr_q;
    end
  end

  // ------------------------------------------------------------
  // SRAM
  // ------------------------------------------------------------

  logic [127:0] rd_out;

  fakeram_256x128 u_bank (
    .rd_out  (rd_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   ({wd_odd_q, held_q}),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // ------------------------------------------------------------
  // Pair window
  // ------------------------------------------------------------

  logic [127:0] newest_q;
  logic [63:0]  older_odd_q;
  logic         read_gclk;

  zbsy_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (rd_valid_q),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (read_gclk)
  );

  // The gate opens exactly in the cycle after a read
  always_ff @(posedge read_gclk) begin
    newest_q    <= rd_out;
    older_odd_q <= newest_q[127:64];
  end

  // Odd-word select, from the request to the capture
  logic [2:0] odd_older_pipe;

  always_ff @(posedge clk) begin
    odd_older_pipe <= {odd_older_pipe[1:0], odd_from_older};
  end

  assign rd_data0 = newest_q[63:0];
  assign rd_data1 = odd_older_pipe[2] ? older_odd_q : newest_q[127:64];

  // Checks begin once a reset has acted. The flag is a two-state bit,
  // so it starts at 0 also in a run from a random start state, and
  // synthesis drops it with the assertions that read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // One access a cycle, and an even word never wanted from the older
  // pair, whose even half the window does not keep
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(wr_en && (rd_en0 || rd_en1)));
      assert (!(rd_en0 && !even_newest && older_ok_q && rd_addr0 == older_addr_q));
      assert (!(even_miss && odd_miss) || rd_addr0 == rd_addr1 || rd_addr0 == rd_addr1 + 8'd1);
    end
  end

endmodule
