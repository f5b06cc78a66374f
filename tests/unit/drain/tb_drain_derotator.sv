// ==============================================================
// tb_drain_derotator.sv
// Derotator testbench on random samples and phases
// ==============================================================

`timescale 1ns / 1ps

module tb_drain_derotator;

  // ------------------------------------------------------------
  // Clock and DUT
  // ------------------------------------------------------------

  logic             clk = 1'b0;
  logic [1:0][11:0] y = '0;
  logic [11:0]      sine = '0;
  logic [11:0]      cosine = '0;
  logic [1:0][9:0]  symbol;

  always #0.5 clk = ~clk;

  zbsy_derotator dut (
    .clk    (clk),
    .y      (y),
    .sine   (sine),
    .cosine (cosine),
    .symbol (symbol)
  );

  // ------------------------------------------------------------
  // Vectors in, one result line per cycle out
  // ------------------------------------------------------------

  // Vector: {yQ, yI, sine, cosine}
  logic [47:0] vectors [100000];
  string       folder;
  int          count;
  int          out_file;

  initial begin
    if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "dir and count plusargs required");
    end
    $readmemh({folder, "/stim.hex"}, vectors, 0, count - 1);
    out_file = $fopen({folder, "/out.hex"}, "w");
    for (int cycle = 0; cycle < count + 4; cycle++) begin
      @(posedge clk);
      #0.1;
      if (cycle < count) begin
        {y, sine, cosine} = vectors[cycle];
      end
      $fwrite(out_file, "%03h %03h\n", symbol[0], symbol[1]);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
