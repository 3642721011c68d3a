# Schongau-AVU value slice partition, placed four times: the specification's targets at the 1.1 GHz speed grade
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# macro power at full rate, for static IR drop: the 1.0 GHz figures scaled to 1.1 GHz
[power]
macro_mw.fakeram_256x128 = 4.4
macro_mw.fakeregfile_128x64 = 1.65

# clk: 1.1 GHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 141.696 x 135.000 um, from 46% utilization
[[goal]]
figure = "die_area_um2"
min = 19090
max = 19170
