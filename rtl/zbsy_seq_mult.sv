// ==============================================================
// zbsy_seq_mult.sv
// Unsigned radix-4 sequential multiplier
// ==============================================================

module zbsy_seq_mult #(
  parameter int WA = 19,
  parameter int WB = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [WA-1:0]    a,
  input  logic [WB-1:0]    b,
  output logic             done,
  output logic [WA+WB-1:0] product
);

  localparam int STEPS = (WB + 1) / 2;
  localparam int WL    = 2 * STEPS;
  localparam int WC    = $clog2(STEPS + 1);

  logic          busy;
  logic [WC-1:0] count;
  logic [WA-1:0] multiple_1;
  logic [WA+1:0] multiple_3;
  logic [WA-1:0] high;
  logic [WL-1:0] low;

  // Two multiplier bits a step, partial sum shifted right
  logic [WA+1:0] partial;
  logic [WA+1:0] sum;

  always_comb begin
    case (low[1:0])
      2'd0:    partial = '0;
      2'd1:    partial = (WA+2)'(multiple_1);
      2'd2:    partial = (WA+2)'({multiple_1, 1'b0});
      default: partial = multiple_3;
    endcase
    sum = (WA+2)'(high) + partial;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && count == WC'(STEPS - 1);
      if (start) begin
        busy <= 1'b1;
      end else if (busy && count == WC'(STEPS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      multiple_1 <= a;
      multiple_3 <= (WA+2)'(a) + (WA+2)'({a, 1'b0});
      high       <= '0;
      low        <= WL'(b);
      count      <= '0;
    end else if (busy) begin
      high  <= sum[WA+1:2];
      low   <= {sum[1:0], low[WL-1:2]};
      count <= count + WC'(1);
    end
  end

  assign product = (WA+WB)'({high, low});

endmodule
