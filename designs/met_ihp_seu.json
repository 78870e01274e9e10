{
  "top": "bruchsal_met",
  "files": [
    "build/seu/rtl/met_pkg.sv",
    "build/seu/rtl/ihp/clock_gate.sv",
    "seu/rtl/majority_vote.sv",
    "seu/rtl/triple_register.sv",
    "seu/rtl/secded_encoder.sv",
    "seu/rtl/secded_decoder.sv",
    "build/seu/rtl/freeze_control.sv",
    "build/seu/rtl/stream_input.sv",
    "build/seu/rtl/column_history.sv",
    "build/seu/rtl/event_header.sv",
    "build/seu/rtl/window_lane.sv",
    "build/seu/rtl/column_reduce.sv",
    "build/seu/rtl/projection.sv",
    "build/seu/rtl/config_store.sv",
    "build/seu/rtl/result_output.sv",
    "build/seu/rtl/bruchsal_met.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "met_tb",
    "files": [
      "build/seu/tb/met_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/seu/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=directed",
      "+test=threshold",
      "+test=random",
      "+test=random_stalls",
      "+test=random_gaps",
      "+test=workload",
      "+test=stalls",
      "+test=stall_patterns",
      "+test=protection",
      "+test=reset",
      "+test=reset_stall",
      "+test=framing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/seu/model/met_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/seu.mk",
    "sdc": [
      "constraints/ihp/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
