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
  input  logic        round,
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
  output logic        lane_round,
  output logic [31:0] lane_a [LANES],
  output logic [31:0] lane_b [LANES]
);
  localparam logic [1:0] SOURCE_GRAM = 2'd1;
  localparam logic [1:0] SOURCE_STREAMS = 2'd2;
  localparam logic [1:0] STREAM_A = 2'd0;
  localparam logic [1:0] STREAM_DELAYED = 2'd1;

  // Only the row mapping of eight lanes is built
  if (LANES != 8) begin : g_unsupported
    $error("lane_feed: LANES = %0d is not supported, only 8", LANES);
  end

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
  logic [31:0] tap_a [LANES];
  logic [31:0] tap_b [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_taps
    logic        tap_clk;
    logic [31:0] value_a;
    logic [31:0] value_b;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (tap_write && tap_index[2:0] == 3'(LANES - 1 - lane)),
      .test_enable(scan_en),
      .gated_clk  (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (tap_index[3])
        value_b <= tap_value;
      else
        value_a <= tap_value;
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
  logic feed_round;

  always_ff @(posedge clk) begin
    feed_source    <= source;
    feed_stream    <= stream;
    feed_conjugate <= conjugate;
    feed_select    <= select;
    feed_first     <= first;
    feed_round     <= round;
    lane_conjugate <= feed_conjugate;
    lane_select    <= feed_select;
    lane_first     <= feed_first;
    lane_round     <= feed_round;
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operands
    always_ff @(posedge transport_clk) begin
      case (feed_source)
        SOURCE_GRAM: begin
          lane_a[lane] <= gram_data[lane / 2][32 * (lane % 2) +: 32];
          lane_b[lane] <= feed_broadcast;
        end
        SOURCE_STREAMS: begin
          if (feed_stream == STREAM_A) begin
            lane_a[lane] <= sample_line[lane];
            lane_b[lane] <= tap_a[lane];
          end else if (feed_stream == STREAM_DELAYED) begin
            lane_a[lane] <= delayed_line[lane];
            lane_b[lane] <= tap_b[lane];
          end else begin
            lane_a[lane] <= slope_line[lane];
            lane_b[lane] <= tap_b[lane];
          end
        end
        default: begin
          lane_a[lane] <= sample_line[lane];
          lane_b[lane] <= feed_broadcast;
        end
      endcase
    end
  end
endmodule
