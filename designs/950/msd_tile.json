{
  "top": "msd_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/whitening_filter.sv",
    "rtl/branch_metrics.sv",
    "rtl/survivor_select.sv",
    "rtl/decision_output.sv",
    "rtl/lms_gradient.sv",
    "rtl/tile_control.sv",
    "rtl/msd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.052,
      "target_ns": 1.052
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
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/msd_tile_tb.sv"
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
  "model": "model/msd.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/level.mk",
    "sdc": [
      "constraints/950/msd_tile_func.sdc"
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
