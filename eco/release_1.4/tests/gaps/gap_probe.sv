// Flag timing probe
module gap_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] state,
  input logic [3:0] hypothesis,
  input logic       solution_write,
  input logic       solve_done,
  input logic       new_best,
  input logic       copy_start,
  input logic       correct_write,
  input logic       accept,
  input logic       est_start,
  input logic       load_start,
  input logic       load_round,
  input logic [4:0] load_round_index,
  input logic       load_write,
  input logic [3:0] load_entry
);
  // Sequencer states as the sequencer numbers them
  localparam logic [3:0] SOLVE = 4'd4;

  longint edge_count;
  int     estimate;

  // Solve taken as the best, waiting for its copy
  longint solution_edge;
  longint best_edge;
  bit     copy_waiting;
  int     best_hypothesis;

  // Corrections of the estimate
  longint correction_edge;
  bit     correction_seen;

  // Loads of b and c, one entry a load_write cycle
  logic [4:0] last_i_index;
  logic [4:0] last_q_index;
  longint     last_i_edge;
  longint     last_q_edge;
  int         load_checks;
  int         load_faults;

  initial begin
    edge_count = 0;
    estimate = -1;
    copy_waiting = 1'b0;
    correction_seen = 1'b0;
    solution_edge = -1;
    load_checks = 0;
    load_faults = 0;
  end

  // Sample every signal as it stood before the edge, so each event is numbered by the edge that
  // ends the cycle in which it was high
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n !== 1'b1) begin
      copy_waiting <= 1'b0;
      correction_seen <= 1'b0;
      solution_edge <= -1;
    end else begin
      // Start of an estimate
      if (est_start === 1'b1) begin
        estimate <= estimate + 1;
        correction_seen <= 1'b0;
        copy_waiting <= 1'b0;
      end

      // Write of solution_new in a hypothesis's solve
      if (load_start === 1'b1)
        solution_edge <= -1;
      if (solution_write === 1'b1 && state == SOLVE)
        solution_edge <= edge_count;

      // Load of the best cost
      if (state == SOLVE && solve_done === 1'b1 && new_best === 1'b1) begin
        best_edge <= edge_count;
        best_hypothesis <= int'(hypothesis);
        copy_waiting <= 1'b1;
      end

      // Copy of that solve's x into the best taps
      if (copy_start === 1'b1 && copy_waiting) begin
        $display("GAP solve estimate %0d hypothesis %0d: x written at edge %0d, best cost at %0d (+%0d), copy_start raised at %0d (+%0d), ends at %0d (+%0d)",
                 estimate, best_hypothesis, solution_edge, best_edge, best_edge - solution_edge,
                 edge_count - 1, edge_count - 1 - solution_edge, edge_count, edge_count - solution_edge);
        copy_waiting <= 1'b0;
      end

      // Write of a tap correction into best_data
      if (correct_write === 1'b1) begin
        correction_edge <= edge_count;
        correction_seen <= 1'b1;
      end

      // Capture of word 0 by the result packer
      if (accept === 1'b1) begin
        if (correction_seen)
          $display("GAP correction estimate %0d: last correction written at edge %0d, word 0 captured at %0d (+%0d)",
                   estimate, correction_edge, edge_count, edge_count - correction_edge);
        else
          $display("GAP none estimate %0d: word 0 captured at %0d with no correction", estimate, edge_count);
      end

      // Entry k of b in the load_write cycle: load_i holds part 2k, written the edge before load_q took part 2k+1
      if (load_round === 1'b1 && load_round_index[0] === 1'b0) begin
        last_i_index <= load_round_index;
        last_i_edge <= edge_count;
      end
      if (load_round === 1'b1 && load_round_index[0] === 1'b1) begin
        last_q_index <= load_round_index;
        last_q_edge <= edge_count;
      end
      if (load_write === 1'b1) begin
        load_checks <= load_checks + 1;
        if (last_i_index != {load_entry, 1'b0} || last_q_index != {load_entry, 1'b1}
            || last_q_edge != edge_count - 1 || last_i_edge != edge_count - 2) begin
          load_faults <= load_faults + 1;
          $display("GAP load fault at edge %0d: entry %0d, load_i from part %0d at %0d, load_q from part %0d at %0d",
                   edge_count, load_entry, last_i_index, last_i_edge, last_q_index, last_q_edge);
        end
      end
    end
  end

  final
    $display("GAP loads %0d entries checked, %0d faults", load_checks, load_faults);
endmodule

bind estimator_core gap_probe u_gap_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .state           (u_sequencer.state),
  .hypothesis      (u_sequencer.hypothesis),
  .solution_write  (u_update_unit.sweep_valid[4]),
  .solve_done      (u_update_unit.solve_done),
  .new_best        (u_sequencer.new_best),
  .copy_start      (u_sequencer.copy_start),
  .correct_write   (u_update_unit.correct_write),
  .accept          (u_result_pack.accept),
  .est_start       (u_sequencer.est_start),
  .load_start      (u_sequencer.load_start),
  .load_round      (u_update_unit.load_round),
  .load_round_index(u_update_unit.load_round_index),
  .load_write      (u_update_unit.load_write),
  .load_entry      (u_update_unit.load_entry)
);
