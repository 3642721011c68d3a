# the 1.1 GHz speed grade of the same layout as avu_slice.toml: only the limits and the functional period differ
include = "signoff/avu_slice_1100mhz.limits.toml"
design = "designs/avu_slice.json"

[files]
synth = "build/avu_slice/synth.v"
def = "build/avu_slice/6_final.def"
gds = "build/avu_slice/6_final.gds"

# the tie cells that keep the revision byte of ID, which the kit gives no model for
[sim]
models = ["models/TIEHIx1_ASAP7_75t_R.v", "models/TIELOx1_ASAP7_75t_R.v"]

[[mode]]
name = "func"
sdc = ["constraints/avu_slice.sdc", "constraints/avu_slice.drivers.sdc"]
# the functional clk period in ps, read by the constraints
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/avu_slice.shift.sdc", "constraints/avu_slice.drivers.sdc"]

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

# the platform's model of the register file has other ports than its LEF and Liberty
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

# the workload runs clk at the grade's period, which the bench takes as +period_ns
[power]
workload = "test=workload +period_ns=0.909"
