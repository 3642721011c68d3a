# the 1.1 GHz speed grade of the same layout as avu_sched_eco.toml: only the limits and the functional period differ
include = "signoff/avu_sched_1100mhz.limits.toml"
name = "avu_sched_eco_1100mhz"
design = "designs/avu_sched_eco.json"

[files]
synth = "build/eco/avu_sched/synth.v"
def = "build/eco/avu_sched/6_final.def"
gds = "build/eco/avu_sched/6_final.gds"

# the tie cells that keep the revision byte of ID, which the kit gives no model for
[sim]
models = ["models/TIEHIx1_ASAP7_75t_R.v", "models/TIELOx1_ASAP7_75t_R.v"]

[[mode]]
name = "func"
sdc = ["constraints/avu_sched.sdc", "constraints/avu_sched.drivers.sdc"]
# the functional clk period in ps, read by the constraints
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/avu_sched.shift.sdc", "constraints/avu_sched.drivers.sdc"]

# port budgets: 55% of the period outside, in both modes
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

# the register file sits in the slices, which the bench around this partition holds as RTL
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# the ECO revision on the routed base revision: clock tree, pins and outline stay
[frozen]
start = "build/avu_sched/6_final.def"
keep = ["clock_tree", "pins", "outline"]
except = ["u_walker.tile_present*"]
reason = "the new registers of the early tile issue join existing clock leaves, which adds sinks to the tree"

# at most 1% of the partition's 29,307 placed cells (fill, decap and taps aside) move
[[goal]]
figure = "cells_moved"
max = 293

# the workload runs clk at the grade's period, which the bench takes as +period_ns
[power]
workload = "test=workload +period_ns=0.909"
