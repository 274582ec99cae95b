// Cubic Farrow interpolator
module farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] x_m1,
  input  logic [31:0] x_0,
  input  logic [31:0] x_p1,
  input  logic [31:0] x_p2,
  input  logic [11:0] mu,
  output logic        out_valid,
  output logic [31:0] y,
  output logic [31:0] dy
);
  localparam int FARROW_LATENCY = 6;

  logic [FARROW_LATENCY-1:0] valid;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[FARROW_LATENCY-2:0], in_valid};
  end

  assign out_valid = valid[FARROW_LATENCY-1];

  // I and Q datapaths
  farrow_component u_i (
    .clk (clk),
    .x_m1(x_m1[31:16]),
    .x_0 (x_0[31:16]),
    .x_p1(x_p1[31:16]),
    .x_p2(x_p2[31:16]),
    .mu  (mu),
    .y   (y[31:16]),
    .dy  (dy[31:16])
  );

  farrow_component u_q (
    .clk (clk),
    .x_m1(x_m1[15:0]),
    .x_0 (x_0[15:0]),
    .x_p1(x_p1[15:0]),
    .x_p2(x_p2[15:0]),
    .mu  (mu),
    .y   (y[15:0]),
    .dy  (dy[15:0])
  );
endmodule
