{
  "top": "bruchsal_met",
  "files": [
    "build/saturated_hard/rtl/met_pkg.sv",
    "build/saturated_hard/rtl/bruchsal_met.sv",
    "build/saturated_hard/rtl/stream_input.sv",
    "build/saturated_hard/rtl/column_history.sv",
    "build/saturated_hard/rtl/event_header.sv",
    "build/saturated_hard/rtl/window_lane.sv",
    "build/saturated_hard/rtl/column_reduce.sv",
    "build/saturated_hard/rtl/projection.sv",
    "build/saturated_hard/rtl/config_store.sv",
    "build/saturated_hard/rtl/result_output.sv",
    "build/saturated_hard/rtl/freeze_control.sv",
    "build/saturated_hard/rtl/asap7/clock_gate.sv"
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
    "top": "met_tb",
    "files": [
      "build/saturated_hard/tb/met_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/saturated_hard/tests/cases"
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
      "+test=config",
      "+test=reset",
      "+test=reset_stall",
      "+test=framing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/saturated_hard/model/met_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7/wide.mk",
    "sdc": [
      "constraints/asap7/flow.sdc"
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
