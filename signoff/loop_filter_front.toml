include = "signoff/loop_filter_front.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/loop_filter_front.v"
def = "build/flow/final/loop_filter_front.def"
gds = "build/flow/final/loop_filter_front.gds"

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

[power]
mode = "func"
