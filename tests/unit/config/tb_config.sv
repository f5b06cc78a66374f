// ==============================================================
// tb_config.sv
// Configuration crossing and reciprocal testbench
// ==============================================================

module tb_config;

  import zbsy_pkg::*;

  // ------------------------------------------------------------
  // Clocks, resets and DUT
  // ------------------------------------------------------------

  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  always #5.0 ring_clk = ~ring_clk;
  always #0.4705 clk = ~clk;

  zbsy_reset_sync u_reset_clk (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  zbsy_reset_sync u_reset_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         cfg_req;
  logic         cfg_ack;
  logic [114:0] cfg_committed;
  logic         sts_req;
  logic         sts_ack;
  logic [119:0] sts_snapshot;

  zbsy_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_req        (cfg_req),
    .cfg_ack_async  (cfg_ack),
    .cfg_committed  (cfg_committed),
    .sts_req_async  (sts_req),
    .sts_ack        (sts_ack),
    .sts_snapshot   (sts_snapshot)
  );

  logic        act_enable;
  logic [10:0] act_len;
  logic [18:0] act_recip;
  logic [10:0] act_wstart;
  logic [11:0] act_wlen;
  logic [15:0] act_thresh;
  logic [63:0] act_uw;
  logic [15:0] det_count = '0;
  logic [15:0] miss_count = '0;
  logic [15:0] drop_count = '0;
  logic [15:0] last_delta = '0;
  logic [15:0] last_rate = '0;
  logic [15:0] last_freq = '0;
  logic [15:0] last_phase = '0;
  logic [6:0]  last_slot = '0;

  zbsy_config u_config (
    .clk            (clk),
    .rst            (rst),
    .ring_rst_async (ring_rst),
    .scan_en        (1'b0),
    .cfg_req_async  (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_committed  (cfg_committed),
    .sts_req        (sts_req),
    .sts_ack_async  (sts_ack),
    .sts_snapshot   (sts_snapshot),
    .act_enable     (act_enable),
    .act_len        (act_len),
    .act_recip      (act_recip),
    .act_wstart     (act_wstart),
    .act_wlen       (act_wlen),
    .act_thresh     (act_thresh),
    .act_uw         (act_uw),
    .det_count      (det_count),
    .miss_count     (miss_count),
    .drop_count     (drop_count),
    .last_delta     (last_delta),
    .last_rate      (last_rate),
    .last_freq      (last_freq),
    .last_phase     (last_phase),
    .last_slot      (last_slot)
  );

  // ------------------------------------------------------------
  // Divider sweep instance
  // ------------------------------------------------------------

  logic        sweep_start = 1'b0;
  logic [10:0] sweep_len = '0;
  logic        sweep_done;
  logic [18:0] sweep_recip;

  zbsy_recip u_sweep (
    .clk   (clk),
    .rst   (rst),
    .start (sweep_start),
    .len   (sweep_len),
    .done  (sweep_done),
    .recip (sweep_recip)
  );

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h want %0h", what, got, want);
    end
  endtask

  function automatic logic [18:0] expected_recip(input int len);
    longint distance;
    distance = longint'(len) - 32;
    return 19'(((64'd1 << 25) + distance) / (2 * distance));
  endfunction

  // Active-set loads and their latency from the request
  int     act_loads = 0;
  realtime req_rise = 0;
  realtime load_latency = 0;

  always @(posedge cfg_req) begin
    req_rise = $realtime;
  end

  always @(posedge clk) begin
    if (u_config.cfg_load) begin
      act_loads <= act_loads + 1;
      load_latency = $realtime - req_rise;
    end
  end

  // ------------------------------------------------------------
  // Ring access
  // ------------------------------------------------------------

  task automatic frame(input logic [7:0] cmd, input logic [7:0] data, output logic [7:0] data_out);
    logic [7:0] bytes_in[3];
    bytes_in = '{8'h00, cmd, data};
    for (int i = 0; i <= 3; i++) begin
      @(negedge ring_clk);
      if (i == 3) begin
        data_out = ring_out_data;
      end
      ring_in_valid = (i < 3);
      ring_in_data  = (i < 3) ? bytes_in[i] : 8'h00;
    end
    @(negedge ring_clk);
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [7:0] data);
    logic [7:0] unused_data;
    frame({1'b0, addr}, data, unused_data);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [7:0] data);
    frame({1'b1, addr}, 8'h00, data);
  endtask

  task automatic wait_idle();
    logic [7:0] status;
    for (int i = 0; i < 64; i++) begin
      read_reg(7'h01, status);
      if (!status[0]) begin
        return;
      end
    end
    check("pending clears", 1'b1, 1'b0);
  endtask

  task automatic commit_set(input logic enable, input logic [10:0] len, input logic [10:0] wstart,
                            input logic [11:0] wlen, input logic [15:0] thresh,
                            input logic [63:0] uw);
    write_reg(7'h02, len[7:0]);
    write_reg(7'h03, {5'd0, len[10:8]});
    write_reg(7'h04, wstart[7:0]);
    write_reg(7'h05, {5'd0, wstart[10:8]});
    write_reg(7'h06, wlen[7:0]);
    write_reg(7'h07, {4'd0, wlen[11:8]});
    write_reg(7'h08, thresh[7:0]);
    write_reg(7'h09, thresh[15:8]);
    for (int i = 0; i < 8; i++) begin
      write_reg(7'(7'h0A + i), uw[8*i +: 8]);
    end
    write_reg(7'h00, {6'd0, 1'b1, enable});
    wait_idle();
  endtask

  task automatic check_active(input string what, input logic enable, input logic [10:0] len,
                              input logic [10:0] wstart, input logic [11:0] wlen,
                              input logic [15:0] thresh, input logic [63:0] uw,
                              input logic [18:0] recip);
    check({what, " enable"}, act_enable, enable);
    check({what, " len"}, act_len, len);
    check({what, " wstart"}, act_wstart, wstart);
    check({what, " wlen"}, act_wlen, wlen);
    check({what, " thresh"}, act_thresh, thresh);
    check({what, " uw"}, act_uw, uw);
    check({what, " recip"}, act_recip, recip);
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  int          lengths[8] = '{96, 98, 128, 200, 512, 700, 1022, 1024};
  int          loads_before;
  logic [7:0]  byte_lo;
  logic [7:0]  byte_hi;
  logic [63:0] uw;
  realtime     reset_release;
  realtime     reload_time;

  initial begin
    #20;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    check_active("reset", 1'b0, DEFAULT_LEN, DEFAULT_WSTART, DEFAULT_WLEN, DEFAULT_THRESH,
                 DEFAULT_UW, DEFAULT_RECIP);

    // Reload of the default committed set after power-up
    wait (u_config.reload_q === 1'b0);
    repeat (8) @(negedge ring_clk);
    check("power-up reload loads once", act_loads, 1);
    check_active("power-up reload", 1'b0, DEFAULT_LEN, DEFAULT_WSTART, DEFAULT_WLEN,
                 DEFAULT_THRESH, DEFAULT_UW, DEFAULT_RECIP);
    check("reload leaves ring idle", u_ring.pending_q, 1'b0);

    // Commits through the crossing
    foreach (lengths[i]) begin
      uw = {32'hC0DE_0000 | 32'(i), 32'(lengths[i])};
      loads_before = act_loads;
      commit_set(i[0], 11'(lengths[i]), 11'(i * 3), 12'(lengths[i] / 2), 16'(16'h0100 + i), uw);
      check("one load per commit", act_loads, loads_before + 1);
      check_active($sformatf("L %0d", lengths[i]), i[0], 11'(lengths[i]), 11'(i * 3),
                   12'(lengths[i] / 2), 16'(16'h0100 + i), uw, expected_recip(lengths[i]));
    end
    $display("config: request to active set %0.1f ns", load_latency);

    // Status through the crossing
    det_count  = 16'h1201;
    miss_count = 16'h3403;
    drop_count = 16'h5605;
    last_delta = 16'h7807;
    last_rate  = 16'h9A09;
    last_freq  = 16'hBC0B;
    last_phase = 16'hDE0D;
    last_slot  = 7'h6F;
    repeat (40) @(negedge ring_clk);
    for (int a = 0; a < 7; a++) begin
      read_reg(7'(7'h20 + 2 * a), byte_lo);
      read_reg(7'(7'h21 + 2 * a), byte_hi);
      check($sformatf("status field %0d", a), {byte_hi, byte_lo},
            16'(16'h1201 + a * 16'h2202));
    end
    read_reg(7'h2E, byte_lo);
    check("status slot", byte_lo, 8'h6F);

    // clk reset alone, then reload of the committed set
    loads_before = act_loads;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check_active("clk reset", 1'b0, DEFAULT_LEN, DEFAULT_WSTART, DEFAULT_WLEN,
                 DEFAULT_THRESH, DEFAULT_UW, DEFAULT_RECIP);
    check("reload flag set", u_config.reload_q, 1'b1);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reset_release = $realtime;
    wait (act_loads == loads_before + 1);
    reload_time = $realtime - reset_release;
    @(negedge clk);
    check_active("reload", 1'b1, 11'd1024, 11'd21, 12'd512, 16'h0107,
                 {32'hC0DE_0007, 32'd1024}, expected_recip(1024));
    $display("config: clk reset release to reload %0.1f ns", reload_time);
    repeat (40) @(negedge ring_clk);
    check("single reload", act_loads, loads_before + 1);
    check("ring idle after reload", u_ring.pending_q, 1'b0);

    // Ring reset alone keeps the active set
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(negedge ring_clk);
    check_active("ring reset", 1'b1, 11'd1024, 11'd21, 12'd512, 16'h0107,
                 {32'hC0DE_0007, 32'd1024}, expected_recip(1024));
    read_reg(7'h20, byte_lo);
    check("status refilled after ring reset", byte_lo, 8'h01);

    // Ring reset during the reciprocal: withdrawn before the load
    loads_before = act_loads;
    write_reg(7'h02, 8'hC8);
    write_reg(7'h03, 8'h00);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_data  = 8'h03;
    ring_rst_n    = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    wait (u_config.busy_q === 1'b1);
    wait (u_config.busy_q === 1'b0);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(negedge ring_clk);
    check("withdrawn request loads nothing", act_loads, loads_before);
    check("active len kept", act_len, 11'd1024);
    check("no acknowledge left", cfg_ack, 1'b0);

    // Divider alone over every valid L
    for (int len = 96; len <= 1024; len += 2) begin
      @(negedge clk);
      sweep_start = 1'b1;
      sweep_len   = 11'(len);
      @(negedge clk);
      sweep_start = 1'b0;
      wait (sweep_done === 1'b1);
      @(negedge clk);
      check($sformatf("RD for L %0d", len), sweep_recip, expected_recip(len));
    end

    $display("config: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("config: timeout");
    $display("config: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
