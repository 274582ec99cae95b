// Solver update unit
module update_unit #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] threshold,
  input  logic [4:0]  max_iterations,
  input  logic [4:0]  b_shift,
  input  logic [31:0] gn_floor,
  input  logic [15:0] grid_step,
  input  logic [79:0] lane_result [LANES][3],
  input  logic        load_start,
  output logic        load_done,
  input  logic        solve_start,
  output logic        solve_read,
  output logic [4:0]  solve_index,
  output logic        solve_done,
  output logic [4:0]  solve_iterations,
  output logic        solve_early_end,
  output logic        solve_converged,
  output logic [39:0] solve_cost,
  input  logic        copy_start,
  input  logic        tap_load_start,
  output logic        best_write,
  output logic [3:0]  best_index,
  output logic [35:0] best_data,
  output logic [31:0] direction,
  input  logic        refine_start,
  input  logic        refine_derivative,
  input  logic [15:0] delay,
  output logic [31:0] derivative,
  output logic        correct_read,
  output logic [3:0]  correct_index,
  input  logic [35:0] correct_tap,
  input  logic        refine_sum,
  input  logic [1:0]  refine_phase,
  input  logic [31:0] refine_sample,
  input  logic        refine_finish,
  output logic        refine_done,
  output logic        refine_skipped,
  output logic        refine_clamped,
  output logic [16:0] refine_change,
  output logic        solve_saturated,
  output logic        correction_saturated,
  output logic [5:0]  rf_read_address [6],
  input  logic [35:0] rf_read_data [6],
  input  logic [31:0] rf_read_narrow [6],
  output logic        rf_write_enable [3],
  output logic [5:0]  rf_write_address [3],
  output logic [35:0] rf_write_data [3]
);
  // Register-file layout
  localparam logic [5:0] X_BASE = 6'd0;
  localparam logic [5:0] R_BASE = 6'd16;
  localparam logic [5:0] P_BASE = 6'd32;

  // Iteration schedule, in cycles from the first Gram read
  localparam int LAST_READ = 31;
  localparam int RR_RECIP = 16;
  localparam int RR_MANTISSA = RR_RECIP + 3;
  localparam int RR_RECIPROCAL = RR_RECIP + 7;
  localparam int PGP_READ_LOW = 20;
  localparam int PGP_READ_HIGH = 36;
  localparam int PGP_RECIP = 42;
  localparam int ALPHA_ISSUE = PGP_RECIP + 7;
  localparam int ALPHA_READY = ALPHA_ISSUE + 2;
  localparam int RESIDUAL_READ = ALPHA_READY + 3;
  localparam int SQUARE_FIRST = ALPHA_READY + 7;
  localparam int COST_ISSUE = SQUARE_FIRST + 1;
  localparam int SQUARE_LAST = SQUARE_FIRST + 3;
  localparam int DECIDE = ALPHA_READY + 11;
  localparam int SWEEP_START = 58;
  localparam int LAST_CYCLE = 65;
  localparam int FINISH = SWEEP_START + 15 + 8;

  localparam int ENTRY_BITS = 18;
  localparam int GP_BITS = 23;
  localparam int PGP_BITS = 46;
  localparam int ENERGY_BITS = 40;
  localparam int GN_BITS = 48;
  localparam int TAP_SHIFT = 14;
  localparam int FLOOR_SHIFT = 16;
  localparam int DELAY_FRACTION = 12;

  if (LANES != 8) begin : g_unsupported
    $error("update_unit: LANES = %0d is not supported, only 8", LANES);
  end

  // Helpers
  function automatic logic signed [ENTRY_BITS-1:0] saturate_entry(input logic signed [47:0] value);
    if (value > 48'sd131071)
      return 18'sd131071;
    if (value < -48'sd131072)
      return -18'sd131072;
    return value[ENTRY_BITS-1:0];
  endfunction

  function automatic logic at_bound(input logic [ENTRY_BITS-1:0] value);
    return value == 18'h1FFFF || value == 18'h20000;
  endfunction

  // Gp from a raw lane sum: round by 13 bits half away from zero, saturate to 23 bits
  function automatic logic signed [GP_BITS-1:0] round_gp(input logic signed [39:0] value);
    logic signed [27:0] rounded;
    rounded = 28'(value >>> 13) + 28'(value[12] && (|value[11:0] || !value[39]));
    if (rounded > 28'sd4194303)
      return 23'sd4194303;
    if (rounded < -28'sd4194304)
      return -23'sd4194304;
    return rounded[GP_BITS-1:0];
  endfunction

  function automatic logic [16:0] seed(input int index);
    longint middle;
    middle = 64'd32768 + 64'(index) * 64'd512 + 64'd256;
    return 17'((64'd4294967296 + middle) / (64'd2 * middle));
  endfunction

  function automatic logic [5:0] leading_one(input logic [GN_BITS-1:0] value);
    logic [5:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < GN_BITS; bit_index++) begin
      if (value[bit_index])
        position = 6'(bit_index);
    end
    return position;
  endfunction

  // Gauss-Newton operands
  logic               refine_operands_ready;
  logic signed [17:0] refine_slope_i;
  logic signed [17:0] refine_slope_q;
  logic signed [18:0] refine_error_i;
  logic signed [18:0] refine_error_q;
  logic signed [15:0] derivative_next_i;
  logic signed [15:0] derivative_next_q;

  // Tap correction operands
  logic               bank_correct;
  logic signed [16:0] applied_change;
  logic [4:0]         correct_stage;
  logic [3:0]         correct_count;
  logic               correct_first_next;
  logic [3:0]         correct_count_next;

  // Gram products from the lanes: rows 0 to 7 in result 0, rows 8 to 15 in result 1
  // Each bank unit takes one entry of the group, raw, and rounds it after the selection.
  logic [1:0]                bank_group;
  logic signed [39:0]        gp_raw [8];
  logic signed [GP_BITS-1:0] gp_operand [8];

  for (genvar unit = 0; unit < 8; unit++) begin : g_gp
    assign gp_raw[unit] = unit[0] ? lane_result[(4 * bank_group + unit / 2) % 8][bank_group[1]][39:0]
                                  : lane_result[(4 * bank_group + unit / 2) % 8][bank_group[1]][79:40];
    assign gp_operand[unit] = round_gp(gp_raw[unit]);
  end

  // Solve state
  logic       solving;
  logic       live;
  logic       finishing;
  logic [6:0] cycle;
  logic       solving_next;
  logic       live_next;
  logic       finishing_next;
  logic [6:0] cycle_next;
  logic       on_cycle_next;
  logic [4:0] iterations;
  logic       early_end;
  logic       converged;
  logic       more;

  logic [ENERGY_BITS-1:0] residual_energy;
  logic [39:0]            cost;

  // Scalars of one iteration
  logic [15:0] rr_mantissa;
  logic [5:0]  rr_exponent;
  logic [16:0] rr_reciprocal;
  logic [5:0]  rr_recip_exponent;
  logic [16:0] alpha;
  logic [5:0]  alpha_shift;

  assign solve_read = solving && live && cycle <= 7'(LAST_READ);
  assign solve_index = cycle[4:0];
  assign solve_iterations = iterations;
  assign solve_early_end = early_end;
  assign solve_converged = converged;
  assign solve_cost = cost;
  assign direction = rf_read_narrow[0];

  function automatic logic at(input logic [6:0] now, input int when);
    return now == 7'(when);
  endfunction

  logic on_cycle;
  assign on_cycle = solving && live;

  // Reciprocal: normalize, seed, one Newton-Raphson step
  logic               recip_go;
  logic [GN_BITS-1:0] recip_value;
  logic [7:0]         recip_stage;
  logic [GN_BITS-1:0] normal_value;
  logic [5:0]         normal_exponent;
  logic               normal_zero;
  logic [15:0]        aligned_truncated;
  logic               aligned_round;
  logic [5:0]         aligned_exponent;
  logic               aligned_zero;
  logic [15:0]        recip_mantissa;
  logic [16:0]        recip_seed;
  logic [5:0]         recip_exponent;
  logic               recip_zero;
  logic [16:0]        newton_seed;
  logic [5:0]         newton_exponent;
  logic               newton_zero;
  logic [16:0]        recip_result;
  logic [5:0]         recip_result_exponent;
  logic [GN_BITS-1:0] aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      recip_stage <= '0;
    else
      recip_stage <= {recip_stage[6:0], recip_go};
  end

  assign aligned = normal_value << (6'(GN_BITS - 1) - normal_exponent);

  // Clock each stage only in the cycle it loads
  logic normal_clk;
  logic aligned_clk;
  logic recip_clk;
  logic newton_clk;

  clock_gate u_normal_gate (
    .clk        (clk),
    .enable     (recip_go),
    .test_enable(scan_en),
    .gated_clk  (normal_clk)
  );

  clock_gate u_aligned_gate (
    .clk        (clk),
    .enable     (recip_stage[0]),
    .test_enable(scan_en),
    .gated_clk  (aligned_clk)
  );

  clock_gate u_recip_gate (
    .clk        (clk),
    .enable     (recip_stage[1]),
    .test_enable(scan_en),
    .gated_clk  (recip_clk)
  );

  clock_gate u_newton_gate (
    .clk        (clk),
    .enable     (recip_stage[2]),
    .test_enable(scan_en),
    .gated_clk  (newton_clk)
  );

  always_ff @(posedge normal_clk) begin
    normal_value    <= recip_value;
    normal_exponent <= leading_one(recip_value);
    normal_zero     <= recip_value == '0;
  end

  always_ff @(posedge aligned_clk) begin
    aligned_truncated <= aligned[GN_BITS-1 -: 16];
    aligned_round     <= aligned[GN_BITS-17];
    aligned_exponent  <= normal_exponent;
    aligned_zero      <= normal_zero;
  end

  always_ff @(posedge recip_clk) begin
    recip_mantissa <= (aligned_truncated == 16'hFFFF) ? 16'hFFFF : aligned_truncated + 16'(aligned_round);
    recip_seed     <= seed(int'(aligned_truncated[14:9]));
    recip_exponent <= aligned_exponent;
    recip_zero     <= aligned_zero;
  end

  always_ff @(posedge newton_clk) begin
    newton_seed     <= recip_seed;
    newton_exponent <= recip_exponent;
    newton_zero     <= recip_zero;
  end

  // Scalar multiplier with the Newton-Raphson correction and rounding
  localparam logic [1:0] OPERATION_CORRECTION = 2'd1;
  localparam logic [1:0] OPERATION_ROUND = 2'd2;

  logic [1:0]  scalar_operation;
  logic [16:0] scalar_a;
  logic [16:0] scalar_b;
  logic [1:0]  scalar_stage_operation;
  logic [25:0] scalar_high;
  logic [24:0] scalar_low;
  logic [35:0] scalar_corrected;
  logic [34:0] scalar_rounded;
  logic [16:0] scalar_result;

  logic scalar_clk;
  logic scalar_result_clk;

  always_ff @(posedge clk) begin
    scalar_stage_operation <= scalar_operation;
  end

  clock_gate u_scalar_gate (
    .clk        (clk),
    .enable     (scalar_operation != 2'd0),
    .test_enable(scan_en),
    .gated_clk  (scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    scalar_high <= scalar_a * scalar_b[16:8];
    scalar_low  <= scalar_a * scalar_b[7:0];
  end

  assign scalar_corrected = 36'h100004000 - {2'b0, scalar_high, 8'd0} - 36'(scalar_low);
  assign scalar_rounded = ({scalar_high, 8'd0} + 35'(scalar_low) + 35'h8000) >> 16;

  clock_gate u_scalar_result_gate (
    .clk        (clk),
    .enable     (scalar_stage_operation == OPERATION_CORRECTION || scalar_stage_operation == OPERATION_ROUND),
    .test_enable(scan_en),
    .gated_clk  (scalar_result_clk)
  );

  always_ff @(posedge scalar_result_clk) begin
    if (scalar_stage_operation == OPERATION_CORRECTION)
      scalar_result <= scalar_corrected[31:15];
    else
      scalar_result <= (scalar_rounded > 35'h1FFFF) ? 17'h1FFFF : scalar_rounded[16:0];
  end

  assign recip_result = newton_zero ? 17'h1FFFF : scalar_result;
  assign recip_result_exponent = newton_zero ? 6'd0 : newton_exponent;

  // Quotient shift: 15 + exponent of the divisor - exponent of the dividend
  // The shift is registered where the divisor's reciprocal is captured, two cycles before alpha or
  // the delay step reads it.
  logic signed [7:0] quotient_shift;
  logic              quotient_large;
  logic [16:0]       quotient_scale;
  logic [5:0]        quotient_shift_limited;

  assign quotient_shift = 8'sd15 + $signed({2'b0, recip_result_exponent}) - $signed({2'b0, rr_exponent});
  assign quotient_scale = quotient_large ? 17'h1FFFF : scalar_result;

  // Gauss-Newton state
  logic               refining;
  logic [5:0]         refine_count;
  logic               refining_next;
  logic [5:0]         refine_count_next;
  logic signed [GN_BITS-1:0] numerator;
  logic [GN_BITS-1:0] denominator;

  // Operation timing of the reciprocal and the scalar multiplier
  logic rr_recip_issue;
  logic pgp_recip_issue;
  logic refine_numerator_issue;
  logic refine_denominator_issue;
  logic signed [PGP_BITS-1:0] curvature;
  logic [GN_BITS-1:0] numerator_magnitude;

  // Magnitude of N registered ahead of its reciprocal, because the sums end before the step starts
  always_ff @(posedge clk) begin
    numerator_magnitude <= numerator[GN_BITS-1] ? GN_BITS'(-numerator) : GN_BITS'(numerator);
  end

  // Decode the reciprocal's source a cycle ahead
  logic recip_from_curvature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_recip_issue           <= 1'b0;
      recip_from_curvature     <= 1'b0;
      refine_numerator_issue   <= 1'b0;
      refine_denominator_issue <= 1'b0;
    end else begin
      rr_recip_issue           <= on_cycle_next && at(cycle_next, RR_RECIP);
      recip_from_curvature     <= on_cycle_next && at(cycle_next, PGP_RECIP);
      refine_numerator_issue   <= refining_next && refine_count_next == 6'd1;
      refine_denominator_issue <= refining_next && refine_count_next == 6'd9;
    end
  end

  assign pgp_recip_issue = recip_from_curvature && curvature > 0;

  always_comb begin
    recip_go = rr_recip_issue || pgp_recip_issue || refine_numerator_issue || refine_denominator_issue;
    recip_value = ({GN_BITS{rr_recip_issue}} & GN_BITS'(residual_energy))
                | ({GN_BITS{recip_from_curvature}} & GN_BITS'(curvature))
                | ({GN_BITS{refine_numerator_issue}} & numerator_magnitude)
                | ({GN_BITS{refine_denominator_issue}} & denominator);
  end

  logic alpha_issue;
  logic refine_quotient_issue;

  // Decode the scalar multiplier's operation a cycle ahead, one-hot
  logic scalar_correction;
  logic scalar_newton;
  logic scalar_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_issue           <= 1'b0;
      refine_quotient_issue <= 1'b0;
      scalar_correction     <= 1'b0;
      scalar_newton         <= 1'b0;
      scalar_quotient       <= 1'b0;
    end else begin
      alpha_issue           <= on_cycle_next && at(cycle_next, ALPHA_ISSUE);
      refine_quotient_issue <= refining_next && refine_count_next == 6'd16;
      scalar_correction     <= recip_stage[1];
      scalar_newton         <= !recip_stage[1] && recip_stage[3];
      scalar_quotient       <= !recip_stage[1] && !recip_stage[3]
                               && ((on_cycle_next && at(cycle_next, ALPHA_ISSUE))
                                   || (refining_next && refine_count_next == 6'd16));
    end
  end

  always_comb begin
    scalar_operation = scalar_correction ? OPERATION_CORRECTION
                     : (scalar_newton || scalar_quotient) ? OPERATION_ROUND : 2'd0;
    scalar_a = ({17{!scalar_newton && !scalar_quotient}} & 17'(recip_mantissa))
             | ({17{scalar_newton}} & newton_seed)
             | ({17{scalar_quotient}} & 17'(rr_mantissa));
    scalar_b = ({17{!scalar_newton && !scalar_quotient}} & recip_seed)
             | ({17{scalar_newton}} & scalar_result)
             | ({17{scalar_quotient}} & recip_result);
  end

  // Dividend mantissa and divisor exponent
  logic capture_dividend;
  logic capture_rr_reciprocal;
  logic capture_divisor;

  assign capture_dividend = (on_cycle && at(cycle, RR_MANTISSA)) || (refining && refine_count == 6'd4);
  assign capture_rr_reciprocal = on_cycle && at(cycle, RR_RECIPROCAL);
  assign capture_divisor = (on_cycle && at(cycle, ALPHA_ISSUE)) || refine_quotient_issue;

  logic dividend_clk;
  logic rr_reciprocal_clk;
  logic divisor_clk;

  clock_gate u_dividend_gate (
    .clk        (clk),
    .enable     (capture_dividend),
    .test_enable(scan_en),
    .gated_clk  (dividend_clk)
  );

  clock_gate u_rr_reciprocal_gate (
    .clk        (clk),
    .enable     (capture_rr_reciprocal),
    .test_enable(scan_en),
    .gated_clk  (rr_reciprocal_clk)
  );

  clock_gate u_divisor_gate (
    .clk        (clk),
    .enable     (capture_divisor),
    .test_enable(scan_en),
    .gated_clk  (divisor_clk)
  );

  always_ff @(posedge dividend_clk) begin
    rr_mantissa <= recip_mantissa;
    rr_exponent <= recip_exponent;
  end

  always_ff @(posedge rr_reciprocal_clk) begin
    rr_reciprocal     <= recip_result;
    rr_recip_exponent <= recip_result_exponent;
  end

  always_ff @(posedge divisor_clk) begin
    quotient_large <= quotient_shift < 0;
    quotient_shift_limited <= (quotient_shift < 0) ? 6'd0 : (quotient_shift > 8'sd63 ? 6'd63 : quotient_shift[5:0]);
  end

  // The first residual group and the cost take alpha in the cycle it is formed
  logic        alpha_ready;
  logic        alpha_load;
  logic [16:0] alpha_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_ready <= 1'b0;
      alpha_load  <= 1'b0;
    end else begin
      alpha_ready <= at(cycle_next, ALPHA_READY);
      alpha_load  <= on_cycle_next && at(cycle_next, ALPHA_READY);
    end
  end

  assign alpha_now = alpha_ready ? quotient_scale : alpha;

  // Alpha and the old r.r for the cost load together
  // Each shifter of the bank has its own copy of alpha's shift, because one copy drives eight.
  logic       alpha_clk;
  logic [5:0] alpha_shift_copy [8];

  clock_gate u_alpha_gate (
    .clk        (clk),
    .enable     (alpha_load),
    .test_enable(scan_en),
    .gated_clk  (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha       <= quotient_scale;
    alpha_shift <= quotient_shift_limited;
    for (int unit = 0; unit < 8; unit++)
      alpha_shift_copy[unit] <= quotient_shift_limited;
  end

  // Vector multiplier bank: four entries a cycle, real and imaginary parts in turn
  logic               bank_enable [8];
  logic signed [18:0] bank_a [8];
  logic signed [22:0] bank_b [8];
  logic signed [18:0] bank_multiplicand [8];
  logic signed [40:0] bank_product [8];
  logic               bank_curvature;
  logic               bank_residual;
  logic               bank_square;
  logic               bank_load;
  logic               bank_refine;
  logic [2:0]         bank_valid;
  logic               bank_valid_next;
  logic [3:0]         bank_curvature_stage;
  logic [3:0]         bank_residual_stage;
  logic [2:0]         bank_square_stage;
  logic [2:0]         bank_load_stage;
  logic [2:0]         bank_refine_stage;
  logic [1:0]         bank_group_stage [4];

  // Sweep state, fed to units 0 to 3 straight from the register-file read
  logic       sweep_active;
  logic [3:0] sweep_count;
  logic [7:0] sweep_valid;
  logic [3:0] sweep_index [8];

  // Tree of eight
  logic               tree_lanes;
  logic               tree_one_lane;
  logic [2:0]         tree_lane;
  logic [1:0]         tree_result;
  logic               tree_component;
  logic signed [43:0] lane_sum;

  // Residual update and load values
  logic [5:0]         load_count;
  logic               load_round;
  logic signed [ENTRY_BITS-1:0] residual_next_i [4];
  logic signed [ENTRY_BITS-1:0] residual_next_q [4];
  logic signed [ENTRY_BITS-1:0] residual_new_i [16];
  logic signed [ENTRY_BITS-1:0] residual_new_q [16];
  logic               loading;
  logic               load_write;
  logic               load_write_next;
  logic               bank_refine_next;
  logic signed [17:0] load_i;
  logic signed [17:0] load_q;

  // Decode the bank's operations a cycle ahead
  logic       bank_curvature_next;
  logic       bank_residual_next;
  logic [1:0] bank_group_next;

  always_comb begin
    bank_curvature_next = 1'b0;
    bank_residual_next = 1'b0;
    bank_group_next = 2'd0;
    if (on_cycle_next && (at(cycle_next, PGP_READ_LOW + 1) || at(cycle_next, PGP_READ_LOW + 2))) begin
      bank_curvature_next = 1'b1;
      bank_group_next = 2'(cycle_next - 7'(PGP_READ_LOW + 1));
    end else if (on_cycle_next && (at(cycle_next, PGP_READ_HIGH + 1) || at(cycle_next, PGP_READ_HIGH + 2))) begin
      bank_curvature_next = 1'b1;
      bank_group_next = 2'(cycle_next - 7'(PGP_READ_HIGH + 1)) + 2'd2;
    end else if (on_cycle_next && cycle_next >= 7'(ALPHA_READY) && cycle_next < 7'(ALPHA_READY + 4)) begin
      bank_residual_next = 1'b1;
      bank_group_next = 2'(cycle_next - 7'(ALPHA_READY));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_curvature <= 1'b0;
      bank_residual <= 1'b0;
      bank_group <= 2'd0;
    end else begin
      bank_curvature <= bank_curvature_next;
      bank_residual <= bank_residual_next;
      bank_group <= bank_group_next;
    end
  end

  assign bank_square = bank_residual_stage[3];
  assign bank_load = load_write;
  assign bank_refine = refine_operands_ready;

  // Operand registers
  // In the sweep, units 4 and 5 first take the cost, alpha times the old r.r in two 20-bit halves,
  // and then all four hold the halves of r'.r' from its last sum on.
  logic                   bank_round [2];
  logic                   cost_issue;
  logic [ENERGY_BITS-1:0] cost_energy;
  logic                   energy_last;
  logic [ENERGY_BITS-1:0] energy_next;
  logic                   cost_issue_next;
  logic                   energy_last_next;

  assign cost_issue_next = on_cycle_next && at(cycle_next, COST_ISSUE);
  assign energy_last_next = on_cycle_next && at(cycle_next, SQUARE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_issue <= 1'b0;
      energy_last <= 1'b0;
    end else begin
      cost_issue <= cost_issue_next;
      energy_last <= energy_last_next;
    end
  end

  always_ff @(posedge alpha_clk) begin
    cost_energy <= residual_energy;
  end

  always_ff @(posedge clk) begin
    bank_round[0] <= sweep_valid[0];
    bank_round[1] <= sweep_valid[0];
  end

  // Operand source of each pair of units, one-hot, decoded a cycle ahead
  // The last sum of r'.r' comes late in the cycle, so it passes a single select. Units that do
  // not load keep their operands, because their clock stays off.
  localparam int SOURCE_ENERGY = 0;
  localparam int SOURCE_SWEEP = 1;
  localparam int SOURCE_COST = 2;
  localparam int SOURCE_CURVATURE = 3;
  localparam int SOURCE_RESIDUAL = 4;
  localparam int SOURCE_SQUARE = 5;
  localparam int SOURCE_LOAD = 6;
  localparam int SOURCE_REFINE = 7;
  localparam int SOURCE_CORRECT = 8;

  logic [8:0] operand_source_next [4];
  logic [8:0] operand_source [4];

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      operand_source_next[pair] = '0;
      if (energy_last_next && pair >= 2)
        operand_source_next[pair][SOURCE_ENERGY] = 1'b1;
      else if (sweep_active) begin
        if (pair < 2)
          operand_source_next[pair][SOURCE_SWEEP] = 1'b1;
        else if (cost_issue_next && pair == 2)
          operand_source_next[pair][SOURCE_COST] = 1'b1;
      end else if (bank_curvature_next)
        operand_source_next[pair][SOURCE_CURVATURE] = 1'b1;
      else if (bank_residual_next)
        operand_source_next[pair][SOURCE_RESIDUAL] = 1'b1;
      else if (bank_residual_stage[2])
        operand_source_next[pair][SOURCE_SQUARE] = 1'b1;
      else if (load_write_next)
        operand_source_next[pair][SOURCE_LOAD] = 1'b1;
      else if (bank_refine_next)
        operand_source_next[pair][SOURCE_REFINE] = 1'b1;
      else if (correct_stage[0] && pair == 0)
        operand_source_next[pair][SOURCE_CORRECT] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 4; pair++)
        operand_source[pair] <= '0;
    end else begin
      operand_source <= operand_source_next;
    end
  end

  // Select the operands of each unit
  logic               bank_a_load [8];
  logic               bank_b_load [8];
  logic signed [18:0] bank_a_next [8];
  logic signed [22:0] bank_b_next [8];

  function automatic logic signed [18:0] pick_a(input logic take, input logic signed [18:0] value);
    return take ? value : '0;
  endfunction

  function automatic logic signed [22:0] pick_b(input logic take, input logic signed [22:0] value);
    return take ? value : '0;
  endfunction

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      logic [8:0]         source;
      logic signed [18:0] refine_a;
      logic signed [22:0] refine_b;

      source = operand_source[unit / 2];
      bank_a_load[unit] = |source[8:1];
      bank_b_load[unit] = |source;

      if (refine_derivative)
        refine_a = (unit % 2 == 0) ? 19'(derivative_next_i) : 19'(derivative_next_q);
      else
        refine_a = (unit % 2 == 0) ? 19'(refine_slope_i) : 19'(refine_slope_q);
      case (unit)
        0: refine_b = 23'(refine_error_i);
        1: refine_b = 23'(refine_error_q);
        2: refine_b = refine_derivative ? 23'(derivative_next_i) : 23'(refine_slope_i);
        3: refine_b = refine_derivative ? 23'(derivative_next_q) : 23'(refine_slope_q);
        default: refine_b = '0;
      endcase

      bank_a_next[unit] = pick_a(source[SOURCE_SWEEP], $signed(unit[0] ? rf_read_data[5][17:0] : rf_read_data[5][35:18]))
                        | pick_a(source[SOURCE_COST], $signed({2'b0, alpha}))
                        | pick_a(source[SOURCE_CURVATURE],
                                 $signed(unit[0] ? rf_read_data[1 + unit / 2][17:0] : rf_read_data[1 + unit / 2][35:18]))
                        | pick_a(source[SOURCE_RESIDUAL], $signed({2'b0, alpha_now}))
                        | pick_a(source[SOURCE_SQUARE], unit[0] ? residual_next_q[unit / 2] : residual_next_i[unit / 2])
                        | pick_a(source[SOURCE_LOAD], (unit == 0) ? load_i : (unit == 1) ? load_q : 18'sd0)
                        | pick_a(source[SOURCE_REFINE], refine_a)
                        | pick_a(source[SOURCE_CORRECT], $signed(unit[0] ? rf_read_data[0][17:0] : rf_read_data[0][35:18]));

      bank_b_next[unit] = pick_b(source[SOURCE_ENERGY], 23'(unit[0] ? energy_next[39:20] : energy_next[19:0]))
                        | pick_b(source[SOURCE_SWEEP], (unit < 2) ? 23'({1'b0, rr_reciprocal}) : 23'({1'b0, alpha}))
                        | pick_b(source[SOURCE_COST], 23'((unit == 4) ? cost_energy[19:0] : cost_energy[39:20]))
                        | pick_b(source[SOURCE_CURVATURE] || source[SOURCE_RESIDUAL], gp_operand[unit])
                        | pick_b(source[SOURCE_SQUARE], 23'(unit[0] ? residual_next_q[unit / 2] : residual_next_i[unit / 2]))
                        | pick_b(source[SOURCE_LOAD], (unit == 0) ? 23'(load_i) : (unit == 1) ? 23'(load_q) : 23'sd0)
                        | pick_b(source[SOURCE_REFINE], refine_b)
                        | pick_b(source[SOURCE_CORRECT], 23'(applied_change));
    end
  end

  // Gate the operands by pairs of units, which load in the same cycles
  // Units 4 to 7 also load b alone, for r'.r', so their a and b have a gate each.
  for (genvar pair = 0; pair < 4; pair++) begin : g_operand
    logic signed [18:0] operand_a [2];
    logic signed [22:0] operand_b [2];
    logic               operand_a_clk;
    logic               operand_b_clk;

    clock_gate u_operand_a_gate (
      .clk        (clk),
      .enable     (bank_a_load[2 * pair]),
      .test_enable(scan_en),
      .gated_clk  (operand_a_clk)
    );

    if (pair < 2) begin : g_shared
      assign operand_b_clk = operand_a_clk;
    end else begin : g_separate
      clock_gate u_operand_b_gate (
        .clk        (clk),
        .enable     (bank_b_load[2 * pair]),
        .test_enable(scan_en),
        .gated_clk  (operand_b_clk)
      );
    end

    always_ff @(posedge operand_a_clk) begin
      operand_a[0] <= bank_a_next[2 * pair];
      operand_a[1] <= bank_a_next[2 * pair + 1];
    end

    always_ff @(posedge operand_b_clk) begin
      operand_b[0] <= bank_b_next[2 * pair];
      operand_b[1] <= bank_b_next[2 * pair + 1];
    end

    assign bank_a[2 * pair] = operand_a[0];
    assign bank_a[2 * pair + 1] = operand_a[1];
    assign bank_b[2 * pair] = operand_b[0];
    assign bank_b[2 * pair + 1] = operand_b[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_curvature_stage <= '0;
      bank_residual_stage <= '0;
      bank_square_stage <= '0;
      bank_load_stage <= '0;
      bank_refine_stage <= '0;
    end else begin
      bank_valid <= {bank_valid[1:0], bank_valid_next};
      bank_curvature_stage <= {bank_curvature_stage[2:0], bank_curvature};
      bank_residual_stage <= {bank_residual_stage[2:0], bank_residual};
      bank_square_stage <= {bank_square_stage[1:0], bank_square};
      bank_load_stage <= {bank_load_stage[1:0], bank_load};
      bank_refine_stage <= {bank_refine_stage[1:0], bank_refine};
    end
  end

  always_ff @(posedge clk) begin
    bank_group_stage[0] <= bank_group;
    for (int stage = 1; stage < 4; stage++)
      bank_group_stage[stage] <= bank_group_stage[stage - 1];
  end

  // In the sweep, units 0 and 1 form q = p / r.r rounded by 16 bits, units 2 and 3 alpha p, and
  // units 4 to 7 r'.r' q, taking q straight from units 0 and 1 without an operand register
  // Units 0 and 1 hold their product twice: one copy feeds only q, across the bank.
  logic signed [40:0] bank_product_copy [8];
  logic signed [18:0] q_i;
  logic signed [18:0] q_q;

  assign q_i = 19'(bank_product_copy[0] >>> 16);
  assign q_q = 19'(bank_product_copy[1] >>> 16);

  // Copies of the enables for each unit and of the multiplicand select for units 4 to 7, one cycle
  // ahead
  logic multiply_q [4];

  assign bank_valid_next = bank_curvature || bank_residual || bank_square || bank_load || bank_refine || bank_correct
                         || cost_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < 8; unit++)
        bank_enable[unit] <= 1'b0;
      for (int unit = 0; unit < 4; unit++)
        multiply_q[unit] <= 1'b0;
    end else begin
      for (int unit = 0; unit < 8; unit++)
        bank_enable[unit] <= bank_valid_next || ((unit < 4) ? sweep_valid[0] : sweep_valid[2]);
      for (int unit = 0; unit < 4; unit++)
        multiply_q[unit] <= sweep_valid[2];
    end
  end

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      if (unit >= 4 && multiply_q[unit % 4])
        bank_multiplicand[unit] = (unit < 6) ? q_i : q_q;
      else
        bank_multiplicand[unit] = bank_a[unit];
    end
  end

  // Rounding of r'.r' q in the sweep
  // Units 4 and 6 take the rounding of the shift by the exponent of r.r's reciprocal as one more row
  // of their low halves, so that the shift after the halves are joined only truncates. Every such
  // product stays below 2^38 in size, and its rounding term below 2^38.
  logic direction_round [2];

  always_ff @(posedge clk) begin
    direction_round[0] <= sweep_valid[2] && rr_recip_exponent != '0;
    direction_round[1] <= sweep_valid[2] && rr_recip_exponent != '0;
  end

  // Only units 4 to 7 take a 19-bit multiplicand, q
  for (genvar unit = 0; unit < 8; unit++) begin : g_bank
    localparam int A_BITS = (unit < 4) ? 18 : 19;

    logic signed [A_BITS+22:0] full;
    logic signed [A_BITS+22:0] full_copy;

    split_multiplier #(.A_BITS(A_BITS), .B_BITS(23), .COPY(unit < 2)) u_multiplier (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[unit]),
      .a          (bank_multiplicand[unit][A_BITS-1:0]),
      .b          (bank_b[unit]),
      .round      ((unit < 2) ? bank_round[unit % 2] : (unit == 4 || unit == 6) ? direction_round[unit / 2 - 2] : 1'b0),
      .round_shift((unit < 2) ? 6'd16 : rr_recip_exponent),
      .product    (full),
      .product_copy(full_copy)
    );

    // Every product of the bank fits in 41 bits
    assign bank_product[unit] = full[40:0];
    assign bank_product_copy[unit] = full_copy[40:0];
  end

  // Shifters: alpha's shift during the solve, B_SHIFT for the load
  logic signed [40:0] shift_input [8];
  logic signed [19:0] shift_output [8];
  logic [5:0]         shift_amount [8];

  for (genvar unit = 0; unit < 8; unit++) begin : g_shift
    if (unit == 0) begin : g_load_input
      assign shift_input[unit] = load_round ? 41'(lane_sum) : bank_product[unit];
      assign shift_amount[unit] = load_round ? 6'(b_shift) : alpha_shift_copy[unit];
    end else begin : g_product_input
      assign shift_input[unit] = bank_product[unit];
      assign shift_amount[unit] = alpha_shift_copy[unit];
    end

    round_shift_right #(.IN_BITS(41), .OUT_BITS(20)) u_shift (
      .value (shift_input[unit]),
      .shift (shift_amount[unit]),
      .result(shift_output[unit])
    );
  end

  // Sum of the lane accumulators for the load and Gauss-Newton, apart from the bank's sum
  // Lane values are registered first, because they come from lanes across the block
  logic               tree_from_lanes;
  logic signed [39:0] lane_value [8];
  logic signed [43:0] lane_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tree_from_lanes <= 1'b0;
    else
      tree_from_lanes <= tree_lanes;
  end

  logic lane_value_clk;

  clock_gate u_lane_value_gate (
    .clk        (clk),
    .enable     (tree_lanes),
    .test_enable(scan_en),
    .gated_clk  (lane_value_clk)
  );

  always_ff @(posedge lane_value_clk) begin
    for (int unit = 0; unit < 8; unit++) begin
      if (tree_one_lane && tree_lane != 3'(unit))
        lane_value[unit] <= '0;
      else if (tree_component)
        lane_value[unit] <= lane_result[unit][tree_result][39:0];
      else
        lane_value[unit] <= lane_result[unit][tree_result][79:40];
    end
  end

  always_comb begin
    lane_total = '0;
    for (int unit = 0; unit < 8; unit++)
      lane_total = lane_total + 44'(lane_value[unit]);
  end

  logic lane_sum_clk;

  clock_gate u_lane_sum_gate (
    .clk        (clk),
    .enable     (tree_from_lanes),
    .test_enable(scan_en),
    .gated_clk  (lane_sum_clk)
  );

  always_ff @(posedge lane_sum_clk) begin
    lane_sum <= lane_total;
  end

  // Sum of the bank's eight products and the accumulator that takes them
  // p.Gp and the residual energy add in one tree with one carry chain. In the load's squares only
  // units 0 and 1 have operands, and units 2 to 7 add zero products.
  logic                       energy_first;
  logic                       energy_first_next;
  logic                       add_curvature;
  logic                       add_energy;
  logic signed [PGP_BITS-1:0] bank_total;

  assign energy_first_next = bank_square_stage[1] && on_cycle_next && at(cycle_next, SQUARE_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_first  <= 1'b0;
      add_curvature <= 1'b0;
      add_energy    <= 1'b0;
    end else begin
      energy_first  <= energy_first_next;
      add_curvature <= bank_curvature_stage[1];
      add_energy    <= (bank_square_stage[1] || bank_load_stage[1]) && !energy_first_next;
    end
  end

  always_comb begin
    bank_total = ({PGP_BITS{add_curvature}} & curvature) | ({PGP_BITS{add_energy}} & PGP_BITS'(residual_energy));
    for (int unit = 0; unit < 8; unit++)
      bank_total = bank_total + PGP_BITS'(bank_product[unit]);
  end

  // Curvature p.Gp
  logic curvature_clk;
  logic curvature_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      curvature_clear <= 1'b0;
    else
      curvature_clear <= on_cycle_next && at(cycle_next, 0);
  end

  clock_gate u_curvature_gate (
    .clk        (clk),
    .enable     (bank_curvature_stage[2] || curvature_clear),
    .test_enable(scan_en),
    .gated_clk  (curvature_clk)
  );

  always_ff @(posedge curvature_clk) begin
    if (bank_curvature_stage[2])
      curvature <= bank_total;
    else
      curvature <= '0;
  end

  // Residual update r' = r - alpha Gp, four entries a cycle
  logic signed [19:0] residual_term [8];
  logic               residual_term_clk;

  clock_gate u_residual_term_gate (
    .clk        (clk),
    .enable     (bank_residual_stage[2]),
    .test_enable(scan_en),
    .gated_clk  (residual_term_clk)
  );

  always_ff @(posedge residual_term_clk) begin
    residual_term <= shift_output;
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      residual_next_i[slot] = saturate_entry(48'($signed(rf_read_data[1 + slot][35:18])) - 48'(residual_term[2 * slot]));
      residual_next_q[slot] = saturate_entry(48'($signed(rf_read_data[1 + slot][17:0])) - 48'(residual_term[2 * slot + 1]));
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_residual_new
    logic                         residual_clk;
    logic signed [ENTRY_BITS-1:0] value_i [4];
    logic signed [ENTRY_BITS-1:0] value_q [4];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (bank_residual_stage[3] && bank_group_stage[3] == 2'(group)),
      .test_enable(scan_en),
      .gated_clk  (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
      value_i <= residual_next_i;
      value_q <= residual_next_q;
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign residual_new_i[4 * group + slot] = value_i[slot];
      assign residual_new_q[4 * group + slot] = value_q[slot];
    end
  end

  // Residual energy, from the squares of r' or of b
  logic                   energy_clk;
  logic                   energy_clear;
  logic                   energy_add;

  assign energy_add = bank_square_stage[2] || bank_load_stage[2];

  clock_gate u_energy_gate (
    .clk        (clk),
    .enable     (energy_add || energy_clear),
    .test_enable(scan_en),
    .gated_clk  (energy_clk)
  );

  assign energy_next = ENERGY_BITS'(bank_total);

  always_ff @(posedge energy_clk) begin
    if (energy_clear)
      residual_energy <= '0;
    else
      residual_energy <= energy_next;
  end

  // Load of b: one component a cycle through the tree, round by B_SHIFT, write r, p and x = 0
  logic       load_sum;
  logic [4:0] load_sum_index;
  logic [4:0] load_round_index;
  logic [3:0] load_entry;
  logic [3:0] load_write_entry;
  logic [2:0] load_last_stage;

  assign energy_clear = load_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading         <= 1'b0;
      load_count      <= '0;
      load_sum        <= 1'b0;
      load_round      <= 1'b0;
      load_write      <= 1'b0;
      load_done       <= 1'b0;
      load_last_stage <= '0;
    end else begin
      load_last_stage <= {load_last_stage[1:0], load_write && load_entry == 4'd15};
      load_done  <= load_last_stage[2];
      load_sum   <= loading;
      load_round <= load_sum;
      load_write <= load_round && load_round_index[0];
      if (load_start) begin
        loading    <= 1'b1;
        load_count <= '0;
      end else if (loading) begin
        load_count <= load_count + 6'd1;
        if (load_count == 6'd31)
          loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_sum_index   <= load_count[4:0];
    load_round_index <= load_sum_index;
  end

  logic load_i_clk;
  logic load_q_clk;
  logic load_entry_clk;

  clock_gate u_load_i_gate (
    .clk        (clk),
    .enable     (load_round && !load_round_index[0]),
    .test_enable(scan_en),
    .gated_clk  (load_i_clk)
  );

  clock_gate u_load_q_gate (
    .clk        (clk),
    .enable     (load_round && load_round_index[0]),
    .test_enable(scan_en),
    .gated_clk  (load_q_clk)
  );

  clock_gate u_load_entry_gate (
    .clk        (clk),
    .enable     (load_round),
    .test_enable(scan_en),
    .gated_clk  (load_entry_clk)
  );

  always_ff @(posedge load_i_clk) begin
    load_i <= saturate_entry(48'(shift_output[0]));
  end

  always_ff @(posedge load_q_clk) begin
    load_q <= saturate_entry(48'(shift_output[0]));
  end

  always_ff @(posedge load_entry_clk) begin
    load_entry <= load_round_index[4:1];
  end

  assign load_write_entry = load_entry;

  // Cost: sum of alpha r.r over the iterations
  logic [3:0]         cost_stage;
  logic signed [40:0] cost_term;
  logic [39:0]        cost_term_register;
  logic               cost_clk;
  logic [40:0]        cost_sum;

  // Products of units 4 to 7 joined from their 20-bit halves of r.r
  logic signed [59:0] joined_i;
  logic signed [59:0] joined_q;

  assign joined_i = (60'(bank_product[5]) <<< 20) + 60'(bank_product[4]);
  assign joined_q = (60'(bank_product[7]) <<< 20) + 60'(bank_product[6]);

  // Cost term, rounded by alpha's shift
  round_shift_right #(.IN_BITS(60), .OUT_BITS(41)) u_cost_shift (
    .value (joined_i),
    .shift (alpha_shift),
    .result(cost_term)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cost_stage <= '0;
    else
      cost_stage <= {cost_stage[2:0], cost_issue};
  end

  logic cost_term_register_clk;

  clock_gate u_cost_term_register_gate (
    .clk        (clk),
    .enable     (cost_stage[2]),
    .test_enable(scan_en),
    .gated_clk  (cost_term_register_clk)
  );

  always_ff @(posedge cost_term_register_clk) begin
    cost_term_register <= cost_term[39:0];
  end

  assign cost_sum = 41'(cost) + 41'(cost_term_register);

  clock_gate u_cost_gate (
    .clk        (clk),
    .enable     (cost_stage[3] || solve_start),
    .test_enable(scan_en),
    .gated_clk  (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    if (solve_start)
      cost <= '0;
    else
      cost <= cost_sum[40] ? 40'hFFFFFFFFFF : cost_sum[39:0];
  end

  // Sweep: x' and p' from one read of the old p, one entry a cycle
  logic       sweep_active_next;
  logic [3:0] sweep_count_next;

  always_comb begin
    sweep_active_next = sweep_active;
    sweep_count_next = sweep_count;
    if (on_cycle && at(cycle, SWEEP_START - 1)) begin
      sweep_active_next = 1'b1;
      sweep_count_next = '0;
    end else if (sweep_active) begin
      sweep_count_next = sweep_count + 4'd1;
      if (sweep_count == 4'd15)
        sweep_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_count <= '0;
      sweep_valid <= '0;
    end else begin
      sweep_valid <= {sweep_valid[6:0], sweep_active};
      sweep_active <= sweep_active_next;
      sweep_count <= sweep_count_next;
    end
  end

  always_ff @(posedge clk) begin
    sweep_index[0] <= sweep_count;
    for (int stage = 1; stage < 8; stage++)
      sweep_index[stage] <= sweep_index[stage - 1];
  end

  // x' = x + alpha p
  logic signed [19:0] step_register_i;
  logic signed [19:0] step_register_q;
  logic [35:0]        solution_new;
  logic               step_register_clk;
  logic               solution_new_clk;

  clock_gate u_step_register_gate (
    .clk        (clk),
    .enable     (sweep_valid[3]),
    .test_enable(scan_en),
    .gated_clk  (step_register_clk)
  );

  clock_gate u_solution_new_gate (
    .clk        (clk),
    .enable     (sweep_valid[4]),
    .test_enable(scan_en),
    .gated_clk  (solution_new_clk)
  );

  always_ff @(posedge step_register_clk) begin
    step_register_i <= shift_output[2];
    step_register_q <= shift_output[3];
  end

  always_ff @(posedge solution_new_clk) begin
    solution_new <= {saturate_entry(48'($signed(rf_read_data[1][35:18])) + 48'(step_register_i)),
                     saturate_entry(48'($signed(rf_read_data[1][17:0])) + 48'(step_register_q))};
  end

  // p' = r' + (r'.r') q
  logic signed [19:0] direction_term_i;
  logic signed [19:0] direction_term_q;
  logic signed [19:0] direction_register_i;
  logic signed [19:0] direction_register_q;
  logic [35:0]        direction_new;
  logic [35:0]        residual_write;

  // Shift by the exponent of r.r's reciprocal and saturate; units 4 and 6 have rounded already
  function automatic logic signed [19:0] shift_saturate(input logic signed [59:0] value, input logic [5:0] shift);
    logic signed [59:0] shifted;
    shifted = value >>> shift;
    if (shifted > 60'sd524287)
      return 20'sd524287;
    if (shifted < -60'sd524288)
      return -20'sd524288;
    return shifted[19:0];
  endfunction

  assign direction_term_i = shift_saturate(joined_i, rr_recip_exponent);
  assign direction_term_q = shift_saturate(joined_q, rr_recip_exponent);

  logic direction_register_clk;
  logic direction_new_clk;

  clock_gate u_direction_register_gate (
    .clk        (clk),
    .enable     (sweep_valid[5]),
    .test_enable(scan_en),
    .gated_clk  (direction_register_clk)
  );

  clock_gate u_direction_new_gate (
    .clk        (clk),
    .enable     (sweep_valid[6]),
    .test_enable(scan_en),
    .gated_clk  (direction_new_clk)
  );

  always_ff @(posedge direction_register_clk) begin
    direction_register_i <= direction_term_i;
    direction_register_q <= direction_term_q;
  end

  always_ff @(posedge direction_new_clk) begin
    direction_new <= {saturate_entry(48'(residual_new_i[sweep_index[6]]) + 48'(direction_register_i)),
                      saturate_entry(48'(residual_new_q[sweep_index[6]]) + 48'(direction_register_q))};
    residual_write <= {residual_new_i[sweep_index[6]], residual_new_q[sweep_index[6]]};
  end

  // Copy of x to the best taps, or read of x for the lanes' correction taps
  // The lanes take the correction taps from the narrowed read on the broadcast port.
  logic       copying;
  logic       copy_to_best;
  logic [3:0] copy_count;
  logic       copy_read;
  logic       correct_write;
  logic [3:0] correct_write_index;
  logic [35:0] corrected;

  logic       copying_next;
  logic [3:0] copy_count_next;

  always_comb begin
    copying_next = copying;
    copy_count_next = copy_count;
    if (copy_start || tap_load_start) begin
      copying_next = 1'b1;
      copy_count_next = '0;
    end else if (copying) begin
      copy_count_next = copy_count + 4'd1;
      if (copy_count == 4'd15)
        copying_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying      <= 1'b0;
      copy_to_best <= 1'b0;
      copy_count   <= '0;
      copy_read    <= 1'b0;
      best_write   <= 1'b0;
    end else begin
      copy_read  <= copying && copy_to_best;
      best_write <= copy_read || correct_write;
      copying    <= copying_next;
      copy_count <= copy_count_next;
      if (copy_start || tap_load_start)
        copy_to_best <= copy_start;
    end
  end

  logic [3:0] copy_index_delayed;

  always_ff @(posedge clk) begin
    copy_index_delayed <= copy_count;
    best_index <= correct_write ? correct_write_index : copy_index_delayed;
    best_data <= correct_write ? corrected : rf_read_data[0];
  end

  // Taps at a bound of the 18-bit range
  // Each value counts only in the cycle after its write, because load_i, load_q and solution_new
  // are clock-gated and keep a bound across hypotheses, estimates and resets, and best_data also
  // carries the copies of x. b's entry counts in its load_write cycle, when load_i still holds it.
  logic load_at_bound;
  logic solution_at_bound;
  logic correction_at_bound;
  logic correction_written;

  assign load_at_bound = load_write && (at_bound(load_i) || at_bound(load_q));
  assign solution_at_bound = sweep_valid[5] && (at_bound(solution_new[35:18]) || at_bound(solution_new[17:0]));
  assign correction_at_bound = at_bound(best_data[35:18]) || at_bound(best_data[17:0]);

  // Hold a bound of b or x from the load of b to the next load; a hit wins over the clear
  always_ff @(posedge clk) begin
    solve_saturated <= load_at_bound || solution_at_bound || (solve_saturated && !load_start);
  end

  // Delay the correction's write by one cycle, to the cycle in which best_data holds it
  always_ff @(posedge clk) begin
    correction_written <= correct_write;
  end

  assign correction_saturated = correction_written && correction_at_bound;

  // Solve control, next state
  // The register-file controls and the schedule's decodes are registered from these, a cycle
  // ahead of their use.
  always_comb begin
    solving_next   = solving;
    live_next      = live;
    finishing_next = finishing;
    cycle_next     = cycle;
    if (solve_start) begin
      cycle_next     = '0;
      finishing_next = 1'b0;
      if (residual_energy > ENERGY_BITS'(threshold)) begin
        solving_next = 1'b1;
        live_next    = 1'b1;
      end
    end else if (solving) begin
      cycle_next = cycle + 7'd1;

      // End on p.Gp at or below zero
      if (live && at(cycle, PGP_RECIP) && curvature <= 0) begin
        solving_next = 1'b0;
        live_next    = 1'b0;
      end

      if (live && at(cycle, LAST_CYCLE)) begin
        if (more)
          cycle_next = '0;
        else
          finishing_next = 1'b1;
      end

      if (finishing && at(cycle, FINISH)) begin
        solving_next = 1'b0;
        live_next    = 1'b0;
      end
    end
  end

  assign on_cycle_next = solving_next && live_next;

  // Register-file reads, addressed from registers
  logic [5:0] read_address_next [6];

  always_comb begin
    for (int port = 0; port < 6; port++)
      read_address_next[port] = '0;

    if (on_cycle_next && cycle_next <= 7'(LAST_READ))
      read_address_next[0] = P_BASE + 6'(cycle_next[3:0]);
    else if (copying_next)
      read_address_next[0] = X_BASE + 6'(copy_count_next);
    else if (correct_first_next)
      read_address_next[0] = X_BASE + 6'(correct_count_next);

    for (int slot = 0; slot < 4; slot++) begin
      if (on_cycle_next && (at(cycle_next, PGP_READ_LOW) || at(cycle_next, PGP_READ_LOW + 1)))
        read_address_next[1 + slot] = P_BASE + 6'(4 * (cycle_next - 7'(PGP_READ_LOW)) + 7'(slot));
      else if (on_cycle_next && (at(cycle_next, PGP_READ_HIGH) || at(cycle_next, PGP_READ_HIGH + 1)))
        read_address_next[1 + slot] = P_BASE + 6'(8 + 4 * (cycle_next - 7'(PGP_READ_HIGH)) + 7'(slot));
      else if (on_cycle_next && cycle_next >= 7'(RESIDUAL_READ) && cycle_next < 7'(RESIDUAL_READ + 4))
        read_address_next[1 + slot] = R_BASE + 6'(4 * (cycle_next - 7'(RESIDUAL_READ)) + 7'(slot));
    end

    if (sweep_valid[2])
      read_address_next[1] = X_BASE + 6'(sweep_index[2]);
    if (sweep_active_next)
      read_address_next[5] = P_BASE + 6'(sweep_count_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 6; port++)
        rf_read_address[port] <= '0;
    end else begin
      rf_read_address <= read_address_next;
    end
  end

  // Register-file writes, enables and addresses from registers
  // The load takes all three ports and wins over the sweep.
  logic write_load;
  logic write_solution;
  logic write_direction;

  assign load_write_next = load_round && load_round_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_load      <= 1'b0;
      write_solution  <= 1'b0;
      write_direction <= 1'b0;
      for (int port = 0; port < 3; port++) begin
        rf_write_enable[port]  <= 1'b0;
        rf_write_address[port] <= '0;
      end
    end else begin
      write_load      <= load_write_next;
      write_solution  <= !load_write_next && sweep_valid[4];
      write_direction <= !load_write_next && sweep_valid[6];
      rf_write_enable[0] <= load_write_next || sweep_valid[4];
      rf_write_enable[1] <= load_write_next || sweep_valid[6];
      rf_write_enable[2] <= load_write_next || sweep_valid[6];
      if (load_write_next) begin
        rf_write_address[0] <= X_BASE + 6'(load_round_index[4:1]);
        rf_write_address[1] <= P_BASE + 6'(load_round_index[4:1]);
        rf_write_address[2] <= R_BASE + 6'(load_round_index[4:1]);
      end else begin
        rf_write_address[0] <= sweep_valid[4] ? X_BASE + 6'(sweep_index[4]) : '0;
        rf_write_address[1] <= sweep_valid[6] ? P_BASE + 6'(sweep_index[6]) : '0;
        rf_write_address[2] <= sweep_valid[6] ? R_BASE + 6'(sweep_index[6]) : '0;
      end
    end
  end

  always_comb begin
    rf_write_data[0] = write_solution ? solution_new : '0;
    rf_write_data[1] = write_load ? {load_i, load_q} : write_direction ? direction_new : '0;
    rf_write_data[2] = write_load ? {load_i, load_q} : write_direction ? residual_write : '0;
  end

  // Solve control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solving    <= 1'b0;
      live       <= 1'b0;
      finishing  <= 1'b0;
      cycle      <= '0;
      iterations <= '0;
      early_end  <= 1'b0;
      converged  <= 1'b0;
      more       <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      solving    <= solving_next;
      live       <= live_next;
      finishing  <= finishing_next;
      cycle      <= cycle_next;
      solve_done <= 1'b0;
      if (solve_start) begin
        iterations <= '0;
        early_end  <= 1'b0;
        converged  <= residual_energy <= ENERGY_BITS'(threshold);
        if (residual_energy <= ENERGY_BITS'(threshold))
          solve_done <= 1'b1;
      end else if (solving) begin
        if (live && at(cycle, PGP_RECIP) && curvature <= 0) begin
          early_end  <= 1'b1;
          solve_done <= 1'b1;
        end

        // Stop tests on the new residual
        if (live && at(cycle, DECIDE)) begin
          iterations <= iterations + 5'd1;
          more <= residual_energy > ENERGY_BITS'(threshold) && iterations + 5'd1 < max_iterations;
          converged <= residual_energy <= ENERGY_BITS'(threshold);
        end

        if (finishing && at(cycle, FINISH))
          solve_done <= 1'b1;
      end
    end
  end

  // Gauss-Newton sums: model and slope across the lanes, one component a cycle, then the residual
  logic               sum_pending;
  logic [1:0]         pending_phase;
  logic               sum_valid;
  logic [1:0]         sum_phase;
  logic signed [17:0] rounded_sum;
  logic [31:0]        sample_delayed;
  logic signed [17:0] model_i;
  logic signed [17:0] model_q;

  always_comb begin
    tree_lanes = loading || refine_sum;
    tree_one_lane = loading;
    tree_lane = load_count[3:1];
    if (loading)
      tree_result = {1'b0, load_count[4]};
    else if (refine_phase[1])
      tree_result = refine_derivative ? 2'd2 : 2'd1;
    else
      tree_result = 2'd0;
    tree_component = loading ? load_count[0] : refine_phase[0];
  end

  round_shift_right #(.IN_BITS(44), .OUT_BITS(18), .SHIFT_BITS(4)) u_model_round (
    .value(lane_sum), .shift(4'(TAP_SHIFT)), .result(rounded_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
      sum_valid <= 1'b0;
      refine_operands_ready <= 1'b0;
    end else begin
      sum_pending <= refine_sum;
      sum_valid <= sum_pending;
      refine_operands_ready <= bank_refine_next;
    end
  end

  assign bank_refine_next = sum_valid && sum_phase == 2'd3;

  always_ff @(posedge clk) begin
    pending_phase <= refine_phase;
    sum_phase <= pending_phase;
  end

  // Clock each sum's register only in its own phase
  logic sample_delayed_clk;
  logic model_i_clk;
  logic model_q_clk;
  logic refine_error_clk;
  logic refine_slope_q_clk;

  clock_gate u_sample_delayed_gate (
    .clk        (clk),
    .enable     (refine_sum && refine_phase == 2'd0),
    .test_enable(scan_en),
    .gated_clk  (sample_delayed_clk)
  );

  clock_gate u_model_i_gate (
    .clk        (clk),
    .enable     (sum_valid && sum_phase == 2'd0),
    .test_enable(scan_en),
    .gated_clk  (model_i_clk)
  );

  clock_gate u_model_q_gate (
    .clk        (clk),
    .enable     (sum_valid && sum_phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (model_q_clk)
  );

  clock_gate u_refine_error_gate (
    .clk        (clk),
    .enable     (sum_valid && sum_phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk  (refine_error_clk)
  );

  clock_gate u_refine_slope_q_gate (
    .clk        (clk),
    .enable     (sum_valid && sum_phase == 2'd3),
    .test_enable(scan_en),
    .gated_clk  (refine_slope_q_clk)
  );

  always_ff @(posedge sample_delayed_clk) begin
    sample_delayed <= refine_sample;
  end

  always_ff @(posedge model_i_clk) begin
    model_i <= rounded_sum;
  end

  always_ff @(posedge model_q_clk) begin
    model_q <= rounded_sum;
  end

  // The real slope and both errors load in phase 2
  always_ff @(posedge refine_error_clk) begin
    refine_slope_i <= rounded_sum;
    refine_error_i <= 19'($signed(sample_delayed[31:16])) - 19'(model_i);
    refine_error_q <= 19'($signed(sample_delayed[15:0])) - 19'(model_q);
  end

  always_ff @(posedge refine_slope_q_clk) begin
    refine_slope_q <= rounded_sum;
  end

  // Derivative D = -w in pass 1, narrowed to a lane operand
  function automatic logic signed [15:0] negate_narrow(input logic signed [17:0] value);
    logic signed [18:0] negated;
    negated = -19'(value);
    if (negated > 19'sd32767)
      return 16'sd32767;
    if (negated < -19'sd32768)
      return -16'sd32768;
    return negated[15:0];
  endfunction

  assign derivative_next_i = negate_narrow(refine_slope_i);
  assign derivative_next_q = negate_narrow(refine_slope_q);

  logic derivative_clk;

  clock_gate u_derivative_gate (
    .clk        (clk),
    .enable     (refine_operands_ready && refine_derivative),
    .test_enable(scan_en),
    .gated_clk  (derivative_clk)
  );

  always_ff @(posedge derivative_clk) begin
    derivative <= {derivative_next_i, derivative_next_q};
  end

  // Numerator and denominator; in pass 1 the denominator sums E = |D|^2
  logic                refine_clk;
  logic [GN_BITS-1:0]  derivative_energy;

  clock_gate u_refine_gate (
    .clk        (clk),
    .enable     (bank_refine_stage[2] || refine_start),
    .test_enable(scan_en),
    .gated_clk  (refine_clk)
  );

  always_ff @(posedge refine_clk) begin
    if (refine_start) begin
      numerator <= '0;
      denominator <= '0;
    end else begin
      numerator <= numerator + GN_BITS'(bank_product[0]) + GN_BITS'(bank_product[1]);
      denominator <= denominator + GN_BITS'(bank_product[2]) + GN_BITS'(bank_product[3]);
    end
  end

  logic derivative_energy_clk;

  clock_gate u_derivative_energy_gate (
    .clk        (clk),
    .enable     (refine_start && !refine_derivative),
    .test_enable(scan_en),
    .gated_clk  (derivative_energy_clk)
  );

  always_ff @(posedge derivative_energy_clk) begin
    derivative_energy <= denominator;
  end

  // Delay step from the two sums
  logic [28:0]  step_magnitude;
  logic [16:0]  half_grid;
  logic         skipped;

  // Half the grid step, registered because GRID_STEP holds from the start of the estimate. It and
  // the applied change take 17 bits, since half of GRID_STEP 0xFFFF is 32,768.
  always_ff @(posedge clk) begin
    half_grid <= (17'(grid_step) + 17'd1) >> 1;
  end

  // Skip at or below the floor: GN_FLOOR, E scaled down, and 1
  assign skipped = denominator <= GN_BITS'(gn_floor) || denominator <= (derivative_energy >> FLOOR_SHIFT)
                 || denominator <= GN_BITS'(1);

  always_comb begin
    if (quotient_shift_limited >= 6'd12)
      step_magnitude = 29'(({12'd0, quotient_scale} + ((quotient_shift_limited == 6'd12) ? 29'd0
                          : (29'd1 << (quotient_shift_limited - 6'd13)))) >> (quotient_shift_limited - 6'd12));
    else
      step_magnitude = 29'(quotient_scale) << (6'd12 - quotient_shift_limited);
  end

  localparam int CORRECT_CHANGE = 19;
  localparam int CORRECT_FIRST = 20;
  localparam int CORRECT_DONE = CORRECT_FIRST + 20;

  // Applied change: the refined delay saturates at 16 bits, and the taps follow what was applied
  logic signed [16:0] delay_sum;
  logic signed [15:0] delay_refined;

  assign delay_sum = 17'($signed(delay)) + $signed(refine_change);
  assign delay_refined = (delay_sum > 17'sd32767) ? 16'sd32767 : (delay_sum < -17'sd32768) ? -16'sd32768
                       : delay_sum[15:0];

  // Register the refined delay, then the change that it applies, a cycle later
  logic signed [15:0] delay_refined_register;
  logic               delay_refined_clk;
  logic               applied_change_clk;

  clock_gate u_delay_refined_gate (
    .clk        (clk),
    .enable     (refining && refine_count == 6'(CORRECT_CHANGE)),
    .test_enable(scan_en),
    .gated_clk  (delay_refined_clk)
  );

  clock_gate u_applied_change_gate (
    .clk        (clk),
    .enable     (refining && refine_count == 6'(CORRECT_CHANGE + 1)),
    .test_enable(scan_en),
    .gated_clk  (applied_change_clk)
  );

  always_ff @(posedge delay_refined_clk) begin
    delay_refined_register <= delay_refined;
  end

  always_ff @(posedge applied_change_clk) begin
    applied_change <= 17'(delay_refined_register) - 17'($signed(delay));
  end

  // Tap correction x' = x - z dtau, one tap a cycle: read z, operand register, two multiplier
  // stages, then subtract from x, read from the best taps a cycle ahead, round and saturate
  logic [3:0] correct_stage_index [5];
  logic signed [17:0] correct_x_i;
  logic signed [17:0] correct_x_q;

  // Round by 12 bits half away from zero
  // x 2^12 has no bits below the shift, so each rounding constant joins x and each candidate is one
  // subtraction; the sign of the difference picks one.
  function automatic logic signed [17:0] round_correction(input logic signed [17:0] x,
                                                         input logic signed [40:0] product);
    logic signed [42:0] value;
    logic signed [42:0] value_up;
    logic signed [42:0] value_down;
    logic signed [30:0] rounded;
    value = (43'(x) <<< DELAY_FRACTION) - 43'(product);
    value_up = 43'($signed({x, 12'h800})) - 43'(product);
    value_down = 43'($signed({x, 12'h7FF})) - 43'(product);
    rounded = value[42] ? 31'(value_down >>> DELAY_FRACTION) : 31'(value_up >>> DELAY_FRACTION);
    if (rounded > 31'sd131071)
      return 18'sd131071;
    if (rounded < -31'sd131072)
      return -18'sd131072;
    return rounded[17:0];
  endfunction

  assign correct_first_next = refining && refine_count >= 6'(CORRECT_FIRST) && refine_count < 6'(CORRECT_FIRST + 16);
  assign correct_count_next = correct_stage[0] ? correct_count + 4'd1 : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_stage <= '0;
      correct_count <= '0;
    end else begin
      correct_stage[0] <= correct_first_next;
      correct_stage[4:1] <= correct_stage[3:0];
      correct_count <= correct_count_next;
    end
  end

  always_ff @(posedge clk) begin
    correct_stage_index[0] <= correct_count;
    for (int stage = 1; stage < 5; stage++)
      correct_stage_index[stage] <= correct_stage_index[stage - 1];
  end

  logic correct_x_clk;

  clock_gate u_correct_x_gate (
    .clk        (clk),
    .enable     (correct_stage[3]),
    .test_enable(scan_en),
    .gated_clk  (correct_x_clk)
  );

  always_ff @(posedge correct_x_clk) begin
    correct_x_i <= correct_tap[35:18];
    correct_x_q <= correct_tap[17:0];
  end

  assign bank_correct = correct_stage[1];
  assign correct_read = correct_stage[3];
  assign correct_index = correct_stage_index[2];
  assign correct_write = correct_stage[4];
  assign correct_write_index = correct_stage_index[3];
  assign corrected = {round_correction(correct_x_i, bank_product[0]), round_correction(correct_x_q, bank_product[1])};

  always_comb begin
    refining_next = refining;
    refine_count_next = refine_count;
    if (refine_finish) begin
      if (!skipped) begin
        refining_next = 1'b1;
        refine_count_next = 6'd1;
      end
    end else if (refining) begin
      refine_count_next = refine_count + 6'd1;
      if (refine_count == 6'(CORRECT_DONE)) begin
        refining_next = 1'b0;
        refine_count_next = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refining <= 1'b0;
      refine_count <= '0;
      refine_done <= 1'b0;
      refine_skipped <= 1'b0;
      refine_clamped <= 1'b0;
      refine_change <= '0;
    end else begin
      refine_done <= 1'b0;
      refining <= refining_next;
      refine_count <= refine_count_next;
      if (refine_finish) begin
        if (skipped) begin
          refine_done <= 1'b1;
          refine_skipped <= 1'b1;
          refine_clamped <= 1'b0;
          refine_change <= '0;
        end
      end else if (refining) begin
        if (refine_count == 6'd18) begin
          refine_skipped <= 1'b0;
          refine_clamped <= step_magnitude > 29'(half_grid);
          if (step_magnitude > 29'(half_grid))
            refine_change <= numerator[GN_BITS-1] ? half_grid : -half_grid;
          else
            refine_change <= numerator[GN_BITS-1] ? step_magnitude[16:0] : -step_magnitude[16:0];
        end
        if (refine_count == 6'(CORRECT_DONE))
          refine_done <= 1'b1;
      end
    end
  end

  // Load start apart from the writes of b and x
  // A hit of b or x wins over the clear of solve_saturated at load_start, and no run has reached
  // the cycle in which the two meet. Check in every run that they never meet.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(load_start && (load_write || sweep_valid[5])))
    else $error("update unit: load_start in a cycle that writes b or x");
endmodule
