r11: IR drop, global-route overflow, hold repair and the scan enable tree
=========================================================================

These runs took the r09 layout's open items one at a time, each judged at the
stage that it changes. The layout that came out of them is that of commit
717e2e8. Its whole sign-off, run r13, was cut off by a machine stop before a
verdict; run r14 signs off that layout with one more fix, to the scan enable
tree.

Static IR drop
--------------

In r09 the bumps formed a checkerboard at a 50 um pitch, so each rail had a feed
only every 70 um on the diagonal, and the outer 42 um band of the core had none.
Each bump fed its M9 straps through a single 1.6 um point. The new plan keeps
the 50 um rows and 16 um pads, alternates VDD and VSS every 25 um along a row
and from row to row, and reaches to within a pad of the die edge. Each rail now
has 36 bumps and 480 source points, one every 1.6 um along each strap under a
pad. The specification's power-grid section derives the expected drop.

The grid's straps did not change, so the new sources were judged on the r09
layout with ``signoff run ... -D build=build/r09 --only ir``:

::

    VDD: Worstcase IR drop: 7.34e-03 V   Percentage drop  : 1.05 %
    VSS: Worstcase IR drop: 7.62e-03 V   Percentage drop  : 1.09 %

====  ==============================  ==============================
Rail  r09 checkerboard                New lattice, r09 layout
====  ==============================  ==============================
VDD   2.97%, 20.8 mV at (18.8, 247.1)  1.05%, 7.3 mV at (248.1, 254.1)
VSS   3.95%, 27.7 mV at (46.2, 288.9)  1.09%, 7.6 mV at (163.8, 85.9)
====  ==============================  ==============================

Both rails are under the 2.5% aimed at. The r09 peak sat at the north edge
between L4 and L5. The M5 straps there run the full core height over the macros,
and the channel holds VSS straps at 38.2, 43.6 and 49.0 um, so the channels are
fed. The drop there came from the distance to the nearest bump, 92 um.

Global-route overflow
---------------------

Global routing was repeated on the r09 tree database with the constraints read,
since the router's timing-driven mode changes the result (9 edges without
timing, 43 with it). Each trial takes about half a minute.

=========================================  =======  ==========================
Reserve by layer                           Edges    Setup at global route
=========================================  =======  ==========================
0.15 on M2 to M7 (r09)                     43       +0.6 ps
0.10 on M2 to M7                           0        -4.7 ps
0.12 on M2 to M7                           2        -0.6 ps
M2 0.20, M3 0.15, M4 to M7 0.10            0        -2.2 ps
=========================================  =======  ==========================

The third setting was taken first. On the next layout, with reordered scan
chains, it left one edge, and the trials around it (M2 at 0.15, M5 or M7 at
0.05, 0.08 above M2) left one or two. All but one of the edges that stayed were
in the gcell column at L5's west pin edge (x = 49.59 um), which the macro filled but for 0.09 um. The floorplan
now moves each macro along its row by the placement grid until at least half of
the gcell at its pin edge lies outside it (L5 by 0.43 um, C0 by 1.3 um, the
edge store by 0.86 um), and M3 keeps 0.10 as well. With both, every later layout
routed globally with no edge over capacity, and the route stage's limit is back
to zero edges. The r09 layout with this reserve but without the macro moves
still left one edge in that column. M6's own reserve made no difference.

Hold repair
-----------

The tree and route stages now count, before hold repair, the endpoints that
miss hold by more than the 5 ps margin, and after it the hold buffers, each by
the class of the worst hold path through it. The buffer classes overlap where
one buffer serves several paths, so they are a guide and not an exact split.

=================  ==========  ==========  ===========  ===========
Class              r09 after   r13 after   r13 before   r13 before
                   the tree    the tree    tree repair  route repair
                   (buffers)   (buffers)   (endpoints)  (endpoints)
=================  ==========  ==========  ===========  ===========
scan (QN to SI)    2,936       268         95           10
port               1,556       1,532       506          80
crossing           368         564         27           207
sram_in            27          57          3            0
other              353         266         22           18
total              5,240       2,687
=================  ==========  ==========  ===========  ===========

Two causes were fixed. The scan_en paths were timed in layout at the
functional clock, with no hold budget, so hold repair padded the enable tree;
scan_en is held constant in both sign-off modes, so layout now gives its paths
one shift period (five functional cycles, setup and hold counted in capture
cycles; the first try counted hold in launch cycles, which put a 3.7 ns hold
miss on the axi_clk flops). The chains are now reordered after the tree so
that neighbours share a clock leaf where they can: 1,609 neighbours of 21,924
flops are on different leaves. Together they took the buffers after the tree
from 5,240 to 2,687 and the scan class from 2,936 to 268.

Not fixed: the port class, the input ports whose minimum budget of 0 ps
counts from the mean clock arrival while their first registers sit at the
west edge, farthest from the clock entry (a likely cause, not measured), and the route stage's repair, which put
in 4,117 more buffers for 315 endpoints under the 5 ps margin, whose worst
slack before that repair was -0.1 ps. The
routed layout holds 6,804 hold buffers, against about 9,000 in r09. The
crossing and port classes were not analysed path by path.

Scan enable tree
----------------

The place stage now removes the buffers and inverters that timing-driven
placement put on scan_en and builds a tree by halving the loads at the median
of their wider spread: 512 leaves of at most 48 loads, 64 branches, 8 trunks
and one root. The clock report counts the cells from the port to each SE pin.

=============================================  ==========  ==========
Figure                                         r09         r13
=============================================  ==========  ==========
Cells from scan_en to the deepest SE pin       18          16
Latest arrival in shift mode at SS             2,586.9 ps  3,227.7 ps
Setup slack in shift mode at SS                2,568.1 ps  1,916.7 ps
=============================================  ==========  ==========

This item is still open. Repair at the place stage rebuilt most of the leaves
into its own deeper buffering. A first try that marked the tree do-not-touch
was made while scan_en was still timed at the functional clock, and failed
that timing by 242 ps. With scan_en now given a shift period, a do-not-touch tree
sized to meet the slew limit is the next step. The arrival is well within the
5 ns shift period. Run r14 found why repair had so much to rebuild: the tree
script took six clock inverters on the net for loads, with about 1,470 flops
behind them.

What was not run
----------------

The r09 endpoint counts before repair were not measured, since that stage's
database was not kept. The whole sign-off of the new layout is run r13.
