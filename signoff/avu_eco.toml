include = ["signoff/avu.limits.toml", "signoff/avu.power.toml"]
name = "avu_eco"
design = "designs/avu_eco.json"

[files]
synth = "build/eco/avu/synth.v"
def = "build/eco/avu/6_final.def"
gds = "build/eco/avu/6_final.gds"

# the tie cells that keep the revision byte of ID, which the kit gives no model for
[sim]
models = ["models/TIEHIx1_ASAP7_75t_R.v", "models/TIELOx1_ASAP7_75t_R.v"]

[[mode]]
name = "func"
sdc = ["constraints/avu.sdc", "constraints/avu.drivers.sdc"]
# the functional clk period in ps, read by the constraints
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/avu.shift.sdc", "constraints/avu.drivers.sdc"]

# scan ports in func, every port in shift, and the drivers of clocks and resets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# hardened partitions, by their views at each corner. Their power, which the top's power and IR drop count,
# is that of their own sign-off runs at the 1.0 GHz grade, avu_slice and avu_sched_eco, named by report
[[macro]]
name = "avu_slice"
report = "build/signoff/avu_slice/report.json"
lef = "build/avu_slice/abstract/avu_slice.lef"
gds = "build/avu_slice/6_final.gds"
lib = { slow = "build/avu_slice/abstract/avu_slice_SS.lib", typical = "build/avu_slice/abstract/avu_slice_TT.lib", fast = "build/avu_slice/abstract/avu_slice_FF.lib" }

[[macro]]
name = "avu_sched"
report = "build/signoff/avu_sched_eco/report.json"
lef = "build/eco/avu_sched/abstract/avu_sched.lef"
gds = "build/eco/avu_sched/6_final.gds"
lib = { slow = "build/eco/avu_sched/abstract/avu_sched_SS.lib", typical = "build/eco/avu_sched/abstract/avu_sched_TT.lib", fast = "build/eco/avu_sched/abstract/avu_sched_FF.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"

# the platform's model of the register file has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request$*"]
reason = "request of the four-phase handshake, into u_control.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge$*"]
reason = "acknowledge of the four-phase handshake, into u_apb.u_sync_acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.busy$*", "u_control.in_reset$*"]
reason = "job and reset status for STATUS and the busy rule, each level held far longer than two pclk periods"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_read*", "u_apb.request_groups*", "u_apb.request_skipped*", "u_apb.thresh*", "u_apb.causal*", "u_apb.qbase*", "u_apb.last_group*"]
reason = "opcode and configuration, held while the request is high and taken by clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.counter_value*"]
reason = "holding register of a counter read, loaded before the acknowledge rises and taken by pclk on the synchronized acknowledge; it has no reset, so a clk reset during the handshake leaves it as it is until pclk has taken it, and only a new request loads it again after the reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# the chains that reach a partition straight from a port
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_sched.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan data is taken only while scan_en is high, in mode shift, which times it against clk; in func every scan flop takes its functional input"

# no register field is 32 bits wide
[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data outside a register field is ignored, as the interface specifies, and the widest field (QBASE) has 12 bits"

# the ECO revision on the routed base revision: clock tree, pins and outline stay
[frozen]
start = "build/avu/6_final.def"
keep = ["clock_tree", "pins", "outline"]
except = ["u_value_ingress.held*", "u_control.results_done*", "u_operand.skip_count*", "u_operand.skipped*", "u_control.skipped_q*", "u_apb.request_skipped*"]
reason = "the new registers of both late changes join existing clock leaves, which adds sinks to the trees"

# at most 1% of the top's 26,274 placed cells (fill, decap and taps aside) move
[[goal]]
figure = "cells_moved"
max = 262
