r26: first whole sign-off of the 1.1 GHz grade
===============================================

Run r26 is the first whole sign-off of release 1.5's layout. After it the hold
floors were derived again on its layout (``runs/hold-offsets.rst``), the registers'
floor was raised from 7 to 8.2 ps, and run r27, built with that floor, is the release
(``runs/r27-release-1.5.rst``). Run r26 is kept as the layout on which the fixes below
were judged. ``make signoff THREADS=4
SIGNOFF_JOBS=10`` ran on the build of commit 6bed5d2's layout inputs (the build at 8
threads took about 6 minutes; a build of the same inputs at 4 threads gave the same
route and ECO reports), with the block's configuration ``loop_filter_front`` at 909 ps.
It ended SIGNOFF PASS with 28 checks passed and none open, in 51 minutes with the
project's own checks, and the record was committed as be76294. A release run on the
same build had passed 17 checks, none failed, when it was stopped to rebuild with the
new floor.

What changed from the first trial
---------------------------------

The first trial, run r25, built the RTL of release 1.3.1 with the flow of release 1.4
at 909 ps and met every class (``runs/r25-first-trial.rst``), so no RTL change was
made for timing. Four changes followed, each built in full and read at placement,
global route and after the ECO stage. Slack is the flow's at SS.

=====================================  ==========  =========  ============  ===========
Build                                  Placement   After ECO  Global route  Sign-off
                                       (ps)        (ps)       edges over
=====================================  ==========  =========  ============  ===========
r25, trial                             +10.7       +16.0      1, then 3     +20.1
the bit in the RTL, spare flops of     -23.8       +15.5      3, then 2     not run
each clock
pins from release 1.4's abstract       +16.3       +23.8      5, then 5     stopped
density held down in the L4/L5         +1.3        +16.0      1, then 1     +20.2
channel (r26)
=====================================  ==========  =========  ============  ===========

``CTRL.dbf_disable`` (commit cd1051a) grows the active ``CTRL`` register and the AXI
field to three bits and masks the three boundary strengths of both edge fields after
stage 0. Synthesis gave 83 more cells than the trial. Placement moved in both
directions between builds of nearly the same netlist, and the sign-off, not the
placement figure, is what the grade is judged by.

The pins moved on the first build, because the floorplan placed them by the netlist
(816 differences against release 1.4's abstract). The floorplan now places each pin
from the list written from that abstract (design review DR-32), and ``make
check-pins`` passes on the build.

With the pins of release 1.4 the first global route left five edges one track over,
four at L5's west pin edge and one at L0's south corner. The L4/L5 channel held
4,219 cells and 28.9% of its area in cells, against 2,263 and 18.2% in release 1.4's
layout, mostly adders and multiplexers of the horizontal pass with no pin on either
macro, which the timing-driven placer had pulled into the channel at the shorter
period. A second partial blockage over the channel itself, at the mouth's 25% limit
and for global placement only, left 5.8% of the channel in cells and one edge over at
L0's south corner, at the first global route and after the repair. It cost the flow
about 8 ps of setup after the ECO stage, and the sign-off read +20.2 ps.

The bit's two registers were stitched into chain 7 and chain 15. On the first build
the chain check stopped at a clock inverter (CKINVDC) that the timing repair had put
on chain 0's last hop, and it now follows those cells (DR-35).

Sign-off
--------

::

    signoff 1.6d: loop_filter_front (block, asap7)
    PASS  bench        16 of 16 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 986 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  rtl          7 of 7 items passed, 1061 s
    PASS  power        4 of 4 items passed, 1145 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  slack        36 of 36 items passed, 1400 s
    PASS  ir           2 of 2 items passed, 2381 s
    PASS  routing      5 of 5 items passed, 2918 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=127.19 period_ns=0.909 setup_slack_ns=0.020208 hold_slack_ns=0.004205 ...
    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals item reads ``period_ns 0.909 (at most 0.909)``, ``setup_slack_ns 0.020208
(at least 0.015)`` and ``hold_slack_ns 0.004205 (at least 0.003)``.

Worst slack by class
--------------------

``scripts/signoff_classes.py`` reads the sign-off's endpoint table of each mode and
corner and gives each endpoint the class of its worst path, in the order of the
flow's timing classes. Shift mode has the same hold slack as the functional mode and
at least 2.5 ns of setup slack at its 5 ns period.

=============  ==========  ==========  ==========  ==========
Class          Setup, SS   Hold, SS    Setup, FF   Hold, FF
=============  ==========  ==========  ==========  ==========
crossing       +30.9       +53.5       +388.4      +5.4
port           +25.9       +44.2       +203.9      +7.7
stall          +124.4      +53.9       +489.5      +27.1
SRAM read      +373.9      +128.4      +391.3      +145.4
SRAM write     +30.3       +85.7       +358.7      +11.7
AXI            +636.9      +24.8       +1,236.5    +9.5
LMCS           +27.4       +27.3       +394.8      +9.7
chroma         +20.4       +20.9       +395.4      +8.1
luma filter    +20.2       +21.4       +392.1      +4.2
chroma filter  +29.8       +27.5       +393.9      +6.2
decision       +29.0       +20.8       +380.3      +5.7
other          +51.0       +25.2       +436.1      +5.9
=============  ==========  ==========  ==========  ==========

The worst setup path runs in the vertical pass's luma filter, from
``g_line[1].u_line.middle_s1[2]`` to ``triple_p_s2[15]``; the chroma lanes' product
(``scale_active[2]`` to ``product_low[47]``) is 0.2 ps behind it. The stall row
counts the ends whose worst path starts at ``stall_q``; the clock report times every
path from ``stall_q`` on the flow's extraction and gives +62.0 ps (r23: +109.4 ps at
1.0 GHz). The SRAM write row holds every macro input, and its +11.7 ps of hold at FF
keeps the SRAM input floor.

Threshold mix
-------------

The plan keeps SLVT under the requirements' 25% of cells in total and lets each class
take SLVT on its paths near the limit as far as repair needs it; the ECO stage then
raises every SLVT cell that keeps 25 ps of setup slack. The final layout holds 9.3%
SLVT cells and taps (12,528 of 134,699; release 1.4: 6.0%). ``make timing-classes`` on
the final database counts the cells of each class's paths within 60 ps of the limit:

=============  ==========  ==========  ==========
Class          Worst (ps)  Cells       SLVT
=============  ==========  ==========  ==========
crossing       +25.8       50          52%
port           +19.2       546         18%
SRAM write     +24.2       2,591       62%
LMCS           +16.4       883         29%
chroma         +16.7       812         17%
luma filter    +16.0       3,849       19%
chroma filter  +25.1       1,314       14%
decision       +24.5       5,096       29%
other          +40.3       111         34%
=============  ==========  ==========  ==========

The stall, SRAM read and AXI classes have no path within 60 ps.

Clocks
------

::

    clock_report: clk at SS insertion delay 303.9 ps (limit 350), mean 287.3 ps, skew 41.9 ps (limit 80), 21209 sinks
    clock_report: axi_clk at SS insertion delay 278.2 ps (limit 350), mean 275.5 ps, skew 7.3 ps (limit 80), 875 sinks
    clock_report: scan_en reaches the deepest SE pin through 5 buffers and inverters

The release's own limits of 335 ps and 60 ps for ``clk`` are met. The macros are
clocked from 21.1 ps before to 4.0 ps after the mean register. No skew was taken on
purpose: the tree builder reported the tree balanced.

Power
-----

The sign-off's power at the workload at TT and 1.1 GHz is 127.2 mW against 130.5 mW,
and the clock power 10.49 mW against 10.1 mW, which is missed and listed in
``signoff/pending``.

=================  ==============  ==============  ==========
Part (mW)          r24, 1.0 GHz    r26, 1.1 GHz    Change
=================  ==============  ==============  ==========
macros             68.10           70.84           +4.0%
combinational      22.75           24.41           +7.3%
sequential         19.30           21.45           +11.1%
clock              10.12           10.49           +3.7%
total              120.28          127.19          +5.7%
of it, leakage     1.47            1.53            +4.6%
=================  ==============  ==============  ==========

The frequency alone would raise every part by 10%. The registers' part rises by
that much. The combinational and clock parts rise less, and the layout has 4.3% less
wire (1.698 against 1.774 m). The macros' part rose by 4.0% only; the SRAMs have a
typical view alone, so that part is an estimate, and its cause was not taken apart. The
leakage rises with the SLVT share (9.3% against 6.0%). The two new registers and the
six more spare flops on the tree are within the figures' rounding. The clock power
misses its target because release 1.0's tree, on which the 9.2 mW rests, had neither
the north row's channels nor the spare flops.

Cells and hold buffers
----------------------

=============================  ==================  ==================
Figure                         r24, release 1.4    r26, release 1.5
=============================  ==================  ==================
Synthesized cells              106,021             107,450
Function cells, final          122,895             123,854
Function cell area             18,676.3 um2        18,798.6 um2
Spare cells, groups            1,248 and 30 used,  1,332, 74 groups,
                               71 groups           5 on ``axi_clk``
Hold buffers                   1,637               1,861
 crossing                      603                 673
 port                          689                 729
 scan                          175                 201
 SRAM input                    37                  11
 other                         133                 247
=============================  ==================  ==================

Synthesis at 909 ps gives 1,429 more cells, with a higher SLVT share (13.3% against
9.7%); the function cells rise by 959 and their area by 122.3 um2 after placement and
repair. The spare groups rise by three, since groups are added for each clock's reach.
The hold buffers rise by 224, most in the class of paths inside one unit; the SRAM
inputs take fewer, because their clock pins now arrive at most 21.1 ps before the mean
register (r23: 27.4 ps). The rise in the other classes was not taken apart further.

Not checked
-----------

- The DRC deck ran on the 180 windows of the sign-off's default draw only.
- ``make port-slacks`` was not run on this layout; the views' read-back compared the
  models with the block.
- The cause of the hold buffers' rise beyond the class counts.
- The three builds before r26 were not signed off in full; the second was stopped
  after 19 minutes of its sign-off when the channel's density was found.

The picture of the routed wires is that of r27 (``runs/r27-layout.png``), whose layout
differs from r26's by the hold buffers of the raised floor.
