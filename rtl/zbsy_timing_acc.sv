// ==============================================================
// zbsy_timing_acc.sv
// Timing accumulator, lane positions, mu and tap offsets
// ==============================================================

module zbsy_timing_acc
  import zbsy_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        load,
  input  logic [POS_BITS-1:0]         start,
  input  logic [PERIOD_BITS-1:0]      period,
  output logic [POS_BITS-1:0]         position,
  output logic [LANES-1:0][1:0][2:0]  tap_offset,
  output logic [LANES-1:0][9:0]       mu
);

  localparam int STEP_SHIFT = (LANES == 2) ? 1 : 0;

  // Rounded position, 2^-10 sample, ties away from zero
  function automatic logic [22:0] round_position(input logic [POS_BITS-1:0] pos);
    logic [POS_BITS-1:0] biased;
    biased = pos + (pos[POS_BITS-1] ? POS_BITS'(2047) : POS_BITS'(2048));
    return 23'(biased >> 12);
  endfunction

  // ------------------------------------------------------------
  // Accumulator loop
  // ------------------------------------------------------------

  logic [PERIOD_BITS-1:0] period_q;
  logic [POS_BITS-1:0]    pos_q;
  logic [POS_BITS-1:0]    step;

  assign step = POS_BITS'(period_q) << STEP_SHIFT;

  always_ff @(posedge clk) begin
    if (load) begin
      period_q <= period;
      pos_q    <= start;
    end else begin
      pos_q    <= pos_q + step;
    end
  end

  assign position = pos_q;

  // ------------------------------------------------------------
  // Lane positions
  // ------------------------------------------------------------

  logic [LANES-1:0][POS_BITS-1:0] lane_pos;
  logic [LANES-1:0][POS_BITS-1:0] lane_pos_q;

  assign lane_pos[0] = pos_q;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane_pos
    assign lane_pos[lane] = pos_q + POS_BITS'(period_q);
  end

  always_ff @(posedge clk) begin
    lane_pos_q <= lane_pos;
  end

  // ------------------------------------------------------------
  // Rounding, mu and offsets
  // ------------------------------------------------------------

  // Offsets count samples from the window's first sample, 4 wb
  logic [LANES-1:0][22:0] rounded;
  logic [LANES-1:0][2:0]  offset;
  logic [LANES-1:0][2:0]  offset_q;
  logic [LANES-1:0][9:0]  mu_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rounded[lane] = round_position(lane_pos_q[lane]);
    end
    offset[0] = {1'b0, rounded[0][11:10] - 2'd1};
    for (int lane = 1; lane < LANES; lane++) begin
      offset[lane] = rounded[lane][12:10] - rounded[0][12:10] + offset[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      mu_q[lane]     <= rounded[lane][9:0];
      offset_q[lane] <= offset[lane];
    end
  end

  // ------------------------------------------------------------
  // Delays to the tap select
  // ------------------------------------------------------------

  // Offsets stand beside the window, mu beside the taps
  logic [LANES-1:0][2:0] offset_d1;
  logic [LANES-1:0][2:0] offset_d2;
  logic [LANES-1:0][9:0] mu_d1;
  logic [LANES-1:0][9:0] mu_d2;
  logic [LANES-1:0][9:0] mu_d3;
  logic [LANES-1:0][9:0] mu_d4;

  always_ff @(posedge clk) begin
    offset_d1 <= offset_q;
    offset_d2 <= offset_d1;
    mu_d1     <= mu_q;
    mu_d2     <= mu_d1;
    mu_d3     <= mu_d2;
    mu_d4     <= mu_d3;
  end

  // One offset register per lane and component
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tap_offset[lane][0] <= offset_d2[lane];
      tap_offset[lane][1] <= offset_d2[lane];
    end
  end

  assign mu = mu_d4;

endmodule
