# loop_filter_front

The loop-filter front end of an 8K VVC decoder: inverse luma mapping, chroma
residual scaling and reconstruction, and luma and chroma deblocking of
reconstructed 10-bit 4:2:0 data in 64x64 VPDU order, handed bit-exact to
SAO/ALF. It is one flat ASAP7 block with eight luma lanes, nine 256x256 line
buffer macros and a 2048x39 edge store, built for 1.0 GHz at the SS corner
(0.63 V, 100 C).

![Final layout of the block, cells coloured by unit](doc/figures/layout.png)

The picture shows the final layout of run r23, drawn by `make picture
PICTURE_RUN=r23`. The standard cells are coloured by the top-level unit they
belong to, the ten macros are outlined and named by role, and the pins are
marked on their edges, with the clock entry at the north-east corner. The black
lines join each cell of the first six levels of the `clk` tree to its driver,
so the trunk can be followed from the entry to a hub near the core's centre.
The magenta diamonds mark the 71 spare cell groups. Fill, decap, tap and edge
cells and the routed wires are left out. U2 (C2, L4, L5) stands at the west end
of the north row above the vertical pass, with C2 facing a channel of its own
at the core's west edge, U0 (C0, L0, L1) east of it above the horizontal pass,
U1 (L2, L3, C1) in the south row, and the edge store upright in the south-east
corner. The input, LMCS, chroma, tables and AXI units share the south-west
corner. The routed wires of the same layout are drawn in `runs/r23-layout.png`.

Synthesis flattens the design, so only registers, clock gates and macros keep
their unit in the instance name. Every other cell is given the unit that most
of its neighbours belong to, with scan, clock and high-fanout nets left out.
In a trial on the r09 layout, 1,857 of 2,000 registers (93%) whose names were
hidden got their own unit back. The 650 cells shown as not attributed are
mostly buffers and inverters that connect only through such nets.

## Targets and results

### Release 1.4

Release 1.4 adds `CTRL` bit 2, `dbf_disable`, which passes a picture through with no
sample changed by deblocking (specification, Deblocking disable; Interface document,
Registers). It is made as an ECO in the metal layers alone on the layout of release
1.3.1: the frozen design's RTL and scripts are as they were, `make` rebuilds the base,
the edit list `eco/dbf_disable/edits.txt` connects 30 spare cells, and the RTL, model
and test changes are patches in `eco/dbf_disable/` that `make eco-source` applies to a
copy. The ECO has its own sign-off configuration,
`signoff/loop_filter_front_dbf_disable.toml`, with the block's locked limits, a
`[frozen]` table on the base and goals on the frozen figures.

Run r24 (`make signoff` from a clean checkout of commit 0dde76b, both configurations
side by side at 7 jobs each) ended **SIGNOFF PASS** for both: 28 checks on the base
(the block's configuration) and 29 on the changed layout (the ECO's), none open, and
every own check of `make signoff` passed on both layouts (record commit 7b2f2ce). The
release run on the same build (`make release` at commit 7b2f2ce) ended SIGNOFF PASS with
30 checks and the record matched, 17 of 17: release 1.4 is released. The
rebuilt base is release 1.3.1's: its ECO report equals r23's line for line and its DEF
byte for byte. Figures come from r24 (`runs/r24-release-1.4.rst`), and the picture of
the change is `runs/r24-eco.png`. CI passed on clean clones of commits 0b03bfb and 69cfa41 with an
empty HOME (19.0 and 13.5 minutes), the ECO configuration's function checks included;
the commits after 69cfa41 change documents only.

| Target of release 1.4 | Limit | Result | Run |
|---|---|---|---|
| Bench, 9 runs unchanged and 3 new, and the extra bench | all pass on the patched RTL | 16 of 16 bench items; extra bench `lff_dbf_tb` passes | r24 ECO `bench`, `mutants` |
| Coverage, lines / branches | 90% each | 99.6% / 99.4% | r24 ECO `coverage` |
| Mutants, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20; no mutant of the new logic in the default draw; draws 4 and 6 hold one each (bits of the boundary-strength clear), both caught | r24 ECO `mutants`; draws 4 to 6 |
| Throughput, scale latency | as 1.3.1 | 1.0 luma sample per lane per cycle; 4 cycles | r24 ECO `bench` |
| Equivalence, changed netlist to the patched RTL's synthesis, register by register | proved | proved, 21,926 registers, macro inputs included | r24 ECO `equiv` |
| Changed netlist to the patched RTL | matches | pass; 1,974 of 68,534 points on random cycles | r24 ECO `rtl` |
| Frozen: ports, pins, pin order, outline, clock tree, base layers | unchanged | 0 changes each | r24 ECO `frozen` |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | r24 ECO `goals` |
| Nets rerouted | at most the edit list's 74 | 74 (73 changed, one neighbour trimmed by the router) | r24 ECO `goals` |
| Layers below M1 against release 1.3.1 | the same | digest check passes on the base and the changed GDS | r24 `check-base-layers` |
| Setup slack, all modes and corners | at least +15 ps | +23.4 ps | r24 ECO `slack` |
| Hold slack, FF and SS, both modes; SRAM inputs | at least +3 ps; floor kept | +4.2 ps at FF, +21.0 ps at SS; SRAM inputs +12.4 ps, edge store write data +54.3 ps | r24 ECO `slack` |
| Paths through the changed nets | +15 ps setup, +3 ps hold | worst +74.2 ps setup, +11.0 ps hold (flow, extracted) | r24 `eco-layout` |
| clk insertion / skew | 335 / 60 ps | 315.4 / 50.3 ps | r24 ECO clock report |
| scan_en depth, SLVT share | 5 levels; at most 25% | 5; 6.0% (no cell changed) | r24 |
| IR drop per rail | 3% | VDD 1.53%, VSS 0.99% | r24 ECO `ir` |
| DRC, LVS | clean | clean on the default draw and on nine further draws, which held 90.4% of the changed wire; LVS clean | r24 ECO `drc`, `lvs`; draws of seeds 2 to 10 |
| Scan chains | 16, every register in one | 16; 21,926 flops, chains 3 and 15 one longer; flush 16 of 16 | r24 `eco-scan-flush` |
| Hold buffers, cells, area | as r23, used spares counted with the function | 1,637; 122,895 function and 1,248 spare cells; 18,676.3 and 146.0 um2 | r24 |
| Power | at most r23's 120.3 mW plus the changed nets' own | 120.28 mW, 0.0025 mW above the base | r24 ECO `power` |
| Views read back | 2 ps | model 1.39 ps, SDC 0.10 ps from the block | r24 `eco-check-views` |
| Sign-off (all checks) | SIGNOFF PASS on both configurations, then the release bars | SIGNOFF PASS, 28 checks (block) and 29 (ECO); release run SIGNOFF PASS, 30 checks, record 17 of 17 | r24; release run at 7b2f2ce |

### Release 1.3.1, the base

Run r23 (`make signoff` from a clean checkout of commit bfd5123, RTL of commit
b3c703b) ended **SIGNOFF PASS** with 28 checks passed and none open (record
commit 25a484c). The release run on the same build (the sign-off command with
`--release`, as `make release` runs it, at commit 6d6fef7) ended SIGNOFF PASS with
29 checks passed and the record matched (17 of 17), so the block is **released as
1.3.1**. CI passed on clean clones of commits c183b83 and 9188299 with an empty HOME
(11.5 and 10.7 minutes). Against release 1.3 (run r20) one thing changed: each SRAM clock buffer is
fed by a buffer of its own at the tapped net of the clock tree, which took the
`clk` insertion delay from 335.8 to 315.4 ps and the skew from 74.9 to 50.3 ps
(`runs/macro-clock-feeds.rst`). Every target of release 1.3 is met; the power and
clock power targets of release 1.0 stay missed and are listed below. Figures come
from run r23 unless the table names another run; the records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Bench against the model, 9 runs | all pass | pass, 13 of 13 bench items | r23 sign-off `bench` |
| Throughput, `luma_per_lane_cycle` | at least 1.0 | 1.0000 (whole two-cycle slots) | r23 sign-off `bench` (workload) |
| Chroma scale latency | at most 6 cycles | 4 | r23 sign-off `bench` (workload) |
| Picture gap | at most 19,467 cycles | 424 (workload); 4,144 for 7,680-wide pictures (own bench) | r23 sign-off `bench`; bench README |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | pass; the same six survivors as in r14, each listed with its reason in `tb/README.rst` | r23 sign-off `mutants` |
| Coverage, lines / branches | at least 90% each | 99.6% / 99.4% | r23 sign-off `coverage` |
| Cells | about 50,000 planned | 106,021 synthesized (no spare cells), 122,865 function cells and 1,278 spare cells in the final layout; planned size corrected | r23 |
| Function cells, final | at most r18's 123,721, spare cells apart | 122,865 | r23 |
| Function cell area | at most r18's 18,877.7 um2, spare cells apart | 18,673.2 um2 (spare cells 149.1 um2; the sign-off's 18,822.3 um2 holds both) | r23 sign-off `placement` and spare list |
| Spare cells | about 1% of the synthesized cells, every register within 40 um of a group, none in the crowded L4/L5 channel | 71 groups, 1,278 cells (1.21%); farthest register 34.4 um; the 523 capture registers in the channel within 46.5 um of a group at its mouth (70 um allowed) | r23 `spare-check` |
| Spare flops | out of the scan chains, on the clock | 142 flops on `clk` or `axi_clk`, SE and SI tied low; the flush counts them apart | r23 `scan-flush` |
| Decoupling fill | by the specification's rule | 37,025 DECAP cells, 8,284.1 um2, 26.0% of the free sites; no Liberty view, so in no timing, power or drop figure | r23 final stage |
| Metal-only change path | base layers unchanged, equivalent, timing met, DRC and LVS clean | trial of 3 inverter pairs: base-layer check, equivalence, timing at SS and FF in both modes, DRC (default draw) and LVS pass on the r23 layout, as on r20's | metal-eco trial on r23 |
| Starting / final utilization, aspect | 53%, within 1.5:1 | 52.7% / 57.0%, 289.17 x 289.17 um core | r23 |
| Die area goal | at most 86,200 um2 | 86,136.4 um2 | r23 sign-off `goals` |
| SLVT share of cells | at most 25% | 6.0% of the final cells and taps (r20: 7.9%, r18: 16.7%, r17: 9.1%); the ECO step raised 5,453 SLVT cells to RVT or LVT | r23 floorplan check |
| Insertion delay / skew, clk | 335 ps / 60 ps (limits 350 / 80) | 315.4 ps / 50.3 ps at SS, extracted (r20: 335.8 / 74.9, missed; r18: 321.4 / 54.5) | r23 clock report |
| Insertion delay / skew, axi_clk | 350 ps / 80 ps | 292.3 ps / 17.5 ps at SS, extracted | r23 clock report |
| Crossing tolerance between clk and axi_clk at the pins | 15 ps either way, timed | timed as inter-clock uncertainty in both modes; every crossing meets setup and hold at sign-off | r23 sign-off `slack` |
| Stall-path slack at SS | reported | +109.4 ps, extracted | r23 clock report |
| scan_en tree | five levels | 5 cells from the port to the deepest SE pin; arrival 2,731.6 ps in shift mode, slack 2,391.9 ps | r23 clock report |
| Setup slack, all modes and corners | at least +15 ps | +23.4 ps (flow, extracted: +17.5 ps) | r23 sign-off `slack` |
| Hold slack, FF and SS, both modes | at least +3 ps | +4.2 ps at FF, +21.0 ps at SS; SRAM inputs +12.4 ps at FF | r23 sign-off `slack` |
| Design rules: slew 320 ps data, 120 ps clock; fanout 64 | met | met, 19 of 19 | r23 sign-off `electrical` |
| Global route overflow | none; no worse than r18's 4 edges, none at a spare group | 1 gcell edge one track over after the first global route and 2 after the setup repair, at L5's west pin edge, **missed** against none; the nearest spare cell 30.2 um away | r23 route stage, `overflow-spares` |
| Router markers | none | 0 after routing and after every ECO round | r23 route and ECO stages |
| Hold buffers | at most 2,600 | 1,637 (crossing 603, other 133, port 689, scan 175, SRAM input 37) | r23 ECO stage |
| ECO stage on planted faults | each mended | 8 of 8 planted faults mended (7 hold, 1 setup); the idle copy kept as it was | r23 `eco-fault` |
| Equivalence, routed netlist to RTL | proved | proved after both resets (own job) and by sign-off `equiv`, spare cells in the netlist | r23 |
| Scan flush, 16 chains | all pass | 16 of 16 on the routed netlist, the 142 spare flops counted apart | r23 |
| DRC, LVS (metal traced to cell pins) | clean | clean, 0 violations on the sampled windows; LVS clean | r23 sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | VDD 1.53% (10.7 mV), VSS 0.99% (6.9 mV) | r23 sign-off `ir` |
| Power, functional workload | less than r14's 118.6 mW; at most r18's 121.5 mW plus the spare cells' own | 120.3 mW, of which the spare cells 0.17 mW; **missed** against 118.6 mW, met against r18; listed in `signoff/pending` | r23 sign-off `power` |
| Clock power, functional workload | at most r14's 9.2 mW | 10.12 mW, **missed** | r23 sign-off `power` |
| Views read back, model against block | 2 ps | all 15 views and the spare list read; models at most 1.39 ps from the block, stand-alone SDC within 0.10 ps | r23 `check-views` |
| Sign-off (all checks) | SIGNOFF PASS | SIGNOFF PASS, 28 passed, none open; release run SIGNOFF PASS, 29 passed, record 17 of 17 | r23 |

## What is closed and what is open

Closed: the specification with its Interface document and Design review
table, the reference model, the RTL, the self-checking testbench with
coverage and mutants, constraints for both modes with design-rule limits and
the crossing tolerance, and the flow from synthesis through floorplan, power
grid, scan, placement with spare cells, clock tree, routing with decoupling
fill, the ECO stage and GDS, signed off by run r23. Hold is repaired once, on
extracted wires, in the ECO stage (`flow/eco.tcl`), to an aim and floor derived
from the flow's offset over the sign-off, with a floor of their own for the SRAM
inputs (`runs/hold-offsets.rst`); the stage also sizes up the drivers of clock
nets over their slew limit, removes hold buffers that prove spare, sizes down
cells with setup slack to spare and raises the threshold of SLVT cells that
keep 25 ps of it (`runs/slvt-share.rst`), and `make eco-fault` shows it mending
planted faults. The spare cells are planned in the specification's Spare cells
section, listed with the views and checked by `make spare-check`. A change of
function after tape-out is made by `make metal-eco EDITS=...` on a copy of the
final layout and checked by `make check-base-layers` and `make
equivalence-metal` (specification, Metal-only changes; trial in
`runs/metal-eco-trial.rst`); release 1.4 is such a change. The routed netlist is proved equal to the RTL, the
scan flush passes through all 16 chains of it, and the hand-off views (GDS,
abstract LEF, Liberty at SS, TT and FF each from a session of its own,
netlist, SPEF, SDC of both modes that source no file, and the spare-cell list)
are built by `make views` and read back by `make check-views`. The integration
notes describe them.

Release 1.4 is closed: `CTRL.dbf_disable`, specified, reviewed (design review rows
DR-20 to DR-31), patched into a copy of the RTL and model, tested by new cases and an
extra bench written from the specification, made in metal from spare cells and
signed off in both configurations by run r24. Open from it, with reasons in
`runs/r24-release-1.4.rst`:

- The sign-off's DRC deck ran on the 180 windows of its default draw and on those
  of nine further draws (seeds 2 to 10), all clean. They held 90.4% of the changed
  wire; nine nets lay in no window (the shadow register's group 70 at the die's south
  edge, and group 13's ties), and 234.1 um of wire in 22 nets, listed in the record,
  was checked only by the router, which left no marker.
- The project's own equivalence job (`make eco-equivalence`) did not conclude on
  the changed netlist within its budget in any trial (the four after the release
  run varied its settings; each ended inconclusive, with 412 to 416 unnamed
  registers of the AXI unit without partner), so it is not part of `make signoff`; the sign-off's `equiv` (against the patched RTL's synthesis) and `rtl`
  (against the patched RTL) checks judge the changed netlist.
- The default mutant draw holds no mutant of the new logic; draws 4 and 6 hold one
  each, both caught. Draws 4 and 5 of the first form of the RTL patch held three: two
  were caught, and one (the active bit not cleared by a core reset) survived because
  no legal input can show it: every picture after a core reset needs a commit, which
  loads the bit again.
- A commit carried out at the clock edge at which a core reset begins can be lost
  (design review DR-24). This is the behaviour of release 1.3.1 for every active
  register; the specification states it and the design is not changed.
- `make spare-check` measures each register's reach to any spare group, not to a
  spare flop of its own clock; only group 70 holds `axi_clk` flops (DR-30).

Open, each with its reason in the run records:

- Power at the workload is 120.3 mW against the target of less than release
  1.0's 118.6 mW, and the clock power 10.12 mW against 9.2 mW (run r23). The
  function's power (120.1 mW, the spare cells' 0.17 mW apart) is under
  release 1.2's 121.5 mW; the spare flops add 142 clock pins. The best
  signed-off figure is r17's 118.7 mW. The item stands in `signoff/pending`.
- Global routing leaves one gcell edge one track over at L5's west pin edge,
  and two after the setup repair on global routes (r20: two and four); the
  route stage lets up to five such edges into detailed routing, which leaves
  no marker. None lies at a spare group.
- The SRAM clock pins now come within 27.4 ps before the register mean, not up
  to 37.7 ps as in r20, so their inputs take 37 hold buffers (r20: 6); their
  worst hold at FF is +12.4 ps at sign-off.
- The decaps have no Liberty view, so their capacitance and leakage are in no
  timing, power or drop figure, and nothing here measures what they do for
  supply noise.
- The metal-only trial's DRC covers only the changes that fall in the windows
  that the sign-off draws: of the three, the lmcs one (`runs/metal-eco-trial.rst`).
- The port hold class keeps 689 of the 1,637 hold buffers. Its cause is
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
- Run r22, the first sign-off of the separate SRAM clock feeds, failed: each
  feed net had its buffer's name, which the sign-off's netlist reader refuses.
  The project's own equivalence job and scan flush passed on that netlist, and
  no own check looks for a name that a netlist declares twice; the sign-off
  command is what caught it (`runs/macro-clock-feeds.rst`).

## Releases

Release 1.4 is commit 7b2f2ce, which records run r24; its layouts and views are those
of commit 0dde76b. The release run (`make release`, the ECO configuration with the
release bars, on the same build at commit 7b2f2ce, 8 jobs, 76 minutes) ended **SIGNOFF
PASS** with 30 checks passed and the record matched (17 of 17), so the block is
**released as 1.4**. Two earlier attempts of that run did not finish: the first stopped
when the machine's disk filled, and the second ended with the working session after 26
passed checks. It is release 1.3.1 with `CTRL.dbf_disable` made in metal: the base
layout is release 1.3.1's, rebuilt, and the changed layout's views are in
`build/dbf_disable/views/`. Release 1.3.1 is commit 6d6fef7, which records run r23; its layout and views are
those of commit bfd5123, since the commits between add the records and leave every
input of the layout stages as it was. It is release 1.3 with the SRAM clock feeds of
their own, which meet the `clk` targets that 1.3 missed. Release 1.3 is commit a04d6ad, which records run r20; its layout and views are those of
commit 29c6dff, since the commits between add the record, the metal-only change
scripts and the clock report's reading of spare flops, and leave every input of
the layout stages as it was. Release 1.2 is commit 4b17c2f (run r18, layout of
commit 61b1b0c), release 1.1 is commit 243f14d (run r17, layout of commit
6eacc3b), and release 1.0 is commit 52d4106 (run r14).

| Figure | Release 1.0 (r14, commit 52d4106) | Release 1.1 (r17, commit 243f14d) | Release 1.2 (r18, commit 4b17c2f) | Release 1.3 (r20, commit a04d6ad) | Release 1.3.1 (r23, commit 6d6fef7) | Release 1.4 (r24, commit 7b2f2ce) |
|---|---|---|---|---|---|---|
| Setup slack, worst mode and corner | +32.9 ps | +36.6 ps | +24.8 ps | +25.4 ps | +23.4 ps | +23.4 ps |
| Hold slack, worst mode and corner | +7.5 ps | +0.1 ps | +4.1 ps (FF), +16.0 ps (SS) | +5.3 ps (FF), +17.9 ps (SS) | +4.2 ps (FF), +21.0 ps (SS) | +4.2 ps (FF), +21.0 ps (SS) |
| Crossing tolerance timed at the pins | none | none | 15 ps each way | 15 ps each way | 15 ps each way | 15 ps each way |
| Hold buffers | 5,276 | 1,036 | 1,726 | 1,572 | 1,637 | 1,637 |
| Final cells | 125,414 | 123,592 | 123,721 | 123,668 and 1,278 spare | 122,865 and 1,278 spare | 122,895 and 1,248 spare |
| Cell area | 18,951.4 um2 | 18,706.8 um2 | 18,877.7 um2 | 18,877.4 um2 and 149.1 um2 spare | 18,673.2 um2 and 149.1 um2 spare | 18,676.3 um2 and 146.0 um2 spare |
| SLVT share (cells and taps) | 12.1% | 9.1% | 16.7% | 7.9% | 6.0% | 6.0% |
| Power, workload, TT | 118.6 mW | 118.7 mW | 121.5 mW | 121.5 mW (spare cells 0.17 mW) | 120.3 mW (spare cells 0.17 mW) | 120.3 mW (the change 0.0025 mW) |
| Clock power, workload, TT | 9.2 mW | 9.7 mW | 9.85 mW | 10.18 mW | 10.12 mW | 10.12 mW |
| IR drop VDD / VSS | 1.22% / 1.08% | 1.05% / 1.02% | 1.20% / 1.29% | 1.55% / 1.03% | 1.53% / 0.99% | 1.53% / 0.99% |
| clk insertion / skew, SS | 327.5 / 50.2 ps | 346.6 / 60.7 ps | 321.4 / 54.5 ps | 335.8 / 74.9 ps | 315.4 / 50.3 ps | 315.4 / 50.3 ps |
| axi_clk insertion / skew, SS | 301.6 / 17.0 ps | 299.7 / 12.4 ps | 295.0 / 22.9 ps | 298.6 / 17.0 ps | 292.3 / 17.5 ps | 292.4 / 17.5 ps |
| scan_en depth | 9 | 11 | 5 | 5 | 5 | 5 |
| Global-route edges over | 0 | 0 | 4, one track each | 2, one track each | 1, one track (2 after repair) | as 1.3.1 (metal-only change, router left no marker) |
| Sign-off | SIGNOFF PASS, release PASS | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS, release PASS (29 checks, record 17 of 17) | SIGNOFF PASS on both configurations (28 and 29 checks), release PASS (30 checks, record 17 of 17) |

The views of each release are in `build/flow/views/` after a build of its
commit; those of release 1.4 are in `build/dbf_disable/views/`, with the same names:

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
4b17c2f for 1.2, a04d6ad for 1.3, 6d6fef7 for 1.3.1, 7b2f2ce for 1.4) with `build/` empty, and run `make signoff` (layout, views,
the recorded sign-off and the project's checks), then `make release`. For release 1.4
`make signoff` builds the base, applies the patches to `build/dbf_disable/source` and
synthesizes them, applies the edit list to the base's final layout into
`build/dbf_disable/final`, writes the views of both layouts and runs both
configurations side by side (`SIGNOFF_JOBS` each, 7 in run r24), and `make release`
judges the ECO's configuration. Builds
repeat at a fixed thread count: the layouts of runs r22 and r23, each built from a
clean checkout at 8 threads from commits whose layout inputs differ only in the
name of ten nets, gave the same ECO report line for line. `doc/integration.rst` tells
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

rebuilds the base layout from a clean checkout to GDS and the hand-off views,
applies the release 1.4 change to a copy (patches, their synthesis, the edit list,
the changed layout's views), runs both sign-off configurations side by side with
`--record`, then the floorplan check of the final layout, the spare check, the views
read-back of both layouts, the equivalence of the routed base netlist, the clock
reports, the scan flushes, the base-layer digest check of both GDS and the ECO
stage's planted-fault check. Run r24 took 85 minutes at 8 threads and `-j 7` for
each configuration, 10 of them to the views of both layouts.

    make eco-source
    make eco-layout
    make eco-views

apply the patches of `eco/dbf_disable/` to a copy in `build/dbf_disable/source`,
apply the edit list to the base's final layout into `build/dbf_disable/final`
(with the timing of every path through the changed nets, before and after), and
write the changed layout's views. `make eco-function` runs the ECO configuration's
function checks, as CI does.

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
    make check-base-layers CHANGED_GDS=build/metal-eco/final/loop_filter_front.gds

apply a metal-only change, written as an edit list, to the final layout in
`build/metal-eco`, prove its netlist equal to the RTL and check that no layer
below M1 differs from release 1.3.1's digest. The specification describes the edit list
under Metal-only changes, and the sign-off command judges the changed folder
with `-D build=build/metal-eco`.

    make picture PICTURE_RUN=r18

draws the final layout in `$(BUILD)/final` twice: the cells by unit, with the
`clk` tree's first six levels, into `doc/figures/layout.png` and the routed
wires into `runs/r18-layout.png`.

    make release

runs the sign-off command with the release bars on the same build (the ECO's
configuration, since release 1.4 is the changed layout), after a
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
