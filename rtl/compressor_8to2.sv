// Eight-to-two compressor tree
module compressor_8to2 #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  input  logic [WIDTH-1:0] in4,
  input  logic [WIDTH-1:0] in5,
  input  logic [WIDTH-1:0] in6,
  input  logic [WIDTH-1:0] in7,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] low_sum;
  logic [WIDTH-1:0] low_carry;
  logic [WIDTH-1:0] high_sum;
  logic [WIDTH-1:0] high_carry;

  // First level
  compressor_4to2 #(.WIDTH(WIDTH)) u_low (
    .in0(in0), .in1(in1), .in2(in2), .in3(in3), .carry_in(1'b0),
    .sum(low_sum), .carry(low_carry)
  );

  compressor_4to2 #(.WIDTH(WIDTH)) u_high (
    .in0(in4), .in1(in5), .in2(in6), .in3(in7), .carry_in(1'b0),
    .sum(high_sum), .carry(high_carry)
  );

  // Second level
  compressor_4to2 #(.WIDTH(WIDTH)) u_final (
    .in0(low_sum), .in1(low_carry), .in2(high_sum), .in3(high_carry), .carry_in(1'b0),
    .sum(sum), .carry(carry)
  );

endmodule
