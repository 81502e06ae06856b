include = ["signoff/wae_top.limits.toml", "signoff/wae_top_power.toml"]
design = "design.json"

# an early run may point this at provisional views of the slice, and a
# trial at another build of the top
[vars]
slice_views = "build/slice/views"
top_build = "build/top"

[files]
synth = "build/synth/wae_top/wae_top.v"
def = "$top_build/final/wae_top.def"
gds = "$top_build/final/wae_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/wae_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wae_top_shift.sdc"]

# neighbouring blocks' port buffers and a short wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# forwarded resets, sampled like the data of their interface
[[timing.port]]
name = ["tp_rst_n"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["hb_rst_n"]
modes = ["func"]
output_ns = [0.0, 0.55]

# scan ports, idle in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# PLL control, on the reference clock
[[timing.port]]
name = ["pll_en", "pll_fbdiv*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# every data port in shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# memories inside the slices
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# PLL, a black box
[[macro]]
name = "wae_pll"
lef = "views/wae_pll.lef"
lib = { slow = "views/wae_pll_ss.lib", typical = "views/wae_pll_tt.lib", fast = "views/wae_pll_ff.lib" }
model = ["models/wae_pll.sv"]

# hardened slice, placed eight times
[[macro]]
name = "wae_slice"
lef = "$slice_views/wae_slice.lef"
gds = "build/slice/final/wae_slice.gds"
lib = { slow = "$slice_views/wae_slice_ss.lib", typical = "$slice_views/wae_slice_tt.lib", fast = "$slice_views/wae_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan, and the chains are stitched after global placement"

# resets and lock, each taken by a two-stage synchronizer that clears at once and releases on its clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_pll.LOCK"]
modes = ["func"]
reason = "rst_n and the PLL's LOCK are asynchronous, and clear the core reset synchronizer, which releases on clk_core"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
modes = ["func"]
reason = "ref_rst_n is asynchronous, and clears the reference reset synchronizer, which releases on ref_clk"

# interface fields that the specification fixes
[[allow]]
what = "constant_output"
names = ["hb0_wr_addr[0]", "hb0_wr_addr[1]", "hb0_wr_addr[2]", "hb0_wr_addr[3]", "hb0_wr_addr[4]", "hb0_wr_addr[5]",
         "hb1_wr_addr[0]", "hb1_wr_addr[1]", "hb1_wr_addr[2]", "hb1_wr_addr[3]", "hb1_wr_addr[4]", "hb1_wr_addr[5]"]
reason = "host writes are whole 64-byte lines, so the byte address is {page, line, 6'b0} and its six low bits are zero"

[[allow]]
what = "unread_input"
names = ["rck_req_data[56]", "rck_req_data[57]", "rck_req_data[58]", "rck_req_data[59]",
         "rck_req_data[60]", "rck_req_data[61]", "rck_req_data[62]", "rck_req_data[63]"]
reason = "bits 63 to 56 of a read-check request are zero by the interface specification, and the engine reads only the page and the tag"
