{
  "top": "trk_chip",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_rst.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/dl_bank.sv",
    "rtl/samp_fifo.sv",
    "rtl/samp_capture.sv",
    "rtl/dl_ctrl.sv",
    "rtl/rpl_path.sv",
    "rtl/cor_nco.sv",
    "rtl/cor_acc.sv",
    "rtl/cor_engine.sv",
    "rtl/loop_mul.sv",
    "rtl/loop_aiding.sv",
    "rtl/loop_unit.sv",
    "rtl/lnk_fifo.sv",
    "rtl/lnk_if.sv",
    "rtl/lnk_proto.sv",
    "rtl/trk_core.sv",
    "rtl/trk_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_samp",
      "period_ns": 24.43,
      "target_ns": 24.43
    },
    {
      "port": "clk_lnk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_samp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=aiding",
      "+test=lags",
      "+test=rst_core",
      "+test=rst_judge",
      "+test=rst_samp",
      "+test=samp_stop",
      "+test=link_errors",
      "+test=deadline",
      "+test=deadline_busy",
      "+test=epoch_wrap",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trk.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
