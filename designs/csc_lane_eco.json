{
  "top": "csc_lane",
  "files": [
    "build/eco/src/rtl/csc_pkg.sv",
    "build/eco/src/rtl/csc_clock_gate.sv",
    "build/eco/src/rtl/csc_sram_512x32.sv",
    "build/eco/src/rtl/csc_lane_delay.sv",
    "build/eco/src/rtl/csc_lane_lattice.sv",
    "build/eco/src/rtl/csc_lane_bank.sv",
    "build/eco/src/rtl/csc_lane_rotate.sv",
    "build/eco/src/rtl/csc_lane_interp.sv",
    "build/eco/src/rtl/csc_lane_curves.sv",
    "build/eco/src/rtl/csc_lane_black.sv",
    "build/eco/src/rtl/csc_lane_divider_step.sv",
    "build/eco/src/rtl/csc_lane_divider.sv",
    "build/eco/src/rtl/csc_lane_ink_limit.sv",
    "build/eco/src/rtl/csc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "csc_tb",
    "files": [
      "build/eco/src/rtl/csc_sync.sv",
      "build/eco/src/rtl/csc_reset_sync.sv",
      "build/eco/src/rtl/csc_input_stage.sv",
      "build/eco/src/rtl/csc_tag_decode.sv",
      "build/eco/src/rtl/csc_output_stage.sv",
      "build/eco/src/rtl/csc_ink_counters.sv",
      "build/eco/src/rtl/csc_regfile.sv",
      "build/eco/src/rtl/csc_pix_control.sv",
      "build/eco/src/rtl/csc_mbist.sv",
      "build/eco/src/rtl/csc_tap.sv",
      "build/eco/src/rtl/csc_control.sv",
      "build/eco/src/rtl/csc_top.sv",
      "build/eco/src/tb/csc_tb_ahb.sv",
      "build/eco/src/tb/csc_tb_tap.sv",
      "build/eco/src/tb/csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=ink_limit",
      "+test=ucr_floor",
      "+test=table_load_errors",
      "+test=reset_pix",
      "+test=reset_fab",
      "+test=reset_min +seed=7",
      "+test=mbist",
      "+test=tap",
      "+test=mbist_interlock",
      "+test=near_neutral"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/csc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/csc_lane/config.mk",
    "sdc": [
      "constraints/csc_lane.sdc"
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
