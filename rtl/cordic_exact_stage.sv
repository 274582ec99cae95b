// Three merged CORDIC rotations
module cordic_exact_stage #(
  parameter int WIDTH   = 26,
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

  logic pos_a;
  logic pos_b;
  logic pos_c;
  logic pos_ab;
  logic pos_ac;
  logic pos_bc;
  logic pos_abc;
  logic signed [WIDTH-1:0] x_shift [7];
  logic signed [WIDTH-1:0] y_shift [7];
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

  // Arithmetic shifts, kept apart so the XOR below cannot make them logical
  assign x_shift[0] = x >>> SHIFT_A;
  assign x_shift[1] = x >>> SHIFT_B;
  assign x_shift[2] = x >>> SHIFT_C;
  assign x_shift[3] = x >>> (SHIFT_A + SHIFT_B);
  assign x_shift[4] = x >>> (SHIFT_A + SHIFT_C);
  assign x_shift[5] = x >>> (SHIFT_B + SHIFT_C);
  assign x_shift[6] = x >>> (SHIFT_A + SHIFT_B + SHIFT_C);
  assign y_shift[0] = y >>> SHIFT_A;
  assign y_shift[1] = y >>> SHIFT_B;
  assign y_shift[2] = y >>> SHIFT_C;
  assign y_shift[3] = y >>> (SHIFT_A + SHIFT_B);
  assign y_shift[4] = y >>> (SHIFT_A + SHIFT_C);
  assign y_shift[5] = y >>> (SHIFT_B + SHIFT_C);
  assign y_shift[6] = y >>> (SHIFT_A + SHIFT_B + SHIFT_C);

  // Expanded product of the three rotations; a negative row is the ones' complement
  assign x_rows[0] = x;
  assign x_rows[1] = y_shift[0] ^ {WIDTH{pos_a}};
  assign x_rows[2] = y_shift[1] ^ {WIDTH{pos_b}};
  assign x_rows[3] = y_shift[2] ^ {WIDTH{pos_c}};
  assign x_rows[4] = x_shift[3] ^ {WIDTH{~pos_ab}};
  assign x_rows[5] = x_shift[4] ^ {WIDTH{~pos_ac}};
  assign x_rows[6] = x_shift[5] ^ {WIDTH{~pos_bc}};
  assign x_rows[7] = y_shift[6] ^ {WIDTH{~pos_abc}};

  assign y_rows[0] = y;
  assign y_rows[1] = x_shift[0] ^ {WIDTH{~pos_a}};
  assign y_rows[2] = x_shift[1] ^ {WIDTH{~pos_b}};
  assign y_rows[3] = x_shift[2] ^ {WIDTH{~pos_c}};
  assign y_rows[4] = y_shift[3] ^ {WIDTH{~pos_ab}};
  assign y_rows[5] = y_shift[4] ^ {WIDTH{~pos_ac}};
  assign y_rows[6] = y_shift[5] ^ {WIDTH{~pos_bc}};
  assign y_rows[7] = x_shift[6] ^ {WIDTH{pos_abc}};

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

  assign next_x = x_sum + x_carry;
  assign next_y = y_sum + y_carry;

endmodule
