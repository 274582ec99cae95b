// Sample history, four interleaved banks
module sample_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [9:0]  wr_index,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic        wr_pending,
  input  logic        rd_en,
  input  logic [9:0]  rd_index,
  output logic [31:0] rd_data [4],
  output logic        rd_valid
);

  // SRAM, pin register, rotation register
  localparam int RD_LATENCY = 3;

  logic [3:0]  hold_valid;
  logic [7:0]  hold_address [4];
  logic [31:0] hold_data [4];
  logic [3:0]  hold_load;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [31:0] bank_data [4];
  logic [1:0]  write_bank;
  logic [6:0]  read_word;
  logic [6:0]  read_next_word;
  logic [3:0]  wrapped_banks;
  logic [1:0]  read_offset [2];
  logic [RD_LATENCY-1:0] read_valid;
  logic        rd_data_clk;

  // Write bank of the offered sample
  assign write_bank = wr_index[1:0];
  assign wr_ready = ~hold_valid[write_bank];
  assign wr_pending = |hold_valid;

  // Holding registers: load from capture, drain when the bank is not read
  for (genvar bank = 0; bank < 4; bank++) begin : holding
    assign hold_load[bank] = wr_valid & wr_ready & (write_bank == bank);
    assign bank_write[bank] = hold_valid[bank] & ~rd_en;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[bank] <= 1'b0;
      end else if (hold_load[bank]) begin
        hold_valid[bank] <= 1'b1;
      end else if (bank_write[bank]) begin
        hold_valid[bank] <= 1'b0;
      end
    end

    logic        hold_clk;
    logic [7:0]  address;
    logic [31:0] data;

    clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (hold_load[bank]),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      address <= {wr_index[9], wr_index[8:2]};
      data <= wr_data;
    end

    assign hold_address[bank] = address;
    assign hold_data[bank] = data;
  end

  // Read address per bank: banks below the start offset hold the next word
  assign read_word = rd_index[8:2];
  assign read_next_word = rd_index[8:2] + 7'd1;
  assign wrapped_banks = (4'd1 << rd_index[1:0]) - 4'd1;

  for (genvar bank = 0; bank < 4; bank++) begin : addressing
    assign bank_address[bank] = rd_en ? {rd_index[9], wrapped_banks[bank] ? read_next_word : read_word}
                                      : hold_address[bank];
  end

  // Banks
  sram_256x32 u_hist0 (
    .clk(clk),
    .read_enable(rd_en), .write_enable(bank_write[0]),
    .address(bank_address[0]), .write_data(hold_data[0]), .read_data(bank_data[0])
  );

  sram_256x32 u_hist1 (
    .clk(clk),
    .read_enable(rd_en), .write_enable(bank_write[1]),
    .address(bank_address[1]), .write_data(hold_data[1]), .read_data(bank_data[1])
  );

  sram_256x32 u_hist2 (
    .clk(clk),
    .read_enable(rd_en), .write_enable(bank_write[2]),
    .address(bank_address[2]), .write_data(hold_data[2]), .read_data(bank_data[2])
  );

  sram_256x32 u_hist3 (
    .clk(clk),
    .read_enable(rd_en), .write_enable(bank_write[3]),
    .address(bank_address[3]), .write_data(hold_data[3]), .read_data(bank_data[3])
  );

  // Read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[RD_LATENCY-2:0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    read_offset[0] <= rd_index[1:0];
    read_offset[1] <= read_offset[0];
  end

  // Rotate so rd_data[k] is sample n+k
  clock_gate u_rd_data_gate (
    .clk        (clk),
    .enable     (read_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    for (int k = 0; k < 4; k++) begin
      rd_data[k] <= bank_data[read_offset[1] + 2'(k)];
    end
  end

  assign rd_valid = read_valid[RD_LATENCY-1];

endmodule
