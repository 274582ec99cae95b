// CORDIC gain correction and rounding
module cordic_gain (
  input  logic signed [25:0] value,
  output logic signed [17:0] rounded
);

  // 1/K = 1 - 2^-3 - 2^-6 - 2^-10 - 2^-14 + 2^-17 + 2^-19, on 4 guard bits
  localparam int WIDTH = 30;

  // Four ones' complement rows (4), the mean truncation of the rotations (339) and half an LSB less one (2047)
  localparam logic [WIDTH-1:0] GAIN_CONSTANT = 30'd2390;

  logic signed [WIDTH-1:0] scaled;
  logic signed [WIDTH-1:0] shifted [6];
  logic [WIDTH-1:0] rows [8];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic [WIDTH-1:0] total;

  // Shifted copies
  assign scaled = {value, 4'd0};
  assign shifted[0] = scaled >>> 3;
  assign shifted[1] = scaled >>> 6;
  assign shifted[2] = scaled >>> 10;
  assign shifted[3] = scaled >>> 14;
  assign shifted[4] = scaled >>> 17;
  assign shifted[5] = scaled >>> 19;

  // Rows
  assign rows[0] = scaled;
  assign rows[1] = ~shifted[0];
  assign rows[2] = ~shifted[1];
  assign rows[3] = ~shifted[2];
  assign rows[4] = ~shifted[3];
  assign rows[5] = shifted[4];
  assign rows[6] = shifted[5];
  assign rows[7] = GAIN_CONSTANT;

  compressor_8to2 #(.WIDTH(WIDTH)) u_tree (
    .in0(rows[0]), .in1(rows[1]), .in2(rows[2]), .in3(rows[3]),
    .in4(rows[4]), .in5(rows[5]), .in6(rows[6]), .in7(rows[7]),
    .sum(tree_sum), .carry(tree_carry)
  );

  // Round half away from zero: a non-negative value adds the missing half LSB
  assign total = tree_sum + tree_carry + {{(WIDTH-1){1'b0}}, ~value[25]};
  assign rounded = total[29:12];

endmodule
