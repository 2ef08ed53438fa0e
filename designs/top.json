{
  "top": "dde_top",
  "files": [
    "rtl/dde_top.v",
    "rtl/dde_tap_pipe.v",
    "rtl/dde_stack_seq.v",
    "rtl/dde_reg_solver.v",
    "rtl/dde_mult_16x18.v",
    "rtl/dde_offset_divider.v",
    "rtl/dde_cand_merger.v",
    "rtl/dde_apb_regs.v",
    "rtl/dde_apb_port.v",
    "rtl/dde_sync.v",
    "rtl/dde_reset_sync.v",
    "rtl/dde_lane.v",
    "rtl/dde_lane_ctrl.v",
    "rtl/dde_flatfield.v",
    "rtl/dde_correlator.v",
    "rtl/dde_shifter.v",
    "rtl/dde_accumulator.v",
    "rtl/dde_matched_filter.v",
    "rtl/dde_invsqrt_table.v",
    "rtl/dde_cand_fifo.v",
    "rtl/dde_sram_256x64.v",
    "rtl/dde_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dde_tb",
    "files": [
      "tb/dde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=stack1",
      "+case=stack15",
      "+case=clamp_singular",
      "+case=saturated",
      "+case=queue_full +drops +seed=3",
      "+case=ff_load +pclk_ns=10.03",
      "+case=rst_core",
      "+case=rst_apb +pclk_phase_ns=7.9",
      "+case=rst_both +pclk_ns=13.7",
      "+case=config_change",
      "+case=boundaries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dde_model.py",
  "macros": [
    "fakeram_256x64",
    "dde_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/setup.tcl",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
