# loop_filter_front

The loop-filter front end of an 8K VVC decoder: inverse luma mapping, chroma
residual scaling and reconstruction, and luma and chroma deblocking of
reconstructed 10-bit 4:2:0 data in 64x64 VPDU order, handed bit-exact to
SAO/ALF. It is one flat ASAP7 block with eight luma lanes, nine 256x256 line
buffer macros and a 2048x39 edge store, built for 1.0 GHz at the SS corner
(0.63 V, 100 C).

![Final layout of the block, cells coloured by unit](doc/figures/layout.png)

The picture shows the final layout of run r14, drawn by `make picture
PICTURE_RUN=r14`. The standard cells are coloured by the top-level unit they
belong to, the ten macros are outlined and named by role, and the pins are
marked on their edges, with the clock entry at the north-east corner. Fill,
tap and edge cells and all wires are left out. U2 (L4, L5, C2) stands at the
west end of the north row above the vertical pass, U0 (C0, L0, L1) east of it
above the horizontal pass, U1 (L2, L3, C1) in the south row, and the edge
store upright in the south-east corner. The input, LMCS, chroma, tables and
AXI units share the south-west corner. The routed wires of the same layout
are drawn in `runs/r14-layout.png`.

Synthesis flattens the design, so only registers, clock gates and macros keep
their unit in the instance name. Every other cell is given the unit that most
of its neighbours belong to, with scan, clock and high-fanout nets left out.
In a trial on the r09 layout, 1,857 of 2,000 registers (93%) whose names were
hidden got their own unit back. The 735 cells shown as not attributed are
mostly buffers and inverters that connect only through such nets.

## Targets and results

The block is **signed off and released as 1.0**: the whole sign-off run r14
(`make signoff` from an empty build, layout and views of commit ed99663, RTL of
commit b3c703b, record committed as 52d4106) ended SIGNOFF PASS with 28 checks
passed and none open, the project's own checks passed on the same build, and
the release run on that build (`make release`, commit 52d4106) ended SIGNOFF
PASS with 29 checks passed, its figures matching the record (17 of 17). CI passed on a
clean clone of commit 52d4106 with an empty HOME. Figures come from run r14
unless the table names another run; the records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench against the model, 9 runs | all pass | pass, 13 of 13 bench items | r14 sign-off `bench` |
| Throughput, `luma_per_lane_cycle` | at least 1.0 | 1.0000 (whole two-cycle slots) | r14 sign-off `bench` (workload) |
| Chroma scale latency | at most 6 cycles | 4 | r14 sign-off `bench` (workload) |
| Picture gap | at most 19,467 cycles | 424 (workload); 4,144 for 7,680-wide pictures (own bench) | r14 sign-off `bench`; bench README |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20; six survivors, each listed with its reason in `tb/README.rst` | r14 sign-off `mutants` |
| Coverage, lines / branches | at least 90% each | 99.6% / 99.4% | r14 sign-off `coverage` (figures read from the release run of the same build) |
| Cells | about 50,000 planned | 106,937 synthesized, 119,154 placed, 125,414 in the final layout; planned size corrected | r14 |
| Starting / final utilization, aspect | 53%, within 1.5:1 | 52.8% / 57.1%, 289.17 x 289.17 um core | r14 floorplan check |
| Die area goal | at most 86,200 um2 | 86,136.4 um2 | r14 sign-off `goals` |
| SLVT share of cells | at most 25% | 12.1% of the final cells | r14 floorplan check |
| Insertion delay / skew, clk | 350 ps / 80 ps | 327.5 ps / 50.2 ps at SS, extracted | r14 clock report |
| Insertion delay / skew, axi_clk | 350 ps / 80 ps | 301.6 ps / 17.0 ps at SS, extracted | r14 clock report |
| Skew on crossing paths (capture minus launch) | reported | clk to axi_clk -60.0 to +2.1 ps, axi_clk to clk -73.8 to +20.6 ps | r14 clock report |
| Stall-path slack at SS | reported | +187.7 ps, extracted | r14 clock report |
| scan_en tree | a few levels | 9 cells from the port to the deepest SE pin; arrival 3,021.2 ps in shift mode, slack 2,119.5 ps | r14 clock report |
| Setup slack, all modes and corners | at least 0 | +32.9 ps | r14 sign-off `slack` |
| Hold slack, all modes and corners | at least 0 | +7.5 ps | r14 sign-off `slack` |
| Global route overflow | none | 0 gcell edges (stage limit 0) | r14 route stage |
| Router markers | none | 0 | r14 route stage |
| Hold buffers | reported | 5,276 (r09: about 9,000) | r14 route stage |
| Equivalence, routed netlist to RTL | proved | proved after both resets (own job, every x of the reference free) and by sign-off `equiv` | r14 |
| Scan flush, 16 chains | all pass | 16 of 16 on the routed netlist | r14 |
| DRC, LVS (metal traced to cell pins) | clean | clean; DRC on 180 of 900 sampled windows | r14 sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | VDD 1.22% (8.5 mV), VSS 1.08% (7.6 mV); r09: VDD 2.97%, VSS 3.95% | r14 sign-off `ir` (figures read from the release run of the same build) |
| Power, functional workload | reported | 118.6 mW, SRAM power from their stated figures | r14 sign-off `power` |
| Views read back, model against block | 2 ps | all 15 views read; at most 0.88 ps | r14 `check-views` |
| Stand-alone view SDC against the flow's | 0.5 ps | at most 0.08 ps | r14 `check-views` |
| Sign-off (all checks) | SIGNOFF PASS | SIGNOFF PASS, 28 passed, none open; release run SIGNOFF PASS, 29 passed | r14 |

## What is closed and what is open

Closed: the specification with its Interface document and Design review
table, the reference model, the RTL, the self-checking testbench with
coverage and mutants, constraints for both modes, and the flow from synthesis
through floorplan, power grid, scan, placement, clock tree, routing and GDS,
signed off by run r14. The routed netlist is proved equal to the RTL, the scan
flush passes through all 16 chains of it, and the hand-off views (GDS,
abstract LEF, Liberty at SS, TT and FF each from a session of its own,
netlist, SPEF, and SDC of both modes that source no file) are built by `make
views` and read back by `make check-views`. The integration notes describe
them.

Open, each with its reason in the run records:

- The scan_en tree is 9 cells deep, not the five levels the flow builds,
  because repair resizes and buffers it. A do-not-touch tree kept five levels
  but left one or two global-route edges over capacity at L5's west pin edge
  (run r14), so it waits for a floorplan change there.
- Hold repair: the port class (1,987 buffers) is not analysed path by path;
  the minimum input budget of 0 ps counts from the mean clock arrival, and
  its first registers sit at the west edge, a likely cause that was not
  measured. The route stage's repair took
  2,987 buffers for 126 endpoints that were at most 5 ps under its margin.
- Equivalence is proved from the state after both resets, not from power-up;
  the full-adder cell is barred in synthesis; the sign-off bench runs without
  the slot-table assertions, which the project's own bench enables; and the
  SRAM views are typical only, so their timing, power and the drop figures are
  estimates.
- Mutant 97 is shown harmless by a probe, not by a proof.
- The `scan_in` and `scan_out` pins of a chain stand about 10.4 um apart in
  height, against the specification's same height.
- OpenROAD and the layout tool give port slacks up to 15.4 ps apart under the
  same view SDC; the read-back compares within the layout tool only.
- The DRC deck ran on 180 of the die's 900 windows, as the sign-off command
  draws them.

## Release 1.0

Release 1.0 is commit 52d4106. The commits after it change only documents.
Its build passed the whole sign-off with its record (run r14) and the release
run, and its views are the hand-off:

| View | File in `build/flow/views/` |
|---|---|
| Layout | `loop_filter_front.gds` (SRAM cells empty: the kit has no SRAM layout) |
| Abstract | `loop_filter_front.lef` |
| Timing model | `loop_filter_front_ss.lib`, `_tt.lib`, `_ff.lib`, one session a corner |
| Netlist | `loop_filter_front.v`, routed, without fill and tap cells |
| Parasitics | `loop_filter_front_ss.spef`, `_tt.spef`, `_ff.spef` |
| Constraints | `loop_filter_front_func_<corner>.sdc`, `loop_filter_front_shift_<corner>.sdc`, stand-alone |

To rebuild them, check out the release commit and run `make signoff` (layout,
views, the recorded sign-off and the project's checks), then `make release`.
Builds repeat at a fixed thread count: the signed-off layout and a trial build
of the same flow gave the same figures to the last digit printed (run r14).
`doc/integration.rst` tells the integration how to use the views. The items
left open are listed above, each with its figure and cause; none stops
sign-off.

## RTL freeze

The RTL is frozen at commit b3c703b, the last change to `rtl/`. From here on an
RTL change needs a reason from a report, a review row or a failing test, named
in its commit message. Coverage runs in CI through the sign-off command's
`coverage` check.

## Running it

    make ci

runs what CI runs: the model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the bench with the slot-table assertions,
synthesis, floorplan and placement, the equivalence check of the placed
netlist, the early sign-off checks, the floorplan and scan check, and the
four-state reset check.

    make signoff

rebuilds the layout from a clean checkout to GDS (about 5 minutes at 8
threads) and the hand-off views, runs the sign-off command with `--record`
(2 hours at `-j 6` in run r14), then the floorplan check of the final
layout, the views read-back, the equivalence of the routed netlist, the clock
report and the scan flush.

    make picture PICTURE_RUN=r14

draws the final layout in `$(BUILD)/final` twice: the cells by unit into
`doc/figures/layout.png` and the routed wires into `runs/r14-layout.png`.

    make release

runs the sign-off command with the release bars on the same build, after a
recorded `make signoff` whose record is committed; the command refuses the two
together.
`UNIT_PICTURE` and `WIRE_PICTURE` set other paths.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Verilator, Python 3 with NumPy and pytest, OpenROAD and KLayout for pictures
and the GDS, and the synthesis, place-and-route, simulation and equivalence
tools described in `tools/` (its README lists their versions and which one
runs each step).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/sim/` holds simulation models of the macros and the clock gate |
| `tb/` | the testbench, the four-state reset check and the scan flush |
| `model/` | the reference model, its generator and tests |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and view scripts |
| `tools/` | tool commands, the synthesis script and the router's own checks |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and `signoff.csv` |
