// ==============================================================
// zbsy_recip.sv
// Sequential divider for the burst-length reciprocal
// ==============================================================

module zbsy_recip
  import zbsy_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [LEN_BITS-1:0]   len,
  output logic                  done,
  output logic [RECIP_BITS-1:0] recip
);

  // RD = floor((2^25 + D) / (2 D)), D = L - 32. For D below 2^19 the
  // dividend bits above bit 18 are the constant 64, which is less than
  // 2 D for every valid L, so only 19 quotient bits are developed.
  localparam logic [11:0] REMAINDER_INIT = 12'd64;

  logic [LEN_BITS-1:0]   distance;
  logic [4:0]            count_q;
  logic [11:0]           divisor_q;
  logic [11:0]           remainder_q;
  logic [RECIP_BITS-1:0] shift_q;
  logic                  done_q;

  assign distance = len - LEN_BITS'(32);

  // Restoring step
  logic [12:0] trial;
  logic [11:0] difference;
  logic        quotient_bit;

  assign trial        = {remainder_q, shift_q[RECIP_BITS-1]};
  assign difference   = trial[11:0] - divisor_q;
  assign quotient_bit = (trial >= {1'b0, divisor_q});

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      done_q  <= 1'b0;
    end else if (start) begin
      count_q <= 5'(RECIP_BITS);
      done_q  <= 1'b0;
    end else if (count_q != 5'd0) begin
      count_q <= count_q - 5'd1;
      done_q  <= (count_q == 5'd1);
    end else begin
      done_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q   <= {distance, 1'b0};
      remainder_q <= REMAINDER_INIT;
      shift_q     <= RECIP_BITS'(distance);
    end else if (count_q != 5'd0) begin
      remainder_q <= quotient_bit ? difference : trial[11:0];
      shift_q     <= {shift_q[RECIP_BITS-2:0], quotient_bit};
    end
  end

  assign done  = done_q;
  assign recip = shift_q;

endmodule
