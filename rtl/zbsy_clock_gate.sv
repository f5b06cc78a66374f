// ==============================================================
// zbsy_clock_gate.sv
// Clock gate wrapper around the kit ICG cell
// ==============================================================

module zbsy_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  input  logic rst,
  output logic gclk
);

  // Reset opens the gate so gated registers still see their reset
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
