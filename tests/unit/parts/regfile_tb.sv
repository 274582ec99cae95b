// Register file testbench
module regfile_tb;

  localparam int CYCLES = 20000;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        scan_en = 0;
  logic [5:0]  rd_addr [6];
  logic [35:0] rd_data [6];
  logic [31:0] rd_narrow [6];
  logic        wr_en [3];
  logic [5:0]  wr_addr [3];
  logic [35:0] wr_data [3];

  logic [35:0] model [48];
  logic [35:0] expect_data [6];
  logic        expect_valid [6];
  int          errors = 0;
  int          checks = 0;
  int          bypass_checks = 0;
  int          saturations = 0;
  int          halves = 0;
  bit          wrong_expectation = 0;
  bit          collide = 0;

  regfile dut (.*);

  always #5 clk = ~clk;

  // Reference narrowing
  function automatic logic [15:0] narrow_half(logic [17:0] value);
    int signed number;
    int signed result;
    number = int'($signed(value));
    if (number >= 0)
      result = (number + 2) / 4;
    else
      result = -((-number + 2) / 4);
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return 16'(result);
  endfunction

  function automatic logic [31:0] narrow_entry(logic [35:0] value);
    return {narrow_half(value[35:18]), narrow_half(value[17:0])};
  endfunction

  // Random 18-bit value with corner cases
  function automatic logic [17:0] random_half();
    case ($urandom_range(0, 9))
      0: return 18'h1FFFF;
      1: return 18'h20000;
      2: return 18'h1FFFE;
      3: return 18'h1FFFD;
      4: return 18'(($urandom() & 32'h3FFFC) | 32'h2);
      5: return 18'(($urandom() & 32'h3FFFC) | 32'h2) | 18'h20000;
      6: return 18'h3FFFE;
      7: return 18'h00002;
      default: return 18'($urandom());
    endcase
  endfunction

  // Drive one cycle of random traffic
  task automatic drive_random(int cycle);
    logic [5:0] used [3];
    for (int w = 0; w < 3; w++) begin
      wr_en[w] = ($urandom_range(0, 3) != 0);
      do begin
        wr_addr[w] = 6'($urandom_range(0, 47));
      end while ((w > 0 && wr_addr[w] == used[0]) || (w > 1 && wr_addr[w] == used[1]));
      used[w] = wr_addr[w];
      wr_data[w] = {random_half(), random_half()};
    end
    if (collide && cycle == 100) begin
      wr_en[0] = 1;
      wr_en[2] = 1;
      wr_addr[2] = wr_addr[0];
    end
    for (int p = 0; p < 6; p++) begin
      case ($urandom_range(0, 3))
        0: rd_addr[p] = wr_addr[$urandom_range(0, 2)];
        default: rd_addr[p] = 6'($urandom_range(0, 47));
      endcase
    end
  endtask

  // Expected read results with bypass
  task automatic predict();
    for (int p = 0; p < 6; p++) begin
      expect_data[p] = model[rd_addr[p]];
      expect_valid[p] = 1;
      for (int w = 0; w < 3; w++) begin
        if (wr_en[w] && wr_addr[w] == rd_addr[p]) begin
          expect_data[p] = wr_data[w];
          bypass_checks++;
        end
      end
    end
    for (int w = 0; w < 3; w++) begin
      if (wr_en[w])
        model[wr_addr[w]] = wr_data[w];
    end
  endtask

  // Compare registered outputs
  task automatic compare(int cycle);
    logic [31:0] expect_narrow;
    for (int p = 0; p < 6; p++) begin
      if (!expect_valid[p])
        continue;
      expect_narrow = narrow_entry(expect_data[p]);
      if (wrong_expectation && cycle == 500 && p == 0)
        expect_narrow = expect_narrow ^ 32'h1;
      if (expect_narrow[31:16] == 16'h7FFF && expect_data[p][35:18] inside {18'h1FFFF, 18'h1FFFE})
        saturations++;
      if (expect_data[p][19:18] == 2'b10)
        halves++;
      checks++;
      if (rd_data[p] !== expect_data[p] || rd_narrow[p] !== expect_narrow) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH cycle %0d port %0d: data %h narrow %h, expected %h %h",
                   cycle, p, rd_data[p], rd_narrow[p], expect_data[p], expect_narrow);
      end
    end
  endtask

  initial begin
    wrong_expectation = $test$plusargs("wrong");
    collide = $test$plusargs("collide");
    for (int w = 0; w < 3; w++) begin
      wr_en[w] = 0;
      wr_addr[w] = 0;
      wr_data[w] = 0;
    end
    for (int p = 0; p < 6; p++) begin
      rd_addr[p] = 0;
      expect_valid[p] = 0;
    end

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1;

    // Fill every entry
    $display("regfile_tb: filling 48 entries");
    for (int e = 0; e < 48; e += 3) begin
      @(negedge clk);
      for (int w = 0; w < 3; w++) begin
        wr_en[w] = 1;
        wr_addr[w] = 6'(e + w);
        wr_data[w] = {random_half(), random_half()};
      end
      @(posedge clk);
      predict();
    end
    @(negedge clk);
    for (int w = 0; w < 3; w++)
      wr_en[w] = 0;
    for (int p = 0; p < 6; p++)
      expect_valid[p] = 0;

    // Random traffic
    $display("regfile_tb: %0d cycles of random traffic", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_random(cycle);
      @(posedge clk);
      predict();
      @(negedge clk);
      compare(cycle);
      if (cycle % 5000 == 4999)
        $display("regfile_tb: %0d cycles, %0d reads checked, %0d errors", cycle + 1, checks, errors);
    end

    $display("regfile_tb: %0d reads, %0d through the bypass, %0d saturated, %0d halves",
             checks, bypass_checks, saturations, halves);
    if (bypass_checks == 0 || saturations == 0 || halves == 0) begin
      $display("regfile_tb: a corner case was never reached");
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
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
