diff --git a/model/estimator.py b/model/estimator.py
index 189d219..4fb7051 100644
--- a/model/estimator.py
+++ b/model/estimator.py
@@ -1,6 +1,6 @@
 """Estimator core."""
 
-from .fixed import round_shift, sat
+from .fixed import at_bound, round_shift, sat, saturates
 
 # Widths and fixed shifts
 ACCUMULATOR_BITS = 40
@@ -34,6 +34,7 @@ GN_SKIPPED = 1 << 3
 GN_CLAMPED = 1 << 4
 NO_HYPOTHESIS = 1 << 7
 CONVERGED = 1 << 8
+TAPS_SATURATED = 1 << 9
 
 
 def sat_unsigned(value, bits):
@@ -186,6 +187,28 @@ def to_entry(accumulator, shift):
             sat(round_shift(accumulator[1], shift), ENTRY_BITS))
 
 
+# Narrowings to 18 bits that taps_saturated reads: b in to_entry, x in solve and the tap correction
+# in correct_taps. A narrowed value counts when it stands at a bound of the range, whether it
+# saturated or was rounded exactly onto it. Saturations are counted beside, for the test cases.
+
+def narrowing_counts(sums):
+    """[real, imaginary] counts of the values at a bound and of those saturated, from the sums before
+    the saturation."""
+    return {"bound": [sum(1 for value in sums if at_bound(sat(value[part], ENTRY_BITS), ENTRY_BITS)) for part in range(2)],
+            "saturated": [sum(1 for value in sums if saturates(value[part], ENTRY_BITS)) for part in range(2)]}
+
+
+def add_counts(total, counts):
+    for kind in ("bound", "saturated"):
+        for part in range(2):
+            total[kind][part] += counts[kind][part]
+
+
+def load_counts(raw, shift):
+    """Counts of b (or c) in to_entry."""
+    return narrowing_counts([(round_shift(value[0], shift), round_shift(value[1], shift)) for value in raw])
+
+
 # Conjugate gradient
 
 def gram_product(gram, direction):
@@ -209,6 +232,7 @@ def solve(gram, b, threshold, max_iterations, trace=None):
     iterations = 0
     early_end = False
     converged = False
+    x_counts = {"bound": [0, 0], "saturated": [0, 0]}
 
     while True:
         # Stop tests
@@ -241,24 +265,27 @@ def solve(gram, b, threshold, max_iterations, trace=None):
 
         # Solution and direction from one read of the old p
         x_new = []
+        x_sums = []
         p_new = []
         for c in range(UNKNOWNS):
             q = (sat(round_shift(p[c][0] * rr_recip, 16), Q_BITS),
                  sat(round_shift(p[c][1] * rr_recip, 16), Q_BITS))
-            x_new.append((sat(x[c][0] + scaled(alpha, alpha_shift, p[c][0]), ENTRY_BITS),
-                          sat(x[c][1] + scaled(alpha, alpha_shift, p[c][1]), ENTRY_BITS)))
+            x_sums.append((x[c][0] + scaled(alpha, alpha_shift, p[c][0]), x[c][1] + scaled(alpha, alpha_shift, p[c][1])))
+            x_new.append((sat(x_sums[c][0], ENTRY_BITS), sat(x_sums[c][1], ENTRY_BITS)))
             p_new.append((sat(r_new[c][0] + round_shift(rr_new * q[0], rr_exponent), ENTRY_BITS),
                           sat(r_new[c][1] + round_shift(rr_new * q[1], rr_exponent), ENTRY_BITS)))
 
+        x_step_counts = narrowing_counts(x_sums)
+        add_counts(x_counts, x_step_counts)
         if trace is not None:
             trace.append({"rr": rr, "gp": gp, "pgp": pgp, "alpha": (alpha, alpha_shift),
                           "rr_recip": (rr_recip, rr_exponent), "r": r_new, "rr_new": rr_new,
-                          "x": x_new, "p": p_new, "cost": cost})
+                          "x": x_new, "x_sums": x_sums, "x_counts": x_step_counts, "p": p_new, "cost": cost})
         x, r, p, rr = x_new, r_new, p_new, rr_new
         iterations += 1
 
     return {"x": x, "cost": cost, "iterations": iterations, "early_end": early_end,
-            "converged": converged, "rr": rr}
+            "converged": converged, "rr": rr, "x_counts": x_counts}
 
 
 # Gauss-Newton
@@ -350,13 +377,15 @@ def energy_floor(gn_floor, derivative_energy):
     return max(gn_floor, derivative_energy >> FLOOR_SHIFT, 1)
 
 
+def corrected_sums(taps, correction, change):
+    """x - z dtau of each tap, rounded once, before it is saturated."""
+    return [tuple(round_shift(x[part] * (1 << DELAY_FRACTION) - z[part] * change, DELAY_FRACTION) for part in range(2))
+            for x, z in zip(taps, correction)]
+
+
 def correct_taps(taps, correction, change):
     """x' = x - z dtau with dtau in 12 fraction bits, rounded once and saturated to 18 bits."""
-    result = []
-    for x, z in zip(taps, correction):
-        result.append(tuple(sat(round_shift(x[part] * (1 << DELAY_FRACTION) - z[part] * change, DELAY_FRACTION),
-                                ENTRY_BITS) for part in range(2)))
-    return result
+    return [tuple(sat(part, ENTRY_BITS) for part in value) for value in corrected_sums(taps, correction, change)]
 
 
 def joint_step(window, start, reference_a, reference_b, gram, taps, delay, regs, trace=None):
@@ -376,7 +405,8 @@ def joint_step(window, start, reference_a, reference_b, gram, taps, delay, regs,
     floor = energy_floor(regs["GN_FLOOR"], derivative_energy)
     record = {"derivative": derivative, "energy": derivative_energy, "raw": raw, "c": c,
               "iterations": solve_trace, "solution": solution, "numerator": numerator,
-              "remaining": remaining, "floor": floor}
+              "remaining": remaining, "floor": floor, "c_counts": load_counts(raw, regs["B_SHIFT"]),
+              "z_counts": solution["x_counts"], "correction_counts": None}
     if trace is not None:
         trace.append(record)
 
@@ -386,9 +416,12 @@ def joint_step(window, start, reference_a, reference_b, gram, taps, delay, regs,
         return delay, taps, GN_SKIPPED
     change, clamped = gauss_newton_step(numerator, remaining, regs["GRID_STEP"])
     refined = sat(delay + change, DELAY_BITS)
+    sums = corrected_sums(taps, correction, refined - delay)
     corrected = correct_taps(taps, correction, refined - delay)
-    record.update({"skipped": False, "change": change, "clamped": clamped, "delay": refined, "taps": corrected})
-    return refined, corrected, GN_CLAMPED if clamped else 0
+    counts = narrowing_counts(sums)
+    record.update({"skipped": False, "change": change, "clamped": clamped, "delay": refined, "taps": corrected,
+                   "correction_sums": sums, "correction_counts": counts})
+    return refined, corrected, (GN_CLAMPED if clamped else 0) | (TAPS_SATURATED if any(counts["bound"]) else 0)
 
 
 def refine(window, start, reference_a, reference_b, gram, taps, delay, regs, trace=None):
@@ -430,20 +463,22 @@ def estimate(window, pilots, gram, gram_valid, hypotheses, regs, trace=None):
         delayed, _ = delayed_reference(pilots["B"], delay)
         raw = correlate(window, start, pilots["A"]) + correlate(window, start, delayed)
         b = [to_entry(value, regs["B_SHIFT"]) for value in raw]
+        counts = {"b": load_counts(raw, regs["B_SHIFT"])}
 
         # Solve
         solve_trace = [] if trace is not None else None
         result = solve(gram[grid], b, regs["THRESH"], regs["MAX_ITER"], solve_trace)
+        counts["x"] = result["x_counts"]
         iteration_counts[index] = result["iterations"]
         if result["early_end"]:
             flags |= EARLY_END
         if trace is not None:
-            trace.append({"hypothesis": index, "b": b, "raw": raw, "iterations": solve_trace,
-                          "result": result})
+            trace.append({"hypothesis": index, "delay": delay, "b": b, "raw": raw, "iterations": solve_trace,
+                          "result": result, "counts": counts})
 
-        # Best so far
+        # Best so far, with the counts of its load and solve
         if best is None or result["cost"] > best["cost"]:
-            best = dict(result, delay=delay, grid=grid)
+            best = dict(result, delay=delay, grid=grid, counts=counts)
             best_index = index
 
     if best is None:
@@ -453,6 +488,8 @@ def estimate(window, pilots, gram, gram_valid, hypotheses, regs, trace=None):
 
     if best["converged"]:
         flags |= CONVERGED
+    if any(best["counts"]["b"]["bound"] + best["counts"]["x"]["bound"]):
+        flags |= TAPS_SATURATED
 
     # Delay refinement
     gn_trace = [] if trace is not None else None
diff --git a/model/fixed.py b/model/fixed.py
index 78c6530..c7d83f3 100644
--- a/model/fixed.py
+++ b/model/fixed.py
@@ -18,6 +18,16 @@ def sat(value, bits):
     return max(low, min(high, value))
 
 
+def saturates(value, bits):
+    """Whether saturating to a signed `bits`-bit range changes the value."""
+    return sat(value, bits) != value
+
+
+def at_bound(value, bits):
+    """Whether the value stands at either end of the signed `bits`-bit range."""
+    return value in (-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
+
+
 def narrow(value, shift, bits):
     """Round by `shift` bits, then saturate to `bits` bits."""
     return sat(round_shift(value, shift), bits)
diff --git a/rtl/estimator_core.sv b/rtl/estimator_core.sv
index d5ba2f9..f766686 100644
--- a/rtl/estimator_core.sv
+++ b/rtl/estimator_core.sv
@@ -109,6 +109,8 @@ module estimator_core #(
   logic        refine_skipped;
   logic        refine_clamped;
   logic [15:0] refine_change;
+  logic        solve_saturated;
+  logic        correction_saturated;
 
   // Register file
   logic [5:0]  rf_read_address [6];
@@ -226,6 +228,8 @@ module estimator_core #(
     .refine_skipped       (refine_skipped),
     .refine_clamped       (refine_clamped),
     .refine_change        (refine_change),
+    .solve_saturated      (solve_saturated),
+    .correction_saturated (correction_saturated),
     .best_read_index      (best_read_index),
     .best_read_data       (best_read_data),
     .result_start         (result_start),
@@ -333,6 +337,8 @@ module estimator_core #(
     .refine_skipped  (refine_skipped),
     .refine_clamped  (refine_clamped),
     .refine_change   (refine_change),
+    .solve_saturated (solve_saturated),
+    .correction_saturated(correction_saturated),
     .rf_read_address (rf_read_address),
     .rf_read_data    (rf_read_data),
     .rf_read_narrow  (rf_read_narrow),
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 85767ab..0e0f2cb 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -86,6 +86,8 @@ module sequencer #(
   input  logic        refine_skipped,
   input  logic        refine_clamped,
   input  logic [15:0] refine_change,
+  input  logic        solve_saturated,
+  input  logic        correction_saturated,
   output logic [3:0]  best_read_index,
   input  logic [35:0] best_read_data,
   output logic        result_start,
@@ -121,6 +123,7 @@ module sequencer #(
   localparam int BAD_PACKET = 6;
   localparam int NO_HYPOTHESIS = 7;
   localparam int CONVERGED = 8;
+  localparam int TAPS_SATURATED = 9;
 
   // Correlation pass, in cycles from the pass start
   localparam int PASS_LAST_READ = 260;
@@ -874,6 +877,12 @@ module sequencer #(
 
         default: state <= IDLE;
       endcase
+
+      // Take the best solve's bound with its taps, and every correction's; both win over the clear
+      if (copy_start)
+        flags[TAPS_SATURATED] <= solve_saturated;
+      if (correction_saturated)
+        flags[TAPS_SATURATED] <= 1'b1;
     end
   end
 
diff --git a/rtl/update_unit.sv b/rtl/update_unit.sv
index faed5bb..fbc2051 100644
--- a/rtl/update_unit.sv
+++ b/rtl/update_unit.sv
@@ -42,6 +42,8 @@ module update_unit #(
   output logic        refine_skipped,
   output logic        refine_clamped,
   output logic [15:0] refine_change,
+  output logic        solve_saturated,
+  output logic        correction_saturated,
   output logic [5:0]  rf_read_address [6],
   input  logic [35:0] rf_read_data [6],
   input  logic [31:0] rf_read_narrow [6],
@@ -95,6 +97,10 @@ module update_unit #(
     return value[ENTRY_BITS-1:0];
   endfunction
 
+  function automatic logic at_bound(input logic [ENTRY_BITS-1:0] value);
+    return value == 18'h1FFFF || value == 18'h20000;
+  endfunction
+
   // Gp from a raw lane sum: round by 13 bits half away from zero, saturate to 23 bits
   function automatic logic signed [GP_BITS-1:0] round_gp(input logic signed [39:0] value);
     logic signed [27:0] rounded;
@@ -1186,6 +1192,31 @@ module update_unit #(
     best_data <= correct_write ? corrected : rf_read_data[0];
   end
 
+  // Taps at a bound of the 18-bit range
+  // Each value counts only in the cycle after its write, because load_i, load_q and solution_new
+  // are clock-gated and keep a bound across hypotheses, estimates and resets, and best_data also
+  // carries the copies of x. b's entry counts in its load_write cycle, when load_i still holds it.
+  logic load_at_bound;
+  logic solution_at_bound;
+  logic correction_at_bound;
+  logic correction_written;
+
+  assign load_at_bound = load_write && (at_bound(load_i) || at_bound(load_q));
+  assign solution_at_bound = sweep_valid[5] && (at_bound(solution_new[35:18]) || at_bound(solution_new[17:0]));
+  assign correction_at_bound = at_bound(best_data[35:18]) || at_bound(best_data[17:0]);
+
+  // Hold a bound of b or x from the load of b to the next load; a hit wins over the clear
+  always_ff @(posedge clk) begin
+    solve_saturated <= load_at_bound || solution_at_bound || (solve_saturated && !load_start);
+  end
+
+  // Delay the correction's write by one cycle, to the cycle in which best_data holds it
+  always_ff @(posedge clk) begin
+    correction_written <= correct_write;
+  end
+
+  assign correction_saturated = correction_written && correction_at_bound;
+
   // Register-file reads
   always_comb begin
     for (int port = 0; port < 6; port++)
diff --git a/tb/fsync_tb.sv b/tb/fsync_tb.sv
index 827603e..ffa3ef1 100644
--- a/tb/fsync_tb.sv
+++ b/tb/fsync_tb.sv
@@ -27,6 +27,7 @@ module fsync_tb;
   localparam logic [7:0] OP_DS_RELEASE = 8'h15;
   localparam logic [7:0] OP_EXPECT_DROP = 8'h16;
   localparam logic [7:0] OP_EXPECT_EST_VALID = 8'h17;
+  localparam logic [7:0] OP_EXPECT_TAPS_SATURATED = 8'h18;
 
   // Ready policies
   localparam int READY_LOW = 0;
@@ -281,7 +282,9 @@ module fsync_tb;
   endtask
 
   // Result monitor
+  localparam int TAPS_SATURATED = 9;
   logic [63:0] result_words [RESULT_WORDS];
+  logic [15:0] last_flags;
   int result_count = 0;
   logic [63:0] est_hold_data;
   logic est_hold_last;
@@ -420,6 +423,7 @@ module fsync_tb;
              results_checked, frame, sequence_number, skipped, result_words[0][39:36],
              $signed(result_words[0][31:16]), result_words[0][15:0], cycles);
     last_frame = frame;
+    last_flags = result_words[0][15:0];
     results_checked++;
     results_since_reset++;
   endtask
@@ -881,6 +885,13 @@ module fsync_tb;
           wait_est_valid(int'(argument));
           align_driver();
         end
+        OP_EXPECT_TAPS_SATURATED: begin
+          if (results_checked == 0 || last_flags[TAPS_SATURATED] !== argument[0]) begin
+            fail($sformatf("result %0d: taps_saturated is %b, expected %0d", results_checked - 1,
+                           last_flags[TAPS_SATURATED], argument[0]));
+          end
+          $display("result %0d: taps_saturated %0d as expected", results_checked - 1, argument[0]);
+        end
         OP_FIGURE: $display("FIGURE frame_cycles %0d", frame_cycles_max);
         OP_EXPECT_RESULTS: begin
           results_expected = int'(argument);
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index abf2d58..c32f45c 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -12,7 +12,7 @@ import sys
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
 
 from model import estimator, fsync_model, host  # noqa: E402
-from model.fixed import pack_iq, sat  # noqa: E402
+from model.fixed import pack_iq, round_shift, sat  # noqa: E402
 from model.fsync_model import CONFIG, CONFIG_LAST, MARKER, SAMPLE  # noqa: E402
 
 # Stimulus opcodes, as tb/fsync_tb.sv reads them
@@ -39,6 +39,7 @@ OP_OFFER_WORD = 0x14
 OP_DS_RELEASE = 0x15
 OP_EXPECT_DROP = 0x16
 OP_EXPECT_EST_VALID = 0x17
+OP_EXPECT_TAPS_SATURATED = 0x18
 
 READY_LOW = 0
 READY_HIGH = 1
@@ -1021,6 +1022,518 @@ def run_full_scale(case):
     case.wait_results(6)
     case.expect_results(6)
     case.step()
+    taps_saturated_frames(case, setup, 6)
+
+
+# Saturation of the taps
+
+def diagonal(values):
+    return [[(values[row], 0) if row == column else (0, 0) for column in range(16)] for row in range(16)]
+
+
+def narrowings(outcome, trace):
+    """The model's counts for one estimate, each {"bound": [real, imaginary], "saturated": [real, imaginary]}:
+    b and x by hypothesis, the best hypothesis's, and c, z and the tap correction by step."""
+    hypotheses = [entry for entry in trace if "hypothesis" in entry]
+    steps = trace[-1].get("gauss_newton") or []
+    best = [entry for entry in hypotheses if entry["hypothesis"] == outcome["best_hyp"]]
+    return {
+        "b": [entry["counts"]["b"] for entry in hypotheses],
+        "x": [entry["counts"]["x"] for entry in hypotheses],
+        "best": best[0]["counts"] if best and not outcome["flags"] & estimator.NO_HYPOTHESIS else None,
+        "c": [step["c_counts"] for step in steps],
+        "z": [step["z_counts"] for step in steps],
+        "correction": [step["correction_counts"] for step in steps],
+        "largest": max([abs(part) for entry in hypotheses for value in entry["result"]["x"] for part in value]
+                       + [abs(part) for step in steps if not step["skipped"] for value in step["taps"]
+                          for part in value] + [0]),
+    }
+
+
+def bounds_in(narrowing, iteration, values, sums):
+    return [{"narrowing": narrowing, "iteration": iteration, "entry": entry, "part": part, "value": value[part],
+             "saturated": value[part] != total[part]}
+            for entry, (value, total) in enumerate(zip(values, sums)) for part in range(2)
+            if value[part] in (-(1 << 17), (1 << 17) - 1)]
+
+
+def hypothesis_bounds(entry, shift):
+    """Values at a bound in one hypothesis's b and in the x of each iteration of its solve."""
+    sums = [(round_shift(i, shift), round_shift(q, shift)) for i, q in entry["raw"]]
+    places = bounds_in("b", None, entry["b"], sums)
+    for iteration, step in enumerate(entry["iterations"]):
+        places += bounds_in("x", iteration, step["x"], step["x_sums"])
+    return places
+
+
+def flag_bounds(outcome, trace, shift):
+    """Every value at a bound that sets the flag: in b and x of the best hypothesis, and in the tap
+    corrections of the steps taken."""
+    places = []
+    if not outcome["flags"] & estimator.NO_HYPOTHESIS:
+        for entry in trace:
+            if entry.get("hypothesis") == outcome["best_hyp"]:
+                places += hypothesis_bounds(entry, shift)
+    for index, step in enumerate(trace[-1].get("gauss_newton") or []):
+        if not step["skipped"]:
+            places += bounds_in("correction", index, step["taps"], step["correction_sums"])
+    return places
+
+
+def describe(places):
+    return ", ".join(f"{place['narrowing']}[{place['entry']}] {'IQ'[place['part']]} {place['value']}"
+                     + (f" in iteration {place['iteration']}" if place["narrowing"] == "x" else "")
+                     + (" saturated" if place["saturated"] else " exact") for place in places) or "none"
+
+
+def expect_taps_saturated(case, label, flag, results, window=None):
+    """Model a frame (the last by default), print its counts and bounds and have the bench check bit 9."""
+    case.collect()
+    window = window or case.model.windows[-1]
+    outcome, trace = window_trace(window)
+    counts = narrowings(outcome, trace)
+    places = flag_bounds(outcome, trace, window.registers["B_SHIFT"])
+    print(f"full_scale, taps_saturated {label}: best hypothesis {outcome['best_hyp']}, [real, imaginary] parts at a "
+          f"bound (saturated) of b {[entry['bound'] for entry in counts['b']]} "
+          f"({[entry['saturated'] for entry in counts['b']]}) and x {[entry['bound'] for entry in counts['x']]} "
+          f"({[entry['saturated'] for entry in counts['x']]}) by hypothesis, of c "
+          f"{[entry['bound'] for entry in counts['c']]}, z {[entry['bound'] for entry in counts['z']]} and the "
+          f"corrections {[entry and entry['bound'] for entry in counts['correction']]} by step (None: skipped), "
+          f"largest tap {counts['largest']}, bounds that count: {describe(places)}, "
+          f"flag {int(bool(outcome['flags'] & estimator.TAPS_SATURATED))}")
+    require(bool(outcome["flags"] & estimator.TAPS_SATURATED) == flag,
+            f"full_scale: {label} gives taps_saturated {int(not flag)}")
+    require(bool(places) == flag, f"full_scale: {label}: the model's flag disagrees with its bounds")
+    case.wait_results(results)
+    case.entry(OP_EXPECT_TAPS_SATURATED, int(flag))
+    return counts, outcome, places
+
+
+def one_tap(tap, value):
+    taps_list = [0j] * 8
+    taps_list[tap] = value
+    return taps_list
+
+
+def taps_saturated_frames(case, setup, results):
+    """Frames on each narrowing that sets taps_saturated by saturating, its real and its imaginary part,
+    and on those that must not set it."""
+    case.gram(3, negative_gram(setup))
+    case.gram(4, diagonal([8192] * 16))
+    case.gram(5, diagonal([16384] * 8 + [-8192] * 8))
+    case.gram(6, diagonal([8192] * 8 + [-2048] * 8))
+
+    def saturated(counts, part):
+        return counts["saturated"][part] > 0 and counts["bound"][1 - part] == 0
+
+    # b saturates at its load, in one part. p.Gp below zero ends the solve at x = 0, and the step is
+    # skipped. One tap of antenna A puts b's largest entry in the tap's own part.
+    case.control({"MAX_ITER": 16, "THRESH": 1, "B_SHIFT": setup.b_shift - 2, "GN_STEPS": 1, "GN_FLOOR": 1})
+    case.hypotheses([(3, fixed_delay(setup.grid_delays[1]))])
+    for part, turn in enumerate((1, 1j)):
+        case.step()
+        case.frame(window_for(case, setup, one_tap(3, 0.7 * turn), [0j] * 8, setup.grid_delays[1], noise_level=0),
+                   tail=40)
+        results += 1
+        counts, outcome, _ = expect_taps_saturated(case, f"b alone, part {part}", True, results)
+        require(saturated(counts["best"]["b"], part) and counts["best"]["x"]["bound"] == [0, 0]
+                and outcome["flags"] & estimator.GN_SKIPPED, f"full_scale: the b frame does not saturate part {part} alone")
+
+    # x saturates in the solve, in one part, and b stays below full scale: the Gram matrix is a
+    # quarter of the identity
+    case.control({"B_SHIFT": setup.b_shift, "GN_STEPS": 0})
+    case.hypotheses([(4, 0)])
+    for part, turn in enumerate((1, 1j)):
+        case.step()
+        case.frame(window_for(case, setup, one_tap(3, 0.7 * turn), [0j] * 8, 0, noise_level=0), tail=40)
+        results += 1
+        counts, _, _ = expect_taps_saturated(case, f"x alone, part {part}", True, results)
+        require(counts["best"]["b"]["bound"] == [0, 0] and saturated(counts["best"]["x"], part),
+                f"full_scale: the x frame does not saturate part {part} alone")
+
+    # x just below full scale, with no step: the amplitude of one strong tap of antenna B steps by
+    # 0.01 up to the first that puts x at a bound, and the frame takes the one below it
+    case.hypotheses(setup.table((1,)))
+    for step in range(200, 240):
+        window = window_for(case, setup, [0j] * 8, one_tap(2, step / 100), setup.grid_delays[1], noise_level=20,
+                            cut=True)
+        counts = narrowings(*trial_trace(case, window))
+        if any(counts["best"]["b"]["bound"] + counts["best"]["x"]["bound"]):
+            break
+        close = window
+    require(any(counts["best"]["x"]["bound"]) and step > 200, "full_scale: no tap amplitude puts x at a bound")
+    case.step()
+    case.frame(close, tail=40)
+    results += 1
+    counts, _, _ = expect_taps_saturated(case, "x near full scale", False, results)
+    require(counts["largest"] > 0.99 * (1 << 17), "full_scale: x is not near full scale")
+
+    # One strong tap of antenna B, 0.3 sample before the grid point. The amplitude steps by 0.01 up
+    # to the first that puts anything at a bound, which must be the tap correction alone, and the
+    # frame just below it has no bound. The same channel a quarter turn on saturates the imaginary
+    # part instead.
+    case.control({"GN_STEPS": 1, "GRID_STEP": fixed_delay(setup.grid_step)})
+    trials = []
+    for step in range(160, 200):
+        window = window_for(case, setup, one_tap(1, 0.2), one_tap(2, step / 100), setup.grid_delays[1] - 0.3,
+                            noise_level=20, cut=True)
+        counts = narrowings(*trial_trace(case, window))
+        trials.append((window, counts))
+        if any(counts["best"]["b"]["bound"] + counts["best"]["x"]["bound"]) or any(counts["correction"][0]["bound"]):
+            break
+    require(len(trials) > 1 and any(counts["correction"][0]["saturated"]),
+            "full_scale: no tap amplitude saturates the correction")
+    turned = window_for(case, setup, one_tap(1, 0.2j), one_tap(2, step / 100 * 1j), setup.grid_delays[1] - 0.3,
+                        noise_level=20, cut=True)
+    for label, window, flag, part in (("corrected taps near full scale", trials[-2][0], False, None),
+                                      ("correction alone, part 0", trials[-1][0], True, 0),
+                                      ("correction alone, part 1", turned, True, 1)):
+        case.step()
+        case.frame(window, tail=40)
+        results += 1
+        counts, outcome, _ = expect_taps_saturated(case, label, flag, results)
+        require(counts["best"]["b"]["bound"] == [0, 0] and counts["best"]["x"]["bound"] == [0, 0]
+                and outcome["gn_steps"] == 1, f"full_scale: the {label} frame puts b or x at a bound, or takes no step")
+        if part is not None:
+            require(saturated(counts["correction"][0], part), f"full_scale: the {label} frame saturates the other part")
+
+    # c saturates at its load in a skipped step: p.Gp of c is below zero, so z stays 0 and E' = E
+    # lies under GN_FLOOR
+    case.step()
+    case.control({"MAX_ITER": 1, "B_SHIFT": 14, "GN_FLOOR": 0xFFFFFFFF})
+    case.hypotheses([(5, 0)])
+    case.frame(window_for(case, setup, one_tap(2, 0.005), one_tap(3, 0.001), 0, noise_level=0), tail=40)
+    results += 1
+    counts, outcome, _ = expect_taps_saturated(case, "skipped step", False, results)
+    require(any(counts["c"][0]["saturated"]) and counts["correction"] == [None] and outcome["flags"] & estimator.GN_SKIPPED,
+            "full_scale: the skipped step's load of c does not saturate")
+
+    # c and z saturate in a step that is taken, and no correction stands at a bound
+    case.step()
+    case.control({"B_SHIFT": 13, "GN_FLOOR": 1})
+    case.hypotheses([(6, 0)])
+    case.frame(window_for(case, setup, one_tap(2, 0.002), one_tap(3, 0.001), 0, noise_level=0), tail=40)
+    results += 1
+    counts, outcome, _ = expect_taps_saturated(case, "step taken, c and z saturate", False, results)
+    require(any(counts["c"][0]["saturated"]) and any(counts["z"][0]["saturated"])
+            and counts["correction"][0]["bound"] == [0, 0], "full_scale: the taken step does not saturate c and z alone")
+
+    # A hypothesis that saturates b and is not the best; antenna B's tap lies 8 samples from the
+    # second hypothesis, so its b stays small
+    case.step()
+    case.control({"MAX_ITER": 16, "B_SHIFT": setup.b_shift - 3, "GN_STEPS": 0})
+    case.hypotheses([(3, 0), (0, fixed_delay(7.99))])
+    case.frame(window_for(case, setup, [0j] * 8, one_tap(2, 0.6), 0, noise_level=0), tail=40)
+    results += 1
+    counts, outcome, _ = expect_taps_saturated(case, "saturating hypothesis not the best", False, results)
+    require(any(counts["b"][0]["saturated"]) and outcome["best_hyp"] == 1, "full_scale: the first hypothesis does not "
+            "saturate b, or is the best")
+
+    # The best hypothesis saturates x and a later one, not the best, has no bound
+    case.step()
+    case.control({"B_SHIFT": setup.b_shift})
+    case.hypotheses([(4, 0), (3, 0)])
+    taps_a, taps_b = taps(case, scale=0.6)
+    case.frame(window_for(case, setup, taps_a, taps_b, 0, noise_level=0), tail=40)
+    results += 1
+    counts, outcome, _ = expect_taps_saturated(case, "best saturates, a later hypothesis does not", True, results)
+    require(outcome["best_hyp"] == 0 and any(counts["x"][0]["saturated"]) and counts["b"][1]["bound"] == [0, 0]
+            and counts["x"][1]["bound"] == [0, 0], "full_scale: the best hypothesis does not saturate x alone")
+    case.expect_results(results)
+    case.step()
+    taps_at_bound_frames(case, setup, results)
+
+
+# Values at a bound without saturation
+# Pulse pilots hold one sample each, antenna A's at 0 and antenna B's at 8, so that at delay 0 b[c]
+# is formed from window sample PILOT_START + c alone, about four times its real part plus a quarter
+# of its imaginary part at B_SHIFT 12. The sample after those 16 is read only as e[16] in the third
+# pass of a step, where D is not 0, so it sets N, and so the step, alone.
+PULSE = (16384, 1024)
+PULSE_SHIFT = 12
+PULSE_START = 16
+STEP_SAMPLE = PULSE_START + 16
+LIMIT = (1 << 17) - 1
+
+
+def negative_gram(setup):
+    return [[(-i, -q) for i, q in row] for row in setup.grams[1]]
+
+
+def pulse_pilot(position):
+    pilot = [(0, 0)] * 256
+    pilot[position] = PULSE
+    return pilot
+
+
+def pulse_entry(sample):
+    """b formed from one window sample, before its saturation."""
+    product = estimator.complex_product(sample, PULSE, conjugate=True)
+    return round_shift(product[0], PULSE_SHIFT), round_shift(product[1], PULSE_SHIFT)
+
+
+def pulse_sample(part, value, other):
+    """The window sample whose b has exactly `value` in `part`, and nearly `other` in the other part."""
+    target = (value, other) if part == 0 else (other, value)
+    middle = ((16 * target[0] - target[1]) * 4 / 257, (target[0] + 16 * target[1]) * 4 / 257)
+    found = [(abs(pulse_entry((i, q))[1 - part] - other), (i, q))
+             for i in range(round(middle[0]) - 12, round(middle[0]) + 13)
+             for q in range(round(middle[1]) - 12, round(middle[1]) + 13)
+             if -32768 <= i <= 32767 and -32768 <= q <= 32767 and pulse_entry((i, q))[part] == value]
+    require(found, f"full_scale: no window sample gives b {value} in part {part}")
+    return min(found)[1]
+
+
+def pulse_window(case, samples, step_sample=(0, 0), step_index=STEP_SAMPLE):
+    """A frame with the 16 samples that form b and the step sample, and noise elsewhere, which the
+    estimate reads nowhere."""
+    window = noise(case.random, 320, 300)
+    window[PULSE_START:PULSE_START + 16] = samples
+    window[step_index] = step_sample
+    return window
+
+
+def entries_of(samples):
+    return [tuple(sat(part, estimator.ENTRY_BITS) for part in pulse_entry(sample)) for sample in samples]
+
+
+def hypothesis_of(trace, index):
+    return [entry for entry in trace if entry.get("hypothesis") == index][0]
+
+
+def taps_at_bound_frames(case, setup, results):
+    """Frames whose only value at a bound lands on it exactly, without saturating, in b, in x of the
+    best solve and in a tap correction, the first or the last of each, and each one LSB inside
+    instead; bounds left behind by a hypothesis that is not the best, back-to-back estimates and a
+    reset of each domain."""
+    gain = 29789
+    gram = diagonal([gain] * 16)
+    grid_step = fixed_delay(setup.grid_step)
+    case.pilot("A", pulse_pilot(0))
+    case.pilot("B", pulse_pilot(8))
+    case.gram(7, gram)
+
+    def only(places, narrowing, entry, part, value, iteration=None):
+        return (len(places) == 1 and places[0]["narrowing"] == narrowing and places[0]["entry"] == entry
+                and places[0]["part"] == part and places[0]["value"] == value and not places[0]["saturated"]
+                and places[0]["iteration"] == iteration)
+
+    # b of 16 entries, each part within 60,000
+    base = [(case.random.randint(-60000, 60000), case.random.randint(-60000, 60000)) for _ in range(16)]
+    samples = [pulse_sample(0, *entry) for entry in base]
+
+    # b stands exactly at +131,071 in the real part of entry 0, the first loaded, then at -131,072 in
+    # the imaginary part of entry 15, the last, then one LSB inside both, with no other bound. The
+    # negative Gram matrix ends the solve at x = 0, and no step is taken.
+    case.control({"MAX_ITER": 1, "THRESH": 1, "B_SHIFT": PULSE_SHIFT, "GN_STEPS": 0, "GN_FLOOR": 1,
+                  "GRID_STEP": grid_step})
+    case.hypotheses([(3, 0)])
+    b_windows = []
+    for label, targets, flag in (("first b exactly at +131071 in the real part", {0: (0, LIMIT)}, True),
+                                 ("last b exactly at -131072 in the imaginary part", {15: (1, -LIMIT - 1)}, True),
+                                 ("b one LSB inside both bounds", {0: (0, LIMIT - 1), 15: (1, -LIMIT)}, False)):
+        chosen = list(samples)
+        for index, (part, value) in targets.items():
+            chosen[index] = pulse_sample(part, value, 0)
+        window = pulse_window(case, chosen)
+        case.step()
+        case.frame(window, tail=40)
+        results += 1
+        _, outcome, places = expect_taps_saturated(case, label, flag, results)
+        _, trace = window_trace(case.model.windows[-1])
+        b = hypothesis_of(trace, 0)["b"]
+        require(all(b[index][part] == value for index, (part, value) in targets.items())
+                and outcome["flags"] & estimator.EARLY_END, f"full_scale: {label}: b {[b[index] for index in targets]}")
+        if flag:
+            (index, (part, value)), = targets.items()
+            require(only(places, "b", index, part, value), f"full_scale: {label}: bounds {describe(places)}")
+        b_windows.append(window)
+
+    # x'[15] of the best solve, its last x, stands exactly at +131,071 in the real part, then at
+    # -131,072 in the imaginary part, then one LSB inside each, and x'[0], its first x, stands at
+    # +131,071 in the imaginary part. The Gram matrix is 29,789 on the diagonal, so one iteration
+    # gives x = alpha b with alpha about 1.1, and b of that entry is searched.
+    case.hypotheses([(7, 0)])
+
+    # The other part of the entry moves alpha, so that every x can be found
+    def x_window(entry, part, value):
+        for other in range(5000, 15000, 1000):
+            for offset in range(30):
+                chosen = list(samples)
+                chosen[entry] = pulse_sample(part, round(value / 1.1) + (-1) ** offset * (offset // 2),
+                                             other if part == 0 else -other)
+                trace = []
+                estimator.solve(gram, entries_of(chosen), 1, 1, trace)
+                if trace[-1]["x_sums"][entry][part] == value:
+                    return pulse_window(case, chosen)
+        require(False, f"full_scale: no b[{entry}] puts x[{entry}] at {value}")
+
+    x_windows = []
+    for label, entry, part, value, flag in (("last x exactly at +131071 in the real part", 15, 0, LIMIT, True),
+                                            ("last x exactly at -131072 in the imaginary part", 15, 1, -LIMIT - 1, True),
+                                            ("last x one LSB inside +131071", 15, 0, LIMIT - 1, False),
+                                            ("last x one LSB inside -131072", 15, 1, -LIMIT, False),
+                                            ("first x exactly at +131071 in the imaginary part", 0, 1, LIMIT, True)):
+        window = x_window(entry, part, value)
+        case.step()
+        case.frame(window, tail=40)
+        results += 1
+        _, _, places = expect_taps_saturated(case, label, flag, results)
+        _, trace = window_trace(case.model.windows[-1])
+        solved = hypothesis_of(trace, 0)
+        require(solved["result"]["iterations"] == 1 and solved["iterations"][-1]["x_sums"][entry][part] == value,
+                f"full_scale: {label}: x[{entry}] is {solved['iterations'][-1]['x_sums'][entry]}")
+        if flag:
+            require(only(places, "x", entry, part, value, iteration=0),
+                    f"full_scale: {label}: bounds {describe(places)}")
+        else:
+            require(not places, f"full_scale: {label}: bounds {describe(places)}")
+        x_windows.append(window)
+
+    # The last tap correction, of x[15], stands exactly at +131,071 in the real part, then at
+    # -131,072 in the imaginary part, then one LSB inside each, and the first, of x[0], stands at
+    # +131,071 in the real part. The changes that move the tap exactly onto the target follow from
+    # its z, and the step sample gives N for one of them: E' does not depend on that sample, and N
+    # is linear in it.
+    case.control({"GN_STEPS": 1})
+
+    def correction_window(entry, part, value, step_index, grid):
+        other = 5000 if part == 0 else -5000
+
+        # Place the tap so that a step near the one that the window takes of itself, at most 2,900,
+        # moves it onto the target from inside the bound
+        chosen = list(samples)
+        chosen[entry] = pulse_sample(part, 110000 if value > 0 else -110000, other)
+        first = trial_trace(case, pulse_window(case, chosen, step_index=step_index))[1][-1]["gauss_newton"][0]
+        z = first["solution"]["x"][entry][part]
+        direction = -1 if (z > 0) == (value > 0) else 1
+        change = direction * (min(abs(first["change"]), 2900) if first["change"] * direction > 0 else 100)
+        middle = round((value + z * change / (1 << estimator.DELAY_FRACTION)) / 1.1)
+        for offset in range(120):
+            chosen[entry] = pulse_sample(part, middle + (-1) ** offset * (offset // 2), other)
+            _, trace = trial_trace(case, pulse_window(case, chosen, step_index=step_index))
+            first = trace[-1]["gauss_newton"][0]
+            x = hypothesis_of(trace, 0)["result"]["x"][entry][part]
+            z = first["solution"]["x"][entry][part]
+            changes = [change for change in range(-3000, 3001)
+                       if round_shift(x * (1 << estimator.DELAY_FRACTION) - z * change, estimator.DELAY_FRACTION) == value]
+            if not changes:
+                continue
+            slope = [trial_trace(case, pulse_window(case, chosen, step_sample, step_index))[1][-1]["gauss_newton"][0]
+                     ["numerator"] - first["numerator"] for step_sample in ((1, 0), (0, 1))]
+
+            # The part of the step sample with the larger weight in N sets it coarsely
+            coarse_part = 0 if abs(slope[0]) >= abs(slope[1]) else 1
+            for change in changes:
+                numerator = -change * first["remaining"] // (1 << estimator.DELAY_FRACTION)
+                center = round((numerator - first["numerator"]) / slope[coarse_part])
+                for coarse in range(max(center - 2, -32768), min(center + 3, 32768)):
+                    for fine in range(-300, 301):
+                        total = first["numerator"] + coarse * slope[coarse_part] + fine * slope[1 - coarse_part]
+                        if estimator.gauss_newton_step(total, first["remaining"], grid) == (change, False):
+                            step_sample = (coarse, fine) if coarse_part == 0 else (fine, coarse)
+                            return pulse_window(case, chosen, step_sample, step_index)
+        require(False, f"full_scale: no step puts the correction of x[{entry}] at {value}")
+
+    for label, part, value, flag in (("last correction exactly at +131071 in the real part", 0, LIMIT, True),
+                                     ("last correction exactly at -131072 in the imaginary part", 1, -LIMIT - 1, True),
+                                     ("last correction one LSB inside +131071", 0, LIMIT - 1, False),
+                                     ("last correction one LSB inside -131072", 1, -LIMIT, False),
+                                     ("first correction exactly at +131071 in the real part", 0, LIMIT, True)):
+        # The first correction, of x[0], needs a z[0] that is not 0, so antenna B's pulse moves to
+        # reference sample 1, where D reaches e[0]. The step sample is then e[9], whose weight in N
+        # is small, so the grid step of 2 samples lets the window's own step stand unclamped.
+        entry, step_index = (15, STEP_SAMPLE) if label.startswith("last") else (0, PULSE_START + 9)
+        case.hypotheses([(7, 0 if entry else fixed_delay(-7))])
+        grid = grid_step if entry else fixed_delay(2)
+        case.control({"GRID_STEP": grid})
+        window = correction_window(entry, part, value, step_index, grid)
+        case.step()
+        case.frame(window, tail=40)
+        results += 1
+        _, outcome, places = expect_taps_saturated(case, label, flag, results)
+        _, trace = window_trace(case.model.windows[-1])
+        step = trace[-1]["gauss_newton"][0]
+        require(outcome["gn_steps"] == 1 and not step["clamped"] and step["correction_sums"][entry][part] == value,
+                f"full_scale: {label}: the correction of x[{entry}] is {step['correction_sums'][entry]}")
+        if flag:
+            require(only(places, "correction", entry, part, value, iteration=0),
+                    f"full_scale: {label}: bounds {describe(places)}")
+        else:
+            require(not places, f"full_scale: {label}: bounds {describe(places)}")
+
+    # A hypothesis that is not the best leaves -131,072 in load_q (b[15]) and in solution_new (its
+    # last x, saturated). The second hypothesis, 4 samples earlier on antenna B, reads window samples
+    # 20 to 27 for b[8] to b[15], so entries 4 to 7, made large, count twice in its cost.
+    case.control({"GN_STEPS": 0})
+    case.hypotheses([(7, 0), (7, fixed_delay(-4))])
+    chosen = list(samples)
+    chosen[15] = pulse_sample(1, -LIMIT - 1, 0)
+    for index in range(4, 8):
+        chosen[index] = pulse_sample(0, 110000 - 1000 * index, 20000)
+    case.step()
+    case.frame(pulse_window(case, chosen), tail=40)
+    results += 1
+    _, outcome, places = expect_taps_saturated(case, "bounds left by a hypothesis that is not the best", False,
+                                               results)
+    _, trace = window_trace(case.model.windows[-1])
+    first = hypothesis_of(trace, 0)
+    left = hypothesis_bounds(first, PULSE_SHIFT)
+    print(f"full_scale: the first hypothesis leaves {describe(left)}")
+    require(outcome["best_hyp"] == 1 and not places and first["b"][15][1] == -LIMIT - 1
+            and first["iterations"][-1]["x"][15][1] == -LIMIT - 1,
+            f"full_scale: the first hypothesis leaves {describe(left)}, and the best is {outcome['best_hyp']}")
+
+    # Back-to-back estimates: the first leaves -131,072 in solution_new and sets the flag, and the
+    # second, sent before the first result, has no bound
+    case.hypotheses([(7, 0)])
+    case.step()
+    case.frame(x_windows[1], tail=40)
+    case.frame(pulse_window(case, samples), tail=40)
+    case.collect()
+    first_window, second_window = case.model.windows[-2:]
+    results += 1
+    expect_taps_saturated(case, "first of two back-to-back estimates", True, results, window=first_window)
+    results += 1
+    expect_taps_saturated(case, "second of two back-to-back estimates", False, results, window=second_window)
+
+    # A core reset while solve_saturated and the flag hold a bound of b. Three hypotheses with b at
+    # the bound take about 1,800 cycles, and the reset comes 1,000 cycles after the window's end, so
+    # the estimate is abandoned. The next estimate, once the configuration is loaded again, has no
+    # bound.
+    case.hypotheses([(3, 0)] * 3)
+    case.step()
+    case.frame(b_windows[0], tail=40)
+    case.wait_window_end()
+    case.wait_core(1000)
+    case.core_reset(drop=[(SAMPLE, pack_iq(n, -n)) for n in range(1, 5)])
+    case.noop(resume=True)
+    case.pilot("A", pulse_pilot(0))
+    case.pilot("B", pulse_pilot(8))
+    case.gram(3, negative_gram(setup))
+    case.control({"MAX_ITER": 1, "THRESH": 1, "B_SHIFT": PULSE_SHIFT, "GN_STEPS": 0, "GN_FLOOR": 1})
+    case.hypotheses([(3, 0)])
+    case.step()
+    case.frame(pulse_window(case, samples), tail=40)
+    results += 1
+    expect_taps_saturated(case, "after a core reset that abandoned an estimate with b at a bound", False, results)
+
+    # A sample reset while the same estimate runs: it completes with the flag set, and the next
+    # estimate has no bound
+    case.hypotheses([(3, 0)] * 3)
+    case.step()
+    case.frame(b_windows[0], tail=40)
+    case.wait_window_end()
+    case.wait_core(1000)
+    case.sample_reset(drop=[(SAMPLE, pack_iq(n, 2 * n)) for n in range(1, 5)])
+    results += 1
+    expect_taps_saturated(case, "estimate with b at a bound across a sample reset", True, results)
+    case.step()
+    case.frame(pulse_window(case, samples), tail=40, resume=True)
+    results += 1
+    expect_taps_saturated(case, "after the sample reset", False, results)
+    case.expect_results(results)
+    case.step()
 
 
 def run_middle_best(case):
