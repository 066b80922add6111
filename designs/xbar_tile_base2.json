{
  "top": "xbar_tile",
  "files": [
    "build/base2/tree/rtl/xbar_pkg.sv",
    "build/base2/tree/rtl/xbar_clock_gate.sv",
    "build/base2/tree/rtl/xbar_clock_mux.sv",
    "build/base2/tree/rtl/xbar_copy_voter.sv",
    "build/base2/tree/rtl/xbar_credit_start.sv",
    "build/base2/tree/rtl/xbar_fifo_slot.sv",
    "build/base2/tree/rtl/xbar_input_fifo.sv",
    "build/base2/tree/rtl/xbar_mismatch_counter.sv",
    "build/base2/tree/rtl/xbar_output.sv",
    "build/base2/tree/rtl/xbar_register.sv",
    "build/base2/tree/rtl/xbar_revision.sv",
    "build/base2/tree/rtl/xbar_ring_core.sv",
    "build/base2/tree/rtl/xbar_ring_core_copy.sv",
    "build/base2/tree/rtl/xbar_ring_node.sv",
    "build/base2/tree/rtl/xbar_route_table.sv",
    "build/base2/tree/rtl/xbar_scrub_walker.sv",
    "build/base2/tree/rtl/xbar_switch.sv",
    "build/base2/tree/rtl/xbar_sync2.sv",
    "build/base2/tree/rtl/xbar_tile.sv",
    "build/base2/tree/rtl/xbar_triple_sync.sv",
    "build/base2/tree/rtl/xbar_voter.sv"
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
      "build/base2/tree/tb/xbar_ref_model.sv",
      "build/base2/tree/tb/xbar_tb_link.sv",
      "build/base2/tree/tb/xbar_tb_gates.sv",
      "build/base2/tree/tb/xbar_tile_tb.sv"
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
      "+test=parity_error +then=mismatch_clear",
      "+test=headless",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/base2/tree/tb/xbar_ref_model.sv",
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
