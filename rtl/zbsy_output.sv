// ==============================================================
// zbsy_output.sv
// Symbol stream output register
// ==============================================================

module zbsy_output
  import zbsy_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        valid,
  input  logic                        first,
  input  logic                        last,
  input  logic [SLOT_BITS-1:0]        slot,
  input  logic [LANES-1:0][1:0][9:0]  symbol,
  output logic [39:0]                 sym_tdata,
  output logic                        sym_tvalid,
  output logic                        sym_tlast,
  output logic [7:0]                  sym_tuser
);

  // ------------------------------------------------------------
  // Beat fields
  // ------------------------------------------------------------

  // Symbol j: I in bits 20j+9..20j, Q in 20j+19..20j+10
  logic [39:0]          data;
  logic [SLOT_BITS-1:0] slot_hold;
  logic [SLOT_BITS-1:0] beat_slot;

  always_comb begin
    data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      data[20*lane +: 20] = {symbol[lane][1], symbol[lane][0]};
    end
  end

  // The slot stands on the hand-off side only until the next launch
  assign beat_slot = first ? slot : slot_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_hold <= '0;
    end else if (valid && first) begin
      slot_hold <= slot;
    end
  end

  // ------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || !valid) begin
      sym_tdata  <= '0;
      sym_tvalid <= 1'b0;
      sym_tlast  <= 1'b0;
      sym_tuser  <= '0;
    end else begin
      sym_tdata  <= data;
      sym_tvalid <= 1'b1;
      sym_tlast  <= last;
      sym_tuser  <= {first, beat_slot};
    end
  end

endmodule
