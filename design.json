{
  "top": "pitaya_erl",
  "files": [
    "rtl/erl_pkg.sv",
    "rtl/erl_sync.sv",
    "rtl/erl_reset_sync.sv",
    "rtl/erl_reset_release.sv",
    "rtl/erl_clock_gate.sv",
    "rtl/erl_sram_1p.sv",
    "rtl/erl_sram_2p.sv",
    "rtl/erl_mbist_collar.sv",
    "rtl/erl_corr_lane.sv",
    "rtl/erl_corr_delay.sv",
    "rtl/erl_corr.sv",
    "rtl/erl_async_fifo.sv",
    "rtl/erl_capture.sv",
    "rtl/erl_stream.sv",
    "rtl/erl_multiplier.sv",
    "rtl/erl_divider.sv",
    "rtl/erl_autocorr.sv",
    "rtl/erl_normalize.sv",
    "rtl/erl_levinson.sv",
    "rtl/erl_solver.sv",
    "rtl/erl_picker.sv",
    "rtl/erl_cluster_link.sv",
    "rtl/erl_mbist_ctrl.sv",
    "rtl/erl_axi.sv",
    "rtl/erl_control.sv",
    "rtl/erl_resets.sv",
    "rtl/erl_clocks.sv",
    "rtl/pitaya_erl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "clk_axi",
      "period_ns": 14.28,
      "target_ns": 14.28
    },
    {
      "port": "clk_cap",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cap_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pitaya_erl_tb",
    "files": [
      "tb/erl_axi_master.sv",
      "tb/erl_cluster_sink.sv",
      "tb/pitaya_erl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_updates",
      "+test=solver_limits",
      "+test=distant",
      "+test=many",
      "+test=resets",
      "+test=axi",
      "+test=mbist",
      "+test=status_write",
      "+test=cap_restart",
      "+test=dropped_bound"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/erl_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "erl_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pitaya_erl/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}