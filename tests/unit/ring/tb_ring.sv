// ==============================================================
// tb_ring.sv
// Ring node unit testbench
// ==============================================================

module tb_ring;

  import zbsy_pkg::*;

  // ------------------------------------------------------------
  // Clocks, reset and DUT
  // ------------------------------------------------------------

  logic         ring_clk = 1'b0;
  logic         clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_rst;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         cfg_req;
  logic         cfg_ack = 1'b0;
  logic [114:0] cfg_committed;
  logic         sts_req = 1'b0;
  logic         sts_ack;
  logic [119:0] sts_snapshot = '0;

  always #5.0 ring_clk = ~ring_clk;
  always #0.5 clk = ~clk;

  zbsy_reset_sync u_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  zbsy_ring dut (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_req        (cfg_req),
    .cfg_ack_async  (cfg_ack),
    .cfg_committed  (cfg_committed),
    .sts_req_async  (sts_req),
    .sts_ack        (sts_ack),
    .sts_snapshot   (sts_snapshot)
  );

  // ------------------------------------------------------------
  // clk-side responder
  // ------------------------------------------------------------

  // Acknowledges a request once released, and drops the acknowledge
  // when the request falls unless told to keep it
  logic         ack_release = 1'b1;
  logic         ack_keep = 1'b0;
  int           loads = 0;
  logic [114:0] loaded_set = '0;

  always @(posedge clk) begin
    if (cfg_req && !cfg_ack && ack_release) begin
      cfg_ack    <= 1'b1;
      loaded_set <= cfg_committed;
      loads      <= loads + 1;
    end else if (!cfg_req && !ack_keep) begin
      cfg_ack <= 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h want %0h", what, got, want);
    end
  endtask

  // ------------------------------------------------------------
  // Ring access
  // ------------------------------------------------------------

  // Drives a run of bytes and returns what leaves the node
  task automatic run_bytes(input int count, input logic [7:0] bytes_in[8],
                           output logic [7:0] bytes_out[8]);
    for (int i = 0; i <= count; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        check("out valid", ring_out_valid, 1'b1);
        bytes_out[i-1] = ring_out_data;
      end
      ring_in_valid = (i < count);
      ring_in_data  = (i < count) ? bytes_in[i] : 8'h00;
    end
    @(negedge ring_clk);
    check("out idle", ring_out_valid, 1'b0);
  endtask

  task automatic frame(input logic [7:0] hop, input logic [7:0] cmd, input logic [7:0] data,
                       output logic [7:0] hop_out, output logic [7:0] cmd_out,
                       output logic [7:0] data_out);
    logic [7:0] bytes_in[8];
    logic [7:0] bytes_out[8];
    bytes_in = '{default: 8'h00};
    bytes_in[0] = hop;
    bytes_in[1] = cmd;
    bytes_in[2] = data;
    run_bytes(3, bytes_in, bytes_out);
    hop_out  = bytes_out[0];
    cmd_out  = bytes_out[1];
    data_out = bytes_out[2];
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [7:0] data);
    logic [7:0] h, c, d;
    frame(8'h00, {1'b0, addr}, data, h, c, d);
    check("write hop", h, 8'hFF);
    check("write cmd", c, {1'b0, addr});
    check("write data", d, data);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [7:0] data);
    logic [7:0] h, c;
    frame(8'h00, {1'b1, addr}, 8'h5A, h, c, data);
    check("read hop", h, 8'hFF);
    check("read cmd", c, {1'b1, addr});
  endtask

  task automatic expect_reg(input string name, input logic [6:0] addr, input logic [7:0] want);
    logic [7:0] got;
    read_reg(addr, got);
    check(name, got, want);
  endtask

  task automatic write_set(input logic [10:0] len, input logic [10:0] wstart,
                           input logic [11:0] wlen);
    write_reg(7'h02, len[7:0]);
    write_reg(7'h03, {5'd0, len[10:8]});
    write_reg(7'h04, wstart[7:0]);
    write_reg(7'h05, {5'd0, wstart[10:8]});
    write_reg(7'h06, wlen[7:0]);
    write_reg(7'h07, {4'd0, wlen[11:8]});
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_idle();
    logic [7:0] status;
    for (int i = 0; i < 64; i++) begin
      read_reg(7'h01, status);
      if (!status[0]) begin
        return;
      end
    end
    check("pending clears", 1'b1, 1'b0);
  endtask

  // ------------------------------------------------------------
  // Next node
  // ------------------------------------------------------------

  // Frames ring_out as the following node frames its input: a run of
  // ring_out_valid after a low cycle, its first three bytes a frame.
  // Each frame keeps the ring edge that sent its first byte.
  typedef struct {
    int         first_edge;
    logic [7:0] hop;
    logic [7:0] cmd;
    logic [7:0] data;
  } next_frame_t;

  int          ring_edges = 0;
  int          next_position = 0;
  logic [7:0]  next_bytes[3];
  next_frame_t next_frames[$];

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (next_position < 3) begin
        next_bytes[next_position] = ring_out_data;
        next_position++;
        if (next_position == 3) begin
          next_frames.push_back('{ring_edges - 2, next_bytes[0], next_bytes[1], next_bytes[2]});
        end
      end
    end else begin
      next_position = 0;
    end
  end

  // ------------------------------------------------------------
  // Runs cut by a ring reset
  // ------------------------------------------------------------

  localparam int CUT_START = 6;
  localparam int CUT_SHOWN = 12;

  int cut_cases = 0;
  int cut_failed = 0;

  // Counted like check, with only the first failures shown
  task automatic cut_check(input string what, input bit ok, input string detail);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      cut_failed++;
      if (cut_failed <= CUT_SHOWN) begin
        $display("FAIL %s: %s", what, detail);
      end
    end
  endtask

  function automatic string edge_name(input string anchor, input int distance);
    if (distance < 0) begin
      return $sformatf("%s - %0d", anchor, -distance);
    end
    return $sformatf("%s + %0d", anchor, distance);
  endfunction

  // Patterns 0 to 2 repeat 00 00 01, each from another of its bytes,
  // so that a node taking the rest of a run as a frame from any byte
  // writes CTRL with ENABLE 1 in one of them. Pattern 3 is 05 and then
  // zeros.
  function automatic logic [7:0] cut_byte(input int pattern, input int index);
    if (pattern == 3) begin
      return (index == 0) ? 8'h05 : 8'h00;
    end
    return ((index + pattern) % 3 == 2) ? 8'h01 : 8'h00;
  endfunction

  // A run of `length` bytes from edge CUT_START, with ring_rst_n low
  // at `hold` edges from edge A = CUT_START + offset. Bytes sampled up
  // to A + 1 leave as usual, and no other byte of the run may leave.
  // A read of CTRL follows at the first edge it can: after a low cycle
  // that ends the run, and not before B + 2.
  task automatic cut_run(input int length, input int hold, input int offset, input int pattern);
    int          a_edge;
    int          b_edge;
    int          read_edge;
    int          last_edge;
    int          base;
    int          frames_before;
    int          leaving;
    logic        want_valid;
    logic [7:0]  want_data;
    logic [7:0]  read_bytes[3];
    string       name;
    string       early;
    string       late;
    string       read;
    next_frame_t frame_seen;

    a_edge    = CUT_START + offset;
    b_edge    = a_edge + hold;
    read_edge = ((CUT_START + length > b_edge + 1) ? CUT_START + length : b_edge + 1) + 1;
    last_edge = read_edge + 4;
    leaving   = (a_edge + 2 - CUT_START < length) ? a_edge + 2 - CUT_START : length;
    if (leaving < 0) begin
      leaving = 0;
    end
    read_bytes = '{8'h00, 8'h80, 8'h5A};
    name  = $sformatf("run of %0d bytes, pattern %0d, ring reset of %0d cycles from byte %0d",
                      length, pattern, hold, offset);
    early = "";
    late  = "";
    read  = "";
    frames_before = next_frames.size();
    cut_cases++;

    // Output of edge e - 1 checked before the inputs of edge e
    for (int e = 0; e <= last_edge; e++) begin
      @(negedge ring_clk);
      if (e == 0) begin
        base = ring_edges + 1;
      end else begin
        want_valid = 1'b0;
        want_data  = 8'h00;
        if (e - 1 >= CUT_START && e - 1 < CUT_START + leaving) begin
          want_valid = 1'b1;
          want_data  = cut_byte(pattern, e - 1 - CUT_START) - ((e - 1 == CUT_START) ? 8'd1 : 8'd0);
        end else if (e - 1 >= read_edge && e - 1 < read_edge + 3) begin
          want_valid = 1'b1;
          want_data  = (e - 1 == read_edge) ? 8'hFF : read_bytes[e - 1 - read_edge];
        end

        if (e - 1 <= a_edge + 1) begin
          if (ring_out_valid !== want_valid || (want_valid && ring_out_data !== want_data)) begin
            early = {early, $sformatf(" edge %s valid %b data %h, want %b %h",
                                      edge_name("A", e - 1 - a_edge), ring_out_valid,
                                      ring_out_data, want_valid, want_data)};
          end
        end else if (e - 1 < read_edge) begin
          if (ring_out_valid !== 1'b0) begin
            late = {late, $sformatf(" edge %s valid %b data %h", edge_name("B", e - 1 - b_edge),
                                    ring_out_valid, ring_out_data)};
          end
        end else if (e - 1 == read_edge + 2) begin
          cut_check("cut run not acted on", ring_out_valid === 1'b1 && ring_out_data === 8'h00,
                    $sformatf("%s: CTRL read back valid %b data %h after the reset", name,
                              ring_out_valid, ring_out_data));
        end else if (ring_out_valid !== want_valid || (want_valid && ring_out_data !== want_data)) begin
          read = {read, $sformatf(" edge %s valid %b data %h, want %b %h",
                                  edge_name("B", e - 1 - b_edge), ring_out_valid,
                                  ring_out_data, want_valid, want_data)};
        end
      end

      ring_rst_n    = !(e >= a_edge && e < b_edge);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
      if (e >= CUT_START && e < CUT_START + length) begin
        ring_in_valid = 1'b1;
        ring_in_data  = cut_byte(pattern, e - CUT_START);
      end else if (e >= read_edge && e < read_edge + 3) begin
        ring_in_valid = 1'b1;
        ring_in_data  = read_bytes[e - read_edge];
      end
    end

    cut_check("cut run bytes before A + 2 forwarded", early == "", {name, ":", early});
    cut_check("cut run leaves nothing after A + 2", late == "", {name, ":", late});
    cut_check("first run after the reset forwarded", read == "", {name, ":", read});

    // Frames the next node took: the run's first three bytes if they
    // left before the reset, then the read
    for (int i = frames_before; i < next_frames.size(); i++) begin
      frame_seen = next_frames[i];
      if (frame_seen.first_edge == base + read_edge) begin
        continue;
      end
      if (leaving >= 3 && frame_seen.first_edge == base + CUT_START &&
          frame_seen.hop == cut_byte(pattern, 0) - 8'd1 && frame_seen.cmd == cut_byte(pattern, 1) &&
          frame_seen.data == cut_byte(pattern, 2)) begin
        continue;
      end
      cut_check("next node takes no frame from the cut run", 1'b0,
                $sformatf("%s: frame HOP %h CMD %h DATA %h from edge %s", name, frame_seen.hop,
                          frame_seen.cmd, frame_seen.data,
                          edge_name("B", frame_seen.first_edge - base - b_edge)));
    end
    cut_check("next node frames the run before the reset",
              leaving < 3 || (next_frames.size() > frames_before &&
                              next_frames[frames_before].first_edge == base + CUT_START),
              $sformatf("%s: %0d bytes left before A + 2 and the next node took no frame of them",
                        name, leaving));
    cut_check("next node frames the read after the reset",
              next_frames.size() > frames_before &&
              next_frames[next_frames.size() - 1].first_edge == base + read_edge,
              $sformatf("%s: the next node did not take the read as a frame", name));
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  localparam logic [63:0] NEW_UW = 64'h0123_4567_89AB_CDEF;

  logic [7:0]   h, c, d;
  logic [7:0]   bytes_in[8];
  logic [7:0]   bytes_out[8];
  logic [114:0] committed_before;
  int           loads_before;

  initial begin
    wait_ring(4);
    ring_rst_n = 1'b1;
    wait_ring(3);

    // Defaults
    expect_reg("CTRL reset", 7'h00, 8'h00);
    expect_reg("STATUS reset", 7'h01, 8'h00);
    expect_reg("LEN lo reset", 7'h02, 8'h00);
    expect_reg("LEN hi reset", 7'h03, 8'h04);
    expect_reg("WSTART lo reset", 7'h04, 8'h00);
    expect_reg("WSTART hi reset", 7'h05, 8'h00);
    expect_reg("WLEN lo reset", 7'h06, 8'h40);
    expect_reg("WLEN hi reset", 7'h07, 8'h00);
    expect_reg("THRESH lo reset", 7'h08, 8'h00);
    expect_reg("THRESH hi reset", 7'h09, 8'h08);
    for (int i = 0; i < 8; i++) begin
      expect_reg("UW reset", 7'(7'h0A + i), DEFAULT_UW[8*i +: 8]);
    end
    expect_reg("unlisted", 7'h12, 8'h00);
    expect_reg("unlisted high", 7'h7E, 8'h00);
    expect_reg("REVISION", 7'h7F, 8'h18);
    check("committed reset", cfg_committed,
          {1'b0, DEFAULT_LEN, DEFAULT_WSTART, DEFAULT_WLEN, DEFAULT_THRESH, DEFAULT_UW});

    // Forwarding to another node
    frame(8'h05, 8'h02, 8'h33, h, c, d);
    check("hop minus one", h, 8'h04);
    check("cmd forwarded", c, 8'h02);
    check("data forwarded", d, 8'h33);
    frame(8'h01, 8'h82, 8'h77, h, c, d);
    check("read for other node", d, 8'h77);
    expect_reg("other node write ignored", 7'h02, 8'h00);

    // Write and read back, field masks
    write_reg(7'h03, 8'hFF);
    expect_reg("LEN hi mask", 7'h03, 8'h07);
    write_reg(7'h05, 8'hFF);
    expect_reg("WSTART hi mask", 7'h05, 8'h07);
    write_reg(7'h07, 8'hFF);
    expect_reg("WLEN hi mask", 7'h07, 8'h0F);
    write_reg(7'h00, 8'hFD);
    expect_reg("CTRL mask", 7'h00, 8'h01);
    write_reg(7'h08, 8'h34);
    write_reg(7'h09, 8'h12);
    expect_reg("THRESH lo", 7'h08, 8'h34);
    expect_reg("THRESH hi", 7'h09, 8'h12);
    for (int i = 0; i < 8; i++) begin
      write_reg(7'(7'h0A + i), NEW_UW[8*i +: 8]);
    end
    for (int i = 0; i < 8; i++) begin
      expect_reg("UW", 7'(7'h0A + i), NEW_UW[8*i +: 8]);
    end
    write_reg(7'h01, 8'h03);
    expect_reg("STATUS read-only", 7'h01, 8'h00);
    write_reg(7'h20, 8'h55);
    expect_reg("DET_COUNT read-only", 7'h20, 8'h00);
    check("working writes leave committed", cfg_committed[63:0], DEFAULT_UW);

    // Partial runs have no effect, trailing bytes pass unchanged
    bytes_in = '{8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    run_bytes(2, bytes_in, bytes_out);
    check("partial hop", bytes_out[0], 8'hFF);
    check("partial cmd", bytes_out[1], 8'h02);
    bytes_in = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    run_bytes(1, bytes_in, bytes_out);
    check("single byte", bytes_out[0], 8'hFF);
    bytes_in = '{8'h00, 8'h02, 8'h60, 8'h00, 8'h81, 8'h02, 8'hC3, 8'h00};
    run_bytes(7, bytes_in, bytes_out);
    check("long run data", bytes_out[2], 8'h60);
    check("trailing 3", bytes_out[3], 8'h00);
    check("trailing 4", bytes_out[4], 8'h81);
    check("trailing 5", bytes_out[5], 8'h02);
    check("trailing 6", bytes_out[6], 8'hC3);
    expect_reg("long run wrote LEN", 7'h02, 8'h60);
    expect_reg("LEN hi after partial", 7'h03, 8'h07);

    // Refused sets
    write_set(11'd201, 11'd0, 12'd64);
    write_reg(7'h00, 8'h03);
    expect_reg("odd L refused", 7'h01, 8'h02);
    write_set(11'd94, 11'd0, 12'd16);
    write_reg(7'h00, 8'h03);
    expect_reg("short L refused", 7'h01, 8'h02);
    write_set(11'd1026, 11'd0, 12'd64);
    write_reg(7'h00, 8'h03);
    expect_reg("long L refused", 7'h01, 8'h02);
    write_set(11'd200, 11'd10, 12'd0);
    write_reg(7'h00, 8'h03);
    expect_reg("empty window refused", 7'h01, 8'h02);
    write_set(11'd200, 11'd300, 12'd37);
    write_reg(7'h00, 8'h03);
    expect_reg("window past postamble refused", 7'h01, 8'h02);
    write_set(11'd96, 11'd2047, 12'd4095);
    write_reg(7'h00, 8'h03);
    expect_reg("wide window refused", 7'h01, 8'h02);
    check("no request after refusals", cfg_req, 1'b0);
    check("refusals leave committed", cfg_committed,
          {1'b0, DEFAULT_LEN, DEFAULT_WSTART, DEFAULT_WLEN, DEFAULT_THRESH, DEFAULT_UW});
    check("no loads after refusals", loads, 0);

    // Accepted at the window limit, held pending
    ack_release = 1'b0;
    write_set(11'd200, 11'd300, 12'd36);
    write_reg(7'h00, 8'h03);
    expect_reg("commit pending", 7'h01, 8'h01);
    expect_reg("COMMIT reads 0", 7'h00, 8'h01);
    check("committed set", cfg_committed,
          {1'b1, 11'd200, 11'd300, 12'd36, 16'h1234, NEW_UW});
    check("request raised", cfg_req, 1'b1);

    // Writes and commits while pending: each commit is refused, and the
    // working set still takes the write's ENABLE
    write_set(11'd512, 11'd0, 12'd8);
    write_reg(7'h00, 8'h02);
    expect_reg("second commit refused", 7'h01, 8'h03);
    expect_reg("working ENABLE of refused commit", 7'h00, 8'h00);
    expect_reg("working took write", 7'h02, 8'h00);
    check("committed kept", cfg_committed[113:103], 11'd200);
    check("committed ENABLE kept", cfg_committed[114], 1'b1);
    write_reg(7'h04, 8'hFF);
    write_reg(7'h05, 8'h07);
    write_reg(7'h00, 8'h03);
    expect_reg("invalid commit refused while pending", 7'h01, 8'h03);
    write_reg(7'h04, 8'h00);
    write_reg(7'h05, 8'h00);

    // Release the acknowledge
    ack_release = 1'b1;
    wait_idle();
    expect_reg("pending cleared, refused kept", 7'h01, 8'h02);
    check("one load", loads, 1);
    check("loaded set", loaded_set,
          {1'b1, 11'd200, 11'd300, 12'd36, 16'h1234, NEW_UW});

    // Boundary values accepted
    write_set(11'd96, 11'd0, 12'd128);
    write_reg(7'h00, 8'h02);
    wait_idle();
    check("L 96 loaded", loaded_set[113:103], 11'd96);
    check("enable from commit write", loaded_set[114], 1'b0);
    write_set(11'd1024, 11'd1983, 12'd1);
    write_reg(7'h00, 8'h03);
    wait_idle();
    check("L 1024 loaded", loaded_set[113:103], 11'd1024);
    check("three loads", loads, 3);

    // Refusal after acceptance, then acceptance clears it
    write_reg(7'h06, 8'h00);
    write_reg(7'h07, 8'h00);
    write_reg(7'h00, 8'h03);
    expect_reg("refused again", 7'h01, 8'h02);
    write_reg(7'h06, 8'h01);
    write_reg(7'h00, 8'h03);
    wait_idle();
    expect_reg("refused cleared", 7'h01, 8'h00);

    // Status handshake
    sts_snapshot = {1'b0, 16'hA1A2, 16'hB1B2, 16'hC1C2, 16'hD1D2,
                    16'hE1E2, 16'hF1F2, 16'h9192, 7'h55};
    sts_req = 1'b1;
    wait (sts_ack === 1'b1);
    @(negedge clk);
    sts_req = 1'b0;
    wait (sts_ack === 1'b0);
    sts_snapshot = '1;
    expect_reg("DET lo", 7'h20, 8'hA2);
    expect_reg("DET hi", 7'h21, 8'hA1);
    expect_reg("MISS lo", 7'h22, 8'hB2);
    expect_reg("MISS hi", 7'h23, 8'hB1);
    expect_reg("DROP lo", 7'h24, 8'hC2);
    expect_reg("DROP hi", 7'h25, 8'hC1);
    expect_reg("DELTA lo", 7'h26, 8'hD2);
    expect_reg("DELTA hi", 7'h27, 8'hD1);
    expect_reg("RATE lo", 7'h28, 8'hE2);
    expect_reg("RATE hi", 7'h29, 8'hE1);
    expect_reg("FREQ lo", 7'h2A, 8'hF2);
    expect_reg("FREQ hi", 7'h2B, 8'hF1);
    expect_reg("PHASE lo", 7'h2C, 8'h92);
    expect_reg("PHASE hi", 7'h2D, 8'h91);
    expect_reg("SLOT", 7'h2E, 8'h55);
    expect_reg("past SLOT", 7'h2F, 8'h00);
    check("status alone raises no request", cfg_req, 1'b0);

    // Reload keeps REFUSED and the committed set
    write_reg(7'h06, 8'h00);
    write_reg(7'h00, 8'h03);
    expect_reg("refused before reload", 7'h01, 8'h02);
    committed_before = cfg_committed;
    loads_before = loads;
    ack_release = 1'b0;
    sts_snapshot = {1'b1, 119'd0};
    sts_req = 1'b1;
    wait (sts_ack === 1'b1);
    @(negedge clk);
    sts_req = 1'b0;
    wait (sts_ack === 1'b0);
    expect_reg("reload pending, refused kept", 7'h01, 8'h03);
    check("reload request", cfg_req, 1'b1);

    // Reload while pending is ignored
    sts_req = 1'b1;
    wait (sts_ack === 1'b1);
    @(negedge clk);
    sts_req = 1'b0;
    wait (sts_ack === 1'b0);
    ack_release = 1'b1;
    wait_idle();
    check("one reload load", loads, loads_before + 1);
    check("reload carries committed set", loaded_set, committed_before);
    expect_reg("refused kept after reload", 7'h01, 8'h02);

    // Commit during a reload is refused
    write_reg(7'h06, 8'h01);
    write_reg(7'h00, 8'h03);
    wait_idle();
    expect_reg("valid commit before reload", 7'h01, 8'h00);
    committed_before = cfg_committed;
    loads_before = loads;
    ack_release = 1'b0;
    sts_req = 1'b1;
    wait (sts_ack === 1'b1);
    @(negedge clk);
    sts_req = 1'b0;
    wait (sts_ack === 1'b0);
    expect_reg("reload pending", 7'h01, 8'h01);
    write_reg(7'h00, 8'h02);
    expect_reg("commit during reload refused", 7'h01, 8'h03);
    check("committed kept during reload", cfg_committed, committed_before);
    ack_release = 1'b1;
    wait_idle();
    check("reload alone loaded", loads, loads_before + 1);
    expect_reg("refused after reload", 7'h01, 8'h02);
    write_reg(7'h00, 8'h03);
    expect_reg("accepted commit clears refused", 7'h01, 8'h01);
    wait_idle();
    sts_snapshot = '0;

    // Ring reset in the middle of a frame
    write_reg(7'h06, 8'h40);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_data  = 8'h02;
    ring_rst_n    = 1'b0;
    @(negedge ring_clk);
    ring_in_data  = 8'h11;
    @(negedge ring_clk);
    ring_in_data  = 8'h22;
    check("out valid at A+1", ring_out_valid, 1'b1);
    @(negedge ring_clk);
    check("out valid after A+2", ring_out_valid, 1'b0);
    ring_rst_n    = 1'b1;
    ring_in_data  = 8'h33;
    @(negedge ring_clk);
    ring_in_data  = 8'h44;
    check("out idle B", ring_out_valid, 1'b0);
    @(negedge ring_clk);
    ring_in_data  = 8'h55;
    check("out idle B+1", ring_out_valid, 1'b0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    check("continued run dropped", ring_out_valid, 1'b0);
    @(negedge ring_clk);
    check("run ends", ring_out_valid, 1'b0);
    expect_reg("LEN default after reset", 7'h03, 8'h04);
    expect_reg("WLEN default after reset", 7'h06, 8'h40);
    expect_reg("STATUS clear after reset", 7'h01, 8'h00);
    expect_reg("mirror clear after reset", 7'h20, 8'h00);
    check("committed default after reset", cfg_committed,
          {1'b0, DEFAULT_LEN, DEFAULT_WSTART, DEFAULT_WLEN, DEFAULT_THRESH, DEFAULT_UW});

    // Ring reset withdraws a request, stale acknowledge holds off the next
    ack_release = 1'b0;
    write_reg(7'h00, 8'h03);
    check("request before reset", cfg_req, 1'b1);
    ack_release = 1'b1;
    ack_keep    = 1'b1;
    wait (cfg_ack === 1'b1);
    ring_rst_n = 1'b0;
    wait_ring(3);
    ring_rst_n = 1'b1;
    wait_ring(3);
    check("request withdrawn", cfg_req, 1'b0);
    expect_reg("pending withdrawn", 7'h01, 8'h00);
    loads_before = loads;
    write_reg(7'h00, 8'h03);
    wait_ring(4);
    check("request held off by stale acknowledge", cfg_req, 1'b0);
    expect_reg("pending while held off", 7'h01, 8'h01);
    ack_keep = 1'b0;
    wait_idle();
    check("load after stale acknowledge", loads, loads_before + 1);
    check("enabled default set loaded", loaded_set,
          {1'b1, DEFAULT_LEN, DEFAULT_WSTART, DEFAULT_WLEN, DEFAULT_THRESH, DEFAULT_UW});

    // Runs of 4 to 12 bytes cut by ring resets of 1 to 3 cycles, from a
    // reset whose edge B + 1 takes the first byte to one whose edge A
    // takes the last
    wait_ring(4);
    for (int length = 4; length <= 12; length++) begin
      for (int hold = 1; hold <= 3; hold++) begin
        for (int offset = -(hold + 1); offset < length; offset++) begin
          for (int pattern = 0; pattern < 4; pattern++) begin
            cut_run(length, hold, offset, pattern);
          end
        end
      end
    end
    $display("ring: %0d cut runs, %0d of their checks failed", cut_cases, cut_failed);

    $display("ring: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("ring: timeout");
    $display("ring: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
