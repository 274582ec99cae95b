// Parowan-FSYNC top
module fsync #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_type,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] ds_data,
  output logic        ds_frame,
  output logic        ds_valid,
  input  logic        ds_ready,
  output logic [63:0] est_data,
  output logic        est_last,
  output logic        est_valid,
  input  logic        est_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Core reset from the front end's synchronizers
  logic        core_rst_sync_n;

  // Configuration memory writes
  logic        pilot_wr_req;
  logic        pilot_wr_antenna;
  logic [7:0]  pilot_wr_addr;
  logic [63:0] pilot_wr_data;
  logic        pilot_wr_gnt;
  logic        gram_wr_req;
  logic [1:0]  gram_wr_bank;
  logic [7:0]  gram_wr_addr;
  logic [63:0] gram_wr_data;
  logic        gram_wr_gnt;

  // Capture writes
  logic        history_wr_valid;
  logic [9:0]  history_wr_index;
  logic [31:0] history_wr_data;
  logic        history_wr_ready;
  logic        history_wr_pending;

  // Committed configuration
  logic [31:0] ctrl_reg [16];
  logic [3:0]  hyp_count;
  logic [18:0] hyp_entry [12];
  logic [7:0]  gram_valid;
  logic        gram_write;
  logic [1:0]  pilot_copy;
  logic        bad_packet;
  logic        est_start;

  // Window handover
  logic        win_waiting;
  logic        win_half;
  logic [8:0]  win_pilot_start;
  logic [7:0]  win_skipped;
  logic        win_take;
  logic        win_release;

  // Estimator memory reads
  logic        hist_rd_en;
  logic [9:0]  hist_rd_index;
  logic [31:0] hist_rd_data [4];
  logic        hist_rd_valid;
  logic        pilot_rd_en_a;
  logic        pilot_rd_en_b;
  logic [7:0]  pilot_rd_addr_a;
  logic [7:0]  pilot_rd_addr_b;
  logic [63:0] pilot_rd_data_a;
  logic [63:0] pilot_rd_data_b;
  logic        gram_rd_en;
  logic [7:0]  gram_rd_addr;
  logic [63:0] gram_rd_data [4];

  // Chains are stitched after placement
  assign scan_out = '0;

  // Front end
  frontend u_frontend (
    .sample_clk         (sample_clk),
    .core_clk           (core_clk),
    .sample_rst_n       (sample_rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_rst_sync_n    (core_rst_sync_n),
    .in_data            (in_data),
    .in_type            (in_type),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .ds_data            (ds_data),
    .ds_frame           (ds_frame),
    .ds_valid           (ds_valid),
    .ds_ready           (ds_ready),
    .pilot_wr_req       (pilot_wr_req),
    .pilot_wr_antenna   (pilot_wr_antenna),
    .pilot_wr_addr      (pilot_wr_addr),
    .pilot_wr_data      (pilot_wr_data),
    .pilot_wr_gnt       (pilot_wr_gnt),
    .gram_wr_req        (gram_wr_req),
    .gram_wr_bank       (gram_wr_bank),
    .gram_wr_addr       (gram_wr_addr),
    .gram_wr_data       (gram_wr_data),
    .gram_wr_gnt        (gram_wr_gnt),
    .history_wr_valid   (history_wr_valid),
    .history_wr_index   (history_wr_index),
    .history_wr_data    (history_wr_data),
    .history_wr_ready   (history_wr_ready),
    .history_wr_pending (history_wr_pending),
    .ctrl_reg           (ctrl_reg),
    .hyp_count          (hyp_count),
    .hyp_entry          (hyp_entry),
    .gram_valid         (gram_valid),
    .gram_write         (gram_write),
    .pilot_copy         (pilot_copy),
    .bad_packet         (bad_packet),
    .est_start          (est_start),
    .win_waiting        (win_waiting),
    .win_half           (win_half),
    .win_pilot_start    (win_pilot_start),
    .win_skipped        (win_skipped),
    .win_take           (win_take),
    .win_release        (win_release)
  );

  // Sample history
  sample_history u_history (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .wr_valid   (history_wr_valid),
    .wr_index   (history_wr_index),
    .wr_data    (history_wr_data),
    .wr_ready   (history_wr_ready),
    .wr_pending (history_wr_pending),
    .rd_en      (hist_rd_en),
    .rd_index   (hist_rd_index),
    .rd_data    (hist_rd_data),
    .rd_valid   (hist_rd_valid)
  );

  // Pilot reference
  pilot_ref u_pilot (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .rd_en_a    (pilot_rd_en_a),
    .rd_en_b    (pilot_rd_en_b),
    .rd_addr_a  (pilot_rd_addr_a),
    .rd_addr_b  (pilot_rd_addr_b),
    .rd_data_a  (pilot_rd_data_a),
    .rd_data_b  (pilot_rd_data_b),
    .wr_req     (pilot_wr_req),
    .wr_antenna (pilot_wr_antenna),
    .wr_addr    (pilot_wr_addr),
    .wr_data    (pilot_wr_data),
    .wr_gnt     (pilot_wr_gnt)
  );

  // Gram store
  gram_store u_gram (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .rd_en   (gram_rd_en),
    .rd_addr (gram_rd_addr),
    .rd_data (gram_rd_data),
    .wr_req  (gram_wr_req),
    .wr_bank (gram_wr_bank),
    .wr_addr (gram_wr_addr),
    .wr_data (gram_wr_data),
    .wr_gnt  (gram_wr_gnt)
  );

  // Estimator
  estimator_core #(
    .LANES (LANES)
  ) u_estimator (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .win_waiting     (win_waiting),
    .win_half        (win_half),
    .win_pilot_start (win_pilot_start),
    .win_skipped     (win_skipped),
    .win_take        (win_take),
    .win_release     (win_release),
    .ctrl_reg        (ctrl_reg),
    .hyp_count       (hyp_count),
    .hyp_entry       (hyp_entry),
    .gram_valid      (gram_valid),
    .gram_write      (gram_write),
    .pilot_copy      (pilot_copy),
    .bad_packet      (bad_packet),
    .est_start       (est_start),
    .hist_rd_en      (hist_rd_en),
    .hist_rd_index   (hist_rd_index),
    .hist_rd_data    (hist_rd_data),
    .pilot_rd_en_a   (pilot_rd_en_a),
    .pilot_rd_en_b   (pilot_rd_en_b),
    .pilot_rd_addr_a (pilot_rd_addr_a),
    .pilot_rd_addr_b (pilot_rd_addr_b),
    .pilot_rd_data_a (pilot_rd_data_a),
    .pilot_rd_data_b (pilot_rd_data_b),
    .gram_rd_en      (gram_rd_en),
    .gram_rd_addr    (gram_rd_addr),
    .gram_rd_data    (gram_rd_data),
    .est_data        (est_data),
    .est_last        (est_last),
    .est_valid       (est_valid),
    .est_ready       (est_ready)
  );

endmodule
