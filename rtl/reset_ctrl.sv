// Reset distribution for both clock domains
module reset_ctrl (
  input  logic sample_clk,
  input  logic core_clk,
  input  logic sample_rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic power_up_sample_n,
  output logic power_up_core_n,
  output logic sample_rst_sync_n,
  output logic core_in_sample_n,
  output logic core_rst_sync_n,
  output logic sample_in_core_n
);

  logic power_up_n;

  // Power-up only while both pins are low
  assign power_up_n = sample_rst_n | core_rst_n;

  // Own resets: asynchronous assertion, synchronous release
  reset_sync u_sample_own (
    .clk(sample_clk), .rst_n(sample_rst_n), .reset_in_n(1'b1), .test_mode(test_mode),
    .rst_sync_n(sample_rst_sync_n)
  );

  reset_sync u_core_own (
    .clk(core_clk), .rst_n(core_rst_n), .reset_in_n(1'b1), .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  // Power-up clear in each domain
  // The cross-domain flops clear only from these, so the raw pins reach nothing but
  // synchronizers and every clear is released on its own clock.
  reset_sync u_power_up_sample (
    .clk(sample_clk), .rst_n(power_up_n), .reset_in_n(1'b1), .test_mode(test_mode),
    .rst_sync_n(power_up_sample_n)
  );

  reset_sync u_power_up_core (
    .clk(core_clk), .rst_n(power_up_n), .reset_in_n(1'b1), .test_mode(test_mode),
    .rst_sync_n(power_up_core_n)
  );

  // The other domain's reset, synchronized on both edges and used as a synchronous clear
  reset_sync u_core_in_sample (
    .clk(sample_clk), .rst_n(power_up_n), .reset_in_n(core_rst_n), .test_mode(test_mode),
    .rst_sync_n(core_in_sample_n)
  );

  reset_sync u_sample_in_core (
    .clk(core_clk), .rst_n(power_up_n), .reset_in_n(sample_rst_n), .test_mode(test_mode),
    .rst_sync_n(sample_in_core_n)
  );

endmodule
