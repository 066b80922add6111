{
  "top": "xbar_tile",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_clock_mux.sv",
    "rtl/xbar_copy_voter.sv",
    "rtl/xbar_credit_start.sv",
    "rtl/xbar_fifo_slot.sv",
    "rtl/xbar_input_fifo.sv",
    "rtl/xbar_mismatch_counter.sv",
    "rtl/xbar_output.sv",
    "rtl/xbar_register.sv",
    "rtl/xbar_ring_core.sv",
    "rtl/xbar_ring_core_copy.sv",
    "rtl/xbar_ring_node.sv",
    "rtl/xbar_route_table.sv",
    "rtl/xbar_scrub_walker.sv",
    "rtl/xbar_switch.sv",
    "rtl/xbar_sync2.sv",
    "rtl/xbar_tile.sv",
    "rtl/xbar_triple_sync.sv",
    "rtl/xbar_voter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tile_tb",
    "files": [
      "tb/xbar_ref_model.sv",
      "tb/xbar_tb_link.sv",
      "tb/xbar_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=route_change",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_pulse",
      "+test=ring_access",
      "+test=parity_error",
      "+test=headless",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xbar_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_tile/config.mk",
    "sdc": [
      "constraints/xbar_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Balancing Soft Error Coverage with Lifetime Reliability in Redundantly Multithreaded Processors",
      "Run-time Redundancy Management of Processor Functional Units"
    ]
  }
}