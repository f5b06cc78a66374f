// ==============================================================
// zbsy_delta_div.sv
// Fractional timing offset by restoring division
// ==============================================================

module zbsy_delta_div (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [2:0][15:0]   mag,
  output logic               done,
  output logic signed [12:0] delta
);

  // delta = sign(num) min(2048, floor((|num| 2^12 + den) / (2 den)))
  // with num = m(x+1) - m(x-1) and den = 2 m(x) - m(x-1) - m(x+1).
  // The first quotient bit (2048) only decides the clamp.

  localparam int STEPS = 12;

  typedef enum logic [1:0] {
    DIV_IDLE,
    DIV_SETUP,
    DIV_STEP,
    DIV_SIGN
  } div_state_t;

  div_state_t         state;
  logic [3:0]         step;
  logic signed [16:0] num;
  logic signed [17:0] den;
  logic [28:0]        remainder;
  logic [28:0]        divisor;
  logic [11:0]        quotient;

  logic [15:0] num_abs;
  logic [28:0] difference;
  logic        fits;

  assign num_abs    = num[16] ? 16'(-num) : 16'(num);
  assign difference = remainder - divisor;
  assign fits       = remainder >= divisor;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DIV_IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        DIV_IDLE: begin
          if (start) begin
            state <= DIV_SETUP;
          end
        end
        DIV_SETUP: begin
          state <= DIV_STEP;
        end
        DIV_STEP: begin
          if (step == 4'(STEPS - 1)) begin
            state <= DIV_SIGN;
          end
        end
        default: begin
          state <= DIV_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      DIV_IDLE: begin
        num <= 17'(mag[2]) - 17'(mag[0]);
        den <= 18'({mag[1], 1'b0}) - 18'(mag[0]) - 18'(mag[2]);
      end
      DIV_SETUP: begin
        remainder <= 29'({num_abs, 12'd0}) + 29'($unsigned(den));
        divisor   <= {den[16:0], 12'd0};
        quotient  <= '0;
        step      <= '0;
      end
      DIV_STEP: begin
        if (fits) begin
          remainder <= difference;
        end
        divisor  <= divisor >> 1;
        quotient <= {quotient[10:0], fits};
        step     <= step + 4'd1;
      end
      default: begin
        if (den <= 0) begin
          delta <= '0;
        end else if (quotient[11]) begin
          delta <= num[16] ? -13'sd2048 : 13'sd2048;
        end else begin
          delta <= num[16] ? -$signed({2'b00, quotient[10:0]}) : $signed({2'b00, quotient[10:0]});
        end
      end
    endcase
  end

endmodule
