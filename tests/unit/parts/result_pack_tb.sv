// Result packer testbench
module result_pack_tb;
  localparam int PACKETS = 200;
  localparam int ROWS = 39;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        scan_en = 0;
  logic        start = 0;
  logic [15:0] seq;
  logic [7:0]  skipped;
  logic [3:0]  best_hyp;
  logic [3:0]  hyp_count;
  logic [15:0] delay;
  logic [15:0] flags;
  logic [4:0]  best_iters;
  logic [1:0]  gn_steps;
  logic [39:0] cost;
  logic [59:0] iter_counts;
  logic [3:0]  tap_index;
  logic [35:0] tap_data;
  logic        busy;
  logic [63:0] est_data;
  logic        est_last;
  logic        est_valid;
  logic        est_ready = 0;

  logic [127:0] vectors [PACKETS * ROWS];
  int           current = 0;
  int           received = 0;
  int           word_count = 0;
  int           errors = 0;
  int           stalls = 0;
  int           ready_mode = 0;
  int           busy_cycles;
  logic [63:0]  held_data;
  logic         held_last;
  logic         was_stalled = 0;
  bit           wrong_expectation = 0;
  string        path;

  result_pack dut (.*);

  always #5 clk = ~clk;

  // Best taps of the packet in progress
  assign tap_data = vectors[current * ROWS + 4 + int'(tap_index)][35:0];

  // Present one packet's fields
  task automatic send_start(int number);
    int base;
    base = number * ROWS;
    {seq, skipped, best_hyp, hyp_count, delay, flags} = vectors[base][63:0];
    {best_iters, gn_steps} = vectors[base + 1][6:0];
    cost = vectors[base + 2][39:0];
    iter_counts = vectors[base + 3][59:0];
    start = 1;
    @(negedge clk);
    start = 0;
    seq = 'x;
    skipped = 'x;
    delay = 'x;
    flags = 'x;
    cost = 'x;
    iter_counts = 'x;
  endtask

  // Sender
  initial begin
    wrong_expectation = $test$plusargs("wrong");
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors= file given");
      $finish;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[PACKETS * ROWS - 1])) begin
      $display("BENCH FAIL vector file %s is short", path);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1;
    for (int number = 0; number < PACKETS; number++) begin
      ready_mode = number % 4;
      repeat ($urandom_range(0, 3)) @(negedge clk);
      current = number;
      send_start(number);
      if (!busy) begin
        $display("ERROR packet %0d: busy low after start", number);
        errors++;
      end
      busy_cycles = 0;
      while (busy) begin
        busy_cycles++;
        @(negedge clk);
      end
      if (ready_mode == 0 && busy_cycles != 20) begin
        $display("ERROR packet %0d: busy for %0d cycles without back-pressure, expected 20", number, busy_cycles);
        errors++;
      end
      if (word_count != 19 * (number + 1)) begin
        $display("ERROR packet %0d: busy fell after %0d words", number, word_count);
        errors++;
      end
      if (number % 50 == 49)
        $display("result_pack_tb: %0d packets, %0d stall cycles, %0d errors", number + 1, stalls, errors);
    end

    if (received != PACKETS || stalls < 100) begin
      $display("result_pack_tb: %0d packets, %0d stall cycles", received, stalls);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Receiver with back-pressure
  always @(negedge clk) begin
    case (ready_mode)
      0: est_ready <= 1;
      1: est_ready <= ($urandom_range(0, 1) == 1);
      2: est_ready <= ($urandom_range(0, 7) == 0);
      default: est_ready <= ($urandom_range(0, 3) != 0);
    endcase
  end

  always @(posedge clk) begin
    if (rst_n && est_valid) begin
      int word;
      logic [63:0] expected;
      if (was_stalled && (est_data !== held_data || est_last !== held_last)) begin
        $display("ERROR word changed while stalled");
        errors++;
      end
      if (est_ready) begin
        word = word_count % 19;
        expected = vectors[current * ROWS + 20 + word][63:0];
        if (wrong_expectation && word_count == 100)
          expected[0] = ~expected[0];
        if (est_data !== expected || est_last !== (word == 18)) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH packet %0d word %0d: %h last %b, expected %h", current, word,
                     est_data, est_last, expected);
        end
        if (word == 18)
          received++;
        word_count++;
        was_stalled <= 0;
      end else begin
        stalls++;
        held_data <= est_data;
        held_last <= est_last;
        was_stalled <= 1;
      end
    end else begin
      was_stalled <= 0;
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
