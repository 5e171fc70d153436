r29: release 1.6, the H.266 ranges
===================================

Run r29 is the whole sign-off of release 1.6: ``make signoff SIGNOFF_JOBS=10`` at commit
f5ba261 on the build of commit aadebc3's layout inputs at 909 ps. The RTL of release 1.5
departed from ITU-T H.266 for two kinds of legal 10-bit input, and commit aadebc3 mends
both. The layout is built once for both, by the flow of release 1.5 with no setting
changed. Run r28, the first whole sign-off of that build, failed on one check, and r29
is the same build after the fix of that check's cause.

The two mends
-------------

The chroma scaling lanes took the magnitude of the whole 16-bit residual into the
product with the scale, while H.266 (picture reconstruction with luma dependent chroma
residual scaling process for chroma samples) clips the residual to -1024..1023 first.
With a scale of 1024, a Cb prediction of 600 and a residual of -1500 gave 0 instead of
88. The lanes now clip every residual ahead of the product. For unscaled residuals the
clip changes no result, since the prediction lies in 0..1023. The delay line and the two
multipliers of each lane shrink from 16 to 11 bits of magnitude.

The edge fields carried the QPs as 6-bit unsigned numbers, so QpY and QpC from -12 to -1
could not be sent, and with offsets of +8 or more no value in the field gave H.266's
thresholds. Each field now holds per component a 7-bit QP code (the QP plus 64, with 0
for a boundary strength of 0) and one bit for a boundary strength of 2, in the same 31
bits, so the edge beat stays 64 bits and the edge store 2,048 x 39. A new module,
``lff_edge_field``, unpacks a field where the passes read it, and ``lff_edge_param`` takes
the code as a signed QP into the beta and tC sums with no clamp. The input stage clears
QP codes instead of boundary strengths off the chroma grid and under
``CTRL.dbf_disable``.

The specification, the Interface document, the reference model, the case generator and
the bench follow. The new pictures end the cases ``scale`` (five, residual clip) and
``lengths`` (six, QPs below 0). Each fails on the RTL of release 1.5 and on a copy of the
present RTL without its mend (``tb/README.rst``, Residual clip and edge QPs below 0).

Run r28: the design check
-------------------------

Run r28 (``make signoff`` at commit 8e8de99, on the same layout) ended::

    FAIL  design       13 of 14 items passed, 82 s
            fail bench/runs: 14 runs (at most 12)
    SIGNOFF FAIL loop_filter_front (not signed off): 27 passed; failed: design; ...

The new pictures had first been given two bench runs of their own, which made 14, and
the sign-off takes at most 12. They now end the ``scale`` and ``lengths`` cases, whose
earlier pictures are unchanged line for line, and the run list is the 12 of release
1.5. Every other check of r28 passed, its own checks too, and its timing, power, drop
and layout figures are those of r29, since neither the layout nor the workload changed.

Sign-off
--------

Run r29 took 58 minutes, the sign-off itself 55 of them (``SIGNOFF_JOBS=10``, own checks
at 8 threads). Every figure of the sign-off and every line of the own checks equals
r28's, since the layout is the same::

    PASS  design       14 of 14 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 349 s
    PASS  slack        36 of 36 items passed, 1677 s
    PASS  ir           2 of 2 items passed, 2840 s
    PASS  routing      5 of 5 items passed, 3265 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=18751 wire_length_um=1.6841e+06 power_mw=125.83 period_ns=0.909 setup_slack_ns=0.019681 hold_slack_ns=0.00679 ...
    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==========  ==========  ==========
Slack (ps)             SS          TT          FF
=====================  ==========  ==========  ==========
Setup, func            +19.7       +152.4      +221.5
Hold, func and shift   +22.8       +13.9       +6.8
=====================  ==========  ==========  ==========

From the sign-off's endpoint tables (``scripts/signoff_classes.py``), each endpoint in
the class of its worst path, against run r27 of release 1.5:

=============  ==========  ==========  ==========  ==========
Class          Setup, SS   Setup, SS   Hold, FF    Hold, FF
               r27         r29         r27         r29
=============  ==========  ==========  ==========  ==========
crossing       +31.0       +31.7       +8.1        +8.1
port           +25.7       +29.4       +6.9        +8.6
chroma         +20.4       +26.2       +8.8        +7.6
chroma filter  +29.8       +19.7       +7.8        +8.4
luma filter    +20.2       +27.6       +6.4        +7.1
decision       +28.9       +27.5       +7.2        +6.8
LMCS           +27.4       +28.6       +9.7        +7.6
SRAM write     +29.8       +31.0       +11.7       +13.2
=============  ==========  ==========  ==========  ==========

The stall, SRAM read and AXI classes keep more than 300 ps of setup at SS. The chroma lanes gain 5.8 ps
from the narrower product. The worst setup path now runs in the vertical pass's chroma
filter, from ``phase_copy[0]`` to ``strong_s1[0][19]`` (+19.7 ps); the RTL of that unit
did not change, and the path is one of several within a picosecond of each other in a
new placement. The beta and tC index adders, which now take a signed 7-bit QP, stand
in the ``decision`` class at +27.5 ps (r27: +28.9 ps).

Clocks, power, cells
--------------------

::

    clock_report: clk at SS insertion delay 311.0 ps (limit 350), mean 286.9 ps, skew 50.6 ps (limit 80), 21051 sinks
    clock_report: axi_clk at SS insertion delay 281.7 ps (limit 350), mean 274.0 ps, skew 19.1 ps (limit 80), 873 sinks
    clock_report: scan_en reaches the deepest SE pin through 5 buffers and inverters

The release's limits of 335 ps and 60 ps for ``clk`` are met (r27: 303.8 and 41.9 ps).

=============================  ==================  ==================
Figure                         r27, release 1.5    r29, release 1.6
=============================  ==================  ==================
Synthesized cells              107,450             106,227
Registers                      21,926              21,766
Function cells, final          124,078             122,243
Function cell area             18,814.0 um2        18,595.8 um2
Spare cells, groups            1,332, 74 groups    1,332, 74 groups
Hold buffers                   2,085               1,509
 crossing                      685                 747
 port                          769                 531
 scan                          275                 150
 SRAM input                    11                  29
 other                         345                 52
SLVT share, cells and taps     9.3%                9.4%
Power at the workload, TT      127.2 mW            125.8 mW
Clock power                    10.49 mW            10.54 mW
Leakage                        1.53 mW             1.54 mW
IR drop, VDD / VSS             1.50% / 1.41%       1.47% / 1.05%
Global-route edges over        1, then 1           1, then 1
=============================  ==================  ==================

The 160 fewer registers are the delay line and product registers of the chroma lanes.
The hold buffers fall by 576, most of them in the port, scan and other classes, in a
placement that changed as a whole; their classes were not taken apart further. The
function cells are counted in the hand-off netlist, which leaves out fill, decap and tap
cells, less the spare cells and macros. Power meets 130.5 mW. The clock power misses
10.1 mW by 0.44 mW, as in release 1.5, and stays in ``signoff/pending``.

Views and own checks
--------------------

Every own check of ``make signoff`` passed: the floorplan and chain check (15 chains of
1,393 or 1,394 flops and one of 865, 9.4% SLVT), the pins against release 1.4's abstract
(855 of 855), the spare reach (``clk`` 34.0 um, ``axi_clk`` 29.0 um, channel 43.8 um), the
overflow clearance (24.2 um), the views read back (models within 0.81 ps, stand-alone SDC
within 0.08 ps), the clock report, the scan flush (16 of 16, 148 spare flops left out) and
the planted ECO faults (8 of 8 mended). A base-layer digest of this layout was written
for metal-only changes (``eco/base-layers-1.6.digest``, from the GDS that r28 and r29
judged), and ``make check-base-layers`` passes on that GDS and fails on it against release
1.5's digest.

Release run
-----------

The release run (``make release``, the block's configuration with the release bars, on
the same build at commit 8b48e44, ``SIGNOFF_JOBS=10``, 56 minutes) passed, so the block
is released as 1.6::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS loop_filter_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

- The DRC deck ran on its default draw of 180 windows in r29, and after the release run
  on a second draw (``signoff run ... --only drc --seed 2 -j 4``, 31 minutes), both
  clean; the other windows were checked only by the router.
- The hold offsets behind the floors were not measured again; the floors of release 1.5
  stand (registers 8.2 ps, SRAM inputs 14.3 ps).
- ``make port-slacks`` and ``make timing-classes`` were not run on this layout, and the
  metal-only trial was not repeated on it.
- The first sign-off, r28, ran the bench of 14 runs; the figures above that come from a
  bench (power, activity) are those of the workload run, which is the same in both.
