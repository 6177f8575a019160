{
  "top": "ack_engine",
  "files": [
    "build/src/rtl/common/ack_pkg.sv",
    "build/src/rtl/common/clock_gate.sv",
    "build/src/rtl/common/march_bist.sv",
    "build/src/rtl/common/ram_1r1w_128x64.sv",
    "build/src/rtl/common/ram_1r1w_64x64.sv",
    "build/src/rtl/common/ram_1rw_2048x39.sv",
    "build/src/rtl/common/reset_sync.sv",
    "build/src/rtl/common/sram_clock_gate.sv",
    "build/src/rtl/common/sync_2ff.sv",
    "build/src/rtl/slice/ack_slice.sv",
    "build/src/rtl/slice/slice_bist.sv",
    "build/src/rtl/slice/slice_completion_queue.sv",
    "build/src/rtl/slice/slice_init_walker.sv",
    "build/src/rtl/slice/slice_output_buffer.sv",
    "build/src/rtl/slice/slice_post_path.sv",
    "build/src/rtl/slice/slice_retire_walker.sv",
    "build/src/rtl/slice/slice_retransmit_queue.sv",
    "build/src/rtl/slice/slice_state_pipeline.sv",
    "build/src/rtl/top/ack_engine.sv",
    "build/src/rtl/top/ahb_register_block.sv",
    "build/src/rtl/top/completion_merge.sv",
    "build/src/rtl/top/core_command_unit.sv",
    "build/src/rtl/top/event_counters.sv",
    "build/src/rtl/top/ingress_steering.sv",
    "build/src/rtl/top/input_skid_buffer.sv",
    "build/src/rtl/top/isolation_clamp.sv",
    "build/src/rtl/top/output_skid_buffer.sv",
    "build/src/rtl/top/post_steering.sv",
    "build/src/rtl/top/power_sequencer.sv",
    "build/src/rtl/top/retransmit_arbiter.sv",
    "build/src/rtl/top/round_robin_arbiter.sv",
    "build/src/rtl/top/secded_decoder.sv",
    "build/src/rtl/top/secded_encoder.sv",
    "build/src/rtl/top/slice_return_merge.sv",
    "build/src/rtl/top/steering_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ack_engine_tb",
    "files": [
      "build/src/tb/ack_ref_pkg.sv",
      "build/src/tb/ack_engine_tb.sv"
    ],
    "inc": [
      "build/src/tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nak_latency",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=power",
      "+test=psn_wrap",
      "+test=errors",
      "+test=bist +mem_fault_from_ns=85000 +mem_fault0=u_slice0.u_ring3:couple:1:0:0:write:1 +mem_fault0_from_ns=7600 +mem_fault0_late=1 +mem_fault1=u_slice1.u_state_lo:stuck:63:0:1 +mem_fault2=u_qpn_map:couple:2047:1024:38:fall:0",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/tb/ack_ref_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ack_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ack_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
