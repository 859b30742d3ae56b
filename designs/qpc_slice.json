{
  "top": "qpc_slice",
  "files": [
    "rtl/slice_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_64x256.sv",
    "rtl/slice_field.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_rmw.sv",
    "rtl/slice_tag.sv",
    "rtl/slice_tracker.sv",
    "rtl/qpc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qpc_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/hub_agent_in.sv",
      "rtl/hub_agent_out.sv",
      "rtl/hub_arbiter.sv",
      "rtl/hub_column_merge.sv",
      "rtl/hub_csr.sv",
      "rtl/hub_lookup.sv",
      "rtl/hub_return.sv",
      "rtl/qpc_cache.sv",
      "tb/qpc_ref.sv",
      "tb/qpc_sched.sv",
      "tb/qpc_agent.sv",
      "tb/qpc_axi.sv",
      "tb/qpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload",
      "+test=order,upd_order,lkp_order,upd_block",
      "+test=evict,evict_cross",
      "+test=tracker,replay_fill,hit_error_status,wait_slots",
      "+test=snoop,snoop_hold,snoop_evict_order",
      "+test=wbstall,s4_stall,wb_retry_latency,wbstall_slot,replay_wb",
      "+test=reset",
      "+test=csr,flush_pending,flush_evict_stall,flush_disable,parity_flush,parity_flush_write,parity_victim,parity_victim_stall,flush_inflight",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/qpc_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qpc_slice/setup.tcl",
    "sdc": [
      "constraints/qpc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
