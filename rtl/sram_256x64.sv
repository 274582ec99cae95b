// 256 x 64 single-port SRAM
module sram_256x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // Macro with BIST tied off and the mandatory delay setting
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable | write_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
  );

  // Pin register: loads every cycle, as the macro output holds between reads
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
