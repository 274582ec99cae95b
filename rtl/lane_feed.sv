// Lane operand feed
module lane_feed #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  source,
  input  logic [2:0]  stream,
  input  logic        valid,
  input  logic        conjugate,
  input  logic        select,
  input  logic        first,
  input  logic        capture,
  input  logic        broadcast_line,
  input  logic        line_push,
  input  logic [31:0] line_sample,
  input  logic [31:0] line_delayed,
  input  logic [31:0] line_slope,
  input  logic [31:0] broadcast,
  input  logic [63:0] gram_data [4],
  input  logic        tap_write,
  input  logic [4:0]  tap_index,
  input  logic [31:0] tap_value,
  output logic        lane_valid,
  output logic        lane_conjugate,
  output logic        lane_select,
  output logic        lane_first,
  output logic        lane_capture,
  output logic [31:0] lane_a [LANES],
  output logic [16:0] lane_a_sum [LANES],
  output logic [49:0] lane_b [LANES]
);
  localparam logic [1:0] SOURCE_GRAM = 2'd1;
  localparam logic [1:0] SOURCE_STREAMS = 2'd2;

  // Gauss-Newton streams: line and tap set of each
  localparam logic [2:0] STREAM_MODEL_A = 3'd0;
  localparam logic [2:0] STREAM_MODEL_B = 3'd1;
  localparam logic [2:0] STREAM_SLOPE = 3'd2;
  localparam logic [2:0] STREAM_CORRECTION_A = 3'd3;
  localparam logic [2:0] STREAM_CORRECTION_B = 3'd4;

  // Only the row mapping of eight lanes is built
  if (LANES != 8) begin : g_unsupported
    $error("lane_feed: LANES = %0d is not supported, only 8", LANES);
  end

  // Operand b for three real products: {b_i, b_i - b_q, b_i + b_q}
  // A conjugated b swaps the two sums. The lane subtracts both the sum and the cross product, so
  // the conjugate never reaches its adders, and no sum negates b_q, which would take b_q = -32768
  // out of 17 bits.
  function automatic logic [49:0] pre_add(input logic [31:0] value, input logic conjugated);
    logic signed [16:0] real_part;
    logic signed [16:0] imaginary_part;
    logic signed [16:0] sum;
    logic signed [16:0] difference;
    real_part = 17'($signed(value[31:16]));
    imaginary_part = 17'($signed(value[15:0]));
    sum = real_part + imaginary_part;
    difference = real_part - imaginary_part;
    if (conjugated)
      return {value[31:16], sum, difference};
    return {value[31:16], difference, sum};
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

  // Tap registers, lane k holds tap 7 - k of each antenna, for x and for the correction z
  // Taps are kept pre-added for a plain product, because the sequencer never conjugates them.
  logic [49:0] tap_written;
  logic [49:0] tap_a [LANES];
  logic [49:0] tap_b [LANES];
  logic [49:0] correction_a [LANES];
  logic [49:0] correction_b [LANES];

  // Tap write register
  // Register the offered write before its pre-add and decode, because the value comes late from
  // the best taps' read and its narrowing, and every bit of it then fans out to 32 tap registers.
  // A tap is written one cycle after it is offered, which still leaves four idle cycles before the
  // first stream of a Gauss-Newton pass reads the taps.
  logic        write_clk;
  logic        write_valid;
  logic [4:0]  write_index;
  logic [31:0] write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= tap_write;
  end

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (tap_write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= tap_index;
    write_value <= tap_value;
  end

  assign tap_written = pre_add(write_value, 1'b0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_taps
    logic        lane_write;
    logic        value_a_clk;
    logic        value_b_clk;
    logic        value_correction_a_clk;
    logic        value_correction_b_clk;
    logic [49:0] value_a;
    logic [49:0] value_b;
    logic [49:0] value_correction_a;
    logic [49:0] value_correction_b;

    assign lane_write = write_valid && write_index[2:0] == 3'(LANES - 1 - lane);

    // Gate each tap set on its own decoded write
    clock_gate u_value_a_gate (
      .clk        (clk),
      .enable     (lane_write && write_index[4:3] == 2'd0),
      .test_enable(scan_en),
      .gated_clk  (value_a_clk)
    );

    clock_gate u_value_b_gate (
      .clk        (clk),
      .enable     (lane_write && write_index[4:3] == 2'd1),
      .test_enable(scan_en),
      .gated_clk  (value_b_clk)
    );

    clock_gate u_value_correction_a_gate (
      .clk        (clk),
      .enable     (lane_write && write_index[4:3] == 2'd2),
      .test_enable(scan_en),
      .gated_clk  (value_correction_a_clk)
    );

    clock_gate u_value_correction_b_gate (
      .clk        (clk),
      .enable     (lane_write && write_index[4:3] == 2'd3),
      .test_enable(scan_en),
      .gated_clk  (value_correction_b_clk)
    );

    always_ff @(posedge value_a_clk) begin
      value_a <= tap_written;
    end

    always_ff @(posedge value_b_clk) begin
      value_b <= tap_written;
    end

    always_ff @(posedge value_correction_a_clk) begin
      value_correction_a <= tap_written;
    end

    always_ff @(posedge value_correction_b_clk) begin
      value_correction_b <= tap_written;
    end

    assign tap_a[lane] = value_a;
    assign tap_b[lane] = value_b;
    assign correction_a[lane] = value_correction_a;
    assign correction_b[lane] = value_correction_b;
  end

  // Broadcast and control register
  logic        feed_valid;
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
  logic feed_capture;

  always_ff @(posedge clk) begin
    feed_conjugate <= conjugate;
    feed_select    <= select;
    feed_first     <= first;
    feed_capture   <= capture;
    lane_select    <= feed_select;
    lane_first     <= feed_first;
    lane_capture   <= feed_capture;
  end

  // Tie the conjugate toward the lanes low
  // The conjugate only swaps the pre-added sums of b, so the lanes never need it.
  assign lane_conjugate = 1'b0;

  logic broadcast_clk;

  clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  // The oldest entry of the delayed line can be broadcast, for the correlation of D
  always_ff @(posedge broadcast_clk) begin
    feed_broadcast <= broadcast_line ? delayed_line[0] : broadcast;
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

  // Operand selects
  // The source and stream are decoded ahead of the register, and each lane has its own copy, so
  // that the select reaches the 82 operand bits of a lane from a register beside them.
  logic streams;
  logic take_gram;
  logic take_slope;
  logic take_delayed;
  logic take_sample;
  logic take_tap_a;
  logic take_correction_a;
  logic take_correction_b;
  logic take_tap_b;
  logic take_broadcast;

  assign streams = source == SOURCE_STREAMS;
  assign take_gram = source == SOURCE_GRAM;
  assign take_slope = streams && stream == STREAM_SLOPE;
  assign take_sample = !take_gram
                       && !(streams && stream != STREAM_MODEL_A && stream != STREAM_CORRECTION_A);
  assign take_delayed = streams && stream != STREAM_MODEL_A && stream != STREAM_CORRECTION_A
                        && stream != STREAM_SLOPE;
  assign take_tap_a = streams && stream == STREAM_MODEL_A;
  assign take_correction_a = streams && stream == STREAM_CORRECTION_A;
  assign take_correction_b = streams && stream == STREAM_CORRECTION_B;
  assign take_tap_b = streams && stream != STREAM_MODEL_A && stream != STREAM_CORRECTION_A
                      && stream != STREAM_CORRECTION_B;
  assign take_broadcast = !streams;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operands
    logic        select_gram;
    logic        select_slope;
    logic        select_delayed;
    logic        select_sample;
    logic        select_tap_a;
    logic        select_correction_a;
    logic        select_correction_b;
    logic        select_tap_b;
    logic        select_broadcast;
    logic [31:0] operand_a;
    logic [49:0] operand_b;

    always_ff @(posedge clk) begin
      select_gram         <= take_gram;
      select_slope        <= take_slope;
      select_delayed      <= take_delayed;
      select_sample       <= take_sample;
      select_tap_a        <= take_tap_a;
      select_correction_a <= take_correction_a;
      select_correction_b <= take_correction_b;
      select_tap_b        <= take_tap_b;
      select_broadcast    <= take_broadcast;
    end

    // Pick one source by its one-hot select
    assign operand_a = ({32{select_gram}} & gram_data[lane / 2][32 * (lane % 2) +: 32])
                       | ({32{select_slope}} & slope_line[lane])
                       | ({32{select_delayed}} & delayed_line[lane])
                       | ({32{select_sample}} & sample_line[lane]);
    assign operand_b = ({50{select_tap_a}} & tap_a[lane])
                       | ({50{select_correction_a}} & correction_a[lane])
                       | ({50{select_correction_b}} & correction_b[lane])
                       | ({50{select_tap_b}} & tap_b[lane])
                       | ({50{select_broadcast}} & broadcast_operand);

    always_ff @(posedge transport_clk) begin
      lane_a[lane] <= operand_a;
      lane_a_sum[lane] <= 17'($signed(operand_a[31:16])) + 17'($signed(operand_a[15:0]));
      lane_b[lane] <= operand_b;
    end
  end
endmodule
