// Best taps testbench
module best_taps_tb;
  localparam int CYCLES = 5000;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        scan_en = 0;
  logic        wr_en = 0;
  logic [3:0]  wr_index = 0;
  logic [35:0] wr_data = 0;
  logic [3:0]  rd_index_a = 0;
  logic [35:0] rd_data_a;
  logic [3:0]  rd_index_b = 0;
  logic [35:0] rd_data_b;

  logic [35:0] model [16];
  logic [15:0] written = 0;
  int          errors = 0;
  int          checks = 0;
  bit          wrong_expectation = 0;

  best_taps dut (.*);

  always #5 clk = ~clk;

  // Compare both read ports
  task automatic compare(int cycle);
    logic [35:0] expect_a;
    expect_a = model[rd_index_a];
    if (wrong_expectation && cycle == 300)
      expect_a = expect_a ^ 36'h800000000;
    if (!written[rd_index_a] || !written[rd_index_b])
      return;
    checks++;
    if (rd_data_a !== expect_a || rd_data_b !== model[rd_index_b]) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH cycle %0d: a[%0d] %h expected %h, b[%0d] %h expected %h", cycle,
                 rd_index_a, rd_data_a, expect_a, rd_index_b, rd_data_b, model[rd_index_b]);
    end
  endtask

  initial begin
    wrong_expectation = $test$plusargs("wrong");
    repeat (3) @(negedge clk);
    rst_n = 1;

    $display("best_taps_tb: %0d cycles of random writes and reads", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      wr_en = ($urandom_range(0, 2) == 0);
      wr_index = 4'($urandom());
      wr_data = {$urandom(), 4'($urandom())};

      // Reads settle without a clock edge
      for (int look = 0; look < 3; look++) begin
        rd_index_a = 4'($urandom());
        rd_index_b = 4'($urandom());
        #1;
        compare(cycle);
      end

      @(posedge clk);
      if (wr_en) begin
        model[wr_index] = wr_data;
        written[wr_index] = 1;
      end
      if (cycle % 1000 == 999)
        $display("best_taps_tb: %0d cycles, %0d reads checked, %0d errors", cycle + 1, checks, errors);
    end

    if (checks < 1000 || written != 16'hFFFF) begin
      $display("best_taps_tb: too few reads checked (%0d)", checks);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
