// Derotated sample output buffer
module ds_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [31:0] in_sample,
  output logic        ready,
  output logic [31:0] ds_data,
  output logic        ds_frame,
  output logic        ds_valid,
  input  logic        ds_ready
);

  logic        skid_valid;
  logic        skid_frame;
  logic [31:0] skid_sample;
  logic        accept;
  logic        output_free;
  logic        ds_data_clk;
  logic        skid_clk;

  // Ready is a register so the pipeline enable never waits on ds_ready
  assign ready = ~skid_valid;
  assign accept = in_valid & ready;
  assign output_free = ~ds_valid | ds_ready;

  // Output register and skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
      ds_frame <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      ds_valid <= skid_valid | accept;
      ds_frame <= skid_valid ? skid_frame : (accept & in_frame);
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the output from the skid register first
  clock_gate u_ds_data_gate (
    .clk        (clk),
    .enable     (output_free && (skid_valid || accept)),
    .test_enable(scan_en),
    .gated_clk  (ds_data_clk)
  );

  always_ff @(posedge ds_data_clk) begin
    ds_data <= skid_valid ? skid_sample : in_sample;
  end

  // Park a sample that the output cannot take
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!output_free && accept),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_sample <= in_sample;
    skid_frame <= in_frame;
  end

endmodule
