// ==============================================================
// tb_front.sv
// Front end played from model pins, events logged
// ==============================================================

`timescale 1ns / 1ps

module tb_front;

  import zbsy_pkg::*;

  logic                         clk = 1'b0;
  logic                         rst;
  logic [63:0]                  smp_tdata;
  logic                         smp_tvalid;
  logic                         slot_start;
  logic                         act_enable;
  logic [10:0]                  act_len;
  logic [18:0]                  act_recip;
  logic [10:0]                  act_wstart;
  logic [11:0]                  act_wlen;
  logic [15:0]                  act_thresh;
  logic [63:0]                  act_uw;
  logic [NUM_BUFFERS-1:0]       drain_done;

  logic [NUM_BUFFERS-1:0]       buf_wr_en;
  logic [8:0]                   buf_wr_addr;
  logic [63:0]                  buf_wr_data;
  logic [NUM_BUFFERS-1:0][63:0] edge_before;
  logic [NUM_BUFFERS-1:0][63:0] edge_after;
  logic                         est_valid;
  logic [1:0]                   est_buf;
  logic [POS_BITS-1:0]          est_start;
  logic [PERIOD_BITS-1:0]       est_period;
  logic [PHASE_BITS-1:0]        est_phase;
  logic [DPHI_BITS-1:0]         est_dphi;
  logic [LEN_BITS-1:0]          est_len;
  logic [9:0]                   est_nw;
  logic [SLOT_BITS-1:0]         est_slot;
  logic [15:0]                  det_count;
  logic [15:0]                  miss_count;
  logic [15:0]                  drop_count;
  logic [15:0]                  last_delta;
  logic [15:0]                  last_rate;
  logic [15:0]                  last_freq;
  logic [15:0]                  last_phase;
  logic [6:0]                   last_slot;

  always #0.5 clk = ~clk;

  zbsy_front dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .smp_tdata   (smp_tdata),
    .smp_tvalid  (smp_tvalid),
    .slot_start  (slot_start),
    .act_enable  (act_enable),
    .act_len     (act_len),
    .act_recip   (act_recip),
    .act_wstart  (act_wstart),
    .act_wlen    (act_wlen),
    .act_thresh  (act_thresh),
    .act_uw      (act_uw),
    .buf_wr_en   (buf_wr_en),
    .buf_wr_addr (buf_wr_addr),
    .buf_wr_data (buf_wr_data),
    .edge_before (edge_before),
    .edge_after  (edge_after),
    .est_valid   (est_valid),
    .est_buf     (est_buf),
    .est_start   (est_start),
    .est_period  (est_period),
    .est_phase   (est_phase),
    .est_dphi    (est_dphi),
    .est_len     (est_len),
    .est_nw      (est_nw),
    .est_slot    (est_slot),
    .drain_done  (drain_done),
    .det_count   (det_count),
    .miss_count  (miss_count),
    .drop_count  (drop_count),
    .last_delta  (last_delta),
    .last_rate   (last_rate),
    .last_freq   (last_freq),
    .last_phase  (last_phase),
    .last_slot   (last_slot)
  );

  // ------------------------------------------------------------
  // Stimulus, one line per cycle
  // ------------------------------------------------------------

  // {drain_done, rst, slot_start, tvalid, data, enable, len, recip, wstart, wlen, thresh, uw}
  logic [203:0] lines [0:262143];
  integer       count;
  integer       out;
  integer       cycle = -1;

  initial begin
    if (!$value$plusargs("count=%d", count)) count = 0;
    $readmemh("lines.hex", lines);
    out = $fopen("events.txt", "w");
    for (integer d = 0; d < count; d++) begin
      @(negedge clk);
      {drain_done, rst, slot_start, smp_tvalid, smp_tdata, act_enable, act_len, act_recip,
       act_wstart, act_wlen, act_thresh, act_uw} = lines[d];
    end
    @(negedge clk);
    $fwrite(out, "end %0d %0d %0d %0d %0d %0d %0d %0d\n", det_count, miss_count, drop_count,
            last_delta, last_rate, last_freq, last_phase, last_slot);
    $fclose(out);
    $finish;
  end

  // ------------------------------------------------------------
  // Event log
  // ------------------------------------------------------------

  // Each posedge closes the cycle numbered before it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (est_valid) begin
      $fwrite(out, "est %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, est_buf, est_start,
              est_period, est_phase, est_dphi, est_len, est_nw, est_slot);
    end
    if (dut.reject_now) begin
      $fwrite(out, "reject %0d %0d %0d\n", cycle, dut.reject_buf[dut.REJECT_DELAY-1],
              dut.reject_late[dut.REJECT_DELAY-1]);
    end
    if (dut.tap_drop) begin
      $fwrite(out, "tap %0d %0d\n", cycle, dut.tap_buf);
    end
    if (dut.slot_dropped) begin
      $fwrite(out, "slotdrop %0d\n", cycle);
    end
    if (dut.u_ingest.fill_open) begin
      $fwrite(out, "open %0d %0d\n", cycle, dut.u_ingest.open_buf);
    end
  end

endmodule
