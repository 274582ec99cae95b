// Flag arrival probe
module flag_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       sample_rst_n,
  input logic [3:0] state,
  input logic       load_start,
  input logic       load_write,
  input logic       solution_write,
  input logic       load_at_bound,
  input logic       solution_at_bound,
  input logic       solve_saturated,
  input logic       copy_start,
  input logic       correction_saturated,
  input logic       accept,
  input logic       est_start,
  input logic       flag
);
  longint edge_count;
  longint solve_hit_edge;
  longint correction_hit_edge;
  bit     in_reset;
  bit     in_sample_reset;
  logic [3:0] last_state;
  logic       last_flag;
  int         clear_meets;
  int         start_meets;

  initial begin
    edge_count = 0;
    solve_hit_edge = -1;
    correction_hit_edge = -1;
    in_reset = 1'b0;
    in_sample_reset = 1'b0;
    clear_meets = 0;
    start_meets = 0;
  end

  // Sample every signal as it stood before the edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    // State at the last edge before a core reset; the reset clears flags at once
    if (rst_n !== 1'b1 && !in_reset)
      $display("FLAG core reset at edge %0d: sequencer state %0d and flags[9] %b before it, solve_saturated %b",
               edge_count, last_state, last_flag, solve_saturated);
    in_reset <= rst_n !== 1'b1;

    // State at a sample reset, which the estimator does not see
    if (sample_rst_n !== 1'b1 && !in_sample_reset && edge_count > 0)
      $display("FLAG sample reset at edge %0d: sequencer state %0d, flags[9] %b, solve_saturated %b",
               edge_count, state, flag, solve_saturated);
    in_sample_reset <= sample_rst_n !== 1'b1;
    last_state <= state;
    last_flag <= flag;

    if (rst_n === 1'b1) begin
      // Hits of b or x since the load of b, and of a correction since the estimate's start
      if (load_start === 1'b1)
        solve_hit_edge <= -1;
      if (load_at_bound === 1'b1 || solution_at_bound === 1'b1)
        solve_hit_edge <= edge_count;
      if (est_start === 1'b1)
        correction_hit_edge <= -1;
      if (correction_saturated === 1'b1)
        correction_hit_edge <= edge_count;

      // Clears that meet a write of what they clear or a load of the flag
      if (load_start === 1'b1 && (load_write === 1'b1 || solution_write === 1'b1))
        clear_meets <= clear_meets + 1;
      if (est_start === 1'b1 && (copy_start === 1'b1 || correction_saturated === 1'b1))
        start_meets <= start_meets + 1;

      // Copy of the best solve's bound, and capture of word 0
      if (copy_start === 1'b1 && solve_hit_edge >= 0)
        $display("FLAG copy at edge %0d: last hit of b or x at %0d (+%0d), solve_saturated %b",
                 edge_count, solve_hit_edge, edge_count - solve_hit_edge, solve_saturated);
      if (accept === 1'b1 && correction_hit_edge >= 0)
        $display("FLAG capture at edge %0d: last correction hit at %0d (+%0d), flags[9] %b",
                 edge_count, correction_hit_edge, edge_count - correction_hit_edge, flag);
    end
  end

  final
    $display("FLAG meets: load_start with a write of b or x in %0d cycles, est_start with a copy or a correction in %0d",
             clear_meets, start_meets);
endmodule

bind estimator_core flag_probe u_flag_probe (
  .clk                 (clk),
  .rst_n               (rst_n),
  .sample_rst_n        (fsync_tb.sample_rst_n),
  .state               (u_sequencer.state),
  .load_start          (u_sequencer.load_start),
  .load_write          (u_update_unit.load_write),
  .solution_write      (u_update_unit.sweep_valid[5]),
  .load_at_bound       (u_update_unit.load_at_bound),
  .solution_at_bound   (u_update_unit.solution_at_bound),
  .solve_saturated     (u_update_unit.solve_saturated),
  .copy_start          (u_sequencer.copy_start),
  .correction_saturated(u_update_unit.correction_saturated),
  .accept              (u_result_pack.accept),
  .est_start           (u_sequencer.est_start),
  .flag                (u_sequencer.flags[9])
);
