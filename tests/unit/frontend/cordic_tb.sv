// CORDIC derotator testbench
`timescale 1ns / 1ps
module cordic_tb;

  localparam int MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_frame = 1'b0;
  logic [31:0] in_sample = '0;
  logic [2:0]  in_octant = '0;
  logic [20:0] in_offset = '0;
  logic        out_valid;
  logic        out_frame;
  logic [31:0] out_sample;

  logic [31:0] samples [MAX_VECTORS];
  logic [23:0] phases [MAX_VECTORS];
  logic [31:0] expected [MAX_VECTORS];
  logic [91:0] lines [MAX_VECTORS];
  int          count;
  int          sent;
  int          received;
  int          errors;
  string       path;

  cordic_derot dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .enable(enable),
    .in_valid(in_valid), .in_frame(in_frame), .in_sample(in_sample),
    .in_octant(in_octant), .in_offset(in_offset),
    .out_valid(out_valid), .out_frame(out_frame), .out_sample(out_sample)
  );

  always #3.333 clk = ~clk;

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "build/frontend/cordic_vectors.hex";
    for (int index = 0; index < MAX_VECTORS; index++) lines[index] = '0;
    $readmemh(path, lines);
    count = 0;
    while (count < MAX_VECTORS && lines[count][91:88] == 4'd1) begin
      samples[count] = lines[count][87:56];
      phases[count] = lines[count][55:32];
      expected[count] = lines[count][31:0];
      count++;
    end
    $display("cordic_tb: %0d vectors from %s", count, path);
    if (count == 0) $fatal(1, "BENCH FAIL no vectors");
  end

  // Drive with random gaps and stalls
  // Inputs change 1 ns after the rising edge, as register outputs do. A clock gate's latch takes
  // its enable while the clock is low, and the simulator clocks the gated registers after the
  // edge's nonblocking updates, so an input changed on the edge would be taken at that edge.
  initial begin
    sent = 0;
    repeat (3) @(posedge clk);
    rst_n <= #1 1'b1;
    while (sent < count) begin
      @(posedge clk);
      if (enable && in_valid) sent++;
      enable <= #1 ($urandom_range(0, 7) != 0);
      in_valid <= #1 (sent < count) && ($urandom_range(0, 3) != 0);
      in_sample <= #1 samples[sent % count];
      in_octant <= #1 phases[sent % count][23:21];
      in_offset <= #1 phases[sent % count][20:0] ^ {21{phases[sent % count][21]}};
      in_frame <= #1 (sent % 97 == 0);
    end
  end

  // Check in order
  initial begin
    received = 0;
    errors = 0;
    forever begin
      @(posedge clk);
      if (enable && out_valid) begin
        if (out_sample !== expected[received] || out_frame !== (received % 97 == 0)) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch %0d: sample %08x phase %06x got %08x frame %0d expected %08x",
                     received, samples[received], phases[received], out_sample, out_frame, expected[received]);
          end
        end
        received++;
        if (received % 5000 == 0) $display("cordic_tb: %0d checked, %0d errors", received, errors);
        if (received == count) begin
          if (errors == 0) begin
            $display("cordic_tb: %0d samples bit-exact", received);
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL %0d of %0d samples differ", errors, received);
          end
          $finish;
        end
      end
    end
  end

  // Watchdog
  initial begin
    #(6.666 * 20 * MAX_VECTORS);
    $display("BENCH FAIL watchdog at %0d of %0d", received, count);
    $finish;
  end

endmodule
