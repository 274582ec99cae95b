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
  logic                               stage_round;
  logic                               stage_negative;
  logic                               second_enable;
  logic signed [BITS-1:0]             addend;

  // Partial products of the two halves of b
  always_ff @(posedge clk) begin
    second_enable <= enable;
    if (enable) begin
      low_product    <= (A_BITS+LOW_BITS+1)'(a) * (A_BITS+LOW_BITS+1)'($signed({1'b0, b[LOW_BITS-1:0]}));
      high_product   <= (A_BITS+HIGH_BITS)'(a) * (A_BITS+HIGH_BITS)'($signed(b[B_BITS-1:LOW_BITS]));
      stage_round    <= round;
      stage_negative <= a[A_BITS-1] ^ b[B_BITS-1];
    end
  end

  // Rounding constant: bits above ROUND_SHIFT then hold the product rounded half away from zero
  assign addend = stage_round ? BITS'((2 ** (ROUND_SHIFT - 1)) - int'(stage_negative)) : '0;

  // Sum of the halves
  always_ff @(posedge clk) begin
    if (second_enable)
      product <= (BITS'(high_product) <<< LOW_BITS) + BITS'(low_product) + addend;
  end
endmodule
