// Phase accumulator
module phase_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        enable,
  input  logic [23:0] freq,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic        out_frame,
  output logic [31:0] out_sample,
  output logic [23:0] out_phase
);

  logic [23:0] freq_active;
  logic [23:0] next_phase;
  logic [23:0] phase;
  logic [23:0] step;

  // The marker takes phase 0 and the committed frequency
  assign phase = in_frame ? 24'd0 : next_phase;
  assign step = in_frame ? freq : freq_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_active <= '0;
      next_phase <= '0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else if (flush) begin
      next_phase <= '0;
      if (enable) begin
        out_valid <= 1'b0;
        out_frame <= 1'b0;
      end
    end else if (enable) begin
      out_valid <= in_valid;
      out_frame <= in_valid & in_frame;
      if (in_valid) begin
        next_phase <= phase + step;
        if (in_frame) begin
          freq_active <= freq;
        end
      end
    end
  end

  // Sample and its phase
  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      out_sample <= in_sample;
      out_phase <= phase;
    end
  end

endmodule
