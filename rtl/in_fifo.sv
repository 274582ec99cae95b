// Input FIFO, sample clock to core clock
module in_fifo (
  input  logic        sample_clk,
  input  logic        core_clk,
  input  logic        power_up_sample_n,
  input  logic        power_up_core_n,
  input  logic        sample_rst_sync_n,
  input  logic        core_in_sample_n,
  input  logic        core_rst_sync_n,
  input  logic        sample_in_core_n,
  input  logic        scan_en,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_type,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        out_valid,
  output logic [33:0] out_word,
  input  logic        out_ready,
  output logic        flush
);

  localparam int DEPTH = 16;

  // Core cycles the core side keeps discarding after the sample reset is seen released
  localparam logic [3:0] DISCARD_HOLD = 4'd8;

  // Storage
  logic [33:0] storage [DEPTH];
  logic [DEPTH-1:0] entry_write;

  // Sample side
  logic       write;
  logic [4:0] write_binary;
  logic [4:0] write_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] read_binary_sync;
  logic       full_next;
  logic       empty_sample;
  logic       discard_sync;
  logic       ready_reg;
  logic       wait_flush;
  logic       wait_flush_next;
  logic       seen_discard;
  logic       seen_discard_next;

  // Core side
  logic [4:0] write_gray_sync;
  logic [4:0] write_gray_seen;
  logic [4:0] write_binary_seen;
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_next;
  logic [3:0] discard_count;
  logic [3:0] discard_next;
  logic       discarding;
  logic       pop;

  // Sample side: accept while ready
  assign in_ready = ready_reg & core_in_sample_n;
  assign write = in_valid & in_ready;
  assign write_next = write_binary + {4'd0, write};

  // Write pointer, cleared only at power-up
  always_ff @(posedge sample_clk or negedge power_up_sample_n) begin
    if (!power_up_sample_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Storage entries, each clocked only when written
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic [33:0] word;
    logic        word_clk;

    assign entry_write[entry] = write & (write_binary[3:0] == entry);

    clock_gate u_word_gate (
      .clk        (sample_clk),
      .enable     (entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {in_type, in_data};
    end

    assign storage[entry] = word;
  end

  // Read pointer and discard flag into the sample domain
  sync_cell #(.WIDTH(5)) u_read_sync (
    .clk(sample_clk), .rst_n(power_up_sample_n), .data_in(read_gray), .data_out(read_gray_sync)
  );

  sync_cell #(.WIDTH(1)) u_discard_sync (
    .clk(sample_clk), .rst_n(power_up_sample_n), .data_in(discarding), .data_out(discard_sync)
  );

  // Gray to binary
  assign read_binary_sync = {read_gray_sync[4], ^read_gray_sync[4:3], ^read_gray_sync[4:2],
                             ^read_gray_sync[4:1], ^read_gray_sync[4:0]};

  assign full_next = (write_next[4] != read_binary_sync[4]) && (write_next[3:0] == read_binary_sync[3:0]);
  assign empty_sample = (write_gray == read_gray_sync);

  // Wait for the core side to discard after either reset
  always_comb begin
    wait_flush_next = wait_flush;
    if (!core_in_sample_n) begin
      wait_flush_next = 1'b1;
    end else if (wait_flush && seen_discard && !discard_sync && empty_sample) begin
      wait_flush_next = 1'b0;
    end
    seen_discard_next = seen_discard;
    if (discard_sync) begin
      seen_discard_next = 1'b1;
    end else if (!wait_flush) begin
      seen_discard_next = 1'b0;
    end
  end

  always_ff @(posedge sample_clk or negedge sample_rst_sync_n) begin
    if (!sample_rst_sync_n) begin
      ready_reg <= 1'b0;
      wait_flush <= 1'b1;
      seen_discard <= 1'b0;
    end else begin
      ready_reg <= core_in_sample_n & ~wait_flush_next & ~full_next;
      wait_flush <= wait_flush_next;
      seen_discard <= seen_discard_next;
    end
  end

  // Core side: write pointer through two synchronizer flops and one more so the sample
  // reset, synchronized in two, is always seen before any word written after it
  sync_cell #(.WIDTH(5)) u_write_sync (
    .clk(core_clk), .rst_n(power_up_core_n), .data_in(write_gray), .data_out(write_gray_sync)
  );

  always_ff @(posedge core_clk or negedge power_up_core_n) begin
    if (!power_up_core_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign write_binary_seen = {write_gray_seen[4], ^write_gray_seen[4:3], ^write_gray_seen[4:2],
                              ^write_gray_seen[4:1], ^write_gray_seen[4:0]};

  // Discard while either reset is on and a few cycles after
  always_comb begin
    discard_next = discard_count;
    if (!sample_in_core_n) begin
      discard_next = DISCARD_HOLD;
    end else if (discard_count != 4'd0) begin
      discard_next = discard_count - 4'd1;
    end
  end

  // The flag crosses to the sample side, so it is a flop of its own, set from the next count
  // to stay in step with it. A decode of the count ahead of the synchronizer could glitch.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      discard_count <= DISCARD_HOLD;
      discarding <= 1'b1;
    end else begin
      discard_count <= discard_next;
      discarding <= (discard_next != 4'd0);
    end
  end

  assign flush = discarding;

  // Read pointer: follows the write pointer while discarding
  // Nothing is offered from the cycle the sample reset is seen, one before the discard flag
  // rises, so that no word still in the FIFO then reaches the decoder.
  assign out_valid = ~discarding & sample_in_core_n & (read_gray != write_gray_seen);
  assign pop = out_valid & out_ready;
  assign read_next = discarding ? write_binary_seen : read_binary + {4'd0, pop};

  always_ff @(posedge core_clk or negedge power_up_core_n) begin
    if (!power_up_core_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Entry at the read pointer; written at least three core cycles before it is seen
  assign out_word = storage[read_binary[3:0]];

endmodule
