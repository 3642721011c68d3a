{
  "top": "avu_slice",
  "files": ["rtl/avu_pkg.sv", "rtl/common/avu_clock_gate.sv", "rtl/common/avu_sram_256x128.sv",
            "rtl/common/avu_rf_128x64.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "avu_tb",
            "files": ["rtl/common/avu_sync2.sv", "rtl/common/avu_reset_sync.sv", "rtl/common/avu_tie.sv", "rtl/sched/*.sv", "rtl/top/*.sv",
                      "tb/avu_model_pkg.sv", "tb/avu_tb.sv"],
            "inc": [], "data": null, "seconds": 40,
            "instance": "dut.u_slice0",
            "plusargs": ["+test=workload", "+test=mirror", "+test=case2", "+test=backtoback", "+test=backpressure", "+test=clk_reset", "+test=pclk_reset", "+test=apb", "+test=empty", "+test=edges", "+test=random +seed=1", "+test=random +seed=2"]},
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/avu_slice/setup.tcl", "sdc": ["constraints/avu_slice.sdc", "constraints/avu_slice.drivers.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
