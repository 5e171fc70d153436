Clock tree by level: r14, r17 and r17 without the clock-path limit
===================================================================

The clk tree of loop_filter_front starts at the port at the north-east corner
(279.5, 293.4 um) and ends at 21,060 registers and the ten SRAM clock buffers.
It passes through a root buffer at the port, a trunk of single buffers, region
drivers, 113 clock gates and the leaf buffers. This record reads that tree
level by level in three builds. It shows where the tree spends its delay and
why release 1.1 has 134 BUFx24 where release 1.0 had 47.

Running it
----------

::

    make clock-levels
    make clock-levels CLOCK_LEVELS_DATABASE=path/to/loop_filter_front.odb CLOCK_CORNER=TT

The target reads the routed database if there is one, as `clock-report` does,
and times it at SS without derates. Routed layouts are extracted and placed
ones estimated. The report goes to `$(BUILD)/clock-levels/<stage>_<corner>.txt`
unless you set `CLOCK_LEVELS_REPORT`. You can set `CLOCK_LEVELS_CELLS` to a
file, and the target then lists every tree cell with its level and driver.
`scripts/clock_tree_picture.py` draws a tree from that list.

Level 0 is the port net. Each later level holds the buffers, inverters and
clock gates whose clock input is on a net driven by the level before. For each
level the report gives the cells by master, the fanout and wire length of the
nets they drive, the slew and arrival at their inputs, and the stage delay.
The stage delay is the cell (input to output) plus the wire (output to the
slowest load). Wire lengths come from the routed wires, or from a rectilinear
spanning tree over the pins when the layout is not routed. The spanning tree
reads about 8% longer than the tree builder's own estimate (60.9 against 56.1
mm on r17). The report ends with the sinks' arrivals, the path of the latest
sink and the totals.

The target fails on a missing database and on a clock whose port drives its
sinks with no tree between. Both were seen::

    Error: clock_levels.tcl, 7 clock_levels: no database at /var/cache/lff-tree-r14/flow/none/loop_filter_front.odb
    Error: clock_levels.tcl, 387 clock_levels: clk port drives 361 pins directly, so it has no tree

The second failure came from the placed database, which has no tree yet. On
both final layouts the target's insertion delay and skew match the clock
report: 327.5 / 50.2 ps for r14 and 346.6 / 60.7 ps for r17, extracted.

Builds
------

=====================  =========================================  ==========================================
Build                  How                                        Check
=====================  =========================================  ==========================================
r17                    run r17's own databases (8 threads)        tree stage built again at 4 threads from a
                                                                  clean checkout: same 122,949 cells, same
                                                                  817 + 72 tree buffers
r14                    clean checkout of 52d4106,                 place 119,154 cells, WNS +17.4 ps; hold
                       `make final THREADS=4`                     buffers by class 2,209 after the tree and
                                                                  5,276 after routing, as the r14 record
r17 without the limit  clean checkout of 6eacc3b, the             place 122,600 cells (r17: 122,351); tree
                       `-clock_path` line removed from both       stage only, as asked
                       SDC files, `make cts THREADS=4`
=====================  =========================================  ==========================================

The full reports are in `runs/clock-levels/`. The builds without the limit
and the two trials below were not routed.

clk at the tree stage, estimated
--------------------------------

Cells of each level and the mean arrival at their inputs (ps):

=====  ===================================  ======  ===================================  ======  ===================================  ======
Level  r14                                  arr.    r17                                  arr.    r17 without the limit                arr.
=====  ===================================  ======  ===================================  ======  ===================================  ======
1      1 BUFx24                             6.1     1 BUFx24                             6.1     1 BUFx24                             6.1
2      1 BUFx12f                            58.2    1 BUFx12f                            43.3    1 BUFx12f                            50.4
3      1 BUFx16f                            106.1   1 BUFx12f                            76.9    1 BUFx12f                            92.5
4      1 BUFx12f, 4 BUFx16f                 155.7   1 BUFx16f                            110.4   1 BUFx12f, 3 BUFx16f                 136.8
5      17 buffers, 9 gates                  196.5   3 BUFx12f, 3 BUFx16f                 160.0   11 buffers, 7 gates                  178.6
6      37 buffers, 39 gates                 232.2   16 buffers, 26 gates                 212.7   31 buffers (4 BUFx24), 26 gates      222.6
7      88 buffers, 46 gates                 255.5   51 buffers (20 BUFx24), 56 gates     252.1   70 buffers (2 BUFx24), 62 gates      244.9
8      611 buffers (2 BUFx24), 19 gates     285.4   242 buffers (52 BUFx24), 25 gates    280.6   463 buffers, 16 gates                276.5
9      54 BUFx12f                           295.9   452 buffers (13 BUFx24), 6 gates     295.5   205 buffers, 2 gates                 278.9
10     -                                    -       51 BUFx12f, 5 BUFx24                 310.8   19 BUFx12f                           283.9
=====  ===================================  ======  ===================================  ======  ===================================  ======

==========================================  ===========  ===========  =====================
clk, tree stage                             r14          r17          r17 without the limit
==========================================  ===========  ===========  =====================
BUFx24                                      3            91           7
Buffers and gates                           928          940          919
Buffer area (gates 31.3 um2 each build)     214.1 um2    232.6 um2    212.5 um2
Clock wire                                  58.7 mm      60.9 mm      57.6 mm
Trunk hops to the first branch              162, 137 um  103, 92,     133, 124 um
                                                         94 um
Sinks min / mean / max                      296.6 /      300.4 /      286.3 / 309.4 /
                                            316.0 /      325.0 /      344.0 ps
                                            344.0 ps     357.2 ps
Skew                                        47.4 ps      56.8 ps      57.8 ps
==========================================  ===========  ===========  =====================

axi_clk keeps its 42 BUFx24 behind gates in r14 and r17 (44 and 43 in all).
The build without the limit has one.

clk on the final layouts, extracted
-----------------------------------

=====  ===================================  =====  =====  =====  ===================================  =====  =====  =====
Level  r14                                  arr.   stage  slew   r17                                  arr.   stage  slew
                                                          max                                                       max
=====  ===================================  =====  =====  =====  ===================================  =====  =====  =====
0      port                                 0.0    5.7    -      port                                 0.0    5.7    -
1      1 BUFx24                             5.7    48.6   20.1   1 BUFx24                             5.7    35.0   20.1
2      1 BUFx12f, 138 um net                54.3   44.8   79.5   1 BUFx12f, 93 um net                 40.7   32.2   39.1
3      1 BUFx16f, 5 loads on 223 um         99.1   51.7   67.5   1 BUFx12f, 95 um net                 72.9   32.3   40.6
4      5 buffers                            146.6  41.1   74.3   1 BUFx16f, 6 loads on 260 um         105.2  50.0   40.0
5      17 buffers, 9 gates                  185.7  29.7   61.2   6 buffers, nets up to 328 um         151.5  49.7   78.2
6      37 buffers, 39 gates                 219.4  25.1   115.1  16 buffers, 26 gates                 199.6  29.0   108.9
7      88 buffers, 46 gates                 242.6  30.5   76.3   52 buffers (20 BUFx24), 56 gates     236.4  28.4   107.6
8      611 buffers (2 BUFx24), 19 gates     273.4  30.5   97.9   244 buffers (52 BUFx24), 25 gates    267.0  30.7   81.3
9      54 BUFx12f                           281.3  24.6   31.7   452 buffers (13 BUFx24), 6 gates     281.7  30.5   84.5
10     -                                    -      -      -      51 BUFx12f, 5 BUFx24                 291.8  25.7   33.8
=====  ===================================  =====  =====  =====  ===================================  =====  =====  =====

Arrival and slew are at the inputs of the level's cells (ps). The sinks arrive
at 277.3 / 303.8 / 327.5 ps in r14 and 286.0 / 310.5 / 346.6 ps in r17 (min,
mean, max). The buffers take 214.1 and 233.4 um2, and the clock wire is 58.3 and
60.1 mm.

The latest register of each final layout is reached through these cells
(arrival at each input, ps, and the distance from the cell before):

=====  ==========================  ==========================
Level  r14                         r17
=====  ==========================  ==========================
1      BUFx24, 5.7                 BUFx24, 5.7
2      BUFx12f, 54.3, 162 um       BUFx12f, 40.7, 103 um
3      BUFx16f, 99.1, 137 um       BUFx12f, 72.9, 92 um
4      BUFx16f, 150.8, 110 um      BUFx16f, 105.2, 94 um
5      BUFx12f, 185.6, 2 um        BUFx16f, 148.1, 42 um
6      ICGx2, 221.9, 47 um         BUFx12f, 194.4, 13 um
7      BUFx12f, 242.9, 1 um        ICGx2, 238.3, 13 um
8      BUFx12f, 292.5, 74 um       BUFx24, 260.7, 1 um
9      register, 327.5             BUFx12f, 311.5, 90 um
10     -                           register, 346.6
=====  ==========================  ==========================

The picture `runs/r17-clock-tree.png` shows the r17 tree over its placement,
one colour a level, each cell joined to its driver by a flight line.

Cause
-----

The BUFx24s do not stand on the trunk. Every build has exactly one BUFx24 on
the trunk, the root at the port. In r17, 90 of clk's 91 BUFx24 and 42 of
axi_clk's 43 stand directly behind a clock gate, at levels 7 to 10, each one
the root of a gated branch. The tree builder takes its root cell (`-root_buf`,
BUFx24) for these branch roots too.

The step that keeps them is the tree repair that follows the SRAM feeds
(`repair_clock_tree -max_skew 60`), not the slew aim and not the repair after
the tree. `scripts/cts_steps.tcl` ran the unchanged tree stage and counted the
tree cells after each step:

==========================================  ===============  =================  ===========  ====================
Placement and constraints                   BUFx24 after     Repair round       BUFx24 at    clk skew before /
                                            the builder      of the tree        the end      after the round
                                            (clk / axi_clk)                     (clk / axi)
==========================================  ===============  =================  ===========  ====================
r17, with the limit (r17 itself)            91 / 43          undone             91 / 43      68.2 / 70.3 ps
r17, without the limit                      98 / 43          kept               3 / 1        68.7 / 66.4 ps
the no-limit build's, with the limit        95 / 44          kept               1 / 5        57.6 / 57.7 ps
without the limit (the build)               -                kept               7 / 1        69.7 / 69.9 ps
r14                                         -                kept twice         3 / 44       52.4 / 58.5 ps
==========================================  ===============  =================  ===========  ====================

Whenever the repair round is kept, most of the BUFx24s behind the gates are
sized down. In r17 the round raised clk's skew from 68.2 to 70.3 ps and took
setup from -31.8 to -35.0 ps, so it was undone and all 134 BUFx24 stayed.
`repair_design` and `repair_timing` changed no clock cell in any of these runs.
The tool's lines for each round are in `tools/cts_repair_rounds.log`.

The clock-path limit acts only indirectly. It changes the placement (122,351
against 122,600 cells) and, on one placement, the tree that the builder makes
(817 against 847 buffers). On the placement of the build without the limit,
the limit did not stop the round, and the tree ended with one BUFx24. The
earlier reading that the limit makes the tree builder size for it is not
confirmed. The keep-or-undo decision is close, and the limit tipped it on
r17's placement.

The delay grew through one extra level. r17's trunk takes four short hops (92
to 105 um, input slews near 40 ps) to its branch point 292 um from the port
and reaches it at 105 ps. r14 takes three longer hops and reaches its own
branch point, 303 um from the port, at 99 ps. Below the branch point both
trees have region drivers and then the gates, but every r17 cell there stands
one level deeper. r17's branch point drives six loads over 260 um, and its
region nets run up to 328 um with 10 loads. On the latest register's path the
two stages before the gate cost 43 and 46 ps for 55 um, so that gate is
reached at 238.3 ps against 221.9 ps. The BUFx24 behind it then drives 90 um
to a leaf buffer (22.4 + 50.8 ps, r14: 21.0 + 49.6 ps). The latest register
arrives 19.1 ps later than in r14, the mean 6.7 ps later, and the skew is 10.5
ps wider.

Slew is not the binding limit on the trunk. r14, built without any clock
limit, peaks at 80 ps on its trunk and at 115 ps on one level-6 input on
extracted wires. The 120 ps misses that the ECO stage repaired in r17 were
SRAM clock pins on long feeds, which are sinks and outside this table.

Proposed trunk
--------------

The r14 tree already meets 120 ps at every tree cell, with insertion 327.5 ps,
skew 50.2 ps and 9.2 mW. The proposal keeps its three-hop trunk and leaves
BUFx24 at the port alone:

=====  =====================================  ==================  ===========  ==============
Level  Cells                                  From the entry      Stage (ps)   Input slew,
                                                                               r14 (ps)
=====  =====================================  ==================  ===========  ==============
1      1 BUFx24 at the port                   3 um                49           20
2      1 BUFx16f toward the core centre       150 to 165 um       45           80
3      1 BUFx16f at the centre of the         about 300 um        52           68
       registers (near 150, 150 um),
       5 loads
4      5 BUFx16f, one for each of the north   at most 400 um,     41           74
       row (U2, U0), the south row (U1),      100 to 110 um
       the south-west units and the edge      from level 3
       store
5      clock gates and cluster BUFx12f        within 60 um        30           61
6      one BUFx12f or BUFx16f behind each     beside the gate     25 to 30     115, to be
       gate, never BUFx24; SRAM BUFx6f                                         held under 100
       feeds from nets within 60 um of                                         by the shorter
       the macro pin                                                           SRAM feeds
7, 8   BUFx12f leaves, at most 64             within 75 um        25 to 50     76 and 98
       registers each
=====  =====================================  ==================  ===========  ==============

With r14's stage figures the gates are reached near 222 ps and the latest
register near 328 ps extracted, so the limit of 335 ps holds with about 7 ps
in hand and the skew stays near 50 ps. Without the 90 BUFx24 behind the gates
the buffer area falls by about 19 um2 to r14's 214 um2, and the clock power
should return towards r14's 9.2 mW. That last figure is an expectation, not a
measurement.

One way to reach this in the flow was tried at the tree stage only. With
`-root_buf BUFx16f_ASAP7_75t_SL` added to the builder's call on r17's
placement, with the limit, no BUFx24 was placed anywhere. The repair round was
kept, and the estimate gave an insertion of 335.1 ps (r17: 357.2 ps estimated)
and a skew of 46.5 ps (`runs/clock-levels/r17-root-x16-trial.txt`). The tree
took 1,017 cells and 237.1 um2 of buffers, however, so it does not save area
by itself. The trunk also lost its BUFx24 root, and an inserted BUFx24 at the
port, as axi_clk's balance buffers are inserted, would restore it. On the two
routed trees, extraction read 10.6 and 16.5 ps below the tree stage's
estimate, so about 320 to 325 ps can be expected after routing.

What was not done
-----------------

* The build without the limit and the `-root_buf` trial were not routed, so
  their extracted figures, the global-route edge at L5's west pin edge and
  their clock power are unknown.
* Clock power was not measured for any tree here. The 9.2 and 9.7 mW are the
  sign-off figures of r14 and r17.
* The slew column covers tree cell inputs only. Register and SRAM clock pins
  are not listed by level.
* The arrivals carry no derates, so the tree stage's own figure for the mean
  register (334.5 ps in r17, with derates) reads higher than this report
  (325.0 ps).
* The picture draws flight lines from each cell to its driver, not the routed
  wires.
