// ==============================================================
// zbsy_pkg.sv
// Shared sizes and constants of the burst synchronizer
// ==============================================================

package zbsy_pkg;

  // Buffers and latencies
  localparam int NUM_BUFFERS   = 3;
  localparam int WORDS         = 512;
  localparam int EST_LATENCY   = 48;
  localparam int READ_LATENCY  = 6;
  localparam int BEAT_LATENCY  = 14;

  // Number formats
  localparam int POS_BITS      = 35;
  localparam int PERIOD_BITS   = 25;
  localparam int PHASE_BITS    = 24;
  localparam int DPHI_BITS     = 20;
  localparam int RECIP_BITS    = 19;
  localparam int DELTA_BITS    = 13;
  localparam int LEN_BITS      = 11;
  localparam int SLOT_BITS     = 7;

  // Active-set defaults
  localparam logic [10:0] DEFAULT_LEN    = 11'd1024;
  localparam logic [10:0] DEFAULT_WSTART = 11'd0;
  localparam logic [11:0] DEFAULT_WLEN   = 12'd64;
  localparam logic [15:0] DEFAULT_THRESH = 16'h0800;
  localparam logic [63:0] DEFAULT_UW     = 64'hE3A5_1B6C_4D27_98F0;
  localparam logic [18:0] DEFAULT_RECIP  = 19'd16913;

endpackage
