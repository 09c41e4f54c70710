{
  "top": "msd_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/whitening_filter.sv",
    "rtl/branch_metrics.sv",
    "rtl/survivor_select.sv",
    "rtl/decision_output.sv",
    "rtl/lms_gradient.sv",
    "rtl/tile_control.sv",
    "rtl/msd_tile.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sample_splitter.sv",
    "rtl/sample_feeder.sv",
    "rtl/block_scheduler.sv",
    "rtl/lms_update.sv",
    "rtl/decision_collector.sv",
    "rtl/reorder_buffer.sv",
    "rtl/ring_station.sv",
    "rtl/control_regs.sv",
    "rtl/msd_top.sv"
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
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/ring_driver.sv",
      "tb/msd_top_tb.sv"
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
  "model": "model/msd.py",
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
