// ==============================================================
// tb_front_arith.sv
// Delta divider and CORDIC arctangent vectors
// ==============================================================

`timescale 1ns / 1ps

module tb_front_arith;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              start = 1'b0;
  logic [2:0][15:0]  mag;
  logic [13:0]       corr_a;
  logic [13:0]       corr_b;
  logic              div_done;
  logic signed [12:0] delta;
  logic              cordic_done;
  logic [15:0]       phase;

  always #0.5 clk = ~clk;

  zbsy_delta_div u_div (
    .clk   (clk),
    .rst   (rst),
    .start (start),
    .mag   (mag),
    .done  (div_done),
    .delta (delta)
  );

  zbsy_cordic_atan u_cordic (
    .clk    (clk),
    .rst    (rst),
    .start  (start),
    .corr_a (corr_a),
    .corr_b (corr_b),
    .done   (cordic_done),
    .phase  (phase)
  );

  // Vector: {mm, m0, mp, a, b}
  logic [75:0] vectors [0:65535];
  integer      count;
  integer      out;
  integer      cycle = 0;
  integer      start_at;
  integer      div_at;
  integer      cordic_at;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (div_done) div_at <= cycle;
    if (cordic_done) cordic_at <= cycle;
  end

  initial begin
    if (!$value$plusargs("count=%d", count)) count = 0;
    $readmemh("vectors.hex", vectors);
    out = $fopen("results.txt", "w");
    // Inputs change on the falling edge
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (integer v = 0; v < count; v++) begin
      @(negedge clk);
      {mag[0], mag[1], mag[2], corr_a, corr_b} = vectors[v];
      start    = 1'b1;
      start_at = cycle;
      @(negedge clk);
      start = 1'b0;
      while (!cordic_done) @(negedge clk);
      @(negedge clk);
      $fwrite(out, "%0d %0d %0d %0d\n", delta, phase, div_at - start_at, cordic_at - start_at);
    end
    $fclose(out);
    $finish;
  end

endmodule
