# loop_filter_front

The loop-filter front end of an 8K VVC decoder: inverse luma mapping, chroma
residual scaling and reconstruction, and luma and chroma deblocking of
reconstructed 10-bit 4:2:0 data in 64x64 VPDU order, handed bit-exact to
SAO/ALF. It is one flat ASAP7 block with eight luma lanes, nine 256x256 line
buffer macros and a 2048x39 edge store, built for 1.0 GHz at the SS corner
(0.63 V, 100 C).

![Final layout of the block, cells coloured by unit](doc/figures/layout.png)

The picture shows the final layout of run r09 (commit 600c6d8), drawn by
`make picture`. The standard cells are coloured by the top-level unit they
belong to, the ten macros are outlined and named by role, and the pins are
marked on their edges, with the clock entry at the north-east corner. Fill,
tap and edge cells and all wires are left out. U2 (L4, L5, C2) stands at the
west end of the north row above the vertical pass, U0 (C0, L0, L1) east of it
above the horizontal pass, U1 (L2, L3, C1) in the south row, and the edge
store upright in the south-east corner. The input, LMCS, chroma, tables and
AXI units share the south-west corner. The routed wires of the same layout
are drawn in `runs/r09-layout.png`.

Synthesis flattens the design, so only registers, clock gates and macros keep
their unit in the instance name. Every other cell is given the unit that most
of its neighbours belong to, with scan, clock and high-fanout nets left out.
In a trial on this layout, 1,857 of 2,000 registers (93%) whose names were
hidden got their own unit back. The 1,804 cells shown as not attributed are
mostly buffers and inverters that connect only through such nets.

## Targets and results

The block is **not signed off**. The whole sign-off run on the routed layout of
run r09 (commit 600c6d8 for the flow, RTL of commit b3c703b) ended SIGNOFF FAIL only
because pending rows had gone stale. The one real miss is the static IR drop
on VSS, listed in `signoff/pending`. Figures come from the
runs named in the table, whose records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench against the model, 9 runs | all pass | 9 of 9 pass | r09 sign-off `bench` |
| Throughput, `luma_per_lane_cycle` | at least 1.0 | 1.0002 | r09 sign-off `bench` (workload) |
| Chroma scale latency | at most 6 cycles | 4 | r09 sign-off `bench` (workload) |
| Picture gap | at most 19,467 cycles | 426 (small pictures) | r09 sign-off `bench` (workload) |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | pass | r09 sign-off `mutants` |
| Coverage, lines / branches | at least 90% each | pass | r09 sign-off `coverage` |
| Cells | about 50,000 planned | 106,947 synthesized, 120,007 placed; planned size corrected | r09 |
| Starting / final utilization, aspect | 53%, within 1.5:1 | 52.8% / 57.6%, 289.17 x 289.17 um core | r09 floorplan check |
| SLVT share of cells | at most 25% | 10.3% of the final cells | r09 floorplan check |
| Insertion delay / skew, clk | 350 ps / 80 ps | 318.9 ps / 48.2 ps at SS, extracted | r09 clock report |
| Insertion delay / skew, axi_clk | 350 ps / 80 ps | 298.3 ps / 11.8 ps at SS, extracted | r09 clock report |
| Skew on crossing paths (capture minus launch) | reported | clk to axi_clk -43.1 to +8.2 ps, axi_clk to clk -101.7 to +2.7 ps | r09 clock report |
| Stall-path slack at SS | reported | +90.6 ps, extracted | r09 clock report |
| Setup slack, all modes and corners | at least 0 | +18.9 ps | r09 sign-off `slack` |
| Hold slack, all modes and corners | at least 0 | +2.3 ps | r09 sign-off `slack` |
| Global route overflow | none | 43 edges over the reduced reserve by one or two tracks; detailed route closed | r09 |
| Router markers | none | 0 | r09 |
| Equivalence, routed netlist to RTL | proved | proved after both resets (own job, every x of the reference free) and by sign-off `equiv` | r09, r10 |
| Scan flush, 16 chains | all pass | 16 of 16 on the routed netlist | r09 |
| DRC, LVS (metal traced to cell pins) | clean | clean; DRC on 180 of 900 sampled windows | r09 sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | VDD within, **VSS 3.95% (open)** | r09 sign-off `ir` |
| Power, functional workload | reported | 119.3 mW, SRAM power from their stated figures | r09 sign-off `power` |
| Views read back, model against block | 2 ps | all 15 views read; at most 0.88 ps | r12 (views of r09) |
| Stand-alone view SDC against the flow's | 0.5 ps | at most 0.08 ps | r12 (views of r09) |
| Sign-off (all checks) | SIGNOFF PASS | not signed off: IR drop on VSS open | r09 |

## What is closed and what is open

Closed: the specification with its Interface document and Design review
table, the reference model, the RTL, the self-checking testbench with
coverage and mutants, constraints for both modes, and the flow from synthesis
through floorplan, power grid, scan, placement, clock tree, routing and GDS.
The routed netlist is proved equal to the RTL, the scan flush passes through
all 16 chains of it, and the hand-off views (GDS, abstract LEF, Liberty at SS,
TT and FF each from a session of its own, netlist, SPEF, and SDC of both modes
that source no file) are built by `make views` and read back by
`make check-views` (run r12). The integration notes describe them.

Open: the static IR drop on VSS (3.95% against 3%, run r09), which stops sign-off.
The known weaknesses stay listed: equivalence is proved from the state after
both resets, not from power-up; the full-adder cell is barred in synthesis;
the scan_en buffer tree is 22 levels deep; the sign-off bench runs without the
slot-table assertions, which the project's own bench enables; the SRAM views
are typical only, so their timing and power are estimates; and the route stage
goes on with up to 100 gcell edges over the reduced reserve by at most two
tracks (runs r07 to r09).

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

rebuilds the layout from a clean checkout to GDS (about 9 minutes at 8
threads) and the hand-off views, runs the sign-off command with `--record`
(about 3 hours at `-j 4` to `-j 6`), then the floorplan check of the final
layout, the views read-back, the equivalence of the routed netlist, the clock
report and the scan flush.

    make picture PICTURE_RUN=r13

draws the final layout in `$(BUILD)/final` twice: the cells by unit into
`doc/figures/layout.png` and the routed wires into `runs/r13-layout.png`.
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
