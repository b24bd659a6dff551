{
  "top": "rdp",
  "files": [
    "build/mem/src/rtl/rdp_pkg.sv",
    "build/mem/src/rtl/rdp_reset_sync.sv",
    "build/mem/src/rtl/rdp_clock_gate.sv",
    "build/mem/src/rtl/rdp_lp_gate.sv",
    "build/mem/src/rtl/rdp_sram_512x64.sv",
    "build/mem/src/rtl/rdp_sram_64x64.sv",
    "build/mem/src/rtl/rdp_sram_256x48.sv",
    "build/mem/src/rtl/rdp_regs.sv",
    "build/mem/src/rtl/rdp_ctrl.sv",
    "build/mem/src/rtl/rdp_capture.sv",
    "build/mem/src/rtl/rdp_sample_store.sv",
    "build/mem/src/rtl/rdp_codegen.sv",
    "build/mem/src/rtl/rdp_lag.sv",
    "build/mem/src/rtl/rdp_correlator.sv",
    "build/mem/src/rtl/rdp_sum_store.sv",
    "build/mem/src/rtl/rdp_lane.sv",
    "build/mem/src/rtl/rdp_combiner.sv",
    "build/mem/src/rtl/rdp_peak.sv",
    "build/mem/src/rtl/rdp_result.sv",
    "build/mem/src/rtl/rdp.sv"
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
      "build/mem/src/tb/rdp_reference.sv",
      "build/mem/src/tb/rdp_pins.sv",
      "build/mem/src/tb/rdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mem/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/mem/src/tests/cases/",
      "+test=random +seed=1 +cases=build/mem/src/tests/cases/",
      "+test=extreme +cases=build/mem/src/tests/cases/",
      "+test=stalls +cases=build/mem/src/tests/cases/",
      "+test=tlast +cases=build/mem/src/tests/cases/",
      "+test=reset_core +cases=build/mem/src/tests/cases/",
      "+test=reset_axi +cases=build/mem/src/tests/cases/",
      "+test=reset_both +seed=1 +cases=build/mem/src/tests/cases/",
      "+test=registers +cases=build/mem/src/tests/cases/",
      "+test=start_reset +cases=build/mem/src/tests/cases/",
      "+test=threshold +cases=build/mem/src/tests/cases/",
      "+test=detected +cases=build/mem/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mem/src/model/rdp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rdp_mem_func.sdc"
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
