kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# any other clock, generated ones included
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# outline at the RTL freeze: 1:2 at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 13742
