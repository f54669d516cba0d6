{
  "top": "ilf",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilf_tb",
    "files": [
      "tb/ilf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=inter",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=reset",
      "+test=ringreset",
      "+test=settings",
      "+test=wrongsign",
      "+test=merge",
      "+test=lateside",
      "+test=sameedge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilf.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ilf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Combined SAO and De-blocking Filter Architecture for HEVC Video Decoder"
    ]
  }
}
