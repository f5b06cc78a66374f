// ==============================================================
// zbsy_gate_thru_tb.sv
// Through-bus bench for the placed or routed netlist
// ==============================================================

`timescale 1ns/1ps

module zbsy_gate_thru_tb;

  localparam int  WIDTH       = 257;
  localparam real RING_PERIOD = 10.0;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic [63:0]  smp_tdata      = '0;
  logic         smp_tvalid     = 1'b0;
  logic         slot_start     = 1'b0;
  logic [255:0] thru_in_tdata  = '0;
  logic         thru_in_tvalid = 1'b0;
  logic [255:0] thru_out_tdata;
  logic         thru_out_tvalid;
  logic [39:0]  sym_tdata;
  logic         sym_tvalid;
  logic         sym_tlast;
  logic [7:0]   sym_tuser;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_in_valid  = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  zonda_bsy dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_tdata       (smp_tdata),
    .smp_tvalid      (smp_tvalid),
    .slot_start      (slot_start),
    .thru_in_tdata   (thru_in_tdata),
    .thru_in_tvalid  (thru_in_tvalid),
    .thru_out_tdata  (thru_out_tdata),
    .thru_out_tvalid (thru_out_tvalid),
    .sym_tdata       (sym_tdata),
    .sym_tvalid      (sym_tvalid),
    .sym_tlast       (sym_tlast),
    .sym_tuser       (sym_tuser),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------

  int unsigned seed = 1;
  int  cycles       = 3000;
  real period_ns    = 0.941;
  int  errors       = 0;
  int  checked      = 0;

  logic [WIDTH-1:0] sent [4];
  logic [WIDTH-1:0] bad_bits  = '0;
  logic [WIDTH-1:0] seen_high = '0;
  logic [WIDTH-1:0] seen_low  = '0;

  // ------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------

  task automatic run_clk();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  endtask

  // The bus must flow through a reset of either domain, so both are
  // pulsed while it runs.
  function automatic logic clk_reset_line(int c);
    return !(c < 8 || (c >= cycles / 3 && c < cycles / 3 + 40));
  endfunction

  task automatic run_ring_reset();
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    #(cycles * period_ns / 2.0);
    @(posedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------
  // Drive and check
  // ------------------------------------------------------------

  task automatic drive(int c);
    logic [WIDTH-1:0] word;
    for (int w = 0; w < 8; w++) word[32*w +: 32] = $urandom;
    word[256] = 1'($urandom);
    {thru_in_tvalid, thru_in_tdata} = word;
    sent[c % 4] = word;

    rst_n         = clk_reset_line(c);
    smp_tdata     = {$urandom, $urandom};
    smp_tvalid    = 1'($urandom);
    slot_start    = 1'($urandom);
    scan_in       = 16'($urandom);
    ring_in_data  = 8'($urandom);
    ring_in_valid = 1'($urandom);
  endtask

  // Every bit must show the word driven exactly two cycles earlier
  task automatic check(int c);
    logic [WIDTH-1:0] got;
    logic [WIDTH-1:0] want;
    logic [WIDTH-1:0] diff;

    if (c < 2) return;
    got  = {thru_out_tvalid, thru_out_tdata};
    want = sent[(c - 2) % 4];
    diff = got ^ want;
    checked++;
    seen_high |= got & ~diff;
    seen_low  |= ~got & ~diff;
    if (got !== want) begin
      bad_bits |= diff;
      errors++;
      if (errors <= 4)
        $display("mismatch: cycle %0d: %0d bits differ from the word of cycle %0d, first %0d",
                 c, $countones(diff), c - 2, first_set(diff));
    end
  endtask

  function automatic int first_set(logic [WIDTH-1:0] bits);
    for (int b = 0; b < WIDTH; b++)
      if (bits[b] !== 1'b0) return b;
    return -1;
  endfunction

  // ------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) sent[i] = '0;

    fork
      run_clk();
      run_ring_clk();
      run_ring_reset();
    join_none

    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      drive(c);
      #(period_ns / 2.0);
      check(c);
    end

    if ((seen_high & seen_low) !== '1) begin
      $display("mismatch: %0d bits never carried both values", WIDTH - $countones(seen_high & seen_low));
      errors++;
    end
    $display("thru: %0d cycles checked, %0d bits, %0d cycles with mismatches, %0d bits wrong",
             checked, WIDTH, errors, $countones(bad_bits));
    for (int b = 0; b < WIDTH; b++)
      if (bad_bits[b]) $display("thru: bit %0d wrong", b);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d through-bus mismatches", errors);
    end
    $finish;
  end

endmodule
