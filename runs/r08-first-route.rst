r08: first detailed route and first sign-off of a layout
========================================================

The floorplan of r07 went through the whole flow at 8 threads on commit
813a036: global route left 22 gcell edges over the reduced reserve, and the
detailed router finished in 29 s with 8 markers. The layout was streamed to GDS
and a whole sign-off run was made on a copy of it (``-D build=``), to find what
the command reads differently from the flow. The run took 82 minutes at
``-j 4``, with at most 16 GB in use on the machine whenever it was sampled.

::

    route: 22 gcell edges over capacity by up to 2 tracks, worst setup slack -0.2 ps, worst hold slack -6.9 ps
    [WARNING DRT-9910] 8 violations are left after 6 rounds; this layout does not close.
    route: 8 router markers
    stream: wrote build/flow/final/loop_filter_front.gds with 276 cells

Four faults came out of it, each fixed in the flow:

=============================  ===========================================  ==============================
Fault                          Cause                                        Fix
=============================  ===========================================  ==============================
8 router markers, metal        C2 stood 14 nm from L5 and L0 from C0,       back-to-back macros keep
spacing on M1 to M4            after rounding to the 0.432 um grid          0.2 um apart (commit 99e84b7)
rtl, structure, crossings,     a cell and a net were both named             balance buffers and nets
equiv, gatesim, power, ir:     ``axi_clk_delay_0``, and the netlist         named apart
netlist not read               reader of sign-off stops on that
DRC M7.W.2, 319 markers        the M7 landing of the M6 to M9 stacks took   stacks of at most two columns,
                               the 1.6 um width of the M9 strap; the deck   0.63 um wide
                               allows 0.64 um of horizontal M7
electrical ``port_buffers``,   AXI ready and valid ports and a few others   ``buffer_ports`` after global
14 ports                       met gates directly                           placement
=============================  ===========================================  ==============================

The rest of that run passed: lock, size, design, bench, coverage, mutants,
placement, antenna, lvs (metal traced to the cells' pins, the SRAMs as black
boxes), slack and corners in both modes, and grid. The parasitics check named
only the three nets above.

With the macros 0.2 um apart the route closed with no marker (commit 99e84b7),
at +27.2 ps setup and +3.0 ps hold on the flow's own extraction. The clock report
on that layout failed:

::

    clock_report: clk insertion delay 379.9 ps (limit 350), skew 73.8 ps (limit 80), 21070 sinks
    clock_report: axi_clk insertion delay 322.1 ps (limit 350), skew 20.9 ps (limit 80), 864 sinks

The tree builder had made most stages from BUFx8, and on the routed wires
those stages were slower than the M5 estimate: the slowest register was nine
buffers and a clock gate deep. Trials on the same placement, routed and
extracted:

=====================================  ============  ============  ============
Figure                                 BUFx8 in,     no BUFx8,     no BUFx8,
                                       lead 30 ps    lead 30 ps    lead 15 ps
=====================================  ============  ============  ============
clk insertion delay                    379.9 ps      335.4 ps      326.1 ps
clk mean arrival                       348.6 ps      309.5 ps      301.8 ps
clk skew, macros included              73.8 ps       86.8 ps       45.9 ps
earliest macro from the mean           -42.6 ps      -60.9 ps      -21.7 ps
setup / hold, flow's extraction        +27.2 / +3.0  +15.9 / +5.4  +19.0 / +6.4
=====================================  ============  ============  ============

Without BUFx8 the registers moved earlier but the macros, fed from nets chosen
on estimated wires, came 2 to 30 ps earlier than aimed, so the edge store stood
61 ps before the mean. Aiming the macros 15 ps before the mean register instead
of 30 brought the skew to 46 ps. A trial that also gave every tree level a
non-default rule (``-apply_ndr full``) changed the delay by 2 ps and was dropped.
