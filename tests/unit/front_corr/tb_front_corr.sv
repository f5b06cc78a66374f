// ==============================================================
// tb_front_corr.sv
// Correlator words against recorded outputs
// ==============================================================

`timescale 1ns / 1ps

module tb_front_corr;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             word_valid = 1'b0;
  logic [63:0]      word_data = '0;
  logic             word_slot = 1'b0;
  logic [63:0]      act_uw = '0;
  logic [63:0]      word_before;
  logic             corr_valid;
  logic             corr_first;
  logic             corr_edge;
  logic [1:0]       corr_buf;
  logic [3:0][15:0] corr_mag;
  logic [3:0][13:0] corr_a;
  logic [3:0][13:0] corr_b;

  always #0.5 clk = ~clk;

  zbsy_correlator dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_slot   (word_slot),
    .word_first  (1'b0),
    .word_edge   (1'b0),
    .word_buf    (2'd0),
    .word_need   (word_valid),
    .word_shift  (word_valid),
    .act_uw      (act_uw),
    .word_before (word_before),
    .corr_valid  (corr_valid),
    .corr_first  (corr_first),
    .corr_edge   (corr_edge),
    .corr_buf    (corr_buf),
    .corr_mag    (corr_mag),
    .corr_a      (corr_a),
    .corr_b      (corr_b)
  );

  // Line: {valid, slot, uw, data}
  logic [129:0] lines [0:65535];
  integer       count;
  integer       out;
  integer       out_before;

  always @(posedge clk) begin
    if (corr_valid) begin
      for (int r = 0; r < 4; r++) begin
        $fwrite(out, "%0d %0d %0d ", corr_mag[r], $signed(corr_a[r]), $signed(corr_b[r]));
      end
      $fwrite(out, "\n");
    end
    if (word_valid) begin
      $fwrite(out_before, "%h\n", word_before);
    end
  end

  initial begin
    if (!$value$plusargs("count=%d", count)) count = 0;
    $readmemh("lines.hex", lines);
    out        = $fopen("results.txt", "w");
    out_before = $fopen("before.txt", "w");
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (integer v = 0; v < count; v++) begin
      @(negedge clk);
      {word_valid, word_slot, act_uw, word_data} = lines[v];
    end
    @(negedge clk);
    word_valid = 1'b0;
    repeat (8) @(negedge clk);
    $fclose(out);
    $fclose(out_before);
    $finish;
  end

endmodule
