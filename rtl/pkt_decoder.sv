// Input packet decoder
module pkt_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [33:0] in_word,
  output logic        in_ready,
  output logic        sample_valid,
  output logic        sample_frame,
  output logic [31:0] sample_data,
  output logic        phase_restart,
  input  logic        marker_arrived,
  output logic [9:0]  marker_capture_len,
  output logic [8:0]  marker_pilot_start,
  output logic        marker_stale,
  output logic        pilot_wr_req,
  output logic        pilot_wr_antenna,
  output logic [7:0]  pilot_wr_addr,
  output logic [63:0] pilot_wr_data,
  input  logic        pilot_wr_gnt,
  output logic        gram_wr_req,
  output logic [1:0]  gram_wr_bank,
  output logic [7:0]  gram_wr_addr,
  output logic [63:0] gram_wr_data,
  input  logic        gram_wr_gnt,
  output logic [31:0] ctrl_reg [16],
  output logic [3:0]  hyp_count,
  output logic [18:0] hyp_entry [12],
  output logic [7:0]  gram_valid,
  output logic        gram_write,
  output logic [1:0]  pilot_copy,
  output logic        bad_packet,
  input  logic        est_start
);

  // Header kinds
  localparam logic [3:0] KIND_NOP = 4'd0;
  localparam logic [3:0] KIND_CONTROL = 4'd1;
  localparam logic [3:0] KIND_PILOT = 4'd2;
  localparam logic [3:0] KIND_GRAM = 4'd3;
  localparam logic [3:0] KIND_HYPOTHESIS = 4'd4;

  // Control registers 0 to 8; 9 to 15 are reserved and read as 0
  localparam int REGISTERS = 9;
  localparam int WIDTHS [REGISTERS] = '{24, 10, 9, 32, 5, 5, 2, 32, 16};
  localparam logic [31:0] RESETS [REGISTERS] = '{32'd0, 32'd320, 32'd16, 32'd1, 32'd16, 32'd16, 32'd2, 32'd1, 32'h0800};

  // Word fields
  logic [1:0]  word_type;
  logic [31:0] data;
  logic        take;
  logic        take_sample;
  logic        take_marker;
  logic        marker_wait;
  logic        take_config;
  logic        take_header;
  logic        take_data;
  logic        take_last;

  // Packet state
  logic        in_packet;
  logic [3:0]  kind;
  logic        antenna;
  logic [7:0]  start_address;
  logic [2:0]  grid;
  logic [3:0]  hypotheses;
  logic [9:0]  data_count;
  logic [10:0] words;
  logic        length_ok;
  logic        discard_config;
  logic        restart_pending;
  logic        marker_in_flight;
  logic [31:0] even_word;

  // Memory write and commit
  logic        write_pending;
  logic        write_to_gram;
  logic        write_granted;
  logic        write_issue;
  logic        commit_pending;
  logic        commit_now;
  logic [3:0]  commit_kind;
  logic        commit_antenna;
  logic [2:0]  commit_grid;
  logic [3:0]  commit_hypotheses;
  logic [1:0]  pending_swap;

  // Gated clocks
  logic        even_word_clk;
  logic        write_clk;
  logic        header_clk;
  logic        data_count_clk;
  logic        sample_data_clk;
  logic        marker_clk;
  logic        hyp_count_clk;
  logic        data_count_load;

  // Shadow and committed registers
  logic [7:0]  register_address;
  logic        register_write;
  logic [REGISTERS-1:0] written;
  logic [31:0] shadow [REGISTERS];
  logic [31:0] legal [REGISTERS];
  logic [31:0] committed [REGISTERS];
  logic [18:0] hyp_shadow [12];

  // Word decode
  assign word_type = in_word[33:32];
  assign data = in_word[31:0];
  assign marker_wait = marker_in_flight & (word_type == 2'b01);
  assign in_ready = enable & ~write_pending & ~commit_pending & ~restart_pending & ~marker_wait;
  assign take = in_valid & in_ready;
  assign take_sample = take & ~word_type[1];
  assign take_marker = take_sample & word_type[0];
  assign take_config = take & word_type[1] & ~discard_config;
  assign take_header = take_config & ~in_packet;
  assign take_data = take_config & in_packet;
  assign take_last = take_config & word_type[0];

  // Length check at the last word
  assign words = in_packet ? ({1'b0, data_count} + 11'd1) : 11'd0;

  always_comb begin
    case (in_packet ? kind : data[31:28])
      KIND_NOP: length_ok = 1'b1;
      KIND_CONTROL: length_ok = (words >= 11'd1) && (words <= 11'd16) && ({3'd0, start_address} + words <= 11'd16);
      KIND_PILOT: length_ok = (words == 11'd256);
      KIND_GRAM: length_ok = (words == 11'd256);
      KIND_HYPOTHESIS: length_ok = (hypotheses >= 4'd1) && (hypotheses <= 4'd12) && (words == {7'd0, hypotheses});
      default: length_ok = 1'b0;
    endcase
  end

  // Memory writes: a pair of data words makes one 64-bit word
  assign write_issue = take_data && data_count[0] && (data_count < 10'd256) && ((kind == KIND_PILOT) || (kind == KIND_GRAM));
  assign write_granted = write_pending & (write_to_gram ? gram_wr_gnt : pilot_wr_gnt);
  assign pilot_wr_req = write_pending & ~write_to_gram;
  assign gram_wr_req = write_pending & write_to_gram;
  assign gram_write = write_granted & write_to_gram;
  assign commit_now = commit_pending & ~write_pending;

  // Keep the first word of a pair
  clock_gate u_even_word_gate (
    .clk        (clk),
    .enable     (take_data && !data_count[0]),
    .test_enable(scan_en),
    .gated_clk  (even_word_clk)
  );

  always_ff @(posedge even_word_clk) begin
    even_word <= data;
  end

  // Register the memory write
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_issue),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pilot_wr_antenna <= antenna;
    pilot_wr_addr <= {~pilot_copy[antenna], data_count[7:1]};
    pilot_wr_data <= {data, even_word};
    gram_wr_bank <= data_count[2:1];
    gram_wr_addr <= {grid, data_count[7], data_count[6:3]};
    gram_wr_data <= {data, even_word};
  end

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      discard_config <= 1'b1;
      restart_pending <= 1'b0;
      write_pending <= 1'b0;
      write_to_gram <= 1'b0;
      commit_pending <= 1'b0;
      commit_kind <= KIND_NOP;
      commit_antenna <= 1'b0;
      commit_grid <= '0;
      commit_hypotheses <= '0;
    end else begin
      // Discard the remainder of a packet cut by a reset
      if (flush) begin
        discard_config <= 1'b1;
      end else if (take && (!word_type[1] || word_type[0])) begin
        discard_config <= 1'b0;
      end

      // Owe the phase restart while a sample taken before the flush waits
      restart_pending <= (flush || restart_pending) && sample_valid;

      // Header, data and end of packet
      if (flush || take_sample || take_last) begin
        in_packet <= 1'b0;
      end else if (take_header) begin
        in_packet <= 1'b1;
      end

      // One memory write at a time
      if (write_issue) begin
        write_pending <= 1'b1;
        write_to_gram <= (kind == KIND_GRAM);
      end else if (write_granted) begin
        write_pending <= 1'b0;
      end

      // Commit after the last write has landed
      if (take_last && length_ok) begin
        commit_pending <= 1'b1;
        commit_kind <= in_packet ? kind : data[31:28];
        commit_antenna <= antenna;
        commit_grid <= grid;
        commit_hypotheses <= hypotheses;
      end else if (commit_now) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // Load the header fields
  // Gates of reset registers stay open in reset, so that a simulation starting in reset loads
  // the reset values without a falling edge of rst_n.
  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (take_header || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_NOP;
      antenna <= 1'b0;
      start_address <= '0;
      grid <= '0;
      hypotheses <= '0;
    end else begin
      kind <= data[31:28];
      antenna <= data[16];
      start_address <= data[7:0];
      grid <= data[2:0];
      hypotheses <= data[3:0];
    end
  end

  // Count data words, from 0 at the header
  assign data_count_load = take_header || (take_data && data_count != 10'h3ff);

  clock_gate u_data_count_gate (
    .clk        (clk),
    .enable     (data_count_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (data_count_clk)
  );

  always_ff @(posedge data_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_count <= '0;
    end else if (take_header) begin
      data_count <= '0;
    end else begin
      data_count <= data_count + 10'd1;
    end
  end

  // Sample stream
  // A stalled stream can hold a sample taken before a sample reset in the output register. The
  // phase restarts only once that sample has moved on, so that it keeps its phase, and no word
  // is taken until then.
  assign phase_restart = (flush | restart_pending) & ~sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_frame <= 1'b0;
    end else if (enable) begin
      sample_valid <= take_sample;
      sample_frame <= take_sample & word_type[0];
    end
  end

  clock_gate u_sample_data_gate (
    .clk        (clk),
    .enable     (take_sample),
    .test_enable(scan_en),
    .gated_clk  (sample_data_clk)
  );

  always_ff @(posedge sample_data_clk) begin
    sample_data <= data;
  end

  // Marker values
  // CAPTURE_LEN and PILOT_START are taken when the decoder takes a marker and travel with it to
  // capture, so that a control packet right behind the marker applies only from the next one.
  // One marker is on its way at a time, so the next marker waits in the FIFO until the one
  // ahead reaches capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_in_flight <= 1'b0;
      marker_stale <= 1'b0;
    end else begin
      marker_in_flight <= take_marker | (marker_in_flight & ~marker_arrived);

      // A marker taken before a sample reset starts no window after it
      if (take_marker) begin
        marker_stale <= 1'b0;
      end else if (flush && marker_in_flight) begin
        marker_stale <= 1'b1;
      end
    end
  end

  clock_gate u_marker_gate (
    .clk        (clk),
    .enable     (take_marker),
    .test_enable(scan_en),
    .gated_clk  (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    marker_capture_len <= committed[1][9:0];
    marker_pilot_start <= committed[2][8:0];
  end

  // Flags, valid bits and pilot copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_packet <= 1'b0;
      gram_valid <= '0;
      pending_swap <= '0;
      pilot_copy <= '0;
    end else begin
      // Dropped packets: bad length or kind, cut by a sample, cut by a reset
      if ((take_last && !length_ok) || (take_sample && in_packet) || (flush && in_packet)) begin
        bad_packet <= 1'b1;
      end else if (est_start) begin
        bad_packet <= 1'b0;
      end

      // Gram valid: cleared by the first data word, set by the commit
      for (int point = 0; point < 8; point++) begin
        if (take_data && kind == KIND_GRAM && data_count == 10'd0 && grid == 3'(point)) begin
          gram_valid[point] <= 1'b0;
        end else if (commit_now && commit_kind == KIND_GRAM && commit_grid == 3'(point)) begin
          gram_valid[point] <= 1'b1;
        end
      end

      // Pilot swaps: requested at the commit, cancelled by a new first word, applied at est_start
      if (est_start) begin
        pilot_copy <= pilot_copy ^ pending_swap;
      end
      for (int side = 0; side < 2; side++) begin
        if (take_data && kind == KIND_PILOT && data_count == 10'd0 && antenna == 1'(side)) begin
          pending_swap[side] <= 1'b0;
        end else if (commit_now && commit_kind == KIND_PILOT && commit_antenna == 1'(side)) begin
          pending_swap[side] <= 1'b1;
        end else if (est_start) begin
          pending_swap[side] <= 1'b0;
        end
      end
    end
  end

  // Take the hypothesis count at its commit
  clock_gate u_hyp_count_gate (
    .clk        (clk),
    .enable     ((commit_now && commit_kind == KIND_HYPOTHESIS) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (hyp_count_clk)
  );

  always_ff @(posedge hyp_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_count <= '0;
    end else begin
      hyp_count <= commit_hypotheses;
    end
  end

  // Control register shadows, written by data words
  assign register_address = start_address + data_count[7:0];
  assign register_write = take_data && kind == KIND_CONTROL && data_count < 10'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (take_header) begin
      written <= '0;
    end else if (register_write && register_address < 8'(REGISTERS)) begin
      written[register_address[3:0]] <= 1'b1;
    end
  end

  for (genvar index = 0; index < REGISTERS; index++) begin : registers
    hold_register #(.WIDTH(WIDTHS[index])) u_shadow (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(register_write && register_address == index),
      .data_in(data[WIDTHS[index]-1:0]),
      .data_out(shadow[index][WIDTHS[index]-1:0])
    );

    if (WIDTHS[index] < 32) begin : pad
      assign shadow[index][31:WIDTHS[index]] = '0;
      assign committed[index][31:WIDTHS[index]] = '0;
    end

    hold_register #(.WIDTH(WIDTHS[index]), .RESET_VALUE(RESETS[index][WIDTHS[index]-1:0])) u_committed (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(commit_now && commit_kind == KIND_CONTROL && written[index]),
      .data_in(legal[index][WIDTHS[index]-1:0]),
      .data_out(committed[index][WIDTHS[index]-1:0])
    );

    assign ctrl_reg[index] = committed[index];
  end

  for (genvar index = REGISTERS; index < 16; index++) begin : reserved
    assign ctrl_reg[index] = '0;
  end

  // Reads-as rules, applied once at the commit
  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      legal[index] = shadow[index];
    end
    if (shadow[1][9:0] == 10'd0 || shadow[1][9:0] > 10'd512) legal[1] = 32'd512;
    if (shadow[3] == 32'd0) legal[3] = 32'd1;
    if (shadow[4][4:0] == 5'd0 || shadow[4][4:0] > 5'd16) legal[4] = 32'd16;
    if (shadow[6][1:0] == 2'd3) legal[6] = 32'd2;
  end

  // Hypothesis table
  for (genvar index = 0; index < 12; index++) begin : hypothesis
    hold_register #(.WIDTH(19)) u_shadow (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(take_data && kind == KIND_HYPOTHESIS && data_count == index),
      .data_in(data[18:0]),
      .data_out(hyp_shadow[index])
    );

    hold_register #(.WIDTH(19)) u_committed (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
      .enable(commit_now && commit_kind == KIND_HYPOTHESIS && index < commit_hypotheses),
      .data_in(hyp_shadow[index]),
      .data_out(hyp_entry[index])
    );
  end

endmodule
