// Lane operand feed
module lane_feed #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  source,
  input  logic [1:0]  stream,
  input  logic        valid,
  input  logic        conjugate,
  input  logic        select,
  input  logic        first,
  input  logic        line_push,
  input  logic [31:0] line_sample,
  input  logic [31:0] line_delayed,
  input  logic [31:0] line_slope,
  input  logic [31:0] broadcast,
  input  logic [63:0] gram_data [4],
  input  logic        tap_write,
  input  logic [3:0]  tap_index,
  input  logic [31:0] tap_value,
  output logic        lane_valid,
  output logic        lane_conjugate,
  output logic        lane_select,
  output logic        lane_first,
  output logic [31:0] lane_a [LANES],
  output logic [16:0] lane_a_sum [LANES],
  output logic [49:0] lane_b [LANES]
);
  localparam logic [1:0] SOURCE_GRAM = 2'd1;
  localparam logic [1:0] SOURCE_STREAMS = 2'd2;
  localparam logic [1:0] STREAM_A = 2'd0;
  localparam logic [1:0] STREAM_DELAYED = 2'd1;

  // Only the row mapping of eight lanes is built
  if (LANES != 8) begin : g_unsupported
    $error("lane_feed: LANES = %0d is not supported, only 8", LANES);
  end

  // Operand b for three real products: {b_i, b_q - b_i, b_i + b_q}
  // A conjugated b takes {b_i, b_q + b_i, b_i - b_q} and the lane subtracts the cross product,
  // because negating b_q first would take b_q = -32768 out of 17 bits.
  function automatic logic [49:0] pre_add(input logic [31:0] value, input logic conjugated);
    logic signed [16:0] real_part;
    logic signed [16:0] imaginary_part;
    real_part = 17'($signed(value[31:16]));
    imaginary_part = 17'($signed(value[15:0]));
    if (conjugated)
      return {value[31:16], 17'(imaginary_part + real_part), 17'(real_part - imaginary_part)};
    return {value[31:16], 17'(imaginary_part - real_part), 17'(real_part + imaginary_part)};
  endfunction

  // Delay lines, newest sample at the last lane
  logic        line_clk;
  logic [31:0] sample_line [LANES];
  logic [31:0] delayed_line [LANES];
  logic [31:0] slope_line [LANES];

  clock_gate u_line_gate (
    .clk        (clk),
    .enable     (line_push),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      sample_line[lane]  <= sample_line[lane + 1];
      delayed_line[lane] <= delayed_line[lane + 1];
      slope_line[lane]   <= slope_line[lane + 1];
    end
    sample_line[LANES - 1]  <= line_sample;
    delayed_line[LANES - 1] <= line_delayed;
    slope_line[LANES - 1]   <= line_slope;
  end

  // Tap registers, lane k holds tap 7 - k of each antenna
  // Taps are kept pre-added for a plain product, because the sequencer never conjugates them.
  logic [49:0] tap_written;
  logic [49:0] tap_a [LANES];
  logic [49:0] tap_b [LANES];

  assign tap_written = pre_add(tap_value, 1'b0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_taps
    logic        tap_clk;
    logic [49:0] value_a;
    logic [49:0] value_b;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (tap_write && tap_index[2:0] == 3'(LANES - 1 - lane)),
      .test_enable(scan_en),
      .gated_clk  (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (tap_index[3])
        value_b <= tap_written;
      else
        value_a <= tap_written;
    end

    assign tap_a[lane] = value_a;
    assign tap_b[lane] = value_b;
  end

  // Broadcast and control register
  logic        feed_valid;
  logic [1:0]  feed_source;
  logic [1:0]  feed_stream;
  logic [31:0] feed_broadcast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      feed_valid <= valid;
      lane_valid <= feed_valid;
    end
  end

  logic feed_conjugate;
  logic feed_select;
  logic feed_first;

  always_ff @(posedge clk) begin
    feed_source    <= source;
    feed_stream    <= stream;
    feed_conjugate <= conjugate;
    feed_select    <= select;
    feed_first     <= first;
    lane_conjugate <= feed_conjugate;
    lane_select    <= feed_select;
    lane_first     <= feed_first;
  end

  logic broadcast_clk;

  clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    feed_broadcast <= broadcast;
  end

  // Operand registers toward the lanes
  logic transport_clk;

  clock_gate u_transport_gate (
    .clk        (clk),
    .enable     (feed_valid),
    .test_enable(scan_en),
    .gated_clk  (transport_clk)
  );

  logic [49:0] broadcast_operand;

  assign broadcast_operand = pre_add(feed_broadcast, feed_conjugate);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operands
    logic [31:0] operand_a;

    always_comb begin
      case (feed_source)
        SOURCE_GRAM:
          operand_a = gram_data[lane / 2][32 * (lane % 2) +: 32];
        SOURCE_STREAMS:
          if (feed_stream == STREAM_A)
            operand_a = sample_line[lane];
          else if (feed_stream == STREAM_DELAYED)
            operand_a = delayed_line[lane];
          else
            operand_a = slope_line[lane];
        default:
          operand_a = sample_line[lane];
      endcase
    end

    always_ff @(posedge transport_clk) begin
      lane_a[lane] <= operand_a;
      lane_a_sum[lane] <= 17'($signed(operand_a[31:16])) + 17'($signed(operand_a[15:0]));
      if (feed_source == SOURCE_STREAMS)
        lane_b[lane] <= (feed_stream == STREAM_A) ? tap_a[lane] : tap_b[lane];
      else
        lane_b[lane] <= broadcast_operand;
    end
  end
endmodule
