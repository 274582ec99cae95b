// Holding register with load enable
module hold_register #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Synthesis turns the load enable into a clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= RESET_VALUE;
    end else if (enable) begin
      data_out <= data_in;
    end
  end

endmodule
