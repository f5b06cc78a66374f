// ==============================================================
// zbsy_cordic_atan.sv
// Correlation phase by vectoring CORDIC
// ==============================================================

module zbsy_cordic_atan (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [13:0] corr_a,
  input  logic [13:0] corr_b,
  output logic        done,
  output logic [15:0] phase
);

  localparam int ITERATIONS = 14;
  localparam int W          = 22;

  // Angle table, 2^-20 turn
  function automatic logic [17:0] angle(input logic [3:0] i);
    case (i)
      4'd0:    return 18'd131072;
      4'd1:    return 18'd77376;
      4'd2:    return 18'd40884;
      4'd3:    return 18'd20753;
      4'd4:    return 18'd10417;
      4'd5:    return 18'd5213;
      4'd6:    return 18'd2607;
      4'd7:    return 18'd1304;
      4'd8:    return 18'd652;
      4'd9:    return 18'd326;
      4'd10:   return 18'd163;
      4'd11:   return 18'd81;
      4'd12:   return 18'd41;
      default: return 18'd20;
    endcase
  endfunction

  // Round bit of rnd(v, i) on top of the floor shift, ties away from zero
  function automatic logic round_bit(input logic signed [W-1:0] v, input logic [3:0] i);
    logic [W-1:0] below;
    logic [W-1:0] half_bit;
    int           half;
    if (i == 4'd0) begin
      return 1'b0;
    end
    half     = int'(i) - 1;
    half_bit = W'(1) << half;
    below    = W'(v) & (half_bit - W'(1));
    return (|(W'(v) & half_bit)) & (~v[W-1] | (below != '0));
  endfunction

  typedef enum logic [1:0] {
    CORDIC_IDLE,
    CORDIC_LOAD,
    CORDIC_ITERATE,
    CORDIC_ROUND
  } cordic_state_t;

  cordic_state_t       state;
  logic [3:0]          iteration;
  logic signed [14:0]  c_i;
  logic signed [14:0]  c_q;
  logic signed [W-1:0] x;
  logic signed [W-1:0] y;
  logic signed [W-1:0] z;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CORDIC_IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        CORDIC_IDLE: begin
          if (start) begin
            state <= CORDIC_LOAD;
          end
        end
        CORDIC_LOAD: begin
          state <= CORDIC_ITERATE;
        end
        CORDIC_ITERATE: begin
          if (iteration == 4'(ITERATIONS - 1)) begin
            state <= CORDIC_ROUND;
          end
        end
        default: begin
          state <= CORDIC_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Micro-rotation
  // ------------------------------------------------------------

  logic                up;
  logic signed [W-1:0] x_shift;
  logic signed [W-1:0] y_shift;
  logic                x_round;
  logic                y_round;
  logic                x_carry;
  logic                y_carry;
  logic signed [W-1:0] x_next;
  logic signed [W-1:0] y_next;
  logic signed [W-1:0] z_next;

  assign up      = ~y[W-1];
  assign x_shift = x >>> iteration;
  assign y_shift = y >>> iteration;
  assign x_round = round_bit(x, iteration);
  assign y_round = round_bit(y, iteration);

  // Subtraction of rnd(v, i) is the sum with ~floor and the inverted round bit
  assign x_carry = y_round ^ ~up;
  assign y_carry = x_round ^ up;
  assign x_next  = x + (y_shift ^ {W{~up}}) + W'(x_carry);
  assign y_next  = y + (x_shift ^ {W{up}}) + W'(y_carry);
  assign z_next = up ? z + W'(angle(iteration)) : z - W'(angle(iteration));

  // ------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------

  logic [15:0] z_rounded;

  assign z_rounded = 16'($signed(z + (z[W-1] ? W'(7) : W'(8))) >>> 4);

  always_ff @(posedge clk) begin
    case (state)
      CORDIC_IDLE: begin
        c_i <= 15'($signed(corr_a)) + 15'($signed(corr_b));
        c_q <= 15'($signed(corr_a)) - 15'($signed(corr_b));
      end
      CORDIC_LOAD: begin
        if (c_i[14]) begin
          x <= -(W'(c_i) <<< 4);
          y <= -(W'(c_q) <<< 4);
          z <= W'(1 << 19);
        end else begin
          x <= W'(c_i) <<< 4;
          y <= W'(c_q) <<< 4;
          z <= '0;
        end
        iteration <= '0;
      end
      CORDIC_ITERATE: begin
        x         <= x_next;
        y         <= y_next;
        z         <= z_next;
        iteration <= iteration + 4'd1;
      end
      default: begin
        phase <= z_rounded;
      end
    endcase
  end

endmodule
