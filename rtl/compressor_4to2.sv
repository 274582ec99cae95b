// Four-to-two compressor row
module compressor_4to2 #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] pair;
  logic [WIDTH-1:0] quad;
  logic [WIDTH-1:0] chain;
  logic [WIDTH-1:0] carry_bit;

  // Column inputs from the lower column
  assign chain[0] = carry_in;

  // Three-XOR-delay cell: the lateral carry depends on in0..in2 only, so it never ripples
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : column
    assign pair[bit_index] = in0[bit_index] ^ in1[bit_index];
    assign quad[bit_index] = pair[bit_index] ^ in2[bit_index] ^ in3[bit_index];
    assign sum[bit_index] = quad[bit_index] ^ chain[bit_index];
    assign carry_bit[bit_index] = quad[bit_index] ? chain[bit_index] : in3[bit_index];
    if (bit_index < WIDTH - 1) begin : lateral
      assign chain[bit_index + 1] = pair[bit_index] ? in2[bit_index] : in0[bit_index];
    end
  end

  // Carries weigh twice their column
  assign carry = {carry_bit[WIDTH-2:0], 1'b0};

endmodule
