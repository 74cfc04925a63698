{
  "top": "iac_slice",
  "files": [
    "rtl/iac_pkg.sv",
    "rtl/iac_clock_gate.sv",
    "rtl/iac_sync.sv",
    "rtl/iac_sram_256x128.sv",
    "rtl/iac_sram_256x34.sv",
    "rtl/iac_sram_128x64.sv",
    "rtl/iac_atomic_alu.sv",
    "rtl/iac_match_window.sv",
    "rtl/iac_wait_queue.sv",
    "rtl/iac_texel_cache.sv",
    "rtl/iac_writeback_buffer.sv",
    "rtl/iac_slice_l2.sv",
    "rtl/iac_slice_input.sv",
    "rtl/iac_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iac_tb",
    "files": [
      "rtl/iac_round_robin.sv",
      "rtl/iac_slot_queue.sv",
      "rtl/iac_shader_port.sv",
      "rtl/iac_ticket_tracker.sv",
      "rtl/iac_request_xbar.sv",
      "rtl/iac_response_xbar.sv",
      "rtl/iac_l2_arbiter.sv",
      "rtl/iac_ring_node.sv",
      "rtl/iac_passthrough.sv",
      "rtl/iac_flush_control.sv",
      "rtl/iac_top.sv",
      "tb/iac_tb.sv"
    ],
    "instance": "dut.u_slice_0",
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tickets",
      "+test=eviction",
      "+test=hot_texel",
      "+test=ring",
      "+test=flush",
      "+test=opcodes",
      "+test=cache_sweep +tag_upset=128"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iac_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iac_slice/setup.tcl",
    "sdc": [
      "constraints/iac_slice_func.sdc"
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
