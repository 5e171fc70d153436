Hold offsets: the flow's extracted hold slack against the sign-off's
====================================================================

The ECO stage repairs hold on the routed layout with the layout tool's own
extraction, at both corners, to a 2 ps aim with a 1 ps floor
(``flow/eco.tcl``). Those margins rest on run r14, where the flow and the
sign-off agreed to 0.1 ps. Run r17 signed off at +0.1 ps at FF on an end that
the flow reads at +2.2 ps, so the margins do not hold. This run measures the
offset between the two readings end by end on the r17 layout, takes each path
apart to find where the offset arises, and derives a new aim and floor.

What was run
------------

The sign-off's 200 worst hold ends of each mode and corner were read from its
``sta.tsv`` and timed twice on the same routed layout of run r17 (the build of
commit 6eacc3b):

* in the layout tool, on its own extraction, as the ECO stage and
  ``flow/mode_report.tcl`` time it (``scripts/hold_offsets.tcl``);
* in OpenROAD, on the sign-off's own SPEF with the libraries that the sign-off
  loaded, including its copies of the SEQ libraries
  (``scripts/hold_offsets_signoff.tcl``).

Both sessions write each end's worst hold path, and its worst path from the
start that the sign-off names, with the clock paths expanded
(``scripts/hold_paths.tcl``). ``scripts/compare_hold_offsets.py`` takes the
second path apart in both timers and writes the tables. The whole run took
4 min 40 s at commit 7777e48::

    make hold-offsets THREADS=4 \
        HOLD_OFFSETS_LAYOUT=/var/cache/lff-r17/flow/final \
        HOLD_OFFSETS_SIGNOFF=/var/cache/lff-r17/signoff/loop_filter_front

The results are in ``build/flow/hold-offsets``. Each ``compare_<mode>_<corner>.txt``
holds the summary, and each ``offsets_<mode>_<corner>.tsv`` holds every end with its
parts. The constraints of ``constraints/`` are those of commit 6eacc3b.

OpenROAD against the sign-off
-----------------------------

OpenROAD on the sign-off's SPEF gives the sign-off's slack on all 200 ends of
every mode and corner to the last printed digit (0.001 ps). It is set up as
the sign-off sets its timer: propagated clocks, on-chip variation, removal
and gated clock checks, and the SPEF read again after the constraints. Its
parts therefore stand for the sign-off's.

Offsets
-------

The offset is the flow's slack less the sign-off's on the same end, so a
positive offset means that the flow reads the end more optimistic.

======  ======  ==============  ===============  ============  ==========  ===========  ===============
Mode    Corner  Sign-off worst  Flow, same       Worst offset  99th        Mean offset  Ends optimistic
                                ends, worst                    percentile               in the flow
======  ======  ==============  ===============  ============  ==========  ===========  ===============
func    FF      +0.131 ps       +2.018 ps        +2.955 ps     +2.706 ps   +0.856 ps    189 of 200
shift   FF      +0.131 ps       +2.018 ps        +2.955 ps     +2.706 ps   +0.856 ps    189 of 200
func    SS      +13.558 ps      +13.167 ps       +4.180 ps     +3.481 ps   +0.807 ps    187 of 200
shift   SS      +13.558 ps      +13.167 ps       +4.180 ps     +3.481 ps   +0.807 ps    187 of 200
======  ======  ==============  ===============  ============  ==========  ===========  ===============

The two modes give the same ends and the same figures in both timers,
because the hold checks of the scan flops do not depend on ``scan_en``. At FF
139 ends are more than 0.5 ps more optimistic in the flow, and the largest
offset the other way is -0.22 ps. On every end both timers find the worst
path from the same start.

Parts of the offset
-------------------

Each path was split into the launch clock arrival (wires and cells), the
clock-to-output arc of the launching register (Q or QN), the data path, the
capture clock arrival (wires and cells), CRPR, uncertainty and the library
hold time. Each part below is signed as it adds to the offset. Launch and
capture are summed, since the tree's shared trunk appears in both and cancels.
Uncertainty is 8 ps in both timers and adds nothing.

Mean over the ends at FF (func and shift alike):

===============================  =================  ====================
Part                             All 200 ends (ps)  16 ends over 2 ps (ps)
===============================  =================  ====================
Clock wires, launch and capture  +0.146             +0.977
Clock cells, launch and capture  -0.001             +0.412
Clock to Q/QN                    +0.515             +0.881
Data, wires and cells            +0.220             +0.165
CRPR                             -0.066             -0.102
Hold time                        +0.042             +0.093
Total                            +0.856             +2.425
===============================  =================  ====================

The ten largest offsets at FF, in ps:

.. list-table::
   :header-rows: 1

   * - End
     - Flow
     - Sign-off
     - Offset
     - Clock wires
     - Clock cells
     - Clock to Q/QN
     - Data
     - CRPR
     - Hold time
   * - ``u_vpass.u_luma_filter.g_line[1].u_line.line_s2[5]$_DFF_P_/SI``
     - +4.646
     - +1.691
     - +2.955
     - +1.542
     - +0.658
     - +0.710
     - -0.002
     - -0.102
     - +0.151
   * - ``u_hpass.u_weak_filter.filter_on_s1$_SDFF_PP0_/D``
     - +5.152
     - +2.291
     - +2.861
     - +0.912
     - +0.833
     - +0.627
     - +0.435
     - -0.102
     - +0.157
   * - ``u_hpass.u_weak_filter.lines_s3[20]$_DFF_P_/SI``
     - +3.504
     - +0.798
     - +2.706
     - +0.629
     - +0.490
     - +1.352
     - +0.063
     - -0.102
     - +0.274
   * - ``u_hpass.u_weak_filter.beta_s1[6]$_DFF_P_/D``
     - +3.659
     - +1.014
     - +2.645
     - +0.865
     - +0.833
     - +0.393
     - +0.429
     - -0.102
     - +0.226
   * - ``u_hpass.u_luma_filter.limit_q_s2[61]$_DFF_P_/SI``
     - +5.972
     - +3.489
     - +2.483
     - +1.167
     - +0.268
     - +1.294
     - -0.011
     - -0.102
     - -0.135
   * - ``u_hpass.field_b_later[25]$_DFF_P_/D``
     - +5.789
     - +3.323
     - +2.466
     - +1.207
     - +0.443
     - +0.606
     - +0.226
     - -0.102
     - +0.086
   * - ``u_hpass.u_weak_filter.lines_s3[15]$_DFF_P_/SI``
     - +4.336
     - +1.925
     - +2.411
     - +0.826
     - +0.731
     - +0.796
     - +0.001
     - -0.102
     - +0.160
   * - ``u_hpass.u_luma_filter.limit_q_s2[60]$_DFF_P_/SI``
     - +5.139
     - +2.735
     - +2.404
     - +1.367
     - +0.193
     - +1.080
     - +0.011
     - -0.102
     - -0.144
   * - ``u_hpass.field_b_later[4]$_DFF_P_/D``
     - +4.261
     - +1.867
     - +2.394
     - +1.273
     - +0.380
     - +0.482
     - +0.271
     - -0.102
     - +0.090
   * - ``u_hpass.field_b_later[7]$_DFF_P_/D``
     - +2.518
     - +0.143
     - +2.375
     - +1.276
     - +0.380
     - +0.587
     - +0.174
     - -0.102
     - +0.058

Cause
-----

No single part carries the offset. Two parts carry most of it, and both come
from the two extractions, since the libraries, constraints and netlist are the
same on both sides.

The clock-to-output arc is slower in the flow on 197 of the 200 ends, by
0.52 ps on average and up to 2.24 ps. It follows the load on the register's
output. Over 197 register starts the difference in the arc correlates with
the difference in load at 0.89. A fit gives 2.6 ps per fF of load and 0.3 ps
per ps of clock slew at the register. The flow's extraction puts 6% more
capacitance on these short data nets on average. On the sign-off's worst
end, ``u_vpass.window_chroma[2][74]$_DFF_P_/SI``, the QN net ``_010337_``
carries 4.38 fF of wire in the flow and 3.63 fF at sign-off, and the arc
reads, in the flow and in OpenROAD on the sign-off's SPEF::

       5.460   39.364   50.525  239.796 v u_vpass.u_chroma_filter.lines_s3[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       4.711   36.477   48.284  239.705 v u_vpass.u_chroma_filter.lines_s3[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

The clock wires are slower at sign-off on both sides of every path, by about
2.3 ps on the launch side and 2.4 ps on the capture side on average. Most of
this is the shared trunk and cancels. Where the sign-off adds more wire delay to the capture
branch after the split than to the launch branch, the capture clock comes
later at sign-off than in the flow, and that takes up to 1.5 ps more from the
sign-off's slack.
The trunk net ``clknet_3_0__f_clk`` has 35.3 fF and 3.90 kOhm of summed
resistors in the flow against 36.0 fF and 3.94 kOhm at sign-off, yet its wire
delay to ``clkbuf_leaf_1_clk/A`` reads 13.97 ps against 14.75 ps. The two
extractions agree on the totals and differ in how the resistance and
capacitance are spread along the net.

The clock cells add up to 0.83 ps on the worst ends, nearly all of it on the
launch side. The data path adds 0.22 ps on average and up to 1.16 ps on one
end. CRPR and the hold time move the offset by at most 0.28 ps either way.

At SS the clock-to-output arc carries more of the offset, 0.75 ps on average
and 1.46 ps on the 25 ends over 2 ps, where the clock wires add 0.44 ps and the
data path 0.45 ps. One end at SS reads 3.9 ps more pessimistic in the flow,
from its clock wires.

Proposed aim and floor
----------------------

The project must reach sign-off hold slack of at least +3 ps at FF and at SS in
both modes, with at most 2,600 hold buffers. An end that the ECO stage leaves
at the floor reads at sign-off the floor less its offset. The floor is
therefore the target plus the worst offset plus an allowance, rounded up to
0.1 ps. The allowance of 1.0 ps covers ends outside the 200 measured ones and
the new cells and rerouted nets of the repair. At FF the 99th percentile lies
only 0.25 ps under the worst, so the tail is thin.

=======================  ==============  ==============
Figure                   FF              SS
=======================  ==============  ==============
Target at sign-off       3.0 ps          3.0 ps
Worst offset             2.955 ps        4.180 ps
Allowance                1.0 ps          1.0 ps
Floor needed             7.0 ps          8.2 ps
Flow's worst today       2.0 ps          13.2 ps
=======================  ==============  ==============

The proposal is ``hold_floor_eco`` 7.0 ps and ``hold_margin_eco`` 8.0 ps,
which keeps the present 1 ps between aim and floor. The ECO stage applies
one floor at both corners. SS needs 8.2 ps, but the flow reads every end at SS
at 13.2 ps or more, so the FF figure binds. If a later layout brings SS hold
under 9 ps in the flow, the floor at SS must be raised to 8.2 ps.

The cost in hold buffers was not measured. In the r17 layout the flow reads 722
hold ends under 7 ps and 879 under 8 ps at FF. A delay cell at FF adds about
12 ps (``HB1xp67`` in the sign-off's report), so about one cell per end would
be needed, or some 900 over r17's 1,036. That estimate must be checked by a
build against the 2,600 limit.

SRAM inputs
-----------

In run r18 eight of the ten largest offsets at FF were SRAM write-data inputs,
at up to 9.9 ps, where the floor of 7 ps allows 3 ps. All 2,410 timed SRAM
inputs of the r18 layout were then compared on their own, func mode at FF and
SS, on the record run's reports, in 9 minutes::

    make hold-offsets THREADS=4 HOLD_OFFSETS_MODES=func HOLD_OFFSETS_ENDS='*u_macro/*' HOLD_OFFSETS_COUNT=0 \
        HOLD_OFFSETS_LAYOUT=/var/cache/lff-r18/flow/final \
        HOLD_OFFSETS_SIGNOFF=/var/cache/r18-record-signoff

OpenROAD on the sign-off's SPEF again gave the sign-off's slack on every end
(within 0.001 ps). The summaries are in ``runs/hold-offsets/r18-sram-func-*.txt``.
At FF, by macro:

==========  =====  ==========  =========  ==============  ========  ==========  =======
Macro       Ends   Worst       Mean       Capture clock   Sign-off  Flow worst  Ends the
                   offset      offset     wires, offset   worst                 flow reads
                                                                                under 25 ps
==========  =====  ==========  =========  ==============  ========  ==========  =======
L0          266    +20.5 ps    +12.7 ps   +14.6 ps        +40.9 ps  +53.7 ps    0
L5          266    +14.1 ps    +3.2 ps    +4.0 ps         +4.8 ps   +8.8 ps     26
C1          253    +14.0 ps    +0.1 ps    +2.5 ps         +59.8 ps  +64.4 ps    0
C2          266    +12.5 ps    +7.1 ps    +7.0 ps         +4.1 ps   +13.2 ps    21
L1          265    +12.5 ps    +4.1 ps    +3.9 ps         +47.5 ps  +53.0 ps    0
L4          266    +11.6 ps    +3.6 ps    +4.1 ps         +7.7 ps   +11.9 ps    8
E           44     +10.6 ps    +7.2 ps    +5.3 ps         +59.6 ps  +62.7 ps    0
C0          253    +10.1 ps    -0.2 ps    +4.4 ps         +31.6 ps  +33.2 ps    0
L3          265    +8.9 ps     +1.8 ps    +2.0 ps         +38.0 ps  +42.7 ps    0
L2          266    +5.7 ps     -3.9 ps    +1.3 ps         +14.3 ps  +15.6 ps    4
==========  =====  ==========  =========  ==============  ========  ==========  =======

Each macro's inputs share one clock pin, so the capture clock wires add the
same offset to all of them, from 1.3 ps at L2 to 14.6 ps at L0. The rest
spreads both ways with the data wires, which the two extractions time up to
20 ps apart either way on these long nets. The offsets that matter are those
of the inputs that repair can take to the floor:

=========================================  =====  ==========  =========  ==========
SRAM inputs, FF                            Ends   Worst       Mean       Standard
                                                  offset      offset     deviation
=========================================  =====  ==========  =========  ==========
all                                        2,410  +20.54 ps   +3.27 ps   6.48 ps
read by the flow under 40 ps               217    +10.60 ps   +4.83 ps   4.01 ps
read by the flow under 25 ps               59     +10.25 ps   +5.32 ps   3.39 ps
read by the flow under 15 ps               12     +9.10 ps    +5.08 ps   2.94 ps
=========================================  =====  ==========  =========  ==========

The SRAM inputs therefore get a floor of their own: the 3 ps target, plus the
worst offset of the inputs that the flow reads under 25 ps, about 10 ps above
the floor (10.25 ps, ``u_mem.u_chroma2.u_macro/wd_in[58]``), plus the same 1 ps
allowance, which is 14.3 ps, with the aim 1 ps above it. The ECO stage sets the extra 7.3 ps as a
hold uncertainty on the macros' clock pins (8 + 7.3 ps, since a pin's
uncertainty replaces the clock's), in its own session only. A session on the
r18 layout read ``wd_in[55]`` of C2 at +13.2 ps before and +7.2 ps after 14 ps
was set on C2's clock pin, with the line ``clock uncertainty 14.000`` in the
path, while an input of L0 kept its slack. The uncertainty stayed through a
second reading of the constraints. The final stage's constraints, written from
a session of its own, still carry 8 ps. At SS the SRAM inputs read 75 ps and
more at sign-off, so the floor does not bind there.

The ECO stage on the r18 routed layout, at 4 threads, before and after (the
first column gives the r18 record's ECO report line for line):

==============================================  ============  ============
Figure                                          Floor 7 ps    SRAM floor
                                                for all       14.3 ps
==============================================  ============  ============
SRAM inputs under their floor at FF, routed     -             8
Worst SRAM input hold at FF, flow               +8.8 ps       +15.6 ps
Worst hold at FF / SS, flow                     +8.1 / +14.5  +8.0 / +13.7
Worst setup at SS, flow                         +19.1 ps      +19.1 ps
Hold buffers                                    1,726         1,732
Hold buffers on SRAM inputs                     0             11
Design area, macros included                    47,679.1 um2  47,679.5 um2
==============================================  ============  ============

The sign-off command's timing group on the final layout of that build
(``signoff run signoff/loop_filter_front.toml -D build=... --only timing``,
61 minutes at ``-j 2``) passed all eight of its checks::

    figures: period_ns=1 setup_slack_ns=0.024752 hold_slack_ns=0.003072 timed_endpoints=93256 exceptions=2 excepted_endpoints=0


==============================================  ====================  ====================
Sign-off figure                                 r18 record            SRAM floor 14.3 ps
==============================================  ====================  ====================
Worst hold of an SRAM input, FF                 +4.1 ps (C2)          +7.6 ps (C2)
Worst hold, FF, both modes                      +4.1 ps (C2)          +3.1 ps (a register)
Worst hold, SS, both modes                      +16.0 ps              +15.3 ps
Worst setup, SS                                 +24.8 ps              +24.8 ps
==============================================  ====================  ====================

The SRAM inputs now read 3.5 ps more at sign-off than before, as the floor
foretold (15.6 less 10.25 is 5.35 ps at the least). The worst end at FF is now
``u_vpass.u_luma_filter.g_line[0].u_line.line_s2[159]$_DFF_P_/D`` at +3.07 ps.
The flow reads it at +8.3 ps, at the registers' aim, where r18's layout left it
at +20.3 ps, so its offset is 5.2 ps. The registers' floor of 7 ps rests on
r17's worst offset of 2.96 ps, and on r18's 200 worst ends a register reached
5.85 ps (``luma_rows23[71]$_DFF_P_/SI``), so that floor keeps the 3 ps target
with nothing to spare. It is not changed here.

SRAM inputs on the r23 layout
-----------------------------

From run r23 each SRAM clock buffer is fed by a buffer of its own that drives
the long wire from the tree (``runs/macro-clock-feeds.rst``), so the capture
clock wires of the macros changed, and the SRAM clock pins came closer to the
register mean. The floor was therefore derived again on that layout, with the
same command on the r23 build and the record run's reports (func mode, FF and
SS, every SRAM input). OpenROAD on the sign-off's SPEF again gave the sign-off's
slack on every end (within 0.001 ps); the summaries are in
``runs/hold-offsets/r23-sram-func-*.txt``. At FF, by macro:

==========  =====  ==========  =========  ========  ==========
Macro       Ends   Worst       Mean       Sign-off  Flow worst
                   offset      offset     worst
==========  =====  ==========  =========  ========  ==========
L5          266    +17.7 ps    +6.7 ps    +20.6 ps  +28.3 ps
L1          265    +15.4 ps    +7.2 ps    +37.5 ps  +39.2 ps
L4          266    +13.7 ps    +4.4 ps    +14.2 ps  +20.1 ps
L0          266    +12.0 ps    +1.7 ps    +33.3 ps  +38.4 ps
C1          253    +11.7 ps    -2.9 ps    +77.3 ps  +79.9 ps
C0          253    +9.8 ps     -1.2 ps    +30.8 ps  +33.9 ps
L3          265    +9.7 ps     +3.5 ps    +22.8 ps  +27.6 ps
L2          266    +9.1 ps     -1.4 ps    +19.0 ps  +22.7 ps
C2          266    +8.9 ps     +2.6 ps    +12.4 ps  +16.0 ps
E           44     +7.2 ps     +4.1 ps    +54.3 ps  +57.2 ps
==========  =====  ==========  =========  ========  ==========

=========================================  =====  ==========  =========  ==========
SRAM inputs, FF, r23                       Ends   Worst       Mean       Standard
                                                  offset      offset     deviation
=========================================  =====  ==========  =========  ==========
all                                        2,410  +17.66 ps   +2.38 ps   5.88 ps
read by the flow under 40 ps               230    +8.45 ps    +3.28 ps   3.16 ps
read by the flow under 25 ps               49     +5.88 ps    +3.49 ps   2.38 ps
read by the flow under 15 ps               0
=========================================  =====  ==========  =========  ==========

Derived as before, the r23 layout needs a floor of 3 + 5.88 + 1 = 9.9 ps
(worst of the inputs under 25 ps: ``u_mem.u_luma4.u_macro/wd_in[36]``, flow
+20.1 ps, sign-off +14.2 ps). The flow keeps 14.3 ps, which covers the offsets
of both layouts; it costs hold buffers on the SRAM inputs (37 in r23) and
leaves the worst SRAM input at +12.4 ps at sign-off, where 3 ps would do. The ten
largest offsets, on L5 and L1, lie on inputs that the flow reads at 87.6 ps
and more, which the floor does not reach. At SS the SRAM inputs read 80 ps and more
at sign-off.

The r26 layout at 909 ps
------------------------

Release 1.5 is a new build of every layer, so both floors were derived again on run
r26, with the same commands on its build and the record run's reports (the 200 worst
ends of each mode and corner, and every SRAM input in func mode). OpenROAD on the
sign-off's SPEF again gave the sign-off's slack on every end (within 0.001 ps). The
summaries are in ``runs/hold-offsets/r26-*.txt``.

======  ======  ==============  ===============  ============  ==========  ===========
Mode    Corner  Sign-off worst  Flow, same       Worst offset  99th        Mean offset
                                ends, worst                    percentile
======  ======  ==============  ===============  ============  ==========  ===========
func    FF      +4.205 ps       +5.679 ps        +4.218 ps     +3.427 ps   +1.246 ps
func    SS      +20.758 ps      +20.891 ps       +4.117 ps     +2.023 ps   +0.485 ps
======  ======  ==============  ===============  ============  ==========  ===========

Shift mode gave the same ends and figures. On the registers the offset comes from the
clock wires, as on r17: the capture clock's wires read 3.39 ps later in the flow on
average and the launch clock's 2.80 ps earlier. The worst offset at FF, 4.22 ps, is
above r17's 2.96 ps, on which the 7 ps floor rests, so the rule gives a floor of
3 + 4.22 + 1 = 8.2 ps and an aim of 9.2 ps.

===========================================  =====  ==========  =========
SRAM inputs, FF, r26                         Ends   Worst       Mean
                                                    offset      offset
===========================================  =====  ==========  =========
all                                          2,410  +11.25 ps   +0.47 ps
read by the flow under 40 ps                 252    +8.31 ps
read by the flow under 25 ps                 61     +6.96 ps
read by the flow under 15 ps                 0
===========================================  =====  ==========  =========

The SRAM inputs need a floor of 3 + 6.96 + 1 = 11.0 ps (worst of the inputs under
25 ps: ``u_mem.u_chroma2.u_macro/wd_in[80]``, flow +24.7 ps, sign-off +17.7 ps). The
14.3 ps floor covers it and is kept. The ECO stage sets the SRAM floor as the
registers' floor plus a hold uncertainty on the macros' clock pins, so that
uncertainty goes from 7.3 to 6.1 ps with the registers' floor at 8.2 ps.

Failing inputs
--------------

The scripts stop with a nonzero exit on a missing file, an unparsed line, a
file cut short, or an end that one side lacks. A copy of the sign-off's
``sta.tsv`` for func at FF, cut after its first 20,000 lines, stopped the
target before any tool ran::

    compare_hold_offsets: .../bad/timing/func/FF/sta.tsv: no closing 'end' line, so the file is cut short
    make: *** [Makefile:291: hold-offsets] Error 1

A second copy, with 5,000 slack lines, a last slack line cut within its fields
and a closing line, stopped at that line::

    compare_hold_offsets: .../bad/timing/func/FF/sta.tsv:58007: line not understood: slack	min	hold	0	0.0001

A copy of the flow's paths for func at FF without the paths to
``u_hpass.field_b_later[7]$_DFF_P_/D``, and a ``sta.tsv`` that does not exist,
stopped the comparison::

    compare_hold_offsets: flow side: 1 listed ends missing (first ['u_hpass.field_b_later[7]$_DFF_P_/D']), 0 not listed
    compare_hold_offsets: [Errno 2] No such file or directory: '/nonexistent/sta.tsv'

A pattern that matches no end stops the listing::

    compare_hold_offsets: /var/cache/r18-record-signoff/timing/func/FF/sta.tsv: no hold end matches *u_nothing/*

The ECO stage stops when a macro's input does not lose exactly the extra floor.
With the clock's own uncertainty given as 10 ps instead of 8 ps, it stopped at
its first reading::

    Error: eco.tcl, 537 eco: u_mem.u_chroma0.u_macro/wd_in[0] lost 9.300 ps of hold slack to the SRAM floor, not 7.3 ps

Not checked
-----------

- The proposed aim and floor were not built, so neither the buffer count nor
  the sign-off slack they give was measured.
- Only the 200 worst ends of each mode and corner by the sign-off were
  compared. TT was not compared.
- The way the two extractions spread resistance and capacitance along a net
  was read on two nets only. The extraction options of the layout tool were
  not varied.
- The SRAM floor was built on r18's routed layout only, through the ECO and
  final stages at 4 threads. Of the sign-off, only the timing group ran on it.
  The SRAM inputs were compared in func mode, since shift mode gave the same
  ends and figures on r17 and r18.
