{
  "top": "msd_tile",
  "files": [
    "build/b/src/rtl/clock_gate.sv",
    "build/b/src/rtl/whitening_filter.sv",
    "build/b/src/rtl/branch_metrics.sv",
    "build/b/src/rtl/survivor_select.sv",
    "build/b/src/rtl/decision_output.sv",
    "build/b/src/rtl/lms_gradient.sv",
    "build/b/src/rtl/tile_control.sv",
    "build/b/src/rtl/msd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msd_tile_tb",
    "files": [
      "build/b/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/b/src/tb/msd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=back_to_back",
      "+test=tap_error",
      "+test=random_cfg",
      "+test=target_steps",
      "+test=tap_same_cycle",
      "+test=long_gaps",
      "+test=silence",
      "+test=reset_mid",
      "+test=reset_late",
      "+test=no_first",
      "+test=start_state"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b/src/model/msd.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/level.mk",
    "sdc": [
      "constraints/msd_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_tile_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Computer Arithmetic: Principles, Architecture and Design, chapter 4 and section 2.4"
    ]
  }
}
