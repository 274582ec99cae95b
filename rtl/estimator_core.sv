// Estimator core
module estimator_core #(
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
  input  logic [63:0] gram_rd_data [4],
  output logic [63:0] est_data,
  output logic        est_last,
  output logic        est_valid,
  input  logic        est_ready
);
  // Sequencer to lane feed
  logic [1:0]  feed_source;
  logic [2:0]  feed_stream;
  logic        feed_valid;
  logic        feed_conjugate;
  logic        feed_select;
  logic        feed_first;
  logic        feed_capture;
  logic        feed_broadcast_line;
  logic        feed_line_push;
  logic [31:0] feed_line_sample;
  logic [31:0] feed_line_delayed;
  logic [31:0] feed_line_slope;
  logic [31:0] feed_broadcast;
  logic        feed_tap_write;
  logic [4:0]  feed_tap_index;
  logic [31:0] feed_tap_value;

  // Lane feed to lanes
  logic        lane_valid;
  logic        lane_conjugate;
  logic        lane_select;
  logic        lane_first;
  logic        lane_capture;
  logic [31:0] lane_a [LANES];
  logic [16:0] lane_a_sum [LANES];
  logic [49:0] lane_b [LANES];
  logic [79:0] lane_result [LANES][3];

  // Farrow
  logic        farrow_in_valid;
  logic [31:0] farrow_x_m1;
  logic [31:0] farrow_x_0;
  logic [31:0] farrow_x_p1;
  logic [31:0] farrow_x_p2;
  logic [11:0] farrow_mu;
  logic        farrow_out_valid;
  logic [31:0] farrow_y;
  logic [31:0] farrow_dy;

  // Sequencer to update unit
  logic [31:0] threshold;
  logic [4:0]  max_iterations;
  logic [4:0]  b_shift;
  logic [31:0] gn_floor;
  logic [15:0] grid_step;
  logic        load_start;
  logic        load_done;
  logic        solve_start;
  logic        solve_read;
  logic [4:0]  solve_index;
  logic        solve_done;
  logic [4:0]  solve_iterations;
  logic        solve_early_end;
  logic        solve_converged;
  logic [39:0] solve_cost;
  logic        copy_start;
  logic        tap_load_start;
  logic [31:0] direction;
  logic        refine_start;
  logic        refine_derivative;
  logic [15:0] refine_delay;
  logic [31:0] derivative;
  logic        correct_read;
  logic [3:0]  correct_index;
  logic        refine_sum;
  logic [1:0]  refine_phase;
  logic [31:0] refine_sample;
  logic        refine_finish;
  logic        refine_done;
  logic        refine_skipped;
  logic        refine_clamped;
  logic [16:0] refine_change;
  logic        solve_saturated;
  logic        correction_saturated;

  // Register file
  logic [5:0]  rf_read_address [6];
  logic [35:0] rf_read_data [6];
  logic [31:0] rf_read_narrow [6];
  logic        rf_write_enable [3];
  logic [5:0]  rf_write_address [3];
  logic [35:0] rf_write_data [3];

  // Best taps
  logic        best_write;
  logic [3:0]  best_index;
  logic [35:0] best_data;
  logic [3:0]  best_read_index;
  logic [35:0] best_read_data;
  logic [3:0]  tap_index;
  logic [35:0] tap_data;

  // Result packer
  logic        result_start;
  logic [15:0] result_seq;
  logic [7:0]  result_skipped;
  logic [3:0]  result_best_hyp;
  logic [3:0]  result_hyp_count;
  logic [15:0] result_delay;
  logic [15:0] result_flags;
  logic [4:0]  result_best_iters;
  logic [1:0]  result_gn_steps;
  logic [39:0] result_cost;
  logic [59:0] result_iter_counts;
  logic        result_busy;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .win_waiting          (win_waiting),
    .win_half             (win_half),
    .win_pilot_start      (win_pilot_start),
    .win_skipped          (win_skipped),
    .win_take             (win_take),
    .win_release          (win_release),
    .ctrl_reg             (ctrl_reg),
    .hyp_count            (hyp_count),
    .hyp_entry            (hyp_entry),
    .gram_valid           (gram_valid),
    .gram_write           (gram_write),
    .pilot_copy           (pilot_copy),
    .bad_packet           (bad_packet),
    .est_start            (est_start),
    .hist_rd_en           (hist_rd_en),
    .hist_rd_index        (hist_rd_index),
    .hist_rd_data         (hist_rd_data),
    .pilot_rd_en_a        (pilot_rd_en_a),
    .pilot_rd_en_b        (pilot_rd_en_b),
    .pilot_rd_addr_a      (pilot_rd_addr_a),
    .pilot_rd_addr_b      (pilot_rd_addr_b),
    .pilot_rd_data_a      (pilot_rd_data_a),
    .pilot_rd_data_b      (pilot_rd_data_b),
    .gram_rd_en           (gram_rd_en),
    .gram_rd_addr         (gram_rd_addr),
    .farrow_in_valid      (farrow_in_valid),
    .farrow_x_m1          (farrow_x_m1),
    .farrow_x_0           (farrow_x_0),
    .farrow_x_p1          (farrow_x_p1),
    .farrow_x_p2          (farrow_x_p2),
    .farrow_mu            (farrow_mu),
    .farrow_y             (farrow_y),
    .farrow_dy            (farrow_dy),
    .feed_source          (feed_source),
    .feed_stream          (feed_stream),
    .feed_valid           (feed_valid),
    .feed_conjugate       (feed_conjugate),
    .feed_select          (feed_select),
    .feed_first           (feed_first),
    .feed_capture         (feed_capture),
    .feed_broadcast_line  (feed_broadcast_line),
    .feed_line_push       (feed_line_push),
    .feed_line_sample     (feed_line_sample),
    .feed_line_delayed    (feed_line_delayed),
    .feed_line_slope      (feed_line_slope),
    .feed_broadcast       (feed_broadcast),
    .feed_tap_write       (feed_tap_write),
    .feed_tap_index       (feed_tap_index),
    .feed_tap_value       (feed_tap_value),
    .direction            (direction),
    .threshold            (threshold),
    .max_iterations       (max_iterations),
    .b_shift              (b_shift),
    .gn_floor             (gn_floor),
    .grid_step            (grid_step),
    .load_start           (load_start),
    .load_done            (load_done),
    .solve_start          (solve_start),
    .solve_read           (solve_read),
    .solve_index          (solve_index),
    .solve_done           (solve_done),
    .solve_iterations     (solve_iterations),
    .solve_early_end      (solve_early_end),
    .solve_converged      (solve_converged),
    .solve_cost           (solve_cost),
    .copy_start           (copy_start),
    .tap_load_start       (tap_load_start),
    .refine_start         (refine_start),
    .refine_derivative    (refine_derivative),
    .refine_delay         (refine_delay),
    .derivative           (derivative),
    .correct_read         (correct_read),
    .correct_index        (correct_index),
    .refine_sum           (refine_sum),
    .refine_phase         (refine_phase),
    .refine_sample        (refine_sample),
    .refine_finish        (refine_finish),
    .refine_done          (refine_done),
    .refine_skipped       (refine_skipped),
    .refine_clamped       (refine_clamped),
    .refine_change        (refine_change),
    .solve_saturated      (solve_saturated),
    .correction_saturated (correction_saturated),
    .best_read_index      (best_read_index),
    .best_read_data       (best_read_data),
    .result_start         (result_start),
    .result_seq           (result_seq),
    .result_skipped       (result_skipped),
    .result_best_hyp      (result_best_hyp),
    .result_hyp_count     (result_hyp_count),
    .result_delay         (result_delay),
    .result_flags         (result_flags),
    .result_best_iters    (result_best_iters),
    .result_gn_steps      (result_gn_steps),
    .result_cost          (result_cost),
    .result_iter_counts   (result_iter_counts),
    .result_busy          (result_busy),
    .monitor_write_enable (rf_write_enable[1]),
    .monitor_write_address(rf_write_address[1])
  );

  lane_feed #(.LANES(LANES)) u_lane_feed (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .source        (feed_source),
    .stream        (feed_stream),
    .valid         (feed_valid),
    .conjugate     (feed_conjugate),
    .select        (feed_select),
    .first         (feed_first),
    .capture       (feed_capture),
    .broadcast_line(feed_broadcast_line),
    .line_push     (feed_line_push),
    .line_sample   (feed_line_sample),
    .line_delayed  (feed_line_delayed),
    .line_slope    (feed_line_slope),
    .broadcast     (feed_broadcast),
    .gram_data     (gram_rd_data),
    .tap_write     (feed_tap_write),
    .tap_index     (feed_tap_index),
    .tap_value     (feed_tap_value),
    .lane_valid    (lane_valid),
    .lane_conjugate(lane_conjugate),
    .lane_select   (lane_select),
    .lane_first    (lane_first),
    .lane_capture  (lane_capture),
    .lane_a        (lane_a),
    .lane_a_sum    (lane_a_sum),
    .lane_b        (lane_b)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (lane_valid),
      .operand_a    (lane_a[lane]),
      .operand_a_sum(lane_a_sum[lane]),
      .operand_b    (lane_b[lane]),
      .conjugate    (lane_conjugate),
      .select       (lane_select),
      .first        (lane_first),
      .capture      (lane_capture),
      .result       (lane_result[lane])
    );
  end

  update_unit #(.LANES(LANES)) u_update_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .threshold       (threshold),
    .max_iterations  (max_iterations),
    .b_shift         (b_shift),
    .gn_floor        (gn_floor),
    .grid_step       (grid_step),
    .lane_result     (lane_result),
    .load_start      (load_start),
    .load_done       (load_done),
    .solve_start     (solve_start),
    .solve_read      (solve_read),
    .solve_index     (solve_index),
    .solve_done      (solve_done),
    .solve_iterations(solve_iterations),
    .solve_early_end (solve_early_end),
    .solve_converged (solve_converged),
    .solve_cost      (solve_cost),
    .copy_start      (copy_start),
    .tap_load_start  (tap_load_start),
    .best_write      (best_write),
    .best_index      (best_index),
    .best_data       (best_data),
    .direction       (direction),
    .refine_start    (refine_start),
    .refine_derivative(refine_derivative),
    .delay           (refine_delay),
    .derivative      (derivative),
    .correct_read    (correct_read),
    .correct_index   (correct_index),
    .correct_tap     (best_read_data),
    .refine_sum      (refine_sum),
    .refine_phase    (refine_phase),
    .refine_sample   (refine_sample),
    .refine_finish   (refine_finish),
    .refine_done     (refine_done),
    .refine_skipped  (refine_skipped),
    .refine_clamped  (refine_clamped),
    .refine_change   (refine_change),
    .solve_saturated (solve_saturated),
    .correction_saturated(correction_saturated),
    .rf_read_address (rf_read_address),
    .rf_read_data    (rf_read_data),
    .rf_read_narrow  (rf_read_narrow),
    .rf_write_enable (rf_write_enable),
    .rf_write_address(rf_write_address),
    .rf_write_data   (rf_write_data)
  );

  regfile u_regfile (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_addr  (rf_read_address),
    .rd_data  (rf_read_data),
    .rd_narrow(rf_read_narrow),
    .wr_en    (rf_write_enable),
    .wr_addr  (rf_write_address),
    .wr_data  (rf_write_data)
  );

  best_taps u_best_taps (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_en     (best_write),
    .wr_index  (best_index),
    .wr_data   (best_data),
    .rd_index_a(best_read_index),
    .rd_data_a (best_read_data),
    .rd_index_b(tap_index),
    .rd_data_b (tap_data)
  );

  farrow u_farrow (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (farrow_in_valid),
    .x_m1     (farrow_x_m1),
    .x_0      (farrow_x_0),
    .x_p1     (farrow_x_p1),
    .x_p2     (farrow_x_p2),
    .mu       (farrow_mu),
    .out_valid(farrow_out_valid),
    .y        (farrow_y),
    .dy       (farrow_dy)
  );

  result_pack u_result_pack (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (result_start),
    .seq        (result_seq),
    .skipped    (result_skipped),
    .best_hyp   (result_best_hyp),
    .hyp_count  (result_hyp_count),
    .delay      (result_delay),
    .flags      (result_flags),
    .best_iters (result_best_iters),
    .gn_steps   (result_gn_steps),
    .cost       (result_cost),
    .iter_counts(result_iter_counts),
    .tap_index  (tap_index),
    .tap_data   (tap_data),
    .busy       (result_busy),
    .est_data   (est_data),
    .est_last   (est_last),
    .est_valid  (est_valid),
    .est_ready  (est_ready)
  );

  // Estimate start apart from the copy and the corrections
  // The sequencer's load of bit 9 at copy_start and its set by a correction win over the clear at
  // est_start, and no run has reached the cycle in which they meet. best_write is high in every
  // cycle that writes a copy of x or a correction to best_taps, and so in every cycle of
  // correction_saturated. Check in every run that est_start never meets either.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(est_start && (copy_start || best_write)))
    else $error("estimator: est_start in a cycle with a copy or a correction");
endmodule
