// ==============================================================
// zbsy_window.sv
// Three-word sample window and tap select
// ==============================================================

module zbsy_window
  import zbsy_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic [NUM_BUFFERS-1:0][63:0]        rd_data0,
  input  logic [NUM_BUFFERS-1:0][63:0]        rd_data1,
  input  logic [NUM_BUFFERS-1:0][63:0]        edge_before,
  input  logic [NUM_BUFFERS-1:0][63:0]        edge_after,
  input  logic [NUM_BUFFERS-1:0][3:0]         word1_sel,
  input  logic [NUM_BUFFERS-1:0][3:0]         word2_sel,
  input  logic [3:0]                          word0_sel,
  input  logic [NUM_BUFFERS-1:0][3:0]         prime_sel,
  input  logic [LANES-1:0][1:0][2:0]          tap_offset,
  output logic [LANES-1:0][1:0][3:0][7:0]     taps
);

  // AND-OR of bank 0, bank 1, before-edge and after-edge words
  function automatic logic [63:0] pick_word(
    input logic [NUM_BUFFERS-1:0][3:0]  sel,
    input logic [NUM_BUFFERS-1:0][63:0] bank0,
    input logic [NUM_BUFFERS-1:0][63:0] bank1,
    input logic [NUM_BUFFERS-1:0][63:0] edge0,
    input logic [NUM_BUFFERS-1:0][63:0] edge1
  );
    logic [63:0] word;
    word = '0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      word = word
           | ({64{sel[b][0]}} & bank0[b])
           | ({64{sel[b][1]}} & bank1[b])
           | ({64{sel[b][2]}} & edge0[b])
           | ({64{sel[b][3]}} & edge1[b]);
    end
    return word;
  endfunction

  // ------------------------------------------------------------
  // Window words
  // ------------------------------------------------------------

  logic [2:0][63:0] window_q;
  logic [63:0]      prime_q;
  logic [63:0]      word0;

  always_comb begin
    word0 = ({64{word0_sel[0]}} & window_q[0])
          | ({64{word0_sel[1]}} & window_q[1])
          | ({64{word0_sel[2]}} & window_q[2])
          | ({64{word0_sel[3]}} & prime_q);
  end

  always_ff @(posedge clk) begin
    prime_q     <= pick_word(prime_sel, rd_data0, rd_data1, edge_before, edge_after);
    window_q[0] <= word0;
    window_q[1] <= pick_word(word1_sel, rd_data0, rd_data1, edge_before, edge_after);
    window_q[2] <= pick_word(word2_sel, rd_data0, rd_data1, edge_before, edge_after);
  end

  // ------------------------------------------------------------
  // Tap select
  // ------------------------------------------------------------

  // Sample s of the window is I in bits 16s+7..16s, Q in 16s+15..16s+8
  logic [191:0] samples;

  assign samples = window_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int comp = 0; comp < 2; comp++) begin
        for (int tap = 0; tap < 4; tap++) begin
          taps[lane][comp][tap] <= samples[16 * (int'(tap_offset[lane][comp]) + tap) + 8 * comp +: 8];
        end
      end
    end
  end

endmodule
