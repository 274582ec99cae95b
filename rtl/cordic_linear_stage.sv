// Merged small-angle CORDIC rotations
module cordic_linear_stage #(
  parameter int WIDTH = 26,
  parameter int FIRST = 12,
  parameter int COUNT = 7
) (
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  input  logic        [COUNT-1:0] positive,
  output logic signed [WIDTH-1:0] next_x,
  output logic signed [WIDTH-1:0] next_y
);

  logic signed [WIDTH-1:0] x_shift [7];
  logic signed [WIDTH-1:0] y_shift [7];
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
      assign x_shift[index] = x >>> (FIRST + index);
      assign y_shift[index] = y >>> (FIRST + index);
      assign x_rows[index + 1] = y_shift[index] ^ {WIDTH{positive[index]}};
      assign y_rows[index + 1] = x_shift[index] ^ {WIDTH{~positive[index]}};
    end else begin : unused
      assign x_shift[index] = '0;
      assign y_shift[index] = '0;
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

  assign next_x = x_sum + x_carry;
  assign next_y = y_sum + y_carry;

endmodule
