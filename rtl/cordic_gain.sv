// CORDIC gain correction and rounding
module cordic_gain #(
  parameter int WIDTH = 25
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [WIDTH-9:0] rounded
);

  // 1/K = 1 - 2^-3 - 2^-6 - 2^-10 - 2^-14 + 2^-17 + 2^-19, on 4 guard bits
  localparam int GUARD = 4;
  localparam int TOTAL = WIDTH + GUARD;
  localparam int FRACTION_BITS = 8 + GUARD;
  localparam int SHIFT [6] = '{3, 6, 10, 14, 17, 19};

  // Four ones' complement rows (4), the mean truncation of the rotations (339), half an LSB less
  // one (2047), and the sign weights taken out of the shifted rows
  localparam logic [TOTAL-1:0] GAIN_CONSTANT = TOTAL'(2390) + sign_constant();

  logic signed [TOTAL-1:0] scaled;
  logic [TOTAL-1:0] rows [8];
  logic [TOTAL-1:0] tree_sum;
  logic [TOTAL-1:0] tree_carry;
  logic [TOTAL-1:0] total;

  // Rows
  assign scaled = {value, 4'd0};
  assign rows[0] = scaled;
  assign rows[1] = gain_row(scaled, SHIFT[0], 1'b1);
  assign rows[2] = gain_row(scaled, SHIFT[1], 1'b1);
  assign rows[3] = gain_row(scaled, SHIFT[2], 1'b1);
  assign rows[4] = gain_row(scaled, SHIFT[3], 1'b1);
  assign rows[5] = gain_row(scaled, SHIFT[4], 1'b0);
  assign rows[6] = gain_row(scaled, SHIFT[5], 1'b0);
  assign rows[7] = GAIN_CONSTANT;

  compressor_8to2 #(.WIDTH(TOTAL)) u_tree (
    .in0(rows[0]), .in1(rows[1]), .in2(rows[2]), .in3(rows[3]),
    .in4(rows[4]), .in5(rows[5]), .in6(rows[6]), .in7(rows[7]),
    .sum(tree_sum), .carry(tree_carry)
  );

  // Round half away from zero: a non-negative value adds the missing half LSB
  assign total = tree_sum + tree_carry + {{(TOTAL-1){1'b0}}, ~value[WIDTH-1]};
  assign rounded = total[TOTAL-1:FRACTION_BITS];

  // Shifted row without its sign extension, as in the rotation stages
  function automatic logic [TOTAL-1:0] gain_row(logic signed [TOTAL-1:0] operand, int shift,
                                                logic negate);
    int top;
    logic [TOTAL-1:0] field;
    top = TOTAL - 1 - shift;
    field = TOTAL'(operand >>> shift) ^ {TOTAL{negate}};
    return (field & ((TOTAL'(1) << (top + 1)) - TOTAL'(1))) ^ (TOTAL'(1) << top);
  endfunction

  function automatic logic [TOTAL-1:0] sign_constant();
    logic [TOTAL-1:0] sum;
    sum = '0;
    for (int index = 0; index < 6; index++) begin
      sum -= TOTAL'(1) << (TOTAL - 1 - SHIFT[index]);
    end
    return sum;
  endfunction

endmodule
