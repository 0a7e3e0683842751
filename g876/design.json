{
  "top": "portolan_pra",
  "files": [
    "build/g876/src/rtl/pra_pkg.sv",
    "build/g876/src/rtl/pra_sync.sv",
    "build/g876/src/rtl/pra_reset_sync.sv",
    "build/g876/src/rtl/pra_clock_gate.sv",
    "build/g876/src/rtl/pra_bank_mem.sv",
    "build/g876/src/rtl/pra_level_mem.sv",
    "build/g876/src/rtl/pra_book_map.sv",
    "build/g876/src/rtl/pra_arbiter.sv",
    "build/g876/src/rtl/pra_level_search.sv",
    "build/g876/src/rtl/pra_planner.sv",
    "build/g876/src/rtl/pra_divider.sv",
    "build/g876/src/rtl/pra_walk.sv",
    "build/g876/src/rtl/pra_agg_ctrl.sv",
    "build/g876/src/rtl/pra_lane.sv",
    "build/g876/src/rtl/pra_prefix.sv",
    "build/g876/src/rtl/pra_clip.sv",
    "build/g876/src/rtl/pra_writeback.sv",
    "build/g876/src/rtl/pra_fill_compactor.sv",
    "build/g876/src/rtl/pra_fill_buffer.sv",
    "build/g876/src/rtl/pra_fill_port.sv",
    "build/g876/src/rtl/pra_row_check.sv",
    "build/g876/src/rtl/pra_row_pipe.sv",
    "build/g876/src/rtl/pra_book_update.sv",
    "build/g876/src/rtl/pra_regs.sv",
    "build/g876/src/rtl/pra_apb_slave.sv",
    "build/g876/src/rtl/portolan_pra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1408,
      "target_ns": 1.1408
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
      "build/g876/src/tb/portolan_pra_tb.sv"
    ],
    "inc": [
      "build/g876/src/tb"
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
      "+test=halt +apb_reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/g876/src/tb/pra_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/portolan_pra_876.sdc"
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
