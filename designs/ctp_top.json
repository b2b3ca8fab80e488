{
  "top": "ctp_top",
  "files": [
    "rtl/ctp_pkg.sv",
    "rtl/ctp_bin_decision.sv",
    "rtl/ctp_cell_map.sv",
    "rtl/ctp_cell_mask.sv",
    "rtl/ctp_cfg_regs.sv",
    "rtl/ctp_clock_gate.sv",
    "rtl/ctp_cluster_net.sv",
    "rtl/ctp_dot_product.sv",
    "rtl/ctp_feeder.sv",
    "rtl/ctp_fit_control.sv",
    "rtl/ctp_fit_engine.sv",
    "rtl/ctp_fit_result.sv",
    "rtl/ctp_frame_timer.sv",
    "rtl/ctp_ingest.sv",
    "rtl/ctp_multiplier.sv",
    "rtl/ctp_out_fifo.sv",
    "rtl/ctp_record_merge.sv",
    "rtl/ctp_reset_pipe.sv",
    "rtl/ctp_sample_port.sv",
    "rtl/ctp_sram_bist.sv",
    "rtl/ctp_sram_coef.sv",
    "rtl/ctp_sram_sample.sv",
    "rtl/ctp_summary.sv",
    "rtl/ctp_tile.sv",
    "rtl/ctp_time_divider.sv",
    "rtl/ctp_top.sv",
    "rtl/ctp_unpacker.sv",
    "rtl/ctp_window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0,
      "target_ns": 6.0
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
      "model/ctp_model_pkg.sv",
      "tb/ctp_tb.sv"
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
  "model": "model/ctp_model_pkg.sv",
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