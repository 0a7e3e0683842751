{
  "top": "portolan_pra",
  "files": [
    "rtl/pra_pkg.sv",
    "rtl/pra_sync.sv",
    "rtl/pra_reset_sync.sv",
    "rtl/pra_clock_gate.sv",
    "rtl/pra_bank_mem.sv",
    "rtl/pra_level_mem.sv",
    "rtl/pra_book_map.sv",
    "rtl/pra_arbiter.sv",
    "rtl/pra_level_search.sv",
    "rtl/pra_planner.sv",
    "rtl/pra_divider.sv",
    "rtl/pra_walk.sv",
    "rtl/pra_agg_ctrl.sv",
    "rtl/pra_lane.sv",
    "rtl/pra_prefix.sv",
    "rtl/pra_clip.sv",
    "rtl/pra_writeback.sv",
    "rtl/pra_fill_compactor.sv",
    "rtl/pra_fill_buffer.sv",
    "rtl/pra_fill_port.sv",
    "rtl/pra_row_pipe.sv",
    "rtl/pra_book_update.sv",
    "rtl/pra_regs.sv",
    "rtl/pra_apb_slave.sv",
    "rtl/portolan_pra.sv"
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
      "tb/portolan_pra_tb.sv"
    ],
    "inc": [
      "."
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
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pra_model.sv",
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
