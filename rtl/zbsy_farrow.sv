// ==============================================================
// zbsy_farrow.sv
// Cubic Farrow interpolator, one lane, I and Q
// ==============================================================

module zbsy_farrow (
  input  logic                  clk,
  input  logic [1:0][3:0][7:0]  taps,
  input  logic [9:0]            mu,
  output logic [1:0][11:0]      y
);

  // Saturate to -2048..2047
  function automatic logic [11:0] sat12(input logic [13:0] value);
    if (value[13:11] == 3'b000 || value[13:11] == 3'b111) begin
      return value[11:0];
    end
    return value[13] ? 12'h800 : 12'h7ff;
  endfunction

  // sat12(rnd(Nk 1365, 10))
  function automatic logic [11:0] coefficient(input logic [11:0] n);
    logic [23:0] scaled;
    scaled = {{12{n[11]}}, n} * 24'd1365
           + (n[11] ? 24'd511 : 24'd512);
    return sat12(14'(scaled >> 10));
  endfunction

  // sat12(rnd(product, 10) + addend), bias and addend in one sum
  function automatic logic [11:0] horner_sum(input logic [21:0] product,
                                             input logic [11:0] addend);
    logic [23:0] total;
    total = {{2{product[21]}}, product}
          + {{2{addend[11]}}, addend, 10'd0}
          + (product[21] ? 24'd511 : 24'd512);
    return sat12(14'(total >> 10));
  endfunction

  // Signed coefficient times unsigned mu
  function automatic logic [21:0] scale(input logic [11:0] value,
                                        input logic [9:0]  frac);
    logic signed [21:0] product;
    product = $signed({{10{value[11]}}, value}) * $signed({12'd0, frac});
    return product;
  endfunction

  // ------------------------------------------------------------
  // mu alignment
  // ------------------------------------------------------------

  logic [9:0] mu_d1;
  logic [9:0] mu_d2;
  logic [9:0] mu_d3;
  logic [9:0] mu_d4;
  logic [9:0] mu_d5;
  logic [9:0] mu_d6;

  always_ff @(posedge clk) begin
    mu_d1 <= mu;
    mu_d2 <= mu_d1;
    mu_d3 <= mu_d2;
    mu_d4 <= mu_d3;
    mu_d5 <= mu_d4;
    mu_d6 <= mu_d5;
  end

  for (genvar comp = 0; comp < 2; comp++) begin : g_comp

    logic [11:0] a;
    logic [11:0] b;
    logic [11:0] c;
    logic [11:0] d;

    assign a = {{4{taps[comp][0][7]}}, taps[comp][0]};
    assign b = {{4{taps[comp][1][7]}}, taps[comp][1]};
    assign c = {{4{taps[comp][2][7]}}, taps[comp][2]};
    assign d = {{4{taps[comp][3][7]}}, taps[comp][3]};

    // ----------------------------------------------------------
    // Polynomial sums
    // ----------------------------------------------------------

    logic [11:0] n3_q;
    logic [11:0] n2_q;
    logic [11:0] n1_q;

    always_ff @(posedge clk) begin
      n3_q <= d - a + 12'd3 * (b - c);
      n2_q <= 12'd3 * (a + c) - 12'd6 * b;
      n1_q <= 12'd6 * c - 12'd2 * a - 12'd3 * b - d;
    end

    // ----------------------------------------------------------
    // Coefficients
    // ----------------------------------------------------------

    logic [11:0] c3_q;
    logic [11:0] c2_q;
    logic [11:0] c1_q;

    always_ff @(posedge clk) begin
      c3_q <= coefficient(n3_q);
      c2_q <= coefficient(n2_q);
      c1_q <= coefficient(n1_q);
    end

    // ----------------------------------------------------------
    // Horner steps
    // ----------------------------------------------------------

    logic [21:0] p3_q;
    logic [11:0] c2_d1;
    logic [11:0] c1_d1;
    logic [11:0] h2_q;
    logic [11:0] c1_d2;
    logic [21:0] p2_q;
    logic [11:0] c1_d3;
    logic [11:0] h1_q;
    logic [21:0] p1_q;
    logic [11:0] y_q;

    always_ff @(posedge clk) begin
      p3_q  <= scale(c3_q, mu_d2);
      c2_d1 <= c2_q;
      c1_d1 <= c1_q;

      h2_q  <= horner_sum(p3_q, c2_d1);
      c1_d2 <= c1_d1;

      p2_q  <= scale(h2_q, mu_d4);
      c1_d3 <= c1_d2;

      h1_q  <= horner_sum(p2_q, c1_d3);

      p1_q  <= scale(h1_q, mu_d6);
    end

    // ----------------------------------------------------------
    // Centre tap to the last step
    // ----------------------------------------------------------

    logic [6:0][7:0] centre_d;

    always_ff @(posedge clk) begin
      centre_d[0] <= taps[comp][1];
      for (int k = 1; k < 7; k++) begin
        centre_d[k] <= centre_d[k-1];
      end
    end

    always_ff @(posedge clk) begin
      y_q <= horner_sum(p1_q, {{1{centre_d[6][7]}}, centre_d[6], 3'd0});
    end

    assign y[comp] = y_q;

  end

endmodule
