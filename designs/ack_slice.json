{
  "top": "ack_slice",
  "files": [
    "rtl/common/ack_pkg.sv",
    "rtl/common/march_bist.sv",
    "rtl/common/ram_1r1w_128x64.sv",
    "rtl/common/ram_1r1w_64x64.sv",
    "rtl/common/sram_clock_gate.sv",
    "rtl/slice/ack_slice.sv",
    "rtl/slice/slice_bist.sv",
    "rtl/slice/slice_completion_queue.sv",
    "rtl/slice/slice_init_walker.sv",
    "rtl/slice/slice_output_buffer.sv",
    "rtl/slice/slice_post_path.sv",
    "rtl/slice/slice_retire_walker.sv",
    "rtl/slice/slice_retransmit_queue.sv",
    "rtl/slice/slice_state_pipeline.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "ack_engine_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/ram_1rw_2048x39.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/ack_engine.sv",
      "rtl/top/ahb_register_block.sv",
      "rtl/top/completion_merge.sv",
      "rtl/top/core_command_unit.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/ingress_steering.sv",
      "rtl/top/input_skid_buffer.sv",
      "rtl/top/isolation_clamp.sv",
      "rtl/top/output_skid_buffer.sv",
      "rtl/top/post_steering.sv",
      "rtl/top/power_sequencer.sv",
      "rtl/top/retransmit_arbiter.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/secded_decoder.sv",
      "rtl/top/secded_encoder.sv",
      "rtl/top/slice_return_merge.sv",
      "rtl/top/steering_queue.sv",
      "tb/ack_ref_pkg.sv",
      "tb/ack_engine_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
  "model": "tb/ack_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ack_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
