{
  "top": "valleybrook",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sine_table.sv",
    "rtl/control_registers.sv",
    "rtl/axil_slave.sv",
    "rtl/status_registers.sv",
    "rtl/frame_timer.sv",
    "rtl/sample_input.sv",
    "rtl/nco_bank.sv",
    "rtl/derotator.sv",
    "rtl/pilot_correlator.sv",
    "rtl/angle_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/alignment_buffer.sv",
    "rtl/lane_word.sv",
    "rtl/weight_bank.sv",
    "rtl/combiner_lane.sv",
    "rtl/reduction_tree.sv",
    "rtl/cascade_adder.sv",
    "rtl/valleybrook.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "axil_clk",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "valleybrook_tb",
    "files": [
      "model/fakeram_256x64.sv",
      "model/valleybrook_model.sv",
      "tb/valleybrook_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=axil",
      "+test=skew_lag0",
      "+test=skew_lag28",
      "+test=cascade",
      "+test=errors",
      "+test=cascade_sat",
      "+test=axil_reset_cut",
      "+test=lag_change"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/spec.rst",
  "model": "model/valleybrook_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}
