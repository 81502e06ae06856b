kind = "block"
kit = "asap7"
cells = 86000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.wae_pll = 4.0

# core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# pll reference
[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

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

# transport
[[timing.port]]
name = "rec0_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

[[timing.port]]
name = "rec1_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

[[timing.port]]
name = "rck_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "mean"

# host bridge
[[timing.port]]
name = "hb0_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
against = "mean"

[[timing.port]]
name = "hb1_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
against = "mean"

# sustained rate, two lines a cycle
[[goal]]
figure = "bench_lines_per_kcycle"
min = 1990

# die at the RTL freeze: two columns of four slices, channels and edge strips
[[goal]]
figure = "die_area_um2"
max = 173392
