// Three merged CORDIC rotations
module cordic_exact_stage #(
  parameter int WIDTH   = 25,
  parameter int SHIFT_A = 1,
  parameter int SHIFT_B = 2,
  parameter int SHIFT_C = 3
) (
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  input  logic        [6:0]       negate_x,
  input  logic        [6:0]       negate_y,
  output logic signed [WIDTH-1:0] next_x,
  output logic signed [WIDTH-1:0] next_y
);

  localparam int SHIFT [7] = '{SHIFT_A, SHIFT_B, SHIFT_C, SHIFT_A + SHIFT_B, SHIFT_A + SHIFT_C,
                               SHIFT_B + SHIFT_C, SHIFT_A + SHIFT_B + SHIFT_C};

  // Sign weights taken out of the rows, summed once
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [WIDTH-1:0] x_rows [8];
  logic [WIDTH-1:0] y_rows [8];
  logic [WIDTH-1:0] x_sum;
  logic [WIDTH-1:0] x_carry;
  logic [WIDTH-1:0] y_sum;
  logic [WIDTH-1:0] y_carry;

  // Expanded product of the three rotations; a negative row is the ones' complement
  // The caller decodes the directions into one negation per row a cycle earlier.
  assign x_rows[0] = x;
  assign x_rows[1] = cordic_row(y, SHIFT[0], negate_x[0]);
  assign x_rows[2] = cordic_row(y, SHIFT[1], negate_x[1]);
  assign x_rows[3] = cordic_row(y, SHIFT[2], negate_x[2]);
  assign x_rows[4] = cordic_row(x, SHIFT[3], negate_x[3]);
  assign x_rows[5] = cordic_row(x, SHIFT[4], negate_x[4]);
  assign x_rows[6] = cordic_row(x, SHIFT[5], negate_x[5]);
  assign x_rows[7] = cordic_row(y, SHIFT[6], negate_x[6]);

  assign y_rows[0] = y;
  assign y_rows[1] = cordic_row(x, SHIFT[0], negate_y[0]);
  assign y_rows[2] = cordic_row(x, SHIFT[1], negate_y[1]);
  assign y_rows[3] = cordic_row(x, SHIFT[2], negate_y[2]);
  assign y_rows[4] = cordic_row(y, SHIFT[3], negate_y[3]);
  assign y_rows[5] = cordic_row(y, SHIFT[4], negate_y[4]);
  assign y_rows[6] = cordic_row(y, SHIFT[5], negate_y[5]);
  assign y_rows[7] = cordic_row(x, SHIFT[6], negate_y[6]);

  // Compress and add
  compressor_8to2 #(.WIDTH(WIDTH)) u_x_tree (
    .in0(x_rows[0]), .in1(x_rows[1]), .in2(x_rows[2]), .in3(x_rows[3]),
    .in4(x_rows[4]), .in5(x_rows[5]), .in6(x_rows[6]), .in7(x_rows[7]),
    .sum(x_sum), .carry(x_carry)
  );

  compressor_8to2 #(.WIDTH(WIDTH)) u_y_tree (
    .in0(y_rows[0]), .in1(y_rows[1]), .in2(y_rows[2]), .in3(y_rows[3]),
    .in4(y_rows[4]), .in5(y_rows[5]), .in6(y_rows[6]), .in7(y_rows[7]),
    .sum(y_sum), .carry(y_carry)
  );

  assign next_x = x_sum + x_carry + SIGN_CONSTANT;
  assign next_y = y_sum + y_carry + SIGN_CONSTANT;

  // Shifted row without its sign extension
  // The row keeps the bits below its sign, and the sign bit inverted in place. Its value is the
  // sign-extended row plus the sign weight, which SIGN_CONSTANT takes back.
  function automatic logic [WIDTH-1:0] cordic_row(logic signed [WIDTH-1:0] value, int shift,
                                                  logic negate);
    int top;
    logic [WIDTH-1:0] field;
    top = WIDTH - 1 - ((shift < WIDTH - 1) ? shift : WIDTH - 1);
    field = WIDTH'(value >>> shift) ^ {WIDTH{negate}};
    return (field & ((WIDTH'(1) << (top + 1)) - WIDTH'(1))) ^ (WIDTH'(1) << top);
  endfunction

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int index = 0; index < 7; index++) begin
      total -= WIDTH'(1) << (WIDTH - 1 - ((SHIFT[index] < WIDTH - 1) ? SHIFT[index] : WIDTH - 1));
    end
    return total;
  endfunction

endmodule
