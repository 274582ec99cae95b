// Complex multiply-accumulate lane
module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] operand_a,
  input  logic [16:0] operand_a_sum,
  input  logic [49:0] operand_b,
  input  logic        conjugate,
  input  logic        select,
  input  logic        first,
  input  logic        capture,
  output logic [79:0] result [3]
);
  localparam int ACCUMULATOR_BITS = 40;
  localparam int PRODUCT_BITS = 33;

  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [16:0] a_sum;
  logic [15:0] b_i;
  logic [16:0] b_cross;
  logic [16:0] b_sum;

  assign a_i = operand_a[31:16];
  assign a_q = operand_a[15:0];
  assign a_sum = operand_a_sum;
  assign b_i = operand_b[49:34];
  assign b_cross = operand_b[33:17];
  assign b_sum = operand_b[16:0];

  // Control pipeline
  logic       multiply_valid;
  logic       multiply_select;
  logic       multiply_first;
  logic       multiply_capture;
  logic       sum_valid;
  logic [1:0] sum_select;
  logic [1:0] sum_first;
  logic       sum_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      sum_valid      <= 1'b0;
    end else begin
      multiply_valid <= in_valid;
      sum_valid      <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_select  <= select;
    multiply_first   <= first;
    multiply_capture <= capture;
    sum_select       <= {2{multiply_select}};
    sum_first        <= {2{multiply_first}};
    sum_capture      <= multiply_capture;
  end

  // Stage 1: three real products in carry-save form
  // The lane feed supplies the pre-added operands: real = b_i (a_i + a_q) - a_q b_sum and
  // imaginary = b_i (a_i + a_q) - a_i b_cross. Each product's eight radix-4 rows are compressed to
  // a sum and a carry row here, and stage 2 joins and adds the rows of each part, so that neither
  // stage holds a whole multiplier.
  logic [2:0][15:0] factor;
  logic [2:0][16:0] multiplicand;
  logic [2:0][32:0] product_sum;
  logic [2:0][32:0] product_carry;
  logic             common_last;

  // Order the products: common, then the subtracted sum and cross products
  assign factor = {a_i, a_q, b_i};
  assign multiplicand = {b_cross, b_sum, a_sum};
  assign common_last = b_i[15];

  for (genvar product = 0; product < 3; product++) begin : g_product
    logic [16:0]      bits;
    logic [7:0]       negative;
    logic [7:0][17:0] digit_row;
    logic [7:0][32:0] rows;
    logic [32:0]      low_sum;
    logic [32:0]      low_carry;
    logic [32:0]      high_sum;
    logic [32:0]      high_carry;

    assign bits = {factor[product], 1'b0};

    // Select 0, 1 or 2 times the multiplicand for each radix-4 digit, inverted when negative
    // A subtracted product takes every digit negated.
    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
      logic [2:0] window;
      logic       one;
      logic       two;

      assign window = bits[2 * digit +: 3];
      assign one = window[1] ^ window[0];
      assign two = window[2] ? !(window[1] || window[0]) : (window[1] && window[0]);
      assign negative[digit] = window[2] ^ (product != 0);
      assign digit_row[digit] = (({18{one}} & {multiplicand[product][16], multiplicand[product]})
                                 | ({18{two}} & {multiplicand[product], 1'b0}))
                                ^ {18{negative[digit]}};
    end

    // Place the rows, modulo 2^33
    // A row keeps its sign bit inverted with a 1 above it (row 0: the sign, the sign and its
    // inverse), which sets every sign extension at once, because those weights add up to 2^33. The
    // 1 that completes an inverted row goes into the next row, two columns below its first bit.
    // The common product's last 1 goes into the free column 13 of row 7 of every product, so that
    // each part receives it twice; the other products' last 1 is added in stage 2.
    always_comb begin
      rows = '0;
      rows[0][19:0] = {!digit_row[0][17], digit_row[0][17], digit_row[0]};
      for (int digit = 1; digit < 8; digit++) begin
        rows[digit][2 * digit +: 19] = {1'b1, !digit_row[digit][17], digit_row[digit][16:0]};
        rows[digit][2 * digit - 2] = negative[digit - 1];
      end
      rows[7][13] = common_last;
    end

    // Compress the eight rows to two
    assign {low_sum, low_carry} = compress(rows[0], rows[1], rows[2], rows[3]);
    assign {high_sum, high_carry} = compress(rows[4], rows[5], rows[6], rows[7]);
    assign {product_sum[product], product_carry[product]} = compress(low_sum, low_carry, high_sum, high_carry);
  end

  // Register the rows
  // Bit 32 of a sum row is always 1, and bits 0 to 3 and 5 of a carry row are always 0, so they
  // are not registered.
  logic                    stage1_clk;
  logic [2:0][31:0]        partial_sum;
  logic [2:0][32:6]        partial_carry_high;
  logic [2:0]              partial_carry_4;
  logic [2:1]              partial_last;

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int product = 0; product < 3; product++) begin
      partial_sum[product]        <= product_sum[product][31:0];
      partial_carry_high[product] <= product_carry[product][32:6];
      partial_carry_4[product]    <= product_carry[product][4];
    end
    partial_last <= {!a_i[15], !a_q[15]};
  end

  // Stage 2: real and imaginary parts
  // Restore the constant bits of the rows
  logic [2:0][32:0] stored_sum;
  logic [2:0][32:0] stored_carry;

  for (genvar product = 0; product < 3; product++) begin : g_stored
    assign stored_sum[product] = {1'b1, partial_sum[product]};
    assign stored_carry[product] = {partial_carry_high[product], 1'b0, partial_carry_4[product], 4'b0000};
  end

  // Make room for the last 1 of the subtracted products
  // A half-adder row from column 14 up frees column 14 of the carry row for that 1. These rows
  // enter the last compressors as the third and fourth inputs, for which a 4:2 compressor waits
  // one gate longer.
  logic [32:0] sum_free_sum;
  logic [32:0] sum_free_carry;
  logic [32:0] cross_free_sum;
  logic [32:0] cross_free_carry;

  assign {sum_free_sum, sum_free_carry} = free_column(stored_sum[1], stored_carry[1], partial_last[1]);
  assign {cross_free_sum, cross_free_carry} = free_column(stored_sum[2], stored_carry[2], partial_last[2]);

  // Join the rows of each part
  logic [1:0][32:0] part_sum;
  logic [1:0][32:0] part_carry;

  assign {part_sum[0], part_carry[0]} = compress(stored_sum[0], stored_carry[0], sum_free_sum, sum_free_carry);
  assign {part_sum[1], part_carry[1]} = compress(stored_sum[0], stored_carry[0], cross_free_sum, cross_free_carry);

  // Add the two rows of each part through a Kogge-Stone carry network
  // The two lowest bits of a carry row are zero, so the network spans bits 2 to 32. Its carries are
  // kept nets, because the synthesis otherwise rebuilds the network as a chain as slow as its own
  // estimate of the clock allows, and the layout has come out about 0.4 ns slower than that
  // estimate on these paths.
  localparam int SPAN = PRODUCT_BITS - 2;

  logic [1:0][PRODUCT_BITS-1:0] part_total;

  for (genvar part = 0; part < 2; part++) begin : g_adder
    logic [SPAN-1:0] first_generated;
    logic [SPAN-1:0] first_propagated;

    assign first_generated = part_sum[part][PRODUCT_BITS-1:2] & part_carry[part][PRODUCT_BITS-1:2];
    assign first_propagated = part_sum[part][PRODUCT_BITS-1:2] ^ part_carry[part][PRODUCT_BITS-1:2];

    // Combine spans of 1, 2, 4, 8 and 16 bits
    for (genvar level = 0; level < 5; level++) begin : g_level
      localparam int DISTANCE = 1 << level;
      localparam int NODES = SPAN - DISTANCE;
      logic [SPAN-1:0]             in_generated;
      logic [SPAN-1:0]             in_propagated;
      logic [SPAN-1:0]             out_generated;
      logic [SPAN-1:0]             out_propagated;
      (* keep *) logic [NODES-1:0] node_generated;

      if (level == 0) begin : g_first
        assign in_generated = first_generated;
        assign in_propagated = first_propagated;
      end else begin : g_next
        assign in_generated = g_level[level - 1].out_generated;
        assign in_propagated = g_level[level - 1].out_propagated;
      end

      assign node_generated = in_generated[SPAN-1:DISTANCE]
                              | (in_propagated[SPAN-1:DISTANCE] & in_generated[SPAN-1-DISTANCE:0]);
      assign out_generated = {node_generated, in_generated[DISTANCE-1:0]};
      assign out_propagated = {in_propagated[SPAN-1:DISTANCE] & in_propagated[SPAN-1-DISTANCE:0],
                               in_propagated[DISTANCE-1:0]};
    end

    assign part_total[part] = {first_propagated ^ {g_level[4].out_generated[SPAN-2:0], 1'b0},
                               part_sum[part][1:0]};
  end

  logic                           stage2_clk;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;

  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    product_i <= part_total[0];
    product_q <= part_total[1];
  end

  // Stage 3: saturating accumulate
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_i [2];
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_q [2];
  logic signed [ACCUMULATOR_BITS-1:0] base_i;
  logic signed [ACCUMULATOR_BITS-1:0] base_q;
  logic signed [ACCUMULATOR_BITS:0]   sum_i;
  logic signed [ACCUMULATOR_BITS:0]   sum_q;
  logic signed [ACCUMULATOR_BITS-1:0] next_i;
  logic signed [ACCUMULATOR_BITS-1:0] next_q;

  // Take the accumulator of each part through its own copy of the select and first flags
  // Each copy steers 40 multiplexer bits, half of the 80 that one register would drive.
  assign base_i = sum_first[0] ? '0 : accumulator_i[sum_select[0]];
  assign base_q = sum_first[1] ? '0 : accumulator_q[sum_select[1]];
  assign sum_i = (ACCUMULATOR_BITS+1)'(base_i) + (ACCUMULATOR_BITS+1)'(product_i);
  assign sum_q = (ACCUMULATOR_BITS+1)'(base_q) + (ACCUMULATOR_BITS+1)'(product_q);
  assign next_i = (sum_i[ACCUMULATOR_BITS] == sum_i[ACCUMULATOR_BITS-1]) ? sum_i[ACCUMULATOR_BITS-1:0]
                : {sum_i[ACCUMULATOR_BITS], {(ACCUMULATOR_BITS-1){!sum_i[ACCUMULATOR_BITS]}}};
  assign next_q = (sum_q[ACCUMULATOR_BITS] == sum_q[ACCUMULATOR_BITS-1]) ? sum_q[ACCUMULATOR_BITS-1:0]
                : {sum_q[ACCUMULATOR_BITS], {(ACCUMULATOR_BITS-1){!sum_q[ACCUMULATOR_BITS]}}};

  for (genvar index = 0; index < 2; index++) begin : g_accumulator
    logic                               accumulator_clk;
    logic signed [ACCUMULATOR_BITS-1:0] value_i;
    logic signed [ACCUMULATOR_BITS-1:0] value_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (sum_valid && !sum_capture && sum_select[0] == 1'(index)),
      .test_enable(scan_en),
      .gated_clk  (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      value_i <= next_i;
      value_q <= next_q;
    end

    assign accumulator_i[index] = value_i;
    assign accumulator_q[index] = value_q;
    assign result[index] = {value_i, value_q};
  end

  // Stage 3, captured product: one product held apart from both accumulators
  logic                           capture_clk;
  logic signed [PRODUCT_BITS-1:0] held_i;
  logic signed [PRODUCT_BITS-1:0] held_q;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (sum_valid && sum_capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_i <= product_i;
    held_q <= product_q;
  end

  assign result[2] = {ACCUMULATOR_BITS'(held_i), ACCUMULATOR_BITS'(held_q)};

  // Add four rows into a sum and a carry row, three XOR gates deep
  function automatic logic [65:0] compress(input logic [32:0] in0, input logic [32:0] in1,
                                           input logic [32:0] in2, input logic [32:0] in3);
    logic [32:0] pair;
    logic [32:0] quad;
    logic [32:0] lateral;
    logic [32:0] chain;
    logic [32:0] carry;
    pair = in0 ^ in1;
    quad = pair ^ in2 ^ in3;
    lateral = (pair & in2) | (~pair & in0);
    chain = {lateral[31:0], 1'b0};
    carry = (quad & chain) | (~quad & in3);
    return {quad ^ chain, carry[31:0], 1'b0};
  endfunction

  // Half-add a sum and a carry row from column 14 up and put one bit into column 14
  function automatic logic [65:0] free_column(input logic [32:0] sum, input logic [32:0] carry,
                                              input logic bit_14);
    return {sum[32:14] ^ carry[32:14], sum[13:0], sum[31:14] & carry[31:14], bit_14, carry[13:0]};
  endfunction
endmodule
