# loop_filter_front

The loop-filter front end of an 8K VVC decoder: inverse luma mapping, chroma
residual scaling and reconstruction, and luma and chroma deblocking of
reconstructed 10-bit 4:2:0 data in 64x64 VPDU order, handed bit-exact to
SAO/ALF. It is one flat ASAP7 block with eight luma lanes, nine 256x256 line
buffer macros and a 2048x39 edge store. Release 1.6 runs a 909 ps `clk` period
at the SS corner (0.63 V, 100 C) with the pins and outline of release 1.4, and
follows ITU-T H.266 over the whole range of legal 10-bit input: chroma residuals
beyond -1024 and 1023 are clipped before scaling, and edge QPs from -12 to 63 are
carried in a new coding of the edge fields.

![Final layout of the block, cells coloured by unit](doc/figures/layout.png)

The picture shows the final layout of run r29, drawn by `make picture
PICTURE_RUN=r29`. The standard cells are coloured by the top-level unit they
belong to, the ten macros are outlined and named by role, and the pins are
marked on their edges, with the clock entry at the north-east corner. The black
lines join each cell of the first six levels of the `clk` tree to its driver,
so the trunk can be followed from the entry to a hub near the core's centre.
The magenta diamonds mark the 74 spare cell groups. Fill, decap, tap and edge
cells and the routed wires are left out. U2 (C2, L4, L5) stands at the west end
of the north row above the vertical pass, with C2 facing a channel of its own
at the core's west edge, U0 (C0, L0, L1) east of it above the horizontal pass,
U1 (L2, L3, C1) in the south row, and the edge store upright in the south-east
corner. The input, LMCS, chroma, tables and AXI units share the south-west
corner. The channel between L4 and L5 holds few cells: placement keeps its
density down so that the macros' pin nets have room. The routed wires of the
same layout are drawn in `runs/r29-layout.png`.

Synthesis flattens the design, so only registers, clock gates and macros keep
their unit in the instance name. Every other cell is given the unit that most
of its neighbours belong to, with scan, clock and high-fanout nets left out.
In a trial on the r09 layout, 1,857 of 2,000 registers (93%) whose names were
hidden got their own unit back. The 655 cells shown as not attributed are
mostly buffers and inverters that connect only through such nets.

## Targets and results

### Release 1.6, the H.266 ranges

Release 1.6 mends two departures of release 1.5 from ITU-T H.266 for legal 10-bit
input (design review DR-37 to DR-39). The chroma scaling lanes clip every residual
to -1024..1023 before the product with the scale, as H.266's picture reconstruction
with luma dependent chroma residual scaling does. The edge fields carry each QP as a
7-bit code, the QP plus 64 (0 for a boundary strength of 0), with one bit for a
boundary strength of 2, so QpY and QpC from -12 to 63 reach the deblocking
thresholds unclamped. The edge beat stays 64 bits and the edge store 2048 x 39, but
its coding changes, and a decoder must send the new one (Interface document, Edge
beat; integration notes, Release 1.6). Clock, ports, pins, outline, register map and
throughput are those of release 1.5, and so is the flow, which built every layer
again from the new RTL with no setting changed.

Run r29 (`make signoff` at commit f5ba261 on the layout of commit aadebc3, sign-off
at 10 jobs, own checks at 8 threads) ended **SIGNOFF PASS** with 28 checks passed and
none open, and every own check of `make signoff` passed. Figures come from run r29
(`runs/r29-release-1.6.rst`). CI passed on a clean clone of commit 515ff79 with an
empty HOME in 12.1 minutes; the commits after it change documents only.

| Target of release 1.6 | Limit | Result | Run |
|---|---|---|---|
| Chroma residuals beyond -1024 and 1023 | clipped before scaling, as H.266 | the last five pictures of `scale` pass; the `scale` run fails on release 1.5's RTL and on a copy without the clip | r29 `bench`; `tb/README.rst` |
| Edge QPs from -12 to 63 | carried and unclamped, as H.266 | the last six pictures of `lengths` pass; the `lengths` run fails on release 1.5's RTL, and on a copy with QPs clamped at 0 at the first of them | r29 `bench`; `tb/README.rst` |
| `clk` period at SS | at most 0.909 ns (goal) | 0.909 ns | r29 `goals` |
| Setup slack, all modes and corners | at least +15 ps (goal) | +19.7 ps (func, SS); +152.4 ps at TT, +221.5 ps at FF | r29 `slack`, `goals` |
| Hold slack, FF and SS, both modes | at least +3 ps (goal) | +6.8 ps at FF, +22.8 ps at SS | r29 `slack`, `goals` |
| SRAM input hold floor | kept | every SRAM input at +16.1 ps or more at FF in the flow (floor 14.3 ps); +13.2 ps at sign-off | r29 ECO stage, `slack` |
| Crossing tolerance between `clk` and `axi_clk` | 15 ps either way, timed | timed in both modes; worst crossing +31.7 ps setup at SS, +8.1 ps hold at FF | r29 `slack` |
| `clk` insertion / skew at SS | 335 / 60 ps | 311.0 / 50.6 ps | r29 clock report |
| `axi_clk` insertion / skew at SS | 350 / 80 ps | 281.7 / 19.1 ps | r29 clock report |
| Stall-path slack at SS | reported | +114.3 ps | r29 clock report |
| `scan_en` tree | five levels | 5 | r29 clock report |
| Scan chains | 16, every register in one, flush passes | 16; 21,766 flops (160 fewer in the chroma lanes); flush 16 of 16 | r29 `check-final`, `scan-flush` |
| SLVT share of cells | at most 25%, with the plan's figure | 9.4% of cells and taps | r29 `check-final` |
| Static IR drop per rail | 3% | VDD 1.47% (10.3 mV), VSS 1.05% (7.37 mV) | r29 `ir` |
| Power at the workload, TT, 1.1 GHz | at most 130.5 mW (118.6 mW scaled) | 125.8 mW, leakage 1.54 mW | r29 `power` |
| Clock power at the workload | at most 10.1 mW (9.2 mW scaled) | 10.54 mW, **missed**; listed in `signoff/pending` | r29 `power` |
| Throughput, scale latency | 1.0 luma sample per lane per cycle; at most 6 cycles | 1.0; 4 cycles | r29 `bench`, `goals` |
| Bench, coverage, mutants | all pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items (12 runs and the extra bench `lff_dbf_tb`); 99.6% / 99.4%; 26 of 30 and 18 of 20 | r29 `bench`, `coverage`, `mutants` |
| Equivalence, routed netlist to synthesis and RTL | proved | pass (`equiv` 6 of 6, `rtl` 7 of 7) | r29 |
| Pins against release 1.4's abstract | the same ports, layers, places and order | 855 of 855 pins and the outline equal | r29 `check-pins` |
| Global route | no more edges over than release 1.3.1 (one, two after repair) | one edge one track over after the first global route and after the repair, 24.2 um from the nearest spare cell | r29 route stage, `overflow-spares` |
| Detailed routing, DRC, LVS | clean | 0 router markers; DRC clean on the default draw and on the seed 2 draw; LVS clean | r29 `routing`, `drc`, `lvs`; `drc` with `--seed 2` |
| Views read back | every view, model within 2 ps of the block | 15 of 15 views; models within 0.81 ps, stand-alone SDC within 0.08 ps | r29 `check-views` |
| Spare cells | a spare flop of each register's own clock within 40 um (70 um in the L4/L5 channel) | 74 groups, 1,332 cells (4 groups on `axi_clk`); farthest `axi_clk` register 29.0 um, `clk` 34.0 um | r29 `spare-check` |
| Metal-only change path | a base-layer digest of the release | `eco/base-layers-1.6.digest`; the check passes on the release's GDS and fails on it against release 1.5's digest | `make check-base-layers` on r29's GDS |
| ECO stage on planted faults | each mended | 8 of 8 | r29 `eco-fault` |
| Cells, cell area, hold buffers against release 1.5 | given, each change explained | 122,243 function cells (-1,835) and 18,595.8 um2 (-218.2); 1,509 hold buffers (-576); reasons in the record | r29 |
| Die area | at most 86,200 um2 (goal) | 86,136.4 um2 | r29 `goals` |
| Sign-off | SIGNOFF PASS, then the release bars | SIGNOFF PASS, 28 checks; release run on the same build SIGNOFF PASS, 29 checks, record 17 of 17 | r29; release run at 8b48e44 |

### Release 1.5

Release 1.5 (run r27, commit e5ea704) closed the block at 909 ps with
`CTRL.dbf_disable` taken into the RTL, pins placed from release 1.4's abstract and
spare flops of each clock within reach of every register. Its targets and results
are in `runs/r27-release-1.5.rst`, and its main figures in the table under Releases.

### Releases 1.4 and 1.3.1

Release 1.4 (run r24, commit 7b2f2ce) added `CTRL.dbf_disable` to the layout of
release 1.3.1 as a change in the metal layers alone, from 30 spare cells, with the RTL,
model and test changes as patches on a copy and a sign-off configuration of its own; it
was signed off in both configurations and released (30 checks, record 17 of 17).
Release 1.3.1 (run r23, commit 6d6fef7) is release 1.3 with a feed buffer of its own
for each SRAM clock buffer, which met the `clk` insertion and skew targets. Their
targets and results are in `runs/r24-release-1.4.rst` and `runs/r23-signoff.rst`, and
their main figures in the table under Releases.

## What is closed and what is open

Closed: the specification with its Interface document and Design review
table, the reference model, the RTL, the self-checking testbench with
coverage and mutants, constraints for both modes with design-rule limits and
the crossing tolerance, and the flow from synthesis through floorplan, power
grid, scan, placement with spare cells, clock tree, routing with decoupling
fill, the ECO stage and GDS, signed off at 909 ps by run r29. Hold is repaired once,
on extracted wires, in the ECO stage (`flow/eco.tcl`), to an aim and floor derived
from the flow's offset over the sign-off, with a floor of their own for the SRAM
inputs (`runs/hold-offsets.rst`); the stage also sizes up the drivers of clock
nets over their slew limit, removes hold buffers that prove spare, sizes down
cells with setup slack to spare and raises the threshold of SLVT cells that
keep 25 ps of it (`runs/slvt-share.rst`), and `make eco-fault` shows it mending
planted faults. The spare cells are planned in the specification's Spare cells
section, listed with the views and checked by `make spare-check`, per clock. A change
of function after tape-out is made by `make metal-eco EDITS=...` on a copy of the final
layout and checked by `make check-base-layers` against release 1.6's digest and by the
sign-off command on the changed folder (specification, Metal-only changes; trial in
`runs/metal-eco-trial.rst`, run on release 1.5's layout). The routed netlist is proved equal to the RTL by the
sign-off, the scan flush passes through all 16 chains of it, and the hand-off views
(GDS, abstract LEF, Liberty at SS, TT and FF each from a session of its own,
netlist, SPEF, SDC of both modes that source no file, and the spare-cell list)
are built by `make views`, read back by `make check-views` and held to release
1.4's pins by `make check-pins`. The integration notes describe them.

Open, each with its reason in the run records:

- Clock power at the workload is 10.54 mW against 10.1 mW (release 1.0's 9.2 mW
  scaled by the frequency). The power as a whole, 125.8 mW, meets its 130.5 mW. The
  tree carries the north row's channels of release 1.2 (9% more clock wire) and 148
  spare flops. The item stands in `signoff/pending`.
- The sign-off's DRC deck ran on the 180 windows of its default draw, 20% of the
  die, and on those of one further draw (`--only drc --seed 2`, after the release
  run), both clean; the rest of the die was checked only by the router, which left no
  marker. The metal-only trial was not repeated on this layout.
- The hold floors (registers 8.2 ps, SRAM inputs 14.3 ps) rest on offsets measured
  on r26's layout and not again on r29's; r29 kept +6.8 ps at FF at sign-off.
  `make port-slacks` was not rerun.
- A commit carried out at the clock edge at which a core reset begins can be lost
  (design review DR-24). This is the behaviour of every active register since
  release 1.3.1; the specification states it and the design is not changed.
- The hold buffers fell from 2,085 to 1,509 in the new placement, most in the port,
  scan and other classes; the change is not taken apart beyond the classes.
- The decaps have no Liberty view, so their capacitance and leakage are in no
  timing, power or drop figure, and nothing here measures what they do for
  supply noise.
- The port hold class keeps 531 of the 1,509 hold buffers. Its cause is
  measured (run r16): the input budgets count from the reference register's
  early clock arrival and the check takes the capture register's late one,
  with no credit for a shared clock path.
- Equivalence is proved from the state after both resets, not from power-up,
  and the sign-off's `rtl` check rests 1,921 of 68,054 compare points on random
  cycles; the full-adder cell is barred in synthesis; the sign-off bench runs
  without the slot-table assertions, which the project's own bench enables; and
  the SRAM views are typical only, so their timing, power and the drop figures are
  estimates.
- Mutant 97 is shown harmless by a probe, not by a proof, and mutant 21, in the
  new edge-field decoding, by reasoning on the RTL alone (`tb/README.rst`). No mutant
  draw placed a mutant in the logic of `CTRL.dbf_disable`; five hand-made mutants of
  it each fail the design's own runs.
- The new bench pictures run with steady traffic only, inside the `scale` and
  `lengths` runs; the stall and reset runs do not carry them.

## Releases

Release 1.6 is commit 8b48e44, which records run r29; its layout and views are those
of commit aadebc3, since the commits after it change no layout input. The release
run (`make release`, the block's configuration with the release bars, on the same
build at commit 8b48e44) ended **SIGNOFF PASS** with 29 checks passed and the record
matched (17 of 17), 10 jobs, 56 minutes, so the block is **released as 1.6**.
Release 1.5 is commit e5ea704 (run r27, layout of commit abcfdf3), released by a
release run on its own build (29 checks, record 17 of 17). Release 1.4 is commit
7b2f2ce (run r24, layouts of commit 0dde76b), release 1.3.1 is commit 6d6fef7 (run
r23, layout of commit bfd5123), release 1.3 is commit a04d6ad (run r20, layout of
commit 29c6dff), release 1.2 is commit 4b17c2f (run r18, layout of commit 61b1b0c),
release 1.1 is commit 243f14d (run r17, layout of commit 6eacc3b), and release 1.0
is commit 52d4106 (run r14).

| Figure | Release 1.0 (r14, commit 52d4106) | Release 1.1 (r17, commit 243f14d) | Release 1.2 (r18, commit 4b17c2f) | Release 1.3 (r20, commit a04d6ad) | Release 1.3.1 (r23, commit 6d6fef7) | Release 1.4 (r24, commit 7b2f2ce) | Release 1.5 (r27, commit e5ea704) | Release 1.6 (r29, commit 8b48e44) |
|---|---|---|---|---|---|---|---|---|
| `clk` period | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 0.909 ns | 0.909 ns |
| Setup slack, worst mode and corner | +32.9 ps | +36.6 ps | +24.8 ps | +25.4 ps | +23.4 ps | +23.4 ps | +20.2 ps | +19.7 ps |
| Hold slack, worst mode and corner | +7.5 ps | +0.1 ps | +4.1 ps (FF), +16.0 ps (SS) | +5.3 ps (FF), +17.9 ps (SS) | +4.2 ps (FF), +21.0 ps (SS) | +4.2 ps (FF), +21.0 ps (SS) | +6.4 ps (FF), +21.2 ps (SS) | +6.8 ps (FF), +22.8 ps (SS) |
| Crossing tolerance timed at the pins | none | none | 15 ps each way | 15 ps each way | 15 ps each way | 15 ps each way | 15 ps each way | 15 ps each way |
| Hold buffers | 5,276 | 1,036 | 1,726 | 1,572 | 1,637 | 1,637 | 2,085 | 1,509 |
| Final cells | 125,414 | 123,592 | 123,721 | 123,668 and 1,278 spare | 122,865 and 1,278 spare | 122,895 and 1,248 spare | 124,078 and 1,332 spare | 122,243 and 1,332 spare |
| Cell area | 18,951.4 um2 | 18,706.8 um2 | 18,877.7 um2 | 18,877.4 um2 and 149.1 um2 spare | 18,673.2 um2 and 149.1 um2 spare | 18,676.3 um2 and 146.0 um2 spare | 18,814.0 um2 and 155.4 um2 spare | 18,595.8 um2 and 155.4 um2 spare |
| SLVT share (cells and taps) | 12.1% | 9.1% | 16.7% | 7.9% | 6.0% | 6.0% | 9.3% | 9.4% |
| Power, workload, TT | 118.6 mW | 118.7 mW | 121.5 mW | 121.5 mW (spare cells 0.17 mW) | 120.3 mW (spare cells 0.17 mW) | 120.3 mW (the change 0.0025 mW) | 127.2 mW at 1.1 GHz | 125.8 mW at 1.1 GHz |
| Clock power, workload, TT | 9.2 mW | 9.7 mW | 9.85 mW | 10.18 mW | 10.12 mW | 10.12 mW | 10.49 mW at 1.1 GHz | 10.54 mW at 1.1 GHz |
| IR drop VDD / VSS | 1.22% / 1.08% | 1.05% / 1.02% | 1.20% / 1.29% | 1.55% / 1.03% | 1.53% / 0.99% | 1.53% / 0.99% | 1.50% / 1.41% | 1.47% / 1.05% |
| clk insertion / skew, SS | 327.5 / 50.2 ps | 346.6 / 60.7 ps | 321.4 / 54.5 ps | 335.8 / 74.9 ps | 315.4 / 50.3 ps | 315.4 / 50.3 ps | 303.8 / 41.9 ps | 311.0 / 50.6 ps |
| axi_clk insertion / skew, SS | 301.6 / 17.0 ps | 299.7 / 12.4 ps | 295.0 / 22.9 ps | 298.6 / 17.0 ps | 292.3 / 17.5 ps | 292.4 / 17.5 ps | 278.2 / 7.3 ps | 281.7 / 19.1 ps |
| scan_en depth | 9 | 11 | 5 | 5 | 5 | 5 | 5 | 5 |
| Global-route edges over | 0 | 0 | 4, one track each | 2, one track each | 1, one track (2 after repair) | as 1.3.1 (metal-only change, router left no marker) | 1, one track (1 after repair) | 1, one track (1 after repair) |
| Sign-off | SIGNOFF PASS, release PASS | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS on both configurations (28 and 29 checks), release PASS (30 checks, record 17 of 17) | SIGNOFF PASS (28 checks), release PASS (29 checks, record 17 of 17) | SIGNOFF PASS (28 checks), release PASS (29 checks, record 17 of 17) |

The views of each release are in `build/flow/views/` after a build of its commit
(those of release 1.4 in `build/dbf_disable/views/`), with the same names:

| View | File in `build/flow/views/` |
|---|---|
| Layout | `loop_filter_front.gds` (SRAM cells empty: the kit has no SRAM layout) |
| Abstract | `loop_filter_front.lef` |
| Timing model | `loop_filter_front_ss.lib`, `_tt.lib`, `_ff.lib`, one session a corner |
| Netlist | `loop_filter_front.v`, routed, without fill, decap and tap cells |
| Parasitics | `loop_filter_front_ss.spef`, `_tt.spef`, `_ff.spef` |
| Constraints | `loop_filter_front_func_<corner>.sdc`, `loop_filter_front_shift_<corner>.sdc`, stand-alone |
| Spare cells | `loop_filter_front.spares.txt`: name, master, group, place, orientation and first input's net of each spare cell (from release 1.3) |

To rebuild a release, check out its commit (52d4106 for 1.0, 243f14d for 1.1,
4b17c2f for 1.2, a04d6ad for 1.3, 6d6fef7 for 1.3.1, 7b2f2ce for 1.4, e5ea704 for
1.5, 8b48e44 for 1.6) with `build/` empty, and run `make signoff` (layout, views, the recorded sign-off
and the project's checks), then `make release`. For release 1.4, `make signoff` of
its commit builds the base of release 1.3.1, applies the patches of that commit's
`eco/dbf_disable/` to a copy, applies its edit list to the base's final layout,
writes the views of both layouts and runs both configurations side by side, and
`make release` judges the ECO's configuration; the commits from release 1.5 on no
longer hold that change, since its RTL is part of the design. The metal-only trial
(`runs/metal-eco-trial.edits`) runs on the layout of release 1.5, at commit e5ea704,
and each base-layer digest in `eco/` serves the release that it names, at that
release's commit; none of them is part of the build or CI. Builds repeat at a
fixed thread count, and the layout of run r26 came out the same at 4 and at 8
threads. `doc/integration.rst` tells the integration how to use the views.

## RTL changes

The RTL was frozen at commit b3c703b. The first change since, commit cd1051a, takes
`CTRL.dbf_disable` into the RTL for release 1.5 (release 1.4's specification section
and design review rows DR-24 to DR-31). Commit aadebc3 clips the chroma residual
before scaling and carries edge QPs from -12 to 63 for release 1.6 (design review
DR-37 to DR-39). An RTL change needs a reason from a report, a
review row or a failing test, named in its commit message. Coverage runs in CI through
the sign-off command's `coverage` check.

## Running it

    make ci

runs what CI runs: the model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the bench with the slot-table assertions,
synthesis, floorplan and placement, the equivalence check of the placed
netlist, the early sign-off checks, the floorplan and scan check, and the
four-state reset check.

    make signoff

builds the layout from a clean checkout to GDS and the hand-off views, runs the
sign-off command with `--record`, then the floorplan and chain check of the final
layout, the pin check against release 1.4's abstract, the spare check, the overflow
clearance, the views read-back, the clock report, the scan flush and the ECO stage's
planted-fault check. Run r29 took 58 minutes with `SIGNOFF_JOBS=10` after a build of
about 6 minutes at 8 threads.

    make release

runs the sign-off command with the release bars on the same build, after a recorded
`make signoff` whose record is committed; the command refuses the two together.

    make eco
    make eco-fault

run the ECO stage on the routed layout, and run it again on an unchanged copy
of its output (which it must keep as it is) and on a copy with planted hold and
setup faults (which it must mend). `make timing-classes CLASS_DATABASE=...` gives the
setup slack of a stage's database by path class, with the SLVT share of each class's
paths near the limit. `make port-slacks` times the views port by port in the layout
tool and in OpenROAD. `make hold-offsets` compares the flow's hold slack with the
sign-off's on the sign-off's worst ends of each mode and corner, `make clock-levels`
reads both clock trees level by level, and `make congestion` gives the router's
reading of the tightest area.

    make metal-eco EDITS=FILE
    make check-base-layers CHANGED_GDS=build/metal-eco/final/loop_filter_front.gds

apply a metal-only change, written as an edit list, to the final layout in
`build/metal-eco`, and check that no layer below M1 differs from release 1.6's
digest. The specification describes the edit list under Metal-only changes, and the
sign-off command judges the changed folder with `-D build=build/metal-eco`, its
`equiv` and `rtl` checks included.

    make check-pins
    make pin-list ABSTRACT=lef SOURCE="release, run and commit"

compare the build's abstract with the pin list of release 1.4 in `flow/pins-1.4.txt`,
from which the floorplan places the pins, or write such a list from another abstract.

    make picture PICTURE_RUN=r29

draws the final layout in `$(BUILD)/final` twice: the cells by unit, with the
`clk` tree's first six levels, into `doc/figures/layout.png` and the routed
wires into `runs/r29-layout.png`. `UNIT_PICTURE` and `WIRE_PICTURE` set other paths.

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
| `tb/` | the testbench, the deblocking-disable bench, the four-state reset check and the scan flush |
| `model/` | the reference model, its generator and tests |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and view scripts |
| `tools/` | tool commands, the synthesis script and the router's own checks |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `eco/` | base-layer digests of releases 1.3.1, 1.5 and 1.6, for metal-only changes |
| `runs/` | run table, run records and `signoff.csv` |
