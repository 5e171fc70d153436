include = "signoff/loop_filter_front.limits.toml"
design = "design.json"

# about 120,000 cells and their fill: give every tool three times its usual time
patience = 3

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# the flow's build folder; -D build=FOLDER judges another build
[vars]
build = "build/flow"

[files]
synth = "$build/synth/loop_filter_front.v"
def = "$build/final/loop_filter_front.def"
gds = "$build/final/loop_filter_front.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# project models of the macros, which overwrite on write and drive X when idle
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sim/fakeram7_2048x39.v"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

# Bump feed points on the M9 straps under a checkerboard of 16 um VDD and VSS pads
# at a 50 um pitch, a usual flip-chip bump pitch; written by the power
# grid step of the flow for the present 289.17 um core.
[power]
mode = "func"
sources.VDD = [["M9", 47.360, 46.745], ["M9", 47.360, 146.745], ["M9", 47.360, 246.745], ["M9", 101.360, 96.745], ["M9", 90.560, 96.745], ["M9", 101.360, 196.745], ["M9", 90.560, 196.745], ["M9", 155.360, 46.745], ["M9", 144.560, 46.745], ["M9", 155.360, 146.745], ["M9", 144.560, 146.745], ["M9", 155.360, 246.745], ["M9", 144.560, 246.745], ["M9", 198.560, 96.745], ["M9", 198.560, 196.745], ["M9", 252.560, 46.745], ["M9", 241.760, 46.745], ["M9", 252.560, 146.745], ["M9", 241.760, 146.745], ["M9", 252.560, 246.745], ["M9", 241.760, 246.745]]
sources.VSS = [["M9", 52.760, 96.745], ["M9", 41.960, 96.745], ["M9", 52.760, 196.745], ["M9", 41.960, 196.745], ["M9", 95.960, 46.745], ["M9", 95.960, 146.745], ["M9", 95.960, 246.745], ["M9", 149.960, 96.745], ["M9", 139.160, 96.745], ["M9", 149.960, 196.745], ["M9", 139.160, 196.745], ["M9", 203.960, 46.745], ["M9", 193.160, 46.745], ["M9", 203.960, 146.745], ["M9", 193.160, 146.745], ["M9", 203.960, 246.745], ["M9", 193.160, 246.745], ["M9", 247.160, 96.745], ["M9", 247.160, 196.745]]

# reserved fields of the interface
[[allow]]
what = "unread_input"
names = ["rec_data[383]", "rec_data[382]", "rec_data[381]", "rec_data[380]", "rec_data[379]", "rec_data[378]", "rec_data[377]", "rec_data[376]", "rec_data[375]", "rec_data[374]", "rec_data[373]", "rec_data[372]", "edge_data[63]", "axi_wdata[31]", "axi_wdata[30]"]
reason = "reserved bits of the reconstruction and edge beats, and register data bits that no register field holds, which the Interface document defines as ignored"

[[allow]]
what = "constant_output"
names = ["out_data[255]", "out_data[254]", "out_data[253]", "out_data[252]", "out_data[251]", "out_data[250]", "out_data[249]", "out_data[248]", "out_data[247]", "out_data[246]", "out_data[245]", "out_data[244]", "out_data[243]", "out_data[242]", "axi_rresp[1]", "axi_rresp[0]"]
reason = "reserved flag bits of the output beat are driven low, and every read is answered OKAY, as the Interface document defines"
