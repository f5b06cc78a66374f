// ==============================================================
// tb_drain_phase.sv
// Phase accumulator and sine table testbench
// ==============================================================

`timescale 1ns / 1ps

module tb_drain_phase #(
  parameter int LANES = 2
);

  // ------------------------------------------------------------
  // Clock and DUT
  // ------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   load = 1'b0;
  logic [23:0]            phase = '0;
  logic [19:0]            dphi = '0;
  logic [LANES-1:0][11:0] sine;
  logic [LANES-1:0][11:0] cosine;

  always #0.5 clk = ~clk;

  zbsy_phase_acc #(
    .LANES (LANES)
  ) dut (
    .clk    (clk),
    .load   (load),
    .phase  (phase),
    .dphi   (dphi),
    .sine   (sine),
    .cosine (cosine)
  );

  // ------------------------------------------------------------
  // Loads in, one result line per cycle out
  // ------------------------------------------------------------

  // Vector per cycle: {load, phase, dphi}
  logic [44:0] vectors [100000];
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
      {load, phase, dphi} = vectors[cycle];
      for (int lane = 0; lane < LANES; lane++) begin
        $fwrite(out_file, "%03h %03h ", sine[lane], cosine[lane]);
      end
      $fwrite(out_file, "\n");
    end
    $fclose(out_file);
    $finish;
  end

endmodule
