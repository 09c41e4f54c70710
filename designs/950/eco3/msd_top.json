{
  "top": "msd_top",
  "files": [
    "build/950/eco3/src/rtl/clock_gate.sv",
    "build/950/eco3/src/rtl/sync_2ff.sv",
    "build/950/eco3/src/rtl/reset_sync.sv",
    "build/950/eco3/src/rtl/whitening_filter.sv",
    "build/950/eco3/src/rtl/branch_metrics.sv",
    "build/950/eco3/src/rtl/survivor_select.sv",
    "build/950/eco3/src/rtl/decision_output.sv",
    "build/950/eco3/src/rtl/lms_gradient.sv",
    "build/950/eco3/src/rtl/tile_control.sv",
    "build/950/eco3/src/rtl/msd_tile.sv",
    "build/950/eco3/src/rtl/sram_256x128.sv",
    "build/950/eco3/src/rtl/sram_256x64.sv",
    "build/950/eco3/src/rtl/sample_splitter.sv",
    "build/950/eco3/src/rtl/sample_feeder.sv",
    "build/950/eco3/src/rtl/block_scheduler.sv",
    "build/950/eco3/src/rtl/lms_update.sv",
    "build/950/eco3/src/rtl/decision_collector.sv",
    "build/950/eco3/src/rtl/reorder_buffer.sv",
    "build/950/eco3/src/rtl/ring_station.sv",
    "build/950/eco3/src/rtl/control_regs.sv",
    "build/950/eco3/src/rtl/msd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msd_top_tb",
    "files": [
      "build/950/eco3/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/950/eco3/src/tb/models/fakeram_256x128.v",
      "build/950/eco3/src/tb/models/fakeram_256x64.v",
      "build/950/eco3/src/tb/ring_driver.sv",
      "build/950/eco3/src/tb/msd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=gaps",
      "+test=workload",
      "+test=boundaries",
      "+test=pause",
      "+test=target_change",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=reset_phase",
      "+test=ring",
      "+test=late_config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/950/eco3/src/model/msd.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "msd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/level.mk",
    "sdc": [
      "constraints/950/msd_top_func.sdc"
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
