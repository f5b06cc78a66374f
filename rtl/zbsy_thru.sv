// ==============================================================
// zbsy_thru.sv
// Through bus, two register stages
// ==============================================================

module zbsy_thru (
  input  logic         clk,
  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  output logic [255:0] out_tdata,
  output logic         out_tvalid
);

  // West stage and east stage, no reset and no gate
  logic [256:0] stage1_q;
  logic [256:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= {in_tvalid, in_tdata};
    stage2_q <= stage1_q;
  end

  assign out_tdata  = stage2_q[255:0];
  assign out_tvalid = stage2_q[256];

endmodule
