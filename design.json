{
  "top": "rdp",
  "files": [
    "rtl/rdp_pkg.sv",
    "rtl/rdp_reset_sync.sv",
    "rtl/rdp_clock_gate.sv",
    "rtl/rdp_sram_256x64.sv",
    "rtl/rdp_sram_256x48.sv",
    "rtl/rdp_regs.sv",
    "rtl/rdp_ctrl.sv",
    "rtl/rdp_capture.sv",
    "rtl/rdp_sample_store.sv",
    "rtl/rdp_codegen.sv",
    "rtl/rdp_lag.sv",
    "rtl/rdp_correlator.sv",
    "rtl/rdp_sum_store.sv",
    "rtl/rdp_lane.sv",
    "rtl/rdp_combiner.sv",
    "rtl/rdp_peak.sv",
    "rtl/rdp_result.sv",
    "rtl/rdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "axi_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdp_tb",
    "files": [
      "tb/rdp_reference.sv",
      "tb/rdp_pins.sv",
      "tb/rdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extreme",
      "+test=stalls",
      "+test=tlast",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=1",
      "+test=registers",
      "+test=start_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rdp_func.sdc"
    ]
  },
  "goal": {
    "figure": "dwell_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
