r23: SRAM clock feeds of their own
==================================

Run r23 is the whole sign-off of the layout of commit bfd5123, built by ``make
signoff`` from a clean checkout at 8 threads with ``SIGNOFF_JOBS=6``, with the RTL
of commit b3c703b and the bench of release 1.0. Against run r20 (release 1.3) one
thing changed in the flow: each SRAM clock buffer is fed by a buffer of its own that
stands at the tapped net of the ``clk`` tree and drives the long wire to the macro,
and both new nets are clock nets (tree stage, ``flow/cts.tcl``). The reading of r20
that led to it and the trials of the tree stage are in ``runs/macro-clock-feeds.rst``.
Run r22, the first sign-off of that flow, failed because each feed net had its
buffer's name; commit bfd5123 renamed them and changed nothing else in the layout
(the clock report reads the same figures on both).

The sign-off passed (28 checks, none open), and every own check of ``make signoff``
passed. Its record is commit 25a484c; the release run on the same build is recorded
below. Every target of release 1.3 is met, the ``clk`` insertion delay and skew
among them; the power and clock power targets of release 1.0 stay missed.

Results
-------

====================================  ==================  =====================  =====================
Figure                                r18 (release 1.2)   r20 (release 1.3)      r23
====================================  ==================  =====================  =====================
Setup slack, worst (sign-off)         +24.8 ps            +25.4 ps               +23.4 ps
Hold slack, FF / SS (sign-off)        +4.1 / +16.0 ps     +5.3 / +17.9 ps        +4.2 / +21.0 ps
SRAM input hold, FF (sign-off)        +4.1 ps             +8.6 ps                +12.4 ps
Hold buffers                          1,726               1,572                  1,637
Function cells / spare cells          123,721 / 0         123,668 / 1,278        122,865 / 1,278
Function cell area / spare area       18,877.7 / 0 um2    18,877.4 / 149.1 um2   18,673.2 / 149.1 um2
SLVT share (final cells and taps)     16.7%               7.9%                   6.0%
Power, workload, TT                   121.5 mW            121.5 mW               120.3 mW
Clock power                           9.85 mW             10.18 mW               10.12 mW
Leakage                               1.60 mW             1.52 mW                1.47 mW
IR drop VDD / VSS                     1.20% / 1.29%       1.55% / 1.03%          1.53% / 0.99%
clk insertion / skew (clock report)   321.4 / 54.5 ps     335.8 / 74.9 ps        315.4 / 50.3 ps
axi_clk insertion / skew              295.0 / 22.9 ps     298.6 / 17.0 ps        292.3 / 17.5 ps
Global-route edges over, 1st / 2nd    4, as reported      2 / 4                  1 / 2
Decap cells / share of free sites     0                   36,677 / 25.9%         37,025 / 26.0%
Sign-off                              PASS, 28 checks     PASS, 28 checks        PASS, 28 checks
====================================  ==================  =====================  =====================

The sign-off counts the spare cells with the rest (124,143 placed cells and 18,822.3
um2 in r23); the function's figures are those less the 1,278 spare cells and 149.1
um2 of ``loop_filter_front.spares.txt``. The spare cells draw 0.17 mW at the workload
(``scripts/spare_power.py`` on the sign-off's power table: ``1278 spare cells draw
0.172 mW``), so the function draws 120.1 mW, under r18's 121.5 mW. The decaps have
no Liberty view and are in no timing, power or drop figure.

Sign-off excerpts
-----------------

::

    slack        setup/func/SS  0.023442 ns, u_chroma.u_lanes.scale_active[11]$_DFF_P_/QN to u_chroma.u_lanes.product_high[23]$_DFF_P_/D
    slack        hold/func/FF   0.004206 ns, u_vpass.window_yp[1]$_DFF_P_/QN to u_delay_luma.stage[0][3]$_DFF_P_/SI
    slack        hold/func/SS   0.020971 ns, u_hpass.window_block[3][72]$_DFF_P_/QN to u_hpass.merged_block[2][145]$_DFF_P_/SI
    power        total  120.3 mW on the run test=workload,case=workload, mode func, corner TT
    ir           drop/VDD  1.5334 % (at most 3), 10.7 mV at clkbuf_2_1__f__024368_ (269.568, 238.95)
    ir           drop/VSS  0.98643 % (at most 3), 6.9 mV at clkbuf_leaf_10__024356_ (231.066, 227.34)
    clocks       port_skew/func/SS/clk  0.020554 ns (at most 0.05); 0 of 1258 port registers over
    clocks       slew/func/TT  47.74 ps (at most 60), u_mem.cap_u0[677]$_DFF_P_/CLK; 0 of 22066 pins over
    parasitics   3 of 3 items passed (r22: 10 feed nets without parasitics)
    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock tree
----------

The clock report on the final database (SS, extracted, without derates):

::

    clock_report: clk at SS insertion delay 315.4 ps (limit 350), mean 292.5 ps, skew 50.3 ps (limit 80), 21210 sinks
    clock_report: clk earliest sink u_mem.u_luma5.u_macro/clk at 265.1 ps
    clock_report: clk latest sink u_vpass.u_luma_filter.g_line[0].u_line.line_s1[157]$_DFF_P_/CLK at 315.4 ps
    clock_report: axi_clk at SS insertion delay 292.3 ps (limit 350), mean 283.8 ps, skew 17.5 ps (limit 80), 866 sinks

The registers alone span 269.0 to 315.4 ps (46.4 ps; the earliest are spare flops);
in r20 they spanned 271.0 to 335.8 ps. The SRAM clock pins stand between 27.4 ps
before and 3.3 ps after the register mean (r20: 37.7 before to 28.1 after), against
an aim of 15 ps before. They are closer to the mean than in r20, which takes hold
slack from the SRAM inputs: the ECO stage gave them 37 hold buffers (r20: 6), and the
sign-off reads their worst hold at FF as +12.4 ps (C2's ``wd_in[8]``; the flow +16.0
ps). The sign-off's setup slack into the macros is +30.0 ps at SS (C1's ``wd_in[56]``).

ECO stage
---------

::

    eco: routed  fast  setup   282.7 ps (0 ends below 15), hold  -46.0 ps (1242 ends below 7)
    eco: routed  fast  SRAM inputs hold   -0.4 ps before the extra floor (24 ends below 14.3)
    eco: again1  fast  setup   284.0 ps (0 ends below 15), hold    8.1 ps (0 ends below 7)
    eco: 8549 SLVT cells tried at a higher threshold: 3393 RVT, 2060 LVT, 3096 kept SLVT
    eco: thresholds slow  setup    17.5 ps (0 ends below 15), hold   21.0 ps (0 ends below 7)
    eco: thresholds fast  SRAM inputs hold   16.0 ps before the extra floor (0 ends below 14.3)
    eco: hold buffers eco: crossing 603, other 133, port 689, scan 175, sram_in 37
    eco: cell area 47521.7 um2 before, 47623.6 um2 after, 0 router markers

The flow reads setup 6.4 ps lower than in r20 (+17.5 against +23.9 ps); the sign-off
reads +23.4 ps. The floorplan check counts 8,038 of 133,656 final cells and taps as
SLVT (6.0%; r20 7.9%, r17 9.1%). ``make eco-fault`` mended all 8 faults planted on
this build (7 hold, 1 setup).

Spare cells, overflow and decap
-------------------------------

The place stage is the same as r20's, so the spare groups stand where they stood:

::

    spare_check: 71 groups, 1278 cells, 149.1 um2
    spare_check: 21571 registers in the core, farthest 34.4 um from a group (u_hpass.filter_luma_lenq\[2\]$_DFF_P_), reach 40.0 um
    spare_check: 523 registers in the channel, farthest 46.5 um from a group (u_mem.cap_u0\[762\]$_DFF_P_), reach 70.0 um
    spare_check: pass
    overflow_spares: 2 edges over, 1278 spare cells, clearance 5.0 um: pass

The route stage's first global route left one gcell edge one track over, and its second,
after the setup repair on global routes, two, both at L5's west pin edge (x 103.2 um, y 224 to 227 um),
the nearest spare cell 30.2 um away; detailed routing left no marker. The final stage
counted 37,025 DECAP cells, 8,284.1 um2, 26.0% of the free sites (12,185 beside 990
clock cells, 5,781 in 92 dense register bins, 19,059 beside the macros).

SRAM-input hold floor
---------------------

The SRAM clock feeds changed the macros' clock wires, so the SRAM inputs' floor
was derived again on this layout, as the specification asks when the flow reads
them within 25 ps of it (``runs/hold-offsets.rst``, section SRAM inputs on the
r23 layout). The 49 inputs that the flow reads under 25 ps at FF are at most
5.88 ps more optimistic in the flow than at sign-off, which asks for a floor of
9.9 ps; the flow keeps 14.3 ps, derived on r18, which covers both.

Metal-only trial
----------------

The edit list of the trial (``runs/metal-eco-trial.edits``) applies to this
layout unchanged, since the place stage and the spare groups are those of r20.
On a copy of the r23 build: 15 nets routed again with no router marker; no path
through a changed net below +15 ps setup or +3 ps hold at SS and FF in either
mode; the changed netlist proved equal to the RTL; and the base-layer check
passed (268 cells compared, 0 differ; 80 more shapes and 67 more vias on M1 and
above). Its LVS and DRC (the sign-off's default draw) passed; the record is
``runs/metal-eco-trial.rst``.

Own checks
----------

``make signoff`` ran the project's checks after the sign-off command, all passing:
floorplan and scan check, spare cells, overflow at spare groups, views read back
(models within 1.39 ps of the block, stand-alone SDC within 0.10 ps), equivalence
of the routed netlist with the RTL, the clock report, the scan flush (16 of 16 chains,
142 spare flops counted apart) and the planted faults (8 of 8 mended).

The layout picture of this run is ``doc/figures/layout.png`` (cells by unit, spare
groups marked) and ``runs/r23-layout.png`` (routed wires), both drawn by ``make
picture PICTURE_RUN=r23`` on this build.
