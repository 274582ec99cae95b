// Pilot window capture
module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [31:0] in_sample,
  output logic        ready,
  input  logic [9:0]  marker_capture_len,
  input  logic [8:0]  marker_pilot_start,
  input  logic        marker_stale,
  output logic        wr_valid,
  output logic [9:0]  wr_index,
  output logic [31:0] wr_data,
  input  logic        wr_ready,
  input  logic        wr_pending,
  output logic        win_waiting,
  output logic        win_half,
  output logic [8:0]  win_pilot_start,
  output logic [7:0]  win_skipped,
  input  logic        win_take,
  input  logic        win_release
);

  logic       held;
  logic       held_half;
  logic       waiting;
  logic       capturing;
  logic       capture_half;
  logic [9:0] capture_count;
  logic [9:0] capture_length;
  logic [8:0] capture_pilot_start;
  logic       last_half;
  logic       marker_half;
  logic       marker_fresh;
  logic       marker_lost;
  logic       store;
  logic       complete;
  logic       skip;
  logic [1:0] skip_count;
  logic       marker_load;
  logic       marker_clk;
  logic       capture_count_clk;
  logic       write_clk;

  // One write in flight; the stream waits only while that bank's holding register is full
  assign ready = ~wr_valid | wr_ready;

  // A marker restarts a capture in its half, else takes the half the estimator does not hold,
  // else the half away from a waiting window
  always_comb begin
    if (capturing) begin
      marker_half = capture_half;
    end else if (held) begin
      marker_half = ~held_half;
    end else if (waiting) begin
      marker_half = ~win_half;
    end else begin
      marker_half = ~last_half;
    end
  end

  // Markers the core took before a sample reset reach capture during the flush or marked stale;
  // they start no window and count as skipped frames
  assign marker_fresh = in_valid & in_frame & ~flush & ~marker_stale;
  assign marker_lost = in_valid & in_frame & (flush | marker_stale);

  assign store = marker_fresh | (in_valid & ~in_frame & capturing);
  assign complete = store & ~in_frame & (capture_count + 10'd1 == capture_length)
                  | marker_fresh & (marker_capture_len == 10'd1);

  // Skipped frames: an unfinished capture, a replaced waiting window, or a capture lost to a
  // reset, and apart from those a marker lost to a reset
  assign skip = (marker_fresh & capturing)
              | (marker_fresh & waiting & held & (win_half == ~held_half))
              | (complete & ~flush & waiting & ~win_take & ~(marker_fresh & held & (win_half == ~held_half)))
              | (flush & capturing);
  assign skip_count = {1'b0, skip} + {1'b0, marker_lost};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_half <= 1'b0;
      waiting <= 1'b0;
      win_half <= 1'b0;
      win_pilot_start <= '0;
      win_skipped <= '0;
      capturing <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      // Ownership
      if (win_take) begin
        held <= 1'b1;
        held_half <= win_half;
      end else if (win_release) begin
        held <= 1'b0;
      end

      // Skipped count restarts at each take
      if (win_take) begin
        win_skipped <= {6'd0, skip_count};
      end else if (skip_count != 2'd0) begin
        win_skipped <= (win_skipped > 8'hff - {6'd0, skip_count}) ? 8'hff : win_skipped + {6'd0, skip_count};
      end

      // Capture progress
      if (flush) begin
        capturing <= 1'b0;
      end else if (store) begin
        capturing <= ~complete;
      end

      // Waiting window: taken, overwritten, or replaced by a complete one
      if (complete && !flush) begin
        waiting <= 1'b1;
        win_half <= in_frame ? marker_half : capture_half;
        win_pilot_start <= in_frame ? marker_pilot_start : capture_pilot_start;
      end else if (win_take) begin
        waiting <= 1'b0;
      end else if (marker_fresh && held && win_half == ~held_half) begin
        waiting <= 1'b0;
      end

      // History write
      if (store && !flush) begin
        wr_valid <= 1'b1;
      end else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
    end
  end

  // Start a capture at a marker
  // Gates of reset registers stay open in reset, so that a simulation starting in reset loads
  // the reset values without a falling edge of rst_n.
  assign marker_load = marker_fresh;

  clock_gate u_marker_gate (
    .clk        (clk),
    .enable     (marker_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_half <= 1'b0;
      capture_length <= '0;
      capture_pilot_start <= '0;
      last_half <= 1'b1;
    end else begin
      capture_half <= marker_half;
      capture_length <= marker_capture_len;
      capture_pilot_start <= marker_pilot_start;
      last_half <= marker_half;
    end
  end

  // Count the stored samples, from 1 at the marker
  clock_gate u_capture_count_gate (
    .clk        (clk),
    .enable     ((!flush && store) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (capture_count_clk)
  );

  always_ff @(posedge capture_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= '0;
    end else if (in_frame) begin
      capture_count <= 10'd1;
    end else begin
      capture_count <= capture_count + 10'd1;
    end
  end

  // History write
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (store),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_index <= {in_frame ? marker_half : capture_half, in_frame ? 9'd0 : capture_count[8:0]};
    wr_data <= in_sample;
  end

  // A window is offered once its last sample has left the holding registers
  assign win_waiting = waiting & ~wr_pending & ~wr_valid;

endmodule
