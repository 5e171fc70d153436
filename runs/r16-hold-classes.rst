r16: port and crossing hold classes at the clock tree stage
===========================================================

The r14 layout holds 5,275 hold buffers in 125,414 cells, 2,209 of them put in
by the clock tree stage. This run reads the two largest classes after routing
that the tree can act on, port and crossing, path by path on the tree stage's
database just before its hold repair, and changes the tree for the crossing
class. Every build ran at 4 threads from the placed database of commit
f96fad7:

* the reference is the build of commit f96fad7, whose tree and route stages
  gave the r14 figures to the last digit;
* the change is the build of commit f96fad7 with flow/cts.tcl of commit c2c64f3
  (kept on branch trial/crossing-clock, not merged).

The paths were read in separate sessions on a copy of the tree stage's
database, saved just before ``repair_timing -hold``. Such a session picks the
reference register of the port budgets again, so its worst port slack reads
-43.3 ps where the stage printed -45.5 ps.

Port class
----------

The 505 endpoints under the 5 ps hold margin before the tree stage's repair
are the first registers behind the input pins. The ``rec_hold``, ``edge_hold``
and AXI address and write registers each sit behind a clock gate that clocks
only them. The 20 worst at each corner are 18 ``rec_hold`` registers and the
first flops of scan chains 11 and 12.

============================  =========  =========================  ====================
Registers                     Endpoints  Distance from the pin      Clock, from the mean
============================  =========  =========================  ====================
``u_input.rec_hold``          371        2.5 to 17 um               -5.9 to -0.5 ps
``u_input.edge_hold``         62         14 to 54 um                -12.5 to -6.0 ps
``u_axi_regs`` aw, ar, w      58         2.4 to 18 um               +0.3 to +1.4 ps
first flops of scan chains    7          17 to 72 um                -5.0 to +13.2 ps
other AXI registers           6          5 to 6 um                  -10.7 to -6.1 ps
============================  =========  =========================  ====================

The clock column is each register's arrival midway between early and late,
less the mean of its clock, at either corner. The table holds 504 of the 505
endpoints, as the sessions that read them picked their own reference register.
Two of the worst paths at each corner, split into their parts (ps):

======================  ======  ===========  ===========  ==========  ====  ===========  ======
Path                    Corner  Reference,   Capture,     Pin to D    Hold  Uncertainty  Slack
                                early        late
======================  ======  ===========  ===========  ==========  ====  ===========  ======
``rec_data[73]``        FF      201.3        233.5        13.0        6.2   8.0          -33.4
``rec_data[73]``        SS      283.8        329.4        28.6        7.9   8.0          -32.9
``scan_in[12]``         FF      201.3        240.9        17.5        8.6   8.0          -38.7
``scan_in[12]``         SS      283.8        344.0        37.4        12.5  8.0          -43.3
======================  ======  ===========  ===========  ==========  ====  ===========  ======

The ``rec_hold`` registers stand beside their pins behind one BUFx2, and they
are clocked up to 6 ps before the mean (``rec_hold[73]`` by 1.6 ps at FF and 3.0
ps at SS), so neither their place nor their branch of the tree is at fault. The
minimum input delay of 0 ps counts from the early arrival of the reference
register (``u_vpass.post_chroma[0]``, 2.4 ps before the mean at FF and 1.7 ps at
SS), while the check takes the late arrival of the capture register, and the
timer gives no credit for the clock path that the two share (clock reconvergence
pessimism 0.0 on these paths). The 5% derates on two clock paths of about 215 ps
(FF) and 305 ps (SS) therefore open 32 ps and 47 ps between them, of which 13 ps
and 18 ps lie on the root and the two trunk buffers that both paths pass. With 8
ps of uncertainty and about 7 ps of hold time on top, and a pin-to-register path
of only 13 ps (FF) and 29 ps (SS), every register that captures straight from a
pin misses by about 33 ps. Repair gives each of them about three buffers. The
scan chain inputs are the worst two because their first flops stand 19 um and
more from the pin and are clocked 6 to 13 ps after the mean.

Clocking these gates earlier was tried and not taken. The gates were fed from
the tree net that brought their registers closest to 30 or 35 ps before the
mean, with the crossing change below in place. An aim of 25 ps picked the same
nets as 30 ps.

=====================================  ==============  ===========  ===========
Figure                                 Crossing only   Ports 30 ps  Ports 35 ps
=====================================  ==============  ===========  ===========
tree stage: port buffers               1,427           942          892
tree stage: other buffers              181             530          545
tree stage: all hold buffers           1,912           1,782        1,757
tree stage: setup slack at SS          +17.0 ps        +5.5 ps      +15.7 ps
after routing: all hold buffers        3,340           4,688        3,685
after routing: port registers from     -17.8 ps        -33.6 ps     -41.2 ps
the mean at SS (limit 50 ps)
=====================================  ==============  ===========  ===========

The hold that the port paths gain is lost on the paths that leave the early
registers: the paths from ``rec_hold`` to ``u_input.s0_rec`` had as little as
13.8 ps at FF (median 24 ps), and with a lead of 35 ps 147 of them fell under
the margin. After routing the lead of 35 ps gave 306 fewer port buffers and
633 more in the other class than the crossing change alone, and its port
registers stood within 9 ps of the sign-off limit. The figures after routing
come from the copy of the route script that the results below describe.

Crossing class
--------------

Before the tree stage's repair, the paths between the clocks end at 887
``axi_clk`` to ``clk`` endpoints (the 761 active table registers of
``u_tables`` behind ``u_tables.u_cg_copy``, ``commit_ack`` and 125 registers
of ``u_input``) and 10 ``clk`` to ``axi_clk`` endpoints. The clock report
counts 888 and 63 paths, because it takes in the clock gate enables. Only one
endpoint is under the margin:

::

    axi_clk to clk at FF: worst +1.3 ps (commit_req to commit_ack), median +22.9 ps, 1 under 5 ps, 329 under 20 ps
    axi_clk to clk at SS: worst +20.9 ps, median +73.4 ps
    clk to axi_clk at FF: worst +39.9 ps (commit_ack to axi_rdata[0]); at SS +98.4 ps

The 20 worst at FF run from a shadow field register (or ``commit_req``)
through one NOR2 or AND3 into an active table register. Their parts, in ps:

==================================  ===============
Part                                Worst 20 at FF
==================================  ===============
launch clock, early                 205.9 to 212.7
capture clock, late                 235.4 to 240.0
launch, midway, from its mean       -6.1 to +1.0
capture, midway, from its mean      +0.2 to +4.4
clock to QN                         26.0 to 43.8
QN to D                             10.4 to 15.6
hold time                           2.5 to 8.6
uncertainty                         8.0
slack                               +1.3 to +10.8
==================================  ===============

The ``axi_clk`` mean is 8 ps after that of ``clk``, so the capture clock comes
a few ps before the launch clock at midway, and yet the late capture stands
25 to 30 ps after the early launch. The two trees share no path, so the
derates of both insertion delays count in full. The clock to QN delay of about
40 ps keeps all but one path above the margin, and a third of them under
20 ps of slack.

The 327 crossing buffers of the tree stage are put in at ends that already meet
the margin. Hold repair keeps slack in hand beyond its margin: on the same
database it padded nearly every crossing end under 20 ps, and register ends of
one clock under about 12 ps. With ``-hold_missed_only`` it put in 1 crossing
buffer, and 1,527 hold buffers in all instead of 2,211. The route stage keeps
more in hand: it padded crossing ends up to 25 ps and others up to 20 ps.

Fix
---

The tree stage now finds the clock gates whose registers all take their worst
hold path from the other clock, which is ``u_tables.u_cg_copy`` alone, and
feeds each from the free-running net that brings its registers closest to
15 ps before the ``clk`` mean, never more than 10 ps beyond that. Its 761
registers come 14 ps earlier on the estimated wires:

::

    cts: clock gates with only crossing captures behind them: 1
    cts: u_tables.u_cg_copy.u_icg fed from clknet_3_0__f_clk, its 761 registers at 318.4 ps, were 332.4, aimed at 317.0

The worst hold paths that these registers launch mostly end in the group
itself, which moved with them, and the other class did not grow (181 buffers
against 180).

A second trial aimed the ``axi_clk`` mean 20 ps after that of ``clk`` with one
balance buffer at the port. The tree repair that follows balanced the two
clocks again, the ``axi_clk`` mean ended 5 ps earlier than without the buffer,
and the tree stage put in 589 crossing buffers. It was not taken.

Results
-------

The tree stage, estimated wires, before and after:

==============================  ================  ================
Figure                          Reference         Change
==============================  ================  ================
hold buffers: port              1,426             1,427
hold buffers: other             180               181
hold buffers: crossing          327               20
hold buffers: scan              234               240
hold buffers: sram_in           42                44
hold buffers: all               2,209             1,912
endpoints under the margin      592               595
cells                           122,359           122,199
setup slack, SS (clk, axi_clk)  +11.6, +415.4 ps  +17.0, +398.8 ps
setup slack, FF (clk, axi_clk)  +261.5, +659.9    +261.6, +656.6
hold slack, SS (clk, axi_clk)   +19.4, +27.6 ps   +20.0, +27.5 ps
hold slack, FF (clk, axi_clk)   +5.8, +5.7 ps     +5.8, +5.7 ps
clk insertion, skew at SS       344.0, 47.4 ps    343.8, 47.4 ps
axi_clk insertion, skew at SS   327.3, 15.6 ps    327.2, 15.5 ps
clk insertion, skew at FF       245.1, 34.7 ps    244.9, 34.7 ps
==============================  ================  ================

The endpoints under the margin before repair were 505 port, 71 scan, 11 other,
4 sram_in and 1 crossing in the reference, and 505, 78, 8, 4 and 0 with the
change. The stage's own checks pass, and the clock report finds both clocks
within limits at SS and FF.

``make route`` of the change stops after global routing:

::

    route: 2 gcell edges over capacity by up to 1 tracks, worst setup slack -10.6 ps, worst hold slack -13.2 ps

One edge is in the column at L5's west pin edge (x = 49.59 um, y = 227.4 um)
that run r14 found, and the other at (138.5, 205.2) um. Of the three layouts
of the port trials, two stopped there too, each by one edge at the same pin
edge. The figures after routing below are from a copy of the route script, not
committed, that lets two edges of one track through. The router left no
marker.

==============================  ================  ================
After routing, flow extraction  Reference         Change
==============================  ================  ================
hold buffers: port              1,987             1,520
hold buffers: other             1,377             1,037
hold buffers: crossing          1,102             68
hold buffers: scan              716               646
hold buffers: sram_in           93                69
hold buffers: all               5,275             3,340
cells                           125,414           123,631
worst setup slack               +17.2 ps          +22.7 ps
worst hold slack                +7.6 ps           +6.9 ps
clk insertion, skew at SS       327.5, 50.2 ps    330.5, 51.6 ps
axi_clk insertion, skew at SS   301.6, 17.0 ps    304.9, 16.9 ps
==============================  ================  ================

The drop after routing is not secured by the change. The crossing slack at the
route stage lies at the edge of what its repair keeps in hand, and the routed
trials gave either 59 to 68 or 957 to 1,117 crossing buffers. The larger counts
came with the ``axi_clk`` mean at FF between 1.2 ps before and 0.9 ps after that
of ``clk``, and the smaller with it 2.2 to 2.7 ps after. In the reference the
two are equal. These figures serve for comparison only, since the route stage no longer
repairs hold.

Not run: the sign-off command, the views and a detailed route of the change
under the committed route script. The port skew limit was checked with the
flow's own extraction, not with sign-off's.

In the flow of run r17
----------------------

From run r17 on, neither the tree stage nor the route stage repairs hold. The
ECO stage repairs it on extracted wires and pads only the ends that miss its
margin, which was the larger part of the crossing class above. The r17 ECO
stage left 229 crossing and 653 port buffers of 1,036.

The crossing change was tried once more on the r17 flow. Its gate search found
no gate at first, because two of the 761 registers behind ``u_tables.u_cg_copy``
have no hold path within 100 ps. Counting only registers with such a path, it
fed the gate from ``clknet_0_clk`` and brought the registers from 345.3 to
323.2 ps (aim 326.3 ps). Global routing then stopped on one edge over capacity,
with a worst hold slack of -118.3 ps on the global routes against -64.4 ps
without the change. The change is not in the flow.

The port class keeps its cause: the input budgets count from the reference
register's early arrival and the check takes the capture register's late
arrival, with no credit for the path that the two share. Clocking the port
registers early moved the misses onto the paths that leave them, so the port
buffers stay, and the budgets of the specification are unchanged.
