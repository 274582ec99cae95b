// Farrow interpolator testbench
module farrow_tb;
  localparam int COUNT = 20000;
  localparam int LATENCY = 6;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        in_valid = 0;
  logic [31:0] x_m1 = 0;
  logic [31:0] x_0 = 0;
  logic [31:0] x_p1 = 0;
  logic [31:0] x_p2 = 0;
  logic [11:0] mu = 0;
  logic        out_valid;
  logic [31:0] y;
  logic [31:0] dy;

  logic [31:0] vectors [COUNT][7];
  int          sent_cycle [COUNT];
  int          sent = 0;
  int          received = 0;
  int          cycle = 0;
  int          errors = 0;
  int          saturated = 0;
  bit          wrong_expectation = 0;
  string       path;

  farrow dut (.*);

  always #5 clk = ~clk;

  // Load the vectors
  task automatic load(string name);
    int file;
    int count;
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", name);
      $finish;
    end
    for (int n = 0; n < COUNT; n++) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h", vectors[n][0], vectors[n][1], vectors[n][2],
                      vectors[n][3], vectors[n][4], vectors[n][5], vectors[n][6]);
      if (count != 7) begin
        $display("BENCH FAIL vector file %s ends at line %0d", name, n);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // Drive one vector a cycle with gaps
  initial begin
    wrong_expectation = $test$plusargs("wrong");
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors= file given");
      $finish;
    end
    load(path);
    repeat (3) @(negedge clk);
    rst_n = 1;
    $display("farrow_tb: %0d vectors", COUNT);
    while (sent < COUNT) begin
      @(negedge clk);
      in_valid = (sent < 2000) || ($urandom_range(0, 3) != 0);
      x_m1 = in_valid ? vectors[sent][0] : 32'($urandom());
      x_0  = in_valid ? vectors[sent][1] : 32'($urandom());
      x_p1 = in_valid ? vectors[sent][2] : 32'($urandom());
      x_p2 = in_valid ? vectors[sent][3] : 32'($urandom());
      mu   = in_valid ? vectors[sent][4][11:0] : 12'($urandom());
      if (in_valid) begin
        sent_cycle[sent] = cycle + 1;
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 0;
    repeat (LATENCY + 4) @(negedge clk);

    $display("farrow_tb: %0d results, %0d with a saturated output", received, saturated);
    if (received != COUNT || saturated == 0)
      errors++;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Check results and latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      logic [31:0] expect_y;
      expect_y = vectors[received][5];
      if (wrong_expectation && received == 777)
        expect_y[16] = ~expect_y[16];
      if (cycle - sent_cycle[received] != LATENCY - 1) begin
        errors++;
        if (errors <= 10)
          $display("ERROR vector %0d: latency %0d", received, cycle - sent_cycle[received] + 1);
      end
      if (y !== expect_y || dy !== vectors[received][6]) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH vector %0d: y %h dy %h, expected %h %h", received, y, dy,
                   expect_y, vectors[received][6]);
      end
      if (y[31:16] inside {16'h7FFF, 16'h8000} || dy[31:16] inside {16'h7FFF, 16'h8000})
        saturated++;
      received <= received + 1;
      if (received % 5000 == 4999)
        $display("farrow_tb: %0d results checked, %0d errors", received + 1, errors);
    end
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
