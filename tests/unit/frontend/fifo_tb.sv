// Input FIFO and reset testbench
`timescale 1ns / 1ps
module fifo_tb;

  logic        sample_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data;
  logic [1:0]  in_type;
  logic        in_ready;
  logic        out_valid;
  logic [33:0] out_word;
  logic        out_ready = 1'b0;
  logic        flush;
  logic        power_up_sample_n;
  logic        power_up_core_n;
  logic        sample_rst_sync_n;
  logic        core_in_sample_n;
  logic        core_rst_sync_n;
  logic        sample_in_core_n;

  int unsigned epoch = 0;
  int unsigned sequence_number = 0;
  int unsigned accepted = 0;
  bit          epoch_pending = 1'b1;
  int unsigned pending_barrier = 0;
  bit          barrier_armed = 1'b0;
  bit          ready_was_low = 1'b0;
  int unsigned first_cycle_transfers = 0;
  int unsigned current_epoch = 0;
  int unsigned expected_sequence = 0;
  int unsigned barrier = 0;
  bit          barrier_set = 1'b0;
  int unsigned received = 0;
  int unsigned errors = 0;
  real         ready_percent = 70.0;
  int unsigned first_sequence = 0;
  int unsigned power_ups = 0;

  reset_ctrl u_resets (
    .sample_clk(sample_clk), .core_clk(core_clk),
    .sample_rst_n(sample_rst_n), .core_rst_n(core_rst_n), .test_mode(1'b0),
    .power_up_sample_n(power_up_sample_n), .power_up_core_n(power_up_core_n),
    .sample_rst_sync_n(sample_rst_sync_n), .core_in_sample_n(core_in_sample_n),
    .core_rst_sync_n(core_rst_sync_n), .sample_in_core_n(sample_in_core_n)
  );

  in_fifo dut (
    .sample_clk(sample_clk), .core_clk(core_clk),
    .power_up_sample_n(power_up_sample_n), .power_up_core_n(power_up_core_n),
    .sample_rst_sync_n(sample_rst_sync_n), .core_in_sample_n(core_in_sample_n),
    .core_rst_sync_n(core_rst_sync_n), .sample_in_core_n(sample_in_core_n), .scan_en(1'b0),
    .in_data(in_data), .in_type(in_type), .in_valid(in_valid), .in_ready(in_ready),
    .out_valid(out_valid), .out_word(out_word), .out_ready(out_ready), .flush(flush)
  );

  // 80 MHz and 150 MHz
  always #6.25 sample_clk = ~sample_clk;
  always #3.333 core_clk = ~core_clk;

  // Bench inputs change 1 ns after the rising edge, as register outputs do. A clock gate's
  // latch takes its enable while the clock is low, and the simulator clocks the gated registers
  // after the edge's nonblocking updates, so an input changed on the edge would be taken at
  // that edge.

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, message);
  endtask

  // Sender: a new epoch starts with the first word after in_ready was low following a reset
  always @(posedge sample_clk) begin
    if (in_valid && in_ready) begin
      if (ready_was_low) first_cycle_transfers++;
      sequence_number++;
      accepted++;
    end
    ready_was_low = !in_ready;
    if (epoch_pending && !in_ready && sample_rst_n && core_rst_n) begin
      epoch++;
      sequence_number = 0;
      epoch_pending = 1'b0;
    end
    in_valid <= #1 ($urandom_range(0, 9) != 0);
    in_data <= #1 {epoch[7:0], sequence_number[23:0]};
    in_type <= #1 sequence_number[1:0];
  end

  // Receiver: in order, no loss inside an epoch, nothing older than the last flush
  always @(posedge core_clk) begin
    if (flush) begin
      barrier_armed = 1'b1;
    end else if (barrier_armed) begin
      barrier = pending_barrier;
      barrier_set = 1'b1;
      barrier_armed = 1'b0;
    end
    if (out_valid && out_ready) begin
      received++;
      if (out_word[33:32] != out_word[1:0]) fail($sformatf("type %0d for word %08x", out_word[33:32], out_word[31:0]));
      if (barrier_set && out_word[31:24] <= barrier[7:0]) begin
        fail($sformatf("stale word %08x after the flush of epoch %0d", out_word[31:0], barrier));
      end else if (out_word[31:24] == current_epoch[7:0]) begin
        if (out_word[23:0] != expected_sequence[23:0]) fail($sformatf("word %08x, expected sequence %0d", out_word[31:0], expected_sequence));
        expected_sequence = out_word[23:0] + 1;
      end else if (out_word[31:24] > current_epoch[7:0]) begin
        if (out_word[23:0] != first_sequence[23:0]) fail($sformatf("epoch %0d starts at %0d", out_word[31:24], out_word[23:0]));
        current_epoch = out_word[31:24];
        expected_sequence = out_word[23:0] + 1;
      end else begin
        fail($sformatf("older epoch word %08x", out_word[31:0]));
      end
    end
    out_ready <= #1 ($urandom_range(0, 99) < ready_percent);
  end

  // Core side never offers a word while discarding
  always @(posedge core_clk) begin
    if (flush && out_valid) fail("word offered while discarding");
  end

  // Registered discard flag in step with its count
  always @(negedge core_clk) begin
    if (core_rst_sync_n && dut.discarding != (dut.discard_count != 0)) fail("discard flag out of step with its count");
  end

  // Power-up clear only while both pins are low
  always @(negedge power_up_sample_n) begin
    if ($time > 0) power_ups++;
    if (sample_rst_n || core_rst_n) fail("sample-side power-up clear with a reset pin high");
  end

  always @(negedge power_up_core_n) begin
    if (sample_rst_n || core_rst_n) fail("core-side power-up clear with a reset pin high");
  end

  // Pointers held at zero during the power-up clear
  // Sampled on the falling edge, because at time 0 the clear takes effect only at the first rising edge.
  always @(negedge sample_clk) begin
    if (!power_up_sample_n && (dut.write_gray != 0 || dut.read_gray_sync != 0)) fail("sample-side pointers not cleared at power-up");
  end

  always @(negedge core_clk) begin
    if (!power_up_core_n && (dut.read_gray != 0 || dut.write_gray_seen != 0)) fail("core-side pointers not cleared at power-up");
  end

  task automatic report_recovery(input string name);
    int cycles;
    cycles = 0;
    while (!(in_ready && sample_rst_n && core_rst_n) && cycles < 200) begin
      @(posedge sample_clk);
      cycles++;
    end
    $display("fifo_tb: in_ready high %0d sample cycles after the %s reset release", cycles, name);
    if (cycles >= 200) fail("in_ready never rose");
  endtask

  task automatic sample_reset(input int cycles);
    @(posedge sample_clk);
    #2;
    epoch_pending = 1'b1;
    pending_barrier = epoch;
    sample_rst_n = 1'b0;
    #0.5;
    if (in_ready) fail("in_ready still high after sample reset");
    repeat (cycles) @(posedge sample_clk);
    #1;
    sample_rst_n = 1'b1;
    report_recovery("sample");
  endtask

  task automatic core_reset(input int cycles);
    int falls;
    @(posedge core_clk);
    #1.3;
    epoch_pending = 1'b1;
    pending_barrier = epoch;
    core_rst_n = 1'b0;
    falls = 0;
    while (in_ready && falls < 10) begin
      @(posedge sample_clk);
      #0.1;
      falls++;
    end
    if (falls > 3) fail($sformatf("in_ready fell after %0d sample cycles", falls));
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    report_recovery("core");
  endtask

  initial begin
    int ready_seen;
    // A corrupted expectation shows that the checks can fail
    if ($test$plusargs("corrupt")) first_sequence = 1;
    $display("fifo_tb: power-up");
    #40;
    sample_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (2000) @(posedge sample_clk);
    $display("fifo_tb: normal flow, %0d received, %0d errors", received, errors);

    for (int round = 0; round < 12; round++) begin
      ready_percent = (round % 3 == 0) ? 20.0 : 80.0;
      case (round % 4)
        0: sample_reset($urandom_range(4, 9));
        1: core_reset($urandom_range(4, 12));
        2: begin
          fork
            sample_reset($urandom_range(4, 9));
            core_reset($urandom_range(4, 12));
          join
        end
        default: sample_reset(4);
      endcase
      repeat ($urandom_range(300, 900)) @(posedge sample_clk);
      $display("fifo_tb: round %0d done, epoch %0d, %0d received, %0d errors", round, epoch, received, errors);
    end

    // Drain and compare the last epoch
    ready_percent = 100.0;
    repeat (200) @(posedge sample_clk);
    #1;
    in_valid = 1'b0;
    force in_valid = 1'b0;
    repeat (200) @(posedge sample_clk);
    if (current_epoch != epoch) fail($sformatf("last epoch %0d never arrived (received epoch %0d)", epoch, current_epoch));
    if (expected_sequence != sequence_number) fail($sformatf("last epoch: %0d sent, %0d received", sequence_number, expected_sequence));
    if (first_cycle_transfers < 12) fail($sformatf("only %0d transfers in the first ready cycle", first_cycle_transfers));
    if (power_ups < 3) fail($sformatf("only %0d power-up clears after time 0", power_ups));
    $display("fifo_tb: %0d power-up clears after time 0", power_ups);
    $display("fifo_tb: %0d accepted, %0d received, %0d first-cycle transfers after reset", accepted, received, first_cycle_transfers);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
