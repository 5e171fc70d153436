# loop_filter_front

The loop-filter front end of an 8K VVC decoder: inverse luma mapping, chroma
residual scaling and reconstruction, and luma and chroma deblocking of
reconstructed 10-bit 4:2:0 data in 64x64 VPDU order, handed bit-exact to
SAO/ALF. It is one flat ASAP7 block with eight luma lanes, nine 256x256 line
buffer macros and a 2048x39 edge store, built for 1.0 GHz at the SS corner
(0.63 V, 100 C).

![Placement of the block](doc/figures/placement.png)

The picture shows the placed design of run r02 (dots are cells: blue
registers, orange buffers and inverters, grey logic; boxes are macros).

## Targets and results

The block is **not signed off**: it has been placed but has no clock tree,
routing or GDS yet. Figures come from the runs named in the table, all on the
RTL of commit 3a2df08 or later RTL with the same netlist function; the run
records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench against the model, 9 runs | all pass | 9 of 9 pass | sign-off `bench`, commit below |
| Throughput, `luma_per_lane_cycle` | at least 1.0 | 1.0002 | sign-off `bench` (workload) |
| Chroma scale latency | at most 6 cycles | 4 | sign-off `bench` (workload) |
| Picture gap | at most 19,467 cycles | 426 (small pictures) | sign-off `bench` (workload) |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | pass (4 and 2 survivors) | sign-off `mutants` |
| Coverage, lines / branches | at least 90% each | 99.2% / 98.9% | sign-off `coverage` |
| Clock 1.0 ns at SS, worst setup slack | at least 0 | +11.4 ps, TNS 0, after placement with ideal clocks | r02 |
| Setup uncertainty / hold | 30 ps / 8 ps | in both SDCs; hold not yet timed | constraints |
| Stall-path slack at SS | reported | +135.4 ps over 459 endpoints, after placement | r02 |
| SLVT share of cells | at most 25% | 9.6% placed (15.6% at synthesis) | r02 |
| Starting utilization, aspect | 53%, within 1.5:1 | 53.0%, 289.17 x 289.17 um core | r02 |
| Cells | about 50,000 planned | 109,614 synthesized, 122,169 placed; planned size corrected | r02 |
| Equivalence, placed netlist to RTL | proved | proved after both resets | `make eqcheck` on r02 |
| Insertion delay / skew | 350 ps / 80 ps | not built yet | - |
| Static IR drop | 3% per rail | not run yet | - |
| Sign-off (all checks) | SIGNOFF PASS | not run yet | - |

## What is closed and what is open

Closed: the Loop-filter front end specification with its Interface document and
Design review table,
the reference model with its tests and cases, the full RTL, the self-checking
testbench (all runs pass on the RTL), constraints for both modes, and the flow
through synthesis, floorplan, power grid, scan insertion and placement at the
real clock.

Open, each listed in `signoff/pending`: clock tree, routing, GDS and the whole
sign-off run; the items in the table marked "not built yet" or "not run yet".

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
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file; `rtl/sim/` holds simulation models of the macros and the clock gate |
| `tb/` | the testbench and the four-state reset check |
| `model/` | the reference model, its generator and tests |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan and placement scripts |
| `tools/` | tool commands and the synthesis script |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
