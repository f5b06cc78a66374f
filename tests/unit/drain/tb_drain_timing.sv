// ==============================================================
// tb_drain_timing.sv
// Timing accumulator testbench, mu and tap offsets
// ==============================================================

`timescale 1ns / 1ps

module tb_drain_timing #(
  parameter int LANES = 2
);

  // ------------------------------------------------------------
  // Clock and DUT
  // ------------------------------------------------------------

  logic                       clk = 1'b0;
  logic                       load = 1'b0;
  logic [34:0]                start = '0;
  logic [24:0]                period = '0;
  logic [34:0]                position;
  logic [LANES-1:0][1:0][2:0] tap_offset;
  logic [LANES-1:0][9:0]      mu;

  always #0.5 clk = ~clk;

  zbsy_timing_acc #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .load       (load),
    .start      (start),
    .period     (period),
    .position   (position),
    .tap_offset (tap_offset),
    .mu         (mu)
  );

  // ------------------------------------------------------------
  // Loads in, one result line per cycle out
  // ------------------------------------------------------------

  // Vector per cycle: {load, start, period}
  logic [60:0] vectors [100000];
  string       folder;
  int          count;
  int          out_file;

  initial begin
    if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "dir and count plusargs required");
    end
    $readmemh({folder, "/stim.hex"}, vectors, 0, count - 1);
    out_file = $fopen({folder, "/out.hex"}, "w");
    for (int cycle = 0; cycle < count; cycle++) begin
      @(posedge clk);
      #0.1;
      {load, start, period} = vectors[cycle];
      $fwrite(out_file, "%09h", position);
      for (int lane = 0; lane < LANES; lane++) begin
        $fwrite(out_file, " %03h %0d %0d", mu[lane], tap_offset[lane][0], tap_offset[lane][1]);
      end
      $fwrite(out_file, "\n");
    end
    $fclose(out_file);
    $finish;
  end

endmodule
