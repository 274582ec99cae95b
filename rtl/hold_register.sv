// Holding register with load enable
module hold_register #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // A gate costs more than the hold multiplexers of a word below 4 bits
  if (WIDTH >= 4) begin : gated
    logic data_clk;

    // The gate stays open in reset. A simulation that starts with rst_n low sees no falling
    // edge, so the register takes its reset value only from a clock edge.
    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_out <= RESET_VALUE;
      end else begin
        data_out <= data_in;
      end
    end
  end else begin : held
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_out <= RESET_VALUE;
      end else if (enable) begin
        data_out <= data_in;
      end
    end
  end

endmodule
