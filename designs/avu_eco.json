{
  "top": "avu",
  "files": [
    "build/eco/src/rtl/avu_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/slice/*.sv",
    "build/eco/src/rtl/sched/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avu_tb",
    "files": [
      "build/eco/src/tb/avu_model_pkg.sv",
      "build/eco/src/tb/avu_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=mirror +then=case2",
      "+test=backtoback +then=backpressure",
      "+test=clk_reset +then=pclk_reset",
      "+test=apb +then=read_reset",
      "+test=empty +then=edges",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=early_issue",
      "+test=value_stall",
      "+test=eco_reset",
      "+test=skipped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/avu_model_pkg.sv",
  "macros": [
    "avu_slice",
    "avu_sched",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/avu/setup.tcl",
    "sdc": [
      "constraints/avu.sdc",
      "constraints/avu.drivers.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
