{
  "top": "portolan_pra",
  "files": [
    "build/eco2/src/rtl/pra_pkg.sv",
    "build/eco2/src/rtl/pra_sync.sv",
    "build/eco2/src/rtl/pra_reset_sync.sv",
    "build/eco2/src/rtl/pra_clock_gate.sv",
    "build/eco2/src/rtl/pra_bank_mem.sv",
    "build/eco2/src/rtl/pra_level_mem.sv",
    "build/eco2/src/rtl/pra_book_map.sv",
    "build/eco2/src/rtl/pra_arbiter.sv",
    "build/eco2/src/rtl/pra_level_search.sv",
    "build/eco2/src/rtl/pra_planner.sv",
    "build/eco2/src/rtl/pra_divider.sv",
    "build/eco2/src/rtl/pra_walk.sv",
    "build/eco2/src/rtl/pra_agg_ctrl.sv",
    "build/eco2/src/rtl/pra_lane.sv",
    "build/eco2/src/rtl/pra_prefix.sv",
    "build/eco2/src/rtl/pra_clip.sv",
    "build/eco2/src/rtl/pra_writeback.sv",
    "build/eco2/src/rtl/pra_fill_compactor.sv",
    "build/eco2/src/rtl/pra_fill_buffer.sv",
    "build/eco2/src/rtl/pra_fill_port.sv",
    "build/eco2/src/rtl/pra_row_check.sv",
    "build/eco2/src/rtl/pra_row_pipe.sv",
    "build/eco2/src/rtl/pra_book_update.sv",
    "build/eco2/src/rtl/pra_regs.sv",
    "build/eco2/src/rtl/pra_apb_slave.sv",
    "build/eco2/src/rtl/portolan_pra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "portolan_pra_tb",
    "files": [
      "build/eco2/src/tb/portolan_pra_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=churn",
      "+test=backpressure",
      "+test=profiles",
      "+test=resets",
      "+test=crossing",
      "+test=limits",
      "+test=directed",
      "+test=halt"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/tb/pra_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/portolan_pra.sdc"
    ]
  },
  "goal": {
    "figure": "bench_orders_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
