// Complex multiply-accumulate lane
module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        conjugate,
  input  logic        select,
  input  logic        first,
  input  logic        round,
  output logic [79:0] result [2]
);
  localparam int ACCUMULATOR_BITS = 40;
  localparam int PRODUCT_BITS = 33;
  localparam int PARTIAL_BITS = 25;
  localparam int ROUND_SHIFT = 13;

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  // Control pipeline
  logic       multiply_valid;
  logic       multiply_conjugate;
  logic       multiply_select;
  logic       multiply_first;
  logic       multiply_round;
  logic       sum_valid;
  logic       sum_select;
  logic       sum_first;
  logic       sum_round;

  assign a_i = operand_a[31:16];
  assign a_q = operand_a[15:0];
  assign b_i = operand_b[31:16];
  assign b_q = operand_b[15:0];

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
    multiply_round     <= round;
    sum_select         <= multiply_select;
    sum_first          <= multiply_first;
    sum_round          <= multiply_round;
  end

  // Stage 1: partial products on the two bytes of b
  logic                           stage1_clk;
  logic signed [PARTIAL_BITS-1:0] high_ii;
  logic signed [PARTIAL_BITS-1:0] high_qq;
  logic signed [PARTIAL_BITS-1:0] high_iq;
  logic signed [PARTIAL_BITS-1:0] high_qi;
  logic signed [PARTIAL_BITS-1:0] low_ii;
  logic signed [PARTIAL_BITS-1:0] low_qq;
  logic signed [PARTIAL_BITS-1:0] low_iq;
  logic signed [PARTIAL_BITS-1:0] low_qi;

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    high_ii <= PARTIAL_BITS'(a_i) * PARTIAL_BITS'($signed(b_i[15:8]));
    high_qq <= PARTIAL_BITS'(a_q) * PARTIAL_BITS'($signed(b_q[15:8]));
    high_iq <= PARTIAL_BITS'(a_i) * PARTIAL_BITS'($signed(b_q[15:8]));
    high_qi <= PARTIAL_BITS'(a_q) * PARTIAL_BITS'($signed(b_i[15:8]));
    low_ii  <= PARTIAL_BITS'(a_i) * PARTIAL_BITS'($signed({1'b0, b_i[7:0]}));
    low_qq  <= PARTIAL_BITS'(a_q) * PARTIAL_BITS'($signed({1'b0, b_q[7:0]}));
    low_iq  <= PARTIAL_BITS'(a_i) * PARTIAL_BITS'($signed({1'b0, b_q[7:0]}));
    low_qi  <= PARTIAL_BITS'(a_q) * PARTIAL_BITS'($signed({1'b0, b_i[7:0]}));
  end

  // Stage 2: complex product, b conjugated on request
  logic                           stage2_clk;
  logic signed [PRODUCT_BITS-1:0] product_ii;
  logic signed [PRODUCT_BITS-1:0] product_qq;
  logic signed [PRODUCT_BITS-1:0] product_iq;
  logic signed [PRODUCT_BITS-1:0] product_qi;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;

  assign product_ii = (PRODUCT_BITS'(high_ii) <<< 8) + PRODUCT_BITS'(low_ii);
  assign product_qq = (PRODUCT_BITS'(high_qq) <<< 8) + PRODUCT_BITS'(low_qq);
  assign product_iq = (PRODUCT_BITS'(high_iq) <<< 8) + PRODUCT_BITS'(low_iq);
  assign product_qi = (PRODUCT_BITS'(high_qi) <<< 8) + PRODUCT_BITS'(low_qi);

  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (multiply_conjugate) begin
      product_i <= product_ii + product_qq;
      product_q <= product_qi - product_iq;
    end else begin
      product_i <= product_ii - product_qq;
      product_q <= product_iq + product_qi;
    end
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
      .enable     (sum_valid && sum_select == 1'(index)),
      .test_enable(scan_en),
      .gated_clk  (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      value_i <= next_i;
      value_q <= next_q;
    end

    assign accumulator_i[index] = value_i;
    assign accumulator_q[index] = value_q;
  end

  // Result straight from the accumulators, raw or rounded by 13 bits as the sum asked
  logic round_held [2];

  for (genvar index = 0; index < 2; index++) begin : g_result
    logic                               round_clk;
    logic                               held;
    logic signed [ACCUMULATOR_BITS-1:0] shifted_i;
    logic signed [ACCUMULATOR_BITS-1:0] shifted_q;
    logic                               increment_i;
    logic                               increment_q;
    logic signed [ACCUMULATOR_BITS-1:0] rounded_i;
    logic signed [ACCUMULATOR_BITS-1:0] rounded_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (sum_valid && sum_first && sum_select == 1'(index)),
      .test_enable(scan_en),
      .gated_clk  (round_clk)
    );

    always_ff @(posedge round_clk) begin
      held <= sum_round;
    end

    assign shifted_i = accumulator_i[index] >>> ROUND_SHIFT;
    assign shifted_q = accumulator_q[index] >>> ROUND_SHIFT;
    assign increment_i = accumulator_i[index][ROUND_SHIFT-1]
                       && (|accumulator_i[index][ROUND_SHIFT-2:0] || !accumulator_i[index][ACCUMULATOR_BITS-1]);
    assign increment_q = accumulator_q[index][ROUND_SHIFT-1]
                       && (|accumulator_q[index][ROUND_SHIFT-2:0] || !accumulator_q[index][ACCUMULATOR_BITS-1]);
    assign rounded_i = shifted_i + ACCUMULATOR_BITS'(increment_i);
    assign rounded_q = shifted_q + ACCUMULATOR_BITS'(increment_q);
    assign result[index] = held ? {rounded_i, rounded_q} : {accumulator_i[index], accumulator_q[index]};
  end
endmodule
