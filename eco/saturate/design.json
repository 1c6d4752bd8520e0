{
  "top": "usid_top",
  "files": [
    "build/eco/saturate/src/rtl/usid_pkg.sv",
    "build/eco/saturate/src/rtl/usid_top_pkg.sv",
    "build/eco/saturate/src/rtl/usid_action_decode.sv",
    "build/eco/saturate/src/rtl/usid_ahb_slave.sv",
    "build/eco/saturate/src/rtl/usid_block_match.sv",
    "build/eco/saturate/src/rtl/usid_clock_gate.sv",
    "build/eco/saturate/src/rtl/usid_core_access.sv",
    "build/eco/saturate/src/rtl/usid_counters.sv",
    "build/eco/saturate/src/rtl/usid_crc32.sv",
    "build/eco/saturate/src/rtl/usid_ecmp_lane.sv",
    "build/eco/saturate/src/rtl/usid_member_scale.sv",
    "build/eco/saturate/src/rtl/usid_pipe_access.sv",
    "build/eco/saturate/src/rtl/usid_pipe_stage.sv",
    "build/eco/saturate/src/rtl/usid_range_classifier.sv",
    "build/eco/saturate/src/rtl/usid_reset_sync.sv",
    "build/eco/saturate/src/rtl/usid_resets.sv",
    "build/eco/saturate/src/rtl/usid_result_assemble.sv",
    "build/eco/saturate/src/rtl/usid_secded_dec.sv",
    "build/eco/saturate/src/rtl/usid_secded_enc.sv",
    "build/eco/saturate/src/rtl/usid_sequencer.sv",
    "build/eco/saturate/src/rtl/usid_sram_256x32.sv",
    "build/eco/saturate/src/rtl/usid_sram_256x34.sv",
    "build/eco/saturate/src/rtl/usid_sync.sv",
    "build/eco/saturate/src/rtl/usid_update_queue.sv",
    "build/eco/saturate/src/rtl/usid_pipe.sv",
    "build/eco/saturate/src/rtl/usid_ecmp.sv",
    "build/eco/saturate/src/rtl/usid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usid_tb",
    "files": [
      "build/eco/saturate/src/model/usid_model.sv",
      "build/eco/saturate/src/tb/fakeram7_256x34.sv",
      "build/eco/saturate/src/tb/fakeram7_256x32.sv",
      "build/eco/saturate/src/tb/usid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=actions",
      "+test=updates",
      "+test=slots",
      "+test=errors",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=ahb",
      "+test=ranges",
      "+test=saturate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/saturate/src/model/usid_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "usid_pipe",
    "usid_ecmp"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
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
