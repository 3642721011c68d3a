{
  "top": "avu",
  "files": ["rtl/avu_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv", "rtl/sched/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "avu_tb",
            "files": ["tb/avu_model_pkg.sv", "tb/avu_tb.sv"],
            "inc": [], "data": null, "seconds": 10,
            "plusargs": ["+test=workload", "+test=mirror", "+test=case2", "+test=backtoback",
                         "+test=backpressure", "+test=clk_reset", "+test=pclk_reset",
                         "+test=apb +then=read_reset", "+test=empty", "+test=edges", "+test=random +seed=1", "+test=random +seed=2"]},
  "spec": "doc/specification.rst",
  "model": "tb/avu_model_pkg.sv",
  "macros": ["avu_slice", "avu_sched", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/avu/setup.tcl", "sdc": ["constraints/avu.sdc", "constraints/avu.drivers.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
