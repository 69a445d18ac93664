// ============================================================================
// cordic.sv
// Vectoring and rotation CORDIC, one iteration per cycle
// ============================================================================

module cordic #(
  parameter int INPUT_WIDTH = 21,
  parameter int WIDTH       = 25,
  parameter int ANGLE_WIDTH = 21
) (
  input  logic                          clk,
  input  logic                          vector_load,
  input  logic                          rotate_load,
  input  logic signed [INPUT_WIDTH-1:0] in_x,
  input  logic signed [INPUT_WIDTH-1:0] in_y,
  input  logic signed [ANGLE_WIDTH-1:0] in_angle,
  output logic signed [WIDTH-1:0]       x,
  output logic signed [WIDTH-1:0]       y,
  output logic signed [ANGLE_WIDTH-1:0] angle
);

  localparam int ITERATIONS = 16;
  localparam int GUARD      = 3;
  localparam int QUARTER    = 18;                 // bit of a quarter turn

  // ---------------------------------------------------------------- arctangent table
  // 2^20 counts per turn, floor(2^20 atan(2^-i) / 2 pi + 0.5). Assigned
  // rather than returned in each item, because Verilator 5.046 leaves the line
  // count of a branch that returns at zero.
  function automatic logic signed [ANGLE_WIDTH-1:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0:    arctangent = ANGLE_WIDTH'(131072);
      4'd1:    arctangent = ANGLE_WIDTH'(77376);
      4'd2:    arctangent = ANGLE_WIDTH'(40884);
      4'd3:    arctangent = ANGLE_WIDTH'(20753);
      4'd4:    arctangent = ANGLE_WIDTH'(10417);
      4'd5:    arctangent = ANGLE_WIDTH'(5213);
      4'd6:    arctangent = ANGLE_WIDTH'(2607);
      4'd7:    arctangent = ANGLE_WIDTH'(1304);
      4'd8:    arctangent = ANGLE_WIDTH'(652);
      4'd9:    arctangent = ANGLE_WIDTH'(326);
      4'd10:   arctangent = ANGLE_WIDTH'(163);
      4'd11:   arctangent = ANGLE_WIDTH'(81);
      4'd12:   arctangent = ANGLE_WIDTH'(41);
      4'd13:   arctangent = ANGLE_WIDTH'(20);
      4'd14:   arctangent = ANGLE_WIDTH'(10);
      default: arctangent = ANGLE_WIDTH'(5);
    endcase
  endfunction

  // ---------------------------------------------------------------- vectoring start
  // A vectoring pass starts from in_angle, so its result is the angle of the
  // input plus in_angle. The quarter turn only adds into the top bits.
  logic signed [WIDTH-1:0]       guarded_x;
  logic signed [WIDTH-1:0]       guarded_y;
  logic signed [ANGLE_WIDTH-1:0] angle_up;
  logic signed [ANGLE_WIDTH-1:0] angle_down;

  assign guarded_x  = WIDTH'(in_x) <<< GUARD;
  assign guarded_y  = WIDTH'(in_y) <<< GUARD;
  assign angle_up   = {in_angle[ANGLE_WIDTH-1:QUARTER] + 1'b1, in_angle[QUARTER-1:0]};
  assign angle_down = {in_angle[ANGLE_WIDTH-1:QUARTER] - 1'b1, in_angle[QUARTER-1:0]};

  // ---------------------------------------------------------------- iterations
  logic       rotating;
  logic [4:0] iteration;
  logic [3:0] shift;
  logic       counterclockwise;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;

  assign shift     = iteration[3:0];
  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;

  // Vectoring turns against the sign of y and rotation with the sign of the
  // remaining angle, so both count the angle down on a counterclockwise step.
  assign counterclockwise = rotating ? !angle[ANGLE_WIDTH-1] : y[WIDTH-1];

  // Each subtraction is an addition of the inverted operand with a carry in,
  // so a step takes one carry chain per register and no select after it.
  logic signed [WIDTH-1:0]       x_step;
  logic signed [WIDTH-1:0]       y_step;
  logic signed [ANGLE_WIDTH-1:0] angle_step;

  assign x_step     = x + (y_shifted ^ {WIDTH{counterclockwise}}) + WIDTH'(counterclockwise);
  assign y_step     = y + (x_shifted ^ {WIDTH{!counterclockwise}}) + WIDTH'(!counterclockwise);
  assign angle_step = angle + (arctangent(shift) ^ {ANGLE_WIDTH{counterclockwise}})
                      + ANGLE_WIDTH'(counterclockwise);

  always_ff @(posedge clk) begin
    if (vector_load) begin
      rotating  <= 1'b0;
      iteration <= '0;
      if (!in_x[INPUT_WIDTH-1]) begin
        x     <= guarded_x;
        y     <= guarded_y;
        angle <= in_angle;
      end else if (!in_y[INPUT_WIDTH-1]) begin
        x     <= guarded_y;
        y     <= -guarded_x;
        angle <= angle_up;
      end else begin
        x     <= -guarded_y;
        y     <= guarded_x;
        angle <= angle_down;
      end
    end else if (rotate_load) begin
      rotating  <= 1'b1;
      iteration <= '0;
      x         <= WIDTH'(in_x);
      y         <= WIDTH'(in_y);
      angle     <= in_angle;
    end else if (iteration != 5'(ITERATIONS)) begin
      iteration <= iteration + 1'b1;
      x         <= x_step;
      y         <= y_step;
      angle     <= angle_step;
    end
  end

endmodule
