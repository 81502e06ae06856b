include = "signoff/wae_slice.limits.toml"
design = "designs/wae_slice.json"

[files]
synth = "build/synth/wae_slice/wae_slice.v"
def = "build/slice/final/wae_slice.def"
gds = "build/slice/final/wae_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/wae_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wae_slice_shift.sdc"]

# the top's clock branch ends on the clock pin
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

# every other pin faces a top-level repeater and its wire, and keeps 350 ps of the period inside
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# the slice's share of the clock tree, from its pin to its registers
[[goal]]
figure = "clock_latency_ns"
max = 0.25

[[goal]]
figure = "clock_skew_ns"
max = 0.1

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# the PLL of the top's bench
[[macro]]
name = "wae_pll"
lef = "views/wae_pll.lef"
lib = { slow = "views/wae_pll_ss.lib", typical = "views/wae_pll_tt.lib", fast = "views/wae_pll_ff.lib" }
model = ["models/wae_pll.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n clears the slice's two reset synchronizers at once, and they release on clk"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top resets the slice from rst_n alone in test mode, so the slice reads no test_mode; the port keeps the test interface of every partition alike"

