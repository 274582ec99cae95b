// Gram matrix store
module gram_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data [4],
  input  logic        wr_req,
  input  logic [1:0]  wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        wr_gnt
);

  logic [3:0] bank_write;
  logic [7:0] address;

  // Reads take all four banks, so a write waits for a cycle without one
  assign wr_gnt = wr_req & ~rd_en;
  assign address = rd_en ? rd_addr : wr_addr;

  for (genvar bank = 0; bank < 4; bank++) begin : select
    assign bank_write[bank] = wr_gnt & (wr_bank == bank);
  end

  // Banks
  sram_256x64 u_gram0 (
    .clk(clk),
    .read_enable(rd_en), .write_enable(bank_write[0]),
    .address(address), .write_data(wr_data), .read_data(rd_data[0])
  );

  sram_256x64 u_gram1 (
    .clk(clk),
    .read_enable(rd_en), .write_enable(bank_write[1]),
    .address(address), .write_data(wr_data), .read_data(rd_data[1])
  );

  sram_256x64 u_gram2 (
    .clk(clk),
    .read_enable(rd_en), .write_enable(bank_write[2]),
    .address(address), .write_data(wr_data), .read_data(rd_data[2])
  );

  sram_256x64 u_gram3 (
    .clk(clk),
    .read_enable(rd_en), .write_enable(bank_write[3]),
    .address(address), .write_data(wr_data), .read_data(rd_data[3])
  );

endmodule
