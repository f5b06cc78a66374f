// ==============================================================
// zbsy_phase_acc.sv
// Phase accumulator and lane sine and cosine
// ==============================================================

module zbsy_phase_acc
  import zbsy_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         load,
  input  logic [PHASE_BITS-1:0]        phase,
  input  logic [DPHI_BITS-1:0]         dphi,
  output logic [LANES-1:0][11:0]       sine,
  output logic [LANES-1:0][11:0]       cosine
);

  localparam int STEP_SHIFT = (LANES == 2) ? 1 : 0;

  // ------------------------------------------------------------
  // Accumulator loop
  // ------------------------------------------------------------

  logic [PHASE_BITS-1:0] dphi_ext;
  logic [PHASE_BITS-1:0] step_q;
  logic [PHASE_BITS-1:0] phase_q;

  assign dphi_ext = {{(PHASE_BITS-DPHI_BITS){dphi[DPHI_BITS-1]}}, dphi};

  always_ff @(posedge clk) begin
    if (load) begin
      step_q  <= dphi_ext << STEP_SHIFT;
      phase_q <= phase;
    end else begin
      phase_q <= phase_q + step_q;
    end
  end

  // ------------------------------------------------------------
  // Lane phases
  // ------------------------------------------------------------

  logic [LANES-1:0][PHASE_BITS-1:0] lane_phase;
  logic [LANES-1:0][PHASE_BITS-1:0] lane_phase_q;

  assign lane_phase[0] = phase_q;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane_phase
    logic [PHASE_BITS-1:0] dphi_q;

    always_ff @(posedge clk) begin
      if (load) begin
        dphi_q <= dphi_ext;
      end
    end

    assign lane_phase[lane] = phase_q + dphi_q;
  end

  always_ff @(posedge clk) begin
    lane_phase_q <= lane_phase;
  end

  // ------------------------------------------------------------
  // Table addresses and quadrant signs
  // ------------------------------------------------------------

  // a10 = ((PH + 2^13) >> 14) mod 2^10, quadrant a10[9:8], step a10[7:0]
  logic [LANES-1:0][9:0] address;
  logic [LANES-1:0][8:0] step;
  logic [LANES-1:0][8:0] mirror;
  logic [LANES-1:0][8:0] sine_index_q;
  logic [LANES-1:0][8:0] cosine_index_q;
  logic [LANES-1:0]      sine_neg_q;
  logic [LANES-1:0]      cosine_neg_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      address[lane] = 10'((lane_phase_q[lane][23:13] + 11'd1) >> 1);
      step[lane]    = {1'b0, address[lane][7:0]};
      mirror[lane]  = 9'd256 - step[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sine_index_q[lane]   <= address[lane][8] ? mirror[lane] : step[lane];
      cosine_index_q[lane] <= address[lane][8] ? step[lane] : mirror[lane];
      sine_neg_q[lane]     <= address[lane][9];
      cosine_neg_q[lane]   <= address[lane][9] ^ address[lane][8];
    end
  end

  // ------------------------------------------------------------
  // Quarter-wave tables
  // ------------------------------------------------------------

  logic [LANES-1:0][10:0] sine_abs;
  logic [LANES-1:0][10:0] cosine_abs;
  logic [LANES-1:0][10:0] sine_abs_q;
  logic [LANES-1:0][10:0] cosine_abs_q;
  logic [LANES-1:0]       sine_neg_d;
  logic [LANES-1:0]       cosine_neg_d;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_table
    zbsy_sine_rom u_sine (
      .index (sine_index_q[lane]),
      .value (sine_abs[lane])
    );

    zbsy_sine_rom u_cosine (
      .index (cosine_index_q[lane]),
      .value (cosine_abs[lane])
    );
  end

  always_ff @(posedge clk) begin
    sine_abs_q   <= sine_abs;
    cosine_abs_q <= cosine_abs;
    sine_neg_d   <= sine_neg_q;
    cosine_neg_d <= cosine_neg_q;
  end

  // ------------------------------------------------------------
  // Signed values
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sine[lane]   <= sine_neg_d[lane] ? -{1'b0, sine_abs_q[lane]} : {1'b0, sine_abs_q[lane]};
      cosine[lane] <= cosine_neg_d[lane] ? -{1'b0, cosine_abs_q[lane]} : {1'b0, cosine_abs_q[lane]};
    end
  end

endmodule
