// Four-state reset and control output bench
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF_PERIOD = 3.333;
  localparam real SAMPLE_HALF_PERIOD = 6.25;
  localparam int READY_LIMIT = 200;
  localparam int DRAIN_CYCLES = 300;
  localparam int SAMPLES_BEFORE_MARKER = 8;
  localparam int SAMPLES_AFTER_MARKER = 16;

  // Everything starts unknown
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic sample_rst_n = 1'bx;
  logic [31:0] in_data = 'x;
  logic [1:0] in_type = 'x;
  logic in_valid = 1'bx;
  logic ds_ready = 1'bx;
  logic est_ready = 1'bx;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [7:0] scan_in = 'x;
  wire in_ready;
  wire [31:0] ds_data;
  wire ds_frame;
  wire ds_valid;
  wire [63:0] est_data;
  wire est_last;
  wire est_valid;
  wire [7:0] scan_out;

  int reset_cycles = 8;
  bit checking = 1'b0;
  int core_checks = 0;
  int sample_checks = 0;
  int unknowns = 0;
  int core_cycle = 0;
  int sample_cycle = 0;
  int ds_words = 0;
  int est_words = 0;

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

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(SAMPLE_HALF_PERIOD) sample_clk = ~sample_clk;

  // Check the control outputs at every rising edge
  always @(posedge core_clk) begin
    core_cycle++;
    if (checking) begin
      core_checks++;
      if ($isunknown({ds_valid, ds_frame, est_valid, est_last, scan_out})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("fourstate: core_clk cycle %0d at %0t: ds_valid %b ds_frame %b est_valid %b est_last %b scan_out %b",
                   core_cycle, $realtime, ds_valid, ds_frame, est_valid, est_last, scan_out);
      end
    end
    if (ds_valid === 1'b1 && ds_ready === 1'b1)
      ds_words++;
    if (est_valid === 1'b1 && est_ready === 1'b1)
      est_words++;
  end

  always @(posedge sample_clk) begin
    sample_cycle++;
    if (checking) begin
      sample_checks++;
      if ($isunknown({in_ready, scan_out[7]})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("fourstate: sample_clk cycle %0d at %0t: in_ready %b scan_out[7] %b",
                   sample_cycle, $realtime, in_ready, scan_out[7]);
      end
    end
  end

  // Offer one word and wait until it is taken
  task automatic send(input logic [1:0] word_type, input logic [31:0] word);
    int waited;
    in_data = word;
    in_type = word_type;
    in_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge sample_clk);
      waited++;
      if (waited > READY_LIMIT)
        $fatal(1, "fourstate: FAIL, word not taken within %0d sample_clk cycles", READY_LIMIT);
    end while (in_ready !== 1'b1);
    #1;
    in_valid = 1'b0;
    in_data = 'x;
    in_type = 'x;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Assert both resets, unless a run asks for none
    #1;
    in_valid = 1'b0;
    ds_ready = 1'b1;
    est_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (reset_cycles > 0) begin
      core_rst_n = 1'b0;
      sample_rst_n = 1'b0;
    end
    $display("fourstate: resets asserted for %0d sample_clk cycles at %0t", reset_cycles, $realtime);

    // Check from the first edge of each clock after the assertion
    checking = 1'b1;
    repeat (reset_cycles > 0 ? reset_cycles : 8) @(posedge sample_clk);
    #2;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    $display("fourstate: resets released at %0t", $realtime);

    // No-operation packet, samples, a marker and more samples
    send(2'd3, 32'h0000_0000);
    $display("fourstate: no-operation packet taken at %0t", $realtime);
    for (int i = 0; i < SAMPLES_BEFORE_MARKER; i++)
      send(2'd0, {16'(1000 * i), 16'(-500 * i)});
    send(2'd1, 32'h1000_F000);
    for (int i = 0; i < SAMPLES_AFTER_MARKER; i++)
      send(2'd0, {16'(-700 * i), 16'(300 * i)});
    $display("fourstate: %0d samples and a marker taken at %0t", SAMPLES_BEFORE_MARKER + SAMPLES_AFTER_MARKER, $realtime);
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    // Verdict
    $display("fourstate: %0d core_clk and %0d sample_clk cycles checked, %0d with an unknown control output",
             core_checks, sample_checks, unknowns);
    $display("fourstate: %0d derotated samples and %0d result words left the block", ds_words, est_words);
    if (ds_words != SAMPLES_BEFORE_MARKER + SAMPLES_AFTER_MARKER + 1)
      $fatal(1, "fourstate: FAIL, %0d derotated samples, expected %0d", ds_words,
             SAMPLES_BEFORE_MARKER + SAMPLES_AFTER_MARKER + 1);
    if (unknowns != 0)
      $fatal(1, "fourstate: FAIL, control outputs unknown after the reset");
    $display("fourstate: PASS");
    $finish;
  end

endmodule
