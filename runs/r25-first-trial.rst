r25: first trial of the 1.1 GHz grade
=====================================

Run r25 built the present design at the grade's period before any change of RTL or
flow: the RTL of release 1.3.1 (the frozen RTL of commit b3c703b) and the flow of
commit 4007055, with the functional constraints at 909 ps for ``clk`` and 1,818 ps for
``axi_clk`` and nothing else changed. Scan, clock gates, the 5% derates and the 30 ps
setup uncertainty were in, as in every build. Synthesis to placement ran at 4
threads and the clock tree, routing, ECO and final stages at 8. The sign-off command
then timed the routed layout alone (``--only timing``).

Size and headroom
-----------------

======================================  ==================  ==================
Figure                                  r25 (909 ps)        r24 base (1.0 GHz)
======================================  ==================  ==================
Synthesized cells                       107,367             106,021
SLVT share at synthesis                 14.5%               9.7%
Placed function cells, spare cells      120,878, 1,224      121,087, 1,278
Placed cell area                        18,319.3 um2        18,325.3 um2
Starting utilization                    52.81%              52.68%
Placed utilization                      56.5%               56.5%
======================================  ==================  ==================

The outline is fixed, and ``make check-floorplan`` allows a start of 53% plus or minus
1%, at most 54%. The trial starts 1.19 points under that bar, about 995 um2 of cell area
on the 83,619 um2 core, so a fix that adds logic has that much room.

Classes at placement
--------------------

``make timing-classes`` times a stage's database and takes the worst path of every
endpoint at the slow corner. Classes are matched in the order of the table. At
placement the clocks are ideal and the wires estimated.

=============  =======  ==========  =======  =========================================
Class          Ends     Worst (ps)  Below 0  Worst path
=============  =======  ==========  =======  =========================================
crossing       1,012    +54.4       0        AXI shadow field to ``u_input.h_vpdu``
port           22,063   +33.0       0        ``u_input.h_vpdu`` to ``edge_ready``
stall          125      +179.0      0        ``stall_q`` to ``u_input.hold_left``
SRAM read      3,089    +257.7      0        C1 read data to its capture registers
SRAM write     2,410    +28.1       0        luma filter step to L0 write data
AXI            1,655    +565.2      0        read address to read data
LMCS           1,359    +17.9       0        lane 7 scale to product
chroma         3,071    +10.7       0        scale to the high product of the lanes
luma filter    8,052    +19.8       0        middle term to the triple sum
chroma filter  3,614    +20.1       0        phase copy to the strong sum
decision       12,412   +21.6       0        window to the weak-filter activity
other          9,860    +45.4       0        block column to the edge-store address
=============  =======  ==========  =======  =========================================

No endpoint fails. One chroma end is below the 15 ps that sign-off must keep.

After the clock tree and routing
--------------------------------

The stall, the SRAM reads and the crossings were read again after the tree, where the
clock-gate and macro clock pins arrive apart from the registers' mean, and on the
routed layout with the flow's own extraction.

=============  ===========  ==========  ==============
Class          Placement    Tree        Routed, final
=============  ===========  ==========  ==============
crossing       +54.4        +56.6       +28.0
port           +33.0        +7.7        +22.7
stall          +179.0       +155.6      +65.2
SRAM read      +257.7       +259.9      +395.0
SRAM write     +28.1        +25.0       +24.5
LMCS           +17.9        +23.2       +19.8
chroma         +10.7        +18.7       +25.6
luma filter    +19.8        +21.2       +16.0
decision       +21.6        +27.9       +23.0
=============  ===========  ==========  ==============

The tree's latency at SS was 304.5 to 333.1 ps for ``clk`` (skew 28.6 ps) by the tree
builder's estimate. The first global route left one edge one track over, three after
the repair, and detailed routing left no marker. The flow read +16.0 ps of setup and
+7.8 ps of hold after its ECO stage.

Sign-off timing of the routed layout::

    PASS  slack        36 of 36 items passed, 829 s
    figures: period_ns=0.909 setup_slack_ns=0.020121 hold_slack_ns=0.005319 timed_endpoints=93256

=====================  ==========  ==========  ==========
Slack (ps)             SS          TT          FF
=====================  ==========  ==========  ==========
Setup, func            +20.1       +145.8      +209.0
Hold, func and shift   +21.3       +12.8       +5.3
=====================  ==========  ==========  ==========

The sign-off read ``clk`` latency 293.9 ps and skew 36.8 ps.

Outcome
-------

At 909 ps the present RTL meets setup in every class with the flow as it is, and the
sign-off reads 4 ps more than the flow. No timing report calls for a change of RTL, so
the RTL of release 1.5 changes only for ``CTRL.dbf_disable``. The synthesis takes the
shorter period with 1,346 more cells and a higher SLVT share, and placement with the
same area. The checks that were not run on this trial are those other than timing:
function, power, drop, DRC and LVS.
