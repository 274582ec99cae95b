// Cubic Farrow datapath for one component
module farrow_component (
  input  logic               clk,
  input  logic signed [15:0] x_m1,
  input  logic signed [15:0] x_0,
  input  logic signed [15:0] x_p1,
  input  logic signed [15:0] x_p2,
  input  logic        [11:0] mu,
  output logic signed [15:0] y,
  output logic signed [15:0] dy
);
  localparam int FRACTION = 8;
  localparam int SIXTH_SHIFT = 24;
  localparam int COEFFICIENT_SHIFT = SIXTH_SHIFT - FRACTION;
  localparam int OUTPUT_SHIFT = FRACTION + 12;

  // Sixth as round(2^24 / 6), so the scaled coefficients stay within 0.003 LSB of the exact ones
  localparam logic signed [23:0] SIXTH = 24'sd2796203;

  // Stage 1: sample sums and rounding signs
  // Because 6 * SIXTH = 2^24 + 2, a scaled coefficient has the sign of its exact sum times six,
  // and of the small remainder when that sum is 0. Each sign is read from one sum, the sum times
  // six weighted by 2^17 plus the remainder, so it needs no zero test. The rounding of the
  // coefficient then needs no second carry chain.
  logic signed [37:0] c3_sign_sum;
  logic signed [37:0] c1_sign_sum;
  logic signed [17:0] a_rest_stage1;
  logic signed [16:0] difference_stage1;
  logic signed [17:0] c1_leading_stage1;
  logic signed [17:0] c2_twice_stage1;
  logic               c3_negative_stage1;
  logic               c1_negative_stage1;
  logic signed [15:0] xm1_stage1;
  logic signed [15:0] x0_stage1;
  logic        [11:0] mu_stage1;

  assign c3_sign_sum = 38'(x_p2) * 38'sd131073 - 38'(x_m1) * 38'sd131073
                     + 38'(x_0) * 38'sd393216 - 38'(x_p1) * 38'sd393216;
  assign c1_sign_sum = 38'(x_p1) * 38'sd786432 - 38'(x_0) * 38'sd393216
                     - 38'(x_m1) * 38'sd262146 - 38'(x_p2) * 38'sd131073;

  always_ff @(posedge clk) begin
    a_rest_stage1      <= 18'(x_p2) - 18'(x_m1);
    difference_stage1  <= 17'(x_0) - 17'(x_p1);
    c1_leading_stage1  <= 18'(x_p1) * 18'sd2 - 18'(x_0) - 18'(x_m1);
    c2_twice_stage1    <= 18'(18'(x_m1) + 18'(x_p1) - (18'(x_0) <<< 1));
    c3_negative_stage1 <= c3_sign_sum[37];
    c1_negative_stage1 <= c1_sign_sum[37];
    xm1_stage1         <= x_m1;
    x0_stage1          <= x_0;
    mu_stage1          <= mu;
  end

  // Stage 2: cubic and linear coefficients
  // Because 3 * SIXTH = 2^23 + 1, the sixth of 2 x(-1) + x(2) is the sixth of x(2) - x(-1) plus
  // x(-1) (2^23 + 1). c1 then subtracts the one SIXTH product that c3 adds, and both sums are
  // formed side by side.
  logic signed [40:0] sixth_product;
  logic signed [40:0] c3_scaled;
  logic signed [40:0] c1_scaled;
  logic signed [24:0] c3_stage2;
  logic signed [24:0] c1_stage2;
  logic signed [17:0] c2_twice_stage2;
  logic signed [15:0] x0_stage2;
  logic        [11:0] mu_stage2;

  assign sixth_product = 41'(a_rest_stage1) * 41'(SIXTH);
  assign c3_scaled     = (41'(difference_stage1) <<< (SIXTH_SHIFT - 1))
                       + sixth_product
                       + (c3_negative_stage1 ? 41'sd32767 : 41'sd32768);
  assign c1_scaled     = (41'(c1_leading_stage1) <<< (SIXTH_SHIFT - 1))
                       - 41'(xm1_stage1)
                       - sixth_product
                       + (c1_negative_stage1 ? 41'sd32767 : 41'sd32768);

  always_ff @(posedge clk) begin
    c3_stage2       <= 25'(c3_scaled >>> COEFFICIENT_SHIFT);
    c1_stage2       <= 25'(c1_scaled >>> COEFFICIENT_SHIFT);
    c2_twice_stage2 <= c2_twice_stage1;
    x0_stage2       <= x0_stage1;
    mu_stage2       <= mu_stage1;
  end

  // Stage 3: square term
  // The sign of c3 decides the rounding because mu is never negative. 2 c2 enters the product sum
  // above the bits that the rounding drops, so s2 takes one carry chain.
  logic signed [38:0] square_sum;
  logic signed [25:0] s2_stage3;
  logic signed [17:0] c2_twice_stage3;
  logic signed [24:0] c1_stage3;
  logic signed [15:0] x0_stage3;
  logic        [11:0] mu_stage3;

  assign square_sum = 39'(c3_stage2) * 39'($signed({1'b0, mu_stage2}))
                    + (39'(c2_twice_stage2) <<< (FRACTION - 1 + 12))
                    + (c3_stage2[24] ? 39'sd2047 : 39'sd2048);

  always_ff @(posedge clk) begin
    s2_stage3       <= 26'(square_sum >>> 12);
    c2_twice_stage3 <= c2_twice_stage2;
    c1_stage3       <= c1_stage2;
    x0_stage3       <= x0_stage2;
    mu_stage3       <= mu_stage2;
  end

  // Stage 4: linear term and derivative coefficient
  // The derivative sum d2 = 2 s2 + t equals 3 s2 - 2 c2 2^7, since s2 = 2 c2 2^7 + t, so the
  // rounded cubic term t needs no register of its own.
  logic signed [38:0] s1_sum;
  logic signed [25:0] s1_stage4;
  logic signed [26:0] d2_stage4;
  logic signed [24:0] c1_stage4;
  logic signed [15:0] x0_stage4;
  logic        [11:0] mu_stage4;
  logic        [11:0] mu_output_stage4;

  assign s1_sum = 39'(s2_stage3) * 39'($signed({1'b0, mu_stage3}))
                + (39'(c1_stage3) <<< 12)
                + (s2_stage3[25] ? 39'sd2047 : 39'sd2048);

  // Register mu twice, one copy for each product of stage 5, to halve its fan-out
  always_ff @(posedge clk) begin
    s1_stage4        <= 26'(s1_sum >>> 12);
    d2_stage4        <= 27'(s2_stage3) * 27'sd3 - (27'(c2_twice_stage3) <<< (FRACTION - 1));
    c1_stage4        <= c1_stage3;
    x0_stage4        <= x0_stage3;
    mu_stage4        <= mu_stage3;
    mu_output_stage4 <= mu_stage3;
  end

  // Stage 5: derivative and output sums
  logic signed [39:0] d1_sum;
  logic signed [38:0] y_sum;
  logic signed [25:0] d1_stage5;
  logic signed [18:0] y_up_stage5;
  logic               y_half_stage5;

  assign d1_sum = 40'(d2_stage4) * 40'($signed({1'b0, mu_stage4}))
                + (40'(c1_stage4) <<< 12)
                + (d2_stage4[26] ? 40'sd2047 : 40'sd2048);
  assign y_sum  = (39'(x0_stage4) <<< OUTPUT_SHIFT)
                + 39'(s1_stage4) * 39'($signed({1'b0, mu_output_stage4}))
                + 39'sd524288;

  always_ff @(posedge clk) begin
    d1_stage5     <= 26'(d1_sum >>> 12);
    y_up_stage5   <= 19'(y_sum >>> OUTPUT_SHIFT);
    y_half_stage5 <= y_sum[OUTPUT_SHIFT-1:0] == '0;
  end

  // Stage 6: output rounding and saturation
  // Half is added inside the product sum, and an exact negative half is moved down by one
  // afterwards, so the rounding needs no second carry chain across the full sum.
  logic               y_tie;
  logic signed [18:0] y_wide;
  logic signed [26:0] dy_rounded;
  logic signed [18:0] dy_wide;

  assign y_tie      = y_half_stage5 && (y_up_stage5[18] || y_up_stage5 == '0);
  assign y_wide     = y_tie ? y_up_stage5 - 19'sd1 : y_up_stage5;
  assign dy_rounded = 27'(d1_stage5) + (d1_stage5[25] ? 27'sd127 : 27'sd128);
  assign dy_wide    = 19'(dy_rounded >>> FRACTION);

  always_ff @(posedge clk) begin
    y  <= farrow_saturate(y_wide);
    dy <= farrow_saturate(dy_wide);
  end

  function automatic logic signed [15:0] farrow_saturate(logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'sh7FFF;
    if (value < -19'sd32768)
      return 16'sh8000;
    return 16'(value);
  endfunction
endmodule
