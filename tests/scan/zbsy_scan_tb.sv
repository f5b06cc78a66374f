// ==============================================================
// zbsy_scan_tb.sv
// Scan shift bench for the netlist with chains
// ==============================================================

`timescale 1ns/1ps

module zbsy_scan_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_LENGTH = 4096;
  localparam int  MAX_SHIFTS = 2 * MAX_LENGTH + 64;
  localparam real PERIOD     = 10.0;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic [63:0]  smp_tdata      = '0;
  logic         smp_tvalid     = 1'b0;
  logic         slot_start     = 1'b0;
  logic [255:0] thru_in_tdata  = '0;
  logic         thru_in_tvalid = 1'b0;
  logic [255:0] thru_out_tdata;
  logic         thru_out_tvalid;
  logic [39:0]  sym_tdata;
  logic         sym_tvalid;
  logic         sym_tlast;
  logic [7:0]   sym_tuser;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b1;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_in_valid  = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en        = 1'b1;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  zonda_bsy dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_tdata       (smp_tdata),
    .smp_tvalid      (smp_tvalid),
    .slot_start      (slot_start),
    .thru_in_tdata   (thru_in_tdata),
    .thru_in_tvalid  (thru_in_tvalid),
    .thru_out_tdata  (thru_out_tdata),
    .thru_out_tvalid (thru_out_tvalid),
    .sym_tdata       (sym_tdata),
    .sym_tvalid      (sym_tvalid),
    .sym_tlast       (sym_tlast),
    .sym_tuser       (sym_tuser),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------
  // Chain table
  // ------------------------------------------------------------

  logic [31:0] chain_table [CHAINS];
  int          length      [CHAINS];
  bit          inverted    [CHAINS];
  bit          sent        [CHAINS][MAX_SHIFTS];
  int          checked     [CHAINS];
  int          ones        [CHAINS];
  int          wrong       [CHAINS];

  string table_file = "";
  int unsigned seed = 1;
  int longest  = 0;
  int shifts   = 0;
  int errors   = 0;

  task automatic fail(string text);
    $display("%s", text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endtask

  task automatic load_table();
    for (int c = 0; c < CHAINS; c++) chain_table[c] = '1;
    $readmemh(table_file, chain_table);
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_table[c] === '1 || chain_table[c][23:0] == 0 || chain_table[c][23:0] > MAX_LENGTH)
        fail($sformatf("scan: chain table %s has no valid line for chain %0d", table_file, c));
      length[c]   = int'(chain_table[c][23:0]);
      inverted[c] = chain_table[c][31];
      if (length[c] > longest) longest = length[c];
    end
  endtask

  // ------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------

  // Functional inputs toggle at random during the shift, which scan_en
  // must keep away from every flop.
  task automatic drive(int s);
    for (int c = 0; c < CHAINS; c++) begin
      sent[c][s] = 1'($urandom);
      scan_in[c] = sent[c][s];
    end
    smp_tdata      = {$urandom, $urandom};
    smp_tvalid     = 1'($urandom);
    slot_start     = 1'($urandom);
    thru_in_tdata  = {8{$urandom}};
    thru_in_tvalid = 1'($urandom);
    ring_in_data   = 8'($urandom);
    ring_in_valid  = 1'($urandom);
  endtask

  // After edge s a chain of length L shows the bit driven before edge
  // s - L + 1 on scan_out.
  task automatic check(int s);
    for (int c = 0; c < CHAINS; c++) begin
      bit want;
      if (s < length[c] - 1) continue;
      want = sent[c][s - length[c] + 1] ^ inverted[c];
      checked[c]++;
      if (want) ones[c]++;
      if (scan_out[c] !== want) begin
        wrong[c]++;
        errors++;
        if (wrong[c] <= 2)
          $display("mismatch: chain %0d shift %0d: scan_out %b, expected %b", c, s, scan_out[c], want);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) fail("scan: no +chains= given");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_table();
    shifts = 2 * longest + 64;
    $display("scan: %0d chains, longest %0d, %0d shifts, seed %0d", CHAINS, longest, shifts, seed);

    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      ones[c]    = 0;
      wrong[c]   = 0;
    end

    // Both clocks shift together
    for (int s = 0; s < shifts; s++) begin
      drive(s);
      #(PERIOD / 4.0);
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 4.0);
      check(s);
      #(PERIOD / 4.0);
      clk      = 1'b0;
      ring_clk = 1'b0;
      #(PERIOD / 4.0);
    end

    // Every chain must have carried more bits than it holds, of both values
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %2d  %4d flops  %s  %5d bits checked  %4d mismatches", c, length[c],
               inverted[c] ? "inverting" : "true     ", checked[c], wrong[c]);
      if (checked[c] <= length[c] || ones[c] == 0 || ones[c] == checked[c]) begin
        $display("mismatch: chain %0d: %0d bits checked, %0d ones", c, checked[c], ones[c]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d scan mismatches", errors);
    end
    $finish;
  end

endmodule
