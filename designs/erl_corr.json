{
  "top": "erl_corr",
  "files": [
    "rtl/erl_pkg.sv",
    "rtl/erl_sram_1p.sv",
    "rtl/erl_sram_2p.sv",
    "rtl/erl_mbist_collar.sv",
    "rtl/erl_corr_lane.sv",
    "rtl/erl_corr_delay.sv",
    "rtl/erl_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pitaya_erl_tb",
    "files": [
      "rtl/erl_pkg.sv",
      "rtl/erl_sync.sv",
      "rtl/erl_reset_sync.sv",
      "rtl/erl_reset_release.sv",
      "rtl/erl_clock_gate.sv",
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
      "rtl/pitaya_erl.sv",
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
      "+test=mbist"
    ],
    "instance": "dut.u_corr0"
  },
  "spec": "doc/plan.rst",
  "model": "model/erl_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/erl_corr/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}