// Lane testbench
module mac_lane_tb;
  localparam int CYCLES = 200000;
  localparam int SATURATING_CYCLES = 3000;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        scan_en = 0;
  logic        in_valid = 0;
  logic [31:0] operand_a = 0;
  logic [16:0] operand_a_sum = 0;
  logic [49:0] operand_b = 0;
  logic        conjugate = 0;
  logic        select = 0;
  logic        first = 0;
  logic        capture = 0;
  logic [79:0] result [3];

  // Reference state: the offered product, the products and controls in flight, and the results
  logic signed [32:0] offered_i;
  logic signed [32:0] offered_q;
  logic signed [32:0] product_i [3];
  logic signed [32:0] product_q [3];
  logic               valid_line [3];
  logic               select_line [3];
  logic               first_line [3];
  logic               capture_line [3];
  logic signed [39:0] model_i [3];
  logic signed [39:0] model_q [3];
  logic               model_known [3];

  int          errors = 0;
  int          checks = 0;
  int          saturated = 0;
  bit          wrong_expectation = 0;

  mac_lane dut (.*);

  always #5 clk = ~clk;

  // Draw a component, often at the ends of its range
  function automatic logic [15:0] component();
    case ($urandom_range(0, 11))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h8001;
      3: return 16'h0000;
      4: return 16'hFFFF;
      5: return 16'h0001;
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic signed [39:0] saturate(input logic signed [40:0] value);
    if (value > 41'sh007FFFFFFFFF)
      return 40'sh7FFFFFFFFF;
    if (value < -41'sh008000000000)
      return -40'sh8000000000;
    return value[39:0];
  endfunction

  // Offer one operand pair as the lane feed does
  // b goes as b_i, then b_i - b_q and b_i + b_q, swapped when b is conjugated.
  task automatic offer(input logic [15:0] a_i, input logic [15:0] a_q, input logic [15:0] b_i,
                       input logic [15:0] b_q, input logic conjugated);
    logic signed [16:0] b_sum;
    logic signed [16:0] b_difference;
    b_sum = 17'($signed(b_i)) + 17'($signed(b_q));
    b_difference = 17'($signed(b_i)) - 17'($signed(b_q));
    operand_a = {a_i, a_q};
    operand_a_sum = 17'($signed(a_i)) + 17'($signed(a_q));
    operand_b = conjugated ? {b_i, b_sum, b_difference} : {b_i, b_difference, b_sum};
    conjugate = conjugated;
    if (conjugated) begin
      offered_i = 33'($signed(a_i)) * 33'($signed(b_i)) + 33'($signed(a_q)) * 33'($signed(b_q));
      offered_q = 33'($signed(a_q)) * 33'($signed(b_i)) - 33'($signed(a_i)) * 33'($signed(b_q));
    end else begin
      offered_i = 33'($signed(a_i)) * 33'($signed(b_i)) - 33'($signed(a_q)) * 33'($signed(b_q));
      offered_q = 33'($signed(a_q)) * 33'($signed(b_i)) + 33'($signed(a_i)) * 33'($signed(b_q));
    end
  endtask

  // Step the reference by one clock edge
  // An operand pair offered before edge t reaches the accumulators at edge t + 2.
  task automatic step_model();
    logic signed [39:0] base_i;
    logic signed [39:0] base_q;
    for (int stage = 2; stage > 0; stage--) begin
      product_i[stage] = product_i[stage - 1];
      product_q[stage] = product_q[stage - 1];
      valid_line[stage] = valid_line[stage - 1];
      select_line[stage] = select_line[stage - 1];
      first_line[stage] = first_line[stage - 1];
      capture_line[stage] = capture_line[stage - 1];
    end
    product_i[0] = offered_i;
    product_q[0] = offered_q;
    valid_line[0] = in_valid;
    select_line[0] = select;
    first_line[0] = first;
    capture_line[0] = capture;
    if (valid_line[2]) begin
      if (capture_line[2]) begin
        model_i[2] = 40'(product_i[2]);
        model_q[2] = 40'(product_q[2]);
        model_known[2] = 1;
      end else begin
        base_i = first_line[2] ? '0 : model_i[select_line[2]];
        base_q = first_line[2] ? '0 : model_q[select_line[2]];
        model_i[select_line[2]] = saturate(41'(base_i) + 41'(product_i[2]));
        model_q[select_line[2]] = saturate(41'(base_q) + 41'(product_q[2]));
        if (first_line[2])
          model_known[select_line[2]] = 1;
      end
    end
  endtask

  // Compare the three results with the reference
  task automatic compare(int cycle);
    logic [79:0] expected;
    for (int index = 0; index < 3; index++) begin
      if (!model_known[index])
        continue;
      expected = {model_i[index], model_q[index]};
      if (wrong_expectation && cycle == 5000 && index == 0)
        expected[40] = !expected[40];
      checks++;
      if (result[index] !== expected) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH cycle %0d: result %0d %h expected %h", cycle, index, result[index], expected);
      end
      if (index < 2 && (model_i[index] == 40'sh7FFFFFFFFF || model_i[index] == -40'sh8000000000))
        saturated++;
    end
  endtask

  initial begin
    wrong_expectation = $test$plusargs("wrong");
    for (int stage = 0; stage < 3; stage++) begin
      valid_line[stage] = 0;
      model_known[stage] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1;

    $display("mac_lane_tb: %0d cycles of random operands, then %0d of full-scale sums", CYCLES,
             SATURATING_CYCLES);
    for (int cycle = 0; cycle < CYCLES + SATURATING_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle < CYCLES) begin
        offer(component(), component(), component(), component(), 1'($urandom()));
        in_valid = $urandom_range(0, 5) != 0;
        select = 1'($urandom());
        first = $urandom_range(0, 15) == 0;
        capture = $urandom_range(0, 9) == 0;
      end else begin
        // Drive both accumulators to their limits: the real part rises and the imaginary part falls
        offer(16'h8000, 16'h0000, 16'h8000, 16'h7FFF, 1'b0);
        in_valid = 1;
        select = 1'(cycle / 1000);
        first = cycle == CYCLES;
        capture = 0;
      end

      @(posedge clk);
      step_model();
      #1;
      compare(cycle);
      if (cycle % 50000 == 49999)
        $display("mac_lane_tb: %0d cycles, %0d results checked, %0d errors", cycle + 1, checks, errors);
    end

    if (checks < CYCLES || saturated == 0) begin
      $display("mac_lane_tb: too few results checked (%0d) or no saturation reached (%0d)", checks, saturated);
      errors++;
    end
    $display("mac_lane_tb: %0d results checked, %0d at a limit, %0d errors", checks, saturated, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
