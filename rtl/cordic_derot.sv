// CORDIC derotator
module cordic_derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [31:0] in_sample,
  input  logic [2:0]  in_octant,
  input  logic [20:0] in_offset,
  output logic        out_valid,
  output logic        out_frame,
  output logic [31:0] out_sample
);

  // Datapath: sign, 16 integer and 8 fraction bits
  localparam int FRACTION = 8;
  localparam int WIDTH = 25;
  localparam int LATENCY = 10;

  // Angle conversion: 2 pi in signed digits, 3 guard bits
  localparam int ANGLE_WIDTH = 28;
  localparam logic [ANGLE_WIDTH-1:0] CONVERT_EVEN = 28'd3;
  localparam logic [ANGLE_WIDTH-1:0] CONVERT_ODD = 28'd53;

  // Residuals of the arctangent decomposition, units of 2^-24 rad, doubled
  localparam logic [17:0] RESIDUAL_1 = 18'd37416;
  localparam logic [17:0] RESIDUAL_2 = 18'd21642;
  localparam logic [17:0] RESIDUAL_3 = 18'd2724;
  localparam logic [17:0] RESIDUAL_4 = 18'd342;
  localparam logic [17:0] RESIDUAL_5 = 18'd42;
  localparam logic [17:0] RESIDUAL_6 = 18'd6;
  localparam logic [17:0] RESIDUAL_BASE = 18'd54688;

  logic [LATENCY:1] valid;
  logic [LATENCY:1] frame;

  // Gated clocks, one for each pipeline stage
  logic valid_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;
  logic stage8_clk;
  logic stage9_clk;
  logic out_sample_clk;

  // Stage 1 signals
  logic                    odd;
  logic [1:0]              quarter;
  logic signed [WIDTH-1:0] sample_x;
  logic signed [WIDTH-1:0] sample_y;
  logic signed [WIDTH-1:0] turned_x;
  logic signed [WIDTH-1:0] turned_y;
  logic [ANGLE_WIDTH-1:0]  scaled;
  logic [ANGLE_WIDTH-1:0]  convert_rows [8];
  logic [ANGLE_WIDTH-1:0]  convert_sum;
  logic [ANGLE_WIDTH-1:0]  convert_carry;
  logic [ANGLE_WIDTH-1:0]  convert_total;
  logic [2:0]              direction1;
  logic signed [WIDTH-1:0] stage1_x;
  logic signed [WIDTH-1:0] stage1_y;
  logic [23:0]             stage1_angle;
  logic                    stage1_odd;
  logic [6:0]              stage1_negate_x;
  logic [6:0]              stage1_negate_y;

  // Stage 2 signals
  logic [6:0]              high;
  logic [17:0]             recode_rows [8];
  logic [17:0]             recode_sum;
  logic [17:0]             recode_carry;
  logic [17:0]             recoded;
  logic [2:0]              direction2;
  logic signed [WIDTH-1:0] rotate1_x;
  logic signed [WIDTH-1:0] rotate1_y;
  logic signed [WIDTH-1:0] stage2_x;
  logic signed [WIDTH-1:0] stage2_y;
  logic [6:0]              stage2_high;
  logic [16:0]             stage2_digits;
  logic                    stage2_odd;
  logic [6:0]              stage2_negate_x;
  logic [6:0]              stage2_negate_y;

  // Rotation stages 2 to 7
  logic [2:0]              direction3;
  logic signed [WIDTH-1:0] rotate2_x;
  logic signed [WIDTH-1:0] rotate2_y;
  logic signed [WIDTH-1:0] stage3_x;
  logic signed [WIDTH-1:0] stage3_y;
  logic                    stage3_high1;
  logic [16:0]             stage3_digits;
  logic                    stage3_odd;
  logic [6:0]              stage3_negate_x;
  logic [6:0]              stage3_negate_y;
  logic [2:0]              direction4;
  logic signed [WIDTH-1:0] rotate3_x;
  logic signed [WIDTH-1:0] rotate3_y;
  logic signed [WIDTH-1:0] stage4_x;
  logic signed [WIDTH-1:0] stage4_y;
  logic [15:0]             stage4_digits;
  logic                    stage4_odd;
  logic [6:0]              stage4_negate_x;
  logic [6:0]              stage4_negate_y;
  logic [2:0]              direction5;
  logic signed [WIDTH-1:0] rotate4_x;
  logic signed [WIDTH-1:0] rotate4_y;
  logic signed [WIDTH-1:0] stage5_x;
  logic signed [WIDTH-1:0] stage5_y;
  logic [12:0]             stage5_digits;
  logic                    stage5_odd;
  logic [6:0]              stage5_negate_x;
  logic [6:0]              stage5_negate_y;
  logic [5:0]              direction6;
  logic signed [WIDTH-1:0] rotate5_x;
  logic signed [WIDTH-1:0] rotate5_y;
  logic signed [WIDTH-1:0] stage6_x;
  logic signed [WIDTH-1:0] stage6_y;
  logic [6:0]              stage6_digits;
  logic                    stage6_odd;
  logic [5:0]              stage6_negate_x;
  logic [5:0]              stage6_negate_y;
  logic [6:0]              direction7;
  logic signed [WIDTH-1:0] rotate6_x;
  logic signed [WIDTH-1:0] rotate6_y;
  logic signed [WIDTH-1:0] stage7_x;
  logic signed [WIDTH-1:0] stage7_y;
  logic [6:0]              stage7_negate_x;
  logic [6:0]              stage7_negate_y;
  logic signed [WIDTH-1:0] rotate7_x;
  logic signed [WIDTH-1:0] rotate7_y;
  logic signed [WIDTH-1:0] stage8_x;
  logic signed [WIDTH-1:0] stage8_y;

  // Gain and output signals
  logic signed [16:0]      gain_x;
  logic signed [16:0]      gain_y;
  logic signed [16:0]      stage9_x;
  logic signed [16:0]      stage9_y;
  logic [15:0]             limit_x;
  logic [15:0]             limit_y;

  // Pipeline valid and frame flags
  // Gates of reset registers stay open in reset, so that a simulation starting in reset loads
  // the reset values without a falling edge of rst_n.
  clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      frame <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
      frame <= {frame[LATENCY-1:1], in_frame & in_valid};
    end
  end

  // Octant fold, as in "FPGA Implementation of High Speed and High Precision Direct Digital
  // Frequency Synthesizer Based on Parallel_CORDIC", section 4.2
  // The phase accumulator already complements the offset of an odd octant, so that this stage
  // starts at the folded offset.
  assign odd = in_octant[0];
  assign quarter = in_octant[2:1] + {1'b0, odd};
  assign scaled = {4'd0, in_offset, 3'd0};

  // Quarter turn of the sample, negation in ones' complement
  assign sample_x = {{(WIDTH-16-FRACTION){in_sample[31]}}, in_sample[31:16], {FRACTION{1'b0}}};
  assign sample_y = {{(WIDTH-16-FRACTION){in_sample[15]}}, in_sample[15:0], {FRACTION{1'b0}}};

  always_comb begin
    case (quarter)
      2'd0: begin
        turned_x = sample_x;
        turned_y = sample_y;
      end
      2'd1: begin
        turned_x = sample_y;
        turned_y = ~sample_x;
      end
      2'd2: begin
        turned_x = ~sample_x;
        turned_y = ~sample_y;
      end
      default: begin
        turned_x = ~sample_y;
        turned_y = sample_x;
      end
    endcase
  end

  // Offset times 2 pi, as 8 - 2 + 2^-2 + 2^-5 + 2^-9 - 2^-16 - 2^-19
  assign convert_rows[0] = scaled << 3;
  assign convert_rows[1] = ~(scaled << 1);
  assign convert_rows[2] = scaled >> 2;
  assign convert_rows[3] = scaled >> 5;
  assign convert_rows[4] = scaled >> 9;
  assign convert_rows[5] = ~(scaled >> 16);
  assign convert_rows[6] = ~(scaled >> 19);
  assign convert_rows[7] = odd ? CONVERT_ODD : CONVERT_EVEN;

  compressor_8to2 #(.WIDTH(ANGLE_WIDTH)) u_convert_tree (
    .in0(convert_rows[0]), .in1(convert_rows[1]), .in2(convert_rows[2]), .in3(convert_rows[3]),
    .in4(convert_rows[4]), .in5(convert_rows[5]), .in6(convert_rows[6]), .in7(convert_rows[7]),
    .sum(convert_sum), .carry(convert_carry)
  );

  assign convert_total = convert_sum + convert_carry;

  // Directions of the first rotations, from the converted angle
  // Each stage's directions are decoded into one negation per row a cycle ahead of the stage and
  // registered, one copy for each tree. A direction bit read in its own stage would reach every
  // row of both trees through a deep buffer tree.
  assign direction1 = {~(convert_total[25] ^ odd), ~(convert_total[26] ^ odd), odd};

  // Stage 1 register
  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_x <= turned_x;
    stage1_y <= turned_y;
    stage1_angle <= convert_total[26:3];
    stage1_odd <= odd;
    stage1_negate_x <= negations_x(direction1);
    stage1_negate_y <= negations_y(direction1);
  end

  // Merge the high-part residuals into the low part (same paper, section 3.1)
  assign high = stage1_angle[23:17];
  assign recode_rows[0] = {1'b0, stage1_angle[16:0]};
  assign recode_rows[1] = high[6] ? RESIDUAL_1 : '0;
  assign recode_rows[2] = high[5] ? RESIDUAL_2 : '0;
  assign recode_rows[3] = high[4] ? RESIDUAL_3 : '0;
  assign recode_rows[4] = high[3] ? RESIDUAL_4 : '0;
  assign recode_rows[5] = high[2] ? RESIDUAL_5 : '0;
  assign recode_rows[6] = high[1] ? RESIDUAL_6 : '0;
  assign recode_rows[7] = RESIDUAL_BASE;

  compressor_8to2 #(.WIDTH(18)) u_recode_tree (
    .in0(recode_rows[0]), .in1(recode_rows[1]), .in2(recode_rows[2]), .in3(recode_rows[3]),
    .in4(recode_rows[4]), .in5(recode_rows[5]), .in6(recode_rows[6]), .in7(recode_rows[7]),
    .sum(recode_sum), .carry(recode_carry)
  );

  assign recoded = recode_sum + recode_carry;

  // Rotations by 2^-1, 2^-2, 2^-3; the first always turns the same way
  cordic_exact_stage #(.WIDTH(WIDTH), .SHIFT_A(1), .SHIFT_B(2), .SHIFT_C(3)) u_rotate1 (
    .x(stage1_x), .y(stage1_y),
    .negate_x(stage1_negate_x), .negate_y(stage1_negate_y),
    .next_x(rotate1_x), .next_y(rotate1_y)
  );

  // Directions of rotations by 2^-4 and 2^-5
  assign direction2 = {stage1_odd, ~(high[3] ^ stage1_odd), ~(high[4] ^ stage1_odd)};

  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_x <= rotate1_x;
    stage2_y <= rotate1_y;
    stage2_high <= high;
    stage2_digits <= recoded[17:1];
    stage2_odd <= stage1_odd;
    stage2_negate_x <= negations_x(direction2);
    stage2_negate_y <= negations_y(direction2);
  end

  // Rotations by 2^-4, 2^-5 and the fixed 2^-5
  cordic_exact_stage #(.WIDTH(WIDTH), .SHIFT_A(4), .SHIFT_B(5), .SHIFT_C(5)) u_rotate2 (
    .x(stage2_x), .y(stage2_y),
    .negate_x(stage2_negate_x), .negate_y(stage2_negate_y),
    .next_x(rotate2_x), .next_y(rotate2_y)
  );

  // Directions of rotations by 2^-6 to 2^-8
  assign direction3 = ~({stage2_high[0], stage2_high[1], stage2_high[2]} ^ {3{stage2_odd}});

  clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_x <= rotate2_x;
    stage3_y <= rotate2_y;
    stage3_high1 <= stage2_high[6];
    stage3_digits <= stage2_digits;
    stage3_odd <= stage2_odd;
    stage3_negate_x <= negations_x(direction3);
    stage3_negate_y <= negations_y(direction3);
  end

  // Rotations by 2^-6, 2^-7, 2^-8
  cordic_exact_stage #(.WIDTH(WIDTH), .SHIFT_A(6), .SHIFT_B(7), .SHIFT_C(8)) u_rotate3 (
    .x(stage3_x), .y(stage3_y),
    .negate_x(stage3_negate_x), .negate_y(stage3_negate_y),
    .next_x(rotate3_x), .next_y(rotate3_y)
  );

  // Directions of the 2^-8 rotations
  assign direction4 = {~(stage3_digits[16] ^ stage3_odd), ~(stage3_high1 ^ stage3_odd), stage3_odd};

  clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_x <= rotate3_x;
    stage4_y <= rotate3_y;
    stage4_digits <= stage3_digits[15:0];
    stage4_odd <= stage3_odd;
    stage4_negate_x <= negations_x(direction4);
    stage4_negate_y <= negations_y(direction4);
  end

  // Fixed 2^-8, the second 2^-8 of 2^-2, and the first low digit
  cordic_exact_stage #(.WIDTH(WIDTH), .SHIFT_A(8), .SHIFT_B(8), .SHIFT_C(8)) u_rotate4 (
    .x(stage4_x), .y(stage4_y),
    .negate_x(stage4_negate_x), .negate_y(stage4_negate_y),
    .next_x(rotate4_x), .next_y(rotate4_y)
  );

  // Directions of low digits 2^-9 to 2^-11
  assign direction5 = ~({stage4_digits[13], stage4_digits[14], stage4_digits[15]} ^ {3{stage4_odd}});

  clock_gate u_stage5_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_x <= rotate4_x;
    stage5_y <= rotate4_y;
    stage5_digits <= stage4_digits[12:0];
    stage5_odd <= stage4_odd;
    stage5_negate_x <= negations_x(direction5);
    stage5_negate_y <= negations_y(direction5);
  end

  // Low digits 2^-9 to 2^-11
  cordic_exact_stage #(.WIDTH(WIDTH), .SHIFT_A(9), .SHIFT_B(10), .SHIFT_C(11)) u_rotate5 (
    .x(stage5_x), .y(stage5_y),
    .negate_x(stage5_negate_x), .negate_y(stage5_negate_y),
    .next_x(rotate5_x), .next_y(rotate5_y)
  );

  // Directions of low digits 2^-12 to 2^-17
  assign direction6 = ~({stage5_digits[7], stage5_digits[8], stage5_digits[9],
                         stage5_digits[10], stage5_digits[11], stage5_digits[12]} ^ {6{stage5_odd}});

  clock_gate u_stage6_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_x <= rotate5_x;
    stage6_y <= rotate5_y;
    stage6_digits <= stage5_digits[6:0];
    stage6_odd <= stage5_odd;
    stage6_negate_x <= direction6;
    stage6_negate_y <= ~direction6;
  end

  // Low digits 2^-12 to 2^-17, merged (same paper, section 3.1)
  cordic_linear_stage #(.WIDTH(WIDTH), .FIRST(12), .COUNT(6)) u_rotate6 (
    .x(stage6_x), .y(stage6_y),
    .negate_x(stage6_negate_x), .negate_y(stage6_negate_y),
    .next_x(rotate6_x), .next_y(rotate6_y)
  );

  // Directions of low digits 2^-18 to 2^-24
  assign direction7 = ~({stage6_digits[0], stage6_digits[1], stage6_digits[2], stage6_digits[3],
                         stage6_digits[4], stage6_digits[5], stage6_digits[6]} ^ {7{stage6_odd}});

  clock_gate u_stage7_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_x <= rotate6_x;
    stage7_y <= rotate6_y;
    stage7_negate_x <= direction7;
    stage7_negate_y <= ~direction7;
  end

  // Low digits 2^-18 to 2^-24, merged
  cordic_linear_stage #(.WIDTH(WIDTH), .FIRST(18), .COUNT(7)) u_rotate7 (
    .x(stage7_x), .y(stage7_y),
    .negate_x(stage7_negate_x), .negate_y(stage7_negate_y),
    .next_x(rotate7_x), .next_y(rotate7_y)
  );

  clock_gate u_stage8_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_x <= rotate7_x;
    stage8_y <= rotate7_y;
  end

  // Gain correction and rounding
  cordic_gain #(.WIDTH(WIDTH)) u_gain_x (
    .value(stage8_x),
    .rounded(gain_x)
  );

  cordic_gain #(.WIDTH(WIDTH)) u_gain_y (
    .value(stage8_y),
    .rounded(gain_y)
  );

  clock_gate u_stage9_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    stage9_x <= gain_x;
    stage9_y <= gain_y;
  end

  // Saturate to 16 bits
  assign limit_x = (stage9_x > 17'sd32767) ? 16'h7fff : (stage9_x < -17'sd32768) ? 16'h8000 : stage9_x[15:0];
  assign limit_y = (stage9_y > 17'sd32767) ? 16'h7fff : (stage9_y < -17'sd32768) ? 16'h8000 : stage9_y[15:0];

  clock_gate u_out_sample_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (out_sample_clk)
  );

  always_ff @(posedge out_sample_clk) begin
    out_sample <= {limit_x, limit_y};
  end

  assign out_valid = valid[LATENCY];
  assign out_frame = frame[LATENCY];

  // Row negations of three merged rotations
  // A row is negated when its turns, taken together, point against it. Directions a, b, c are
  // bits 0 to 2, 1 for a positive turn; rows follow the order of cordic_exact_stage.
  function automatic logic [6:0] negations_x(logic [2:0] direction);
    logic a;
    logic b;
    logic c;
    a = direction[0];
    b = direction[1];
    c = direction[2];
    return {~(a ^ b ^ c), ~(b ^ c), ~(a ^ c), ~(a ^ b), c, b, a};
  endfunction

  function automatic logic [6:0] negations_y(logic [2:0] direction);
    logic a;
    logic b;
    logic c;
    a = direction[0];
    b = direction[1];
    c = direction[2];
    return {a ^ b ^ c, ~(b ^ c), ~(a ^ c), ~(a ^ b), ~c, ~b, ~a};
  endfunction

endmodule
