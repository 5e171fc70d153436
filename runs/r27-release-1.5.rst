r27: release 1.5, the 1.1 GHz grade
====================================

Run r27 is the whole sign-off of release 1.5: ``make signoff THREADS=4
SIGNOFF_JOBS=10`` on the build of commit abcfdf3's layout inputs at 909 ps, 53 minutes
with the project's own checks. It ended SIGNOFF PASS with 28 checks passed and none
open, every own check of ``make signoff`` passed, and the record was committed as
e5ea704. The first trial is run r25 (``runs/r25-first-trial.rst``), and the fixes of
the layout were judged on run r26 (``runs/r26-signoff.rst``). The only change from r26
is the registers' hold floor, derived again on r26's layout (``runs/hold-offsets.rst``):
8.2 ps instead of 7 ps, with the SRAM inputs' floor kept at 14.3 ps.

Fixes and their slack
---------------------

=====================================  ===========  ==========  ============  ============
Build                                  Setup after  Hold at FF  Global route  Sign-off
                                       ECO (ps)     after ECO   edges over    setup / hold
                                                    (ps)                      at FF (ps)
=====================================  ===========  ==========  ============  ============
r25, trial, RTL of release 1.3.1       +16.0        +7.8        1, then 3     +20.1 / +5.3
bit in the RTL, spare flops per clock  +15.5        +7.1        3, then 2     not run
pins from release 1.4's abstract       +23.8        +8.0        5, then 5     stopped
channel density held down (r26)        +16.0        +7.3        1, then 1     +20.2 / +4.2
registers' hold floor 8.2 ps (r27)     +16.0        +9.0        1, then 1     +20.2 / +6.4
=====================================  ===========  ==========  ============  ============

Flow figures are the ECO stage's at SS (setup) and FF (hold). The floor cost 224 hold
buffers and 15.4 um2, and it left the setup and the global route as they were.

The stall, the SRAM reads and the crossings were read again after the clock tree of
each build whose tree database was kept, since their clock-gate and macro clock pins
arrive apart from the registers' mean (``make timing-classes``, worst setup slack at
SS on estimated wires; the tree of r27 is r26's):

==============================================  ==========  ==========  ==========
Build, after the tree                           Stall       SRAM read   Crossing
==============================================  ==========  ==========  ==========
r25, trial                                      +155.6      +259.9      +56.6
bit in the RTL, spare flops per clock           +154.5      +295.8      +40.1
r26 and r27 (pins, channel density)             +177.5      +286.4      +48.9
==============================================  ==========  ==========  ==========

Sign-off
--------

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1415 s
    PASS  slack        36 of 36 items passed, 1388 s
    PASS  power        4 of 4 items passed, 1604 s
    PASS  ir           2 of 2 items passed, 2513 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=18969 wire_length_um=1.6981e+06 power_mw=127.2 period_ns=0.909 setup_slack_ns=0.020207 hold_slack_ns=0.00639 ...
    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==========  ==========  ==========
Slack (ps)             SS          TT          FF
=====================  ==========  ==========  ==========
Setup, func            +20.2       +143.3      +204.1
Hold, func and shift   +21.2       +14.0       +6.4
=====================  ==========  ==========  ==========

Exceptions
----------

The two exceptions that the sign-off counts are the case analysis on ``scan_en`` in
each mode (0 in ``func``, 1 in ``shift``); neither SDC holds a multicycle, false path or
delay limit, so none had to be read again at the new period. The only multicycle path is
the flow's own, in its functional sessions: ``scan_en`` is left free there and its paths
get five ``clk`` cycles, so that repair sees the shift timing (``flow/setup.tcl``). It was
read again: five cycles of 909 ps are 4.55 ns, less than the 5 ns shift period that they
stand for, so the flow now times ``scan_en`` more tightly than shift needs (the comment
there still speaks of one shift period). The sign-off holds ``scan_en`` constant in both
modes, and the clock report times it in shift mode: 2,377.4 ps of setup slack.

Worst slack by class
--------------------

From the sign-off's endpoint tables (``scripts/signoff_classes.py``), each endpoint
in the class of its worst path. Shift mode has the same hold slack and at least
2.5 ns of setup slack.

=============  ==========  ==========  ==========  ==========
Class          Setup, SS   Hold, SS    Setup, FF   Hold, FF
=============  ==========  ==========  ==========  ==========
crossing       +31.0       +53.7       +388.8      +8.1
port           +25.7       +44.8       +204.1      +6.9
stall          +124.2      +53.9       +489.4      +27.1
SRAM read      +373.9      +128.5      +391.3      +145.4
SRAM write     +29.8       +85.7       +358.2      +11.7
AXI            +636.6      +26.9       +1,236.5    +10.8
LMCS           +27.4       +27.3       +394.8      +9.7
chroma         +20.4       +22.7       +395.4      +8.8
luma filter    +20.2       +22.4       +392.1      +6.4
chroma filter  +29.8       +27.5       +395.1      +7.8
decision       +28.9       +21.2       +379.9      +7.2
other          +51.0       +27.1       +436.6      +7.3
=============  ==========  ==========  ==========  ==========

The worst setup path runs in the vertical pass's luma filter, from
``g_line[1].u_line.middle_s1[2]`` to ``triple_p_s2[15]`` (+20.2 ps); the chroma lanes'
product is 0.2 ps behind it. The worst hold end is a scan input in the horizontal
pass's luma filter (``g_line[1].u_line.line_s2[143]``, +6.4 ps at FF). The stall row
counts the ends whose worst path starts at ``stall_q``; the clock report times every
path from ``stall_q`` on the flow's extraction and gives +62.3 ps (r23: +109.4 ps at
1.0 GHz). The SRAM write row holds every macro input; its +11.7 ps at FF keeps the SRAM
input floor.

Threshold mix
-------------

The plan keeps SLVT under the requirements' 25% of cells in total and lets each class
take SLVT on its paths near the limit as far as repair needs it; the ECO stage raises
every SLVT cell that keeps 25 ps of setup slack (16,665 tried, 9,677 raised). The final
layout holds 9.3% SLVT cells and taps (12,513 of 134,923; release 1.4: 6.0%). ``make
timing-classes`` on the final database counts the cells of each class's paths within
60 ps of the limit:

=============  ==========  ==========  ==========
Class          Worst (ps)  Cells       SLVT
=============  ==========  ==========  ==========
crossing       +26.0       59          47%
port           +19.3       549         18%
SRAM write     +24.8       2,602       62%
LMCS           +16.4       883         29%
chroma         +16.7       812         17%
luma filter    +16.0       3,880       19%
chroma filter  +25.1       1,296       13%
decision       +24.5       5,086       29%
other          +40.4       111         31%
=============  ==========  ==========  ==========

The stall, SRAM read and AXI classes have no path within 60 ps.

Clocks
------

::

    clock_report: clk at SS insertion delay 303.8 ps (limit 350), mean 287.3 ps, skew 41.9 ps (limit 80), 21209 sinks
    clock_report: axi_clk at SS insertion delay 278.2 ps (limit 350), mean 275.5 ps, skew 7.3 ps (limit 80), 875 sinks
    clock_report: scan_en reaches the deepest SE pin through 5 buffers and inverters

The release's own limits of 335 ps and 60 ps for ``clk`` are met. The macros are
clocked from 21.1 ps before to 3.9 ps after the mean register. No skew was taken on
purpose: the tree builder reported the tree balanced, with nothing to gain within 18 ps.

Power
-----

=================  ==============  ==============  ==========
Part (mW)          r24, 1.0 GHz    r27, 1.1 GHz    Change
=================  ==============  ==============  ==========
macros             68.10           70.84           +4.0%
combinational      22.75           24.42           +7.3%
sequential         19.30           21.45           +11.1%
clock              10.12           10.49           +3.7%
total              120.28          127.20          +5.8%
of it, leakage     1.47            1.53            +4.6%
=================  ==============  ==============  ==========

The power meets 130.5 mW, and the clock power misses 10.1 mW (listed in
``signoff/pending``). The frequency alone would raise every part by 10%. The
registers' part rises by that much; the combinational and clock parts rise less, and
the layout has 4.3% less wire (1.698 against 1.774 m). The macros' part rose by 4.0%
only; the SRAMs have a typical view alone, so that part is an estimate, and its cause
was not taken apart. The leakage rises with the SLVT share (9.3% against 6.0%) and the
sizing of synthesis at the shorter period; the two new registers, the 224 hold buffers
of the raised floor and the six more spare flops on the tree are within the figures'
rounding (r26, with the lower floor, read 127.19 mW). The clock power misses its
target because release 1.0's tree, on which the 9.2 mW rests, had neither the north
row's channels nor the spare flops.

Cells and hold buffers
----------------------

=============================  ==================  ==================
Figure                         r24, release 1.4    r27, release 1.5
=============================  ==================  ==================
Synthesized cells              106,021             107,450
Function cells, final          122,895             124,078
Function cell area             18,676.3 um2        18,814.0 um2
Spare cells, groups            1,248 and 30 used,  1,332, 74 groups,
                               71 groups           5 on ``axi_clk``
Hold buffers                   1,637               2,085
 crossing                      603                 685
 port                          689                 769
 scan                          175                 275
 SRAM input                    37                  11
 other                         133                 345
=============================  ==================  ==================

Synthesis at 909 ps gives 1,429 more cells, with a higher SLVT share (13.3% against
9.7%). The function cells rise by 1,183 and their area by 137.7 um2, of which the raised
hold floor gives 224 buffers and 15.4 um2. The spare groups rise by three, since groups
are added for each clock's reach. The hold buffers rise by 448 in all: 224 from the floor
and 224 on r26's layout at the old floor, most of them in the class of paths inside one
unit. The SRAM inputs take fewer, because their clock pins now arrive at most 21.1 ps
before the mean register (r23: 27.4 ps). The rise in the other classes was not taken
apart further.

Release run
-----------

The release run (``make release``, the block's configuration with the release bars, on
the same build at commit e5ea704, ``SIGNOFF_JOBS=10``, 61 minutes) passed, so the block
is released as 1.5::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS loop_filter_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A further DRC draw of the same layout (``--only drc --seed 2``, its own output folder)
was clean.

Not checked
-----------

- The DRC deck ran on the 180 windows of the sign-off's default draw and of the seed 2
  draw on the layout, and on the default draw only on the metal-only trial's changed
  layout.
- The hold offsets were measured on r26's layout, not again on r27's.
- ``make port-slacks`` was not run on this layout; the views' read-back compared the
  models with the block.
- The cause of the hold buffers' rise beyond the class counts.

The picture of the routed wires is ``runs/r27-layout.png``.
