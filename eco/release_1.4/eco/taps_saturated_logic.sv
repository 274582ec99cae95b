// Release 1.4 taps_saturated logic

module taps_saturated_logic (
  input  logic [17:0] load_i,
  input  logic [17:0] load_q,
  input  logic [35:0] solution_new,
  input  logic [35:0] best_data,
  input  logic        load_write,
  input  logic        solution_written,
  input  logic        load_start,
  input  logic        correction_written,
  input  logic        solve_saturated,
  input  logic        copy_start,
  input  logic        flag_kept,
  output logic        solve_saturated_next,
  output logic        flag_next
);

  function automatic logic at_bound(input logic [17:0] value);
    return value == 18'h1FFFF || value == 18'h20000;
  endfunction

  logic load_hit;
  logic solution_hit;
  logic correction_hit;

  // Fresh values at a bound of the 18-bit range
  assign load_hit = load_write && (at_bound(load_i) || at_bound(load_q));
  assign solution_hit = solution_written && (at_bound(solution_new[35:18]) || at_bound(solution_new[17:0]));
  assign correction_hit = correction_written && (at_bound(best_data[35:18]) || at_bound(best_data[17:0]));

  // Sticky bit of the solve, cleared at the load of b; a hit wins over the clear
  assign solve_saturated_next = load_hit || solution_hit || (solve_saturated && !load_start);

  // Flag: the best solve's bit at its copy, set by a correction
  assign flag_next = correction_hit || (copy_start ? solve_saturated : flag_kept);

endmodule
