r05: edge store in the south-east corner
========================================

Run r04 showed that the edge store, standing in the middle of the south edge
under C2, formed a wall with C2 across the core. The edge store now stands in
the south-east corner with its pins facing west, the AXI pins sit between the
south row and the edge store, and the output pins on the east edge above it.
The run went from synthesis to global route on the RTL of commit a91474c.

::

    floorplan: E   fakeram7_2048x39   R0  at  270.864    2.160
    floorplan: cells and macros fill 52.8% of the core
    cts: 125951 cells, utilization 57.0%, WNS 21.6 ps, TNS 0.0 ps, stall_q slack 168.5 ps
    clock_report: clk insertion delay 340.8 ps (limit 350), skew 57.9 ps (limit 80), 21070 sinks
    clock_report: axi_clk insertion delay 318.4 ps (limit 350), skew 13.6 ps (limit 80), 864 sinks
    [INFO GRT-9010] 2478 gcell edges exceed the adjusted capacity by 2588 tracks; all have free tracks.
    route: 1938 gcell edges over capacity, worst setup slack -11.3 ps, worst hold slack -14.9 ps

========================================  ==============  ==============
Figure                                    r04             r05
========================================  ==============  ==============
placed cells                              122,169         118,193
setup slack after placement               +11.4 ps        +12.9 ps
clk insertion delay / skew (estimated)    333.8 / 63.9    340.8 / 57.9
gcell edges over adjusted capacity        7,105           1,938
setup slack at global route               -1,290.6 ps     -11.3 ps
hold slack at global route                -41.4 ps        -14.9 ps
========================================  ==============  ==============

The remaining overflow lies under the north row between x = 130 and 146 um
(below C2, east of the C0 and C2 pin channel), one to five tracks over the
capacity left after the 25% layer adjustment, with free raw tracks on every
edge. The routing stage still stops before detailed routing on any overflow,
so no detailed route, DRC count or GDS exists yet. The next step is to spread
the cells in that spot (placement padding or a lower target density there) and
to repair the small setup and hold misses on the global routes.
