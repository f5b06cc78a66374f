// ==============================================================
// zbsy_idle_tb.sv
// Configured block with clocks running and no traffic
// ==============================================================

`timescale 1ns/1ps

module zbsy_idle_tb;

  localparam real RING_PERIOD  = 10.0;
  localparam real RING_PHASE   = 3.217;
  localparam int  MAX_RING_OPS = 4096;
  localparam int  RESET_CYCLES = 8;
  localparam int  STATUS_READS = 64;

  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h03;

  localparam logic [6:0] ADDR_CTRL   = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;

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
  // Run settings
  // ------------------------------------------------------------

  logic [63:0] ring [MAX_RING_OPS];

  string ring_file   = "tests/cases/workload/ring.hex";
  real   period_ns   = 0.941;
  real   idle_from   = 3000.0;
  real   idle_to     = 5000.0;
  real   clk_high    = 0.470;
  real   clk_low     = 0.471;
  int    errors      = 0;
  int    frames      = 0;
  int    idle_cycles = 0;
  bit    idle        = 1'b0;

  function automatic void mismatch(string text);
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
  // Ring frames
  // ------------------------------------------------------------

  // Bytes change a quarter period after the ring edge, and the DATA
  // byte is taken at three quarters of the cycle in which it returns.
  task automatic ring_frame(logic [7:0] command, logic [7:0] data, output logic [7:0] returned);
    logic [7:0] bytes [3];

    bytes[0] = 8'h00;
    bytes[1] = command;
    bytes[2] = data;
    for (int k = 0; k < 3; k++) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[k];
    end
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    #(RING_PERIOD / 2.0);
    returned = ring_out_valid ? ring_out_data : 8'hxx;
    frames++;
  endtask

  task automatic configure();
    logic [7:0] returned;
    int         reads;

    for (int n = 0; n < MAX_RING_OPS && ring[n][31:24] != OP_END; n++) begin
      case (ring[n][31:24])
        OP_WRITE: begin
          ring_frame({1'b0, ring[n][22:16]}, ring[n][15:8], returned);
          if (returned !== ring[n][15:8])
            mismatch($sformatf("write of %h to %h returned %h", ring[n][15:8], ring[n][22:16], returned));
        end
        OP_WAIT_IDLE: begin
          reads = 0;
          do begin
            ring_frame({1'b1, ADDR_STATUS}, 8'h00, returned);
            reads++;
          end while (returned[0] !== 1'b0 && reads < STATUS_READS);
          if (returned[0] !== 1'b0)
            mismatch($sformatf("PENDING still set after %0d status reads", reads));
        end
        default: return;
      endcase
    end
  endtask

  // ------------------------------------------------------------
  // Idle checks
  // ------------------------------------------------------------

  always @(posedge clk) begin
    if (idle) begin
      idle_cycles++;
      if (sym_tvalid !== 1'b0 || sym_tdata !== '0)
        mismatch($sformatf("symbol output active at %.1f ns", $realtime));
      if (thru_out_tvalid !== 1'b0 || thru_out_tdata !== '0)
        mismatch($sformatf("through bus not idle at %.1f ns", $realtime));
    end
  end

  // ------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------

  initial begin
    int         period_ps;
    logic [7:0] returned;

    void'($value$plusargs("ring=%s", ring_file));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("idle_from_ns=%f", idle_from));
    void'($value$plusargs("idle_to_ns=%f", idle_to));

    period_ps = int'(period_ns * 1000.0);
    clk_high  = (period_ps / 2) / 1000.0;
    clk_low   = (period_ps - period_ps / 2) / 1000.0;

    for (int n = 0; n < MAX_RING_OPS; n++) ring[n] = '0;
    $readmemh(ring_file, ring);
    if (ring[0][31:24] != OP_WRITE) begin
      $display("idle: no ring writes in %s", ring_file);
      $display("BENCH FAIL");
      $finish;
    end

    $display("idle: configuration from %s, period %.3f ns, idle from %.1f to %.1f ns",
             ring_file, period_ns, idle_from, idle_to);

    fork
      run_clk();
      run_ring_clk();
    join_none

    // both resets, then the configuration
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);

    configure();
    ring_frame({1'b1, ADDR_CTRL}, 8'h00, returned);
    if (returned !== 8'h01)
      mismatch($sformatf("CTRL reads %h after the configuration, expected ENABLE alone", returned));
    $display("idle: %0d frames, configured at %.1f ns", frames, $realtime);
    if ($realtime > idle_from)
      mismatch($sformatf("configuration ended at %.1f ns, after the idle window opens", $realtime));

    if ($realtime < idle_from) #(idle_from - $realtime);
    idle = 1'b1;
    #(idle_to - idle_from);

    $display("idle: %0d clk cycles checked, %0d mismatches", idle_cycles, errors);
    if (errors == 0 && idle_cycles > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in the idle run", errors);
    end
    $finish;
  end

endmodule
