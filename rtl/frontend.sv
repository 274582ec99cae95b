// Front end: input FIFO to derotated stream and capture
module frontend (
  input  logic        sample_clk,
  input  logic        core_clk,
  input  logic        sample_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        core_rst_sync_n,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_type,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] ds_data,
  output logic        ds_frame,
  output logic        ds_valid,
  input  logic        ds_ready,
  output logic        pilot_wr_req,
  output logic        pilot_wr_antenna,
  output logic [7:0]  pilot_wr_addr,
  output logic [63:0] pilot_wr_data,
  input  logic        pilot_wr_gnt,
  output logic        gram_wr_req,
  output logic [1:0]  gram_wr_bank,
  output logic [7:0]  gram_wr_addr,
  output logic [63:0] gram_wr_data,
  input  logic        gram_wr_gnt,
  output logic        history_wr_valid,
  output logic [9:0]  history_wr_index,
  output logic [31:0] history_wr_data,
  input  logic        history_wr_ready,
  input  logic        history_wr_pending,
  output logic [31:0] ctrl_reg [16],
  output logic [3:0]  hyp_count,
  output logic [18:0] hyp_entry [12],
  output logic [7:0]  gram_valid,
  output logic        gram_write,
  output logic [1:0]  pilot_copy,
  output logic        bad_packet,
  input  logic        est_start,
  output logic        win_waiting,
  output logic        win_half,
  output logic [8:0]  win_pilot_start,
  output logic [7:0]  win_skipped,
  input  logic        win_take,
  input  logic        win_release
);

  logic        power_up_sample_n;
  logic        power_up_core_n;
  logic        sample_rst_sync_n;
  logic        core_in_sample_n;
  logic        sample_in_core_n;
  logic        fifo_valid;
  logic [33:0] fifo_word;
  logic        fifo_ready;
  logic        flush;
  logic        enable;
  logic        output_ready;
  logic        capture_ready;
  logic        sample_valid;
  logic        sample_frame;
  logic [31:0] sample_data;
  logic        phase_restart;
  logic [9:0]  marker_capture_len;
  logic [8:0]  marker_pilot_start;
  logic        marker_stale;
  logic        marker_arrived;
  logic        phase_valid;
  logic        phase_frame;
  logic [31:0] phase_sample;
  logic [2:0]  phase_octant;
  logic [20:0] phase_offset;
  logic        derotated_valid;
  logic        derotated_frame;
  logic [31:0] derotated_sample;
  logic        derotated_move;

  // Resets
  reset_ctrl u_reset_ctrl (
    .sample_clk(sample_clk), .core_clk(core_clk),
    .sample_rst_n(sample_rst_n), .core_rst_n(core_rst_n), .test_mode(test_mode),
    .power_up_sample_n(power_up_sample_n), .power_up_core_n(power_up_core_n),
    .sample_rst_sync_n(sample_rst_sync_n), .core_in_sample_n(core_in_sample_n),
    .core_rst_sync_n(core_rst_sync_n), .sample_in_core_n(sample_in_core_n)
  );

  // Clock crossing
  in_fifo u_in_fifo (
    .sample_clk(sample_clk), .core_clk(core_clk),
    .power_up_sample_n(power_up_sample_n), .power_up_core_n(power_up_core_n),
    .sample_rst_sync_n(sample_rst_sync_n), .core_in_sample_n(core_in_sample_n),
    .core_rst_sync_n(core_rst_sync_n), .sample_in_core_n(sample_in_core_n), .scan_en(scan_en),
    .in_data(in_data), .in_type(in_type), .in_valid(in_valid), .in_ready(in_ready),
    .out_valid(fifo_valid), .out_word(fifo_word), .out_ready(fifo_ready), .flush(flush)
  );

  // The whole stream advances together; it stops only for the output buffer or a full holding register
  assign enable = output_ready & capture_ready;

  // Packets and samples
  pkt_decoder u_pkt_decoder (
    .clk(core_clk), .rst_n(core_rst_sync_n), .scan_en(scan_en), .flush(flush), .enable(enable),
    .in_valid(fifo_valid), .in_word(fifo_word), .in_ready(fifo_ready),
    .sample_valid(sample_valid), .sample_frame(sample_frame), .sample_data(sample_data),
    .phase_restart(phase_restart), .marker_arrived(marker_arrived),
    .marker_capture_len(marker_capture_len), .marker_pilot_start(marker_pilot_start),
    .marker_stale(marker_stale),
    .pilot_wr_req(pilot_wr_req), .pilot_wr_antenna(pilot_wr_antenna), .pilot_wr_addr(pilot_wr_addr),
    .pilot_wr_data(pilot_wr_data), .pilot_wr_gnt(pilot_wr_gnt),
    .gram_wr_req(gram_wr_req), .gram_wr_bank(gram_wr_bank), .gram_wr_addr(gram_wr_addr),
    .gram_wr_data(gram_wr_data), .gram_wr_gnt(gram_wr_gnt),
    .ctrl_reg(ctrl_reg), .hyp_count(hyp_count), .hyp_entry(hyp_entry), .gram_valid(gram_valid),
    .gram_write(gram_write), .pilot_copy(pilot_copy), .bad_packet(bad_packet), .est_start(est_start)
  );

  // Phase
  phase_accum u_phase_accum (
    .clk(core_clk), .rst_n(core_rst_sync_n), .scan_en(scan_en), .flush(phase_restart), .enable(enable),
    .freq(ctrl_reg[0][23:0]),
    .in_valid(sample_valid), .in_frame(sample_frame), .in_sample(sample_data),
    .out_valid(phase_valid), .out_frame(phase_frame), .out_sample(phase_sample),
    .out_octant(phase_octant), .out_offset(phase_offset)
  );

  // Derotation
  cordic_derot u_cordic_derot (
    .clk(core_clk), .rst_n(core_rst_sync_n), .scan_en(scan_en), .enable(enable),
    .in_valid(phase_valid), .in_frame(phase_frame), .in_sample(phase_sample),
    .in_octant(phase_octant), .in_offset(phase_offset),
    .out_valid(derotated_valid), .out_frame(derotated_frame), .out_sample(derotated_sample)
  );

  assign derotated_move = derotated_valid & enable;
  assign marker_arrived = derotated_move & derotated_frame;

  // Output port
  ds_out u_ds_out (
    .clk(core_clk), .rst_n(core_rst_sync_n), .scan_en(scan_en),
    .in_valid(derotated_move), .in_frame(derotated_frame), .in_sample(derotated_sample),
    .ready(output_ready),
    .ds_data(ds_data), .ds_frame(ds_frame), .ds_valid(ds_valid), .ds_ready(ds_ready)
  );

  // Pilot window capture
  capture u_capture (
    .clk(core_clk), .rst_n(core_rst_sync_n), .scan_en(scan_en), .flush(flush),
    .in_valid(derotated_move), .in_frame(derotated_frame), .in_sample(derotated_sample),
    .ready(capture_ready), .marker_capture_len(marker_capture_len),
    .marker_pilot_start(marker_pilot_start), .marker_stale(marker_stale),
    .wr_valid(history_wr_valid), .wr_index(history_wr_index), .wr_data(history_wr_data),
    .wr_ready(history_wr_ready), .wr_pending(history_wr_pending),
    .win_waiting(win_waiting), .win_half(win_half), .win_pilot_start(win_pilot_start),
    .win_skipped(win_skipped), .win_take(win_take), .win_release(win_release)
  );

endmodule
