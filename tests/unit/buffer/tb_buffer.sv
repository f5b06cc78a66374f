// ==============================================================
// tb_buffer.sv
// Sample buffer and SRAM model testbench
// ==============================================================

module tb_buffer;

  // ------------------------------------------------------------
  // Clock, reset and DUT
  // ------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        rd_en0 = 1'b0;
  logic [7:0]  rd_addr0 = '0;
  logic        rd_en1 = 1'b0;
  logic [7:0]  rd_addr1 = '0;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;

  always #0.5 clk = ~clk;

  // Register-driven write stream, to catch a gated-clock race
  logic        stream_on = 1'b0;
  logic [63:0] stream_count = '0;
  logic        stream_en = 1'b0;
  logic [63:0] stream_data = '0;

  always_ff @(posedge clk) begin
    stream_count <= stream_count + 64'd1;
    stream_en    <= stream_on & stream_count[0];
    stream_data  <= stream_count;
  end

  zbsy_buffer dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (stream_on ? stream_en : wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (stream_on ? stream_data : wr_data),
    .rd_en0   (rd_en0),
    .rd_addr0 (rd_addr0),
    .rd_en1   (rd_en1),
    .rd_addr1 (rd_addr1),
    .rd_data0 (rd_data0),
    .rd_data1 (rd_data1)
  );

  // Stand-alone SRAM model for read-before-write
  logic [63:0] ram_rd_out;
  logic [7:0]  ram_addr = '0;
  logic        ram_we = 1'b0;
  logic [63:0] ram_wd = '0;
  logic        ram_ce = 1'b0;

  fakeram_256x64 u_ram (
    .rd_out  (ram_rd_out),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wd),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h want %0h", what, got, want);
    end
  endtask

  function automatic logic [63:0] pattern(input int word, input int pass);
    return {32'(pass) ^ 32'hA5A5_0000, 16'(word * 7), 16'(word)};
  endfunction

  // Inputs change just after the edge, as from registers
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic write_word(input int word, input logic [63:0] data);
    wr_en   = 1'b1;
    wr_addr = 9'(word);
    wr_data = data;
    tick();
    wr_en   = 1'b0;
    wr_data = ~data;
  endtask

  // ------------------------------------------------------------
  // Basic case
  // ------------------------------------------------------------

  logic [63:0] held0;
  logic [63:0] held1;

  task automatic basic_case();
    rst = 1'b1;
    repeat (3) tick();
    check("ce low in reset", dut.ce_q, 2'b00);
    rst = 1'b0;
    tick();

    // Fill as the ingest does, word w to bank w mod 2
    for (int w = 0; w < 512; w++) begin
      wr_en   = 1'b1;
      wr_addr = 9'(w);
      wr_data = pattern(w, 0);
      tick();
    end
    wr_en = 1'b0;
    tick();

    // Write request at t stands in the pin registers at t + 1
    wr_en   = 1'b1;
    wr_addr = 9'd5;
    wr_data = 64'h1111_2222_3333_4444;
    tick();
    wr_en   = 1'b0;
    wr_data = '0;
    check("address register at t+1", dut.addr_q[1], 64'd2);
    check("we at t+1", dut.we_q, 2'b10);
    check("data register at t+1", dut.wd_q[1], 64'h1111_2222_3333_4444);
    tick();
    check("data held behind gate", dut.wd_q[1], 64'h1111_2222_3333_4444);

    // Gate opens for scan
    scan_en = 1'b1;
    wr_data = 64'hDEAD_BEEF_0000_0001;
    tick();
    check("scan opens gate", dut.wd_q[0], 64'hDEAD_BEEF_0000_0001);
    scan_en = 1'b0;
    wr_data = '0;
    tick();
    check("gate closed again", dut.wd_q[0], 64'hDEAD_BEEF_0000_0001);
    write_word(5, pattern(5, 0));

    // Drain-like reads, both banks every cycle. After the edge that ends
    // cycle a the bench is in cycle a + 1, where read a - 2 stands.
    for (int a = 0; a < 256 + 2; a++) begin
      rd_en0   = (a < 256);
      rd_en1   = (a < 256);
      rd_addr0 = 8'(a);
      rd_addr1 = 8'(255 - a);
      tick();
      if (a >= 2) begin
        check($sformatf("bank 0 read %0d", a - 3), rd_data0, pattern(2 * (a - 2), 0));
        check($sformatf("bank 1 read %0d", a - 3), rd_data1, pattern(2 * (255 - (a - 2)) + 1, 0));
      end
    end

    // Exact read timing and hold until the next read
    rd_en0   = 1'b1;
    rd_addr0 = 8'd10;
    tick();
    rd_en0   = 1'b0;
    rd_addr0 = 8'd99;
    held0 = rd_data0;
    tick();
    check("old word at t+2", rd_data0, held0);
    tick();
    check("new word at t+3", rd_data0, pattern(20, 0));
    rd_en1   = 1'b1;
    rd_addr1 = 8'd7;
    tick();
    rd_en1 = 1'b0;
    held1 = rd_data1;
    repeat (6) begin
      tick();
      check("bank 0 held across other reads", rd_data0, pattern(20, 0));
    end
    check("bank 1 new word", rd_data1, pattern(15, 0));

    // Second fill replaces every word
    for (int w = 0; w < 512; w++) begin
      wr_en   = 1'b1;
      wr_addr = 9'(w);
      wr_data = pattern(w, 1);
      tick();
    end
    wr_en = 1'b0;
    for (int a = 0; a < 256 + 2; a++) begin
      rd_en0   = (a < 256);
      rd_en1   = (a < 256);
      rd_addr0 = 8'(a);
      rd_addr1 = 8'(a);
      tick();
      if (a >= 2) begin
        check($sformatf("replaced bank 0 %0d", a - 3), rd_data0, pattern(2 * (a - 2), 1));
        check($sformatf("replaced bank 1 %0d", a - 3), rd_data1, pattern(2 * (a - 2) + 1, 1));
      end
    end

    // Reset clears the request registers
    rd_en0 = 1'b1;
    rst    = 1'b1;
    tick();
    check("reset drops ce", dut.ce_q, 2'b00);
    rd_en0 = 1'b0;
    rst    = 1'b0;
    tick();

    // Gated data register takes the word of its own cycle
    stream_on = 1'b1;
    tick();
    tick();
    repeat (20) begin
      tick();
      if (stream_en) begin
        check("gated hold", dut.wd_q[0] + 64'd2, stream_data);
      end else begin
        check("gated capture", dut.wd_q[0] + 64'd1, stream_data);
      end
    end
    stream_on = 1'b0;
    tick();
    tick();

    // SRAM model: write replaces, read before write
    ram_ce   = 1'b1;
    ram_we   = 1'b1;
    ram_addr = 8'd42;
    ram_wd   = 64'hF0F0_0000_0000_000F;
    tick();
    ram_wd   = 64'h0F0F_0000_0000_00F0;
    tick();
    check("read before write", ram_rd_out, 64'hF0F0_0000_0000_000F);
    ram_we = 1'b0;
    tick();
    check("write replaces", ram_rd_out, 64'h0F0F_0000_0000_00F0);
    ram_ce = 1'b0;
    tick();
  endtask

  // ------------------------------------------------------------
  // Gates case
  // ------------------------------------------------------------

  // Reference model, the buffer without its clock gates
  bit               model_run = 1'b0;
  logic [63:0]      model_mem [512];
  logic [1:0]       issue_valid = '0;
  logic [1:0][63:0] issue_data;
  logic [1:0]       flight_valid = '0;
  logic [1:0][63:0] flight_data;
  logic [1:0]       expect_valid = '0;
  logic [1:0][63:0] expect_data;
  logic [1:0][63:0] rd_data;

  assign rd_data = {rd_data1, rd_data0};

  always @(posedge clk) begin
    if (model_run) begin
      for (int k = 0; k < 2; k++) begin
        if (flight_valid[k]) begin
          expect_valid[k] <= 1'b1;
          expect_data[k]  <= flight_data[k];
        end
      end
      flight_valid <= issue_valid;
      flight_data  <= issue_data;
      issue_valid  <= {rd_en1, rd_en0};
      issue_data   <= {model_mem[{rd_addr1, 1'b1}], model_mem[{rd_addr0, 1'b0}]};
      if (wr_en) begin
        model_mem[wr_addr] <= wr_data;
      end
    end
  end

  // Both outputs in every cycle once their bank has been read
  int cycle = 0;
  int gate_checks = 0;
  int mismatches = 0;

  always @(negedge clk) begin
    if (model_run) begin
      cycle++;
      for (int k = 0; k < 2; k++) begin
        if (expect_valid[k]) begin
          gate_checks++;
          if (rd_data[k] !== expect_data[k]) begin
            mismatches++;
            if (mismatches <= 8) begin
              $display("FAIL gates cycle %0d bank %0d: got %h want %h", cycle, k, rd_data[k], expect_data[k]);
            end
          end
        end
      end
    end
  end

  // Stimulus
  logic [1:0][7:0] next_addr = '0;

  function automatic logic [63:0] word_data(input int word, input int pass);
    return {16'hC0DE ^ 16'(pass), 16'(word), 16'(word * 13 + pass), ~16'(word)};
  endfunction

  function automatic bit chance(input int permille);
    return $urandom_range(999) < permille;
  endfunction

  // Addresses wander while idle, as nothing must load them
  task automatic idle(input int cycles);
    wr_en  = 1'b0;
    rd_en0 = 1'b0;
    rd_en1 = 1'b0;
    repeat (cycles) begin
      rd_addr0 = 8'($urandom);
      rd_addr1 = 8'($urandom);
      wr_addr  = 9'($urandom);
      tick();
    end
  endtask

  // Each read takes the next address of its bank, so every read
  // returns a word other than the one the output holds
  task automatic read(input logic [1:0] banks);
    wr_en    = 1'b0;
    rd_en0   = banks[0];
    rd_en1   = banks[1];
    rd_addr0 = next_addr[0];
    rd_addr1 = next_addr[1];
    for (int k = 0; k < 2; k++) begin
      if (banks[k]) begin
        next_addr[k]++;
      end
    end
    tick();
  endtask

  task automatic gates_case();
    int word;
    int density;

    model_run    = 1'b0;
    issue_valid  = '0;
    flight_valid = '0;
    expect_valid = '0;
    wr_en        = 1'b0;
    rd_en0       = 1'b0;
    rd_en1       = 1'b0;
    rst          = 1'b1;
    repeat (3) tick();
    rst       = 1'b0;
    model_run = 1'b1;

    // Fill
    for (int w = 0; w < 512; w++) begin
      wr_en   = 1'b1;
      wr_addr = 9'(w);
      wr_data = word_data(w, 2);
      tick();
    end

    // Both outputs hold a word read before the sequences start, so a
    // missed capture shows the previous word and not a register never
    // loaded (X in a four-state simulator)
    idle(4);
    read(2'b11);

    // Reads of one or both banks after an idle spell, a gap of 0 to 4
    // cycles, a second read and another idle spell
    for (int gap = 0; gap < 5; gap++) begin
      for (int first = 1; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          idle(4);
          read(2'(first));
          idle(gap);
          if (second != 0) begin
            read(2'(second));
          end
          idle(4);
        end
      end
    end

    // Writes after an idle spell, read back after a gap
    for (int gap = 0; gap < 4; gap++) begin
      for (int k = 0; k < 2; k++) begin
        word = 2 * int'(next_addr[k]) + k;
        idle(4);
        wr_en   = 1'b1;
        wr_addr = 9'(word);
        wr_data = word_data(word, 3 + gap);
        tick();
        idle(gap);
        read(2'(1 << k));
        idle(4);
      end
    end

    // Random traffic, sparse to dense, with no write and read of one
    // bank in the same cycle
    for (int segment = 0; segment < 16; segment++) begin
      density = (segment % 4 == 0) ? 50 : (segment % 4 == 1) ? 200 : (segment % 4 == 2) ? 500 : 900;
      repeat (250) begin
        wr_en    = chance(density / 2);
        wr_addr  = 9'($urandom);
        wr_data  = {$urandom, $urandom} | 64'd1;
        rd_en0   = chance(density) && !(wr_en && !wr_addr[0]);
        rd_en1   = chance(density) && !(wr_en && wr_addr[0]);
        rd_addr0 = 8'($urandom);
        rd_addr1 = 8'($urandom);
        tick();
      end
    end

    idle(6);
    model_run = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Case selection
  // ------------------------------------------------------------

  string case_name;
  int    cases_passed = 0;
  int    cases_failed = 0;

  task automatic tally(input bit good);
    if (good) begin
      cases_passed++;
    end else begin
      cases_failed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "all";
    end

    if (case_name == "all" || case_name == "basic") begin
      basic_case();
      $display("basic: %0d checks, %0d mismatches", passed + failed, failed);
      tally(failed == 0);
    end

    if (case_name == "all" || case_name == "gates") begin
      gates_case();
      $display("gates: %0d checks, %0d mismatches", gate_checks, mismatches);
      tally(mismatches == 0 && gate_checks > 0);
    end

    if (cases_passed + cases_failed == 0) begin
      $display("no case named %s", case_name);
      tally(1'b0);
    end

    $display("buffer: %0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

endmodule
