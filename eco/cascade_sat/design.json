{
  "top": "valleybrook",
  "files": [
    "build/cascade_sat/rtl/clock_gate.sv",
    "build/cascade_sat/rtl/reset_sync.sv",
    "build/cascade_sat/rtl/sram_256x64.sv",
    "build/cascade_sat/rtl/sine_table.sv",
    "build/cascade_sat/rtl/control_registers.sv",
    "build/cascade_sat/rtl/axil_slave.sv",
    "build/cascade_sat/rtl/status_registers.sv",
    "build/cascade_sat/rtl/frame_timer.sv",
    "build/cascade_sat/rtl/sample_input.sv",
    "build/cascade_sat/rtl/nco_bank.sv",
    "build/cascade_sat/rtl/derotator.sv",
    "build/cascade_sat/rtl/pilot_correlator.sv",
    "build/cascade_sat/rtl/angle_detector.sv",
    "build/cascade_sat/rtl/loop_filter.sv",
    "build/cascade_sat/rtl/alignment_buffer.sv",
    "build/cascade_sat/rtl/lag_delay.sv",
    "build/cascade_sat/rtl/weight_bank.sv",
    "build/cascade_sat/rtl/combiner_lane.sv",
    "build/cascade_sat/rtl/reduction_tree.sv",
    "build/cascade_sat/rtl/cascade_adder.sv",
    "build/cascade_sat/rtl/valleybrook.sv"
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
      "build/cascade_sat/model/fakeram_256x64.sv",
      "build/cascade_sat/model/valleybrook_model.sv",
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
      "+test=cascade_sat"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/spec.rst",
  "model": "build/cascade_sat/model/valleybrook_model.sv",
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
