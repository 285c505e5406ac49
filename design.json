{
  "top": "sdm",
  "files": [
    "rtl/sdm_sync.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_change_gate.sv",
    "rtl/sdm_delay_ring.sv",
    "rtl/sdm_ram.sv",
    "rtl/sdm_parser.sv",
    "rtl/sdm_input.sv",
    "rtl/sdm_schedule.sv",
    "rtl/sdm_branch.sv",
    "rtl/sdm_acs.sv",
    "rtl/sdm_forward.sv",
    "rtl/sdm_backward.sv",
    "rtl/sdm_posterior.sv",
    "rtl/sdm_engine.sv",
    "rtl/sdm_output.sv",
    "rtl/sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sdm_tb",
    "files": [
      "tb/sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config_sweep",
      "+test=extremes",
      "+test=errors",
      "+test=reset",
      "+test=random_1",
      "+test=random_2",
      "+test=random_3",
      "+test=single_source",
      "+test=config_check",
      "+test=ordered_1",
      "+test=ordered_2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sdm_func.sdc"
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
