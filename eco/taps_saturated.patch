diff --git a/model/estimator.py b/model/estimator.py
index 189d219..6ef7316 100644
--- a/model/estimator.py
+++ b/model/estimator.py
@@ -1,6 +1,6 @@
 """Estimator core."""
 
-from .fixed import round_shift, sat
+from .fixed import round_shift, sat, saturates
 
 # Widths and fixed shifts
 ACCUMULATOR_BITS = 40
@@ -34,6 +34,7 @@ GN_SKIPPED = 1 << 3
 GN_CLAMPED = 1 << 4
 NO_HYPOTHESIS = 1 << 7
 CONVERGED = 1 << 8
+TAPS_SATURATED = 1 << 9
 
 
 def sat_unsigned(value, bits):
@@ -186,6 +187,18 @@ def to_entry(accumulator, shift):
             sat(round_shift(accumulator[1], shift), ENTRY_BITS))
 
 
+# Narrowings to 18 bits that set taps_saturated: b in to_entry, x in solve and the tap correction in
+# correct_taps. Each count is [real, imaginary], of the parts that saturated.
+
+def part_saturations(values):
+    return [sum(1 for value in values if saturates(value[part], ENTRY_BITS)) for part in range(2)]
+
+
+def load_saturations(raw, shift):
+    """Parts of b (or c) that saturate in to_entry."""
+    return part_saturations([(round_shift(value[0], shift), round_shift(value[1], shift)) for value in raw])
+
+
 # Conjugate gradient
 
 def gram_product(gram, direction):
@@ -209,6 +222,7 @@ def solve(gram, b, threshold, max_iterations, trace=None):
     iterations = 0
     early_end = False
     converged = False
+    x_saturations = [0, 0]
 
     while True:
         # Stop tests
@@ -245,8 +259,10 @@ def solve(gram, b, threshold, max_iterations, trace=None):
         for c in range(UNKNOWNS):
             q = (sat(round_shift(p[c][0] * rr_recip, 16), Q_BITS),
                  sat(round_shift(p[c][1] * rr_recip, 16), Q_BITS))
-            x_new.append((sat(x[c][0] + scaled(alpha, alpha_shift, p[c][0]), ENTRY_BITS),
-                          sat(x[c][1] + scaled(alpha, alpha_shift, p[c][1]), ENTRY_BITS)))
+            x_sum = (x[c][0] + scaled(alpha, alpha_shift, p[c][0]), x[c][1] + scaled(alpha, alpha_shift, p[c][1]))
+            for part in range(2):
+                x_saturations[part] += saturates(x_sum[part], ENTRY_BITS)
+            x_new.append((sat(x_sum[0], ENTRY_BITS), sat(x_sum[1], ENTRY_BITS)))
             p_new.append((sat(r_new[c][0] + round_shift(rr_new * q[0], rr_exponent), ENTRY_BITS),
                           sat(r_new[c][1] + round_shift(rr_new * q[1], rr_exponent), ENTRY_BITS)))
 
@@ -258,7 +274,7 @@ def solve(gram, b, threshold, max_iterations, trace=None):
         iterations += 1
 
     return {"x": x, "cost": cost, "iterations": iterations, "early_end": early_end,
-            "converged": converged, "rr": rr}
+            "converged": converged, "rr": rr, "x_saturations": x_saturations}
 
 
 # Gauss-Newton
@@ -350,13 +366,20 @@ def energy_floor(gn_floor, derivative_energy):
     return max(gn_floor, derivative_energy >> FLOOR_SHIFT, 1)
 
 
+def corrected_sums(taps, correction, change):
+    """x - z dtau of each component, rounded once, before it is saturated."""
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
+
+
+def correction_saturations(taps, correction, change):
+    """Parts of x' that saturate in correct_taps."""
+    return part_saturations(corrected_sums(taps, correction, change))
 
 
 def joint_step(window, start, reference_a, reference_b, gram, taps, delay, regs, trace=None):
@@ -376,7 +399,9 @@ def joint_step(window, start, reference_a, reference_b, gram, taps, delay, regs,
     floor = energy_floor(regs["GN_FLOOR"], derivative_energy)
     record = {"derivative": derivative, "energy": derivative_energy, "raw": raw, "c": c,
               "iterations": solve_trace, "solution": solution, "numerator": numerator,
-              "remaining": remaining, "floor": floor}
+              "remaining": remaining, "floor": floor,
+              "c_saturations": load_saturations(raw, regs["B_SHIFT"]), "z_saturations": solution["x_saturations"],
+              "correction_saturations": [0, 0]}
     if trace is not None:
         trace.append(record)
 
@@ -387,8 +412,10 @@ def joint_step(window, start, reference_a, reference_b, gram, taps, delay, regs,
     change, clamped = gauss_newton_step(numerator, remaining, regs["GRID_STEP"])
     refined = sat(delay + change, DELAY_BITS)
     corrected = correct_taps(taps, correction, refined - delay)
-    record.update({"skipped": False, "change": change, "clamped": clamped, "delay": refined, "taps": corrected})
-    return refined, corrected, GN_CLAMPED if clamped else 0
+    saturations = correction_saturations(taps, correction, refined - delay)
+    record.update({"skipped": False, "change": change, "clamped": clamped, "delay": refined, "taps": corrected,
+                   "correction_saturations": saturations})
+    return refined, corrected, (GN_CLAMPED if clamped else 0) | (TAPS_SATURATED if any(saturations) else 0)
 
 
 def refine(window, start, reference_a, reference_b, gram, taps, delay, regs, trace=None):
@@ -430,20 +457,22 @@ def estimate(window, pilots, gram, gram_valid, hypotheses, regs, trace=None):
         delayed, _ = delayed_reference(pilots["B"], delay)
         raw = correlate(window, start, pilots["A"]) + correlate(window, start, delayed)
         b = [to_entry(value, regs["B_SHIFT"]) for value in raw]
+        saturations = {"b": load_saturations(raw, regs["B_SHIFT"])}
 
         # Solve
         solve_trace = [] if trace is not None else None
         result = solve(gram[grid], b, regs["THRESH"], regs["MAX_ITER"], solve_trace)
+        saturations["x"] = result["x_saturations"]
         iteration_counts[index] = result["iterations"]
         if result["early_end"]:
             flags |= EARLY_END
         if trace is not None:
-            trace.append({"hypothesis": index, "b": b, "raw": raw, "iterations": solve_trace,
-                          "result": result})
+            trace.append({"hypothesis": index, "delay": delay, "b": b, "raw": raw, "iterations": solve_trace,
+                          "result": result, "saturations": saturations})
 
-        # Best so far
+        # Best so far, with the saturations of its load and solve
         if best is None or result["cost"] > best["cost"]:
-            best = dict(result, delay=delay, grid=grid)
+            best = dict(result, delay=delay, grid=grid, saturations=saturations)
             best_index = index
 
     if best is None:
@@ -453,6 +482,8 @@ def estimate(window, pilots, gram, gram_valid, hypotheses, regs, trace=None):
 
     if best["converged"]:
         flags |= CONVERGED
+    if any(best["saturations"]["b"] + best["saturations"]["x"]):
+        flags |= TAPS_SATURATED
 
     # Delay refinement
     gn_trace = [] if trace is not None else None
diff --git a/model/fixed.py b/model/fixed.py
index 78c6530..5c04895 100644
--- a/model/fixed.py
+++ b/model/fixed.py
@@ -18,6 +18,11 @@ def sat(value, bits):
     return max(low, min(high, value))
 
 
+def saturates(value, bits):
+    """Whether saturating to a signed `bits`-bit range changes the value."""
+    return sat(value, bits) != value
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
index 85767ab..e21050d 100644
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
@@ -713,6 +716,10 @@ module sequencer #(
       solve_start    <= 1'b0;
       count <= count + 1'b1;
 
+      // Tap corrections come after every hypothesis's solve, so one flag holds both sources.
+      if (correction_saturated)
+        flags[TAPS_SATURATED] <= 1'b1;
+
       case (state)
         IDLE: begin
           if (est_start) begin
@@ -792,6 +799,7 @@ module sequencer #(
               best_delay      <= delay;
               best_grid       <= grid;
               copy_pending    <= 1'b1;
+              flags[TAPS_SATURATED] <= solve_saturated;
             end
             hypothesis <= hypothesis + 4'd1;
             state      <= NEXT;
diff --git a/rtl/update_unit.sv b/rtl/update_unit.sv
index faed5bb..f41ec79 100644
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
 
+  function automatic logic entry_saturates(input logic signed [47:0] value);
+    return value > 48'sd131071 || value < -48'sd131072;
+  endfunction
+
   // Gp from a raw lane sum: round by 13 bits half away from zero, saturate to 23 bits
   function automatic logic signed [GP_BITS-1:0] round_gp(input logic signed [39:0] value);
     logic signed [27:0] rounded;
@@ -1103,6 +1109,23 @@ module update_unit #(
                      saturate_entry(48'($signed(rf_read_data[1][17:0])) + 48'(step_register_q))};
   end
 
+  // Saturation of b at its load and of x in the solve
+  // The flag covers one load and the solve after it, and the sequencer keeps the best hypothesis's.
+  logic load_saturates;
+  logic solution_saturates;
+
+  assign load_saturates = load_round && entry_saturates(48'(shift_output[0]));
+  assign solution_saturates = sweep_valid[4]
+                              && (entry_saturates(48'($signed(rf_read_data[1][35:18])) + 48'(step_register_i))
+                                  || entry_saturates(48'($signed(rf_read_data[1][17:0])) + 48'(step_register_q)));
+
+  always_ff @(posedge clk) begin
+    if (load_start)
+      solve_saturated <= 1'b0;
+    else if (load_saturates || solution_saturates)
+      solve_saturated <= 1'b1;
+  end
+
   // p' = r' + (r'.r') q
   logic signed [19:0] direction_term_i;
   logic signed [19:0] direction_term_q;
@@ -1543,6 +1566,14 @@ module update_unit #(
     return rounded[17:0];
   endfunction
 
+  function automatic logic correction_saturates(input logic signed [17:0] x, input logic signed [40:0] product);
+    logic signed [42:0] value;
+    logic signed [30:0] rounded;
+    value = (43'(x) <<< DELAY_FRACTION) - 43'(product);
+    rounded = 31'((value + 43'sd2047 + 43'(!value[42])) >>> DELAY_FRACTION);
+    return rounded > 31'sd131071 || rounded < -31'sd131072;
+  endfunction
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       correct_stage <= '0;
@@ -1583,6 +1614,8 @@ module update_unit #(
   assign correct_write = correct_stage[4];
   assign correct_write_index = correct_stage_index[3];
   assign corrected = {round_correction(correct_x_i, bank_product[0]), round_correction(correct_x_q, bank_product[1])};
+  assign correction_saturated = correct_write && (correction_saturates(correct_x_i, bank_product[0])
+                                                  || correction_saturates(correct_x_q, bank_product[1]));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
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
index abf2d58..2344e8e 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -39,6 +39,7 @@ OP_OFFER_WORD = 0x14
 OP_DS_RELEASE = 0x15
 OP_EXPECT_DROP = 0x16
 OP_EXPECT_EST_VALID = 0x17
+OP_EXPECT_TAPS_SATURATED = 0x18
 
 READY_LOW = 0
 READY_HIGH = 1
@@ -1021,6 +1022,179 @@ def run_full_scale(case):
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
+def saturations(outcome, trace):
+    """The model's counts of saturated [real, imaginary] parts, by narrowing, for one estimate."""
+    hypotheses = [entry for entry in trace if "hypothesis" in entry]
+    steps = trace[-1].get("gauss_newton") or []
+    best = [entry for entry in hypotheses if entry["hypothesis"] == outcome["best_hyp"]]
+    return {
+        "b": [entry["saturations"]["b"] for entry in hypotheses],
+        "x": [entry["saturations"]["x"] for entry in hypotheses],
+        "best": best[0]["saturations"] if best else None,
+        "c": [step["c_saturations"] for step in steps],
+        "z": [step["z_saturations"] for step in steps],
+        "correction": [None if step["skipped"] else step["correction_saturations"] for step in steps],
+        "largest": max([abs(part) for entry in hypotheses for value in entry["result"]["x"] for part in value]
+                       + [abs(part) for step in steps if not step["skipped"] for value in step["taps"]
+                          for part in value] + [0]),
+    }
+
+
+def expect_taps_saturated(case, label, flag, results):
+    """Model the last frame, print its saturation counts and have the bench check bit 9."""
+    outcome = case.collect()
+    _, trace = window_trace(case.model.windows[-1])
+    counts = saturations(outcome, trace)
+    print(f"full_scale, taps_saturated {label}: best hypothesis {outcome['best_hyp']}, saturated [real, imaginary] "
+          f"parts of b {counts['b']} and x {counts['x']} by hypothesis, of c {counts['c']}, z {counts['z']} and "
+          f"the corrections {counts['correction']} by step (None: skipped), largest tap {counts['largest']}, "
+          f"flag {int(bool(outcome['flags'] & estimator.TAPS_SATURATED))}")
+    require(bool(outcome["flags"] & estimator.TAPS_SATURATED) == flag,
+            f"full_scale: {label} gives taps_saturated {int(not flag)}")
+    case.wait_results(results)
+    case.entry(OP_EXPECT_TAPS_SATURATED, int(flag))
+    return counts, outcome
+
+
+def one_tap(tap, value):
+    taps_list = [0j] * 8
+    taps_list[tap] = value
+    return taps_list
+
+
+def taps_saturated_frames(case, setup, results):
+    """Frames on each narrowing that sets taps_saturated, its real and its imaginary part, and on those
+    that must not set it."""
+    negative = [[(-i, -q) for i, q in row] for row in setup.grams[1]]
+    case.gram(3, negative)
+    case.gram(4, diagonal([8192] * 16))
+    case.gram(5, diagonal([16384] * 8 + [-8192] * 8))
+    case.gram(6, diagonal([8192] * 8 + [-2048] * 8))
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
+        counts, outcome = expect_taps_saturated(case, f"b alone, part {part}", True, results)
+        require(counts["best"]["b"][part] > 0 and counts["best"]["b"][1 - part] == 0 and counts["best"]["x"] == [0, 0]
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
+        counts, _ = expect_taps_saturated(case, f"x alone, part {part}", True, results)
+        require(counts["best"]["b"] == [0, 0] and counts["best"]["x"][part] > 0 and counts["best"]["x"][1 - part] == 0,
+                f"full_scale: the x frame does not saturate part {part} alone")
+
+    # x just below full scale, with no step: the amplitude of one strong tap of antenna B steps by
+    # 0.01 up to the first that saturates x, and the frame takes the one below it
+    case.hypotheses(setup.table((1,)))
+    for step in range(200, 240):
+        window = window_for(case, setup, [0j] * 8, one_tap(2, step / 100), setup.grid_delays[1], noise_level=20,
+                            cut=True)
+        counts = saturations(*trial_trace(case, window))
+        if any(counts["best"]["b"] + counts["best"]["x"]):
+            break
+        close = window
+    require(any(counts["best"]["x"]) and step > 200, "full_scale: no tap amplitude saturates x")
+    case.step()
+    case.frame(close, tail=40)
+    results += 1
+    counts, _ = expect_taps_saturated(case, "x near full scale", False, results)
+    require(counts["largest"] > 0.99 * (1 << 17), "full_scale: x is not near full scale")
+
+    # One strong tap of antenna B, 0.3 sample before the grid point. The amplitude steps by 0.01 up
+    # to the first that saturates anything, which must be the tap correction alone, and the frame
+    # just below it saturates nothing. The same channel a quarter turn on saturates the imaginary
+    # part instead.
+    case.control({"GN_STEPS": 1, "GRID_STEP": fixed_delay(setup.grid_step)})
+    trials = []
+    for step in range(160, 200):
+        window = window_for(case, setup, one_tap(1, 0.2), one_tap(2, step / 100), setup.grid_delays[1] - 0.3,
+                            noise_level=20, cut=True)
+        counts = saturations(*trial_trace(case, window))
+        trials.append((window, counts))
+        if any(counts["best"]["b"] + counts["best"]["x"]) or any(counts["correction"][0]):
+            break
+    require(len(trials) > 1 and any(counts["correction"][0]), "full_scale: no tap amplitude saturates the correction")
+    turned = window_for(case, setup, one_tap(1, 0.2j), one_tap(2, step / 100 * 1j), setup.grid_delays[1] - 0.3,
+                        noise_level=20, cut=True)
+    for label, window, flag, part in (("corrected taps near full scale", trials[-2][0], False, None),
+                                      ("correction alone, part 0", trials[-1][0], True, 0),
+                                      ("correction alone, part 1", turned, True, 1)):
+        case.step()
+        case.frame(window, tail=40)
+        results += 1
+        counts, outcome = expect_taps_saturated(case, label, flag, results)
+        require(counts["best"] == {"b": [0, 0], "x": [0, 0]} and outcome["gn_steps"] == 1,
+                f"full_scale: the {label} frame saturates b or x, or takes no step")
+        if part is not None:
+            require(counts["correction"][0][part] > 0 and counts["correction"][0][1 - part] == 0,
+                    f"full_scale: the {label} frame saturates the other part")
+
+    # c saturates at its load in a skipped step: p.Gp of c is below zero, so z stays 0 and E' = E
+    # lies under GN_FLOOR
+    case.step()
+    case.control({"MAX_ITER": 1, "B_SHIFT": 14, "GN_FLOOR": 0xFFFFFFFF})
+    case.hypotheses([(5, 0)])
+    case.frame(window_for(case, setup, one_tap(2, 0.005), one_tap(3, 0.001), 0, noise_level=0), tail=40)
+    results += 1
+    counts, outcome = expect_taps_saturated(case, "skipped step", False, results)
+    require(any(counts["c"][0]) and counts["correction"] == [None] and outcome["flags"] & estimator.GN_SKIPPED,
+            "full_scale: the skipped step's load of c does not saturate")
+
+    # c and z saturate in a step that is taken, and no correction saturates
+    case.step()
+    case.control({"B_SHIFT": 13, "GN_FLOOR": 1})
+    case.hypotheses([(6, 0)])
+    case.frame(window_for(case, setup, one_tap(2, 0.002), one_tap(3, 0.001), 0, noise_level=0), tail=40)
+    results += 1
+    counts, outcome = expect_taps_saturated(case, "step taken, c and z saturate", False, results)
+    require(any(counts["c"][0]) and any(counts["z"][0]) and counts["correction"] == [[0, 0]],
+            "full_scale: the taken step does not saturate c and z alone")
+
+    # A hypothesis that saturates b and is not the best; antenna B's tap lies 8 samples from the
+    # second hypothesis, so its b stays small
+    case.step()
+    case.control({"MAX_ITER": 16, "B_SHIFT": setup.b_shift - 3, "GN_STEPS": 0})
+    case.hypotheses([(3, 0), (0, fixed_delay(7.99))])
+    case.frame(window_for(case, setup, [0j] * 8, one_tap(2, 0.6), 0, noise_level=0), tail=40)
+    results += 1
+    counts, outcome = expect_taps_saturated(case, "saturating hypothesis not the best", False, results)
+    require(any(counts["b"][0]) and outcome["best_hyp"] == 1 and counts["best"] == {"b": [0, 0], "x": [0, 0]},
+            "full_scale: the first hypothesis does not saturate b, or is the best")
+
+    # The best hypothesis saturates x and a later one, not the best, saturates nothing
+    case.step()
+    case.control({"B_SHIFT": setup.b_shift})
+    case.hypotheses([(4, 0), (3, 0)])
+    taps_a, taps_b = taps(case, scale=0.6)
+    case.frame(window_for(case, setup, taps_a, taps_b, 0, noise_level=0), tail=40)
+    results += 1
+    counts, outcome = expect_taps_saturated(case, "best saturates, a later hypothesis does not", True, results)
+    require(outcome["best_hyp"] == 0 and any(counts["x"][0]) and counts["b"][1] == [0, 0] and counts["x"][1] == [0, 0],
+            "full_scale: the best hypothesis does not saturate x alone")
+    case.expect_results(results)
+    case.step()
 
 
 def run_middle_best(case):
