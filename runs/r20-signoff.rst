r20: spare cells, decoupling fill, SRAM-input hold floor, threshold step
=======================================================================

Run r20 is the whole sign-off of the layout of commit 29c6dff, built by ``make
signoff`` from a clean checkout at 8 threads with ``SIGNOFF_JOBS=6``, with the RTL
of commit b3c703b and the bench of release 1.0. Against run r18 the layout carries
71 groups of spare cells, DECAP cells in a quarter of the free sites, a hold floor of
its own on the SRAM inputs, and an ECO step that raises the threshold of SLVT cells
with setup slack to spare. Run r19 is the same flow without that step (commit
482b7ae), and run r21 a trial of the ECO stage that sized up slow clock drivers.

The sign-off passed (28 checks, none open). Its record is commit a04d6ad, and the
release run on the same build ended SIGNOFF PASS with 29 checks and the record
matched (17 of 17). The release run emptied the record run's report folder, so the
excerpts below are taken from the record run's log and from its report as read
before the release run. Setup, hold, the crossing tolerance, the
``scan_en`` depth, the hold-buffer count, the SLVT share, the function's cells, cell
area and power against r18, IR drop, DRC, LVS, equivalence and the scan flush meet
their targets. The ``clk`` insertion delay and skew miss theirs, and the power and
clock power targets of release 1.0 stay missed. Each is described below.

Results
-------

====================================  ==================  ==================  =====================
Figure                                r18 (release 1.2)   r19                 r20
====================================  ==================  ==================  =====================
Setup slack, worst (sign-off)         +24.8 ps            +27.3 ps            +25.4 ps
Hold slack, FF / SS (sign-off)        +4.1 / +16.0 ps     +5.3 / +18.0 ps     +5.3 / +17.9 ps
SRAM input hold, FF (sign-off)        +4.1 ps             not read            +8.6 ps
Hold buffers                          1,726               1,572               1,572
Function cells / spare cells          123,721 / 0         123,668 / 1,278     123,668 / 1,278
Function cell area / spare area       18,877.7 / 0 um2    18,877.4 / 149.1    18,877.4 / 149.1 um2
SLVT share (final cells and taps)     16.7%               not read            7.9%
Power, workload, TT                   121.5 mW            122.3 mW            121.5 mW
Clock power                           9.85 mW             10.18 mW            10.18 mW
Leakage                               1.60 mW             1.64 mW             1.52 mW
IR drop VDD / VSS                     1.20% / 1.29%       1.56% / not read    1.55% / 1.03%
clk insertion / skew (clock report)   321.4 / 54.5 ps     335.7 / 74.9 ps     335.8 / 74.9 ps
Global-route edges over               4                   2                   2
Decap cells / share of free sites     0                   36,677 / 25.9%      36,677 / 25.9%
Sign-off                              PASS, 28 checks     PASS, 28 checks     PASS, 28 checks
====================================  ==================  ==================  =====================

The sign-off counts the spare cells with the rest (124,946 placed cells and
19,026.5 um2 in r20); the function's figures are those less the spare cells of
``loop_filter_front.spares.txt``. The spare cells draw 0.17 mW at the workload
(``scripts/spare_power.py`` on the sign-off's power table), so the function's power
is 121.37 mW, under r18's 121.5 mW. The decaps have no Liberty view and are in no
timing, power or drop figure.

Sign-off excerpts
-----------------

::

    slack        setup/func/SS  0.025361 ns, u_hpass.u_chroma_filter.tc_s2[0]$_DFF_P_/QN to u_mem.u_chroma1.u_macro/wd_in[41]
    slack        hold/func/SS   0.017916 ns, ... to u_hpass.u_luma_filter.g_line[0].u_line.weak_delta_s1[4]$_DFF_P_/SI
    power        total  121.5 mW on the run test=workload,case=workload, mode func, corner TT
    ir           drop/VDD  1.5481 % (at most 3), 10.8 mV at clkbuf_2_1__f__024368_ (269.568, 238.95)
    ir           drop/VSS  1.0323 % (at most 3), 7.23 mV at clkbuf_leaf_10__024356_ (231.066, 227.34)
    clocks       port_skew/func/SS/clk  0.031697 ns (at most 0.05); 0 of 1258 port registers over
    placement    taps  12.42 um (at most 30), from DECAP_100_1136 at (63.504, 29.16) to a tap
    lvs          shorts  0 shorts
    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Spare cells
-----------

The groups are inserted after the scan stitching and legalized with the rest, as the
specification's Spare cells section lays down. ``make spare-check`` on the final
database of r20:

::

    spare_check: 71 groups, 1278 cells, 149.1 um2
    spare_check: 21570 registers in the core, farthest 36.1 um from a group, reach 40.0 um
    spare_check: 524 registers in the channel, farthest 46.5 um from a group, reach 70.0 um
    spare_check: pass

The 524 registers "in the channel" are the capture registers that the placer puts
between L4 and L5 or over a macro's halo; the groups stay out of the L4/L5 channel,
and serve them from its mouth and from the row above the macros. On the first spare
layout, whose insertion kept out of every pin channel, 719 registers had no group
within 40 um (worst 107.9 um) and three groups had slid into a keep-out; the check
failed on both, and the insertion then took its present rule. The spare flops take
the clock (142 clock pins) and stay out of the scan chains, and the scan flush counts
them apart (``scan-flush: 21924 scan flops on the chains' count, 142 spare flops
left out by plan``). The layout picture marks each group.

No global-route edge over capacity lies at a spare group (``make overflow-spares``):
the route stage's first global route left two edges one track over at L5's west pin
edge, the report after its setup repair four, the nearest 10.9 um from group 27.

Decoupling fill
---------------

The final stage counted 36,677 DECAP cells, 8,189.1 um2, 25.9% of the 31,600 um2 of
free sites, by the rule of the specification's Decoupling fill section (12,075 beside
990 clock cells, 5,497 in 88 dense register bins, 19,105 beside the macros). The route
stage places them before detailed routing, and each ECO round removes and places
them again (``runs/decap.rst``).

SLVT share
----------

The SLVT cells came in at the route stage's setup repair on global routes, which
resizes cells on every path, not only failing ones, with no price on leakage: in r18
it resized 27,688 cells, 14,962 by threshold alone, to mend two ends 1.4 ps short, and
the SLVT count went from 14,844 to 22,283 (``runs/slvt-share.rst``, with a table
stage by stage for r17 and r18). The ECO stage now raises the threshold of each SLVT
cell whose output keeps 25 ps of setup slack, to RVT or LVT of the same footprint.
In r20 it tried 18,845 cells: 7,923 went to RVT, 5,404 to LVT and 5,518 stayed SLVT.
The floorplan check counts 10,656 of 134,459 final cells and taps as SLVT (7.9%, r17 9.1%). Setup in the flow went from +23.3 to +23.9 ps at SS, and leakage at the workload from
1.64 mW (r19) to 1.52 mW.

SRAM-input hold
---------------

The SRAM inputs have a floor of 14.3 ps in the ECO stage, from their own offset over
the sign-off on r18 (``runs/hold-offsets.rst``, section SRAM inputs). The flow read
their worst at FF as +16.2 ps in r20, and the sign-off +8.6 ps (C2's ``wd_in[54]``),
against +4.1 ps in r18; six hold buffers went to them.

ECO stage
---------

::

    eco: routed  fast  setup   274.2 ps (0 ends below 15), hold  -47.0 ps (1481 ends below 7)
    eco: again1  fast  setup   284.6 ps (0 ends below 15), hold    8.1 ps (0 ends below 7)
    eco: 18845 SLVT cells tried at a higher threshold: 7923 RVT, 5404 LVT, 5518 kept SLVT
    eco: thresholds slow  setup    23.9 ps (0 ends below 15), hold   18.2 ps (0 ends below 7)
    eco: thresholds fast  SRAM inputs hold   16.2 ps before the extra floor (0 ends below 14.3)
    eco: hold buffers eco: crossing 494, other 279, port 513, scan 280, sram_in 6
    eco: cell area 47769.9 um2 before, 47827.9 um2 after, 0 router markers

Metal-only change
-----------------

The trial of ``runs/metal-eco-trial.edits`` (a pair of spare inverters before the
data input of one register in each of vpass, lmcs and hpass) was repeated on the r20
layout: 15 nets routed again with no router marker, every path through them within
+15 ps setup and +3 ps hold at SS and FF in both modes, the netlist proved equal to
the RTL, and the base-layer check passed (285 cells compared, 0 differ; 85 more
shapes and 64 more vias on M1 and above). The record of the trial, with its DRC and
LVS, is ``runs/metal-eco-trial.rst``.

Clock tree
----------

``clk`` reaches its latest register at 335.8 ps and its earliest sink, L5's SRAM
clock pin, at 260.9 ps, so the insertion delay misses the 335 ps target by 0.8 ps and
the skew (74.9 ps) the 60 ps target. The sign-off's own clock checks pass (port skew
31.7 ps against 50 ps, clock slew 41.2 ps against 60 ps). The latest registers are
the vertical pass's luma filter behind four clock gates whose clock comes from
``clkbuf_leaf_16_clk``, a BUFx12f that the tree left with 86 fF on a long net, also
feeding the SRAM clock buffers of L0 and L3, and 90 ps of slew there. In r21 the ECO
stage sized up the nine clock drivers whose slew passed 60 ps, this one to BUFx24;
its own delay rose from 47.6 to 56.1 ps and the latest register came to 342.3 ps
(skew 81.5 ps), so the step was taken out again. Moving the SRAM clock buffers off
that net in the tree stage was not tried. The best signed-off figure is r18's 321.4
ps and 54.5 ps.

Own checks
----------

``make signoff`` ran the project's checks after the sign-off command. The clock
report of commit 29c6dff failed on the 142 spare flops, whose ``SE`` it expected on
the ``scan_en`` tree; the report now leaves them out, and on the r20 database it
passes (5 levels to the deepest ``SE`` pin, scan_en setup slack 2,391.4 ps). The
other checks passed: the floorplan and scan check (chains of 1,404 flops and 864 on
``axi_clk``), ``spare-check``, ``overflow-spares``, ``check-views`` (15 views, models
within 1.41 ps of the block, stand-alone SDC within 0.10 ps), equivalence of the
routed netlist, the scan flush (16 of 16) and ``eco-fault`` (5 hold and 1 setup
fault mended, the idle copy kept as it was).

The own checks started by finding every stage's inputs changed and built the layout
again from the floorplan, since a picture target had been run on this build from
another checkout, whose build path differs in the stage records. The rebuilt final
DEF has the digest that the sign-off read (8548de5e...), so the checks judged the
same layout. The GDS was streamed again from it, and its digest differs from the one
that the sign-off read, which was not kept to compare; the release run reads the new one.

Not run or left out
-------------------

The DRC deck ran on 180 of the 900 windows of the die, as the sign-off command draws
them. The decaps' capacitance and leakage are in no figure. Power, clock power and
the clock tree targets stay missed as described above.
