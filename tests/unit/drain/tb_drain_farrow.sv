// ==============================================================
// tb_drain_farrow.sv
// Farrow lane testbench on random taps and mu
// ==============================================================

`timescale 1ns / 1ps

module tb_drain_farrow;

  // ------------------------------------------------------------
  // Clock and DUT
  // ------------------------------------------------------------

  logic                 clk = 1'b0;
  logic [1:0][3:0][7:0] taps = '0;
  logic [9:0]           mu = '0;
  logic [1:0][11:0]     y;

  always #0.5 clk = ~clk;

  zbsy_farrow dut (
    .clk  (clk),
    .taps (taps),
    .mu   (mu),
    .y    (y)
  );

  // ------------------------------------------------------------
  // Vectors in, one result line per cycle out
  // ------------------------------------------------------------

  // Vector: {Q taps d..a, I taps d..a, mu}
  logic [73:0] vectors [100000];
  string       folder;
  int          count;
  int          out_file;

  initial begin
    if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "dir and count plusargs required");
    end
    $readmemh({folder, "/stim.hex"}, vectors, 0, count - 1);
    out_file = $fopen({folder, "/out.hex"}, "w");
    for (int cycle = 0; cycle < count + 16; cycle++) begin
      @(posedge clk);
      #0.1;
      if (cycle < count) begin
        {taps, mu} = vectors[cycle];
      end
      $fwrite(out_file, "%03h %03h\n", y[0], y[1]);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
