// ==============================================================
// tb_buffer_w128.sv
// 256x128 buffers with the read sequencer and window
// ==============================================================

module tb_buffer_w128;
  import zbsy_pkg::*;

  // Window one stage ahead of the taps
  localparam int WINDOW_DELAY = READ_LATENCY - 1;

  // Symbol period range, 2^-22 sample
  localparam longint PERIOD_NOMINAL = 64'sd1 <<< 23;
  localparam longint PERIOD_SPAN    = 64'sd1 <<< 16;

  localparam int JOBS        = 4096;
  localparam int FAIL_LINES  = 6;
  localparam int SEED        = 20515;

  // ------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------
  // Input words
  // ------------------------------------------------------------

  // Input register as the ingest sees it
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_open = 1'b0;
  logic [1:0]  in_buffer = '0;
  logic        in_close = 1'b0;

  // ------------------------------------------------------------
  // Ingest
  // ------------------------------------------------------------

  // Requests one stage after the accept cycle
  logic [NUM_BUFFERS-1:0]       wr_en = '0;
  logic [8:0]                   wr_addr = '0;
  logic [63:0]                  wr_data = '0;
  logic [NUM_BUFFERS-1:0][63:0] edge_before = '0;
  logic [NUM_BUFFERS-1:0][63:0] edge_after = '0;

  logic        fill_active = 1'b0;
  logic [1:0]  fill_buffer = '0;
  logic [9:0]  fill_count = '0;
  logic [63:0] word_before = '0;

  // Slot words as written
  logic [63:0] slot_words [NUM_BUFFERS][512];

  always @(posedge clk) begin
    wr_en   <= '0;
    wr_addr <= in_open ? 9'd0 : fill_count[8:0];
    wr_data <= in_data;
    if (rst) begin
      fill_active <= 1'b0;
      word_before <= '0;
    end else if (in_valid) begin
      word_before <= in_data;
      if (fill_active && (in_open || in_close || fill_count == 10'd512)) begin
        edge_after[fill_buffer] <= in_data;
      end
      if (in_open) begin
        fill_active            <= 1'b1;
        fill_buffer            <= in_buffer;
        fill_count             <= 10'd1;
        wr_en[in_buffer]       <= 1'b1;
        edge_before[in_buffer] <= word_before;
        slot_words[in_buffer][0] = in_data;
      end else if (fill_active && (in_close || fill_count == 10'd512)) begin
        fill_active <= 1'b0;
      end else if (fill_active) begin
        fill_count        <= fill_count + 10'd1;
        wr_en[fill_buffer] <= 1'b1;
        slot_words[fill_buffer][fill_count] = in_data;
      end
    end
  end

  // ------------------------------------------------------------
  // Drain control
  // ------------------------------------------------------------

  // Hand-off queue
  int     job_buffer [JOBS];
  longint job_start [JOBS];
  longint job_period [JOBS];
  int     job_beats [JOBS];
  int     job_words [JOBS];
  int     job_ready [JOBS];
  int     job_tail = 0;
  int     job_head = 0;
  bit     hold = 1'b0;

  logic   run_q = 1'b0;
  logic   first_q = 1'b0;
  logic   last_q = 1'b0;
  int     beats_left = 0;
  longint position = 0;
  longint period = 0;
  int     drain_buffer = 0;
  int     drain_words = 0;

  logic                launch;
  logic [1:0]          launch_buffer;
  logic [POS_BITS-1:0] launch_start;
  logic [9:0]          launch_words;
  int                  head;

  assign head          = job_head % JOBS;
  assign launch        = !rst && !hold && (!run_q || last_q) && job_head != job_tail && job_ready[head] <= cycle;
  assign launch_buffer = 2'(job_buffer[head]);
  assign launch_start  = POS_BITS'(job_start[head]);
  assign launch_words  = 10'(job_words[head]);

  always @(posedge clk) begin
    if (rst) begin
      run_q    <= 1'b0;
      first_q  <= 1'b0;
      last_q   <= 1'b0;
      job_head <= job_tail;
    end else if (launch) begin
      run_q        <= 1'b1;
      first_q      <= 1'b1;
      last_q       <= job_beats[head] == 1;
      beats_left   <= job_beats[head];
      position     <= job_start[head];
      period       <= job_period[head];
      drain_buffer <= job_buffer[head];
      drain_words  <= job_words[head];
      job_head     <= job_head + 1;
    end else if (run_q) begin
      run_q      <= !last_q;
      first_q    <= 1'b0;
      last_q     <= beats_left == 2;
      beats_left <= beats_left - 1;
      position   <= position + 2 * period;
    end
  end

  // ------------------------------------------------------------
  // Buffers, read sequencer and window
  // ------------------------------------------------------------

  logic [NUM_BUFFERS-1:0]       rd_en0;
  logic [NUM_BUFFERS-1:0][7:0]  rd_addr0;
  logic [NUM_BUFFERS-1:0]       rd_en1;
  logic [NUM_BUFFERS-1:0][7:0]  rd_addr1;
  logic [NUM_BUFFERS-1:0][63:0] rd_data0;
  logic [NUM_BUFFERS-1:0][63:0] rd_data1;
  logic [NUM_BUFFERS-1:0]       drain_done;
  logic [NUM_BUFFERS-1:0][3:0]  word1_sel;
  logic [NUM_BUFFERS-1:0][3:0]  word2_sel;
  logic [3:0]                   word0_sel;
  logic [NUM_BUFFERS-1:0][3:0]  prime_sel;
  logic [1:0][1:0][3:0][7:0]    taps;

  // SRAM pins of each buffer
  logic [NUM_BUFFERS-1:0]       pin_ce;
  logic [NUM_BUFFERS-1:0]       pin_we;
  logic [NUM_BUFFERS-1:0][7:0]  pin_addr;

  for (genvar b = 0; b < NUM_BUFFERS; b++) begin : g_buffer
    zbsy_buffer u_buffer (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (1'b0),
      .wr_en    (wr_en[b]),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data),
      .rd_en0   (rd_en0[b]),
      .rd_addr0 (rd_addr0[b]),
      .rd_en1   (rd_en1[b]),
      .rd_addr1 (rd_addr1[b]),
      .rd_data0 (rd_data0[b]),
      .rd_data1 (rd_data1[b])
    );

    assign pin_ce[b]   = u_buffer.u_bank.ce_in;
    assign pin_we[b]   = u_buffer.u_bank.we_in;
    assign pin_addr[b] = u_buffer.u_bank.addr_in;
  end

  zbsy_read_seq u_read_seq (
    .clk          (clk),
    .gclk         (clk),
    .rst          (rst),
    .launch       (launch),
    .launch_buf   (launch_buffer),
    .launch_start (launch_start),
    .launch_nw    (launch_words),
    .run          (run_q),
    .first        (first_q),
    .last         (run_q && last_q),
    .position     (POS_BITS'(position)),
    .rd_en0       (rd_en0),
    .rd_addr0     (rd_addr0),
    .rd_en1       (rd_en1),
    .rd_addr1     (rd_addr1),
    .drain_done   (drain_done),
    .word1_sel    (word1_sel),
    .word2_sel    (word2_sel),
    .word0_sel    (word0_sel),
    .prime_sel    (prime_sel)
  );

  zbsy_window #(
    .LANES (2)
  ) u_window (
    .clk         (clk),
    .rd_data0    (rd_data0),
    .rd_data1    (rd_data1),
    .edge_before (edge_before),
    .edge_after  (edge_after),
    .word1_sel   (word1_sel),
    .word2_sel   (word2_sel),
    .word0_sel   (word0_sel),
    .prime_sel   (prime_sel),
    .tap_offset  ('0),
    .taps        (taps)
  );

  // ------------------------------------------------------------
  // Positions and words
  // ------------------------------------------------------------

  // rnd(value, shift), ties away from zero
  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    half = 64'sd1 <<< (shift - 1);
    if (value >= 0) begin
      return (value + half) >>> shift;
    end
    return -((-value + half) >>> shift);
  endfunction

  // Tap n of a lane position
  function automatic int tap_sample(input longint lane_position);
    return int'(round_shift(lane_position, 12) >>> 10);
  endfunction

  // wb, the window word of lane 0's first tap
  function automatic int window_base(input longint lane_position);
    return (tap_sample(lane_position) - 1) >>> 2;
  endfunction

  // Start with its first tap at sample 4 base + sample
  function automatic longint start_at(input int base, input int sample, input int fraction, input int residue);
    longint n;
    n = 4 * base + sample + 1;
    return (n <<< 22) + (longint'(fraction) <<< 12) + longint'(residue);
  endfunction

  // Beats within LAST
  function automatic int max_beats(input longint start, input longint step, input int words);
    int beats;
    beats = 0;
    while (beats < WORDS && tap_sample(start + longint'(2 * beats + 1) * step) + 2 <= 4 * words + 3) begin
      beats++;
    end
    return beats;
  endfunction

  // A word beyond the edge words is zero, as the window fills a word
  // that has no source
  function automatic logic [63:0] slot_word(input int buffer, input int words, input int word);
    if (word == -1) begin
      return edge_before[buffer];
    end
    if (word == words) begin
      return edge_after[buffer];
    end
    if (word >= 0 && word < words) begin
      return slot_words[buffer][word];
    end
    return '0;
  endfunction

  // ------------------------------------------------------------
  // Counts of the running case
  // ------------------------------------------------------------

  string case_name = "";
  int    case_start = 0;
  int    checks = 0;
  int    mismatches = 0;
  int    access_checks = 0;
  int    access_errors = 0;
  bit    bench_error = 1'b0;

  int    words_odd = 0;
  int    words_even = 0;
  int    words_one = 0;
  int    words_two = 0;
  int    words_full = 0;
  int    base_negative = 0;
  int    base_odd = 0;
  int    base_even = 0;
  int    repeat_odd = 0;
  int    repeat_even = 0;
  int    skip_odd = 0;
  int    skip_even = 0;
  int    before_words = 0;
  int    after_words = 0;
  int    zero_words = 0;
  int    shared_primes = 0;
  int    reopen_writes = 0;
  int    reset_fills = 0;
  int    reset_drains = 0;

  task automatic clear_counts();
    checks        = 0;
    mismatches    = 0;
    access_checks = 0;
    access_errors = 0;
    bench_error   = 1'b0;
    words_odd     = 0;
    words_even    = 0;
    words_one     = 0;
    words_two     = 0;
    words_full    = 0;
    base_negative = 0;
    base_odd      = 0;
    base_even     = 0;
    repeat_odd    = 0;
    repeat_even   = 0;
    skip_odd      = 0;
    skip_even     = 0;
    before_words  = 0;
    after_words   = 0;
    zero_words    = 0;
    shared_primes = 0;
    reopen_writes = 0;
    reset_fills   = 0;
    reset_drains  = 0;
  endtask

  // ------------------------------------------------------------
  // Window check
  // ------------------------------------------------------------

  // Words wb to wb + 2 of each position
  logic [WINDOW_DELAY-1:0] expect_valid = '0;
  logic [63:0]             expect_word [WINDOW_DELAY][3];
  int                      expect_base [WINDOW_DELAY];
  int                      expect_buffer [WINDOW_DELAY];
  int                      previous_base = 0;

  always @(posedge clk) begin
    int base;
    int advance;

    for (int k = WINDOW_DELAY - 1; k > 0; k--) begin
      expect_valid[k]  = expect_valid[k - 1];
      expect_word[k]   = expect_word[k - 1];
      expect_base[k]   = expect_base[k - 1];
      expect_buffer[k] = expect_buffer[k - 1];
    end
    expect_valid[0] = run_q && !rst;

    if (run_q && !rst) begin
      base = window_base(position);
      for (int j = 0; j < 3; j++) begin
        expect_word[0][j] = slot_word(drain_buffer, drain_words, base + j);
        before_words += int'(base + j == -1);
        after_words  += int'(base + j == drain_words);
        zero_words   += int'(base + j > drain_words);
      end
      expect_base[0]   = base;
      expect_buffer[0] = drain_buffer;

      // Coverage of first words and of advances
      if (first_q) begin
        if (base < 0) begin
          base_negative++;
        end else if (base % 2 == 1) begin
          base_odd++;
        end else begin
          base_even++;
        end
        if (drain_words % 2 == 1) begin
          words_odd++;
        end else begin
          words_even++;
        end
        words_one  += int'(drain_words == 1);
        words_two  += int'(drain_words == 2);
        words_full += int'(drain_words == WORDS);
      end else begin
        advance = base - previous_base;
        if (advance < 0 || advance > 2) begin
          $display("BENCH ERROR %s cycle %0d: wb moves by %0d", case_name, cycle - case_start, advance);
          bench_error = 1'b1;
        end
        if (advance == 0) begin
          if (base % 2 == 0) repeat_even++; else repeat_odd++;
        end
        if (advance == 2) begin
          if (base % 2 == 0) skip_even++; else skip_odd++;
        end
      end
      previous_base = base;
    end

    if (rst) begin
      expect_valid = '0;
    end
  end

  always @(negedge clk) begin
    logic [63:0] got;
    logic [63:0] want;

    if (expect_valid[WINDOW_DELAY - 1]) begin
      for (int j = 0; j < 3; j++) begin
        got  = u_window.window_q[j];
        want = expect_word[WINDOW_DELAY - 1][j];
        checks++;
        if (got !== want) begin
          mismatches++;
          if (mismatches <= FAIL_LINES) begin
            $display("FAIL %s cycle %0d buffer %0d wb %0d word %0d: got %h want %h", case_name, cycle - case_start,
                     expect_buffer[WINDOW_DELAY - 1], expect_base[WINDOW_DELAY - 1],
                     expect_base[WINDOW_DELAY - 1] + j, got, want);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Access check
  // ------------------------------------------------------------

  // Pair window tags and the expected access
  bit tag_newest_ok [NUM_BUFFERS];
  int tag_newest [NUM_BUFFERS];
  bit tag_older_ok [NUM_BUFFERS];
  int tag_older [NUM_BUFFERS];
  bit prime_request [NUM_BUFFERS];
  bit pin_expect_ce [NUM_BUFFERS];
  bit pin_expect_we [NUM_BUFFERS];
  int pin_expect_addr [NUM_BUFFERS];
  bit pin_expect_prime [NUM_BUFFERS];
  bit done_expect [2][NUM_BUFFERS];
  int done_cycle [NUM_BUFFERS];
  bit checking = 1'b0;

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  task automatic access_fail(input int buffer, input string what);
    access_errors++;
    if (access_errors <= FAIL_LINES) begin
      $display("FAIL %s access cycle %0d buffer %0d: %s", case_name, cycle - case_start, buffer, what);
    end
  endtask

  always @(posedge clk) begin
    bit even_missing;
    bit odd_missing;
    int pair;

    for (int b = 0; b < NUM_BUFFERS; b++) begin
      pin_expect_ce[b]    = 1'b0;
      pin_expect_we[b]    = 1'b0;
      pin_expect_prime[b] = 1'b0;
      done_expect[1][b]   = done_expect[0][b];
      done_expect[0][b]   = run_q && last_q && !rst && drain_buffer == b;

      if (rst) begin
        tag_newest_ok[b] = 1'b0;
        tag_older_ok[b]  = 1'b0;
        done_expect[1][b] = 1'b0;
      end else if (wr_en[b]) begin
        if (checking && (rd_en0[b] || rd_en1[b])) begin
          access_fail(b, "write and read requested in one cycle");
        end
        pin_expect_ce[b]   = 1'b1;
        pin_expect_we[b]   = 1'b1;
        pin_expect_addr[b] = int'(wr_addr[8:1]);
        tag_newest_ok[b]   = 1'b0;
        tag_older_ok[b]    = 1'b0;
      end else begin
        even_missing = rd_en0[b] && !(tag_newest_ok[b] && tag_newest[b] == rd_addr0[b]);
        odd_missing  = rd_en1[b] && !(tag_newest_ok[b] && tag_newest[b] == rd_addr1[b])
                                 && !(tag_older_ok[b] && tag_older[b] == rd_addr1[b]);
        if (checking && even_missing && tag_older_ok[b] && tag_older[b] == rd_addr0[b]) begin
          access_fail(b, "even word of the older pair asked for");
        end
        if (even_missing || odd_missing) begin
          if (even_missing && odd_missing && rd_addr0[b] != rd_addr1[b]) begin
            // Two missing pairs come only with an odd wb0, and the
            // window keeps only the lower pair's word
            if (checking && !prime_request[b]) begin
              access_fail(b, "two pairs needed in one cycle");
            end
            pair = (rd_addr0[b] < rd_addr1[b]) ? rd_addr0[b] : rd_addr1[b];
          end else begin
            pair = even_missing ? rd_addr0[b] : rd_addr1[b];
          end
          pin_expect_ce[b]    = 1'b1;
          pin_expect_addr[b]  = pair;
          pin_expect_prime[b] = prime_request[b];
          tag_older_ok[b]     = tag_newest_ok[b];
          tag_older[b]        = tag_newest[b];
          tag_newest_ok[b]    = 1'b1;
          tag_newest[b]       = pair;
        end
      end
      prime_request[b] = launch && launch_buffer == 2'(b);
    end

    if (rst) begin
      checking = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        access_checks++;
        if (pin_ce[b] !== pin_expect_ce[b]) begin
          access_fail(b, $sformatf("chip enable %b, expected %b", pin_ce[b], pin_expect_ce[b]));
        end else if (pin_expect_ce[b] && (pin_we[b] !== pin_expect_we[b] || pin_addr[b] !== 8'(pin_expect_addr[b]))) begin
          access_fail(b, $sformatf("%s of pair %0d, expected %s of pair %0d", access_name(pin_we[b]),
                                   pin_addr[b], access_name(pin_expect_we[b]), pin_expect_addr[b]));
        end
        if (drain_done[b] !== done_expect[1][b]) begin
          access_fail(b, $sformatf("drain_done %b, expected %b in the last read's cycle", drain_done[b], done_expect[1][b]));
        end

        // Shared priming reads and reopened fills
        if (pin_expect_prime[b] && (drain_done & ~(NUM_BUFFERS'(1) << b)) != '0) begin
          shared_primes++;
        end
        if (pin_ce[b] && pin_we[b] && pin_addr[b] == 8'd0 && cycle == done_cycle[b] + 3) begin
          reopen_writes++;
        end
        if (drain_done[b]) begin
          done_cycle[b] = cycle;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------

  // Inputs change just after the edge, as from registers
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int permille);
    return $urandom_range(999) < permille;
  endfunction

  function automatic longint random_period();
    return PERIOD_NOMINAL + longint'(random_range(-int'(PERIOD_SPAN), int'(PERIOD_SPAN)));
  endfunction

  // Busy buffers and the last one opened
  bit busy [NUM_BUFFERS];
  int last_opened = NUM_BUFFERS - 1;

  always @(posedge clk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (rst || drain_done[b]) begin
        busy[b] = 1'b0;
      end
    end
  end

  // One input cycle, new data in every cycle
  task automatic present(input bit valid, input bit open, input int buffer, input bit close);
    in_valid  = valid;
    in_open   = open;
    in_buffer = 2'(buffer);
    in_close  = close;
    in_data   = {$urandom, $urandom};
    tick();
    in_valid  = 1'b0;
    in_open   = 1'b0;
    in_close  = 1'b0;
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) begin
      present(1'b0, 1'b0, 0, 1'b0);
    end
  endtask

  // Drain of the open fill. +handoff_at_open hands it off as the fill
  // opens, so that the drain reads while the fill writes and the access
  // check must fail.
  bit     handoff_at_open = 1'b0;
  bit     plan_valid = 1'b0;
  int     plan_buffer;
  longint plan_start;
  longint plan_period;
  int     plan_beats;
  int     plan_words;
  int     plan_delay;

  // Hand-off two cycles after the after-edge word at the earliest
  task automatic hand_off(input int after_edge);
    int tail;
    if (plan_valid) begin
      tail = job_tail % JOBS;
      job_buffer[tail] = plan_buffer;
      job_start[tail]  = plan_start;
      job_period[tail] = plan_period;
      job_beats[tail]  = plan_beats;
      job_words[tail]  = plan_words;
      job_ready[tail]  = after_edge + 2 + plan_delay;
      job_tail++;
      plan_valid = 1'b0;
    end
  endtask

  // Fill opened by a slot_start, which ends the fill before it
  task automatic fill(input int buffer, input int words, input longint start, input longint step,
                      input int beats, input int delay, input int gap);
    int after_edge;
    int limit;
    int waited;

    waited = 0;
    while (busy[buffer] && waited < 5000) begin
      pause(1);
      waited++;
    end
    if (busy[buffer]) begin
      $display("BENCH ERROR %s: buffer %0d never idle", case_name, buffer);
      bench_error = 1'b1;
    end

    if (tap_sample(start) - 1 < -4) begin
      $display("BENCH ERROR %s: first tap %0d below -4", case_name, tap_sample(start) - 1);
      bench_error = 1'b1;
    end
    limit = max_beats(start, step, words);
    if (beats <= 0 || beats > limit) begin
      beats = limit;
    end
    if (beats < 1) begin
      $display("BENCH ERROR %s: no beat fits %0d words from wb %0d", case_name, words, window_base(start));
      bench_error = 1'b1;
      beats = 1;
    end

    after_edge = cycle;
    present(1'b1, 1'b1, buffer, 1'b0);
    hand_off(after_edge);
    busy[buffer] = 1'b1;
    last_opened  = buffer;
    plan_valid   = 1'b1;
    plan_buffer  = buffer;
    plan_start   = start;
    plan_period  = step;
    plan_beats   = beats;
    plan_words   = words;
    plan_delay   = delay;
    if (handoff_at_open) begin
      hand_off(after_edge - 1);
    end

    for (int w = 1; w < words; w++) begin
      while (chance(gap)) begin
        pause(1);
      end
      present(1'b1, 1'b0, 0, 1'b0);
    end
  endtask

  // The fill stops with its after-edge word and no slot_start
  task automatic end_fill();
    int after_edge;
    after_edge = cycle;
    present(1'b1, 1'b0, 0, 1'b1);
    hand_off(after_edge);
  endtask

  function automatic int next_buffer();
    return (last_opened + 1) % NUM_BUFFERS;
  endfunction

  task automatic pulse_reset(input int cycles);
    rst = 1'b1;
    plan_valid = 1'b0;
    reset_fills  += int'(fill_active);
    reset_drains += int'(run_q);
    pause(cycles);
    rst = 1'b0;
  endtask

  // Until every drain is done and compared
  task automatic settle();
    int waited;
    waited = 0;
    while ((job_head != job_tail || run_q || expect_valid != '0) && waited < 20000) begin
      pause(1);
      waited++;
    end
    if (waited == 20000) begin
      $display("BENCH ERROR %s: drains never ended", case_name);
      bench_error = 1'b1;
    end
    pause(8);
  endtask

  task automatic start_case(input string name);
    case_name = name;
    clear_counts();
    pulse_reset(3);
    case_start = cycle;
    pause(2);
  endtask

  // ------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------

  // Word counts, endings and pauses
  task automatic fills_case();
    int counts [28] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 31, 32, 33, 64, 100, 101,
                        255, 256, 257, 510, 511, 512, 2, 1, 3};
    for (int k = 0; k < $size(counts); k++) begin
      fill(next_buffer(), counts[k], start_at(-1, k % 4, random_range(0, 1023), random_range(0, 2047)),
           random_period(), 0, 0, (k % 3 == 0) ? 0 : 150);
      if (k % 2 == 1 || counts[k] == WORDS) begin
        end_fill();
      end
    end
    end_fill();
    settle();
  endtask

  // First words and samples
  task automatic priming_case();
    int     bases [17] = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 36, 37, 38, 39};
    longint start;
    longint step;
    for (int k = 0; k < $size(bases); k++) begin
      for (int sample = 0; sample < 4; sample++) begin
        start = start_at(bases[k], sample, random_range(0, 1023), random_range(0, 2047));
        step  = random_period();
        if (max_beats(start, step, 40) > 0) begin
          fill(next_buffer(), 40, start, step, random_range(1, 6), random_range(0, 3), 0);
          end_fill();
        end
      end
    end
    settle();
  endtask

  // Slowest and fastest periods
  task automatic rates_case();
    for (int k = 0; k < 8; k++) begin
      fill(next_buffer(), WORDS, start_at(random_range(-1, 2), random_range(0, 3), random_range(0, 1023), 0),
           (k % 2 == 0) ? PERIOD_NOMINAL - PERIOD_SPAN : PERIOD_NOMINAL + PERIOD_SPAN, 0, 0, 0);
      end_fill();
    end
    settle();
  endtask

  // Drains queued behind each other
  task automatic queued_case();
    for (int round = 0; round < 6; round++) begin
      hold = 1'b1;
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        fill(next_buffer(), 60 + b, start_at(random_range(-1, 5), random_range(0, 3), random_range(0, 1023), 0),
             random_period(), 0, 0, 0);
      end
      end_fill();
      pause(2);
      hold = 1'b0;
      settle();
    end
  endtask

  // Fill opened right after a drain
  task automatic reopen_case();
    int buffer;
    for (int round = 0; round < 6; round++) begin
      buffer = next_buffer();
      fill(buffer, 90, start_at(random_range(-1, 3), random_range(0, 3), random_range(0, 1023), 0),
           random_period(), 0, 20, 0);
      fill(next_buffer(), 50 + round, start_at(random_range(-1, 3), random_range(0, 3), random_range(0, 1023), 0),
           random_period(), 0, 0, 0);
      end_fill();
      fill(buffer, 41 + round, start_at(random_range(-1, 3), random_range(0, 3), random_range(0, 1023), 0),
           random_period(), 0, 0, 0);
      end_fill();
      settle();
    end
  endtask

  // clk resets in fills and drains
  task automatic resets_case();
    // In a fill, before its drain
    fill(0, 41, start_at(-1, 0, 0, 0), PERIOD_NOMINAL, 0, 0, 0);
    pulse_reset(2);
    fill(0, 37, start_at(0, 2, 100, 0), PERIOD_NOMINAL, 0, 0, 0);
    end_fill();
    settle();

    // In a drain, after its first beats
    fill(1, 300, start_at(3, 1, 500, 0), random_period(), 0, 0, 0);
    end_fill();
    while (!run_q) begin
      pause(1);
    end
    pause(100);
    pulse_reset(2);
    fill(1, 45, start_at(1, 3, 7, 0), random_period(), 0, 0, 0);
    end_fill();
    settle();

    // In a fill of one buffer while another drains
    fill(2, 200, start_at(-1, 3, 900, 0), random_period(), 0, 0, 0);
    fill(0, 150, start_at(4, 0, 0, 0), random_period(), 0, 0, 0);
    pulse_reset(1);
    fill(0, 63, start_at(5, 1, 1, 0), random_period(), 0, 0, 0);
    fill(2, 64, start_at(-1, 1, 0, 0), random_period(), 0, 0, 0);
    end_fill();
    settle();
  endtask

  // Random slots
  task automatic stream_case();
    int words;
    int base;
    for (int k = 0; k < 60; k++) begin
      case (random_range(0, 3))
        0:       words = random_range(1, 8);
        1, 2:    words = random_range(9, 200);
        default: words = random_range(200, WORDS);
      endcase
      base = random_range(-1, words - 1);
      fill(next_buffer(), words, start_at(base, (base == words - 1) ? 0 : random_range(0, 3),
                                          random_range(0, 1023), random_range(0, 2047)),
           random_period(), chance(700) ? 0 : random_range(1, words), random_range(0, 40),
           chance(500) ? 0 : random_range(10, 300));
      if (chance(500) || words == WORDS) begin
        end_fill();
      end
    end
    end_fill();
    settle();
  endtask

  // ------------------------------------------------------------
  // Case selection
  // ------------------------------------------------------------

  string selected;
  int    cases_passed = 0;
  int    cases_failed = 0;

  // Checks and the case's events
  task automatic report(input bit covered, input string coverage);
    bit good;
    $display("%s: %0d checks, %0d mismatches", case_name, checks, mismatches);
    $display("%s access: %0d cycles, %0d errors", case_name, access_checks, access_errors);
    $display("%s covers: %s", case_name, coverage);
    good = checks > 0 && mismatches == 0 && access_checks > 0 && access_errors == 0 && !bench_error;
    if (!covered) begin
      $display("%s: an event of the case did not occur", case_name);
      good = 1'b0;
    end
    if (good) begin
      cases_passed++;
    end else begin
      cases_failed++;
    end
  endtask

  function automatic bit chosen(input string name);
    return selected == "all" || selected == name;
  endfunction

  initial begin
    void'($urandom(SEED));
    handoff_at_open = $test$plusargs("handoff_at_open");
    if (!$value$plusargs("case=%s", selected)) begin
      selected = "all";
    end

    if (chosen("fills")) begin
      start_case("fills");
      fills_case();
      report(words_odd > 0 && words_even > 0 && words_one > 0 && words_two > 0 && words_full > 0
             && before_words > 0 && after_words > 0 && zero_words > 0,
             $sformatf("%0d odd and %0d even fills, %0d of one word, %0d of two, %0d of 512; words -1, NW and beyond NW compared %0d, %0d and %0d times",
                       words_odd, words_even, words_one, words_two, words_full, before_words, after_words, zero_words));
    end

    if (chosen("priming")) begin
      start_case("priming");
      priming_case();
      report(base_negative > 0 && base_odd > 0 && base_even > 0,
             $sformatf("%0d priming reads at wb0 = -1, %0d at odd and %0d at even wb0",
                       base_negative, base_odd, base_even));
    end

    if (chosen("rates")) begin
      start_case("rates");
      rates_case();
      report(repeat_odd > 0 && repeat_even > 0 && skip_odd > 0 && skip_even > 0,
             $sformatf("wb repeated at %0d odd and %0d even, advanced by two to %0d odd and %0d even",
                       repeat_odd, repeat_even, skip_odd, skip_even));
    end

    if (chosen("queued")) begin
      start_case("queued");
      queued_case();
      report(shared_primes >= 12,
             $sformatf("%0d priming reads in another buffer's last read cycle", shared_primes));
    end

    if (chosen("reopen")) begin
      start_case("reopen");
      reopen_case();
      report(reopen_writes >= 6 && shared_primes >= 6,
             $sformatf("%0d fills writing word 0 three cycles after the last read, %0d shared priming cycles",
                       reopen_writes, shared_primes));
    end

    if (chosen("resets")) begin
      start_case("resets");
      resets_case();
      report(reset_fills >= 2 && reset_drains >= 2,
             $sformatf("%0d resets in a fill, %0d in a drain", reset_fills, reset_drains));
    end

    if (chosen("stream")) begin
      start_case("stream");
      stream_case();
      report(words_odd > 0 && words_even > 0 && base_odd > 0 && base_even > 0,
             $sformatf("%0d odd and %0d even fills, %0d odd and %0d even wb0, %0d queued",
                       words_odd, words_even, base_odd, base_even, shared_primes));
    end

    if (cases_passed + cases_failed == 0) begin
      $display("no case named %s", selected);
      cases_failed++;
    end

    $display("buffer_w128: %0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

endmodule
