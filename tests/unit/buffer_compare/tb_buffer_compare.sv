// ==============================================================
// tb_buffer_compare.sv
// Both sample buffers side by side, port by port
// ==============================================================

module tb_buffer_compare;

  localparam int BUFFERS    = 3;
  localparam int WORDS      = 512;
  localparam int LATENCY    = 3;
  localparam int FAIL_LINES = 8;

  // ------------------------------------------------------------
  // Clock and run length
  // ------------------------------------------------------------

  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int cycles = 1000000;
  int seed = 1;

  // With +steady the addresses of ports without a read hold still, and
  // a word must also stay on its port until the next request is
  // answered. Without it they wander, as the read sequencer's do.
  bit steady = 1'b0;

  // ------------------------------------------------------------
  // Buffer ports
  // ------------------------------------------------------------

  logic                     rst = 1'b1;
  logic [BUFFERS-1:0]       wr_en = '0;
  logic [8:0]               wr_addr = '0;
  logic [63:0]              wr_data = '0;
  logic [BUFFERS-1:0]       rd_en0 = '0;
  logic [BUFFERS-1:0][7:0]  rd_addr0 = '0;
  logic [BUFFERS-1:0]       rd_en1 = '0;
  logic [BUFFERS-1:0][7:0]  rd_addr1 = '0;

  // Set with a priming read at odd wb0, whose even word the derivative
  // does not return
  logic [BUFFERS-1:0]       prime_odd = '0;

  logic [BUFFERS-1:0][1:0][63:0] original_data;
  logic [BUFFERS-1:0][1:0][63:0] derivative_data;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    zbsy_buffer u_original (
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
      .rd_data0 (original_data[b][0]),
      .rd_data1 (original_data[b][1])
    );

    zbsy_buffer_w128 u_derivative (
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
      .rd_data0 (derivative_data[b][0]),
      .rd_data1 (derivative_data[b][1])
    );
  end

  // ------------------------------------------------------------
  // Case counts
  // ------------------------------------------------------------

  int fills [BUFFERS];
  int waits [BUFFERS];
  int drains [BUFFERS];
  int releases = 0;
  int early_odd = 0;
  int early_even = 0;
  int single_words = 0;
  int full_fills = 0;
  int longest_bursts = 0;
  int prime_negative = 0;
  int prime_odd_count = 0;
  int prime_even = 0;
  int repeats = 0;
  int skips = 0;
  int read_after_write = 0;
  int write_after_read = 0;
  int write_beside_read = 0;
  int shared_primes = 0;
  int reset_fills = 0;
  int reset_drains = 0;
  bit bench_error = 1'b0;

  task automatic bench_fail(input string what);
    bench_error = 1'b1;
    $display("BENCH ERROR cycle %0d: %s", cycle, what);
  endtask

  // ------------------------------------------------------------
  // Stimulus state
  // ------------------------------------------------------------

  typedef enum int {IDLE, FILLING, WAITING, DRAINING} state_t;

  typedef struct {
    int buffer;
    int start;
    int beats;
    int ready;
    bit longest;
  } job_t;

  state_t      state [BUFFERS];
  int          release_cycle [BUFFERS];
  int          fill_words [BUFFERS];
  int          fill_end [BUFFERS];
  logic [63:0] slot_words [BUFFERS][WORDS];

  // Fill in progress and the drain planned for it
  bit filling = 1'b0;
  int fill_buffer = 0;
  int fill_count = 0;
  int fill_target = 0;
  int fill_gap = 0;
  int last_opened = BUFFERS - 1;
  int slot_pause = 4;
  bit plan_drain = 1'b0;
  int plan_start = 0;
  int plan_beats = 0;
  int plan_delay = 0;
  bit plan_longest = 1'b0;

  // Drain in progress
  job_t jobs [$];
  bit   running = 1'b0;
  bit   first_position = 1'b0;
  int   drain_buffer = 0;
  int   drain_base = 0;
  int   drain_left = 0;
  int   drain_debt = 0;
  int   drain_last_word = 0;
  bit   drain_longest = 1'b0;

  int  reset_at = 20000;
  int  reset_left = 0;
  bit  stopping = 1'b0;
  bit  finished = 1'b0;

  function automatic bit chance(input int permille);
    return $urandom_range(999) < permille;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // ------------------------------------------------------------
  // Request helpers
  // ------------------------------------------------------------

  // Next cycle's inputs, copied to the ports at the edge
  logic [BUFFERS-1:0]      next_wr_en;
  logic [8:0]              next_wr_addr;
  logic [63:0]             next_wr_data;
  logic [BUFFERS-1:0]      next_rd_en0;
  logic [BUFFERS-1:0][7:0] next_rd_addr0;
  logic [BUFFERS-1:0]      next_rd_en1;
  logic [BUFFERS-1:0][7:0] next_rd_addr1;
  logic [BUFFERS-1:0]      next_prime_odd;

  // Words first and first + 1, each where the fill wrote it
  task automatic request_words(input int buffer, input int first);
    for (int word = first; word <= first + 1; word++) begin
      if (word >= 0 && word < fill_words[buffer]) begin
        if (word % 2 == 0) begin
          next_rd_en0[buffer]   = 1'b1;
          next_rd_addr0[buffer] = 8'(word / 2);
        end else begin
          next_rd_en1[buffer]   = 1'b1;
          next_rd_addr1[buffer] = 8'(word / 2);
        end
        drain_last_word = word;
      end
    end
  endtask

  task automatic write_word(input int count);
    next_wr_en[fill_buffer] = 1'b1;
    next_wr_addr            = 9'(count);
    slot_words[fill_buffer][count] = next_wr_data;
  endtask

  // Drain plan of a new fill: first word wb0, beats and hand-off delay
  task automatic plan_fill(input int buffer);
    int words;
    int reach;

    plan_longest = chance(40);
    case (random_range(0, 9))
      0:       words = random_range(1, 8);
      1, 2, 3: words = random_range(9, 200);
      4, 5, 6: words = random_range(201, WORDS - 1);
      default: words = WORDS;
    endcase
    if (plan_longest) begin
      words = WORDS;
    end

    fill_buffer  = buffer;
    fill_count   = 0;
    fill_target  = words;
    fill_gap     = chance(400) ? 0 : random_range(5, 300);
    plan_drain   = plan_longest || !chance(100);
    plan_start   = chance(500) ? random_range(-1, (words - 1 < 8) ? words - 1 : 8)
                               : random_range(-1, words - 1);
    reach        = words - plan_start;
    plan_beats   = chance(500) ? reach : random_range(1, reach);
    case (random_range(0, 9))
      0, 1, 2: plan_delay = 1;
      3, 4, 5: plan_delay = random_range(2, 6);
      default: plan_delay = random_range(7, 100);
    endcase
    if (plan_longest) begin
      plan_start = -1;
      plan_beats = WORDS;
    end

    fill_words[buffer]    = words;
    release_cycle[buffer] = 0;
    state[buffer]         = FILLING;
    last_opened           = buffer;
    filling               = 1'b1;
    fills[buffer]++;
  endtask

  task automatic end_fill();
    job_t job;

    filling = 1'b0;
    fill_end[fill_buffer] = cycle + 1;
    state[fill_buffer]    = WAITING;
    if (fill_target < WORDS) begin
      if (fill_target % 2 == 1) early_odd++; else early_even++;
    end else begin
      full_fills++;
    end
    single_words += int'(fill_target == 1);

    if (plan_drain) begin
      job.buffer  = fill_buffer;
      job.start   = plan_start;
      job.beats   = plan_beats;
      job.ready   = cycle + 1 + plan_delay;
      job.longest = plan_longest;
      jobs.push_back(job);
    end else begin
      release_cycle[fill_buffer] = cycle + 1 + random_range(1, 60);
    end
    slot_pause = chance(500) ? 0 : random_range(1, 200);
  endtask

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------

  // Decides the inputs of the next cycle at each edge: the reset first,
  // then the fill, then the drain. A drain that ends here frees its
  // buffer for the fill of the cycle after next.
  always @(posedge clk) begin
    int   buffer;
    int   advance;
    bit   reset_next;
    job_t job;

    next_wr_en     = '0;
    next_wr_addr   = 9'($urandom);
    next_wr_data   = {$urandom, $urandom};
    next_rd_en0    = '0;
    next_rd_en1    = '0;
    next_prime_odd = '0;
    next_rd_addr0  = rd_addr0;
    next_rd_addr1  = rd_addr1;
    for (int b = 0; b < BUFFERS; b++) begin
      if (!steady && chance(500)) next_rd_addr0[b] = 8'($urandom);
      if (!steady && chance(500)) next_rd_addr1[b] = 8'($urandom);
    end

    // Reset, four cycles at power-up
    reset_next = cycle + 1 < 4;
    if (reset_left > 0) begin
      reset_left--;
      reset_next = reset_left > 0;
    end else if (!stopping && cycle + 1 >= reset_at) begin
      reset_left = random_range(1, 3);
      reset_next = 1'b1;
      reset_at   = cycle + random_range(15000, 45000);
      reset_fills  += int'(filling);
      reset_drains += int'(running);
      filling = 1'b0;
      running = 1'b0;
      jobs.delete();
      for (int b = 0; b < BUFFERS; b++) begin
        state[b]         = IDLE;
        release_cycle[b] = 0;
      end
      slot_pause = random_range(0, 10);
    end

    if (!reset_next) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (state[b] == WAITING && release_cycle[b] > 0 && release_cycle[b] <= cycle + 1) begin
          release_cycle[b] = 0;
          state[b] = IDLE;
          waits[b]++;
          releases++;
        end
      end

      // Fill
      if (!filling && !stopping) begin
        if (slot_pause > 0) begin
          slot_pause--;
        end else begin
          for (int step = 1; step <= BUFFERS && !filling; step++) begin
            buffer = (last_opened + step) % BUFFERS;
            if (state[buffer] == IDLE) begin
              plan_fill(buffer);
              write_word(0);
              fill_count = 1;
            end
          end
          if (filling && fill_count == fill_target) begin
            end_fill();
          end
        end
      end else if (filling && !chance(fill_gap)) begin
        write_word(fill_count);
        fill_count++;
        if (fill_count == fill_target) begin
          end_fill();
        end
      end

      // Drain positions, wb advancing by 0, 1 or 2 to end at wb0 + B - 1
      if (running) begin
        if (first_position) begin
          advance = 0;
          first_position = 1'b0;
        end else begin
          if (drain_debt >= drain_left) begin
            advance = 2;
          end else if (drain_debt > 0 && chance(80)) begin
            advance = 2;
          end else if (drain_debt + 2 <= drain_left && chance(80)) begin
            advance = 0;
          end else begin
            advance = 1;
          end
          repeats += int'(advance == 0);
          skips   += int'(advance == 2);
        end
        drain_debt += 1 - advance;
        drain_base += advance;
        request_words(drain_buffer, drain_base + 1);
        drain_left--;
        if (drain_left == 0) begin
          running = 1'b0;
          state[drain_buffer] = IDLE;
          drains[drain_buffer]++;
          longest_bursts += int'(drain_longest && drain_last_word == WORDS - 1);
          shared_primes  += int'(jobs.size() > 0 && jobs[0].ready <= cycle + 1);
        end
      end

      // Priming read, also in the last position cycle of another buffer
      if (!running && jobs.size() > 0 && jobs[0].ready <= cycle + 1) begin
        job = jobs.pop_front();
        if (state[job.buffer] != WAITING) begin
          bench_fail($sformatf("drain of buffer %0d, which does not wait", job.buffer));
        end
        waits[job.buffer] += int'(cycle + 1 > fill_end[job.buffer] + 1);
        state[job.buffer] = DRAINING;
        if (job.start < 0) begin
          prime_negative++;
        end else if (job.start % 2 == 1) begin
          prime_odd_count++;
        end else begin
          prime_even++;
        end
        next_prime_odd[job.buffer] = job.start >= 0 && job.start % 2 == 1;
        request_words(job.buffer, job.start);
        running         = 1'b1;
        first_position  = 1'b1;
        drain_buffer    = job.buffer;
        drain_base      = job.start;
        drain_left      = job.beats;
        drain_debt      = 0;
        drain_longest   = job.longest;
      end
    end else begin
      next_wr_en  = '0;
      next_rd_en0 = '0;
      next_rd_en1 = '0;
    end

    if (cycle + 1 >= cycles) begin
      stopping = 1'b1;
    end
    if (stopping && !filling && !running && jobs.size() == 0 && reset_left == 0) begin
      finished = 1'b1;
      for (int b = 0; b < BUFFERS; b++) begin
        if (state[b] == WAITING) finished = 1'b0;
      end
    end

    rst       <= reset_next;
    wr_en     <= next_wr_en;
    wr_addr   <= next_wr_addr;
    wr_data   <= next_wr_data;
    rd_en0    <= next_rd_en0;
    rd_addr0  <= next_rd_addr0;
    rd_en1    <= next_rd_en1;
    rd_addr1  <= next_rd_addr1;
    prime_odd <= next_prime_odd;
  end

  // ------------------------------------------------------------
  // Comparison
  // ------------------------------------------------------------

  // Words asked for in cycle t are compared in cycle t + 3, the cycle
  // in which the window takes them. Slots are indexed by cycle mod 4.
  bit          due [BUFFERS][2][4];
  logic [63:0] due_word [BUFFERS][2][4];
  int          due_index [BUFFERS][2][4];

  // Holding: the derivative keeps a word only until the buffer's next
  // request is answered, the original until the next read of its bank
  bit          request_seen [BUFFERS][4];
  int          answered [BUFFERS];
  int          held_request [BUFFERS][2];
  bit          held [BUFFERS][2];

  int          last_write [BUFFERS];
  int          last_read [BUFFERS];
  bit          reset_seen = 1'b0;

  longint      port_cycles = 0;
  longint      taken_checks = 0;
  longint      mismatches = 0;
  longint      reference_errors = 0;
  longint      held_checks = 0;
  longint      held_differences [2] = '{0, 0};
  longint      other_checks = 0;
  longint      other_differences = 0;
  int          exempt_words = 0;

  always @(negedge clk) begin
    int          slot;
    logic [63:0] want;
    logic [63:0] original;
    logic [63:0] derivative;
    bit          reading;
    bit          any_request;

    slot = cycle % 4;

    // Every port in every cycle after the first reset
    if (reset_seen) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (request_seen[b][slot]) begin
          answered[b] = cycle - LATENCY;
        end
        for (int k = 0; k < 2; k++) begin
          original   = original_data[b][k];
          derivative = derivative_data[b][k];
          port_cycles++;
          if (due[b][k][slot]) begin
            want = due_word[b][k][slot];
            taken_checks++;
            if (derivative !== original) begin
              mismatches++;
              if (mismatches <= FAIL_LINES) begin
                $display("FAIL cycle %0d buffer %0d port %0d word %0d: derivative %h, original %h",
                         cycle, b, k, due_index[b][k][slot], derivative, original);
              end
            end
            if (original !== want) begin
              reference_errors++;
              if (reference_errors <= FAIL_LINES) begin
                $display("BENCH ERROR cycle %0d buffer %0d port %0d word %0d: original %h, written %h",
                         cycle, b, k, due_index[b][k][slot], original, want);
              end
            end
            held[b][k]         = 1'b1;
            held_request[b][k] = cycle - LATENCY;
          end else if (held[b][k] && held_request[b][k] == answered[b]) begin
            held_checks++;
            held_differences[k] += longint'(derivative !== original);
          end else begin
            other_checks++;
            other_differences += longint'(derivative !== original);
          end
          due[b][k][slot] = 1'b0;
        end
        request_seen[b][slot] = 1'b0;
      end
    end

    // A reset drops the reads of the two cycles before it
    if (rst) begin
      reset_seen = 1'b1;
      for (int b = 0; b < BUFFERS; b++) begin
        for (int k = 0; k < 2; k++) begin
          due[b][k][(slot + 1) % 4] = 1'b0;
          due[b][k][(slot + 2) % 4] = 1'b0;
          held[b][k] = 1'b0;
        end
        last_write[b] = -10;
        last_read[b]  = -10;
      end
    end else if (reset_seen) begin
      for (int b = 0; b < BUFFERS; b++) begin
        reading     = rd_en0[b] || rd_en1[b];
        any_request = reading || wr_en[b];
        request_seen[b][(slot + LATENCY) % 4] = any_request;

        if (rd_en0[b]) begin
          if (prime_odd[b]) begin
            exempt_words++;
          end else begin
            due[b][0][(slot + LATENCY) % 4]       = 1'b1;
            due_index[b][0][(slot + LATENCY) % 4] = 2 * int'(rd_addr0[b]);
            due_word[b][0][(slot + LATENCY) % 4]  = slot_words[b][2 * int'(rd_addr0[b])];
          end
        end
        if (rd_en1[b]) begin
          due[b][1][(slot + LATENCY) % 4]       = 1'b1;
          due_index[b][1][(slot + LATENCY) % 4] = 2 * int'(rd_addr1[b]) + 1;
          due_word[b][1][(slot + LATENCY) % 4]  = slot_words[b][2 * int'(rd_addr1[b]) + 1];
        end

        // Nearest cases to a write and a read of one buffer in one cycle
        if (wr_en[b] && reading) begin
          bench_fail($sformatf("write and read of buffer %0d in one cycle", b));
        end
        if (reading && last_write[b] == cycle - 1) begin
          read_after_write++;
        end
        if (wr_en[b] && last_read[b] == cycle - 1) begin
          write_after_read++;
        end
        if (wr_en[b] && ((rd_en0 | rd_en1) & ~(BUFFERS'(1) << b)) != '0) begin
          write_beside_read++;
        end
        if (wr_en[b]) last_write[b] = cycle;
        if (reading)  last_read[b]  = cycle;
      end
    end
  end

  // ------------------------------------------------------------
  // Result
  // ------------------------------------------------------------

  int missing = 0;
  bit held_failed = 1'b0;

  task automatic require(input string name, input int count);
    $display("case %-40s %0d", name, count);
    if (count == 0) begin
      missing++;
      $display("MISSING case %s", name);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    steady = $test$plusargs("steady");
    void'($urandom(seed));
    for (int b = 0; b < BUFFERS; b++) begin
      state[b]         = IDLE;
      release_cycle[b] = 0;
      fills[b]       = 0;
      waits[b]       = 0;
      drains[b]      = 0;
      fill_words[b]  = 0;
      last_write[b]  = -10;
      last_read[b]   = -10;
      answered[b]    = -10;
    end

    // The stimulus runs until the last drain has ended
    wait (finished);
    repeat (8) @(posedge clk);
    @(negedge clk);

    $display("buffer_compare: %0d cycles, seed %0d", cycle, seed);
    for (int b = 0; b < BUFFERS; b++) begin
      require($sformatf("fill, buffer %0d", b), fills[b]);
      require($sformatf("wait, buffer %0d", b), waits[b]);
      require($sformatf("drain, buffer %0d", b), drains[b]);
    end
    require("wait without drain", releases);
    require("slot ended early, odd NW", early_odd);
    require("slot ended early, even NW", early_even);
    require("slot of one word", single_words);
    require("fill of 512 words", full_fills);
    require("longest burst, word 511 read", longest_bursts);
    require("priming read, wb0 = -1", prime_negative);
    require("priming read, odd wb0", prime_odd_count);
    require("priming read, even wb0", prime_even);
    require("position repeated", repeats);
    require("position advanced by two", skips);
    require("read in the cycle after a write", read_after_write);
    require("write in the cycle after a read", write_after_read);
    require("write beside another buffer's read", write_beside_read);
    require("priming read in a last position cycle", shared_primes);
    require("reset in a fill", reset_fills);
    require("reset in a drain", reset_drains);

    $display("compare: %0d port cycles, %0d taken words, %0d mismatches", port_cycles, taken_checks, mismatches);
    $display("held: %0d port cycles, %0d differ on rd_data0, %0d on rd_data1", held_checks,
             held_differences[0], held_differences[1]);
    $display("other: %0d port cycles, %0d differ", other_checks, other_differences);
    $display("even words of odd priming reads, not compared: %0d", exempt_words);
    $display("reference: %0d errors", reference_errors);

    held_failed = steady && (held_checks == 0 || held_differences[0] + held_differences[1] > 0);
    if (mismatches == 0 && reference_errors == 0 && missing == 0 && !held_failed && !bench_error
        && taken_checks > 0) begin
      $display("buffer_compare: PASS");
    end else begin
      $display("buffer_compare: FAIL, %0d mismatches, %0d cases missing%s", mismatches, missing,
               held_failed ? ", held words differ with steady addresses" : "");
    end
    $finish;
  end

endmodule
