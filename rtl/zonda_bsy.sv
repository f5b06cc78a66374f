// ==============================================================
// zonda_bsy.sv
// Burst synchronizer top level
// ==============================================================

module zonda_bsy #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  smp_tdata,
  input  logic         smp_tvalid,
  input  logic         slot_start,

  input  logic [255:0] thru_in_tdata,
  input  logic         thru_in_tvalid,
  output logic [255:0] thru_out_tdata,
  output logic         thru_out_tvalid,

  output logic [39:0]  sym_tdata,
  output logic         sym_tvalid,
  output logic         sym_tlast,
  output logic [7:0]   sym_tuser,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import zbsy_pkg::*;

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  logic rst;
  logic ring_rst;

  zbsy_reset_sync u_reset_clk (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (rst)
  );

  zbsy_reset_sync u_reset_ring (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .rst     (ring_rst)
  );

  // ------------------------------------------------------------
  // Through bus
  // ------------------------------------------------------------

  zbsy_thru u_thru (
    .clk        (clk),
    .in_tdata   (thru_in_tdata),
    .in_tvalid  (thru_in_tvalid),
    .out_tdata  (thru_out_tdata),
    .out_tvalid (thru_out_tvalid)
  );

  // ------------------------------------------------------------
  // Configuration ring and crossings
  // ------------------------------------------------------------

  logic         cfg_req;
  logic         cfg_ack;
  logic [114:0] cfg_committed;
  logic         sts_req;
  logic         sts_ack;
  logic [119:0] sts_snapshot;

  zbsy_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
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

  logic [15:0] det_count;
  logic [15:0] miss_count;
  logic [15:0] drop_count;
  logic [15:0] last_delta;
  logic [15:0] last_rate;
  logic [15:0] last_freq;
  logic [15:0] last_phase;
  logic [6:0]  last_slot;

  zbsy_config u_config (
    .clk            (clk),
    .rst            (rst),
    .ring_rst_async (ring_rst),
    .scan_en        (scan_en),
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
  // Sample buffers
  // ------------------------------------------------------------

  logic [NUM_BUFFERS-1:0]       buf_wr_en;
  logic [8:0]                   buf_wr_addr;
  logic [63:0]                  buf_wr_data;
  logic [NUM_BUFFERS-1:0]       buf_rd_en0;
  logic [NUM_BUFFERS-1:0]       buf_rd_en1;
  logic [NUM_BUFFERS-1:0][7:0]  buf_rd_addr0;
  logic [NUM_BUFFERS-1:0][7:0]  buf_rd_addr1;
  logic [NUM_BUFFERS-1:0][63:0] buf_rd_data0;
  logic [NUM_BUFFERS-1:0][63:0] buf_rd_data1;

  for (genvar b = 0; b < NUM_BUFFERS; b++) begin : g_buffer
    zbsy_buffer u_buffer (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .wr_en    (buf_wr_en[b]),
      .wr_addr  (buf_wr_addr),
      .wr_data  (buf_wr_data),
      .rd_en0   (buf_rd_en0[b]),
      .rd_addr0 (buf_rd_addr0[b]),
      .rd_en1   (buf_rd_en1[b]),
      .rd_addr1 (buf_rd_addr1[b]),
      .rd_data0 (buf_rd_data0[b]),
      .rd_data1 (buf_rd_data1[b])
    );
  end

  // ------------------------------------------------------------
  // Ingest, correlator and estimator
  // ------------------------------------------------------------

  logic                         est_valid;
  logic [1:0]                   est_buf;
  logic [POS_BITS-1:0]          est_start;
  logic [PERIOD_BITS-1:0]       est_period;
  logic [PHASE_BITS-1:0]        est_phase;
  logic [DPHI_BITS-1:0]         est_dphi;
  logic [LEN_BITS-1:0]          est_len;
  logic [9:0]                   est_nw;
  logic [SLOT_BITS-1:0]         est_slot;
  logic [NUM_BUFFERS-1:0][63:0] edge_before;
  logic [NUM_BUFFERS-1:0][63:0] edge_after;
  logic [NUM_BUFFERS-1:0]       drain_done;

  zbsy_front u_front (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .smp_tdata    (smp_tdata),
    .smp_tvalid   (smp_tvalid),
    .slot_start   (slot_start),
    .act_enable   (act_enable),
    .act_len      (act_len),
    .act_recip    (act_recip),
    .act_wstart   (act_wstart),
    .act_wlen     (act_wlen),
    .act_thresh   (act_thresh),
    .act_uw       (act_uw),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_data  (buf_wr_data),
    .edge_before  (edge_before),
    .edge_after   (edge_after),
    .est_valid    (est_valid),
    .est_buf      (est_buf),
    .est_start    (est_start),
    .est_period   (est_period),
    .est_phase    (est_phase),
    .est_dphi     (est_dphi),
    .est_len      (est_len),
    .est_nw       (est_nw),
    .est_slot     (est_slot),
    .drain_done   (drain_done),
    .det_count    (det_count),
    .miss_count   (miss_count),
    .drop_count   (drop_count),
    .last_delta   (last_delta),
    .last_rate    (last_rate),
    .last_freq    (last_freq),
    .last_phase   (last_phase),
    .last_slot    (last_slot)
  );

  // ------------------------------------------------------------
  // Drain, interpolators, derotators and output
  // ------------------------------------------------------------

  zbsy_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .est_valid    (est_valid),
    .est_buf      (est_buf),
    .est_start    (est_start),
    .est_period   (est_period),
    .est_phase    (est_phase),
    .est_dphi     (est_dphi),
    .est_len      (est_len),
    .est_nw       (est_nw),
    .est_slot     (est_slot),
    .buf_rd_en0   (buf_rd_en0),
    .buf_rd_addr0 (buf_rd_addr0),
    .buf_rd_en1   (buf_rd_en1),
    .buf_rd_addr1 (buf_rd_addr1),
    .buf_rd_data0 (buf_rd_data0),
    .buf_rd_data1 (buf_rd_data1),
    .edge_before  (edge_before),
    .edge_after   (edge_after),
    .drain_done   (drain_done),
    .sym_tdata    (sym_tdata),
    .sym_tvalid   (sym_tvalid),
    .sym_tlast    (sym_tlast),
    .sym_tuser    (sym_tuser)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
