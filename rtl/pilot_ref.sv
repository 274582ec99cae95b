// Pilot reference store
module pilot_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en_a,
  input  logic        rd_en_b,
  input  logic [7:0]  rd_addr_a,
  input  logic [7:0]  rd_addr_b,
  output logic [63:0] rd_data_a,
  output logic [63:0] rd_data_b,
  input  logic        wr_req,
  input  logic        wr_antenna,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        wr_gnt
);

  logic write_a;
  logic write_b;

  // Reads first; a write waits while its antenna's bank is read
  assign write_a = wr_req & ~wr_antenna & ~rd_en_a;
  assign write_b = wr_req & wr_antenna & ~rd_en_b;
  assign wr_gnt = write_a | write_b;

  // Antenna A
  sram_256x64 u_pilot_a (
    .clk(clk),
    .read_enable(rd_en_a), .write_enable(write_a),
    .address(rd_en_a ? rd_addr_a : wr_addr), .write_data(wr_data), .read_data(rd_data_a)
  );

  // Antenna B
  sram_256x64 u_pilot_b (
    .clk(clk),
    .read_enable(rd_en_b), .write_enable(write_b),
    .address(rd_en_b ? rd_addr_b : wr_addr), .write_data(wr_data), .read_data(rd_data_b)
  );

endmodule
