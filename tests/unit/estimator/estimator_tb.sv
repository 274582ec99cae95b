// Estimator core unit testbench
module estimator_tb;
  // Case file layout, as written by gen_cases.py
  localparam int WINDOW = 0;
  localparam int PILOT_A = 512;
  localparam int PILOT_B = 768;
  localparam int GRAM = 1024;
  localparam int CONFIG = 2048;
  localparam int EXPECT = 2080;
  localparam int TRACE = 2112;
  localparam int TRACE_GN = TRACE + 12 * 16 * 16;
  localparam int WORDS = TRACE_GN + 2 * 16 * 16;
  localparam int RESULT_WORDS = 19;
  localparam int TIMEOUT = 200000;
  localparam int TAIL_LIMIT = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] case_words [WORDS];
  string       case_path;
  int          errors = 0;
  int          start_cycle = 0;

  always #3.333 clk = ~clk;

  // Capture and decoder stand-ins
  logic        win_waiting;
  logic        win_take;
  logic        win_release;
  logic [31:0] ctrl_reg [16];
  logic [3:0]  hyp_count;
  logic [18:0] hyp_entry [12];
  logic [7:0]  gram_valid;
  logic        est_start;

  // Memory ports
  logic        hist_rd_en;
  logic [9:0]  hist_rd_index;
  logic [31:0] hist_rd_data [4];
  logic        pilot_rd_en_a;
  logic        pilot_rd_en_b;
  logic [7:0]  pilot_rd_addr_a;
  logic [7:0]  pilot_rd_addr_b;
  logic [63:0] pilot_rd_data_a;
  logic [63:0] pilot_rd_data_b;
  logic        gram_rd_en;
  logic [7:0]  gram_rd_addr;
  logic [63:0] gram_rd_data [4];
  logic [63:0] est_data;
  logic        est_last;
  logic        est_valid;
  logic        est_ready;

  estimator_core #(.LANES(8)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .win_waiting    (win_waiting),
    .win_half       (1'b1),
    .win_pilot_start(case_words[CONFIG + 20][8:0]),
    .win_skipped    (case_words[CONFIG + 21][7:0]),
    .win_take       (win_take),
    .win_release    (win_release),
    .ctrl_reg       (ctrl_reg),
    .hyp_count      (hyp_count),
    .hyp_entry      (hyp_entry),
    .gram_valid     (gram_valid),
    .gram_write     (1'b0),
    .pilot_copy     (2'b10),
    .bad_packet     (1'b0),
    .est_start      (est_start),
    .hist_rd_en     (hist_rd_en),
    .hist_rd_index  (hist_rd_index),
    .hist_rd_data   (hist_rd_data),
    .pilot_rd_en_a  (pilot_rd_en_a),
    .pilot_rd_en_b  (pilot_rd_en_b),
    .pilot_rd_addr_a(pilot_rd_addr_a),
    .pilot_rd_addr_b(pilot_rd_addr_b),
    .pilot_rd_data_a(pilot_rd_data_a),
    .pilot_rd_data_b(pilot_rd_data_b),
    .gram_rd_en     (gram_rd_en),
    .gram_rd_addr   (gram_rd_addr),
    .gram_rd_data   (gram_rd_data),
    .est_data       (est_data),
    .est_last       (est_last),
    .est_valid      (est_valid),
    .est_ready      (est_ready)
  );

  // Sample history: window in half 1, three-cycle read
  logic [31:0] history [1024];
  logic [31:0] history_stage [2][4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      history_stage[0][k] <= hist_rd_en ? history[{hist_rd_index[9], 9'(hist_rd_index[8:0] + 9'(k))}] : 'x;
      history_stage[1][k] <= history_stage[0][k];
      hist_rd_data[k] <= history_stage[1][k];
    end
  end

  // Pilot references: antenna A in copy 0, antenna B in copy 1, two-cycle read
  logic [63:0] pilot_a [256];
  logic [63:0] pilot_b [256];
  logic [63:0] pilot_stage_a;
  logic [63:0] pilot_stage_b;

  always_ff @(posedge clk) begin
    pilot_stage_a <= pilot_rd_en_a ? pilot_a[pilot_rd_addr_a] : 'x;
    pilot_stage_b <= pilot_rd_en_b ? pilot_b[pilot_rd_addr_b] : 'x;
    pilot_rd_data_a <= pilot_stage_a;
    pilot_rd_data_b <= pilot_stage_b;
  end

  // Gram store, two-cycle read
  logic [63:0] gram [4][256];
  logic [63:0] gram_stage [4];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      gram_stage[bank] <= gram_rd_en ? gram[bank][gram_rd_addr] : 'x;
      gram_rd_data[bank] <= gram_stage[bank];
    end
  end

  // Load the case
  task automatic load_case();
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("estimator_tb: no +case=FILE given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(case_path, case_words);
    $display("estimator_tb: case %s", case_path);

    for (int n = 0; n < 512; n++) begin
      history[n] = 32'hDEAD0000 | 32'(n);
      history[512 + n] = case_words[WINDOW + n][31:0];
    end
    for (int w = 0; w < 128; w++) begin
      pilot_a[w] = {case_words[PILOT_A + 2 * w + 1][31:0], case_words[PILOT_A + 2 * w][31:0]};
      pilot_a[128 + w] = '1;
      pilot_b[w] = '1;
      pilot_b[128 + w] = {case_words[PILOT_B + 2 * w + 1][31:0], case_words[PILOT_B + 2 * w][31:0]};
    end
    for (int address = 0; address < 256; address++)
      for (int bank = 0; bank < 4; bank++)
        gram[bank][address] = case_words[GRAM + address * 4 + bank];

    gram_valid = case_words[CONFIG][7:0];
    hyp_count = case_words[CONFIG + 1][3:0];
    for (int h = 0; h < 12; h++)
      hyp_entry[h] = case_words[CONFIG + 2 + h][18:0];
    for (int r = 0; r < 16; r++)
      ctrl_reg[r] = '0;
    ctrl_reg[3] = case_words[CONFIG + 14][31:0];
    ctrl_reg[4] = case_words[CONFIG + 15][31:0];
    ctrl_reg[5] = case_words[CONFIG + 16][31:0];
    ctrl_reg[6] = case_words[CONFIG + 17][31:0];
    ctrl_reg[7] = case_words[CONFIG + 18][31:0];
    ctrl_reg[8] = case_words[CONFIG + 19][31:0];
    ctrl_reg[2] = case_words[CONFIG + 20][31:0];
  endtask

  // Solution after every iteration against the model, for the hypotheses and for G z = c
  int x_writes [16];
  int trace_checks = 0;
  int gn_solves = 0;

  always @(posedge clk) begin
    if (rst_n && (dut.u_sequencer.state == dut.u_sequencer.LOAD || dut.u_sequencer.state == dut.u_sequencer.REFINE_LOAD)) begin
      for (int c = 0; c < 16; c++)
        x_writes[c] = 0;
    end
    if (rst_n && dut.solve_done && dut.u_sequencer.state == dut.u_sequencer.REFINE_SOLVE)
      gn_solves++;
    if (rst_n && (dut.u_sequencer.state == dut.u_sequencer.SOLVE || dut.u_sequencer.state == dut.u_sequencer.REFINE_SOLVE)
        && dut.rf_write_enable[0] && dut.rf_write_address[0] < 6'd16) begin
      automatic int c = int'(dut.rf_write_address[0]);
      automatic bit joint = dut.u_sequencer.state == dut.u_sequencer.REFINE_SOLVE;
      automatic int h = joint ? gn_solves : int'(dut.u_sequencer.hypothesis);
      automatic int base = joint ? TRACE_GN : TRACE;
      automatic logic [35:0] expected = case_words[base + (h * 16 + x_writes[c]) * 16 + c][35:0];
      trace_checks++;
      if (x_writes[c] >= 16 || dut.rf_write_data[0] !== expected) begin
        errors++;
        if (errors < 10)
          $display("estimator_tb: %s %0d iteration %0d x[%0d] = %h, model %h", joint ? "joint step" : "hypothesis",
                   h, x_writes[c] + 1, c, dut.rf_write_data[0], expected);
      end
      x_writes[c]++;
    end
  end

  // Tail latency: last Gram read to the write of p[0]
  int last_read_cycle = -1;
  int cycle_count = 0;
  int tail_largest = 0;
  int tail_count = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (gram_rd_en && gram_rd_addr[4:0] == 5'd31)
      last_read_cycle = cycle_count;
    if (dut.rf_write_enable[1] && dut.rf_write_address[1] == 6'd32 && last_read_cycle >= 0
        && (dut.u_sequencer.state == dut.u_sequencer.SOLVE || dut.u_sequencer.state == dut.u_sequencer.REFINE_SOLVE)) begin
      if (cycle_count - last_read_cycle > tail_largest)
        tail_largest = cycle_count - last_read_cycle;
      tail_count++;
      last_read_cycle = -1;
    end
  end

  // Progress: hypotheses and solves as they finish
  always @(posedge clk) begin
    if (rst_n && dut.solve_done && dut.u_sequencer.state == dut.u_sequencer.SOLVE)
      $display("estimator_tb: cycle %0d hypothesis %0d solved, %0d iterations, cost %0d%s", cycle_count - start_cycle,
               dut.u_sequencer.hypothesis, dut.solve_iterations, dut.solve_cost,
               dut.solve_early_end ? ", ended on p.Gp" : "");
    if (rst_n && dut.solve_done && dut.u_sequencer.state == dut.u_sequencer.REFINE_SOLVE)
      $display("estimator_tb: cycle %0d G z = c solved, %0d iterations%s", cycle_count - start_cycle,
               dut.solve_iterations, dut.solve_early_end ? ", ended on p.Gp" : "");
    if (rst_n && dut.refine_done)
      $display("estimator_tb: cycle %0d delay step %0d%s%s, N %0d, E' %0d, E %0d", cycle_count - start_cycle,
               $signed(dut.refine_change), dut.refine_skipped ? ", skipped" : "", dut.refine_clamped ? ", clamped" : "",
               dut.u_update_unit.numerator, dut.u_update_unit.denominator, dut.u_update_unit.derivative_energy);
    if (rst_n && $test$plusargs("verbose") && dut.u_sequencer.state != $past(dut.u_sequencer.state))
      $display("estimator_tb: cycle %0d state %s", cycle_count - start_cycle, dut.u_sequencer.state.name());
  end

  // Internal values for debugging
  always @(posedge clk) begin
    if ($test$plusargs("debug")) begin
      if (dut.u_sequencer.state == dut.u_sequencer.CORRELATE && dut.lane_valid && dut.lane_first)
        $display("debug: cycle %0d first product, lane 0 operands %h %h", cycle_count - start_cycle,
                 dut.lane_a[0], dut.lane_b[0]);
      if (dut.load_start)
        for (int lane = 0; lane < 8; lane++)
          $display("debug: raw b[%0d] = %0d %0d, b[%0d] = %0d %0d", lane,
                   $signed(dut.lane_result[lane][0][79:40]), $signed(dut.lane_result[lane][0][39:0]), lane + 8,
                   $signed(dut.lane_result[lane][1][79:40]), $signed(dut.lane_result[lane][1][39:0]));
      if (dut.rf_write_enable[2] && dut.u_sequencer.state == dut.u_sequencer.LOAD)
        $display("debug: b[%0d] = %0d %0d", dut.rf_write_address[2] - 6'd16,
                 $signed(dut.rf_write_data[2][35:18]), $signed(dut.rf_write_data[2][17:0]));
      if (dut.u_update_unit.on_cycle && dut.u_update_unit.cycle == 7'd38)
        for (int e = 0; e < 16; e++)
          $display("debug: raw Gp[%0d] = %0d %0d", e, $signed(dut.lane_result[e % 8][e / 8][79:40]),
                   $signed(dut.lane_result[e % 8][e / 8][39:0]));
      if (dut.u_sequencer.state == dut.u_sequencer.REFINE && dut.u_update_unit.refine_operands_ready)
        $display("debug: D %0d %0d", dut.u_update_unit.derivative_next_i, dut.u_update_unit.derivative_next_q);
      if (dut.rf_write_enable[2] && dut.u_sequencer.state == dut.u_sequencer.REFINE_LOAD)
        $display("debug: c[%0d] = %0d %0d", dut.rf_write_address[2] - 6'd16,
                 $signed(dut.rf_write_data[2][35:18]), $signed(dut.rf_write_data[2][17:0]));
      if (dut.u_update_unit.on_cycle && dut.u_update_unit.cycle == 7'd43)
        $display("debug: p.Gp %0d, r.r %0d", dut.u_update_unit.curvature, dut.u_update_unit.residual_energy);
    end
  end

  // The window is taken once
  bit taken = 1'b0;

  always @(posedge clk) begin
    if (win_take) begin
      win_waiting <= 1'b0;
      taken <= 1'b1;
      start_cycle <= cycle_count;
    end
  end

  // Stimulus and result check
  logic [63:0] received [RESULT_WORDS];
  int          received_count = 0;
  int          end_cycle = 0;

  initial begin
    logic [63:0] expected;
    bit          corrupt;

    load_case();
    corrupt = $test$plusargs("corrupt");
    win_waiting = 1'b0;
    est_ready = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Drive the window away from the rising edge, as a register of the capture unit would
    @(negedge clk);
    win_waiting = 1'b1;
    wait (taken);
    $display("estimator_tb: estimate started with %0d hypotheses", hyp_count);

    while (received_count < RESULT_WORDS) begin
      @(posedge clk);
      if (est_valid && est_ready) begin
        received[received_count] = est_data;
        received_count++;
      end
      if (cycle_count - start_cycle > TIMEOUT) begin
        $display("estimator_tb: no result after %0d cycles", TIMEOUT);
        errors++;
        break;
      end
    end
    end_cycle = cycle_count;

    for (int w = 0; w < RESULT_WORDS && w < received_count; w++) begin
      expected = case_words[EXPECT + w];
      if (corrupt && w == 1)
        expected[0] = ~expected[0];
      if (received[w] !== expected) begin
        errors++;
        $display("estimator_tb: result word %0d = %h, model %h", w, received[w], expected);
      end
    end
    $display("estimator_tb: %0d result words compared, %0d solution writes checked against the model",
             received_count, trace_checks);
    $display("estimator_tb: %0d cycles from start to the last result word", end_cycle - start_cycle);
    $display("estimator_tb: tail, last Gram read to p'[0] write, %0d cycles at most over %0d iterations",
             tail_largest, tail_count);
    if (tail_largest > TAIL_LIMIT) begin
      errors++;
      $display("estimator_tb: tail above %0d cycles", TAIL_LIMIT);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
