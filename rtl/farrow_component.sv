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

  // Stage 1: cubic coefficient and sums
  // Because 6 * SIXTH = 2^24 + 2, a scaled coefficient has the sign of its exact sum times six,
  // and of the small remainder when that sum is 0. The rounding then needs no second carry chain.
  logic signed [18:0] a_sum;
  logic signed [17:0] a_rest;
  logic signed [40:0] c3_scaled;
  logic               c3_negative;
  logic signed [24:0] c3_stage1;
  logic        [15:0] c3_low_stage1;
  logic               c3_negative_stage1;
  logic signed [17:0] c2_twice_stage1;
  logic               c1_negative_stage1;
  logic signed [15:0] xm1_stage1;
  logic signed [15:0] x0_stage1;
  logic signed [15:0] x1_stage1;
  logic        [11:0] mu_stage1;
  logic signed [19:0] c_sum;
  logic signed [17:0] c_rest;

  assign a_rest      = 18'(x_p2) - 18'(x_m1);
  assign a_sum       = 19'(a_rest) + 19'sd3 * (19'(x_0) - 19'(x_p1));
  assign c3_negative = a_sum[18] || (a_sum == '0 && a_rest[17]);
  assign c3_scaled   = ((41'(x_0) - 41'(x_p1)) <<< (SIXTH_SHIFT - 1))
                     + 41'(a_rest) * 41'(SIXTH)
                     + (c3_negative ? 41'sd32767 : 41'sd32768);

  assign c_rest = 18'(x_m1) * 18'sd2 + 18'(x_p2);
  assign c_sum  = 20'sd6 * 20'(x_p1) - 20'sd3 * 20'(x_0) - 20'(c_rest);

  always_ff @(posedge clk) begin
    c3_stage1          <= 25'(c3_scaled >>> COEFFICIENT_SHIFT);
    c3_low_stage1      <= c3_scaled[COEFFICIENT_SHIFT-1:0];
    c3_negative_stage1 <= c3_negative;
    c2_twice_stage1    <= 18'(18'(x_m1) + 18'(x_p1) - (18'(x_0) <<< 1));
    c1_negative_stage1 <= c_sum[19] || (c_sum == '0 && !c_rest[17] && c_rest != '0);
    xm1_stage1         <= x_m1;
    x0_stage1          <= x_0;
    x1_stage1          <= x_p1;
    mu_stage1          <= mu;
  end

  // Stage 2: linear coefficient and cubic term
  logic signed [40:0] c1_scaled;
  logic signed [36:0] cubic_sum;
  logic signed [37:0] square_sum;
  logic signed [24:0] cubic;
  logic signed [25:0] s2;
  logic signed [25:0] s2_stage2;
  logic signed [26:0] d2_stage2;
  logic signed [24:0] c1_stage2;
  logic signed [15:0] x0_stage2;
  logic        [11:0] mu_stage2;

  // Linear coefficient from the cubic one
  // Because 3 * SIXTH = 2^23 + 1, the sixth of 2 x(-1) + x(2) is the sixth in c3 plus
  // x(-1) (2^23 + 1), so c1 reuses the unrounded c3 sum and needs no multiplier of its own.
  assign c1_scaled = ((41'(x1_stage1) - 41'(xm1_stage1)) <<< (SIXTH_SHIFT - 1))
                   - 41'(xm1_stage1)
                   - (41'(c3_stage1) <<< COEFFICIENT_SHIFT)
                   - 41'({1'b0, c3_low_stage1})
                   + (c3_negative_stage1 ? 41'sd32767 : 41'sd32768)
                   + (c1_negative_stage1 ? 41'sd32767 : 41'sd32768);

  // The sign of c3 decides the rounding because mu is never negative.
  assign cubic_sum  = 37'(c3_stage1) * 37'($signed({1'b0, mu_stage1}))
                    + (c3_stage1[24] ? 37'sd2047 : 37'sd2048);
  assign square_sum = 38'(cubic_sum) + (38'(c2_twice_stage1) <<< (FRACTION - 1 + 12));
  assign cubic      = 25'(cubic_sum >>> 12);
  assign s2         = 26'(square_sum >>> 12);

  always_ff @(posedge clk) begin
    s2_stage2 <= s2;
    d2_stage2 <= (27'(s2) <<< 1) + 27'(cubic);
    c1_stage2 <= 25'(c1_scaled >>> COEFFICIENT_SHIFT);
    x0_stage2 <= x0_stage1;
    mu_stage2 <= mu_stage1;
  end

  // Stage 3: linear term and derivative
  logic signed [38:0] s1_sum;
  logic signed [39:0] d1_sum;
  logic signed [25:0] s1_stage3;
  logic signed [25:0] d1_stage3;
  logic signed [15:0] x0_stage3;
  logic        [11:0] mu_stage3;

  assign s1_sum = 39'(s2_stage2) * 39'($signed({1'b0, mu_stage2}))
                + (39'(c1_stage2) <<< 12)
                + (s2_stage2[25] ? 39'sd2047 : 39'sd2048);
  assign d1_sum = 40'(d2_stage2) * 40'($signed({1'b0, mu_stage2}))
                + (40'(c1_stage2) <<< 12)
                + (d2_stage2[26] ? 40'sd2047 : 40'sd2048);

  always_ff @(posedge clk) begin
    s1_stage3 <= 26'(s1_sum >>> 12);
    d1_stage3 <= 26'(d1_sum >>> 12);
    x0_stage3 <= x0_stage2;
    mu_stage3 <= mu_stage2;
  end

  // Stage 4: output rounding and saturation
  // Half is added inside the product sum, and an exact negative half is moved down by one
  // afterwards, so the rounding needs no second carry chain across the full sum.
  logic signed [38:0] y_sum;
  logic               y_tie;
  logic signed [18:0] y_up;
  logic signed [18:0] y_wide;
  logic signed [26:0] dy_rounded;
  logic signed [18:0] dy_wide;

  assign y_sum      = (39'(x0_stage3) <<< OUTPUT_SHIFT)
                    + 39'(s1_stage3) * 39'($signed({1'b0, mu_stage3}))
                    + 39'sd524288;
  assign y_up       = 19'(y_sum >>> OUTPUT_SHIFT);
  assign y_tie      = y_sum[OUTPUT_SHIFT-1:0] == '0 && (y_up[18] || y_up == '0);
  assign y_wide     = y_tie ? y_up - 19'sd1 : y_up;
  assign dy_rounded = 27'(d1_stage3) + (d1_stage3[25] ? 27'sd127 : 27'sd128);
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
