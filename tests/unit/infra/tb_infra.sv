// ==============================================================
// tb_infra.sv
// Reset synchronizer and through bus testbench
// ==============================================================

module tb_infra;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst;
  logic [255:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic [255:0] out_tdata;
  logic         out_tvalid;

  always #0.5 clk = ~clk;

  zbsy_reset_sync u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  zbsy_thru u_thru (
    .clk        (clk),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid)
  );

  // A register with synchronous reset, and a transfer counter
  logic [7:0] probe_q = 8'hAA;
  int         accepted = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_q <= 8'h00;
    end else begin
      probe_q <= probe_q + 8'd1;
      accepted <= accepted + 1;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [256:0] got, input logic [256:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h want %0h", what, got, want);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  logic [256:0] history[$];
  logic [256:0] word;
  int           count_at;

  initial begin
    repeat (4) tick();

    // Pin low before edge A
    rst_n = 1'b0;
    tick();
    check("no reset after A", rst, 1'b0);
    tick();
    check("reset after A+1", rst, 1'b1);
    check("register running before A+2", probe_q == 8'h00, 1'b0);
    tick();
    check("register at reset value after A+2", probe_q, 8'h00);
    repeat (3) tick();

    // Pin high before edge B
    rst_n = 1'b1;
    count_at = accepted;
    tick();
    check("reset in effect at B", rst, 1'b1);
    tick();
    check("reset released after B+1", rst, 1'b0);
    check("nothing accepted through B+1", accepted, count_at);
    tick();
    check("first transfer at B+2", accepted, count_at + 1);
    check("register leaves reset at B+2", probe_q, 8'h01);

    // Through bus, two cycles on every bit, through a reset. After the
    // edge that ends cycle i the bench is in cycle i + 1.
    for (int i = 0; i < 200; i++) begin
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom};
      in_tvalid = word[256];
      in_tdata  = word[255:0];
      history.push_back(word);
      rst_n = !(i >= 50 && i < 60);
      tick();
      if (i >= 1) begin
        check($sformatf("through bus %0d", i), {out_tvalid, out_tdata}, history[i - 1]);
      end
    end

    $display("infra: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
