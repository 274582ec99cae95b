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

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [16:0] a_sum;
  logic signed [15:0] b_i;
  logic signed [16:0] b_cross;
  logic signed [16:0] b_sum;

  assign a_i = operand_a[31:16];
  assign a_q = operand_a[15:0];
  assign a_sum = operand_a_sum;
  assign b_i = operand_b[49:34];
  assign b_cross = operand_b[33:17];
  assign b_sum = operand_b[16:0];

  // Control pipeline
  logic multiply_valid;
  logic multiply_conjugate;
  logic multiply_select;
  logic multiply_first;
  logic multiply_capture;
  logic sum_valid;
  logic sum_select;
  logic sum_first;
  logic sum_capture;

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
    multiply_conjugate <= conjugate;
    multiply_select    <= select;
    multiply_first     <= first;
    multiply_capture   <= capture;
    sum_select         <= multiply_select;
    sum_first          <= multiply_first;
    sum_capture        <= multiply_capture;
  end

  // Stage 1: three real products
  // The lane feed supplies the pre-added operands: b_i (a_i + a_q), a_i (b_q - b_i) and
  // a_q (b_i + b_q) give the complex product, and with b conjugated the cross term is a_i (b_q + b_i)
  // and is subtracted.
  logic                           stage1_clk;
  logic signed [PRODUCT_BITS-1:0] product_common;
  logic signed [PRODUCT_BITS-1:0] product_cross;
  logic signed [PRODUCT_BITS-1:0] product_sum;

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    product_common <= PRODUCT_BITS'(a_sum) * PRODUCT_BITS'(b_i);
    product_cross  <= PRODUCT_BITS'(a_i) * PRODUCT_BITS'(b_cross);
    product_sum    <= PRODUCT_BITS'(a_q) * PRODUCT_BITS'(b_sum);
  end

  // Stage 2: real and imaginary parts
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
    product_i <= product_common - product_sum;
    if (multiply_conjugate)
      product_q <= product_common - product_cross;
    else
      product_q <= product_common + product_cross;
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

  assign base_i = sum_first ? '0 : accumulator_i[sum_select];
  assign base_q = sum_first ? '0 : accumulator_q[sum_select];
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
      .enable     (sum_valid && !sum_capture && sum_select == 1'(index)),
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
endmodule
