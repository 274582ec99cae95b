// Two-stage signed multiplier
module split_multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 23,
  parameter int ROUND_SHIFT = 16
) (
  input  logic                              clk,
  input  logic                              scan_en,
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

  logic partial_clk;
  logic product_clk;

  always_ff @(posedge clk) begin
    second_enable <= enable;
  end

  // Partial products of the two halves of b
  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    low_product  <= (A_BITS+LOW_BITS+1)'((A_BITS+LOW_BITS+2)'(a) * (A_BITS+LOW_BITS+2)'($signed({1'b0, b[LOW_BITS-1:0]}))
                                         + addend);
    high_product <= (A_BITS+HIGH_BITS)'(a) * (A_BITS+HIGH_BITS)'($signed(b[B_BITS-1:LOW_BITS]));
  end

  // Rounding constant, added as one more row of the low half: the bits above ROUND_SHIFT then hold
  // the product rounded half away from zero
  assign addend = round ? (A_BITS+LOW_BITS+2)'((2 ** (ROUND_SHIFT - 1)) - int'(a[A_BITS-1] ^ b[B_BITS-1])) : '0;

  // Sum of the halves
  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (second_enable),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= (BITS'(high_product) <<< LOW_BITS) + BITS'(low_product);
  end
endmodule
