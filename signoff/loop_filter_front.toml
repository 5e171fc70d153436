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

# Bump feed points on the M9 straps under 16 um VDD and VSS pads in rows 50 um
# apart, alternating rails every 25 um along a row and from row to row, so each
# rail has a bump every 50 um; a point every 1.6 um along each strap of the
# pad's rail under it. Written by the power grid step of the flow for the
# present 289.17 um core.
[power]
mode = "func"
sources.VDD = [["M9", 14.960, 14.545], ["M9", 14.960, 16.145], ["M9", 14.960, 17.745], ["M9", 14.960, 19.345], ["M9", 14.960, 20.945], ["M9", 14.960, 22.545], ["M9", 14.960, 24.145], ["M9", 14.960, 25.745], ["M9", 14.960, 27.345], ["M9", 14.960, 28.945], ["M9", 4.160, 14.545], ["M9", 4.160, 16.145], ["M9", 4.160, 17.745], ["M9", 4.160, 19.345], ["M9", 4.160, 20.945], ["M9", 4.160, 22.545], ["M9", 4.160, 24.145], ["M9", 4.160, 25.745], ["M9", 4.160, 27.345], ["M9", 4.160, 28.945], ["M9", 14.960, 114.545], ["M9", 14.960, 116.145], ["M9", 14.960, 117.745], ["M9", 14.960, 119.345], ["M9", 14.960, 120.945], ["M9", 14.960, 122.545], ["M9", 14.960, 124.145], ["M9", 14.960, 125.745], ["M9", 14.960, 127.345], ["M9", 14.960, 128.945], ["M9", 4.160, 114.545], ["M9", 4.160, 116.145], ["M9", 4.160, 117.745], ["M9", 4.160, 119.345], ["M9", 4.160, 120.945], ["M9", 4.160, 122.545], ["M9", 4.160, 124.145], ["M9", 4.160, 125.745], ["M9", 4.160, 127.345], ["M9", 4.160, 128.945], ["M9", 14.960, 214.545], ["M9", 14.960, 216.145], ["M9", 14.960, 217.745], ["M9", 14.960, 219.345], ["M9", 14.960, 220.945], ["M9", 14.960, 222.545], ["M9", 14.960, 224.145], ["M9", 14.960, 225.745], ["M9", 14.960, 227.345], ["M9", 14.960, 228.945], ["M9", 4.160, 214.545], ["M9", 4.160, 216.145], ["M9", 4.160, 217.745], ["M9", 4.160, 219.345], ["M9", 4.160, 220.945], ["M9", 4.160, 222.545], ["M9", 4.160, 224.145], ["M9", 4.160, 225.745], ["M9", 4.160, 227.345], ["M9", 4.160, 228.945], ["M9", 36.560, 64.545], ["M9", 36.560, 66.145], ["M9", 36.560, 67.745], ["M9", 36.560, 69.345], ["M9", 36.560, 70.945], ["M9", 36.560, 72.545], ["M9", 36.560, 74.145], ["M9", 36.560, 75.745], ["M9", 36.560, 77.345], ["M9", 36.560, 78.945], ["M9", 36.560, 164.545], ["M9", 36.560, 166.145], ["M9", 36.560, 167.745], ["M9", 36.560, 169.345], ["M9", 36.560, 170.945], ["M9", 36.560, 172.545], ["M9", 36.560, 174.145], ["M9", 36.560, 175.745], ["M9", 36.560, 177.345], ["M9", 36.560, 178.945], ["M9", 36.560, 264.545], ["M9", 36.560, 266.145], ["M9", 36.560, 267.745], ["M9", 36.560, 269.345], ["M9", 36.560, 270.945], ["M9", 36.560, 272.545], ["M9", 36.560, 274.145], ["M9", 36.560, 275.745], ["M9", 36.560, 277.345], ["M9", 36.560, 278.945], ["M9", 58.160, 14.545], ["M9", 58.160, 16.145], ["M9", 58.160, 17.745], ["M9", 58.160, 19.345], ["M9", 58.160, 20.945], ["M9", 58.160, 22.545], ["M9", 58.160, 24.145], ["M9", 58.160, 25.745], ["M9", 58.160, 27.345], ["M9", 58.160, 28.945], ["M9", 58.160, 114.545], ["M9", 58.160, 116.145], ["M9", 58.160, 117.745], ["M9", 58.160, 119.345], ["M9", 58.160, 120.945], ["M9", 58.160, 122.545], ["M9", 58.160, 124.145], ["M9", 58.160, 125.745], ["M9", 58.160, 127.345], ["M9", 58.160, 128.945], ["M9", 58.160, 214.545], ["M9", 58.160, 216.145], ["M9", 58.160, 217.745], ["M9", 58.160, 219.345], ["M9", 58.160, 220.945], ["M9", 58.160, 222.545], ["M9", 58.160, 224.145], ["M9", 58.160, 225.745], ["M9", 58.160, 227.345], ["M9", 58.160, 228.945], ["M9", 79.760, 64.545], ["M9", 79.760, 66.145], ["M9", 79.760, 67.745], ["M9", 79.760, 69.345], ["M9", 79.760, 70.945], ["M9", 79.760, 72.545], ["M9", 79.760, 74.145], ["M9", 79.760, 75.745], ["M9", 79.760, 77.345], ["M9", 79.760, 78.945], ["M9", 90.560, 64.545], ["M9", 90.560, 66.145], ["M9", 90.560, 67.745], ["M9", 90.560, 69.345], ["M9", 90.560, 70.945], ["M9", 90.560, 72.545], ["M9", 90.560, 74.145], ["M9", 90.560, 75.745], ["M9", 90.560, 77.345], ["M9", 90.560, 78.945], ["M9", 79.760, 164.545], ["M9", 79.760, 166.145], ["M9", 79.760, 167.745], ["M9", 79.760, 169.345], ["M9", 79.760, 170.945], ["M9", 79.760, 172.545], ["M9", 79.760, 174.145], ["M9", 79.760, 175.745], ["M9", 79.760, 177.345], ["M9", 79.760, 178.945], ["M9", 90.560, 164.545], ["M9", 90.560, 166.145], ["M9", 90.560, 167.745], ["M9", 90.560, 169.345], ["M9", 90.560, 170.945], ["M9", 90.560, 172.545], ["M9", 90.560, 174.145], ["M9", 90.560, 175.745], ["M9", 90.560, 177.345], ["M9", 90.560, 178.945], ["M9", 79.760, 264.545], ["M9", 79.760, 266.145], ["M9", 79.760, 267.745], ["M9", 79.760, 269.345], ["M9", 79.760, 270.945], ["M9", 79.760, 272.545], ["M9", 79.760, 274.145], ["M9", 79.760, 275.745], ["M9", 79.760, 277.345], ["M9", 79.760, 278.945], ["M9", 90.560, 264.545], ["M9", 90.560, 266.145], ["M9", 90.560, 267.745], ["M9", 90.560, 269.345], ["M9", 90.560, 270.945], ["M9", 90.560, 272.545], ["M9", 90.560, 274.145], ["M9", 90.560, 275.745], ["M9", 90.560, 277.345], ["M9", 90.560, 278.945], ["M9", 112.160, 14.545], ["M9", 112.160, 16.145], ["M9", 112.160, 17.745], ["M9", 112.160, 19.345], ["M9", 112.160, 20.945], ["M9", 112.160, 22.545], ["M9", 112.160, 24.145], ["M9", 112.160, 25.745], ["M9", 112.160, 27.345], ["M9", 112.160, 28.945], ["M9", 112.160, 114.545], ["M9", 112.160, 116.145], ["M9", 112.160, 117.745], ["M9", 112.160, 119.345], ["M9", 112.160, 120.945], ["M9", 112.160, 122.545], ["M9", 112.160, 124.145], ["M9", 112.160, 125.745], ["M9", 112.160, 127.345], ["M9", 112.160, 128.945], ["M9", 112.160, 214.545], ["M9", 112.160, 216.145], ["M9", 112.160, 217.745], ["M9", 112.160, 219.345], ["M9", 112.160, 220.945], ["M9", 112.160, 222.545], ["M9", 112.160, 224.145], ["M9", 112.160, 225.745], ["M9", 112.160, 227.345], ["M9", 112.160, 228.945], ["M9", 133.760, 64.545], ["M9", 133.760, 66.145], ["M9", 133.760, 67.745], ["M9", 133.760, 69.345], ["M9", 133.760, 70.945], ["M9", 133.760, 72.545], ["M9", 133.760, 74.145], ["M9", 133.760, 75.745], ["M9", 133.760, 77.345], ["M9", 133.760, 78.945], ["M9", 133.760, 164.545], ["M9", 133.760, 166.145], ["M9", 133.760, 167.745], ["M9", 133.760, 169.345], ["M9", 133.760, 170.945], ["M9", 133.760, 172.545], ["M9", 133.760, 174.145], ["M9", 133.760, 175.745], ["M9", 133.760, 177.345], ["M9", 133.760, 178.945], ["M9", 133.760, 264.545], ["M9", 133.760, 266.145], ["M9", 133.760, 267.745], ["M9", 133.760, 269.345], ["M9", 133.760, 270.945], ["M9", 133.760, 272.545], ["M9", 133.760, 274.145], ["M9", 133.760, 275.745], ["M9", 133.760, 277.345], ["M9", 133.760, 278.945], ["M9", 155.360, 14.545], ["M9", 155.360, 16.145], ["M9", 155.360, 17.745], ["M9", 155.360, 19.345], ["M9", 155.360, 20.945], ["M9", 155.360, 22.545], ["M9", 155.360, 24.145], ["M9", 155.360, 25.745], ["M9", 155.360, 27.345], ["M9", 155.360, 28.945], ["M9", 166.160, 14.545], ["M9", 166.160, 16.145], ["M9", 166.160, 17.745], ["M9", 166.160, 19.345], ["M9", 166.160, 20.945], ["M9", 166.160, 22.545], ["M9", 166.160, 24.145], ["M9", 166.160, 25.745], ["M9", 166.160, 27.345], ["M9", 166.160, 28.945], ["M9", 155.360, 114.545], ["M9", 155.360, 116.145], ["M9", 155.360, 117.745], ["M9", 155.360, 119.345], ["M9", 155.360, 120.945], ["M9", 155.360, 122.545], ["M9", 155.360, 124.145], ["M9", 155.360, 125.745], ["M9", 155.360, 127.345], ["M9", 155.360, 128.945], ["M9", 166.160, 114.545], ["M9", 166.160, 116.145], ["M9", 166.160, 117.745], ["M9", 166.160, 119.345], ["M9", 166.160, 120.945], ["M9", 166.160, 122.545], ["M9", 166.160, 124.145], ["M9", 166.160, 125.745], ["M9", 166.160, 127.345], ["M9", 166.160, 128.945], ["M9", 155.360, 214.545], ["M9", 155.360, 216.145], ["M9", 155.360, 217.745], ["M9", 155.360, 219.345], ["M9", 155.360, 220.945], ["M9", 155.360, 222.545], ["M9", 155.360, 224.145], ["M9", 155.360, 225.745], ["M9", 155.360, 227.345], ["M9", 155.360, 228.945], ["M9", 166.160, 214.545], ["M9", 166.160, 216.145], ["M9", 166.160, 217.745], ["M9", 166.160, 219.345], ["M9", 166.160, 220.945], ["M9", 166.160, 222.545], ["M9", 166.160, 224.145], ["M9", 166.160, 225.745], ["M9", 166.160, 227.345], ["M9", 166.160, 228.945], ["M9", 187.760, 64.545], ["M9", 187.760, 66.145], ["M9", 187.760, 67.745], ["M9", 187.760, 69.345], ["M9", 187.760, 70.945], ["M9", 187.760, 72.545], ["M9", 187.760, 74.145], ["M9", 187.760, 75.745], ["M9", 187.760, 77.345], ["M9", 187.760, 78.945], ["M9", 187.760, 164.545], ["M9", 187.760, 166.145], ["M9", 187.760, 167.745], ["M9", 187.760, 169.345], ["M9", 187.760, 170.945], ["M9", 187.760, 172.545], ["M9", 187.760, 174.145], ["M9", 187.760, 175.745], ["M9", 187.760, 177.345], ["M9", 187.760, 178.945], ["M9", 187.760, 264.545], ["M9", 187.760, 266.145], ["M9", 187.760, 267.745], ["M9", 187.760, 269.345], ["M9", 187.760, 270.945], ["M9", 187.760, 272.545], ["M9", 187.760, 274.145], ["M9", 187.760, 275.745], ["M9", 187.760, 277.345], ["M9", 187.760, 278.945], ["M9", 209.360, 14.545], ["M9", 209.360, 16.145], ["M9", 209.360, 17.745], ["M9", 209.360, 19.345], ["M9", 209.360, 20.945], ["M9", 209.360, 22.545], ["M9", 209.360, 24.145], ["M9", 209.360, 25.745], ["M9", 209.360, 27.345], ["M9", 209.360, 28.945], ["M9", 209.360, 114.545], ["M9", 209.360, 116.145], ["M9", 209.360, 117.745], ["M9", 209.360, 119.345], ["M9", 209.360, 120.945], ["M9", 209.360, 122.545], ["M9", 209.360, 124.145], ["M9", 209.360, 125.745], ["M9", 209.360, 127.345], ["M9", 209.360, 128.945], ["M9", 209.360, 214.545], ["M9", 209.360, 216.145], ["M9", 209.360, 217.745], ["M9", 209.360, 219.345], ["M9", 209.360, 220.945], ["M9", 209.360, 222.545], ["M9", 209.360, 224.145], ["M9", 209.360, 225.745], ["M9", 209.360, 227.345], ["M9", 209.360, 228.945], ["M9", 230.960, 64.545], ["M9", 230.960, 66.145], ["M9", 230.960, 67.745], ["M9", 230.960, 69.345], ["M9", 230.960, 70.945], ["M9", 230.960, 72.545], ["M9", 230.960, 74.145], ["M9", 230.960, 75.745], ["M9", 230.960, 77.345], ["M9", 230.960, 78.945], ["M9", 230.960, 164.545], ["M9", 230.960, 166.145], ["M9", 230.960, 167.745], ["M9", 230.960, 169.345], ["M9", 230.960, 170.945], ["M9", 230.960, 172.545], ["M9", 230.960, 174.145], ["M9", 230.960, 175.745], ["M9", 230.960, 177.345], ["M9", 230.960, 178.945], ["M9", 230.960, 264.545], ["M9", 230.960, 266.145], ["M9", 230.960, 267.745], ["M9", 230.960, 269.345], ["M9", 230.960, 270.945], ["M9", 230.960, 272.545], ["M9", 230.960, 274.145], ["M9", 230.960, 275.745], ["M9", 230.960, 277.345], ["M9", 230.960, 278.945], ["M9", 252.560, 14.545], ["M9", 252.560, 16.145], ["M9", 252.560, 17.745], ["M9", 252.560, 19.345], ["M9", 252.560, 20.945], ["M9", 252.560, 22.545], ["M9", 252.560, 24.145], ["M9", 252.560, 25.745], ["M9", 252.560, 27.345], ["M9", 252.560, 28.945], ["M9", 263.360, 14.545], ["M9", 263.360, 16.145], ["M9", 263.360, 17.745], ["M9", 263.360, 19.345], ["M9", 263.360, 20.945], ["M9", 263.360, 22.545], ["M9", 263.360, 24.145], ["M9", 263.360, 25.745], ["M9", 263.360, 27.345], ["M9", 263.360, 28.945], ["M9", 252.560, 114.545], ["M9", 252.560, 116.145], ["M9", 252.560, 117.745], ["M9", 252.560, 119.345], ["M9", 252.560, 120.945], ["M9", 252.560, 122.545], ["M9", 252.560, 124.145], ["M9", 252.560, 125.745], ["M9", 252.560, 127.345], ["M9", 252.560, 128.945], ["M9", 263.360, 114.545], ["M9", 263.360, 116.145], ["M9", 263.360, 117.745], ["M9", 263.360, 119.345], ["M9", 263.360, 120.945], ["M9", 263.360, 122.545], ["M9", 263.360, 124.145], ["M9", 263.360, 125.745], ["M9", 263.360, 127.345], ["M9", 263.360, 128.945], ["M9", 252.560, 214.545], ["M9", 252.560, 216.145], ["M9", 252.560, 217.745], ["M9", 252.560, 219.345], ["M9", 252.560, 220.945], ["M9", 252.560, 222.545], ["M9", 252.560, 224.145], ["M9", 252.560, 225.745], ["M9", 252.560, 227.345], ["M9", 252.560, 228.945], ["M9", 263.360, 214.545], ["M9", 263.360, 216.145], ["M9", 263.360, 217.745], ["M9", 263.360, 219.345], ["M9", 263.360, 220.945], ["M9", 263.360, 222.545], ["M9", 263.360, 224.145], ["M9", 263.360, 225.745], ["M9", 263.360, 227.345], ["M9", 263.360, 228.945], ["M9", 284.960, 64.545], ["M9", 284.960, 66.145], ["M9", 284.960, 67.745], ["M9", 284.960, 69.345], ["M9", 284.960, 70.945], ["M9", 284.960, 72.545], ["M9", 284.960, 74.145], ["M9", 284.960, 75.745], ["M9", 284.960, 77.345], ["M9", 284.960, 78.945], ["M9", 284.960, 164.545], ["M9", 284.960, 166.145], ["M9", 284.960, 167.745], ["M9", 284.960, 169.345], ["M9", 284.960, 170.945], ["M9", 284.960, 172.545], ["M9", 284.960, 174.145], ["M9", 284.960, 175.745], ["M9", 284.960, 177.345], ["M9", 284.960, 178.945], ["M9", 284.960, 264.545], ["M9", 284.960, 266.145], ["M9", 284.960, 267.745], ["M9", 284.960, 269.345], ["M9", 284.960, 270.945], ["M9", 284.960, 272.545], ["M9", 284.960, 274.145], ["M9", 284.960, 275.745], ["M9", 284.960, 277.345], ["M9", 284.960, 278.945]]
sources.VSS = [["M9", 9.560, 64.545], ["M9", 9.560, 66.145], ["M9", 9.560, 67.745], ["M9", 9.560, 69.345], ["M9", 9.560, 70.945], ["M9", 9.560, 72.545], ["M9", 9.560, 74.145], ["M9", 9.560, 75.745], ["M9", 9.560, 77.345], ["M9", 9.560, 78.945], ["M9", 9.560, 164.545], ["M9", 9.560, 166.145], ["M9", 9.560, 167.745], ["M9", 9.560, 169.345], ["M9", 9.560, 170.945], ["M9", 9.560, 172.545], ["M9", 9.560, 174.145], ["M9", 9.560, 175.745], ["M9", 9.560, 177.345], ["M9", 9.560, 178.945], ["M9", 9.560, 264.545], ["M9", 9.560, 266.145], ["M9", 9.560, 267.745], ["M9", 9.560, 269.345], ["M9", 9.560, 270.945], ["M9", 9.560, 272.545], ["M9", 9.560, 274.145], ["M9", 9.560, 275.745], ["M9", 9.560, 277.345], ["M9", 9.560, 278.945], ["M9", 31.160, 14.545], ["M9", 31.160, 16.145], ["M9", 31.160, 17.745], ["M9", 31.160, 19.345], ["M9", 31.160, 20.945], ["M9", 31.160, 22.545], ["M9", 31.160, 24.145], ["M9", 31.160, 25.745], ["M9", 31.160, 27.345], ["M9", 31.160, 28.945], ["M9", 31.160, 114.545], ["M9", 31.160, 116.145], ["M9", 31.160, 117.745], ["M9", 31.160, 119.345], ["M9", 31.160, 120.945], ["M9", 31.160, 122.545], ["M9", 31.160, 124.145], ["M9", 31.160, 125.745], ["M9", 31.160, 127.345], ["M9", 31.160, 128.945], ["M9", 31.160, 214.545], ["M9", 31.160, 216.145], ["M9", 31.160, 217.745], ["M9", 31.160, 219.345], ["M9", 31.160, 220.945], ["M9", 31.160, 222.545], ["M9", 31.160, 224.145], ["M9", 31.160, 225.745], ["M9", 31.160, 227.345], ["M9", 31.160, 228.945], ["M9", 52.760, 64.545], ["M9", 52.760, 66.145], ["M9", 52.760, 67.745], ["M9", 52.760, 69.345], ["M9", 52.760, 70.945], ["M9", 52.760, 72.545], ["M9", 52.760, 74.145], ["M9", 52.760, 75.745], ["M9", 52.760, 77.345], ["M9", 52.760, 78.945], ["M9", 63.560, 64.545], ["M9", 63.560, 66.145], ["M9", 63.560, 67.745], ["M9", 63.560, 69.345], ["M9", 63.560, 70.945], ["M9", 63.560, 72.545], ["M9", 63.560, 74.145], ["M9", 63.560, 75.745], ["M9", 63.560, 77.345], ["M9", 63.560, 78.945], ["M9", 52.760, 164.545], ["M9", 52.760, 166.145], ["M9", 52.760, 167.745], ["M9", 52.760, 169.345], ["M9", 52.760, 170.945], ["M9", 52.760, 172.545], ["M9", 52.760, 174.145], ["M9", 52.760, 175.745], ["M9", 52.760, 177.345], ["M9", 52.760, 178.945], ["M9", 63.560, 164.545], ["M9", 63.560, 166.145], ["M9", 63.560, 167.745], ["M9", 63.560, 169.345], ["M9", 63.560, 170.945], ["M9", 63.560, 172.545], ["M9", 63.560, 174.145], ["M9", 63.560, 175.745], ["M9", 63.560, 177.345], ["M9", 63.560, 178.945], ["M9", 52.760, 264.545], ["M9", 52.760, 266.145], ["M9", 52.760, 267.745], ["M9", 52.760, 269.345], ["M9", 52.760, 270.945], ["M9", 52.760, 272.545], ["M9", 52.760, 274.145], ["M9", 52.760, 275.745], ["M9", 52.760, 277.345], ["M9", 52.760, 278.945], ["M9", 63.560, 264.545], ["M9", 63.560, 266.145], ["M9", 63.560, 267.745], ["M9", 63.560, 269.345], ["M9", 63.560, 270.945], ["M9", 63.560, 272.545], ["M9", 63.560, 274.145], ["M9", 63.560, 275.745], ["M9", 63.560, 277.345], ["M9", 63.560, 278.945], ["M9", 85.160, 14.545], ["M9", 85.160, 16.145], ["M9", 85.160, 17.745], ["M9", 85.160, 19.345], ["M9", 85.160, 20.945], ["M9", 85.160, 22.545], ["M9", 85.160, 24.145], ["M9", 85.160, 25.745], ["M9", 85.160, 27.345], ["M9", 85.160, 28.945], ["M9", 85.160, 114.545], ["M9", 85.160, 116.145], ["M9", 85.160, 117.745], ["M9", 85.160, 119.345], ["M9", 85.160, 120.945], ["M9", 85.160, 122.545], ["M9", 85.160, 124.145], ["M9", 85.160, 125.745], ["M9", 85.160, 127.345], ["M9", 85.160, 128.945], ["M9", 85.160, 214.545], ["M9", 85.160, 216.145], ["M9", 85.160, 217.745], ["M9", 85.160, 219.345], ["M9", 85.160, 220.945], ["M9", 85.160, 222.545], ["M9", 85.160, 224.145], ["M9", 85.160, 225.745], ["M9", 85.160, 227.345], ["M9", 85.160, 228.945], ["M9", 106.760, 64.545], ["M9", 106.760, 66.145], ["M9", 106.760, 67.745], ["M9", 106.760, 69.345], ["M9", 106.760, 70.945], ["M9", 106.760, 72.545], ["M9", 106.760, 74.145], ["M9", 106.760, 75.745], ["M9", 106.760, 77.345], ["M9", 106.760, 78.945], ["M9", 106.760, 164.545], ["M9", 106.760, 166.145], ["M9", 106.760, 167.745], ["M9", 106.760, 169.345], ["M9", 106.760, 170.945], ["M9", 106.760, 172.545], ["M9", 106.760, 174.145], ["M9", 106.760, 175.745], ["M9", 106.760, 177.345], ["M9", 106.760, 178.945], ["M9", 106.760, 264.545], ["M9", 106.760, 266.145], ["M9", 106.760, 267.745], ["M9", 106.760, 269.345], ["M9", 106.760, 270.945], ["M9", 106.760, 272.545], ["M9", 106.760, 274.145], ["M9", 106.760, 275.745], ["M9", 106.760, 277.345], ["M9", 106.760, 278.945], ["M9", 128.360, 14.545], ["M9", 128.360, 16.145], ["M9", 128.360, 17.745], ["M9", 128.360, 19.345], ["M9", 128.360, 20.945], ["M9", 128.360, 22.545], ["M9", 128.360, 24.145], ["M9", 128.360, 25.745], ["M9", 128.360, 27.345], ["M9", 128.360, 28.945], ["M9", 139.160, 14.545], ["M9", 139.160, 16.145], ["M9", 139.160, 17.745], ["M9", 139.160, 19.345], ["M9", 139.160, 20.945], ["M9", 139.160, 22.545], ["M9", 139.160, 24.145], ["M9", 139.160, 25.745], ["M9", 139.160, 27.345], ["M9", 139.160, 28.945], ["M9", 128.360, 114.545], ["M9", 128.360, 116.145], ["M9", 128.360, 117.745], ["M9", 128.360, 119.345], ["M9", 128.360, 120.945], ["M9", 128.360, 122.545], ["M9", 128.360, 124.145], ["M9", 128.360, 125.745], ["M9", 128.360, 127.345], ["M9", 128.360, 128.945], ["M9", 139.160, 114.545], ["M9", 139.160, 116.145], ["M9", 139.160, 117.745], ["M9", 139.160, 119.345], ["M9", 139.160, 120.945], ["M9", 139.160, 122.545], ["M9", 139.160, 124.145], ["M9", 139.160, 125.745], ["M9", 139.160, 127.345], ["M9", 139.160, 128.945], ["M9", 128.360, 214.545], ["M9", 128.360, 216.145], ["M9", 128.360, 217.745], ["M9", 128.360, 219.345], ["M9", 128.360, 220.945], ["M9", 128.360, 222.545], ["M9", 128.360, 224.145], ["M9", 128.360, 225.745], ["M9", 128.360, 227.345], ["M9", 128.360, 228.945], ["M9", 139.160, 214.545], ["M9", 139.160, 216.145], ["M9", 139.160, 217.745], ["M9", 139.160, 219.345], ["M9", 139.160, 220.945], ["M9", 139.160, 222.545], ["M9", 139.160, 224.145], ["M9", 139.160, 225.745], ["M9", 139.160, 227.345], ["M9", 139.160, 228.945], ["M9", 160.760, 64.545], ["M9", 160.760, 66.145], ["M9", 160.760, 67.745], ["M9", 160.760, 69.345], ["M9", 160.760, 70.945], ["M9", 160.760, 72.545], ["M9", 160.760, 74.145], ["M9", 160.760, 75.745], ["M9", 160.760, 77.345], ["M9", 160.760, 78.945], ["M9", 160.760, 164.545], ["M9", 160.760, 166.145], ["M9", 160.760, 167.745], ["M9", 160.760, 169.345], ["M9", 160.760, 170.945], ["M9", 160.760, 172.545], ["M9", 160.760, 174.145], ["M9", 160.760, 175.745], ["M9", 160.760, 177.345], ["M9", 160.760, 178.945], ["M9", 160.760, 264.545], ["M9", 160.760, 266.145], ["M9", 160.760, 267.745], ["M9", 160.760, 269.345], ["M9", 160.760, 270.945], ["M9", 160.760, 272.545], ["M9", 160.760, 274.145], ["M9", 160.760, 275.745], ["M9", 160.760, 277.345], ["M9", 160.760, 278.945], ["M9", 182.360, 14.545], ["M9", 182.360, 16.145], ["M9", 182.360, 17.745], ["M9", 182.360, 19.345], ["M9", 182.360, 20.945], ["M9", 182.360, 22.545], ["M9", 182.360, 24.145], ["M9", 182.360, 25.745], ["M9", 182.360, 27.345], ["M9", 182.360, 28.945], ["M9", 182.360, 114.545], ["M9", 182.360, 116.145], ["M9", 182.360, 117.745], ["M9", 182.360, 119.345], ["M9", 182.360, 120.945], ["M9", 182.360, 122.545], ["M9", 182.360, 124.145], ["M9", 182.360, 125.745], ["M9", 182.360, 127.345], ["M9", 182.360, 128.945], ["M9", 182.360, 214.545], ["M9", 182.360, 216.145], ["M9", 182.360, 217.745], ["M9", 182.360, 219.345], ["M9", 182.360, 220.945], ["M9", 182.360, 222.545], ["M9", 182.360, 224.145], ["M9", 182.360, 225.745], ["M9", 182.360, 227.345], ["M9", 182.360, 228.945], ["M9", 203.960, 64.545], ["M9", 203.960, 66.145], ["M9", 203.960, 67.745], ["M9", 203.960, 69.345], ["M9", 203.960, 70.945], ["M9", 203.960, 72.545], ["M9", 203.960, 74.145], ["M9", 203.960, 75.745], ["M9", 203.960, 77.345], ["M9", 203.960, 78.945], ["M9", 214.760, 64.545], ["M9", 214.760, 66.145], ["M9", 214.760, 67.745], ["M9", 214.760, 69.345], ["M9", 214.760, 70.945], ["M9", 214.760, 72.545], ["M9", 214.760, 74.145], ["M9", 214.760, 75.745], ["M9", 214.760, 77.345], ["M9", 214.760, 78.945], ["M9", 203.960, 164.545], ["M9", 203.960, 166.145], ["M9", 203.960, 167.745], ["M9", 203.960, 169.345], ["M9", 203.960, 170.945], ["M9", 203.960, 172.545], ["M9", 203.960, 174.145], ["M9", 203.960, 175.745], ["M9", 203.960, 177.345], ["M9", 203.960, 178.945], ["M9", 214.760, 164.545], ["M9", 214.760, 166.145], ["M9", 214.760, 167.745], ["M9", 214.760, 169.345], ["M9", 214.760, 170.945], ["M9", 214.760, 172.545], ["M9", 214.760, 174.145], ["M9", 214.760, 175.745], ["M9", 214.760, 177.345], ["M9", 214.760, 178.945], ["M9", 203.960, 264.545], ["M9", 203.960, 266.145], ["M9", 203.960, 267.745], ["M9", 203.960, 269.345], ["M9", 203.960, 270.945], ["M9", 203.960, 272.545], ["M9", 203.960, 274.145], ["M9", 203.960, 275.745], ["M9", 203.960, 277.345], ["M9", 203.960, 278.945], ["M9", 214.760, 264.545], ["M9", 214.760, 266.145], ["M9", 214.760, 267.745], ["M9", 214.760, 269.345], ["M9", 214.760, 270.945], ["M9", 214.760, 272.545], ["M9", 214.760, 274.145], ["M9", 214.760, 275.745], ["M9", 214.760, 277.345], ["M9", 214.760, 278.945], ["M9", 236.360, 14.545], ["M9", 236.360, 16.145], ["M9", 236.360, 17.745], ["M9", 236.360, 19.345], ["M9", 236.360, 20.945], ["M9", 236.360, 22.545], ["M9", 236.360, 24.145], ["M9", 236.360, 25.745], ["M9", 236.360, 27.345], ["M9", 236.360, 28.945], ["M9", 236.360, 114.545], ["M9", 236.360, 116.145], ["M9", 236.360, 117.745], ["M9", 236.360, 119.345], ["M9", 236.360, 120.945], ["M9", 236.360, 122.545], ["M9", 236.360, 124.145], ["M9", 236.360, 125.745], ["M9", 236.360, 127.345], ["M9", 236.360, 128.945], ["M9", 236.360, 214.545], ["M9", 236.360, 216.145], ["M9", 236.360, 217.745], ["M9", 236.360, 219.345], ["M9", 236.360, 220.945], ["M9", 236.360, 222.545], ["M9", 236.360, 224.145], ["M9", 236.360, 225.745], ["M9", 236.360, 227.345], ["M9", 236.360, 228.945], ["M9", 257.960, 64.545], ["M9", 257.960, 66.145], ["M9", 257.960, 67.745], ["M9", 257.960, 69.345], ["M9", 257.960, 70.945], ["M9", 257.960, 72.545], ["M9", 257.960, 74.145], ["M9", 257.960, 75.745], ["M9", 257.960, 77.345], ["M9", 257.960, 78.945], ["M9", 257.960, 164.545], ["M9", 257.960, 166.145], ["M9", 257.960, 167.745], ["M9", 257.960, 169.345], ["M9", 257.960, 170.945], ["M9", 257.960, 172.545], ["M9", 257.960, 174.145], ["M9", 257.960, 175.745], ["M9", 257.960, 177.345], ["M9", 257.960, 178.945], ["M9", 257.960, 264.545], ["M9", 257.960, 266.145], ["M9", 257.960, 267.745], ["M9", 257.960, 269.345], ["M9", 257.960, 270.945], ["M9", 257.960, 272.545], ["M9", 257.960, 274.145], ["M9", 257.960, 275.745], ["M9", 257.960, 277.345], ["M9", 257.960, 278.945], ["M9", 279.560, 14.545], ["M9", 279.560, 16.145], ["M9", 279.560, 17.745], ["M9", 279.560, 19.345], ["M9", 279.560, 20.945], ["M9", 279.560, 22.545], ["M9", 279.560, 24.145], ["M9", 279.560, 25.745], ["M9", 279.560, 27.345], ["M9", 279.560, 28.945], ["M9", 290.360, 14.545], ["M9", 290.360, 16.145], ["M9", 290.360, 17.745], ["M9", 290.360, 19.345], ["M9", 290.360, 20.945], ["M9", 290.360, 22.545], ["M9", 290.360, 24.145], ["M9", 290.360, 25.745], ["M9", 290.360, 27.345], ["M9", 290.360, 28.945], ["M9", 279.560, 114.545], ["M9", 279.560, 116.145], ["M9", 279.560, 117.745], ["M9", 279.560, 119.345], ["M9", 279.560, 120.945], ["M9", 279.560, 122.545], ["M9", 279.560, 124.145], ["M9", 279.560, 125.745], ["M9", 279.560, 127.345], ["M9", 279.560, 128.945], ["M9", 290.360, 114.545], ["M9", 290.360, 116.145], ["M9", 290.360, 117.745], ["M9", 290.360, 119.345], ["M9", 290.360, 120.945], ["M9", 290.360, 122.545], ["M9", 290.360, 124.145], ["M9", 290.360, 125.745], ["M9", 290.360, 127.345], ["M9", 290.360, 128.945], ["M9", 279.560, 214.545], ["M9", 279.560, 216.145], ["M9", 279.560, 217.745], ["M9", 279.560, 219.345], ["M9", 279.560, 220.945], ["M9", 279.560, 222.545], ["M9", 279.560, 224.145], ["M9", 279.560, 225.745], ["M9", 279.560, 227.345], ["M9", 279.560, 228.945], ["M9", 290.360, 214.545], ["M9", 290.360, 216.145], ["M9", 290.360, 217.745], ["M9", 290.360, 219.345], ["M9", 290.360, 220.945], ["M9", 290.360, 222.545], ["M9", 290.360, 224.145], ["M9", 290.360, 225.745], ["M9", 290.360, 227.345], ["M9", 290.360, 228.945]]

# reserved fields of the interface
[[allow]]
what = "unread_input"
names = ["rec_data[383]", "rec_data[382]", "rec_data[381]", "rec_data[380]", "rec_data[379]", "rec_data[378]", "rec_data[377]", "rec_data[376]", "rec_data[375]", "rec_data[374]", "rec_data[373]", "rec_data[372]", "edge_data[63]", "axi_wdata[31]", "axi_wdata[30]"]
reason = "reserved bits of the reconstruction and edge beats, and register data bits that no register field holds, which the Interface document defines as ignored"

[[allow]]
what = "constant_output"
names = ["out_data[255]", "out_data[254]", "out_data[253]", "out_data[252]", "out_data[251]", "out_data[250]", "out_data[249]", "out_data[248]", "out_data[247]", "out_data[246]", "out_data[245]", "out_data[244]", "out_data[243]", "out_data[242]", "axi_rresp[1]", "axi_rresp[0]"]
reason = "reserved flag bits of the output beat are driven low, and every read is answered OKAY, as the Interface document defines"

# The deblocking-disable bench drives CTRL.dbf_disable over the AXI port and compares the pictures
# with the bit at 1 and at 0
[[extra_bench]]
top = "lff_dbf_tb"
files = ["tb/lff_dbf_tb.sv"]
plusargs = ["+seed=1"]

# Goals of the 1.1 GHz grade (Specification, Clocks): the clk period, and the setup and hold
# margins over every mode and corner
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.003
