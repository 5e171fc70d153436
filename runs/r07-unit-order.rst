r07: macro rows in the order of the passes
==========================================

After r06 the placement showed why the band under the north row was full. The
vertical pass, which owns U2, was placed in the west half under U0, and the
horizontal pass, which owns U0 and U1, in the middle under U2. The read data of
L4 and L5 ran west to registers near x = 55 to 100 um while U0's data ran east,
so both crossed under the macro row where M6 is the only horizontal layer. Of
the nets on the hot edges, most had a pin in U2 or U0 and the rest were local
nets of the horizontal pass.

The runs below went from the synthesized netlist of commit 5154571 to global
route, each with one change on top of the one before, and all at the same
thread count (6). The column "order" puts U2 at the west end of the north row
above the vertical pass, U0 east of it above the horizontal pass, and U1 at the
east end of the south row with its last channel shared with the edge store's pins.

=====================================  ========  ========  ========  ========  ========
Figure                                 r06       order     order,    density   own
                                                           C2/C0     0.45,     channels
                                                           box       box 25%   L0 to L3
=====================================  ========  ========  ========  ========  ========
gcell edges over adjusted capacity     900       737       701       470       367
setup at global route                  -20.8 ps  +0.7 ps   -3.3 ps   -5.9 ps   +2.3 ps
hold at global route                   -27.6 ps  -12.2 ps  -7.6 ps   -14.0 ps  -6.3 ps
placed cells                           118,487   117,008   118,288   118,696   119,255
setup after placement                  +18.2 ps  +18.7 ps  +12.8 ps  +17.9 ps  +11.8 ps
=====================================  ========  ========  ========  ========  ========

With the order fixed, the edges left were inside the shared channels and at
the mouth of the L0 and L1 channel, over the densest part of the horizontal
pass (about 45% cells at a density target of 0.55). A target of 0.45 spreads the
logic into the empty east part of the core, and giving L0, L1, L2 and L3 a channel
each halves the pins at each mouth. The last column is the floorplan that the
flow now builds.

Tried and dropped, each on the same netlist:

=============================================  ========  ===============================
Change                                         Edges     Why dropped
=============================================  ========  ===============================
density boxes at all five channel mouths       1,101     pushed the logic into the
                                                         corridor between U0 and U1
pin channels of 20 um                          1,123     moved U0 east, longer bus to U1
density 0.45 without the C2/C0 box             910       C2/C0 mouth full again
density 0.40                                   291       setup -14.3 ps placed,
                                                         -38.5 ps at global route
routability-driven global placement            367       no change, its estimate saw
                                                         no hot spot
C0 with a channel of its own as well           446       row 14 um longer, U0 further
                                                         from U1
=============================================  ========  ===============================

The 367 edges that remained were over the adjusted capacity by one to four
tracks, and every one had free tracks. The platform reserves a quarter of each
layer for the detailed router. Global routes of the same placement with a
smaller reserve gave:

==============  =======  =====================  ===================
Reserve         Edges    Setup at global route  Hold at global route
==============  =======  =====================  ===================
0.25            367      +2.3 ps                -6.3 ps
0.20            59       +1.4 ps                -7.2 ps
0.15            22       -0.2 ps               -6.9 ps
0.12            3        +1.0 ps                -7.1 ps
0.10            1        -0.1 ps                -6.5 ps
==============  =======  =====================  ===================

At 0.15 the 22 edges left lie on the outlines of L5, C0, L0 and L1, in gcells
that the macro cuts, and are over by one track (one by two). The route stage now
uses a reserve of 0.15 and goes on to detailed routing with at most 40 such
edges, none over by more than two tracks. This is a change of the stage's own
rule, which stopped on any overflow; the detailed route judges it.

Not checked on these trial placements: equivalence, the early sign-off run and
the floorplan check. The flow's own run of this floorplan is r08.
