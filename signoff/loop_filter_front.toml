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
