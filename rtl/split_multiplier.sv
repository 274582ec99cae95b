// Two-stage signed multiplier
module split_multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 23,
  parameter int ROUND_SHIFT = 16
) (
  input  logic                              clk,
  input  logic                              enable,
  input  logic signed [A_BITS-1:0]          a,
  input  logic signed [B_BITS-1:0]          b,
  input  logic                              round,
  output logic signed [A_BITS+B_BITS-1:0]   product
);
  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;
  localparam int BITS = A_BITS + B_BITS;

  logic signed [A_BITS+LOW_BITS:0]    low_product;
  logic signed [A_BITS+HIGH_BITS-1:0] high_product;
  logic                               second_enable;
  logic signed [A_BITS+LOW_BITS+1:0]  addend;

  // Partial products of the two halves of b
  always_ff @(posedge clk) begin
    second_enable <= enable;
    if (enable) begin
      low_product  <= (A_BITS+LOW_BITS+1)'((A_BITS+LOW_BITS+2)'(a) * (A_BITS+LOW_BITS+2)'($signed({1'b0, b[LOW_BITS-1:0]}))
                                           + addend);
      high_product <= (A_BITS+HIGH_BITS)'(a) * (A_BITS+HIGH_BITS)'($signed(b[B_BITS-1:LOW_BITS]));
    end
  end

  // Rounding constant, added as one more row of the low half: the bits above ROUND_SHIFT then hold
  // the product rounded half away from zero
  assign addend = round ? (A_BITS+LOW_BITS+2)'((2 ** (ROUND_SHIFT - 1)) - int'(a[A_BITS-1] ^ b[B_BITS-1])) : '0;

  // Sum of the halves
  always_ff @(posedge clk) begin
    if (second_enable)
      product <= (BITS'(high_product) <<< LOW_BITS) + BITS'(low_product);
  end
endmodule
