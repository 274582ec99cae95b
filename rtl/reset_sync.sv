// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // Clear at once on rst_n; follow reset_in_n after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], reset_in_n};
    end
  end

  // Scan takes the pins directly so the reset stays controllable
  assign rst_sync_n = test_mode ? (rst_n & reset_in_n) : stages[1];

endmodule
