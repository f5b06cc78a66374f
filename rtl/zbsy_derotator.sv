// ==============================================================
// zbsy_derotator.sv
// Complex derotation and output rounding, one lane
// ==============================================================

module zbsy_derotator (
  input  logic             clk,
  input  logic [1:0][11:0] y,
  input  logic [11:0]      sine,
  input  logic [11:0]      cosine,
  output logic [1:0][9:0]  symbol
);

  // Saturate to -512..511
  function automatic logic [9:0] sat10(input logic [13:0] value);
    if (value[13:9] == 5'b00000 || value[13:9] == 5'b11111) begin
      return value[9:0];
    end
    return value[13] ? 10'h200 : 10'h1ff;
  endfunction

  // sat10(rnd(z, 12))
  function automatic logic [9:0] round_symbol(input logic [24:0] z);
    logic [25:0] biased;
    biased = {z[24], z} + (z[24] ? 26'd2047 : 26'd2048);
    return sat10(14'(biased >> 12));
  endfunction

  function automatic logic [24:0] product(input logic [11:0] left,
                                          input logic [11:0] right);
    logic signed [24:0] full;
    full = $signed({{13{left[11]}}, left}) * $signed({{13{right[11]}}, right});
    return full;
  endfunction

  // ------------------------------------------------------------
  // Complex multiply
  // ------------------------------------------------------------

  // zI = yI cos + yQ sin, zQ = yQ cos - yI sin
  logic [24:0] z_i_q;
  logic [24:0] z_q_q;

  always_ff @(posedge clk) begin
    z_i_q <= product(y[0], cosine) + product(y[1], sine);
    z_q_q <= product(y[1], cosine) - product(y[0], sine);
  end

  // ------------------------------------------------------------
  // Rounding
  // ------------------------------------------------------------

  assign symbol[0] = round_symbol(z_i_q);
  assign symbol[1] = round_symbol(z_q_q);

endmodule
