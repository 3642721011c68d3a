{
  "top": "avu_sched",
  "files": [
    "build/eco/src/rtl/avu_pkg.sv",
    "build/eco/src/rtl/common/avu_clock_gate.sv",
    "build/eco/src/rtl/common/avu_sram_256x128.sv",
    "build/eco/src/rtl/sched/*.sv"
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
    "top": "avu_tb",
    "files": [
      "build/eco/src/rtl/common/avu_sync2.sv",
      "build/eco/src/rtl/common/avu_reset_sync.sv", "build/eco/src/rtl/common/avu_tie.sv",
      "build/eco/src/rtl/common/avu_rf_128x64.sv",
      "build/eco/src/rtl/slice/*.sv",
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/tb/avu_model_pkg.sv",
      "build/eco/src/tb/avu_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "instance": "dut.u_sched",
    "plusargs": [
      "+test=workload",
      "+test=mirror +then=case2",
      "+test=backtoback +then=backpressure",
      "+test=clk_reset +then=pclk_reset",
      "+test=apb",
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
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/avu_sched/setup.tcl",
    "sdc": [
      "constraints/avu_sched.sdc",
      "constraints/avu_sched.drivers.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
