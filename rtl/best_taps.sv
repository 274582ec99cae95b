// Best hypothesis taps
module best_taps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [3:0]  wr_index,
  input  logic [35:0] wr_data,
  input  logic [3:0]  rd_index_a,
  output logic [35:0] rd_data_a,
  input  logic [3:0]  rd_index_b,
  output logic [35:0] rd_data_b
);
  localparam int TAPS = 16;

  logic [35:0] tap [TAPS];

  // Tap storage
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic        gated_clk;
    logic [35:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (wr_en && wr_index == 4'(t)),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    // Storage has no reset because the sequencer writes every tap before the packer reads it
    always_ff @(posedge gated_clk) begin
      value <= wr_data;
    end

    assign tap[t] = value;
  end

  // Read ports
  assign rd_data_a = tap[rd_index_a];
  assign rd_data_b = tap[rd_index_b];
endmodule
