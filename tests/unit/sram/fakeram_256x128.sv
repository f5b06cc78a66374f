// ==============================================================
// fakeram_256x128.sv
// 256x128 SRAM model for the unit benches
// ==============================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [127:0] last_out = '0;

  // Words never written read as a pattern of their address, not X
  initial begin
    for (int address = 0; address < 256; address++) begin
      mem[address] = {16{8'(address) ^ 8'h5a}};
    end
  end

  // While disabled the output is the complement of the last word read,
  // not X, which a two-state simulator turns into a plausible value. A
  // capture in a cycle without a read then gives a word wrong in every
  // bit, however long the idle spell.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out   <= mem[addr_in];
      last_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= ~last_out;
    end
  end

endmodule
