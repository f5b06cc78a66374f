// ==============================================================
// zbsy_tb.sv
// Self-checking top-level testbench
// ==============================================================

`timescale 1ns/1ps

module zbsy_tb;

  // ------------------------------------------------------------
  // Limits and fixed values
  // ------------------------------------------------------------

  localparam int  MAX_LINES      = 1 << 18;
  localparam int  MAX_BEATS      = 1 << 17;
  localparam int  MAX_RING_OPS   = 4096;
  localparam int  MAX_RESETS     = 64;
  localparam int  WATCHDOG_SLACK = 4000;
  localparam int  LANES          = 2;
  localparam int  LATENCY_E      = 48;
  localparam int  LATENCY_G      = 14;
  localparam real RING_PERIOD    = 10.0;
  localparam real RING_PHASE     = 3.217;
  localparam real MIN_GBAUD      = 2.125;

  localparam logic [67:0] NO_LINE = 68'h4_0000_0000_0000_0000;
  localparam logic [83:0] NO_BEAT = '1;

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_WAIT_IDLE  = 8'h03;
  localparam logic [7:0] OP_RING_RESET = 8'h04;
  localparam logic [7:0] OP_WAIT       = 8'h05;
  localparam logic [7:0] OP_FORWARD    = 8'h06;
  localparam logic [7:0] OP_RUN        = 8'h07;
  localparam logic [7:0] OP_RESET_RUN  = 8'h08;

  localparam logic [6:0] ADDR_STATUS   = 7'h01;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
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
  logic         ring_rst_n     = 1'b0;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_in_valid  = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en        = 1'b0;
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
  // Case data
  // ------------------------------------------------------------

  logic [67:0] stim   [MAX_LINES];
  logic [83:0] beats  [MAX_BEATS];
  logic [63:0] ring   [MAX_RING_OPS];
  logic [31:0] info   [8];

  string case_name  = "";
  string case_dir   = "";
  string cases_root = "tests/cases";
  int unsigned seed = 1;
  int shown_errors  = 8;

  real period_ns  = 0.941;
  real clk_high   = 0.470;
  real clk_low    = 0.471;
  real drive_at   = 0.235;
  real sample_at  = 0.471;

  int n_lines     = 0;
  int n_beats     = 0;
  int n_ring_ops  = 0;
  int n_cycles    = 0;
  int n_symbols   = 0;

  // repeated block
  int file_lines     = 0;
  int file_beats     = 0;
  int block_first    = 0;
  int block_lines    = 0;
  int block_count    = 1;
  int block_beat_at  = 0;
  int beats_before   = 0;
  int beats_in_block = 0;

  // ------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------

  int  cycle              = 0;
  int  now_cycle          = 0;
  int  errors             = 0;
  int  judge_from         = MAX_LINES;
  bit  ring_done          = 1'b0;
  bit  finished           = 1'b0;

  int  beats_checked      = 0;
  int  beats_seen         = 0;
  int  first_beat         = -1;
  int  last_beat          = -1;
  int  next_beat          = 0;
  int  thru_checked       = 0;
  int  quiet_checked      = 0;
  int  ring_ops_run       = 0;
  int  ring_frames        = 0;
  int  ring_quiet_checked = 0;

  logic [256:0] thru_sent [4];

  int  n_resets = 0;
  int  quiet_from  [MAX_RESETS];
  int  quiet_until [MAX_RESETS];

  // ring monitor
  int         ring_cycle      = 0;
  int         ring_judge_from = 1 << 30;
  int         ring_quiet_from = 1 << 30;
  logic       ring_sent_valid [8];
  logic       ring_seen_valid [8];
  logic [7:0] ring_seen_data  [8];

  // next node's framing of ring_out
  int         next_position   = 0;
  int         next_frames     = 0;
  int         next_frame_at   = 0;
  logic [7:0] next_frame      [3];

  // ------------------------------------------------------------
  // Error reporting
  // ------------------------------------------------------------

  function automatic void mismatch(string text);
    errors++;
    if (errors <= shown_errors)
      $display("mismatch %0d: %s", errors, text);
    else if (errors == shown_errors + 1)
      $display("mismatch: further mismatches not shown");
  endfunction

  function automatic string beat_text(logic [39:0] data, logic last, logic [7:0] user);
    return $sformatf("data %h last %b user %h", data, last, user);
  endfunction

  // ------------------------------------------------------------
  // Case loading
  // ------------------------------------------------------------

  task automatic load_case();
    for (int i = 0; i < MAX_LINES; i++)    stim[i]   = NO_LINE;
    for (int i = 0; i < MAX_BEATS; i++)    beats[i] = NO_BEAT;
    for (int i = 0; i < MAX_RING_OPS; i++) ring[i]   = '0;
    for (int i = 0; i < 8; i++)            info[i]   = '1;

    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/expect.hex"}, beats);
    $readmemh({case_dir, "/ring.hex"}, ring);

    if (info[0] == '1 || info[1] == '1 || info[2] == '1) begin
      $display("case %s: info.hex missing or short", case_name);
      $display("BENCH FAIL");
      $error("case files not read");
      $finish;
    end

    while (file_lines < MAX_LINES && stim[file_lines] !== NO_LINE) file_lines++;
    while (file_beats < MAX_BEATS && beats[file_beats] !== NO_BEAT) file_beats++;
    while (n_ring_ops < MAX_RING_OPS && ring[n_ring_ops][31:24] != OP_END) n_ring_ops++;

    n_cycles  = info[0];
    n_symbols = info[2];

    if (file_lines == 0 || file_lines == MAX_LINES || file_beats == MAX_BEATS || n_ring_ops == MAX_RING_OPS)
      mismatch($sformatf("case %s: %0d stimulus lines, %0d beats, %0d ring operations exceed the bench's limits or are empty",
                         case_name, file_lines, file_beats, n_ring_ops));
    if (file_beats != int'(info[1]))
      mismatch($sformatf("case %s: expect.hex holds %0d beats, info.hex states %0d", case_name, file_beats, info[1]));

    // Lines 3 to 6 of info.hex, where present, repeat a block
    if (info[6] !== '1) begin
      block_first   = info[3];
      block_lines   = info[4];
      block_count   = info[5];
      block_beat_at = info[6];
      if (block_lines < 1 || block_count < 1 || block_first + block_lines > file_lines)
        mismatch($sformatf("case %s: block of %0d lines from line %0d run %0d times does not fit %0d lines",
                           case_name, block_lines, block_first, block_count, file_lines));
    end else if (info[3] !== '1) begin
      mismatch($sformatf("case %s: info.hex holds a partial block description", case_name));
    end
    while (beats_before < file_beats && int'(beats[beats_before][82:51]) < block_beat_at) beats_before++;
    while (beats_before + beats_in_block < file_beats &&
           int'(beats[beats_before + beats_in_block][82:51]) < block_beat_at + block_lines) beats_in_block++;

    n_lines = file_lines + (block_count - 1) * block_lines;
    n_beats = file_beats + (block_count - 1) * beats_in_block;

    if (n_beats > 0 && int'(beat_at(n_beats - 1)[82:51]) >= n_cycles)
      mismatch($sformatf("case %s: last beat at cycle %0d, run is %0d cycles", case_name,
                         beat_at(n_beats - 1)[82:51], n_cycles));
  endtask

  // Stimulus line standing in cycle i of the run
  function automatic logic [67:0] stim_line(int i);
    int shift = (block_count - 1) * block_lines;
    if (i < block_first)
      return stim[i];
    if (i < block_first + block_count * block_lines)
      return stim[block_first + (i - block_first) % block_lines];
    return stim[i - shift];
  endfunction

  // Beat n of the run, with the cycle at which it stands
  function automatic logic [83:0] beat_at(int n);
    logic [83:0] beat;
    int index = n;
    int shift = 0;
    if (n >= beats_before + block_count * beats_in_block) begin
      index = n - (block_count - 1) * beats_in_block;
      shift = (block_count - 1) * block_lines;
    end else if (n >= beats_before) begin
      index = beats_before + (n - beats_before) % beats_in_block;
      shift = ((n - beats_before) / beats_in_block) * block_lines;
    end
    beat = beats[index];
    beat[82:51] = beat[82:51] + 32'(shift);
    return beat;
  endfunction

  // ------------------------------------------------------------
  // Reset windows from the stimulus
  // ------------------------------------------------------------

  // A line on the pins in cycle i is sampled at the edge that ends
  // the cycle, so edge A + 2 of a reset starting at line i opens
  // cycle i + 3. Symbols stay off until a burst after the first
  // accepted slot_start could have reached the output.
  function automatic bit line_rst_n(int i);
    return (i < n_lines) ? stim_line(i)[67] : 1'b1;
  endfunction

  task automatic find_resets();
    int i = 0;
    while (i < n_lines) begin
      if (!line_rst_n(i) && (i == 0 || line_rst_n(i - 1))) begin
        int j = i;
        int k;
        while (j < n_lines && !line_rst_n(j)) j++;
        k = j + 2;
        while (k < n_lines && !(stim_line(k)[67] && stim_line(k)[65] && stim_line(k)[64])) k++;
        if (n_resets < MAX_RESETS) begin
          quiet_from[n_resets]  = i + 3;
          quiet_until[n_resets] = (k < n_lines) ? k + 1 + LATENCY_E + 1 + LATENCY_G : 1 << 30;
          n_resets++;
        end
        if (judge_from == MAX_LINES) judge_from = i + 3;
        i = j;
      end else begin
        i++;
      end
    end
    if (n_resets == 0)
      mismatch($sformatf("case %s: stimulus never resets the clk domain", case_name));
  endtask

  function automatic bit in_quiet(int c);
    for (int r = 0; r < n_resets; r++)
      if (c >= quiet_from[r] && c < quiet_until[r]) return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------

  task automatic run_clk();
    forever begin
      #(clk_low)  clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  // ------------------------------------------------------------
  // Pin drive and output checks per clk cycle
  // ------------------------------------------------------------

  task automatic drive_cycle(int c);
    logic [67:0] line;
    logic [256:0] thru;

    line = (c < n_lines) ? stim_line(c) : 68'h8_0000_0000_0000_0000;
    rst_n      = line[67];
    slot_start = line[65];
    smp_tvalid = line[64];
    smp_tdata  = line[63:0];

    for (int w = 0; w < 8; w++) thru[32*w +: 32] = $urandom;
    thru[256] = 1'($urandom);
    thru_in_tdata  = thru[255:0];
    thru_in_tvalid = thru[256];
    thru_sent[c % 4] = thru;
  endtask

  task automatic check_thru(int c);
    logic [256:0] want;
    logic [256:0] got;

    if (c < 2) return;
    want = thru_sent[(c - 2) % 4];
    got  = {thru_out_tvalid, thru_out_tdata};
    thru_checked++;
    if (got !== want) begin
      int bit_index = 0;
      while (bit_index < 257 && got[bit_index] === want[bit_index]) bit_index++;
      mismatch($sformatf("through bus cycle %0d: expected valid %b data %h, actual valid %b data %h (first bad bit %0d)",
                         c, want[256], want[255:0], got[256], got[255:0], bit_index));
    end
  endtask

  task automatic check_symbols(int c);
    logic [83:0] beat;

    if (c < judge_from) return;

    while (next_beat < n_beats && int'(beat_at(next_beat)[82:51]) < c) begin
      beat = beat_at(next_beat);
      mismatch($sformatf("beat %0d missing: expected at cycle %0d %s", next_beat, beat[82:51],
                         beat_text(beat[39:0], beat[49], beat[48:41])));
      next_beat++;
    end

    if (sym_tvalid === 1'b1) begin
      beats_seen++;
      if (first_beat < 0) first_beat = c;
      last_beat = c;
      if (in_quiet(c))
        mismatch($sformatf("reset: sym_tvalid at cycle %0d inside a reset window", c));
      if (next_beat < n_beats && int'(beat_at(next_beat)[82:51]) == c) begin
        beat = beat_at(next_beat);
        beats_checked++;
        if (sym_tdata !== beat[39:0] || sym_tlast !== beat[49] || sym_tuser !== beat[48:41])
          mismatch($sformatf("beat %0d cycle %0d: expected %s, actual %s", next_beat, c,
                             beat_text(beat[39:0], beat[49], beat[48:41]),
                             beat_text(sym_tdata, sym_tlast, sym_tuser)));
        next_beat++;
      end else begin
        mismatch($sformatf("unexpected beat at cycle %0d: %s (next expected beat %0d at cycle %0d)", c,
                           beat_text(sym_tdata, sym_tlast, sym_tuser), next_beat,
                           (next_beat < n_beats) ? int'(beat_at(next_beat)[82:51]) : -1));
      end
    end else if (sym_tvalid === 1'b0) begin
      if (in_quiet(c)) quiet_checked++;
      if (sym_tdata !== '0 || sym_tlast !== 1'b0 || sym_tuser !== '0)
        mismatch($sformatf("idle output cycle %0d: expected zeros, actual %s", c,
                           beat_text(sym_tdata, sym_tlast, sym_tuser)));
    end else begin
      mismatch($sformatf("sym_tvalid unknown at cycle %0d", c));
    end
  endtask

  // ------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------

  // Inputs change a quarter period after the ring edge and outputs
  // are taken at three quarters, away from both clocks' edges.
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  task automatic ring_monitor();
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      ring_sent_valid[ring_cycle % 8] = 1'b0;
      #(RING_PERIOD / 4.0 + 0.1);
      ring_sent_valid[ring_cycle % 8] = ring_in_valid;
      #(RING_PERIOD / 2.0 - 0.1);
      ring_seen_valid[ring_cycle % 8] = ring_out_valid;
      ring_seen_data[ring_cycle % 8]  = ring_out_data;

      // The next node takes the first three bytes of each run of
      // ring_out_valid that follows a low cycle as a frame
      if (ring_out_valid === 1'b1) begin
        if (next_position < 3) begin
          next_frame[next_position] = ring_out_data;
          next_position++;
          if (next_position == 3) begin
            next_frames++;
            next_frame_at = ring_cycle - 2;
          end
        end
      end else begin
        next_position = 0;
      end

      if (ring_cycle >= ring_judge_from) begin
        if (ring_cycle >= ring_quiet_from) begin
          ring_quiet_checked++;
          if (ring_out_valid !== 1'b0)
            mismatch($sformatf("ring reset: ring_out_valid %b at ring cycle %0d, expected 0", ring_out_valid, ring_cycle));
        end else if (ring_out_valid !== ring_sent_valid[(ring_cycle - 1) % 8]) begin
          mismatch($sformatf("ring: ring_out_valid %b at ring cycle %0d, ring_in_valid was %b a cycle earlier",
                             ring_out_valid, ring_cycle, ring_sent_valid[(ring_cycle - 1) % 8]));
        end
      end
    end
  endtask

  // Sends one frame and returns its DATA byte as it came back.
  task automatic ring_frame(int op_index, logic [7:0] hop, logic [7:0] command, logic [7:0] data,
                            output logic [7:0] returned);
    logic [7:0] bytes [3];
    int start;

    bytes[0] = hop;
    bytes[1] = command;
    bytes[2] = data;

    ring_step();
    ring_quiet_from = 1 << 30;
    start = ring_cycle;
    for (int k = 0; k < 3; k++) begin
      if (k > 0) ring_step();
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[k];
    end
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    #(RING_PERIOD / 2.0 + 0.2);

    ring_frames++;
    returned = ring_seen_data[(start + 3) % 8];
    for (int k = 0; k < 3; k++) begin
      if (ring_seen_valid[(start + 1 + k) % 8] !== 1'b1) begin
        mismatch($sformatf("ring operation %0d: byte %0d of the frame did not return one ring cycle later", op_index, k));
        returned = 'x;
      end
    end
    if (ring_seen_data[(start + 1) % 8] !== hop - 8'd1)
      mismatch($sformatf("ring operation %0d: HOP returned %h, expected %h", op_index,
                         ring_seen_data[(start + 1) % 8], hop - 8'd1));
    if (ring_seen_data[(start + 2) % 8] !== command)
      mismatch($sformatf("ring operation %0d: CMD returned %h, expected %h", op_index, ring_seen_data[(start + 2) % 8], command));
  endtask

  // Sends a run of 1 to 8 bytes: HOP, CMD, DATA, then DATA + 1 onwards.
  // Each byte returns one ring cycle later, HOP less one and the rest
  // unchanged, and the next node takes the first three as a frame.
  //
  // After a reset the run starts as ring_rst_n rises, a quarter period
  // after the edge taken as start. Edge B is start + 1 and byte k is
  // sampled at B + k, so bytes 0 and 1 fall within the reset and a run
  // of two or more bytes is still high at B + 1. No byte of it returns,
  // ring_out_valid stays 0 until it has ended, and the next node takes
  // no frame.
  task automatic ring_run(int op_index, logic [7:0] hop, logic [7:0] command, logic [7:0] data,
                          int length, bit after_reset);
    logic [7:0] bytes [8];
    logic [7:0] want;
    int start;
    int frames_before;

    if (length < 1 || length > 8) begin
      mismatch($sformatf("ring operation %0d: run of %0d bytes", op_index, length));
      return;
    end
    bytes[0] = hop;
    bytes[1] = command;
    for (int k = 2; k < 8; k++) bytes[k] = data + 8'(k - 2);

    ring_step();
    frames_before = next_frames;
    if (after_reset) begin
      ring_quiet_from = ring_cycle + 3;
      ring_rst_n = 1'b0;
      repeat (4) ring_step();
      ring_rst_n = 1'b1;
    end else begin
      ring_quiet_from = 1 << 30;
    end
    start = ring_cycle;

    // After a reset the monitor's quiet window runs on through the run
    for (int k = 0; k <= length; k++) begin
      if (k > 0) ring_step();
      ring_in_valid = (k < length);
      ring_in_data  = (k < length) ? bytes[k] : 8'h00;
    end
    #(RING_PERIOD / 2.0 + 0.2);

    ring_frames++;
    for (int k = 0; k < length; k++) begin
      if (after_reset) begin
        if (ring_seen_valid[(start + 1 + k) % 8] !== 1'b0)
          mismatch($sformatf("ring operation %0d: byte %0d of a run high at edge B + 1 returned valid %b data %h, expected nothing",
                             op_index, k, ring_seen_valid[(start + 1 + k) % 8],
                             ring_seen_data[(start + 1 + k) % 8]));
        continue;
      end
      want = (k == 0) ? hop - 8'd1 : bytes[k];
      if (ring_seen_valid[(start + 1 + k) % 8] !== 1'b1 || ring_seen_data[(start + 1 + k) % 8] !== want)
        mismatch($sformatf("ring operation %0d: byte %0d of the run returned valid %b data %h, expected %h",
                           op_index, k, ring_seen_valid[(start + 1 + k) % 8],
                           ring_seen_data[(start + 1 + k) % 8], want));
    end

    // Frames the next node took from the run
    if (after_reset || length < 3) begin
      if (next_frames != frames_before)
        mismatch($sformatf("ring operation %0d: the next node took %0d frames from a run of %0d bytes%s, the last HOP %h CMD %h DATA %h",
                           op_index, next_frames - frames_before, length,
                           after_reset ? " high at edge B + 1" : "", next_frame[0], next_frame[1],
                           next_frame[2]));
    end else if (next_frames != frames_before + 1 || next_frame_at != start + 1 ||
                 next_frame[0] !== hop - 8'd1 || next_frame[1] !== command || next_frame[2] !== data) begin
      mismatch($sformatf("ring operation %0d: the next node took %0d frames from a run of %0d bytes, the last HOP %h CMD %h DATA %h at ring cycle %0d, expected one frame %h %h %h at %0d",
                         op_index, next_frames - frames_before, length, next_frame[0], next_frame[1],
                         next_frame[2], next_frame_at, hop - 8'd1, command, data, start + 1));
    end
  endtask

  task automatic ring_player();
    logic [63:0] op;
    logic [7:0]  returned;

    // power-up reset of the ring domain
    ring_rst_n = 1'b0;
    ring_judge_from = 3;
    repeat (4) ring_step();
    ring_rst_n = 1'b1;
    repeat (2) ring_step();

    for (int n = 0; n < n_ring_ops; n++) begin
      op = ring[n];
      while (now_cycle < int'(op[63:32])) @(posedge ring_clk);

      case (op[31:24])
        OP_WRITE: begin
          ring_frame(n, 8'h00, {1'b0, op[22:16]}, op[15:8], returned);
          if (returned !== op[15:8])
            mismatch($sformatf("ring operation %0d: write of %h to %h returned DATA %h", n, op[15:8], op[22:16], returned));
        end

        OP_READ: begin
          ring_frame(n, 8'h00, {1'b1, op[22:16]}, 8'h00, returned);
          if (returned !== op[7:0])
            mismatch($sformatf("ring operation %0d: read of %h at cycle %0d returned %h, expected %h",
                               n, op[22:16], now_cycle, returned, op[7:0]));
        end

        OP_WAIT_IDLE: begin
          int reads = 0;
          do begin
            ring_frame(n, 8'h00, {1'b1, ADDR_STATUS}, 8'h00, returned);
            reads++;
          end while (returned[0] !== 1'b0 && reads < 64);
          if (returned[0] !== 1'b0)
            mismatch($sformatf("ring operation %0d: PENDING still %b after %0d status reads", n, returned[0], reads));
        end

        OP_FORWARD: begin
          ring_frame(n, op[7:0], op[23:16], op[15:8], returned);
          if (returned !== op[15:8])
            mismatch($sformatf("ring operation %0d: frame with HOP %h and CMD %h returned DATA %h, sent %h",
                               n, op[7:0], op[23:16], returned, op[15:8]));
        end

        OP_RING_RESET: begin
          int hold = (op[15:8] == 0) ? 1 : int'(op[15:8]);
          int low_cycle;
          ring_step();
          low_cycle = ring_cycle;
          ring_quiet_from = low_cycle + 3;
          ring_rst_n = 1'b0;
          repeat (hold) ring_step();
          ring_rst_n = 1'b1;
          ring_step();
        end

        OP_WAIT: begin
          repeat (16 * int'(op[15:8])) @(posedge ring_clk);
        end

        OP_RUN: begin
          ring_run(n, {4'd0, op[3:0]}, op[23:16], op[15:8], int'(op[7:4]), 1'b0);
        end

        OP_RESET_RUN: begin
          ring_run(n, 8'h00, op[23:16], op[15:8], int'(op[7:4]), 1'b1);
        end

        default: begin
          mismatch($sformatf("ring operation %0d: unknown code %h", n, op[31:24]));
        end
      endcase
      ring_ops_run++;
    end
    ring_done = 1'b1;
  endtask

  // ------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------

  task automatic watchdog();
    #((n_cycles + WATCHDOG_SLACK + 100) * period_ns);
    if (!finished) begin
      mismatch($sformatf("watchdog: run not finished after %0d cycles", n_cycles + WATCHDOG_SLACK + 100));
      $display("BENCH FAIL");
      $error("watchdog expired in case %s", case_name);
      $finish;
    end
  endtask

  // ------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------

  initial begin
    int period_ps;
    real gbaud;
    logic [83:0] missing;

    for (int i = 0; i < 4; i++) thru_sent[i] = '0;
    for (int i = 0; i < 8; i++) begin
      ring_sent_valid[i] = 1'b0;
      ring_seen_valid[i] = 1'b0;
      ring_seen_data[i]  = '0;
    end

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("shown=%d", shown_errors));
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("no +case= given");
      $display("BENCH FAIL");
      $error("no case");
      $finish;
    end
    case_dir = {cases_root, "/", case_name};

    // Whole picoseconds, so the mean period is exact.
    period_ps = int'(period_ns * 1000.0);
    clk_high  = (period_ps / 2) / 1000.0;
    clk_low   = (period_ps - period_ps / 2) / 1000.0;
    drive_at  = (period_ps / 4) / 1000.0;
    sample_at = (period_ps / 2) / 1000.0;
    period_ns = period_ps / 1000.0;

    void'($urandom(seed));
    load_case();
    find_resets();

    $display("case %s: %0d cycles, %0d beats, %0d ring operations, period %.3f ns, seed %0d",
             case_name, n_cycles, n_beats, n_ring_ops, period_ns, seed);
    if (block_count > 1)
      $display("case %s: lines %0d to %0d run %0d times, %0d beats of each period from cycle %0d",
               case_name, block_first, block_first + block_lines - 1, block_count, beats_in_block, block_beat_at);

    fork
      run_clk();
      run_ring_clk();
      ring_monitor();
      ring_player();
      watchdog();
    join_none

    for (cycle = 0; cycle < n_cycles || !ring_done; cycle++) begin
      @(posedge clk);
      now_cycle = cycle;
      #(drive_at);
      drive_cycle(cycle);
      #(sample_at);
      check_thru(cycle);
      check_symbols(cycle);
      if (cycle >= n_cycles + WATCHDOG_SLACK) begin
        mismatch($sformatf("ring operations unfinished %0d cycles after the run's end (%0d of %0d done)",
                           WATCHDOG_SLACK, ring_ops_run, n_ring_ops));
        break;
      end
    end
    finished = 1'b1;

    // end of run
    while (next_beat < n_beats) begin
      missing = beat_at(next_beat);
      mismatch($sformatf("beat %0d missing: expected at cycle %0d %s", next_beat, missing[82:51],
                         beat_text(missing[39:0], missing[49], missing[48:41])));
      next_beat++;
    end

    if (n_symbols > 0) begin
      if (beats_seen > 0)
        gbaud = real'(LANES * beats_seen) / (real'(last_beat - first_beat + 1) * period_ns);
      else
        gbaud = 0.0;
      $display("FIGURE gbaud %.4f", gbaud);
      if (LANES * beats_seen != n_symbols)
        mismatch($sformatf("workload: %0d symbols delivered, expected %0d", LANES * beats_seen, n_symbols));
      if (gbaud < MIN_GBAUD)
        mismatch($sformatf("workload: %.4f Gbaud, expected at least %.3f", gbaud, MIN_GBAUD));
    end

    $display("run %s: %0d of %0d beats checked, %0d ring operations (%0d frames), %0d through-bus cycles checked, %0d reset cycles checked (%0d clk, %0d ring), %0d mismatches",
             case_name, beats_checked, n_beats, ring_ops_run, ring_frames, thru_checked,
             quiet_checked + ring_quiet_checked, quiet_checked, ring_quiet_checked, errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in case %s", errors, case_name);
    end
    $finish;
  end

endmodule
