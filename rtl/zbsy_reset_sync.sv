// ==============================================================
// zbsy_reset_sync.sv
// Reset pin synchronizer, active-high synchronous output
// ==============================================================

module zbsy_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The synchronizer itself has no reset, so a low pin reaches the
  // registers at the second edge after it is sampled.
  zbsy_sync2 #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (rst)
  );

endmodule
