// ==============================================================
// zbsy_buffer.sv
// Sample buffer, two SRAM banks with pin registers
// ==============================================================

module zbsy_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en0,
  input  logic [7:0]  rd_addr0,
  input  logic        rd_en1,
  input  logic [7:0]  rd_addr1,
  output logic [63:0] rd_data0,
  output logic [63:0] rd_data1
);

  // ------------------------------------------------------------
  // Buffer write gate
  // ------------------------------------------------------------

  logic wr_gclk;

  zbsy_clock_gate u_wr_gate (
    .clk     (clk),
    .enable  (wr_en),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (wr_gclk)
  );

  // ------------------------------------------------------------
  // Bank requests
  // ------------------------------------------------------------

  logic [1:0]      bank_write;
  logic [1:0]      bank_read;
  logic [1:0][7:0] bank_rd_addr;

  assign bank_write[0]   = wr_en & ~wr_addr[0];
  assign bank_write[1]   = wr_en & wr_addr[0];
  assign bank_read[0]    = rd_en0;
  assign bank_read[1]    = rd_en1;
  assign bank_rd_addr[0] = rd_addr0;
  assign bank_rd_addr[1] = rd_addr1;

  // ------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------

  logic [1:0][7:0]  addr_q;
  logic [1:0]       ce_q;
  logic [1:0]       we_q;
  logic [1:0][63:0] wd_q;
  logic [1:0]       rd_valid_q;

  // Closed only when every pin register and read flag already holds 0
  // and no request arrives. The addresses then keep their old value,
  // which the banks ignore while the chip enable is 0.
  logic request_enable;
  logic request_gclk;

  assign request_enable = wr_en | rd_en0 | rd_en1 | (|ce_q) | (|rd_valid_q);

  zbsy_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_enable),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (request_gclk)
  );

  // Write wins over read
  always_ff @(posedge request_gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        ce_q[k] <= 1'b0;
        we_q[k] <= 1'b0;
      end else begin
        ce_q[k] <= bank_write[k] | bank_read[k];
        we_q[k] <= bank_write[k];
      end
      addr_q[k] <= bank_write[k] ? wr_addr[8:1] : bank_rd_addr[k];
    end
  end

  always_ff @(posedge wr_gclk) begin
    wd_q[0] <= wr_data;
    wd_q[1] <= wr_data;
  end

  // ------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------

  logic [1:0][63:0] rd_out;

  fakeram_256x64 u_bank0 (
    .rd_out  (rd_out[0]),
    .addr_in (addr_q[0]),
    .we_in   (we_q[0]),
    .wd_in   (wd_q[0]),
    .clk     (clk),
    .ce_in   (ce_q[0])
  );

  fakeram_256x64 u_bank1 (
    .rd_out  (rd_out[1]),
    .addr_in (addr_q[1]),
    .we_in   (we_q[1]),
    .wd_in   (wd_q[1]),
    .clk     (clk),
    .ce_in   (ce_q[1])
  );

  // ------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------

  logic [1:0][63:0] capture_q;
  logic             read_gclk;

  zbsy_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (|rd_valid_q),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (read_gclk)
  );

  always_ff @(posedge request_gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        rd_valid_q[k] <= 1'b0;
      end else begin
        rd_valid_q[k] <= ce_q[k] & ~we_q[k];
      end
    end
  end

  always_ff @(posedge read_gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (rd_valid_q[k]) begin
        capture_q[k] <= rd_out[k];
      end
    end
  end

  assign rd_data0 = capture_q[0];
  assign rd_data1 = capture_q[1];

  // Checks begin once a reset has acted. The flag is a two-state bit,
  // so it starts at 0 also in a run from a random start state, and
  // synthesis drops it with the assertions that read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Fill and drain never share a bank
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset_seen && !rst) begin
        assert (!(bank_write[k] && bank_read[k]));
      end
    end
  end

endmodule
