{
  "top": "wpc",
  "files": [
    "build/b1/src/rtl/wpc_sync.sv",
    "build/b1/src/rtl/wpc_reset_sync.sv",
    "build/b1/src/rtl/wpc_clock_gate.sv",
    "build/b1/src/rtl/wpc_sram.sv",
    "build/b1/src/rtl/wpc_forward.sv",
    "build/b1/src/rtl/wpc_estimate.sv",
    "build/b1/src/rtl/wpc_update.sv",
    "build/b1/src/rtl/wpc_stats.sv",
    "build/b1/src/rtl/wpc_lane.sv",
    "build/b1/src/rtl/wpc_align.sv",
    "build/b1/src/rtl/wpc_context.sv",
    "build/b1/src/rtl/wpc_bank_access.sv",
    "build/b1/src/rtl/wpc_revision.sv",
    "build/b1/src/rtl/wpc_regs.sv",
    "build/b1/src/rtl/wpc_reg_cdc.sv",
    "build/b1/src/rtl/wpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpc_tb",
    "files": [
      "build/b1/src/tb/wpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b1/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forwarding +seed=2",
      "+test=idle_start +seed=3",
      "+test=enable_toggle +seed=4",
      "+test=align +seed=5",
      "+test=saturation +seed=6",
      "+test=gate_valid +seed=7",
      "+test=regmap +seed=8",
      "+test=reset_clk +seed=9",
      "+test=reset_reg +seed=10",
      "+test=reset_both +seed=11 +case=forwarding +verilator+rand+reset+2",
      "+test=freeze +seed=12 +cases=build/b1/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b1/src/model/wpc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wpc/setup.tcl",
    "sdc": [
      "constraints/wpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msamples_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
