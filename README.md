# loop_filter_front

The loop-filter front end of an 8K VVC decoder: inverse luma mapping, chroma
residual scaling and reconstruction, and luma and chroma deblocking of
reconstructed 10-bit 4:2:0 data in 64x64 VPDU order, handed bit-exact to
SAO/ALF. It is one flat ASAP7 block with eight luma lanes, nine 256x256 line
buffer macros and a 2048x39 edge store, built for 1.0 GHz at the SS corner
(0.63 V, 100 C).

![Final layout of the block, cells coloured by unit](doc/figures/layout.png)

The picture shows the final layout of run r17, drawn by `make picture
PICTURE_RUN=r17`. The standard cells are coloured by the top-level unit they
belong to, the ten macros are outlined and named by role, and the pins are
marked on their edges, with the clock entry at the north-east corner. Fill,
tap and edge cells and all wires are left out. U2 (L4, L5, C2) stands at the
west end of the north row above the vertical pass, U0 (C0, L0, L1) east of it
above the horizontal pass, U1 (L2, L3, C1) in the south row, and the edge
store upright in the south-east corner. The input, LMCS, chroma, tables and
AXI units share the south-west corner. The routed wires of the same layout
are drawn in `runs/r17-layout.png`.

Synthesis flattens the design, so only registers, clock gates and macros keep
their unit in the instance name. Every other cell is given the unit that most
of its neighbours belong to, with scan, clock and high-fanout nets left out.
In a trial on the r09 layout, 1,857 of 2,000 registers (93%) whose names were
hidden got their own unit back. The 714 cells shown as not attributed are
mostly buffers and inverters that connect only through such nets.

## Targets and results

The block is **signed off and released as 1.1**: the whole sign-off run r17 (`make
signoff` from a clean checkout of commit 6eacc3b, RTL of commit b3c703b) ended
SIGNOFF PASS with 28 checks passed and none open (record commit 243f14d), and
the project's own checks passed on the same build, among them the ECO stage's
planted-fault check. The release run on that build (the sign-off command with
`--release`, as `make release` runs it, at commit 243f14d) ended SIGNOFF PASS
with 29 checks passed, its figures matching the record (17 of 17). CI passed on a clean clone of commit 6eacc3b with an empty
HOME (10 min 52 s). Figures come from run r17 unless the table names another
run; the records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench against the model, 9 runs | all pass | pass, 13 of 13 bench items | r17 sign-off `bench` |
| Throughput, `luma_per_lane_cycle` | at least 1.0 | 1.0000 (whole two-cycle slots) | r17 sign-off `bench` (workload) |
| Chroma scale latency | at most 6 cycles | 4 | r17 sign-off `bench` (workload) |
| Picture gap | at most 19,467 cycles | 424 (workload); 4,144 for 7,680-wide pictures (own bench) | r17 sign-off `bench`; bench README |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20; the same six survivors as in r14, each listed with its reason in `tb/README.rst` | r17 sign-off `mutants` |
| Coverage, lines / branches | at least 90% each | 99.6% / 99.4% | r17 sign-off `coverage` |
| Cells | about 50,000 planned | 109,411 synthesized, 122,351 placed, 123,592 in the final layout (r14: 125,414); planned size corrected | r17 |
| Cell area | less than r14 | 18,706.8 um2 (r14: 18,951.4 um2) | r17 |
| Starting / final utilization, aspect | 53%, within 1.5:1 | 52.9% / 56.8%, 289.17 x 289.17 um core | r17 floorplan check |
| Die area goal | at most 86,200 um2 | 86,136.4 um2 | r17 sign-off `goals` |
| SLVT share of cells | at most 25% | 9.1% of the final cells and taps (r14: 12.1%) | r17 floorplan check |
| Insertion delay / skew, clk | 350 ps / 80 ps | 346.6 ps / 60.7 ps at SS, extracted | r17 clock report |
| Insertion delay / skew, axi_clk | 350 ps / 80 ps | 299.7 ps / 12.4 ps at SS, extracted | r17 clock report |
| Skew on crossing paths (capture minus launch) | reported | clk to axi_clk -53.5 to -4.7 ps, axi_clk to clk -82.9 to +21.2 ps | r17 clock report |
| Stall-path slack at SS | reported | +162.0 ps, extracted | r17 clock report |
| scan_en tree | a few levels | 11 cells from the port to the deepest SE pin; arrival 2,781.3 ps in shift mode, slack 2,370.2 ps | r17 clock report |
| Setup slack, all modes and corners | at least +15 ps | +36.6 ps (flow, extracted: +31.5 ps) | r17 sign-off `slack` |
| Hold slack, all modes and corners | above 0 | +0.1 ps at FF, on a scan shift path that the flow reads at +2.2 ps; the flow's 1 ps floor does not cover that offset (open) | r17 sign-off `slack` |
| Design rules: slew 320 ps data, 120 ps clock; fanout 64 | met | met, 19 of 19; three SRAM clock feeds of up to 185 ps got a repeater in the ECO stage | r17 sign-off `electrical` |
| Global route overflow | none | 0 gcell edges (stage limit 0) | r17 route stage |
| Router markers | none | 0 after routing and after every ECO round | r17 route and ECO stages |
| Hold buffers | at most 2,600 | 1,036 (r14: 5,276); by class in the run record | r17 ECO stage |
| ECO stage on planted faults | each mended | kept a clean layout as it is; mended 5 planted hold faults (-1.4 to -2.8 ps) and a setup fault of -29.6 ps with 8 cells added and 2 resized | r17 `eco-fault` |
| Equivalence, routed netlist to RTL | proved | proved after both resets (own job, every x of the reference free) and by sign-off `equiv` | r17 |
| Scan flush, 16 chains | all pass | 16 of 16 on the routed netlist | r17 |
| scan_in and scan_out heights | same height | same height for each chain (0 nm apart) | r17 floorplan check |
| DRC, LVS (metal traced to cell pins) | clean | clean, 0 violations on 180 of 900 sampled windows; LVS clean | r17 sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | VDD 1.05% (7.4 mV), VSS 1.02% (7.2 mV) | r17 sign-off `ir` |
| Power, functional workload | less than r14 | 118.7 mW (r14: 118.6 mW), missed: the clock tree took 0.5 mW more and the hold buffers gave back 0.3 mW; listed in `signoff/pending` | r17 sign-off `power` |
| Views read back, model against block | 2 ps | all 15 views read; at most 1.11 ps | r17 `check-views` |
| Stand-alone view SDC against the flow's | 0.5 ps | at most 0.08 ps | r17 `check-views` |
| Sign-off (all checks) | SIGNOFF PASS | SIGNOFF PASS, 28 passed, none open; release run SIGNOFF PASS, 29 passed, record 17 of 17 | r17 |

## What is closed and what is open

Closed: the specification with its Interface document and Design review
table, the reference model, the RTL, the self-checking testbench with
coverage and mutants, constraints for both modes with design-rule limits, and
the flow from synthesis through floorplan, power grid, scan, placement, clock
tree, routing, the ECO stage and GDS, signed off by run r17. Hold is repaired
once, on extracted wires, in the ECO stage (`flow/eco.tcl`), which also puts a
repeater on long clock feeds, removes hold buffers that prove spare and sizes
down cells with setup slack to spare; `make eco-fault` shows it mending planted
faults. The routed netlist is proved equal to the RTL, the scan flush passes
through all 16 chains of it, and the hand-off views (GDS, abstract LEF,
Liberty at SS, TT and FF each from a session of its own, netlist, SPEF, and
SDC of both modes that source no file) are built by `make views` and read
back by `make check-views`. The integration notes describe them, and explain
the port slacks that OpenROAD and the layout tool give apart (run r15): the
layout tool times two inputs of a gate on one net as switching together, so
the models it writes are the pessimistic figures.

Open, each with its reason in the run records:

- The scan_en tree is 11 cells deep (r14: 9), not the five levels the flow
  builds, because repair resizes and buffers it. A do-not-touch tree kept five
  levels, and the hold buffers no longer stand at L5's west pin edge, but it
  left one global-route edge over capacity at the south-west corner of L0
  (run r17). No floorplan change was made there.
- The port hold class keeps 653 of the 1,036 hold buffers. Its cause is
  measured (run r16): the input budgets count from the reference register's
  early clock arrival and the check takes the capture register's late one,
  with no credit for a shared clock path, so the 5% derates open 32 ps at FF.
  Clocking the port registers early moved the misses onto the paths leaving
  them, and the budgets of the specification stay as they are. The crossing
  fix of run r16 overflowed global routing on this flow and is not used.
- Sizing down in the ECO stage gave only 7.4 um2: resizing by the timer's
  figures broke setup once the nets were routed again, and the bounds that
  hold it leave 272 cells resized.
- Power at the workload is 118.7 mW, 0.1 mW above release 1.0, against the
  target of less. The 4,240 fewer hold buffers took 0.3 mW off, since the
  paths they padded switch little, and the clock tree of this layout took
  0.5 mW more (run r17). The tree grew because the constraints' 120 ps
  clock-network limit makes the tree builder size for it (134 BUFx24 against
  47 in r14); without that line the tree stage took 8, but global routing
  left one edge over capacity at L5's west pin edge, so that build was not
  routed. Of three attempts (hold repair on extracted wires, sizing down, the
  clock limit), none reached the target. The item stands in
  `signoff/pending`.
- Hold passes at sign-off by 0.1 ps. The ECO stage's 1 ps floor came from
  r14, where flow and sign-off agreed to 0.1 ps; on r17 the sign-off read a
  scan shift path 2.2 ps below the flow. A build aimed at 4 ps with a 3 ps
  floor took 1,223 hold buffers and was not signed off. For the same reason
  the crossings leave `axi_clk` only 2.1 ps before and 9.1 ps after `clk` at
  the pins (r14: 18.3 and 57.5 ps).
- clk's insertion delay at SS is 346.6 ps, 3.4 ps under the 350 ps limit.
- Equivalence is proved from the state after both resets, not from power-up;
  the full-adder cell is barred in synthesis; the sign-off bench runs without
  the slot-table assertions, which the project's own bench enables; and the
  SRAM views are typical only, so their timing, power and the drop figures are
  estimates.
- Mutant 97 is shown harmless by a probe, not by a proof.
- The DRC deck ran on 180 of the 900 windows of the die, as the sign-off command
  draws them.

## Release 1.1

Release 1.1 is commit 243f14d, which records run r17; its
layout and views are those of commit 6eacc3b, since the commits between change
only documents. Release 1.0 is commit 52d4106 (run r14).

| Figure | Release 1.0 (r14, commit 52d4106) | Release 1.1 (r17, commit 243f14d) |
|---|---|---|
| Setup slack, worst mode and corner | +32.9 ps | +36.6 ps |
| Hold slack, worst mode and corner | +7.5 ps | +0.1 ps |
| Hold buffers | 5,276 | 1,036 |
| Final cells | 125,414 | 123,592 |
| Cell area | 18,951.4 um2 | 18,706.8 um2 |
| SLVT share (cells and taps) | 12.1% | 9.1% |
| Power, workload, TT | 118.6 mW | 118.7 mW |
| IR drop VDD / VSS | 1.22% / 1.08% | 1.05% / 1.02% |
| clk insertion / skew, SS | 327.5 / 50.2 ps | 346.6 / 60.7 ps |
| axi_clk insertion / skew, SS | 301.6 / 17.0 ps | 299.7 / 12.4 ps |
| scan_en depth | 9 | 11 |
| scan_in / scan_out height apart | about 10.4 um | 0 |
| Design-rule limits in the constraints | none | slew 320 / 120 ps, fanout 64 |
| Sign-off | SIGNOFF PASS, release PASS | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) |

The views of each release are in `build/flow/views/` after a build of its
commit:

| View | File in `build/flow/views/` |
|---|---|
| Layout | `loop_filter_front.gds` (SRAM cells empty: the kit has no SRAM layout) |
| Abstract | `loop_filter_front.lef` |
| Timing model | `loop_filter_front_ss.lib`, `_tt.lib`, `_ff.lib`, one session a corner |
| Netlist | `loop_filter_front.v`, routed, without fill and tap cells |
| Parasitics | `loop_filter_front_ss.spef`, `_tt.spef`, `_ff.spef` |
| Constraints | `loop_filter_front_func_<corner>.sdc`, `loop_filter_front_shift_<corner>.sdc`, stand-alone |

To rebuild a release, check out its commit (52d4106 for 1.0, 243f14d for 1.1)
with `build/` empty, and run `make signoff` (layout, views, the recorded
sign-off and the project's checks), then `make release`. Builds repeat at a
fixed thread count: the layout of commit 52d4106, built again on this
machine at 4 threads while run r17 ran, gave r14's 125,414 cells, 18,951.4
um2, +17.2 ps setup and +7.6 ps hold at routing, and the same 5,276 hold
buffers by class. `doc/integration.rst` tells the integration how to use the
views. The items left open are listed above; none stops sign-off.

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
command with `--record` (1 h 51 min with the project's checks at `-j 6` in run r17), then the
floorplan check of the final layout, the views read-back, the equivalence of
the routed netlist, the clock report, the scan flush and the ECO stage's
planted-fault check.

    make eco
    make eco-fault

run the ECO stage on the routed layout, and run it again on an unchanged copy
of its output (which it must keep as it is) and on a copy with planted hold and
setup faults (which it must mend). `make port-slacks` times the views port by
port in the layout tool and in OpenROAD.

    make picture PICTURE_RUN=r17

draws the final layout in `$(BUILD)/final` twice: the cells by unit into
`doc/figures/layout.png` and the routed wires into `runs/r17-layout.png`.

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
