// Parowan-FSYNC top-level testbench
`timescale 1ns/1ps

module fsync_tb;

  // Stimulus opcodes, one entry a line in tests/cases/RUN.stim.hex
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_GAP = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_WAIT_DS = 8'h04;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h05;
  localparam logic [7:0] OP_WAIT_CORE = 8'h06;
  localparam logic [7:0] OP_SAMPLE_RESET = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_EST_READY = 8'h09;
  localparam logic [7:0] OP_DS_READY = 8'h0A;
  localparam logic [7:0] OP_DROP_WORD = 8'h0B;
  localparam logic [7:0] OP_RESUME = 8'h0C;
  localparam logic [7:0] OP_DS_STALL = 8'h0D;
  localparam logic [7:0] OP_FIGURE = 8'h0E;
  localparam logic [7:0] OP_EXPECT_RESULTS = 8'h0F;
  localparam logic [7:0] OP_STEP = 8'h10;
  localparam logic [7:0] OP_WATCHDOG = 8'h11;
  localparam logic [7:0] OP_NO_SKIPS = 8'h12;
  localparam logic [7:0] OP_DS_HOLD = 8'h13;
  localparam logic [7:0] OP_OFFER_WORD = 8'h14;
  localparam logic [7:0] OP_DS_RELEASE = 8'h15;
  localparam logic [7:0] OP_EXPECT_DROP = 8'h16;
  localparam logic [7:0] OP_EXPECT_EST_VALID = 8'h17;
  localparam logic [7:0] OP_EXPECT_TAPS_SATURATED = 8'h18;

  // Ready policies
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // Vector memory sizes
  localparam int STIM_DEPTH = 65536;
  localparam int DS_DEPTH = 65536;
  localparam int CANDIDATE_DEPTH = 128;
  localparam int RESULT_WORDS = 19;
  localparam int FRAME_DEPTH = 1024;

  // Limits on waits, in cycles of the waiting clock
  localparam int READY_RISE_LIMIT = 200;
  localparam int CORE_FALL_EDGES = 3;

  // Clocks and resets
  real core_period_ns = 6.666;
  real sample_period_ns = 12.5;
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;

  // Ports
  logic [31:0] in_data = '0;
  logic [1:0] in_type = '0;
  logic in_valid = 1'b0;
  wire in_ready;
  wire [31:0] ds_data;
  wire ds_frame;
  wire ds_valid;
  logic ds_ready = 1'b1;
  wire [63:0] est_data;
  wire est_last;
  wire est_valid;
  logic est_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  fsync dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .in_data(in_data),
    .in_type(in_type),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .ds_data(ds_data),
    .ds_frame(ds_frame),
    .ds_valid(ds_valid),
    .ds_ready(ds_ready),
    .est_data(est_data),
    .est_last(est_last),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [47:0] stim [STIM_DEPTH];
  logic [35:0] ds_expected [DS_DEPTH];
  logic [127:0] est_expected [CANDIDATE_DEPTH * (RESULT_WORDS + 1) + 1];
  int ds_count;
  int candidate_count;
  int ds_frame_of [DS_DEPTH];
  int ds_next_segment [DS_DEPTH];

  // Run state
  string test_name;
  bit started = 1'b0;
  bit finished = 1'b0;
  longint core_cycle = 0;
  longint sample_cycle = 0;
  longint watchdog_cycles = 3000000;
  int words_sent = 0;
  int markers_sent = 0;
  int results_checked = 0;
  int results_expected = -1;
  int results_since_reset = 0;
  int last_frame = 0;
  bit no_skips = 1'b0;
  int ds_pointer = 0;
  bit ds_skip_allowed = 1'b0;
  int ds_seen = 0;
  int ds_ready_policy = READY_HIGH;
  int est_ready_policy = READY_HIGH;
  logic [31:0] core_lfsr = 32'h8765_4321;
  int gap = 1;
  bit in_core_reset = 1'b0;
  bit in_sample_reset = 1'b0;
  longint window_end_cycle [FRAME_DEPTH];
  longint frame_cycles_max = 0;
  int ds_low_accepted = 0;
  bit ds_low_stalled = 1'b0;
  int in_ready_low_run = 0;
  int held_policy = READY_HIGH;
  int offers_total = 0;
  int offers_accepted = 0;
  bit offers_given_up = 1'b0;
  int ds_last_dropped = -1;

  // Failure report
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (core cycle %0d, time %0t)", reason, core_cycle, $time);
    $error("%s", reason);
    $finish(0);
  endtask

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 6.666;
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // Sample clock, phase unrelated to the core clock
  initial begin
    #(3.1);
    forever begin
      #(sample_period_ns / 2.0) sample_clk = ~sample_clk;
    end
  end

  // Cycle counters
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge sample_clk) begin
    sample_cycle <= sample_cycle + 1;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_cycles));
    end
  end

  // Ready generators
  function automatic logic [31:0] step_lfsr(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic logic ready_from(input int policy, input logic [31:0] value, input logic now);
    case (policy)
      READY_LOW: return 1'b0;
      READY_HIGH: return 1'b1;
      READY_RANDOM: return value[3];
      default: return (value[7:0] < 8'd16) ? ~now : now;
    endcase
  endfunction

  always @(posedge core_clk) begin
    core_lfsr <= step_lfsr(step_lfsr(core_lfsr));
    #0.5;
    ds_ready = ready_from(ds_ready_policy, core_lfsr, ds_ready);
    est_ready = ready_from(est_ready_policy, {core_lfsr[15:0], core_lfsr[31:16]}, est_ready);
  end

  // Derotated stream monitor
  logic [31:0] ds_hold_data;
  logic ds_hold_frame;
  logic ds_hold_valid = 1'b0;

  always @(negedge core_clk) begin
    if (started && !in_core_reset) begin
      if ($isunknown(ds_valid)) begin
        fail("ds_valid is unknown after reset");
      end
      if (ds_hold_valid && !(ds_valid === 1'b1 && ds_data === ds_hold_data && ds_frame === ds_hold_frame)) begin
        fail("ds_data or ds_frame changed, or ds_valid fell, before the word moved");
      end
      ds_hold_valid = 1'b0;
      if (ds_valid === 1'b1) begin
        if (ds_ready === 1'b1) begin
          check_ds(ds_data, ds_frame);
        end else begin
          ds_hold_valid = 1'b1;
          ds_hold_data = ds_data;
          ds_hold_frame = ds_frame;
        end
      end
    end
  end

  task automatic check_ds(input logic [31:0] data, input logic frame);
    logic [35:0] entry;
    int segment;
    if (ds_pointer < ds_count) begin
      entry = ds_expected[ds_pointer];
    end else begin
      entry = '1;
    end

    // Continue in order
    if (ds_pointer < ds_count && entry[31:0] === data && entry[32] === frame) begin
      if (entry[34]) begin
        ds_skip_allowed = 1'b0;
        offers_total = 0;
        offers_accepted = 0;
      end
      accept_ds(ds_pointer);
      return;
    end

    // After a sample reset, jump to the next segment
    if (ds_skip_allowed) begin
      segment = (ds_pointer < ds_count) ? ds_next_segment[ds_pointer] : ds_count;
      if (segment < ds_count && ds_expected[segment][31:0] === data && ds_expected[segment][32] === frame) begin
        ds_last_dropped = segment - ds_pointer - (offers_total - offers_accepted);
        $display("ds: %0d samples written before the sample reset did not leave", ds_last_dropped);
        offers_total = 0;
        offers_accepted = 0;
        ds_skip_allowed = 1'b0;
        ds_pointer = segment;
        accept_ds(ds_pointer);
        return;
      end
    end

    if (ds_pointer >= ds_count) begin
      fail($sformatf("ds: unexpected sample %08h frame %0b after all %0d expected", data, frame, ds_count));
    end
    fail($sformatf("ds: sample %0d is %08h frame %0b, expected %08h frame %0b",
                   ds_pointer, data, frame, entry[31:0], entry[32]));
  endtask

  task automatic accept_ds(input int index);
    int frame_index;
    if (ds_expected[index][35]) begin
      frame_index = ds_frame_of[index];
      window_end_cycle[frame_index] = core_cycle + 1;
    end
    ds_pointer = index + 1;
    ds_seen++;
    if (ds_seen % 2000 == 0) begin
      $display("ds: %0d samples checked at core cycle %0d", ds_seen, core_cycle);
    end
  endtask

  // Result monitor
  localparam int TAPS_SATURATED = 9;
  logic [63:0] result_words [RESULT_WORDS];
  logic [15:0] last_flags;
  int result_count = 0;
  logic [63:0] est_hold_data;
  logic est_hold_last;
  logic est_hold_valid = 1'b0;

  always @(negedge core_clk) begin
    if (started && !in_core_reset) begin
      if ($isunknown(est_valid)) begin
        fail("est_valid is unknown after reset");
      end
      if (est_hold_valid && !(est_valid === 1'b1 && est_data === est_hold_data && est_last === est_hold_last)) begin
        fail("est_data or est_last changed, or est_valid fell, before the word moved");
      end
      est_hold_valid = 1'b0;
      if (est_valid === 1'b1) begin
        if (est_ready === 1'b1) begin
          if ($isunknown(est_data) || $isunknown(est_last)) begin
            fail($sformatf("est word %0d is unknown", result_count));
          end
          result_words[result_count] = est_data;
          if (est_last !== (result_count == RESULT_WORDS - 1)) begin
            fail($sformatf("est_last is %0b on word %0d", est_last, result_count));
          end
          result_count++;
          if (result_count == RESULT_WORDS) begin
            result_count = 0;
            check_result(core_cycle + 1);
          end
        end else begin
          est_hold_valid = 1'b1;
          est_hold_data = est_data;
          est_hold_last = est_last;
        end
      end
    end
  end

  function automatic bit candidate_matches(input int candidate);
    int base;
    logic [63:0] mask;
    logic [63:0] value;
    base = 1 + candidate * (RESULT_WORDS + 1);
    for (int word = 0; word < RESULT_WORDS; word++) begin
      {mask, value} = est_expected[base + 1 + word];
      if (((result_words[word] ^ value) & mask) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int candidate_frame(input int candidate);
    return int'(est_expected[1 + candidate * (RESULT_WORDS + 1)][15:0]);
  endfunction

  task automatic report_difference(input int candidate);
    int base;
    logic [63:0] mask;
    logic [63:0] value;
    base = 1 + candidate * (RESULT_WORDS + 1);
    for (int word = 0; word < RESULT_WORDS; word++) begin
      {mask, value} = est_expected[base + 1 + word];
      if (((result_words[word] ^ value) & mask) != 0) begin
        $display("  word %2d: got %016h, frame %0d expects %016h (mask %016h)",
                 word, result_words[word], candidate_frame(candidate), value, mask);
      end
    end
  endtask

  task automatic check_result(input longint last_cycle);
    int sequence_number;
    int skipped;
    int found;
    int frame;
    int between;
    int predicted;
    longint cycles;
    sequence_number = int'(result_words[0][63:48]);
    skipped = int'(result_words[0][47:40]);

    // Sequence number counts results since the core reset
    if (sequence_number != (results_since_reset & 16'hffff)) begin
      fail($sformatf("result %0d: sequence number %0d, expected %0d",
                     results_checked, sequence_number, results_since_reset));
    end

    // Find the frame by its contents, among frames after the last one estimated
    found = -1;
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      if (candidate_frame(candidate) > last_frame && candidate_matches(candidate)) begin
        found = candidate;
        break;
      end
    end
    if (found < 0) begin
      predicted = -1;
      for (int candidate = 0; candidate < candidate_count; candidate++) begin
        if (candidate_frame(candidate) == last_frame + skipped + 1) begin
          predicted = candidate;
        end
      end
      $display("result %0d: word 0 %016h word 1 %016h", results_checked, result_words[0], result_words[1]);
      if (predicted >= 0) begin
        report_difference(predicted);
      end
      fail($sformatf("result %0d (skipped %0d after frame %0d) matches no captured frame",
                     results_checked, skipped, last_frame));
    end
    frame = candidate_frame(found);

    // Skipped frames are the markers between this frame and the last one estimated, at most 255;
    // a capture abandoned by a sample reset counts too
    between = frame - last_frame - 1;
    if (between > 255) begin
      between = 255;
    end
    if (skipped != between) begin
      fail($sformatf("result %0d: frame %0d, skipped %0d, expected %0d",
                     results_checked, frame, skipped, between));
    end
    if (result_words[0][5] !== (skipped != 0)) begin
      fail($sformatf("result %0d: frames_skipped flag %0b with %0d skipped",
                     results_checked, result_words[0][5], skipped));
    end
    if (no_skips && skipped != 0) begin
      fail($sformatf("result %0d: frame %0d, %0d frames skipped under the workload",
                     results_checked, frame, skipped));
    end

    // Window end to last result word
    cycles = last_cycle - window_end_cycle[frame];
    if (cycles > frame_cycles_max) begin
      frame_cycles_max = cycles;
    end
    $display("result %0d: frame %0d, sequence %0d, skipped %0d, best hypothesis %0d, delay %0d/4096, flags %04h, %0d cycles from window end: match",
             results_checked, frame, sequence_number, skipped, result_words[0][39:36],
             $signed(result_words[0][31:16]), result_words[0][15:0], cycles);
    last_frame = frame;
    last_flags = result_words[0][15:0];
    results_checked++;
    results_since_reset++;
  endtask

  // Input driver
  task automatic present(input logic [1:0] word_type, input logic [31:0] word_data);
    in_valid = 1'b1;
    in_type = word_type;
    in_data = word_data;
  endtask

  task automatic withdraw();
    in_valid = 1'b0;
    in_type = '0;
    in_data = '0;
  endtask

  // Sends one word; returns once it has moved, just after the edge
  task automatic send_word(input logic [1:0] word_type, input logic [31:0] word_data);
    present(word_type, word_data);
    forever begin
      @(negedge sample_clk);
      if (in_ready === 1'b1) begin
        break;
      end
    end
    @(posedge sample_clk);
    words_sent++;
    if (word_type == 2'd1) begin
      markers_sent++;
    end
    if (ds_ready === 1'b0) begin
      ds_low_accepted++;
    end
    #1.0;
    withdraw();
    if (gap > 1) begin
      repeat (gap - 1) @(posedge sample_clk);
      #1.0;
    end
  endtask

  // Offers a word around a reset; gives up once the reset holds in_ready low
  bit offers_closed = 1'b0;

  task automatic offer_word(input logic [1:0] word_type, input logic [31:0] word_data, output bit moved);
    moved = 1'b0;
    present(word_type, word_data);
    forever begin
      @(negedge sample_clk);
      if (in_ready === 1'b1) begin
        @(posedge sample_clk);
        moved = 1'b1;
        #1.0;
        withdraw();
        return;
      end
      if (in_core_reset || in_sample_reset || reset_released) begin
        withdraw();
        offers_closed = 1'b1;
        return;
      end
    end
  endtask

  // Offers a sample while ds_data is held; gives up once in_ready has stayed low, the FIFO full
  task automatic offer_until_full(input logic [1:0] word_type, input logic [31:0] word_data);
    int low_cycles;
    offers_total++;
    if (offers_given_up) begin
      return;
    end
    present(word_type, word_data);
    low_cycles = 0;
    forever begin
      @(negedge sample_clk);
      if (in_ready === 1'b1) begin
        @(posedge sample_clk);
        offers_accepted++;
        words_sent++;
        #1.0;
        withdraw();
        return;
      end
      low_cycles++;
      if (low_cycles >= 32) begin
        offers_given_up = 1'b1;
        $display("ds back-pressure: FIFO full after %0d of the offered words", offers_accepted);
        withdraw();
        return;
      end
    end
  endtask

  // Reset of one domain alone
  longint release_sample_cycle;
  bit reset_released = 1'b1;

  // Asserted early in a core cycle, so the monitors' mid-cycle samples stay true
  task automatic core_reset_alone(input int hold_cycles, input int offset_ps, input bit bypass);
    int edges;
    @(posedge core_clk);
    #(offset_ps / 1000.0);
    if (bypass) begin
      test_mode = 1'b1;
    end
    $display("core reset: asserted for %0d cycles at core cycle %0d%s", hold_cycles, core_cycle,
             bypass ? ", test mode" : "");
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    result_count = 0;
    ds_hold_valid = 1'b0;
    est_hold_valid = 1'b0;

    // Test mode bypasses the synchronizers, so in_ready falls at once
    if (bypass) begin
      #0.2;
      if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready is %b just after a core reset in test mode", in_ready));
      end
    end

    // Nothing formed before a core reset leaves after it
    ds_skip_allowed = 1'b0;
    ds_pointer = (ds_pointer < ds_count) ? ds_next_segment[ds_pointer] : ds_count;

    fork
      begin
        edges = 0;
        while (in_core_reset) begin
          @(negedge sample_clk);
          edges++;
          if (in_core_reset && edges > CORE_FALL_EDGES && in_ready !== 1'b0) begin
            fail($sformatf("in_ready is %b %0d sample cycles into a core reset", in_ready, edges));
          end
        end
      end
      begin
        repeat (hold_cycles) begin
          @(negedge core_clk);
          if (ds_valid !== 1'b0 || est_valid !== 1'b0) begin
            fail($sformatf("ds_valid %b or est_valid %b during a core reset", ds_valid, est_valid));
          end
        end
        #(core_period_ns * 0.3);
        core_rst_n = 1'b1;
        in_core_reset = 1'b0;
        reset_released = 1'b1;
        release_sample_cycle = sample_cycle;
        $display("core reset: released at core cycle %0d", core_cycle);
      end
    join

    // Everything before the reset is gone
    results_since_reset = 0;
    last_frame = markers_sent;

    // Leave test mode once the synchronizers hold the released pin
    if (bypass) begin
      repeat (3) @(posedge sample_clk);
      #1.0;
      test_mode = 1'b0;
      $display("core reset: test mode off at sample cycle %0d", sample_cycle);
    end
  endtask

  // Asserted before the next sample edge, while the driver offers a word
  task automatic sample_reset_alone(input int hold_cycles, input int offset_ps);
    #(offset_ps / 1000.0);
    $display("sample reset: asserted for %0d cycles at sample cycle %0d", hold_cycles, sample_cycle);
    sample_rst_n = 1'b0;
    in_sample_reset = 1'b1;
    ds_skip_allowed = 1'b1;
    ds_last_dropped = 0;

    // in_ready falls at once
    #0.2;
    if (in_ready !== 1'b0) begin
      fail($sformatf("in_ready is %b just after a sample reset was asserted", in_ready));
    end
    repeat (hold_cycles) begin
      @(negedge sample_clk);
      if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready is %b during a sample reset", in_ready));
      end
    end
    #(sample_period_ns * 0.3);
    sample_rst_n = 1'b1;
    in_sample_reset = 1'b0;
    reset_released = 1'b1;
    release_sample_cycle = sample_cycle;
    $display("sample reset: released at sample cycle %0d", sample_cycle);
  endtask

  // After a reset, the next word moves in the first cycle that in_ready is high
  task automatic resume_after_reset(input logic [1:0] word_type, input logic [31:0] word_data);
    longint waited;

    // Offer the word once the reset holds in_ready low
    while (!reset_released) begin
      @(negedge sample_clk);
      if ((in_core_reset || in_sample_reset) && in_ready === 1'b0) begin
        break;
      end
    end
    present(word_type, word_data);
    wait (reset_released);
    waited = 0;
    forever begin
      @(negedge sample_clk);
      if (in_ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > READY_RISE_LIMIT) begin
        fail($sformatf("in_ready still low %0d sample cycles after the reset ended", READY_RISE_LIMIT));
      end
    end
    if (in_valid !== 1'b1) begin
      fail("no word offered in the first cycle in_ready was high after the reset");
    end
    @(posedge sample_clk);
    words_sent++;
    if (word_type == 2'd1) begin
      markers_sent++;
    end
    $display("reset: first word (type %0d, %08h) moved %0d sample cycles after release, in the first cycle in_ready was high",
             word_type, word_data, sample_cycle - release_sample_cycle);
    #1.0;
    withdraw();
    if (gap > 1) begin
      repeat (gap - 1) @(posedge sample_clk);
      #1.0;
    end
  endtask

  // Back-pressure on ds_data must reach in_ready
  always @(negedge sample_clk) begin
    if (started && ds_ready_policy == READY_LOW && in_valid === 1'b1 && in_ready === 1'b0) begin
      in_ready_low_run++;
      if (in_ready_low_run >= 32) begin
        ds_low_stalled = 1'b1;
      end
    end else begin
      in_ready_low_run = 0;
    end
  end

  // Holds ds_ready low while the driver goes on sending
  task automatic ds_stall(input int cycles);
    int policy;
    policy = ds_ready_policy;
    ds_low_accepted = 0;
    ds_low_stalled = 1'b0;
    ds_ready_policy = READY_LOW;
    $display("ds back-pressure: ds_ready low for %0d core cycles", cycles);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    if (ds_valid !== 1'b1) begin
      fail("ds_valid is low at the end of a ds_ready stall with samples queued");
    end
    if (!ds_low_stalled) begin
      fail($sformatf("in_ready did not stay low while ds_ready was low (%0d words accepted)", ds_low_accepted));
    end
    $display("ds back-pressure: in_ready fell after %0d words accepted with ds_ready low", ds_low_accepted);
    ds_ready_policy = policy;
  endtask

  // Inputs change only just after a sample_clk edge, never on one
  task automatic align_driver();
    @(posedge sample_clk);
    #1.0;
  endtask

  // Waits with a bound
  task automatic wait_ds(input int count);
    while (ds_pointer < count) begin
      @(posedge core_clk);
    end
  endtask

  // A result must be offered within `cycles` while est_ready is held low
  task automatic wait_est_valid(input int cycles);
    int waited;
    waited = 0;
    forever begin
      @(negedge core_clk);
      if (est_valid === 1'b1) begin
        break;
      end
      if (waited >= cycles) begin
        fail("no result word offered while est_ready is held low with a result waiting");
      end
      waited++;
    end
    $display("result waiting with est_ready low after %0d more core cycles", waited);
  endtask

  task automatic wait_results(input int count);
    while (results_checked < count) begin
      @(posedge core_clk);
    end
  endtask

  // Vector loading
  task automatic load_vectors();
    string base;
    string directory;
    int segment;
    int frame_index;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    base = {directory, "/", test_name};
    foreach (stim[index]) stim[index] = '0;
    foreach (window_end_cycle[index]) window_end_cycle[index] = 0;
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".ds.hex"}, ds_expected);
    $readmemh({base, ".est.hex"}, est_expected);
    ds_count = int'(ds_expected[0][31:0]);
    candidate_count = int'(est_expected[0][31:0]);
    if (ds_expected[0] === 'x || est_expected[0] === 'x || stim[0] === 'x) begin
      fail($sformatf("vector files for run %s are missing or empty", test_name));
    end

    // Drop the count line
    for (int index = 0; index < ds_count; index++) begin
      ds_expected[index] = ds_expected[index + 1];
    end

    // Frame of each sample and the next segment start
    frame_index = 0;
    for (int index = 0; index < ds_count; index++) begin
      if (ds_expected[index][32]) begin
        frame_index++;
      end
      ds_frame_of[index] = frame_index;
    end
    segment = ds_count;
    for (int index = ds_count - 1; index >= 0; index--) begin
      if (ds_expected[index][34]) begin
        segment = index;
      end
      ds_next_segment[index] = segment;
    end
    $display("run %s: %0d stimulus entries, %0d derotated samples, %0d captured frames expected",
             test_name, int'(stim[0][31:0]), ds_count, candidate_count);
  endtask

  // Stimulus interpreter
  initial begin
    int entries;
    int index;
    logic [7:0] opcode;
    logic [31:0] argument;
    bit moved;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_vectors();
    entries = int'(stim[0][31:0]);

    // Both resets from time zero; outputs are judged only after they act
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    repeat (8) @(posedge sample_clk);
    if (in_ready !== 1'b0 || ds_valid !== 1'b0 || est_valid !== 1'b0) begin
      fail($sformatf("in_ready %b, ds_valid %b, est_valid %b during the first reset", in_ready, ds_valid, est_valid));
    end
    #(2.3);
    sample_rst_n = 1'b1;
    @(posedge core_clk);
    #(1.7);
    core_rst_n = 1'b1;
    started = 1'b1;
    @(posedge sample_clk);
    #1.0;
    $display("run %s: reset released", test_name);

    index = 1;
    while (index <= entries) begin
      opcode = stim[index][47:40];
      argument = stim[index][31:0];
      case (opcode)
        OP_WORD: send_word(stim[index][33:32], argument);
        OP_GAP: gap = int'(argument);
        OP_IDLE: begin
          repeat (argument) @(posedge sample_clk);
          align_driver();
        end
        OP_WAIT_DS: begin
          wait_ds(int'(argument));
          align_driver();
        end
        OP_WAIT_RESULTS: begin
          wait_results(int'(argument));
          align_driver();
        end
        OP_WAIT_CORE: begin
          repeat (argument) @(posedge core_clk);
          align_driver();
        end
        OP_SAMPLE_RESET: begin
          automatic int hold = int'(argument[15:0]);
          automatic int offset = int'(argument[31:16]);
          @(posedge sample_clk);
          #1.0;
          reset_released = 1'b0;
          offers_closed = 1'b0;
          fork
            sample_reset_alone(hold, offset);
          join_none
        end
        OP_CORE_RESET: begin
          automatic int hold = int'(argument[15:0]);
          automatic int offset = int'(argument[30:16]);
          automatic bit bypass = argument[31];
          @(posedge sample_clk);
          #1.0;
          reset_released = 1'b0;
          offers_closed = 1'b0;
          fork
            core_reset_alone(hold, offset, bypass);
          join_none
        end
        OP_DROP_WORD: begin
          if (!offers_closed) begin
            offer_word(stim[index][33:32], argument, moved);
          end
        end
        OP_RESUME: begin
          index++;
          resume_after_reset(stim[index][33:32], stim[index][31:0]);
        end
        OP_EST_READY: est_ready_policy = int'(argument);
        OP_DS_READY: ds_ready_policy = int'(argument);
        OP_DS_STALL: begin
          automatic int cycles = int'(argument);
          fork
            ds_stall(cycles);
          join_none
        end
        OP_DS_HOLD: begin
          held_policy = ds_ready_policy;
          ds_ready_policy = READY_LOW;
          offers_total = 0;
          offers_accepted = 0;
          offers_given_up = 1'b0;
        end
        OP_OFFER_WORD: offer_until_full(stim[index][33:32], argument);
        OP_DS_RELEASE: ds_ready_policy = held_policy;
        OP_EXPECT_DROP: begin
          if (ds_last_dropped < 1) begin
            fail($sformatf("%0d words held in the full FIFO were dropped by the sample reset", ds_last_dropped));
          end
        end
        OP_EXPECT_EST_VALID: begin
          wait_est_valid(int'(argument));
          align_driver();
        end
        OP_EXPECT_TAPS_SATURATED: begin
          if (results_checked == 0 || last_flags[TAPS_SATURATED] !== argument[0]) begin
            fail($sformatf("result %0d: taps_saturated is %b, expected %0d", results_checked - 1,
                           last_flags[TAPS_SATURATED], argument[0]));
          end
          $display("result %0d: taps_saturated %0d as expected", results_checked - 1, argument[0]);
        end
        OP_FIGURE: $display("FIGURE frame_cycles %0d", frame_cycles_max);
        OP_EXPECT_RESULTS: begin
          results_expected = int'(argument);
          if (results_checked != int'(argument)) begin
            fail($sformatf("%0d results checked, expected %0d", results_checked, argument));
          end
        end
        OP_STEP: $display("step %0d: %0d words sent, %0d samples and %0d results checked, core cycle %0d",
                          argument, words_sent, ds_pointer, results_checked, core_cycle);
        OP_WATCHDOG: watchdog_cycles = longint'(argument);
        OP_NO_SKIPS: no_skips = argument[0];
        default: fail($sformatf("unknown stimulus entry %012h at line %0d", stim[index], index));
      endcase
      index++;
    end

    // Everything expected arrives, and nothing more
    for (int cycle = 0; cycle < 5000 && ds_pointer < ds_count; cycle++) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    if (results_expected >= 0 && results_checked != results_expected) begin
      fail($sformatf("%0d results checked at the end, expected %0d", results_checked, results_expected));
    end
    if (ds_pointer != ds_count) begin
      fail($sformatf("%0d of %0d derotated samples arrived", ds_pointer, ds_count));
    end
    finished = 1'b1;
    $display("run %s: %0d words sent, %0d samples and %0d results checked in %0d core cycles",
             test_name, words_sent, ds_pointer, results_checked, core_cycle);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
