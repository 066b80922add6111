{
  "top": "xbar_top",
  "files": [
    "build/base2/tree/rtl/xbar_pkg.sv",
    "build/base2/tree/rtl/xbar_clock_gate.sv",
    "build/base2/tree/rtl/xbar_clock_mux.sv",
    "build/base2/tree/rtl/xbar_copy_voter.sv",
    "build/base2/tree/rtl/xbar_credit_start.sv",
    "build/base2/tree/rtl/xbar_fifo_slot.sv",
    "build/base2/tree/rtl/xbar_input_fifo.sv",
    "build/base2/tree/rtl/xbar_link_stage.sv",
    "build/base2/tree/rtl/xbar_mismatch_counter.sv",
    "build/base2/tree/rtl/xbar_output.sv",
    "build/base2/tree/rtl/xbar_register.sv",
    "build/base2/tree/rtl/xbar_revision.sv",
    "build/base2/tree/rtl/xbar_ring_core.sv",
    "build/base2/tree/rtl/xbar_ring_core_copy.sv",
    "build/base2/tree/rtl/xbar_ring_master.sv",
    "build/base2/tree/rtl/xbar_ring_node.sv",
    "build/base2/tree/rtl/xbar_route_table.sv",
    "build/base2/tree/rtl/xbar_scrub_sequencer.sv",
    "build/base2/tree/rtl/xbar_scrub_walker.sv",
    "build/base2/tree/rtl/xbar_switch.sv",
    "build/base2/tree/rtl/xbar_sync2.sv",
    "build/base2/tree/rtl/xbar_tile.sv",
    "build/base2/tree/rtl/xbar_top.sv",
    "build/base2/tree/rtl/xbar_top_register_copy.sv",
    "build/base2/tree/rtl/xbar_top_registers.sv",
    "build/base2/tree/rtl/xbar_top_reset_sync.sv",
    "build/base2/tree/rtl/xbar_top_scrub_copy.sv",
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
    "top": "xbar_top_tb",
    "files": [
      "build/base2/tree/tb/xbar_ref_model.sv",
      "build/base2/tree/tb/xbar_tb_link.sv",
      "build/base2/tree/tb/xbar_tb_gates.sv",
      "build/base2/tree/tb/xbar_top_tb.sv"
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
      "+test=host_access",
      "+test=memory_agent",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mismatch_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/base2/tree/tb/xbar_ref_model.sv",
  "macros": [
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_top/config.mk",
    "sdc": [
      "constraints/xbar_top_func.sdc"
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
