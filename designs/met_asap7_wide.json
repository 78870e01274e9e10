{
  "top": "bruchsal_met",
  "files": [
    "rtl/met_pkg.sv",
    "rtl/bruchsal_met.sv",
    "rtl/stream_input.sv",
    "rtl/column_history.sv",
    "rtl/event_header.sv",
    "rtl/window_lane.sv",
    "rtl/column_reduce.sv",
    "rtl/projection.sv",
    "rtl/config_store.sv",
    "rtl/result_output.sv",
    "rtl/freeze_control.sv",
    "rtl/asap7/clock_gate.sv"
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
      "tb/met_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/met_model.py",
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
