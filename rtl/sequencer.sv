// Estimate sequencer
module sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        win_waiting,
  input  logic        win_half,
  input  logic [8:0]  win_pilot_start,
  input  logic [7:0]  win_skipped,
  output logic        win_take,
  output logic        win_release,
  input  logic [31:0] ctrl_reg [16],
  input  logic [3:0]  hyp_count,
  input  logic [18:0] hyp_entry [12],
  input  logic [7:0]  gram_valid,
  input  logic        gram_write,
  input  logic [1:0]  pilot_copy,
  input  logic        bad_packet,
  output logic        est_start,
  output logic        hist_rd_en,
  output logic [9:0]  hist_rd_index,
  input  logic [31:0] hist_rd_data [4],
  output logic        pilot_rd_en_a,
  output logic        pilot_rd_en_b,
  output logic [7:0]  pilot_rd_addr_a,
  output logic [7:0]  pilot_rd_addr_b,
  input  logic [63:0] pilot_rd_data_a,
  input  logic [63:0] pilot_rd_data_b,
  output logic        gram_rd_en,
  output logic [7:0]  gram_rd_addr,
  output logic        farrow_in_valid,
  output logic [31:0] farrow_x_m1,
  output logic [31:0] farrow_x_0,
  output logic [31:0] farrow_x_p1,
  output logic [31:0] farrow_x_p2,
  output logic [11:0] farrow_mu,
  input  logic [31:0] farrow_y,
  input  logic [31:0] farrow_dy,
  output logic [1:0]  feed_source,
  output logic [2:0]  feed_stream,
  output logic        feed_valid,
  output logic        feed_conjugate,
  output logic        feed_select,
  output logic        feed_first,
  output logic        feed_capture,
  output logic        feed_broadcast_line,
  output logic        feed_line_push,
  output logic [31:0] feed_line_sample,
  output logic [31:0] feed_line_delayed,
  output logic [31:0] feed_line_slope,
  output logic [31:0] feed_broadcast,
  output logic        feed_tap_write,
  output logic [4:0]  feed_tap_index,
  output logic [31:0] feed_tap_value,
  input  logic [31:0] direction,
  output logic [31:0] threshold,
  output logic [4:0]  max_iterations,
  output logic [4:0]  b_shift,
  output logic [31:0] gn_floor,
  output logic [15:0] grid_step,
  output logic        load_start,
  input  logic        load_done,
  output logic        solve_start,
  input  logic        solve_read,
  input  logic [4:0]  solve_index,
  input  logic        solve_done,
  input  logic [4:0]  solve_iterations,
  input  logic        solve_early_end,
  input  logic        solve_converged,
  input  logic [39:0] solve_cost,
  output logic        copy_start,
  output logic        tap_load_start,
  output logic        refine_start,
  output logic        refine_derivative,
  output logic [15:0] refine_delay,
  input  logic [31:0] derivative,
  input  logic        correct_read,
  input  logic [3:0]  correct_index,
  output logic        refine_sum,
  output logic [1:0]  refine_phase,
  output logic [31:0] refine_sample,
  output logic        refine_finish,
  input  logic        refine_done,
  input  logic        refine_skipped,
  input  logic        refine_clamped,
  input  logic [16:0] refine_change,
  input  logic        solve_saturated,
  input  logic        correction_saturated,
  output logic [3:0]  best_read_index,
  input  logic [35:0] best_read_data,
  output logic        result_start,
  output logic [15:0] result_seq,
  output logic [7:0]  result_skipped,
  output logic [3:0]  result_best_hyp,
  output logic [3:0]  result_hyp_count,
  output logic [15:0] result_delay,
  output logic [15:0] result_flags,
  output logic [4:0]  result_best_iters,
  output logic [1:0]  result_gn_steps,
  output logic [39:0] result_cost,
  output logic [59:0] result_iter_counts,
  input  logic        result_busy,
  input  logic        monitor_write_enable,
  input  logic [5:0]  monitor_write_address
);
  // Control register addresses
  localparam int THRESH = 3;
  localparam int MAX_ITER = 4;
  localparam int B_SHIFT = 5;
  localparam int GN_STEPS = 6;
  localparam int GN_FLOOR = 7;
  localparam int GRID_STEP = 8;

  // Flag bits
  localparam int EARLY_END = 0;
  localparam int GRID_INVALID = 1;
  localparam int GRAM_WRITTEN = 2;
  localparam int GN_SKIPPED = 3;
  localparam int GN_CLAMPED = 4;
  localparam int FRAMES_SKIPPED = 5;
  localparam int BAD_PACKET = 6;
  localparam int NO_HYPOTHESIS = 7;
  localparam int CONVERGED = 8;
  localparam int TAPS_SATURATED = 9;

  // Correlation pass, in cycles from the pass start
  localparam int PASS_LAST_READ = 260;
  localparam int PASS_FIRST_PUSH = 4;
  localparam int PASS_LAST_PUSH = 266;
  localparam int PASS_FIRST_PRODUCT = 11;
  localparam int PASS_REFERENCE_READ = 8;
  localparam int PASS_END = 267;
  localparam int RESULTS_READY = 6;

  // Gauss-Newton passes, in cycles or slots from the pass start
  // D is pushed into the sample line DERIVATIVE_LAG slots after its slope products, and the
  // correlation of D starts once the line holds D[0] to D[7].
  localparam int GN_SAMPLES = 263;
  localparam int GN_SLOT_OFFSET = 6;
  localparam int GN_CLEAR = 8;
  localparam int DERIVATIVE_LAG = 3;
  localparam int CORRELATE_SLOT = GN_SLOT_OFFSET + DERIVATIVE_LAG + 7;
  localparam int DERIVATIVE_END = 4 * (GN_SLOT_OFFSET + GN_SAMPLES + DERIVATIVE_LAG - 1) + 2 + 5;
  localparam int TAPS_FIRST = 2;
  localparam int RESIDUAL_FINISH = 5 * (GN_SLOT_OFFSET + GN_SAMPLES + 1) + 11;
  localparam logic [2:0] STREAM_SLOPE = 3'd2;

  // Register-file entry of p[0]
  localparam logic [5:0] P0_ENTRY = 6'd32;
  localparam int TAIL_LIMIT = 40;

  localparam logic [1:0] SOURCE_SAMPLES = 2'd0;
  localparam logic [1:0] SOURCE_GRAM = 2'd1;
  localparam logic [1:0] SOURCE_STREAMS = 2'd2;

  if (LANES != 8) begin : g_unsupported
    $error("sequencer: LANES = %0d is not supported, only 8", LANES);
  end

  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    CORRELATE,
    LOAD,
    SOLVE,
    COPY,
    REFINE,
    REFINE_LOAD,
    REFINE_SOLVE,
    REFINE_TAPS,
    RESIDUAL,
    REFINE_WAIT,
    REPORT
  } state_t;

  state_t state;

  // Estimate configuration, sampled at the start
  logic        half;
  logic [8:0]  pilot_start;
  logic [7:0]  skipped;
  logic [3:0]  hypotheses;
  logic [18:0] table_entry [12];
  logic [1:0]  gn_steps_limit;
  logic        copy_a;
  logic        copy_b;
  logic        bad;
  logic        sample_copy;

  // Estimate progress
  logic [3:0]  hypothesis;
  logic [2:0]  grid;
  logic signed [15:0] delay;
  logic [15:0] flags;
  logic [59:0] iteration_counts;
  logic        have_best;
  logic [3:0]  best_hypothesis;
  logic [39:0] best_cost;
  logic [4:0]  best_iterations;
  logic        best_converged;
  logic signed [15:0] best_delay;
  logic [2:0]  best_grid;
  logic        copy_pending;
  logic [15:0] sequence_number;
  logic [1:0]  steps_taken;
  logic        written;

  // Counters
  localparam int COUNT_BITS = 11;
  logic [COUNT_BITS-1:0] count;
  logic        pass;
  logic [1:0]  step;

  // Start an estimate
  assign est_start = state == IDLE && win_waiting && !result_busy;
  assign win_take = est_start;

  logic config_clk;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (est_start),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    half           <= win_half;
    pilot_start    <= win_pilot_start;
    skipped        <= win_skipped;
    hypotheses     <= (hyp_count > 4'd12) ? 4'd12 : hyp_count;
    table_entry    <= hyp_entry;
    threshold      <= ctrl_reg[THRESH];
    max_iterations <= ctrl_reg[MAX_ITER][4:0];
    b_shift        <= ctrl_reg[B_SHIFT][4:0];
    gn_steps_limit <= ctrl_reg[GN_STEPS][1:0];
    gn_floor       <= ctrl_reg[GN_FLOOR];
    grid_step      <= ctrl_reg[GRID_STEP][15:0];
    bad            <= bad_packet;
  end

  always_ff @(posedge clk) begin
    if (sample_copy) begin
      copy_a <= pilot_copy[0];
      copy_b <= pilot_copy[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_copy <= 1'b0;
    else
      sample_copy <= est_start;
  end

  // Hypothesis fields
  logic [18:0] entry;
  logic [2:0]  entry_grid;
  logic signed [15:0] entry_delay;

  assign entry = (hypothesis < 4'd12) ? table_entry[hypothesis] : '0;
  assign entry_grid = entry[18:16];
  assign entry_delay = entry[15:0];

  // Farrow position: output m uses reference samples n-1 to n+2, n = m + whole
  logic signed [16:0] offset;
  logic signed [4:0]  whole;
  logic [11:0]        fraction;

  assign offset = -17'(delay);
  assign whole = 5'(offset >>> 12);
  assign fraction = offset[11:0];
  assign farrow_mu = fraction;

  // Reference streams: antenna A samples and antenna B's window for the Farrow
  logic        read_a;
  logic        read_b;
  logic        read_b_tick;
  logic [1:0]  a_low;
  logic [1:0]  a_valid;
  logic [1:0]  b_low;
  logic [1:0]  b_inside;
  logic [1:0]  b_valid;
  logic [31:0] reference_a;
  logic [31:0] window [4];
  logic [9:0]  window_count;
  logic signed [10:0] b_position;
  logic [8:0]  a_position;
  logic [8:0]  read_a_index;

  // Read positions are counters, so no adder lies between the count and the memory pins
  logic [8:0] history_position;

  always_ff @(posedge clk) begin
    // Antenna B's position keeps counting into the second correlation pass, because its reads
    // start in the last cycle of the first.
    if (count == '0) begin
      b_position <= (state == CORRELATE && pass) ? b_position + 11'(read_b_tick)
                                                 : 11'(whole) - 11'sd1 + 11'(read_b_tick);
      a_position <= 9'(read_a);
      history_position <= pilot_start + 9'(hist_rd_en ? 4 : 0);
    end else begin
      b_position <= b_position + 11'(read_b_tick);
      a_position <= a_position + 9'(read_a);
      history_position <= history_position + 9'(hist_rd_en ? 4 : 0);
    end
  end

  assign read_a_index = (count == '0) ? 9'd0 : a_position;
  assign pilot_rd_en_a = read_a;
  assign pilot_rd_addr_a = {copy_a, read_a_index[7:1]};
  assign pilot_rd_en_b = read_b_tick && b_position >= 0 && b_position <= 11'sd255;
  assign pilot_rd_addr_b = {copy_b, b_position[7:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= '0;
      b_valid <= '0;
    end else begin
      a_valid <= {a_valid[0], read_a};
      b_valid <= {b_valid[0], read_b_tick};
    end
  end

  always_ff @(posedge clk) begin
    a_low    <= {a_low[0], read_a_index[0]};
    b_low    <= {b_low[0], b_position[0]};
    b_inside <= {b_inside[0], pilot_rd_en_b};
  end

  logic reference_a_clk;
  logic window_clk;

  clock_gate u_reference_a_gate (
    .clk        (clk),
    .enable     (a_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (reference_a_clk)
  );

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (b_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge reference_a_clk) begin
    reference_a <= a_low[1] ? pilot_rd_data_a[63:32] : pilot_rd_data_a[31:0];
  end

  always_ff @(posedge window_clk) begin
    window[0] <= window[1];
    window[1] <= window[2];
    window[2] <= window[3];
    window[3] <= b_inside[1] ? (b_low[1] ? pilot_rd_data_b[63:32] : pilot_rd_data_b[31:0]) : 32'd0;
  end

  // Count window entries; the Farrow starts once four samples are in
  always_ff @(posedge clk) begin
    if (count == '0)
      window_count <= '0;
    else if (b_valid[1])
      window_count <= window_count + 10'd1;
  end

  logic window_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_shifted <= 1'b0;
    else
      window_shifted <= b_valid[1] && window_count >= 10'd3;
  end

  assign farrow_in_valid = window_shifted;
  assign farrow_x_m1 = window[0];
  assign farrow_x_0 = window[1];
  assign farrow_x_p1 = window[2];
  assign farrow_x_p2 = window[3];

  assign hist_rd_index = {half, (count == '0) ? pilot_start : history_position};

  // History reads and the four-sample holding register
  logic [3:0]  hist_valid;
  logic [31:0] holding [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hist_valid <= '0;
    else
      hist_valid <= {hist_valid[2:0], hist_rd_en};
  end

  logic holding_clk;

  clock_gate u_holding_gate (
    .clk        (clk),
    .enable     (hist_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= hist_rd_data;
  end

  // Correlation and Gauss-Newton schedules
  // Both Gauss-Newton passes count slots of four (pass 1) or five (pass 3) cycles from the pass
  // start. The Farrow gives the delayed reference and slope of sample m in phase 0 of slot m + 6,
  // so model sample s is handled in slot s + 6.
  logic        correlate;
  logic        refine;
  logic        residual;
  logic [9:0]  product_index;
  logic [2:0]  gn_phase_next;
  logic [2:0]  gn_phase_register;
  logic [8:0]  gn_slot_next;
  logic [8:0]  gn_slot_register;
  logic [2:0]  gn_phase;
  logic [8:0]  gn_slot;
  logic [8:0]  gn_sample;
  logic        gn_streaming;
  logic        line_clear;

  assign correlate = state == CORRELATE;
  assign refine = state == REFINE;
  assign residual = state == RESIDUAL;
  assign product_index = 10'(count - COUNT_BITS'(PASS_FIRST_PRODUCT));

  // Slot and phase of the current cycle; both start at zero with the count
  assign gn_phase = (count == '0) ? 3'd0 : gn_phase_register;
  assign gn_slot = (count == '0) ? 9'd0 : gn_slot_register;

  always_comb begin
    if (gn_phase == (residual ? 3'd4 : 3'd3)) begin
      gn_phase_next = 3'd0;
      gn_slot_next = gn_slot + 9'd1;
    end else begin
      gn_phase_next = gn_phase + 3'd1;
      gn_slot_next = gn_slot;
    end
  end

  always_ff @(posedge clk) begin
    gn_phase_register <= gn_phase_next;
    gn_slot_register <= gn_slot_next;
  end

  // Model sample of the slot, valid from slot 5 on
  assign gn_sample = gn_slot - 9'(GN_SLOT_OFFSET);
  assign gn_streaming = gn_slot >= 9'(GN_SLOT_OFFSET);
  assign line_clear = (refine || residual) && count >= COUNT_BITS'(GN_CLEAR) && count < COUNT_BITS'(GN_CLEAR + 7);

  always_comb begin
    hist_rd_en = 1'b0;
    read_a = 1'b0;
    read_b_tick = 1'b0;

    if (correlate) begin
      if (count[1:0] == 2'd0 && count <= COUNT_BITS'(PASS_LAST_READ)) begin
        hist_rd_en = 1'b1;
      end
      if (!pass && count >= COUNT_BITS'(PASS_REFERENCE_READ) && count < COUNT_BITS'(PASS_REFERENCE_READ + 256)) begin
        read_a = 1'b1;
      end
      // Start antenna B's reads in the last cycle of the first pass, to cover the Farrow's latency
      if (pass ? count <= COUNT_BITS'(257) : count == COUNT_BITS'(PASS_END - 1)) begin
        read_b_tick = 1'b1;
      end
    end

    // Pass 1: antenna A's reference ten samples behind the Farrow, for the correlation of D
    if (refine) begin
      read_b_tick = gn_phase == 3'd1 && gn_slot < 9'd259;
      read_a = gn_phase == 3'd2 && gn_slot >= 9'(CORRELATE_SLOT - 1) && gn_slot < 9'(CORRELATE_SLOT - 1 + 256);
    end

    // Pass 3: the references and the Farrow in step, four samples of the window every fourth slot
    if (residual) begin
      read_b_tick = gn_phase == 3'd3 && gn_slot < 9'd259;
      read_a = gn_phase == 3'd2 && gn_slot >= 9'(GN_SLOT_OFFSET - 1) && gn_slot < 9'(GN_SLOT_OFFSET - 1 + 256);
      hist_rd_en = gn_phase == 3'd0 && gn_streaming && gn_sample[1:0] == 2'd0 && gn_sample < 9'(GN_SAMPLES);
    end
  end

  // Antenna B's delayed reference, held back by DERIVATIVE_LAG samples behind the slope, so that
  // the oldest entry of the lanes' delayed line is the sample that D is correlated with
  logic [31:0] delayed_held [DERIVATIVE_LAG];
  logic        delayed_held_clk;

  clock_gate u_delayed_held_gate (
    .clk        (clk),
    .enable     (refine && gn_phase == 3'd0 && gn_streaming),
    .test_enable(scan_en),
    .gated_clk  (delayed_held_clk)
  );

  always_ff @(posedge delayed_held_clk) begin
    delayed_held[0] <= (gn_sample < 9'd256) ? farrow_y : 32'd0;
    for (int index = 1; index < DERIVATIVE_LAG; index++)
      delayed_held[index] <= delayed_held[index - 1];
  end

  // Lane feed
  logic [1:0] solve_valid;
  logic [4:0] solve_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      solve_valid <= '0;
    else
      solve_valid <= {solve_valid[0], solve_read};
  end

  always_ff @(posedge clk) begin
    solve_column <= solve_index;
  end

  always_comb begin
    feed_source = SOURCE_SAMPLES;
    feed_stream = 3'd0;
    feed_valid = 1'b0;
    feed_conjugate = 1'b0;
    feed_select = 1'b0;
    feed_first = 1'b0;
    feed_capture = 1'b0;
    feed_broadcast_line = 1'b0;
    feed_line_push = 1'b0;
    feed_line_sample = '0;
    feed_line_delayed = '0;
    feed_line_slope = '0;
    feed_broadcast = direction;

    if (correlate) begin
      feed_line_push = count >= COUNT_BITS'(PASS_FIRST_PUSH) && count <= COUNT_BITS'(PASS_LAST_PUSH);
      feed_line_sample = holding[count[1:0]];
      feed_broadcast = pass ? farrow_y : reference_a;
      feed_valid = count >= COUNT_BITS'(PASS_FIRST_PRODUCT) && count <= COUNT_BITS'(PASS_LAST_PUSH);
      feed_conjugate = 1'b1;
      feed_select = pass;
      feed_first = product_index == 10'd0;
    end else if (solve_valid[0]) begin
      feed_source = SOURCE_GRAM;
      feed_valid = 1'b1;
      feed_select = solve_column[4];
      feed_first = solve_column[3:0] == 4'd0;
    end else if (refine) begin
      // Pass 1: the slope into the slope line, D into the sample line, then per slot the slope
      // products into the captured product and D correlated with both references
      feed_line_push = line_clear || (gn_phase == 3'd0 && gn_streaming && gn_sample < 9'(GN_SAMPLES + DERIVATIVE_LAG));
      if (!line_clear) begin
        feed_line_slope = (gn_sample < 9'd256) ? farrow_dy : 32'd0;
        feed_line_sample = derivative;
        feed_line_delayed = delayed_held[DERIVATIVE_LAG - 1];
      end
      feed_broadcast = reference_a;
      if (gn_phase == 3'd0) begin
        feed_source = SOURCE_STREAMS;
        feed_stream = STREAM_SLOPE;
        feed_capture = 1'b1;
        feed_valid = gn_streaming && gn_sample < 9'(GN_SAMPLES);
      end else if (gn_phase == 3'd1 || gn_phase == 3'd2) begin
        feed_conjugate = 1'b1;
        feed_valid = gn_streaming && gn_sample >= 9'(DERIVATIVE_LAG + 7)
                   && gn_sample < 9'(GN_SAMPLES + DERIVATIVE_LAG);
        feed_select = gn_phase == 3'd2;
        feed_first = gn_sample == 9'(DERIVATIVE_LAG + 7);
        feed_broadcast_line = gn_phase == 3'd2;
      end
    end else if (residual) begin
      // Pass 3: five streams a slot, the model into accumulator 0, slope and S z into accumulator 1
      feed_source = SOURCE_STREAMS;
      feed_line_push = line_clear || (gn_phase == 3'd0 && gn_streaming && gn_sample < 9'(GN_SAMPLES));
      if (!line_clear && gn_sample < 9'd256) begin
        feed_line_sample = reference_a;
        feed_line_delayed = farrow_y;
        feed_line_slope = farrow_dy;
      end
      feed_valid = gn_streaming && gn_sample < 9'(GN_SAMPLES);
      feed_stream = gn_phase;
      feed_select = gn_phase >= 3'd2;
      feed_first = gn_phase == 3'd0 || gn_phase == 3'd2;
    end
  end

  // Taps for Gauss-Newton: x from the best taps, narrowed like a register-file read, then z from
  // the register file's narrowed read
  logic [31:0] narrowed_tap;

  regfile_narrow u_narrow_i (.value(best_read_data[35:18]), .narrowed(narrowed_tap[31:16]));
  regfile_narrow u_narrow_q (.value(best_read_data[17:0]), .narrowed(narrowed_tap[15:0]));

  assign best_read_index = correct_read ? correct_index : count[3:0];

  always_comb begin
    feed_tap_write = 1'b0;
    feed_tap_index = {1'b0, count[3:0]};
    feed_tap_value = narrowed_tap;
    if (refine && count < COUNT_BITS'(16)) begin
      feed_tap_write = 1'b1;
    end else if (state == REFINE_TAPS && count >= COUNT_BITS'(TAPS_FIRST) && count < COUNT_BITS'(TAPS_FIRST + 16)) begin
      feed_tap_write = 1'b1;
      feed_tap_index = {1'b1, 4'(count - COUNT_BITS'(TAPS_FIRST))};
      feed_tap_value = direction;
    end
  end

  // Gram reads follow the update unit
  assign gram_rd_en = solve_read;
  assign gram_rd_addr = {grid, solve_index};

  // Gauss-Newton strobes, summed across the lanes one component a cycle; decoded a cycle early and
  // registered, because they steer the update unit's adder tree. Pass 1 sums D (codes 2 and 3) six
  // and seven cycles after its slope products; pass 3 sums the model (codes 0 and 1) and w (codes
  // 2 and 3) six cycles after their last products.
  logic       sum_next;
  logic [1:0] sum_code;
  logic [8:0] sum_sample;

  assign sum_sample = gn_slot - 9'(GN_SLOT_OFFSET + 1);

  always_comb begin
    sum_next = 1'b0;
    sum_code = 2'd0;
    if (refine && gn_slot >= 9'(GN_SLOT_OFFSET + 1) && sum_sample < 9'(GN_SAMPLES)) begin
      sum_next = gn_phase == 3'd1 || gn_phase == 3'd2;
      sum_code = (gn_phase == 3'd1) ? 2'd2 : 2'd3;
    end
    if (residual && gn_slot >= 9'(GN_SLOT_OFFSET + 1) && sum_sample < 9'(GN_SAMPLES)) begin
      sum_next = gn_phase != 3'd2;
      case (gn_phase)
        3'd0: sum_code = 2'd0;
        3'd1: sum_code = 2'd1;
        3'd3: sum_code = 2'd2;
        default: sum_code = 2'd3;
      endcase
    end
  end

  logic [1:0] sample_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      refine_sum <= 1'b0;
    else
      refine_sum <= sum_next;
  end

  always_ff @(posedge clk) begin
    refine_phase <= sum_code;
    sample_slot <= sum_sample[1:0];
  end

  assign refine_sample = holding[sample_slot];
  assign refine_start = (refine || residual) && count == '0;
  assign refine_derivative = refine;
  assign refine_finish = residual && count == COUNT_BITS'(RESIDUAL_FINISH);
  assign refine_delay = delay;

  // Result fields
  assign result_seq = sequence_number;
  assign result_skipped = skipped;
  assign result_best_hyp = best_hypothesis;
  assign result_hyp_count = hypotheses;
  assign result_delay = have_best ? 16'(delay) : 16'd0;
  assign result_best_iters = best_iterations;
  assign result_gn_steps = steps_taken;
  assign result_cost = best_cost;
  assign result_iter_counts = iteration_counts;
  assign result_flags = flags | 16'(written) << GRAM_WRITTEN | 16'(skipped != 8'd0) << FRAMES_SKIPPED
                      | 16'(bad) << BAD_PACKET | 16'(!have_best) << NO_HYPOTHESIS
                      | 16'(have_best && best_converged) << CONVERGED;
  assign result_start = state == REPORT && !result_busy;
  assign win_release = result_start;

  // Gram writes during the estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      written <= 1'b0;
    else if (est_start)
      written <= gram_write;
    else if (state != IDLE && gram_write)
      written <= 1'b1;
  end

  // Main sequence
  logic new_best;
  assign new_best = !have_best || solve_cost > best_cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      count           <= '0;
      pass            <= 1'b0;
      step            <= '0;
      hypothesis      <= '0;
      grid            <= '0;
      delay           <= '0;
      flags           <= '0;
      have_best       <= 1'b0;
      best_hypothesis <= '0;
      best_cost       <= '0;
      best_iterations <= '0;
      best_converged  <= 1'b0;
      best_delay      <= '0;
      best_grid       <= '0;
      copy_pending    <= 1'b0;
      copy_start      <= 1'b0;
      tap_load_start  <= 1'b0;
      steps_taken     <= '0;
      load_start      <= 1'b0;
      solve_start     <= 1'b0;
    end else begin
      copy_start     <= 1'b0;
      tap_load_start <= 1'b0;
      load_start     <= 1'b0;
      solve_start    <= 1'b0;
      count <= count + 1'b1;

      case (state)
        IDLE: begin
          if (est_start) begin
            state            <= NEXT;
            hypothesis       <= '0;
            flags            <= '0;
            have_best        <= 1'b0;
            best_hypothesis  <= '0;
            best_cost        <= '0;
            best_iterations  <= '0;
            best_converged   <= 1'b0;
            copy_pending     <= 1'b0;
            steps_taken      <= '0;
          end
        end

        // Next hypothesis, skipping those on an invalid grid point
        NEXT: begin
          count <= '0;
          pass  <= 1'b0;
          if (hypothesis >= hypotheses) begin
            if (copy_pending) begin
              copy_start   <= 1'b1;
              copy_pending <= 1'b0;
              state        <= COPY;
            end else if (have_best && gn_steps_limit != 2'd0) begin
              state <= REFINE;
              step  <= '0;
              delay <= best_delay;
              grid  <= best_grid;
            end else begin
              state <= REPORT;
              delay <= best_delay;
            end
          end else if (!gram_valid[entry_grid]) begin
            flags[GRID_INVALID] <= 1'b1;
            hypothesis <= hypothesis + 4'd1;
          end else begin
            grid  <= entry_grid;
            delay <= entry_delay;
            state <= CORRELATE;
            if (copy_pending) begin
              copy_start   <= 1'b1;
              copy_pending <= 1'b0;
            end
          end
        end

        // Two passes: antenna A, then antenna B through the Farrow
        CORRELATE: begin
          if (!pass && count == COUNT_BITS'(PASS_END - 1)) begin
            pass  <= 1'b1;
            count <= '0;
          end else if (pass && count == COUNT_BITS'(PASS_LAST_PUSH + RESULTS_READY)) begin
            load_start <= 1'b1;
            state      <= LOAD;
          end
        end

        LOAD: begin
          if (load_done) begin
            solve_start <= 1'b1;
            state       <= SOLVE;
          end
        end

        SOLVE: begin
          if (solve_done) begin
            if (solve_early_end)
              flags[EARLY_END] <= 1'b1;
            if (new_best) begin
              have_best       <= 1'b1;
              best_hypothesis <= hypothesis;
              best_cost       <= solve_cost;
              best_iterations <= solve_iterations;
              best_converged  <= solve_converged;
              best_delay      <= delay;
              best_grid       <= grid;
              copy_pending    <= 1'b1;
            end
            hypothesis <= hypothesis + 4'd1;
            state      <= NEXT;
          end
        end

        COPY: begin
          if (count == COUNT_BITS'(18)) begin
            if (have_best && gn_steps_limit != 2'd0) begin
              state <= REFINE;
              step  <= '0;
              count <= '0;
              delay <= best_delay;
              grid  <= best_grid;
            end else begin
              state <= REPORT;
              delay <= best_delay;
            end
          end
        end

        // Pass 1: D and c = S^H D
        REFINE: begin
          if (count == COUNT_BITS'(DERIVATIVE_END)) begin
            load_start <= 1'b1;
            state      <= REFINE_LOAD;
          end
        end

        // Pass 2: G z = c at the best grid point; its cost and iterations are not reported
        REFINE_LOAD: begin
          if (load_done) begin
            solve_start <= 1'b1;
            state       <= REFINE_SOLVE;
          end
        end

        REFINE_SOLVE: begin
          if (solve_done) begin
            tap_load_start <= 1'b1;
            count          <= '0;
            state          <= REFINE_TAPS;
          end
        end

        REFINE_TAPS: begin
          if (count == COUNT_BITS'(TAPS_FIRST + 15)) begin
            count <= '0;
            state <= RESIDUAL;
          end
        end

        // Pass 3: N and E', then the step and the tap correction in the update unit
        RESIDUAL: begin
          if (count == COUNT_BITS'(RESIDUAL_FINISH))
            state <= REFINE_WAIT;
        end

        REFINE_WAIT: begin
          if (refine_done) begin
            count <= '0;
            if (refine_skipped) begin
              flags[GN_SKIPPED] <= 1'b1;
              state <= REPORT;
            end else begin
              if (refine_clamped)
                flags[GN_CLAMPED] <= 1'b1;
              delay <= saturating_add(delay, $signed(refine_change));
              steps_taken <= steps_taken + 2'd1;
              step <= step + 2'd1;
              state <= (step + 2'd1 >= gn_steps_limit) ? REPORT : REFINE;
            end
          end
        end

        REPORT: begin
          if (!result_busy)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Take the best solve's bound with its taps, and every correction's; both win over the clear
      if (copy_start)
        flags[TAPS_SATURATED] <= solve_saturated;
      if (correction_saturated)
        flags[TAPS_SATURATED] <= 1'b1;
    end
  end

  // Iteration count of each hypothesis, cleared at the start and written when its solve is done
  // Each slot is written through a constant index. The variable part-select this replaces was read
  // back as a negative offset when the RTL was converted for mutation testing.
  for (genvar slot = 0; slot < 12; slot++) begin : g_iteration_count
    logic       iterations_clk;
    logic [4:0] iterations;

    clock_gate u_iterations_gate (
      .clk        (clk),
      .enable     (est_start || (state == SOLVE && solve_done && hypothesis == 4'(slot))),
      .test_enable(scan_en),
      .gated_clk  (iterations_clk)
    );

    always_ff @(posedge iterations_clk or negedge rst_n) begin
      if (!rst_n)
        iterations <= '0;
      else if (est_start)
        iterations <= '0;
      else
        iterations <= solve_iterations;
    end

    assign iteration_counts[5 * slot +: 5] = iterations;
  end

  // Count the reported estimates
  logic sequence_number_clk;

  clock_gate u_sequence_number_gate (
    .clk        (clk),
    .enable     (result_start),
    .test_enable(scan_en),
    .gated_clk  (sequence_number_clk)
  );

  always_ff @(posedge sequence_number_clk or negedge rst_n) begin
    if (!rst_n)
      sequence_number <= '0;
    else
      sequence_number <= sequence_number + 16'd1;
  end

  function automatic logic signed [15:0] saturating_add(input logic signed [15:0] a, input logic signed [16:0] b);
    logic signed [16:0] sum;
    sum = 17'(a) + b;
    if (sum > 17'sd32767)
      return 16'sd32767;
    if (sum < -17'sd32768)
      return -16'sd32768;
    return sum[15:0];
  endfunction

  // Iteration tail bound
  // After the last Gram read of an iteration, p'[0] must be readable in the register file within
  // 40 cycles, unless the solve ended on p.Gp at or below zero. The counter serves only the check
  // and holds d - 1 in the cycle d after that read.
  logic       tail_waiting;
  logic [5:0] tail_cycles;
  logic       tail_closed;

  assign tail_closed = (monitor_write_enable && monitor_write_address == P0_ENTRY) || (solve_done && solve_early_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_waiting <= 1'b0;
      tail_cycles  <= '0;
    end else if (gram_rd_en && gram_rd_addr[4:0] == 5'd31) begin
      tail_waiting <= 1'b1;
      tail_cycles  <= '0;
    end else if (tail_waiting) begin
      if (tail_closed)
        tail_waiting <= 1'b0;
      else if (tail_cycles != 6'h3F)
        tail_cycles <= tail_cycles + 6'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(tail_waiting && tail_cycles >= 6'(TAIL_LIMIT)))
    else $error("sequencer: p'[0] not written within %0d cycles of the last Gram read", TAIL_LIMIT);
endmodule
