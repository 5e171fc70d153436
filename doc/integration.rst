Integration notes
=================

``loop_filter_front`` is a flat ASAP7 block of 293.49 x 293.49 um with nine
fakeram7_256x256 macros and one fakeram7_2048x39 inside. Release 1.6 runs ``clk`` at
1.1 GHz (909 ps) and ``axi_clk`` at 550 MHz (1,818 ps), and it is fed on its own M9
straps from the decoder's bumps. The ports, beats and registers are specified in the
Interface document and the function in the Loop-filter front end specification.
Figures below come from the routed layout of run r29 and its views, which that run
read back and signed off, unless a figure names another run.

Release 1.6
-----------

Release 1.6 has the clock, ports, outline, pin sides, pin layers, pin places and pin
order of release 1.5, which ``make check-pins`` compares with release 1.4's abstract.
Its function follows ITU-T H.266 over the whole range of legal 10-bit input. Chroma
residuals beyond -1024 and 1023 are clipped before chroma residual scaling, and edge
QPs from -12 to 63 reach the deblocking thresholds.

The edge beat carries the QPs in a new coding, and this is the one change that
your decoder must follow. Each 32-bit field holds per component a 7-bit QP code,
the QP plus 64, which is 0 where that component's boundary strength is 0, and one
bit that selects a boundary strength of 2 over 1. The lengths, ``clarge`` and
``pstart`` keep their meaning at new places. The Interface document's edge-beat
table gives every bit. A decoder that sends release 1.5's coding gets wrong output
at most edges. The reconstruction beat, the output beat, the registers and their
rules are those of release 1.5, and the views come from the new layout.

``CTRL`` bit 2, ``dbf_disable``, is a shadow register like the other ``CTRL`` bits: it
resets to 0, reads back as written, is refused with SLVERR while a commit is
pending, and takes effect at the picture whose first block enters after its commit.
A picture whose active copy of the bit is 1 leaves the block with no sample changed
by deblocking, while inverse mapping and chroma residual scaling follow ``CTRL``
bits 0 and 1. After a core reset, software reads ``COMMIT`` and commits again when it
reads 0 (Interface document, Requests that meet).

Views
-----

You take every view from the one build that passes sign-off. For release 1.6,
which is commit 8b48e44 (run r29, layout and views of commit aadebc3), the
views are written to ``build/flow/views/``:

============  ===================================  ==============================================
View          File                                 Notes
============  ===================================  ==============================================
Layout        ``loop_filter_front.gds``            the final stage's GDS; the SRAM cells are
                                                   empty, because the kit has no layout of them
Abstract      ``loop_filter_front.lef``            pins on M4 and M5, supply straps on M9,
                                                   obstructions on M1 to M9
Timing model  ``loop_filter_front_ss.lib``,        one session a corner, written without a
              ``_tt.lib``, ``_ff.lib``             driving cell on the ports
Netlist       ``loop_filter_front.v``              routed, with the clock tree, hold buffers
                                                   and spare cells; fill, decap and tap
                                                   cells are left out
Parasitics    ``loop_filter_front_ss.spef``,       the kit has one rule set, so the three files
              ``_tt.spef``, ``_ff.spef``           hold the same parasitics
Constraints   ``loop_filter_front_func_ss.sdc``    ``func`` and ``shift`` at each corner, as
              and five more                        plain numbers, with no file sourced
Spare cells   ``loop_filter_front.spares.txt``     every spare cell with its master, group,
                                                   place, orientation and the tie or clock net
                                                   of its first input, for a metal-only change
============  ===================================  ==============================================

You build and check them with three targets:

====================  ==============================================================
Target                Does
====================  ==============================================================
``make signoff``      builds the layout from a clean checkout, the views, and runs
                      the sign-off command and the project's own checks, among them
                      ``check-views``
``make views``        writes the views from the final database, one session a corner
``make check-views``  reads every view back and compares the model with the block
====================  ==============================================================

``make check-views`` reads the LEF and each Liberty in a session of its own
under a one-instance top (``scripts/views_top.v``), the netlist with its SPEF at
SS and FF, each SDC in a session that cannot source a file, and the GDS in
KLayout. It fails when a view is missing or does not read, when the model and
the block differ by more than 2 ps in any port's setup, hold or clock-to-output,
or when the stand-alone constraints and the flow's own give port slacks more
than 0.5 ps apart. Run r27 passed with at most 0.84 ps and 0.07 ps, run r29 with
at most 0.81 ps and 0.08 ps.

Note that the model's input setup and hold include the block's own derates (5%
on cells and nets, 10% on the SRAMs), and its clock-to-output arcs do not. Apply
your derate to the model's delay arcs and not to its checks.

Pins
----

Pins are placed on the die's edges, each at its place in release 1.4's abstract.
Positions are pin centres in um from the die's south-west corner.

=======  ============================================  =====  =====  ======================
Edge     Ports                                         Pins   Layer  Span
=======  ============================================  =====  =====  ======================
West     ``rec_*``, ``edge_*``, ``rst_n``,              470    M4     y 88.24 to 203.15
         ``scan_en``, ``scan_in``
East     ``out_*``, ``scan_out``                        274    M4     y 170.80 to 209.77
South    ``axi_*`` but ``axi_clk``                      107    M5     x 4.24 to 120.78
North    ``axi_clk``, ``clk``                           2      M5     x 279.37 and 279.47
=======  ============================================  =====  =====  ======================

Both clocks enter at the north-east corner, 14.0 um from the die's east edge,
so your clock trunks must reach that corner. VDD and VSS are the block's M9
straps, 1.6 um wide at a 10.8 um pitch, with the two nets half a pitch apart.

Clocks
------

``axi_clk`` must be made from ``clk`` outside the block, divided by two with
rising edges aligned. The block has no synchronizer and times every path
between the two clocks as synchronous. Inside the block ``axi_clk`` is padded
at its pin until its mean latency is within 15 ps of that of ``clk``.

Balance the block's clocks with their neighbours by these insertion delays,
from each clock pin to the register clock pins, without derates:

=======  =======  ===========  ============  ===========  ==========
Clock    Corner   Min (ps)     Mean (ps)     Max (ps)     Skew (ps)
=======  =======  ===========  ============  ===========  ==========
clk      SS       260.4        286.9         311.0        50.6
clk      TT       203.8        225.3         245.1        41.3
clk      FF       174.4        193.9         211.5        37.1
axi_clk  SS       262.6        274.0         281.7        19.1
axi_clk  TT       211.1        219.0         225.0        13.9
axi_clk  FF       184.3        190.3         195.7        11.4
=======  =======  ===========  ============  ===========  ==========

These come from the clock report of run r29 (``make clock-report`` with
``CLOCK_CORNER`` set to each corner, one session a corner, extracted wires).
The minimum of ``clk`` is at an SRAM clock pin (L5), and the macros are clocked
from 26.5 ps before to 6.8 ps after the mean register at SS.

You must deliver ``axi_clk`` to its pin within 15 ps of ``clk`` at its pin,
early or late. The block's constraints time every crossing with that much
inter-clock uncertainty on top of each clock's own 30 ps of setup and 8 ps of
hold uncertainty, and run r29 meets them at sign-off in both modes and at every
corner (worst crossing +31.7 ps setup at SS, +8.1 ps hold at FF). The
specification's Clocks section derives the figure from a divider that stands no
more than about 100 ps of clock path from the block's pins. If your divider
stands further out, add margin of your own at 10% of the unshared path.

Port budgets
------------

The block meets these external delays with 10 fF on every output. Each budget
counts from the mean clock arrival at the block's registers, so the delay at
the pin is the budget plus that arrival.

=============================  ========  ========
Ports                          Input     Output
=============================  ========  ========
``rec_*``                      400 ps    400 ps
``edge_*``                     450 ps    400 ps
``out_*``                      400 ps    400 ps
``axi_*`` (against axi_clk)    1,100 ps  1,100 ps
``scan_in[15]``,               400 ps    400 ps
``scan_out[15]`` (axi_clk)
others                         400 ps    400 ps
scan shift mode, every port    2,000 ps  2,000 ps
=============================  ========  ========

Input ``-min`` and output ``-min`` budgets are 0. In the view SDC each budget
is written as a number against its clock port. The flow counts it from the
register whose clock arrival is nearest the mean (named in the file), and the
number is derived from that register's arrival at the file's corner:

* an input's ``-max`` adds the late arrival, and its ``-min`` the early one;
* an output's ``-max`` takes off the early arrival and the clock path that the
  launching register shares with the reference register, and its ``-min``
  takes off the late arrival less that shared path.

The shared path is the pessimism that the timer takes back on an output check
against a reference register. It is measured for each output as its slack
with that credit less its slack without it, stated beside each line, and
ports whose credits differ get a line of their own. At SS the arrivals are
251.0 ps early and 291.2 ps late for ``clk``, derates included, and the shared
path is 12.8 to 30.7 ps for the outputs. Every port slack under the functional
files equals the flow's own to within 0.08 ps (run r29).

Resets
------

Both resets are synchronous and active low, and each is registered before it
fans out. A reset takes effect in the cycle after its pin is first sampled low,
and a transfer accepted in that first cycle is discarded.

=============  ==============  ====================================================
Reset          Minimum         At the ports while it is low, and after
=============  ==============  ====================================================
``rst_n``      4 ``clk``       ``rec_ready``, ``edge_ready`` and ``out_valid`` are
               cycles          0. The AXI port keeps working and a pending commit
                               is carried out at the next picture start. After the
                               reset the input drops beats until one with the
                               picture-start bit, and a picture in flight is lost.
``axi_rst_n``  2 ``axi_clk``   ``axi_awready``, ``axi_wready``, ``axi_arready``,
               cycles          ``axi_bvalid`` and ``axi_rvalid`` are 0. The shadow
                               registers and a pending commit are cleared. The
                               core keeps its active tables and keeps streaming.
=============  ==============  ====================================================

Power feed
----------

The top-level grid must supply the block at bumps above it. Each bump is a
16 um pad, and the block's source points are every M9 strap of the pad's rail
under the pad, along the pad's whole length. The bumps stand in rows 50 um
apart. In each row they alternate VDD and VSS every 25 um, and each row starts
with the other rail than the row below it, so each rail has one bump in every
50 by 50 um, 50 um apart along a row and offset by 25 um from row to row.
The rows and columns are centred on the core (289.17 um square):

==================  ===========================================================
Item                Value
==================  ===========================================================
Columns             12, 25 um apart, spanning 275 um, about 7 um from the core's
                    west and east edges
Rows                6, 50 um apart, spanning 250 um, about 20 um from the core's
                    south and north edges
Bumps per rail      36, six in each row
Pad                 16 um, with one or two M9 straps of its rail under it
==================  ===========================================================

The specification's limit is a static drop of 3% in total for the block and
the top. With ideal bumps at these places, the block's own worst drop in run
r29 is:

====  ==================  =============================  =======================
Rail  Block's drop        Place                          Left for the top of 3%
====  ==================  =============================  =======================
VDD   1.47%, 10.3 mV      (269.7, 216.8), just east      1.53%, 10.7 mV
                          of L1
VSS   1.05%, 7.37 mV      (231.0, 246.8), between L0     1.95%, 13.6 mV
                          and L1, halfway up the row
====  ==================  =============================  =======================

The drop rests on the SRAMs' stated power, which is an estimate. This plan
replaces the checkerboard of run r09, which left a VSS drop of 3.95% at the
north edge above the channel of L4 and L5, 92 um from the nearest VSS feed.

Scan
----

The block has full scan in 16 chains, and a chain never mixes clocks:

=======  ===========  ==============  =============================================
Chain    Clock        Flops           ``scan_in`` (west) and ``scan_out`` (east), y
=======  ===========  ==============  =============================================
0 - 14   ``clk``      1,393 or 1,394  172.716 to 174.060 um, in index order, 0.096
                                      um apart
15       ``axi_clk``  865             174.156 um
=======  ===========  ==============  =============================================

Each chain's ``scan_in`` and ``scan_out`` stand at the same height. The lengths
are those of the final layout of run r29. Chains 1, 3, 6, 8, 11 and 13 hold
1,394 flops and the other ``clk`` chains 1,393. Every scan flop has only
an inverted output, so a chain inverts once at each flop, and a chain of odd
length leaves a pattern inverted. These are chain 15 and the nine chains of
1,393 flops (0, 2, 4, 5, 7, 9, 10, 12 and 14). ``scan_en`` drives every scan
flop and every clock gate's test enable.

In shift mode (``shift``) ``scan_en`` is held at 1 and both clocks run at
5.0 ns. Every port has a budget of 2,000 ps in and out from the mean clock
arrival. The AXI ports, ``scan_in[15]`` and ``scan_out[15]`` count against
``axi_clk``, and the rest against ``clk``. The constraints are ``loop_filter_front_shift_<corner>.sdc``.

Power
-----

The block takes 125.8 mW at 1.1 GHz in the sustained workload of the bench, from
the workload's own activity (power check of run r29, at TT): 70.7 mW in the
macros, 23.6 mW in combinational cells, 21.0 mW in registers, 10.5 mW in the
clock tree, and 1.5 mW of it leakage.

From release 1.3 the free sites also hold the kit's DECAP cells, beside the
clock cells, in the densest register bins and along the macros' supply edges
(37,800 cells, 8,805.6 um2 in run r29). The kit has no Liberty view of them,
so their leakage is in none of the figures above and their capacitance is in
no drop or noise figure that you receive. The netlist view leaves them out.

SRAM views
----------

The fakeram macros have a typical view only, for both timing and power. Every
figure that rests on them is an estimate: paths into and out of the macros at
SS and FF (which carry a 10% derate instead of 5%), the macro power above, and
the drop figures.

Timing in OpenROAD
------------------

The layout tool writes the timing models, and the sign-off command times the
block in OpenROAD. Under the same view SDC, netlist and SPEF the two timers
differ at the ports through one kind of gate only. Synthesis has tied two
inputs of one gate to the same net in 15,992 cells, most of them ``AO32`` and
``OA332`` with ``A2`` and ``A3`` joined. The layout tool times such inputs as
switching together, and OpenROAD times each input alone, as the Liberty arc is
written. Through these gates the layout tool's late arrivals are later and its
early arrivals earlier, so it never gives a port more than 0.23 ps more slack
than OpenROAD does. The largest differences in the functional mode (run r15):

======  ============  ==================  ===========  =============  ============
Corner  Check         Port                Layout tool  OpenROAD (ps)  Difference
                                          (ps)                        (ps)
======  ============  ==================  ===========  =============  ============
SS      output hold   ``out_data[1]``     175.0        191.2          16.2
SS      output setup  ``out_data[209]``   149.2        158.3          9.1
SS      input setup   ``out_ready``       115.0        120.2          5.2
FF      output hold   ``out_data[56]``    77.8         86.3           8.5
FF      output setup  ``out_data[209]``   342.3        348.1          5.7
FF      input setup   ``out_ready``       305.5        306.2          0.6
======  ============  ==================  ===========  =============  ============

With the layout tool set to time each input alone, no port differs by more
than 0.23 ps. Turning off clock reconvergence pessimism removal, the derates or
the output load, or leaving out the SPEF, does not remove the difference.

The models carry the layout tool's figures, since it writes them from its own
timing. OpenROAD reads the same figures from the Liberty as the layout tool
does, because a table model has no gates left to time. Against OpenROAD's own
timing of the netlist, the SS model's clock-to-output is up to 9.3 ps longer
(``out_data[209]``) and 17.4 ps shorter (``out_data[1]``), and its input setup
up to 5.2 ps longer (``out_ready``). No figure of the model is more than
0.23 ps on the optimistic side, so you can close the top on the models. If you
time the top flat instead, with this netlist and SPEF in OpenROAD, the block's
outputs will show up to 17 ps more hold slack and 9 ps more setup slack at SS
(9 and 6 ps at FF) than the models give.

OpenROAD also gives a port slack to an input that starts no timed path, minus
its input delay for setup and the input delay itself for hold. These inputs are
``rec_data[383:372]``, ``edge_data[63]`` and ``axi_wdata[31:30]``, which no
logic reads, and ``scan_en``, which the functional SDC holds at 0. Neither
timer finds a path from them, the layout tool gives them no slack, and the
models have no arc on them. ``out_data[255:242]`` and ``axi_rresp`` are driven
by tie cells and have no slack in either timer.

``make port-slacks`` repeats the comparison at SS and FF, and writes each
timer's port slacks and the comparison to ``build/flow/port-slacks/``.

Open items
----------

=====================================  ==========================================================
Item                                   Figure
=====================================  ==========================================================
SRAM layout                            the GDS holds empty SRAM cells; merge their layouts
                                       at the top
Model derates                          input checks include the block's derates, clock-to-output
                                       arcs do not
``scan_en`` tree                       5 cells from the port to the deepest scan flop, kept as
                                       built; arrival 2,752.1 ps in shift mode at SS, 2,368.7 ps
                                       of slack
Hold margin                            the block's worst hold slack is +6.8 ps at FF in the
                                       sign-off, on a scan input of the vertical pass, fed
                                       from its chroma filter; time the top flat, where the
                                       wires at the pins can take some of it
Crossing tolerance                     ``axi_clk`` within 15 ps of ``clk`` at the pins, either
                                       way, timed at sign-off
=====================================  ==========================================================
