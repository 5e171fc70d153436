r06: density held down under the C0 and C2 channel
==================================================

After r05 the remaining global-route overflow sat under the north macro row,
where the pin channel that C0 and C2 share opens into the core. The cells
there were not denser than elsewhere (45% against 55 to 60% around), but the
nets were local: 1,833 of the 2,251 nets on the overflowing edges have a pin
inside x 128 to 148 um, y 168 to 205 um, and 1,943 nets cross x = 138 um against
about 1,560 at x = 123 and 180 um. C0 belongs to U0 and C2 to U2, so the
capture logic of both units gathers at that one channel mouth. Over the
macros the only horizontal layer left is M6, which the power straps share.

The fix holds the cell density down in a box from the channel's mouth 45 um
into the core and 16 um under C2, with a partial placement blockage that only
global placement sees (the placer counts the blocked share as filled, so a
55% limit leaves about 30% cells). Two other tries were run first, each with a
reason:

=====================================  ========  ========  ========  ========
Figure                                 r05       placer's  box,      box 30
                                                 routa-    kept      um wide,
                                                 bility              45%
=====================================  ========  ========  ========  ========
gcell edges over adjusted capacity     1,938     1,938     900       986
setup at global route                  -11.3 ps  -11.3 ps  -20.8 ps  -10.6 ps
hold at global route                   -14.9 ps  -14.9 ps  -27.6 ps  -17.1 ps
placed cells                           118,193   118,193   118,487   119,220
=====================================  ========  ========  ========  ========

The routability-driven placer changed nothing, because its own routing
estimate never saw the hot spot. The wider box moved the overflow into the
L4 and L5 channel. With the kept box about 900 edges are still over the
adjusted capacity (at most 4 tracks, all with free raw tracks): about 330
under C2, 140 west of C2, 100 in the L4 and L5 channel and some at x 70 to
110 um. The route stage still stops before detailed routing. The cause that
remains is the shared channel itself: the next floorplan should give each unit
its own channel, or widen this one. Not checked on this placement:
equivalence and the early sign-off run (CI runs both).
