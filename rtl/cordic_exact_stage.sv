// Three merged CORDIC rotations
module cordic_exact_stage #(
  parameter int WIDTH   = 25,
  parameter int SHIFT_A = 1,
  parameter int SHIFT_B = 2,
  parameter int SHIFT_C = 3
) (
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  input  logic        [2:0]       positive,
  output logic signed [WIDTH-1:0] next_x,
  output logic signed [WIDTH-1:0] next_y
);

  localparam int SHIFT [7] = '{SHIFT_A, SHIFT_B, SHIFT_C, SHIFT_A + SHIFT_B, SHIFT_A + SHIFT_C,
                               SHIFT_B + SHIFT_C, SHIFT_A + SHIFT_B + SHIFT_C};

  // Sign weights taken out of the rows, summed once
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic pos_a;
  logic pos_b;
  logic pos_c;
  logic pos_ab;
  logic pos_ac;
  logic pos_bc;
  logic pos_abc;
  logic [WIDTH-1:0] x_rows [8];
  logic [WIDTH-1:0] y_rows [8];
  logic [WIDTH-1:0] x_sum;
  logic [WIDTH-1:0] x_carry;
  logic [WIDTH-1:0] y_sum;
  logic [WIDTH-1:0] y_carry;

  // Direction products
  assign pos_a = positive[0];
  assign pos_b = positive[1];
  assign pos_c = positive[2];
  assign pos_ab = pos_a ^ pos_b;
  assign pos_ac = pos_a ^ pos_c;
  assign pos_bc = pos_b ^ pos_c;
  assign pos_abc = pos_a ^ pos_b ^ pos_c;

  // Expanded product of the three rotations; a negative row is the ones' complement
  assign x_rows[0] = x;
  assign x_rows[1] = cordic_row(y, SHIFT[0], pos_a);
  assign x_rows[2] = cordic_row(y, SHIFT[1], pos_b);
  assign x_rows[3] = cordic_row(y, SHIFT[2], pos_c);
  assign x_rows[4] = cordic_row(x, SHIFT[3], ~pos_ab);
  assign x_rows[5] = cordic_row(x, SHIFT[4], ~pos_ac);
  assign x_rows[6] = cordic_row(x, SHIFT[5], ~pos_bc);
  assign x_rows[7] = cordic_row(y, SHIFT[6], ~pos_abc);

  assign y_rows[0] = y;
  assign y_rows[1] = cordic_row(x, SHIFT[0], ~pos_a);
  assign y_rows[2] = cordic_row(x, SHIFT[1], ~pos_b);
  assign y_rows[3] = cordic_row(x, SHIFT[2], ~pos_c);
  assign y_rows[4] = cordic_row(y, SHIFT[3], ~pos_ab);
  assign y_rows[5] = cordic_row(y, SHIFT[4], ~pos_ac);
  assign y_rows[6] = cordic_row(y, SHIFT[5], ~pos_bc);
  assign y_rows[7] = cordic_row(x, SHIFT[6], pos_abc);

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
