{
  "top": "usid_pipe",
  "files": [
    "rtl/usid_pkg.sv",
    "rtl/usid_clock_gate.sv",
    "rtl/usid_pipe_stage.sv",
    "rtl/usid_macro_hold.sv",
    "rtl/usid_sram_256x34.sv",
    "rtl/usid_secded_dec.sv",
    "rtl/usid_block_match.sv",
    "rtl/usid_range_classifier.sv",
    "rtl/usid_pipe_access.sv",
    "rtl/usid_action_decode.sv",
    "rtl/usid_result_assemble.sv",
    "rtl/usid_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "usid_tb",
    "files": [
      "rtl/usid_top_pkg.sv",
      "rtl/usid_ahb_slave.sv",
      "rtl/usid_core_access.sv",
      "rtl/usid_counters.sv",
      "rtl/usid_crc32.sv",
      "rtl/usid_ecmp.sv",
      "rtl/usid_ecmp_lane.sv",
      "rtl/usid_macro_hold.sv",
      "rtl/usid_member_scale.sv",
      "rtl/usid_reset_sync.sv",
      "rtl/usid_resets.sv",
      "rtl/usid_secded_enc.sv",
      "rtl/usid_sequencer.sv",
      "rtl/usid_sram_256x32.sv",
      "rtl/usid_sync.sv",
      "rtl/usid_top.sv",
      "rtl/usid_update_queue.sv",
      "tb/fakeram7_256x32.sv",
      "tb/fakeram7_256x34.sv",
      "model/usid_model.sv",
      "tb/usid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=actions",
      "+test=updates",
      "+test=slots",
      "+test=errors",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=ahb",
      "+test=ranges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/usid_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/usid_pipe.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
