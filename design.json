{
  "top": "fsync",
  "files": [
    "rtl/best_taps.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/compressor_4to2.sv",
    "rtl/compressor_8to2.sv",
    "rtl/cordic_derot.sv",
    "rtl/cordic_exact_stage.sv",
    "rtl/cordic_gain.sv",
    "rtl/cordic_linear_stage.sv",
    "rtl/ds_out.sv",
    "rtl/estimator_core.sv",
    "rtl/farrow.sv",
    "rtl/farrow_component.sv",
    "rtl/frontend.sv",
    "rtl/gram_store.sv",
    "rtl/hold_register.sv",
    "rtl/in_fifo.sv",
    "rtl/lane_feed.sv",
    "rtl/mac_lane.sv",
    "rtl/phase_accum.sv",
    "rtl/pilot_ref.sv",
    "rtl/pkt_decoder.sv",
    "rtl/regfile.sv",
    "rtl/regfile_narrow.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/result_pack.sv",
    "rtl/round_shift_right.sv",
    "rtl/sample_history.sv",
    "rtl/sequencer.sv",
    "rtl/split_multiplier.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/update_unit.sv",
    "rtl/fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "sample_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sample_reset",
      "+test=core_reset",
      "+test=early_marker",
      "+test=config_cut",
      "+test=noise_free",
      "+test=full_scale",
      "+test=middle_best",
      "+test=ds_backpressure",
      "+test=freq_change",
      "+test=refinement",
      "+test=long_packet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsync_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
