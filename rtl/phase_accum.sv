// Phase accumulator
module phase_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        enable,
  input  logic [23:0] freq,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic        out_frame,
  output logic [31:0] out_sample,
  output logic [2:0]  out_octant,
  output logic [20:0] out_offset
);

  logic [23:0] freq_active;
  logic [23:0] next_phase;
  logic [23:0] phase;
  logic [23:0] advanced;
  logic        freq_active_clk;
  logic        next_phase_clk;
  logic        out_sample_clk;

  // The marker takes phase 0 and the committed frequency
  assign phase = in_frame ? 24'd0 : next_phase;
  assign advanced = next_phase + freq_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else if (flush) begin
      if (enable) begin
        out_valid <= 1'b0;
        out_frame <= 1'b0;
      end
    end else if (enable) begin
      out_valid <= in_valid;
      out_frame <= in_valid & in_frame;
    end
  end

  // Take the frequency at each marker
  // Gates of reset registers stay open in reset, so that a simulation starting in reset loads
  // the reset values without a falling edge of rst_n.
  clock_gate u_freq_active_gate (
    .clk        (clk),
    .enable     ((!flush && enable && in_valid && in_frame) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (freq_active_clk)
  );

  always_ff @(posedge freq_active_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_active <= '0;
    end else begin
      freq_active <= freq;
    end
  end

  // Advance the phase per sample, clear it in a flush
  // The marker selects after the adder, so that in_frame drives only the last multiplexer and
  // not the adder's inputs.
  clock_gate u_next_phase_gate (
    .clk        (clk),
    .enable     (flush || (enable && in_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (next_phase_clk)
  );

  always_ff @(posedge next_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase <= '0;
    end else if (flush) begin
      next_phase <= '0;
    end else begin
      next_phase <= in_frame ? freq : advanced;
    end
  end

  // Sample, octant and folded offset
  // The derotator's octant fold is made here, ahead of the register, so that the derotator's
  // first stage starts at the folded offset. An odd octant takes the ones' complement.
  clock_gate u_out_sample_gate (
    .clk        (clk),
    .enable     (enable && in_valid),
    .test_enable(scan_en),
    .gated_clk  (out_sample_clk)
  );

  always_ff @(posedge out_sample_clk) begin
    out_sample <= in_sample;
    out_octant <= phase[23:21];
    out_offset <= phase[20:0] ^ {21{phase[21]}};
  end

endmodule
