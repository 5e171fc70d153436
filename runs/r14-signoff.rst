r14: scan enable tree mended, whole sign-off run
================================================

Run r13, the whole sign-off of the layout of commit 717e2e8, was cut off by a
machine stop after 13 of its checks had passed and gave no verdict. Its
layout was then rebuilt from a clean checkout on a new machine, at 8 threads,
and came out with the same figures (place 119,092 cells and WNS +17.0 ps, route
WNS +19.3 ps and hold +6.1 ps). Before the sign-off was run again, the clock
report of that layout was read stage by stage, and the scan enable tree was
found deeper than the script had built it. That was fixed first, and r14 is the
whole sign-off of the layout with the fix.

Scan enable tree
----------------

The deepest SE pin was 17 cells below the port after placement and 16 after
routing. The path ran through ``scan_en_tree_inverter_1``, the one inverter
that the tree script puts in for loads that take scan_en inverted, and then
through six CKINVDC cells that timing-driven placement had put on the net. The
script followed only cells named BUF and INV, so it took those six clock
inverters for loads: 28 "inverted" loads, with about 1,470 scan flops behind
them, were driven from one inverter, and repair made that net a chain. The
script now follows every buffer and inverter family of the library (BUF, HB,
INV, CKINV), and gathers all 22,094 loads at even parity, with no inverted
load left.

Three trials were made at 8 threads from the same scan database, each judged at
global route and then routed:

=================================================  =======  ======  =========  =============
Trial                                              Depth    Edges   Route WNS  Hold buffers
                                                   (cells)  over    (ps)       after routing
=================================================  =======  ======  =========  =============
r13 layout, BUF and INV followed                   16       0       +19.3      6,804
every buffer family followed (this run)            9        0       +17.2      5,276
as above, whole tree do-not-touch                  5        1       not routed not routed
as above, root, trunks and branches do-not-touch   5        2       not routed not routed
=================================================  =======  ======  =========  =============

Repair still resizes the tree it is given (the root came down from BUFx16f to
BUFx2) and buffers after it, which gives the depth of 9. Marking the tree
do-not-touch keeps it at the five levels it was built with (port buffer,
root, trunk, branch, leaf), and the placed tree then showed no slew or load
violation, but both trials left one or two gcell edges over capacity, all in
the gcell column at L5's west pin edge (x = 49.59 um), which the route stage's
limit of zero does not let through. Raising the global router's passes from 50
to 100 left the same edge. The do-not-touch tree therefore waits for a
floorplan change at that pin edge.

With the fix, the route stage's hold repair also fell: the tree stage put in
2,209 hold buffers (r13: 2,687) and the route stage 3,067 (r13: 4,117). One
more trial gave the route stage's setup repair the option that changes only
the cells of failing paths: setup at routing improved from +17.2 to +22.3 ps,
hold buffers did not change (5,267), and it was not taken into this run.

Hold classes
------------

=================  ===========  ==========  ===========  ==========
Class              Endpoints    Buffers     Endpoints    Buffers
                   before tree  after tree  before route after
                   repair       repair      repair       routing
=================  ===========  ==========  ===========  ==========
port               505          1,426       52           1,987
scan (QN to SI)    71           234         19           716
crossing           1            327         0            1,102
sram_in            4            42          0            93
other              11           180         55           1,377
total              592          2,209       126          5,276
=================  ===========  ==========  ===========  ==========

The buffer columns count every hold buffer present at that point by the class
of the worst hold path through it, so they overlap where one buffer serves
several paths. The r09 layout had about 9,000 hold buffers and the r13 layout
6,804.

The route stage's repair still takes many buffers for few endpoints: 126
endpoints under its 5 ps margin, whose worst slack was 0.0 ps, took 2,987
buffers. That was not analysed further and stays listed.

Layout
------

::

    place: 119154 cells, utilization 56.2%, WNS 17.4 ps, TNS 0.0 ps, stall_q slack 164.2 ps
    route: 0 gcell edges over capacity by up to 0 tracks, worst setup slack -29.0 ps, worst hold slack -16.0 ps
    route: 0 router markers
    wiring check: no wiring faults

After the flow's own extraction the routed layout has +17.2 ps of setup
slack and +7.6 ps of hold slack.

The clock report of the final layout, one corner a session, extracted wires,
without derates:

::

    clock_report: clk at SS insertion delay 327.5 ps (limit 350), mean 303.8 ps, skew 50.2 ps (limit 80), 21070 sinks
    clock_report: axi_clk at SS insertion delay 301.6 ps (limit 350), mean 298.4 ps, skew 17.0 ps (limit 80), 864 sinks
    clock_report: clk to axi_clk, 63 crossing paths, capture minus launch latency -60.0 to 2.1 ps, mean -40.8
    clock_report: axi_clk to clk, 888 crossing paths, capture minus launch latency -73.8 to 20.6 ps, mean 2.4
    clock_report: worst setup slack from u_stall.stall_q* at SS 187.7 ps
    clock_report: scan_en reaches the deepest SE pin through 9 buffers and inverters
    clock_report: scan_en arrives at 3021.2 ps in shift mode, setup slack 2119.5 ps

Views
-----

The first ``make signoff`` of this layout failed its views read-back: at FF the
stand-alone constraints gave ``out_valid`` 5.28 ps less hold slack than the
flow's (tolerance 0.5 ps). The view step had read each output's clock-path
credit off its worst path, and ``out_valid`` has two launching registers whose
credits differ (10.9 and 17.0 ps), so the path that is worst with the credit is
not the one that is worst without it. The credit is now each output's slack
with it less its slack without it, and the rebuilt views read back within
0.08 ps at all three corners.

The read-back of the make call that signed off (``make check-views``): port
slacks under the stand-alone functional constraints against the flow's own,
and the Liberty model's checks and arcs against the block's own timing from
its SPEF. The shift constraints of each corner are read on their own and not
compared.

::

    corner  constraints   ports  worst difference (ps)  port
    ss      func            853                   0.08  axi_rdata[18]
    tt      func            853                  -0.08  scan_out[15]
    ff      func            853                   0.08  axi_bresp[0]

    corner  figure                  ports  model (ps)  block (ps)  worst difference (ps)  port
    ss      input setup               520       772.4       772.4                  -0.01  rec_data[326]
    ss      input hold                520       212.6       212.6                   0.23  axi_rready
    ss      clock to output, max      300       711.3       711.0                   0.88  out_data[183]
    ss      clock to output, min      300       414.3       414.5                  -0.66  scan_out[15]
    ff      input setup               520       330.7       330.7                  -0.01  rec_data[244]
    ff      input hold                520       170.4       170.4                   0.08  axi_rready
    ff      clock to output, max      300       455.0       454.6                   0.48  out_data[183]
    ff      clock to output, min      300       265.4       265.5                  -0.33  scan_out[0]
    check_views: all views read back and agree with the block

The crossings leave this much for skew between the two clock pins, from the
stand-alone constraints with the SPEF:

::

    check_views: clk to axi_clk at SS, worst setup slack 377.5 ps, hold 131.5 ps
    check_views: axi_clk to clk at SS, worst setup slack 88.4 ps, hold 60.5 ps
    check_views: clk to axi_clk at FF, worst setup slack 641.8 ps, hold 57.5 ps
    check_views: axi_clk to clk at FF, worst setup slack 464.8 ps, hold 18.3 ps

Repeatability
-------------

Builds from an empty folder repeat at a fixed thread count. The r13 layout,
rebuilt at 8 threads on the new machine, gave the figures of its first build
(place 119,092 cells, WNS +17.0 ps; route WNS +19.3 ps, hold +6.1 ps), and the
trial build of the scan enable fix gave those of the signed-off build (place
119,154 cells, WNS +17.4 ps; route WNS +17.2 ps, hold +7.6 ps), each to the
last digit printed. That first run also asked for ``--release``
together with ``--record``, which the sign-off command refuses; the release run
needs a run of its own after the record.

Sign-off
--------

``make signoff`` ran from an empty build on commit 557e2c0 (layout flow of
commit 1959d12, RTL of commit b3c703b), with the sign-off command at ``-j 6``
and ``--record``. The view step was mended in commit ed99663 while it ran, and
the views were rebuilt with it before the make call read them back, so the
build is that of commit ed99663, whose layout flow is the same. The layout to GDS and the
views took about 5 minutes at 8 threads, and the sign-off run 2 hours
(7,198 s for its last check). The make target exited 0.

::

    PASS  slack        36 of 36 items passed, 3654 s
    PASS  corners      11 of 11 items passed, 3654 s
    PASS  power        4 of 4 items passed, 5325 s
    PASS  ir           2 of 2 items passed, 6912 s
            note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 480 points of power.sources
    PASS  routing      5 of 5 items passed, 7198 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same build, from the same make call:

::

    floorplan_check: core 289.17 x 289.17 um, utilization 0.528 at start and 0.571 placed
    floorplan_check: all checks pass
    check_views: all views read back and agree with the block
    equivalence check: PASS
    clock_report: both clocks within limits
    scan: the chains hold all 21924 scan flops of the netlist
    16 passed, 0 failed

====================================  ==============  ==============
Figure (sign-off record)              r09             r14
====================================  ==============  ==============
worst setup slack                     +18.9 ps        +32.9 ps
worst hold slack                      +2.3 ps         +7.5 ps
power, func workload                  119.3 mW        118.6 mW
cell area                             19,337.9 um2    18,951.4 um2
wire length                           1.72 m          1.68 m
luma per lane cycle                   1.0002          1.0000
picture gap (workload)                426 cycles      424 cycles
====================================  ==============  ==============

The static drop, with the bump rows of the power-grid section (the figures
were read from the release run of the same build, since that run empties the
sign-off folder that the recorded run had written):

::

    VDD: Worstcase IR drop: 8.51e-03 V   Percentage drop  : 1.22 %
    VSS: Worstcase IR drop: 7.55e-03 V   Percentage drop  : 1.08 %

====  ==============================  =================================
Rail  r09 checkerboard                r14, bump rows
====  ==============================  =================================
VDD   2.97%, 20.8 mV at (18.8, 247.1)  1.22%, 8.5 mV at (160.9, 85.6),
                                      the clock buffer of L2
VSS   3.95%, 27.7 mV at (46.2, 288.9)  1.08%, 7.6 mV at (249.3, 220.9)
====  ==============================  =================================

Both rails are under the 2.5% aimed at, and within 0.2 points of the drop that
the new sources gave on the r09 layout (1.05% and 1.09%).

Not checked: the DRC deck ran on 180 of the die's 900 windows, as the command
draws them. The SRAMs are black boxes with typical-only timing and stated
power, so the paths that touch them, their power and the drop figures are
estimates.

Release run
-----------

Once the record was committed (commit 52d4106), ``make release`` ran the
sign-off command with ``--release`` on the same build, at ``-j 6``, in about
1 hour 45 minutes. Under the release bars no item may be open, and the
figures are compared with the record:

::

    PASS  ir           2 of 2 items passed, 4671 s
    PASS  routing      5 of 5 items passed, 6154 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS loop_filter_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup slack +32.9 ps (func, SS) and hold slack +7.5 ps (func,
FF); power 118.6 mW at TT, of which 67.8 mW in the macros, 22.5 mW in
combinational cells, 19.1 mW in registers, 9.2 mW in the clock tree and
1.5 mW leakage; 125,414 placed cells; mutants 26 of 30 and 18 of 20, with the
six survivors listed in the bench README; line and branch coverage 99.6% and
99.4%.

CI (``.ci/run``) passed on a clean clone of commit 52d4106 with an empty
HOME: "ci: all steps passed".
