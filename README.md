# loop_filter_front

The loop-filter front end of an 8K VVC decoder: inverse luma mapping, chroma
residual scaling and reconstruction, and luma and chroma deblocking of
reconstructed 10-bit 4:2:0 data in 64x64 VPDU order, handed bit-exact to
SAO/ALF. It is one flat ASAP7 block with eight luma lanes, nine 256x256 line
buffer macros and a 2048x39 edge store, built for 1.0 GHz at the SS corner
(0.63 V, 100 C).

![Placement of the block](doc/figures/placement.png)

The picture shows the placed design of run r05 (dots are cells: blue
registers, orange buffers and inverters, grey logic, green tap columns; boxes
are the ten macros, with the edge store upright in the south-east corner).

## Targets and results

The block is **not signed off**: it has been placed and given a clock tree,
but global routing still overflows, so there is no detailed route, GDS or
whole sign-off run yet. Figures come from the runs named in the table; the
run records are in `runs/`. Bench, coverage and mutant figures are from the
sign-off command on commit 1a24910.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench against the model, 9 runs | all pass | 9 of 9 pass | sign-off `bench` |
| Throughput, `luma_per_lane_cycle` | at least 1.0 | 1.0002 | sign-off `bench` (workload) |
| Chroma scale latency | at most 6 cycles | 4 | sign-off `bench` (workload) |
| Picture gap | at most 19,467 cycles | 426 (small pictures) | sign-off `bench` (workload) |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | pass (4 and 2 survivors) | sign-off `mutants` |
| Coverage, lines / branches | at least 90% each | 99.2% / 98.9% | sign-off `coverage` |
| Cells | about 50,000 planned | 106,937 synthesized, 118,193 placed; planned size corrected | r05 |
| Starting utilization, aspect | 53%, within 1.5:1 | 52.8%, 289.17 x 289.17 um core | r05 |
| SLVT share of cells | at most 25% | 12.2% placed, 12.9% after the tree | r05 |
| Setup at SS, 1.0 ns, after placement | at least 0 | +12.9 ps, TNS 0, ideal clocks | r05 |
| Stall-path slack at SS | reported | +170.0 ps after placement, +168.5 ps after the tree | r05 |
| Insertion delay / skew, clk | 350 ps / 80 ps | 340.8 ps / 57.9 ps at SS, estimated wires | r05 |
| Insertion delay / skew, axi_clk | 350 ps / 80 ps | 318.4 ps / 13.6 ps at SS, estimated wires | r05 |
| Setup after the tree, SS / FF | at least 0 | +21.6 ps / +269.5 ps (clk) | r05 |
| Hold after the tree, SS / FF (8 ps uncertainty) | at least 0 | +15.5 ps / +5.1 ps (clk) | r05 |
| Global route overflow | none | 900 gcell edges over the adjusted capacity, all with free tracks; setup -20.8 ps and hold -27.6 ps at global route | r06 |
| Equivalence, placed netlist to RTL | proved | proved after both resets | r03 |
| Scan flush, 16 chains | all pass | 16 of 16 (placed netlist) | scan flush record |
| Static IR drop | 3% per rail | not run yet | - |
| Sign-off (all checks) | SIGNOFF PASS | not run yet | - |

## What is closed and what is open

Closed: the Loop-filter front end specification with its Interface document and
Design review table, the reference model with its tests and cases, the full RTL,
the self-checking testbench (all runs pass on the RTL, 99% line and branch
coverage, mutants above both bars), constraints for both modes, and the flow
through synthesis, floorplan, power grid, scan insertion, placement at the real
clock and the clock tree. The placed netlist is proved equal to the RTL, and a
scan flush passes through all 16 chains of it.

Open, each listed in `signoff/pending`: detailed routing (global routing still
overflows next to the pin channel that C0 and C2 share under the north macro
row, run r06), GDS and the whole sign-off run, the static IR drop, and the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC). The
RTL is not frozen yet. `make cts route` builds the clock tree and stops at
global route while it overflows.

## Running it

    make ci

runs what CI runs: the model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the bench again with the slot-table assertions
enabled, synthesis, floorplan and placement, the equivalence
check of the placed netlist, the early sign-off checks on the placed design,
the floorplan and scan check, and the four-state reset check. `make bench`
runs the nine bench runs alone in about a minute.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Verilator, Python 3 with NumPy and pytest, OpenROAD and KLayout for pictures,
and the synthesis, place-and-route, simulation and equivalence tools described
in `tools/` (its README lists their versions and which one runs each step).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/sim/` holds simulation models of the macros and the clock gate |
| `tb/` | the testbench, the four-state reset check and the scan flush |
| `model/` | the reference model, its generator and tests |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and streaming scripts |
| `tools/` | tool commands and the synthesis script |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
