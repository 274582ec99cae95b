// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int DEPTH = 32768;
  localparam real HALF_PERIOD = 25.0;

  // Clocks at 20 MHz, sample_clk a quarter period behind core_clk
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;

  // Chains 0 to 6 on core_clk, chain 7 on sample_clk
  logic [6:0] core_scan_in = '0;
  logic sample_scan_in = 1'b0;
  wire [7:0] scan_out;
  logic [7:0] pattern [0:DEPTH-1];
  logic [6:0] core_observed [0:DEPTH-1];
  logic sample_observed [0:DEPTH-1];
  int cycles;
  string pattern_file;
  string observed_file;

  fsync dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .sample_clk(sample_clk),
    .sample_rst_n(1'b1),
    .in_data(32'd0),
    .in_type(2'd0),
    .in_valid(1'b0),
    .in_ready(),
    .ds_data(),
    .ds_frame(),
    .ds_valid(),
    .ds_ready(1'b1),
    .est_data(),
    .est_last(),
    .est_valid(),
    .est_ready(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in({sample_scan_in, core_scan_in}),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) sample_clk = ~sample_clk;
  end

  // Push one bit a cycle and record scan_out before each push
  task automatic shift_core();
    core_scan_in = pattern[0][6:0];
    for (int i = 1; i < cycles; i++) begin
      @(negedge core_clk);
      core_observed[i] = scan_out[6:0];
      core_scan_in = pattern[i][6:0];
      if (i % 1000 == 0)
        $display("scan bench: core_clk cycle %0d of %0d", i, cycles);
    end
  endtask

  task automatic shift_sample();
    sample_scan_in = pattern[0][7];
    for (int i = 1; i < cycles; i++) begin
      @(negedge sample_clk);
      sample_observed[i] = scan_out[7];
      sample_scan_in = pattern[i][7];
    end
  endtask

  initial begin
    int handle;

    // Read the pattern
    if (!$value$plusargs("pattern=%s", pattern_file))
      $fatal(1, "scan bench: no +pattern=FILE");
    if (!$value$plusargs("observed=%s", observed_file))
      $fatal(1, "scan bench: no +observed=FILE");
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan bench: no +cycles=N");
    if (cycles < 2 || cycles > DEPTH)
      $fatal(1, "scan bench: %0d cycles is outside 2 to %0d", cycles, DEPTH);
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // Shift both domains at once
    fork
      shift_core();
      shift_sample();
    join

    // Write what came out
    handle = $fopen(observed_file, "w");
    if (handle == 0)
      $fatal(1, "scan bench: cannot write %s", observed_file);
    for (int i = 1; i < cycles; i++)
      $fwrite(handle, "%b%b\n", sample_observed[i], core_observed[i]);
    $fclose(handle);
    $display("scan bench: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
