// ==============================================================
// tb_drain.sv
// Drain testbench with three sample buffers
// ==============================================================

`timescale 1ns / 1ps

module tb_drain #(
  parameter int LANES = 2
);

  import zbsy_pkg::*;

  // ------------------------------------------------------------
  // Clock, buffers and DUT
  // ------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic [NUM_BUFFERS-1:0]       wr_en = '0;
  logic [8:0]                   wr_addr = '0;
  logic [63:0]                  wr_data = '0;
  logic [NUM_BUFFERS-1:0]       rd_en0;
  logic [NUM_BUFFERS-1:0]       rd_en1;
  logic [NUM_BUFFERS-1:0][7:0]  rd_addr0;
  logic [NUM_BUFFERS-1:0][7:0]  rd_addr1;
  logic [NUM_BUFFERS-1:0][63:0] rd_data0;
  logic [NUM_BUFFERS-1:0][63:0] rd_data1;
  logic [NUM_BUFFERS-1:0][63:0] edge_before = '0;
  logic [NUM_BUFFERS-1:0][63:0] edge_after = '0;
  logic [NUM_BUFFERS-1:0]       drain_done;

  for (genvar b = 0; b < NUM_BUFFERS; b++) begin : g_buffer
    zbsy_buffer u_buffer (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (1'b0),
      .wr_en    (wr_en[b]),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data),
      .rd_en0   (rd_en0[b]),
      .rd_addr0 (rd_addr0[b]),
      .rd_en1   (rd_en1[b]),
      .rd_addr1 (rd_addr1[b]),
      .rd_data0 (rd_data0[b]),
      .rd_data1 (rd_data1[b])
    );
  end

  logic                   est_valid = 1'b0;
  logic [1:0]             est_buf = '0;
  logic [POS_BITS-1:0]    est_start = '0;
  logic [PERIOD_BITS-1:0] est_period = '0;
  logic [PHASE_BITS-1:0]  est_phase = '0;
  logic [DPHI_BITS-1:0]   est_dphi = '0;
  logic [LEN_BITS-1:0]    est_len = '0;
  logic [9:0]             est_nw = '0;
  logic [SLOT_BITS-1:0]   est_slot = '0;
  logic [39:0]            sym_tdata;
  logic                   sym_tvalid;
  logic                   sym_tlast;
  logic [7:0]             sym_tuser;

  zbsy_drain #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .est_valid    (est_valid),
    .est_buf      (est_buf),
    .est_start    (est_start),
    .est_period   (est_period),
    .est_phase    (est_phase),
    .est_dphi     (est_dphi),
    .est_len      (est_len),
    .est_nw       (est_nw),
    .est_slot     (est_slot),
    .buf_rd_en0   (rd_en0),
    .buf_rd_addr0 (rd_addr0),
    .buf_rd_en1   (rd_en1),
    .buf_rd_addr1 (rd_addr1),
    .buf_rd_data0 (rd_data0),
    .buf_rd_data1 (rd_data1),
    .edge_before  (edge_before),
    .edge_after   (edge_after),
    .drain_done   (drain_done),
    .sym_tdata    (sym_tdata),
    .sym_tvalid   (sym_tvalid),
    .sym_tlast    (sym_tlast),
    .sym_tuser    (sym_tuser)
  );

  // ------------------------------------------------------------
  // Fill, then one stimulus line per cycle
  // ------------------------------------------------------------

  // Stimulus: {rst, est_valid, buf, start, period, phase, dphi, len, nw, slot}
  logic [63:0]  words [NUM_BUFFERS * 512];
  logic [63:0]  edges [2 * NUM_BUFFERS];
  logic [135:0] lines [200000];
  string        folder;
  int           count;
  int           out_file;

  initial begin
    if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "dir and count plusargs required");
    end
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/edges.hex"}, edges);
    $readmemh({folder, "/stim.hex"}, lines, 0, count - 1);
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      edge_before[b] = edges[2 * b];
      edge_after[b]  = edges[2 * b + 1];
    end

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      for (int w = 0; w < 512; w++) begin
        @(posedge clk);
        #0.1;
        wr_en      = '0;
        wr_en[b]   = 1'b1;
        wr_addr    = 9'(w);
        wr_data    = words[512 * b + w];
      end
    end
    @(posedge clk);
    #0.1;
    wr_en = '0;
    repeat (4) @(posedge clk);

    // Outputs are logged for the cycle that follows each edge
    out_file = $fopen({folder, "/out.hex"}, "w");
    for (int cycle = 0; cycle < count; cycle++) begin
      @(posedge clk);
      #0.1;
      $fwrite(out_file, "%h %h %h %h %h\n", drain_done, sym_tvalid, sym_tlast,
              sym_tuser, sym_tdata);
      {rst, est_valid, est_buf, est_start, est_period, est_phase, est_dphi,
       est_len, est_nw, est_slot} = lines[cycle];
    end
    $fclose(out_file);
    $finish;
  end

endmodule
