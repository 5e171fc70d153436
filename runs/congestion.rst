Congestion at L5's west pin edge and L0's south corner
======================================================

The north row of the r17 floorplan holds L4, L5, C2, C0, L0 and L1 at
y = 205.2 um, each 33.25 x 84 um. Every fakeram7_256x256 has 523 signal pins
on M4 along its pin edge at a pitch of 0.144 um (three M4 tracks), and blocks
M1 to M4 over its whole area, so only M5, M6 and M7 cross a macro. M6 is the
only horizontal layer over a macro: 9 tracks a gcell, 8 after the 10% reserve.
L4 and L5 face one pin channel, and C2 and C0 another. In r17 these are 14.70
and 15.13 um wide between the macro edges and hold 1,046 signal pins each,
about 70 pins a micron of channel width.

Global routing overflowed by one track in two places in trials built on that
floorplan: at L5's west pin edge and at the south edge of L0 near its pin side.
This record reads both places layer by layer in r17 and in those trials. The
r18 floorplan widens the shared channels to 20 um (L5 at 55.728 um, L0 at
176.688 um). Its layout was not available for this record, so the r18 columns
below are empty.

How to read a place
-------------------

The global routes come from ``make congestion-guides``, which writes the
stored routes of a database saved after a failed global route, or routes a
copy of a tree-stage database as the route stage does and writes its guides.
``scripts/congestion_window.py`` then counts tracks and users:

::

    make congestion-guides GUIDE_DATABASE=<stage odb> GUIDE_FILE=build/congestion/r17.guide
    python3 scripts/congestion_window.py <stage DEF> --guides build/congestion/r17.guide \
        --label r17-global --json build/congestion/read/r17-global.json
    python3 scripts/congestion_window.py <routed DEF> --label r17-final

For every gcell edge in a window and every layer from M2 to M7, the script
counts the tracks of the layer's direction that cross the edge, takes off
those under a macro's obstruction and those under or next to a power strap
(M2 rails, M5 and M6 stripes), and applies the layer's reserve from the
route stage (M2 20%, M3 to M7 10%). Used tracks are the nets whose guides
cover the edge, or the routed wires that cross it, with the clock nets of the
tree's wider rule counted twice. Each net is put in one class, in this order:
clock, scan_en tree, macro pins (named by the macro), hold buffers, other
signals.

The windows are placed from the macros, so that they follow the macros to
the r18 floorplan:

* L5's west pin edge: the gcell column that holds the pin edge and five
  columns either side, over the macro's height (11 x 148 gcells);
* L0's south corner: 10 x 10 um at the south end of L0's pin edge, from
  10 um west of the pin edge and 5 um either side of the macro's south edge
  (18 x 17 gcells).

Note that the windows of the routed DEF are compared with the capacity after
the reserve, which the detailed router is free to use, so that a routed edge
can read "over" where the layout is clean.

Builds read
-----------

The brief behind this record named r15b as the do-not-touch scan_en tree and
r15c as the tree built without the 120 ps clock limit. The stage inputs say
otherwise. r15b's tree stage ran another ``flow/cts.tcl`` whose log reads
``cts: clock gates with only crossing captures behind them``, which is the
crossing trial of run r16. r15c's placement ran another ``flow/scan_tree.tcl``
and its log warns of the slew at ``scan_en_tree_root_585/Y``, which is the
do-not-touch tree. The build without the clock limit is the copy of commit
615327d in ``/var/cache/lff-exp-clk``, whose constraints lack only the line
``set_max_transition -clock_path 120 [all_clocks]``.

==============  ==================================================  =======================================
Build           Database read                                       Router's overflow
==============  ==================================================  =======================================
r17             ``lff-r17/flow/cts`` (own global route),            none
                ``route`` and ``final`` DEF
r15c            ``lff-build/r15c/route/*.global.odb``               vertical (193.23, 205.20), capacity 12,
                                                                    usage 9
no clock limit  ``lff-exp-clk/build/flow/route/*.global.odb``       horizontal (49.59, 220.02), capacity 8,
                                                                    usage 9
r15b            ``lff-build/r15b/route/*.global.odb``               horizontal (197.79, 216.60), capacity 7,
                                                                    usage 8
==============  ==================================================  =======================================

L5's west pin edge
------------------

The overflowing edge is on M6, where wires leave the pin column (49.59 to
50.16 um, 0.52 um of it outside L5) eastwards over L5. M2 and M4 end at the
macro, so M6's 8 tracks are all the horizontal capacity that edge has, which
is the capacity of 8 in the router's report. The nine nets of the report are
exactly the nine that the guides put on M6 there:

::

    violation type: Horizontal congestion
        srcs: net:_023564_ net:_023567_ net:_023820_ net:_023821_ net:_023822_ net:_023823_ net:_101773_ net:net18010 net:net8760
        comment: capacity:8 usage:9 congestion:1
        bbox = (49.5900, 220.0200) - (50.1600, 220.5900) on Layer -

Two of them are pin nets of L4, four of L5 and three are other signals. The
same edge holds 8 of 8 in r15c and in the routed r17 layout, and 7 of 8 in
the global route of r17's own tree stage. The other layers of that edge are
not full: M3 7 to 10 of 12, M5 6 to 7 of 10, M7 5 to 7 of 8.

The whole window tells the same. Macro pin nets take 86 to 90% of every layer
from M3 up, and on M6 L4's nets take about as many tracks as L5's own, so L4's
pins leave the shared channel over L5 as well as through the mouth. M6 is the
layer that fills first: 192 to 242 of its edges are full at global route,
against at most 61 on any other layer.

======  =========  =====================  ==================  ========  ====================================
Layer   Tracks     Used, global route     Used, routed        Used in   Main users (r17 routed)
        after      (r17 / no clock        r17 (edges full     r18
        reserve    limit)                 / over)
======  =========  =====================  ==================  ========  ====================================
M2      8,768      398 / 435              247 (0 / 0)         -         other 55%, L5 and L4 pins 44%
M3      12,059     6,532 / 6,881          5,045 (17 / 3)      -         L5 pins 3,000, L4 654, other 1,367
M4      7,352      1,150 / 1,067          1,127 (0 / 0)       -         L4 pins 562, L5 417, other 139
M5      15,111     6,750 / 6,928          7,541 (26 / 4)      -         L5 pins 5,910, L4 535, other 1,096
M6      10,791     4,685 / 4,703          4,959 (233 / 52)    -         L5 pins 2,213, L4 2,035, other 705
M7      12,876     6,145 / 6,618          4,786 (7 / 0)       -         L5 pins 3,551, L4 697, other 538
======  =========  =====================  ==================  ========  ====================================

No clock net and no hold buffer's net uses more than a handful of these
tracks (clock 5 on M4, scan_en tree 38 in all, hold buffers none).

The channel's mouth is at its south end only. The north row ends 2.1 um below
the core edge, and no wire leaves the channel northwards. At the south mouth
of the L4 and L5 channel, 14.70 um wide, the vertical tracks after the reserve
and their use are:

======  =========  ===============  ================
Layer   Tracks     Used, r17        Used, r17
        after      global route     routed
        reserve
======  =========  ===============  ================
M3      367        235              239
M5      251        154              182
M7      206        131              127
all     824        520              548
======  =========  ===============  ================

The 824 tracks of the mouth are fewer than the 1,046 pins that face the
channel, and the mouth is two thirds used. Pins far up the 84 um edge reach
the logic over the macros instead, east-west on M6, and that is where the edge
overflows.

.. image:: congestion/r17-l5-west.png

The picture shows the routed r17 layout from 43.5 to 56.5 um and 214 to 226
um: L4's pin edge on the left, the channel, and L5 from 50.11 um on.

L0's south corner
-----------------

The r15c overflow is a vertical edge that enters L0 from below, 5.6 um west of
its pin edge. M3 ends at the macro, so M5 and M7 cross it. The nine nets of
the report are the nine that the guides put on M5 and M7 there: four pin nets
of L0 (``_021949_``, ``_022030_``, ``_022101_``, ``_022107_``) and five other
signals (``_005583_``, ``_100435_``, ``_005638_``, ``_005681_``, ``net638``).
The count here gives that edge 18 tracks after the reserve (M5 10, M7 8),
where the router gives 12, and reads 9 used, as the router does. The router's
capacity at that edge was not reproduced, so this reading does not show why
it counts one track over.

The 10 x 10 um window is dense logic below the macro. In the routed r17
layout M2, M4, M5 and M6 each use about 80% of the tracks after the reserve,
and other signals are most of M2, M4 and M6. L0's pin nets are the main users
of M5 and M7, going up along the pin edge.

======  =========  =====================  ==================  ========  ====================================
Layer   Tracks     Used, global route     Used, routed        Used in   Main users (r17 routed)
        after      (r17 / r15c)           r17 (edges full     r18
        reserve                           / over)
======  =========  =====================  ==================  ========  ====================================
M2      2,109      1,578 / 1,580          1,644 (49 / 37)     -         other 1,447, L0 and L1 pins 195
M3      2,185      1,055 / 1,051          847 (1 / 0)         -         other 564, L0 pins 278
M4      1,770      1,498 / 1,519          1,439 (46 / 10)     -         other 1,294, L0 pins 138, clock 7
M5      2,941      1,668 / 1,683          2,330 (67 / 20)     -         L0 pins 1,338, other 988
M6      2,128      1,738 / 1,779          1,733 (83 / 12)     -         other 1,386, L0 pins 304, clock 43
M7      2,550      1,765 / 1,799          1,190 (5 / 0)       -         L0 pins 746, other 418, scan_en 17
======  =========  =====================  ==================  ========  ====================================

The do-not-touch tree's own nets are not among the users of the edge. In the
window they take 49 tracks in r15c's global route (at most 19 on a layer),
against 26 for the repaired tree of r17, and hold buffers take none.

.. image:: congestion/r17-l0-south.png

The picture shows the routed r17 layout from 188.6 to 200.6 um and 199.7 to
211.7 um: L0 above 205.2 um with its pin edge at 199.14 um, logic below.

Other places
------------

The r15b overflow sits inside L0, 0.8 to 1.3 um from its pin edge, on M6: 8 used
where the router gives 7 and this count 8. Its users are three pin nets of
L0, one of L1 and four other signals, so it is the same kind of edge as the
one at L5. The router's summary of the r17 tree stage named C0's west pin
edge, (132.2, 222.3) to (134.5, 224.6) um. There, at the edge into C0, M3,
M5, M6 and M7 hold 11 of 12, 8 of 10, 8 of 8 and 6 of 7 in r17's global
route, and in the routed layout 155 M5 edges of that window are over the
figure after the reserve, the most of any place read.

Cause
-----

Both places are macro edges where the horizontal layers stop. At a pin edge
the pins of two macros share a channel whose only mouth carries 824 vertical
tracks for 1,046 pins, so the rest leave over the macros, and M6 is the only
horizontal layer there. A tree that moves a few wires, with or without the
clock limit, then decides whether one of the M6 edges at L5 or L0 takes a
ninth net. The edge at L0's south corner is crossed by L0's pin nets on M5
and M7 above a window that is 80% full on M2 to M6, and its overflow could
not be traced to a layer.

Not checked
-----------

* The r18 layout. It had not been copied to ``/var/cache/r18-snapshot`` when
  this record was written, after 43 minutes of waiting. To fill the r18
  columns, you run ``scripts/congestion_window.py`` on its ``route`` and
  ``final`` DEF, and ``scripts/congestion_picture.tcl`` with the crops moved
  with the macros (49.1 to 62.1 um for L5, 199.4 to 211.4 um for L0).
* The global route of r17's tree stage was run without timing (the router
  said "Timing is not available"), so its critical nets were not weighted as
  in the route stage.
* The router's capacity at L0's south corner (12 against 18) and at the r15b
  edge (7 against 8).
* Track blocking by straps uses the strap's width plus one pitch, not the
  spacing rules.
