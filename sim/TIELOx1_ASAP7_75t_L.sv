// ==============================================================
// TIELOx1_ASAP7_75t_L.sv
// Behavioural tie-low cell for simulation only
// ==============================================================

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
