// Two-stage signed multiplier
module split_multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 23,
  parameter bit COPY = 1'b0
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              enable,
  input  logic signed [A_BITS-1:0]          a,
  input  logic signed [B_BITS-1:0]          b,
  input  logic                              round,
  input  logic [5:0]                        round_shift,
  output logic signed [A_BITS+B_BITS-1:0]   product,
  output logic signed [A_BITS+B_BITS-1:0]   product_copy
);
  localparam int BITS = A_BITS + B_BITS;
  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int ROWS = DIGITS + 3;

  // Rows left after a level of the tree, which adds three rows into two
  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++)
      rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Each radix-4 row, a multiple of a from -2a to 2a, is added as an unsigned word with its sign bit
  // inverted, which adds 2^A_BITS to it, and a negative row as its inverse plus one. One constant row
  // takes the added powers of two back.
  localparam logic [BITS-1:0] SIGN_CORRECTION = '0 - ((((BITS'(1) << (2 * DIGITS)) - BITS'(1)) / BITS'(3)) << A_BITS);

  logic [BITS-1:0]     level [LEVELS+1][ROWS];
  logic [2*DIGITS:0]   b_extended;
  logic [DIGITS-1:0]   digit_negative;
  logic [BITS-1:0]     negative_row;
  logic                second_enable;
  logic [BITS-1:0]     sum_row;
  logic [BITS-1:1]     carry_row;
  logic                partial_clk;
  logic                product_clk;

  always_ff @(posedge clk) begin
    second_enable <= enable;
  end

  // Radix-4 digits of b, each from three bits with a zero below bit 0
  assign b_extended = {{(2 * DIGITS - B_BITS){b[B_BITS-1]}}, b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic             high;
    logic             middle;
    logic             low;
    logic             single;
    logic             double;
    logic [A_BITS:0]  multiple;
    logic [A_BITS:0]  signed_multiple;

    assign {high, middle, low} = b_extended[2 * digit + 2 -: 3];
    assign single = middle ^ low;
    assign double = (high && !middle && !low) || (!high && middle && low);
    assign multiple = single ? {a[A_BITS-1], a} : double ? {a, 1'b0} : '0;
    assign signed_multiple = multiple ^ {(A_BITS + 1){high}};
    assign level[0][digit] = BITS'({~signed_multiple[A_BITS], signed_multiple[A_BITS-1:0]}) << (2 * digit);
    assign digit_negative[digit] = high;
  end

  // The ones that complete the negative rows, at the rows' lowest bits
  always_comb begin
    negative_row = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      negative_row[2 * digit] = digit_negative[digit];
  end

  assign level[0][DIGITS] = negative_row;
  assign level[0][DIGITS + 1] = SIGN_CORRECTION;

  // Rounding constant, one more row: the bits from round_shift up then hold the product rounded
  // half away from zero
  // round_shift must be 1 or more while round is high.
  assign level[0][DIGITS + 2] = round ? (BITS'(1) << (round_shift - 6'd1)) - BITS'(a[A_BITS-1] ^ b[B_BITS-1]) : '0;

  // Carry-save tree, with no carry chain in the first stage
  for (genvar step = 0; step < LEVELS; step++) begin : g_level
    localparam int INPUTS = rows_at(step);
    localparam int GROUPS = INPUTS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [BITS-1:0] x;
      logic [BITS-1:0] y;
      logic [BITS-1:0] z;

      assign x = level[step][3 * group];
      assign y = level[step][3 * group + 1];
      assign z = level[step][3 * group + 2];
      assign level[step + 1][2 * group] = x ^ y ^ z;
      assign level[step + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign level[step + 1][row - GROUPS] = level[step][row];
    end

    for (genvar row = INPUTS - GROUPS; row < ROWS; row++) begin : g_unused
      assign level[step + 1][row] = '0;
    end
  end

  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  // The last level's carries are shifted left, so bit 0 of its second row is always 0
  always_ff @(posedge partial_clk) begin
    sum_row   <= level[LEVELS][0];
    carry_row <= level[LEVELS][1][BITS-1:1];
  end

  // Sum of the two rows
  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (second_enable),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= sum_row + {carry_row, 1'b0};
  end

  // A second product register, where the product has readers far apart
  if (COPY) begin : g_copy
    always_ff @(posedge product_clk) begin
      product_copy <= sum_row + {carry_row, 1'b0};
    end
  end else begin : g_single
    assign product_copy = product;
  end
endmodule
