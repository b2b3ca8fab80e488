{
  "top": "ctp_top",
  "files": [
    "build/eco_cell_mask/src/rtl/ctp_pkg.sv",
    "build/eco_cell_mask/src/rtl/ctp_bin_decision.sv",
    "build/eco_cell_mask/src/rtl/ctp_cell_map.sv",
    "build/eco_cell_mask/src/rtl/ctp_cell_mask.sv",
    "build/eco_cell_mask/src/rtl/ctp_cfg_regs.sv",
    "build/eco_cell_mask/src/rtl/ctp_clock_gate.sv",
    "build/eco_cell_mask/src/rtl/ctp_cluster_net.sv",
    "build/eco_cell_mask/src/rtl/ctp_dot_product.sv",
    "build/eco_cell_mask/src/rtl/ctp_feeder.sv",
    "build/eco_cell_mask/src/rtl/ctp_fit_control.sv",
    "build/eco_cell_mask/src/rtl/ctp_fit_engine.sv",
    "build/eco_cell_mask/src/rtl/ctp_fit_result.sv",
    "build/eco_cell_mask/src/rtl/ctp_frame_timer.sv",
    "build/eco_cell_mask/src/rtl/ctp_ingest.sv",
    "build/eco_cell_mask/src/rtl/ctp_multiplier.sv",
    "build/eco_cell_mask/src/rtl/ctp_out_fifo.sv",
    "build/eco_cell_mask/src/rtl/ctp_record_merge.sv",
    "build/eco_cell_mask/src/rtl/ctp_reset_pipe.sv",
    "build/eco_cell_mask/src/rtl/ctp_sample_port.sv",
    "build/eco_cell_mask/src/rtl/ctp_sram_coef.sv",
    "build/eco_cell_mask/src/rtl/ctp_sram_sample.sv",
    "build/eco_cell_mask/src/rtl/ctp_summary.sv",
    "build/eco_cell_mask/src/rtl/ctp_tile.sv",
    "build/eco_cell_mask/src/rtl/ctp_time_divider.sv",
    "build/eco_cell_mask/src/rtl/ctp_top.sv",
    "build/eco_cell_mask/src/rtl/ctp_unpacker.sv",
    "build/eco_cell_mask/src/rtl/ctp_window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ctp_tb",
    "files": [
      "build/eco_cell_mask/src/model/ctp_model_pkg.sv",
      "build/eco_cell_mask/src/tb/ctp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=backpressure",
      "+test=bins",
      "+test=cluster",
      "+test=reset",
      "+test=align",
      "+test=thresholds",
      "+test=runstop",
      "+test=midconfig",
      "+test=mask"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_cell_mask/src/model/ctp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "ctp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ctp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
