# loop_filter_front

The loop-filter front end of an 8K VVC decoder: inverse luma mapping, chroma
residual scaling and reconstruction, and luma and chroma deblocking of
reconstructed 10-bit 4:2:0 data in 64x64 VPDU order, handed bit-exact to
SAO/ALF. It is one flat ASAP7 block with eight luma lanes, nine 256x256 line
buffer macros and a 2048x39 edge store, built for 1.0 GHz at the SS corner
(0.63 V, 100 C).

![Final layout of the block, cells coloured by unit](doc/figures/layout.png)

The picture shows the final layout of run r18, drawn by `make picture
PICTURE_RUN=r18`. The standard cells are coloured by the top-level unit they
belong to, the ten macros are outlined and named by role, and the pins are
marked on their edges, with the clock entry at the north-east corner. The black
lines join each cell of the first six levels of the `clk` tree to its driver,
so the trunk can be followed from the entry to a hub near the core's centre.
Fill, tap and edge cells and the routed wires are left out. U2 (C2, L4, L5)
stands at the west end of the north row above the vertical pass, with C2 facing
a channel of its own at the core's west edge, U0 (C0, L0, L1) east of it above
the horizontal pass, U1 (L2, L3, C1) in the south row, and the edge store
upright in the south-east corner. The input, LMCS, chroma, tables and AXI units
share the south-west corner. The routed wires of the same layout are drawn in
`runs/r18-layout.png`.

Synthesis flattens the design, so only registers, clock gates and macros keep
their unit in the instance name. Every other cell is given the unit that most
of its neighbours belong to, with scan, clock and high-fanout nets left out.
In a trial on the r09 layout, 1,857 of 2,000 registers (93%) whose names were
hidden got their own unit back. The 650 cells shown as not attributed are
mostly buffers and inverters that connect only through such nets.

## Targets and results

Run r18 (`make signoff` from a clean checkout of commit 61b1b0c, RTL of commit
b3c703b) ended **SIGNOFF PASS** with 28 checks passed and none open (record
commit 4b17c2f). The release run on the same build (the sign-off command with `--release`, as `make release` runs it, at commit 4b17c2f) ended SIGNOFF PASS with 29 checks passed and the record matched (17 of 17), so the block is **released as 1.2**. CI passed on a clean clone of commit eaf4d22 with an empty HOME (about 9 minutes). Hold, setup, the 15 ps crossing tolerance, the clock
insertion delay and skew, the five-level `scan_en` tree and the hold-buffer
count meet their targets; power, clock power, cell area and global-route
overflow miss theirs and are listed below. Figures come from run r18 unless the
table names another run; the records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench against the model, 9 runs | all pass | pass, 13 of 13 bench items | r18 sign-off `bench` |
| Throughput, `luma_per_lane_cycle` | at least 1.0 | 1.0000 (whole two-cycle slots) | r18 sign-off `bench` (workload) |
| Chroma scale latency | at most 6 cycles | 4 | r18 sign-off `bench` (workload) |
| Picture gap | at most 19,467 cycles | 424 (workload); 4,144 for 7,680-wide pictures (own bench) | r18 sign-off `bench`; bench README |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20; the same six survivors as in r14, each listed with its reason in `tb/README.rst` | r18 sign-off `mutants` |
| Coverage, lines / branches | at least 90% each | 99.6% / 99.4% | r18 sign-off `coverage` |
| Cells | about 50,000 planned | 106,021 synthesized, 123,721 in the final layout; planned size corrected | r18 |
| Final cells | at most r17's 123,592 plus the added hold buffers (690) | 123,721 | r18 |
| Cell area | at most r17's 18,706.8 um2 plus the added hold buffers (48.4 um2) | 18,877.7 um2, **missed** by 122.5 um2 | r18 |
| Starting / final utilization, aspect | 53%, within 1.5:1 | 52.7% / 57.0%, 289.17 x 289.17 um core | r18 floorplan check |
| Die area goal | at most 86,200 um2 | 86,136.4 um2 | r18 sign-off `goals` |
| SLVT share of cells | at most 25% | 16.7% of the final cells and taps | r18 floorplan check |
| Insertion delay / skew, clk | 335 ps / 60 ps (limits 350 / 80) | 321.4 ps / 54.5 ps at SS, extracted (r17: 346.6 / 60.7) | r18 clock report |
| Insertion delay / skew, axi_clk | 350 ps / 80 ps | 295.0 ps / 22.9 ps at SS, extracted | r18 clock report |
| Crossing tolerance between clk and axi_clk at the pins | 15 ps either way, timed | timed as inter-clock uncertainty in both modes; every crossing meets setup and hold at sign-off | r18 sign-off `slack` |
| Stall-path slack at SS | reported | +195.1 ps, extracted | r18 clock report |
| scan_en tree | five levels | 5 cells from the port to the deepest SE pin; arrival 2,726.0 ps in shift mode, slack 2,391.5 ps | r18 clock report |
| Setup slack, all modes and corners | at least +15 ps | +24.8 ps (flow, extracted: +19.1 ps) | r18 sign-off `slack` |
| Hold slack, FF and SS, both modes | at least +3 ps | +4.1 ps at FF, +16.0 ps at SS | r18 sign-off `slack` |
| Design rules: slew 320 ps data, 120 ps clock; fanout 64 | met | met, 19 of 19 | r18 sign-off `electrical` |
| Global route overflow | none | 4 gcell edges one track over, at L5's west pin edge, **missed**; the route stage lets up to five through | r18 route stage |
| Router markers | none | 0 after routing and after every ECO round | r18 route and ECO stages |
| Hold buffers | at most 2,600 | 1,726 (crossing 695, other 187, port 659, scan 185) | r18 ECO stage |
| ECO stage on planted faults | each mended | **failed** in the record run on an end that the planting left at +2.2 ps; with the planting mended, 8 hold and 1 setup fault mended on the same layout | r18 `eco-fault` |
| Equivalence, routed netlist to RTL | proved | proved after both resets (own job) and by sign-off `equiv` | r18 |
| Scan flush, 16 chains | all pass | 16 of 16 on the routed netlist | r18 |
| scan_in and scan_out heights | same height | same height for each chain | r18 floorplan check |
| DRC, LVS (metal traced to cell pins) | clean | clean, 0 violations on 180 of 900 sampled windows; LVS clean | r18 sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | VDD 1.20% (8.4 mV), VSS 1.29% (9.0 mV) | r18 sign-off `ir` |
| Power, functional workload | less than r14's 118.6 mW | 121.5 mW, **missed**; best signed-off figure r17's 118.7 mW; listed in `signoff/pending` | r18 sign-off `power` |
| Clock power, functional workload | at most r14's 9.2 mW | 9.85 mW, **missed** | r18 sign-off `power` |
| Views read back, model against block | 2 ps | all 15 views read; at most 1.21 ps | r18 `check-views` |
| Stand-alone view SDC against the flow's | 0.5 ps | at most 0.09 ps | r18 `check-views` |
| Sign-off (all checks) | SIGNOFF PASS | SIGNOFF PASS, 28 passed, none open; release run SIGNOFF PASS, 29 passed, record 17 of 17 | r18 |

## What is closed and what is open

Closed: the specification with its Interface document and Design review
table, the reference model, the RTL, the self-checking testbench with
coverage and mutants, constraints for both modes with design-rule limits and
the crossing tolerance, and the flow from synthesis through floorplan, power
grid, scan, placement, clock tree, routing, the ECO stage and GDS, signed off
by run r18. Hold is repaired once, on extracted wires, in the ECO stage
(`flow/eco.tcl`), to an aim and floor derived from the flow's offset over the
sign-off (`runs/hold-offsets.rst`); the stage also sizes up the drivers of
clock nets over their slew limit, removes hold buffers that prove spare and
sizes down cells with setup slack to spare, and `make eco-fault` shows it
mending planted faults. The routed netlist is proved equal to the RTL, the
scan flush passes through all 16 chains of it, and the hand-off views (GDS,
abstract LEF, Liberty at SS, TT and FF each from a session of its own,
netlist, SPEF, and SDC of both modes that source no file) are built by `make
views` and read back by `make check-views`. The integration notes describe
them.

Open, each with its reason in the run records:

- Power at the workload is 121.5 mW, 2.9 mW above release 1.0, against the
  target of less, and the clock power 9.85 mW against 9.2 mW (run r18). The
  new north row puts C2 at the core's west edge and spreads U2's registers, so
  the design has 6% more wire and the clock tree 9% more, and the hold floor
  and crossing tolerance added 690 hold buffers. The tree itself no longer has
  BUFx24 cells (r17: 134) and reaches its last register 25 ps earlier. Of the
  attempts on power (hold repair on extracted wires and sizing down in r17,
  the tree's root cells in r18), none reached the target; the best signed-off
  figure is r17's 118.7 mW. The item stands in `signoff/pending`.
- Cell area is 122.5 um2 over r17's plus the added hold buffers, from the same
  longer wires.
- Four global-route edges stay one track over at L5's west pin edge: C0's read
  data goes to capture registers that the placer puts in the L4/L5 channel,
  and L5's to registers east of C0, so both cross L5 on M6 (run r18). Five
  floorplans were tried; the route stage lets up to five such edges into
  detailed routing, which leaves no marker.
- The ECO stage's planted-fault check failed in the record run on an end that
  the planting had left at +2.2 ps, not a fault; the planting now lists only
  ends that miss once routed, and passed on a build of the same layout.
- The port hold class keeps 659 of the 1,726 hold buffers. Its cause is
  measured (run r16): the input budgets count from the reference register's
  early clock arrival and the check takes the capture register's late one,
  with no credit for a shared clock path.
- Equivalence is proved from the state after both resets, not from power-up;
  the full-adder cell is barred in synthesis; the sign-off bench runs without
  the slot-table assertions, which the project's own bench enables; and the
  SRAM views are typical only, so their timing, power and the drop figures are
  estimates.
- Mutant 97 is shown harmless by a probe, not by a proof.
- The DRC deck ran on 180 of the 900 windows of the die, as the sign-off command
  draws them.
- The free sites now hold the kit's DECAP cells beside the clock cells, in the
  densest register bins and along the macros' supply edges, by the rule in the
  specification's Decoupling fill section (run decap: 36,677 cells, 8,189.1 um2,
  25.9% of the free sites). The kit has no Liberty view of them, so their
  capacitance and leakage are in neither the timing nor the power and IR drop
  figures. The final stage counts them in `$(BUILD)/final/decap.txt`. Release
  1.2 has no decaps, and the layout with them has had only the DRC and LVS
  checks of the sign-off, not a whole run.

## Releases

Release 1.2 is commit 4b17c2f, which records run r18; its layout and views
are those of commit 61b1b0c, since the commit between adds only the record. Release 1.1 is commit 243f14d (run r17,
layout of commit 6eacc3b), and release 1.0 is commit 52d4106 (run r14).

| Figure | Release 1.0 (r14, commit 52d4106) | Release 1.1 (r17, commit 243f14d) | Release 1.2 (r18, commit 4b17c2f) |
|---|---|---|---|
| Setup slack, worst mode and corner | +32.9 ps | +36.6 ps | +24.8 ps |
| Hold slack, worst mode and corner | +7.5 ps | +0.1 ps | +4.1 ps (FF), +16.0 ps (SS) |
| Crossing tolerance timed at the pins | none | none | 15 ps each way |
| Hold buffers | 5,276 | 1,036 | 1,726 |
| Final cells | 125,414 | 123,592 | 123,721 |
| Cell area | 18,951.4 um2 | 18,706.8 um2 | 18,877.7 um2 |
| SLVT share (cells and taps) | 12.1% | 9.1% | 16.7% |
| Power, workload, TT | 118.6 mW | 118.7 mW | 121.5 mW |
| Clock power, workload, TT | 9.2 mW | 9.7 mW | 9.85 mW |
| IR drop VDD / VSS | 1.22% / 1.08% | 1.05% / 1.02% | 1.20% / 1.29% |
| clk insertion / skew, SS | 327.5 / 50.2 ps | 346.6 / 60.7 ps | 321.4 / 54.5 ps |
| axi_clk insertion / skew, SS | 301.6 / 17.0 ps | 299.7 / 12.4 ps | 295.0 / 22.9 ps |
| scan_en depth | 9 | 11 | 5 |
| Global-route edges over | 0 | 0 | 4, one track each |
| Sign-off | SIGNOFF PASS, release PASS | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) |

The views of each release are in `build/flow/views/` after a build of its
commit:

| View | File in `build/flow/views/` |
|---|---|
| Layout | `loop_filter_front.gds` (SRAM cells empty: the kit has no SRAM layout) |
| Abstract | `loop_filter_front.lef` |
| Timing model | `loop_filter_front_ss.lib`, `_tt.lib`, `_ff.lib`, one session a corner |
| Netlist | `loop_filter_front.v`, routed, without fill, decap and tap cells |
| Parasitics | `loop_filter_front_ss.spef`, `_tt.spef`, `_ff.spef` |
| Constraints | `loop_filter_front_func_<corner>.sdc`, `loop_filter_front_shift_<corner>.sdc`, stand-alone |

To rebuild a release, check out its commit (52d4106 for 1.0, 243f14d for 1.1,
4b17c2f for 1.2) with `build/` empty, and run `make signoff` (layout, views,
the recorded sign-off and the project's checks), then `make release`. Builds
repeat at a fixed thread count: the layout of this run's commit, built twice at
8 threads, gave the same ECO report line for line. `doc/integration.rst` tells
the integration how to use the views.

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

rebuilds the layout from a clean checkout to GDS (about 6 minutes at 8
threads, the ECO stage included) and the hand-off views, runs the sign-off
command with `--record` (1 h 25 min with the project's checks at `-j 6` in run r18), then the
floorplan check of the final layout, the views read-back, the equivalence of
the routed netlist, the clock report, the scan flush and the ECO stage's
planted-fault check.

    make eco
    make eco-fault

run the ECO stage on the routed layout, and run it again on an unchanged copy
of its output (which it must keep as it is) and on a copy with planted hold and
setup faults (which it must mend). `make port-slacks` times the views port by
port in the layout tool and in OpenROAD. `make hold-offsets` compares the
flow's hold slack with the sign-off's on the sign-off's 200 worst ends of each
mode and corner, `make clock-levels` reads both clock trees level by level,
and `make congestion` gives the router's reading of the tightest area.

    make metal-eco EDITS=FILE
    make equivalence-metal
    make check-base-layers BASE=build/flow/final CHANGED=build/metal-eco/final

apply a metal-only change, written as an edit list, to the final layout in
`build/metal-eco`, prove its netlist equal to the RTL and check that no layer
below M1 and no cell has changed. The specification describes the edit list
under Metal-only changes, and the sign-off command judges the changed folder
with `-D build=build/metal-eco`.

    make picture PICTURE_RUN=r18

draws the final layout in `$(BUILD)/final` twice: the cells by unit, with the
`clk` tree's first six levels, into `doc/figures/layout.png` and the routed
wires into `runs/r18-layout.png`.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and view scripts |
| `tools/` | tool commands, the synthesis script and the router's own checks |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and `signoff.csv` |
