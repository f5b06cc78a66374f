// ==============================================================
// zbsy_x_tb.sv
// Four-state check of outputs after reset
// ==============================================================

`timescale 1ns/1ps

module zbsy_x_tb;

  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 200;
  localparam int  RING_RESET   = 3;
  localparam real RING_PERIOD  = 10.0;
  localparam real RING_PHASE   = 3.217;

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

  real period_ns = 0.941;
  real clk_high  = 0.470;
  real clk_low   = 0.471;
  int  errors    = 0;
  int  checked   = 0;
  int  ring_checked = 0;
  bit  done      = 1'b0;

  function automatic void complain(string text);
    errors++;
    if (errors <= 8) $display("mismatch %0d: %s", errors, text);
  endfunction

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  task automatic run_clk();
    forever begin
      #(clk_low)  clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  // ------------------------------------------------------------
  // Ring domain: reset, release, idle
  // ------------------------------------------------------------

  // The first ring edge samples the reset low, so outputs are judged
  // from the third edge on.
  task automatic ring_side();
    int edge_count = 0;
    forever begin
      @(posedge ring_clk);
      edge_count++;
      #(RING_PERIOD / 4.0);
      if (edge_count == RING_RESET) ring_rst_n = 1'b1;
      #(RING_PERIOD / 2.0);
      if (edge_count >= 3 && !done) begin
        ring_checked++;
        if ($isunknown(ring_out_valid) || ring_out_valid !== 1'b0)
          complain($sformatf("ring_out_valid %b at ring edge %0d", ring_out_valid, edge_count));
      end
    end
  endtask

  // ------------------------------------------------------------
  // clk domain
  // ------------------------------------------------------------

  initial begin
    int period_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high  = (period_ps / 2) / 1000.0;
    clk_low   = (period_ps - period_ps / 2) / 1000.0;

    fork
      run_clk();
      run_ring_clk();
      ring_side();
    join_none

    // edge 0 samples rst_n low, registers reset at edge 2
    for (int c = 0; c < RESET_CYCLES + IDLE_CYCLES; c++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (c == RESET_CYCLES) rst_n = 1'b1;
      #(period_ns / 2.0);
      if (c >= 2) begin
        checked++;
        if ($isunknown({sym_tvalid, sym_tlast, sym_tuser, sym_tdata}))
          complain($sformatf("cycle %0d: unknown output valid %b last %b user %h data %h",
                             c, sym_tvalid, sym_tlast, sym_tuser, sym_tdata));
        else if ({sym_tvalid, sym_tlast, sym_tuser, sym_tdata} != '0)
          complain($sformatf("cycle %0d: expected idle zeros, actual valid %b last %b user %h data %h",
                             c, sym_tvalid, sym_tlast, sym_tuser, sym_tdata));
        if ({thru_out_tvalid, thru_out_tdata} !== '0)
          complain($sformatf("cycle %0d: through bus %b %h, expected zeros", c, thru_out_tvalid, thru_out_tdata));
      end
    end
    done = 1'b1;

    $display("reset check: %0d clk cycles and %0d ring cycles checked, %0d mismatches", checked, ring_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d unknown or non-idle outputs after reset", errors);
    end
    $finish;
  end

endmodule
