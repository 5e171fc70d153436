Congestion at L5's west pin edge and L0's south corner
======================================================

The north row of the r17 floorplan holds L4, L5, C2, C0, L0 and L1 at
y = 205.2 um, each 33.25 x 84 um. Every fakeram7_256x256 has 523 signal pins
on M4 along its pin edge at a pitch of 0.144 um (three M4 tracks). It blocks
M1 to M4 over its whole area, so only M5, M6 and M7 cross a macro. M6 is the
only horizontal layer over a macro: 9 tracks a gcell, 8 after the 10% reserve.
In r17, L4 and L5 face one pin channel, 14.70 um wide, and C2 and C0 another,
15.13 um wide. Each holds 1,046 signal pins, about 70 pins a micron of
channel width.

Global routing overflowed by one track in two places in trials built on that
floorplan: at L5's west pin edge and at the south edge of L0 near its pin
side. This record reads both places layer by layer in r17, in those trials and
in the r18 layout, whose shared channel is 20.32 um wide.

How to read a place
-------------------

The global routes come from ``make congestion-guides``. It writes the routes
stored in a database, which the route stage's database and a database saved
after a failed global route both hold. Given a tree-stage database without
routes, it routes a copy as the route stage does. ``scripts/congestion_window.py``
then counts tracks and users:

::

    make congestion-guides GUIDE_DATABASE=<route odb> GUIDE_FILE=build/congestion/r18-route.guide
    python3 scripts/congestion_window.py <route DEF> --guides build/congestion/r18-route.guide \
        --label r18-global --json build/congestion/read/r18-global.json
    python3 scripts/congestion_window.py <final DEF> --label r18-final

For every gcell edge in a window and every layer from M2 to M7, the script
counts the tracks of the layer's direction that cross the edge. It takes off
those under a macro's obstruction and those under or next to a power strap
(M2 rails, M5 and M6 stripes), and applies the layer's reserve from the
route stage (M2 20%, M3 to M7 10%). Used tracks are the nets whose guides
cover the edge, or the routed wires that cross it, with the clock nets of the
tree's wider rule counted twice. Each net is put in one class, in this order:
clock, scan_en tree, macro pins (named by the macro), hold buffers, other
signals.

The windows are placed from the macros, so that they follow them from one
floorplan to the next:

* L5's west pin edge: the gcell column that holds the pin edge and five
  columns either side, over the macro's height (11 x 148 gcells);
* L0's south corner: 10 x 10 um at the south end of L0's pin edge, from
  10 um west of the pin edge and 5 um either side of the macro's south edge
  (18 x 17 gcells).

Note that the routed layouts are compared with the capacity after the
reserve, which the detailed router is free to use, so that a routed edge can
read "over" where the layout is clean.

Builds read
-----------

The first notes on these builds named r15b as the do-not-touch scan_en tree and
r15c as the tree built without the 120 ps clock limit. The stage inputs say
otherwise. r15b's tree stage ran another ``flow/cts.tcl``, whose log reads
``cts: clock gates with only crossing captures behind them``, which is the
crossing trial of run r16. r15c's placement ran another ``flow/scan_tree.tcl``,
and its log warns of the slew at ``scan_en_tree_root_585/Y``, which is the
do-not-touch tree. The build without the clock limit is the copy of commit
615327d in ``/var/cache/lff-exp-clk``, whose constraints lack only the line
``set_max_transition -clock_path 120 [all_clocks]``.

==============  ==================================================  =======================================
Build           Database read                                       Router's overflow
==============  ==================================================  =======================================
r17             ``lff-r17/flow/route``, odb and DEF, and            none
                ``final`` DEF
r15c            ``lff-build/r15c/route/*.global.odb``               vertical (193.23, 205.20), capacity 12,
                                                                    usage 9
no clock limit  ``lff-exp-clk/build/flow/route/*.global.odb``       horizontal (49.59, 220.02), capacity 8,
                                                                    usage 9
r15b            ``lff-build/r15b/route/*.global.odb``               horizontal (197.79, 216.60), capacity 7,
                                                                    usage 8
r18             ``r18-snapshot/route``, odb and DEF, and            horizontal (218.31, 210.90), capacity 1,
                ``final`` DEF                                       usage 2, after the incremental route
==============  ==================================================  =======================================

The r18 layout does not have the floorplan that those notes described (L5 at
55.728 um, C2 facing east at 89.424 um, C0 at 142.992 um, L0 at 176.688 um).
Its north row holds, from west to east, C2 (pins west) at 16.416 um, L4 (pins
east) at 50.112 um, L5 (pins west) at 103.680 um, C0 (pins west) at
152.064 um, L0 (pins east) at 185.760 um and L1 (pins east) at 233.712 um.
Only L4 and L5 share a channel, 20.32 um wide. C0 faces the back of L5 across
15.13 um with its own pins alone, and L0 stands back to back with C0. The
r18 route stage went on with overflow:

::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    route: 3 gcell edges over capacity by up to 1 tracks, worst setup slack -11.7 ps, worst hold slack -40.4 ps
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Only the last report is kept, so where the first three edges lay is not
known. The snapshot's ``loop_filter_front.global.odb`` dates from 07:44, 46
minutes before its route stage, and was not read.

L5's west pin edge
------------------

The overflowing edge is on M6, where wires leave the pin column (0.52 um of
it outside L5) eastwards over L5. M2 and M4 end at the macro, so M6's 8
tracks are all the horizontal capacity that edge has, which is the capacity
of 8 in the router's report. The nine nets of the report are exactly the nine
that the guides put on M6 there:

::

    violation type: Horizontal congestion
        srcs: net:_023564_ net:_023567_ net:_023820_ net:_023821_ net:_023822_ net:_023823_ net:_101773_ net:net18010 net:net8760
        comment: capacity:8 usage:9 congestion:1
        bbox = (49.5900, 220.0200) - (50.1600, 220.5900) on Layer -

Two of them are pin nets of L4, four of L5 and three are other signals. The
other layers of that edge are not full (M3 7 to 10 of 12, M5 5 to 7 of 10,
M7 5 to 7 of 8). The same edge at the same height reads:

================================  ====================  ==========================================
Build                             M6 used of 8          Users
================================  ====================  ==========================================
r17, global route                 8                     L4 2, L5 5, other 1
no clock limit, global route      9                     L4 2, L5 4, other 3
r15c, global route                8                     L4 3, L5 4, other 1
r17, routed                       8                     L4 3, L5 4, other 1
r18, global route                 8                     C0 3, L5 4, other 1
r18, routed                       9                     C0 3, L5 6
================================  ====================  ==========================================

In the whole window, macro pin nets take most of every layer from M3 up. M6
is the layer that fills first, with 178 to 242 full edges at global route
against at most 70 on any other layer. In r17, L4's pin nets take about as
many M6 tracks there as L5's own, so L4's pins leave the shared channel over
L5. In r18, C0's pin nets take 1,104 M6 tracks of the window and L4's 956,
because C0 now faces L5's back and its pins reach westwards over L5.

======  =========  =========================  ==================  ==================  ==============================================
Layer   Tracks     Used, global route          Used, routed r17    Used, routed r18    Main users, routed r18
        after      (r17 / no clock limit /     (edges full /       (edges full /
        reserve    r18)                        over)               over)
======  =========  =========================  ==================  ==================  ==============================================
M2      8,768      287 / 435 / 475             247 (0 / 0)         442 (0 / 0)         L5, L4 and C0 pins 257, other 184
M3      12,059     5,551 / 6,881 / 6,755       5,045 (17 / 3)      6,809 (102 / 47)    L5 pins 3,077, other 3,293
M4      7,352      962 / 1,067 / 1,300         1,127 (0 / 0)       1,459 (0 / 0)       L5 pins 519, C0 332, L4 216, other 383
M5      15,111     5,798 / 6,928 / 5,670       7,541 (26 / 4)      6,867 (58 / 22)     L5 pins 4,326, other 1,952
M6      10,791     4,967 / 4,703 / 5,267       4,959 (233 / 52)    5,335 (271 / 71)    L5 pins 1,998, C0 1,104, L4 956, other 1,146
M7      12,876     5,817 / 6,618 / 6,365       4,786 (7 / 0)       5,759 (110 / 23)    L5 pins 4,017, other 990, clock 230
======  =========  =========================  ==================  ==================  ==============================================

M5 has 14,672 tracks after the reserve in the r18 window, where one more
stripe falls in it. Clock nets and the scan_en tree take little here (r18 routed:
clock 330 tracks, scan_en tree 44), and hold buffers' nets none, in r17 as
in r18.

The channel's mouth is at its south end. The north row ends 2.1 um below the
core edge, and at most 17 wires leave northwards. At the south mouth of the
L4 and L5 channel the vertical tracks after the reserve and their use in the
final layouts are:

======  =====================  =====================
Layer   r17, 14.70 um          r18, 20.32 um
        (available / used)     (available / used)
======  =====================  =====================
M3      367 / 239              507 / 407
M5      251 / 182              348 / 278
M7      206 / 127              285 / 214
all     824 / 548              1,140 / 899
======  =====================  =====================

In r17 the mouth has 824 tracks for the 1,046 pins that face the channel and
is two thirds used. In r18 it has 38% more tracks and carries 64% more wires,
79% of what it has.

.. image:: congestion/r17-l5-west.png

.. image:: congestion/r18-l5-west.png

The pictures show the routed layouts from 6.6 um west to 6.4 um east of L5's
pin edge and from 214 to 226 um: r17 with L4's pin edge at the left of the
channel, r18 with the wider channel's logic at the left.

L0's south corner
-----------------

The r15c overflow is a vertical edge that enters L0 from below, 5.6 um west of
its pin edge. M3 ends at the macro, so M5 and M7 cross it. The nine nets of
the report are the nine that the guides put on M5 and M7 there: four pin nets
of L0 (``_021949_``, ``_022030_``, ``_022101_``, ``_022107_``) and five other
signals (``_005583_``, ``_100435_``, ``_005638_``, ``_005681_``, ``net638``).
This count gives that edge 18 tracks after the reserve (M5 10, M7 8), where
the router gives 12, and reads 9 used, as the router does. The router's
capacity at that edge was not reproduced, so this reading does not show why
it counts one track over. The same edge holds 8 of 18 in r17's global route,
and 13 of 17 in r18's global route and in its routed layout (routed: M5 9 of
9, M7 4 of 8).

The 10 x 10 um window is dense logic below the macro. In the routed r17
layout M2, M4, M5 and M6 each use about 80% of the tracks after the reserve,
and other signals are most of M2, M4 and M6. L0's pin nets are the main users
of M5 and M7, going up along the pin edge. In r18, M2 and M4 carry less, and
M6 and M7 more.

======  =========  =========================  ==================  ==================  ==============================================
Layer   Tracks     Used, global route          Used, routed r17    Used, routed r18    Main users, routed r18
        after      (r17 / r15c / r18)          (edges full /       (edges full /
        reserve                                over)               over)
======  =========  =========================  ==================  ==================  ==============================================
M2      2,109      1,505 / 1,580 / 1,361       1,644 (49 / 37)     1,384 (19 / 15)     other 1,177, L0 and L5 pins 165, scan_en 30
M3      2,185      977 / 1,051 / 902           847 (1 / 0)         842 (7 / 4)         L0 pins 325, other 393
M4      1,770      1,487 / 1,519 / 1,429       1,439 (46 / 10)     1,325 (14 / 1)      other 1,218, L0 pins 81, clock 13
M5      2,941      1,612 / 1,683 / 1,542       2,330 (67 / 20)     2,085 (39 / 16)     L0 pins 1,095, other 812
M6      2,128      1,759 / 1,779 / 1,723       1,733 (83 / 12)     1,803 (98 / 26)     other 1,320, L0 pins 365, clock 95
M7      2,550      1,752 / 1,799 / 1,593       1,190 (5 / 0)       1,219 (17 / 5)      L0 pins 697, other 409, clock 63
======  =========  =========================  ==================  ==================  ==============================================

The do-not-touch tree's own nets are not among the users of the edge. In the
window they take 49 tracks in r15c's global route (at most 19 on a layer)
and 55 in r18's routed layout. Hold buffers' nets take none in r17 and r18.

The edge left over in r18 lies just north of this window, 5.7 um above L0's
south edge at its pin edge (218.31, 210.90). An M6 stripe leaves 3 M6 tracks there, 2 after the reserve
(the router gives 1), and both are taken by the L0 pin nets ``_021966_`` and
``_021967_`` that the report names.

.. image:: congestion/r17-l0-south.png

.. image:: congestion/r18-l0-south.png

The pictures show the routed layouts from 10.5 um west to 1.5 um east of
L0's pin edge and from 199.7 to 211.7 um, with L0 above 205.2 um.

Other places
------------

The r15b overflow sits inside L0, 0.8 to 1.3 um from its pin edge, on M6: 8
used where the router gives 7 and this count 8. Its users are three pin nets
of L0, one of L1 and four other signals, so it is the same kind of edge as
the one at L5. The router's summary of the r17 tree stage named C0's west pin
edge, (132.2, 222.3) to (134.5, 224.6) um. In r17's routed layout 155 M5
edges of that window are over the figure after the reserve, the most of any
place read. In r18, where C0 has a channel of its own, no edge of its window
is full at global route and 7 M5 edges are over in the routed layout. L0's
pin edge went the other way: its window's full edges at global route rose
from 23 to 97 on M5, 65 to 132 on M6 and 58 to 115 on M7.

Cause and effect of the change
------------------------------

Both places are macro edges where the horizontal layers stop. The pins of two
macros share a channel whose only mouth is at its south end, so many pin nets
leave over the macros, and M6 is the only horizontal layer there. Which M6
edge at L5 or L0 then takes a ninth net depends on small changes of the tree
or of the clock limit. The edge at L0's south corner is crossed by L0's pin
nets on M5 and M7 above a window that is 80% full on M2 to M6. Its overflow
could not be traced to a layer.

The r18 floorplan widened the mouth of the L4 and L5 channel from 824 to
1,140 tracks after the reserve, and it carries 899 wires. It did not relieve
the M6 edge at L5's pin edge, which is still full at global route and takes
9 wires for 8 tracks in the routed layout: L4's nets there gave way to C0's,
which now cross L5 westwards. C0's pin edge, the tightest place of r17, is
relieved. L0's south corner carries less on M2 and M4, and the last overflow
of r18 lies on L0's pin edge, where a stripe takes M6.

Not checked
-----------

* The first global route of r18, whose three edges over capacity the route
  stage did not keep.
* The router's capacity at L0's south corner (12 against 18), at the r15b
  edge (7 against 8) and at the r18 edge (1 against 2).
* Track blocking by straps uses the strap's width plus one pitch, not the
  spacing rules.
* The r18 layout was read as copied into ``/var/cache/r18-snapshot``, without
  the stage inputs of its floorplan. Its M3 and M5 tracks in the L0 window
  (2,194 and 2,975) differ slightly from r17's, because the stripes fall
  elsewhere.
