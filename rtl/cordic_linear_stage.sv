// Merged small-angle CORDIC rotations
module cordic_linear_stage #(
  parameter int WIDTH = 25,
  parameter int FIRST = 12,
  parameter int COUNT = 7
) (
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  input  logic        [COUNT-1:0] negate_x,
  input  logic        [COUNT-1:0] negate_y,
  output logic signed [WIDTH-1:0] next_x,
  output logic signed [WIDTH-1:0] next_y
);

  // Sign weights taken out of the rows, summed once
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [WIDTH-1:0] x_rows [8];
  logic [WIDTH-1:0] y_rows [8];
  logic [WIDTH-1:0] x_sum;
  logic [WIDTH-1:0] x_carry;
  logic [WIDTH-1:0] y_sum;
  logic [WIDTH-1:0] y_carry;

  // One row per rotation; products of two small turns fall below the LSB and are left out
  assign x_rows[0] = x;
  assign y_rows[0] = y;
  for (genvar index = 0; index < 7; index++) begin : row
    if (index < COUNT) begin : used
      assign x_rows[index + 1] = cordic_row(y, FIRST + index, negate_x[index]);
      assign y_rows[index + 1] = cordic_row(x, FIRST + index, negate_y[index]);
    end else begin : unused
      assign x_rows[index + 1] = '0;
      assign y_rows[index + 1] = '0;
    end
  end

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
    for (int index = 0; index < COUNT; index++) begin
      total -= WIDTH'(1) << (WIDTH - 1 - ((FIRST + index < WIDTH - 1) ? FIRST + index : WIDTH - 1));
    end
    return total;
  endfunction

endmodule
