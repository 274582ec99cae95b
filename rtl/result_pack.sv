// Result packet builder
module result_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] seq,
  input  logic [7:0]  skipped,
  input  logic [3:0]  best_hyp,
  input  logic [3:0]  hyp_count,
  input  logic [15:0] delay,
  input  logic [15:0] flags,
  input  logic [4:0]  best_iters,
  input  logic [1:0]  gn_steps,
  input  logic [39:0] cost,
  input  logic [59:0] iter_counts,
  output logic [3:0]  tap_index,
  input  logic [35:0] tap_data,
  output logic        busy,
  output logic [63:0] est_data,
  output logic        est_last,
  output logic        est_valid,
  input  logic        est_ready
);
  localparam int LAST_WORD = 18;
  localparam int NO_HYPOTHESIS = 7;

  logic        accept;
  logic [63:0] header;
  logic [63:0] totals;
  logic [59:0] iterations;
  logic        empty;
  logic [4:0]  next_word;
  logic        pending;
  logic        advance;
  logic        load;
  logic [63:0] word;

  // Capture the fields
  assign accept = start && !busy;

  // Fields follow the inputs while idle and hold from the start on, so start drives no wide enable.
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (!busy),
    .test_enable(scan_en),
    .gated_clk  (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    header     <= {seq, skipped, best_hyp, hyp_count, flags[NO_HYPOTHESIS] ? 16'd0 : delay, flags};
    totals     <= {best_iters, gn_steps, 17'd0, flags[NO_HYPOTHESIS] ? 40'd0 : cost};
    iterations <= iter_counts;
    empty      <= flags[NO_HYPOTHESIS];
  end

  // Word sequence
  assign pending = busy && next_word <= 5'(LAST_WORD);
  assign advance = !est_valid || est_ready;
  assign load    = pending && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      next_word <= '0;
    end else if (accept) begin
      busy      <= 1'b1;
      next_word <= '0;
    end else begin
      if (load)
        next_word <= next_word + 5'd1;
      if (est_valid && est_ready && est_last)
        busy <= 1'b0;
    end
  end

  // Select the next word
  assign tap_index = 4'(next_word - 5'd3);

  always_comb begin
    case (next_word)
      5'd0: word = header;
      5'd1: word = totals;
      5'd2: word = {4'd0, iterations};
      default: begin
        if (empty)
          word = '0;
        else
          word = {{14{tap_data[35]}}, tap_data[35:18], {14{tap_data[17]}}, tap_data[17:0]};
      end
    endcase
  end

  // Output register
  logic est_data_clk;

  clock_gate u_est_data_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (est_data_clk)
  );

  always_ff @(posedge est_data_clk or negedge rst_n) begin
    if (!rst_n)
      est_data <= '0;
    else
      est_data <= word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_last  <= 1'b0;
    end else if (load) begin
      est_valid <= 1'b1;
      est_last  <= next_word == 5'(LAST_WORD);
    end else if (est_ready) begin
      est_valid <= 1'b0;
      est_last  <= 1'b0;
    end
  end

  // Start only when idle
  assert property (@(posedge clk) disable iff (!rst_n) !(start && busy))
    else $error("result_pack: start while a packet is in progress");
endmodule
