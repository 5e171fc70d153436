Integration notes
=================

This note is for the team that places ``loop_filter_front`` in the decoder. The
ports, beats and registers are specified in the Interface document, and the
function in the Loop-filter front end specification. The block is not signed
off yet: the views below that come from a routed layout do not exist at this
stage.

Block at a glance
-----------------

====================  ========================================================
Item                  Value
====================  ========================================================
Outline               293.49 x 293.49 um die, 289.17 um square core
Macros                nine fakeram7_256x256, one fakeram7_2048x39, inside
Supplies              VDD and VSS on M9 straps, 1.6 um wide, 10.8 um pitch
Routing               signals on M1 to M7; M8 and M9 carry only the grid
Clock pins            ``clk`` and ``axi_clk`` on the north edge, within 12 um
                      of the north-east corner
Other pins            inputs west between the heights of the macro rows,
                      ``out_*`` and ``scan_out`` east above the edge store,
                      AXI south, west of the south macro row
====================  ========================================================

Clocks and resets
-----------------

``axi_clk`` must be ``clk`` divided by two with rising edges aligned, because
the block times every path between the two clocks as synchronous and has no
synchronizer. Both resets are synchronous and active low; hold ``rst_n`` low
for at least 4 ``clk`` cycles and ``axi_rst_n`` for at least 2 ``axi_clk``
cycles. A reset of one domain leaves the other running.

The clock tree is not built yet. Its targets are an insertion delay of at most
350 ps and a skew of at most 80 ps at SS, so that the decoder can balance the
block's clock with its neighbours.

Port budgets
------------

The block meets these external delays, counted from the mean clock arrival at
its registers, with a BUFx4 driver and 10 fF on every port:

=============================  ========  ========
Ports                          Input     Output
=============================  ========  ========
``rec_*``                      400 ps    400 ps
``edge_*``                     450 ps    400 ps
``out_*``                      400 ps    400 ps
``axi_*`` (against axi_clk)    1,100 ps  1,100 ps
others                         400 ps    400 ps
scan shift mode, every port    2,000 ps  2,000 ps
=============================  ========  ========

Power
-----

Count 4 mW for each 256x256 macro and 2 mW for the edge store in the decoder's
power budget; the block's own figure comes with the first routed run. The
block's grid is fed at bump positions on a 50 um checkerboard (see the
specification's power grid section), and its static drop limit is 3% per
rail, which the decoder shares with its own grid.

Test
----

Scan has 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``.
``scan_in[n]`` and ``scan_out[n]`` stand at the same height on the west and
east edges. Each chain inverts at every flop (the scan flops have only an
inverted output), so a pattern shifted through chain ``n`` comes out inverted
once for each of its flops. ``scan_en`` goes to every scan flop and every clock
gate's test enable.

Views
-----

``make`` builds the synthesized and placed netlists and the placed DEF today.
GDS, LEF, Liberty at SS, TT and FF, SPEF and the final netlist and SDC are
built from the routed layout, which is the next stage of the work, and are
handed over only when one build passes sign-off.
