r17: ECO stage, hold repair on extracted wires, whole sign-off
==============================================================

Run r17 is the whole sign-off of the layout of commit 6eacc3b, built by
``make signoff`` from a clean checkout at 8 threads with ``SIGNOFF_JOBS=6``, with
the RTL of commit b3c703b and the bench of release 1.0. Its record is commit
243f14d. Against run r14 the flow has an ECO stage
between route and final, repairs hold only there, sets design-rule limits in
both modes' constraints, and places each chain's ``scan_in`` and ``scan_out`` at
one height.

ECO stage
---------

The tree and route stages no longer repair hold. The ECO stage times the routed
database on extracted wires at SS and FF, repairs what violates, routes only the
changed nets and extracts again, round after round, and then removes the hold
buffers that extraction shows to be spare and sizes down cells with setup slack
to spare, once for the layout. Its report for this run
(``build/flow/eco/eco_report.txt``)::

    eco: routed  slow  setup    35.2 ps (0 ends below 15), hold  -47.1 ps (486 ends below 1)
    eco: routed  fast  setup   285.2 ps (0 ends below 15), hold  -48.8 ps (905 ends below 1)
    eco: routed  limits: 3 slew, 0 capacitance, 0 fanout violations
    eco: hold buffers routed: crossing 52, other 16, port 4, scan 15
    eco: 957 cells added, 32 resized, 0 moved, 0 removed, 1806 nets routed again
    eco: repair1 slow  setup    31.5 ps (0 ends below 15), hold   13.2 ps (0 ends below 1)
    eco: repair1 fast  setup   285.2 ps (0 ends below 15), hold   -0.4 ps (18 ends below 1)
    eco: repair1 limits: 0 slew, 0 capacitance, 0 fanout violations
    eco: 41 cells added, 1 resized, 0 moved, 0 removed, 83 nets routed again
    eco: repair2 slow  setup    31.5 ps (0 ends below 15), hold   13.2 ps (0 ends below 1)
    eco: repair2 fast  setup   285.2 ps (0 ends below 15), hold    2.1 ps (0 ends below 1)
    eco: repair2 limits: 0 slew, 0 capacitance, 0 fanout violations
    eco: 46 hold buffers are spare on extracted wires
    eco: 272 cells sized down, 5204 of them taken back
    eco: 0 cells added, 272 resized, 0 moved, 46 removed, 564 nets routed again
    eco: recover slow  setup    31.5 ps (0 ends below 15), hold   13.2 ps (0 ends below 1)
    eco: recover fast  setup   285.2 ps (0 ends below 15), hold    2.0 ps (0 ends below 1)
    eco: hold buffers eco: crossing 229, other 73, port 653, scan 77, sram_in 4
    eco: cell area 47427.5 um2 before, 47493.9 um2 after, 0 router markers

The three slew violations on the routed layout were the clock feeds of C0, C2 and
L0, up to 185 ps at SS against the 120 ps limit; the first round put a repeater
halfway along each. The 87 hold buffers present before the ECO stage came from
the setup repair of the tree and route stages. Shift mode, timed by the same
stage before and after::

    shift: routed  slow  setup  2411.5 ps (0 ends below 0), hold  -47.1 ps (484 ends below 0)
    shift: routed  fast  setup  2675.0 ps (0 ends below 0), hold  -48.8 ps (842 ends below 0)
    shift: eco     slow  setup  2412.0 ps (0 ends below 0), hold   13.2 ps (0 ends below 0)
    shift: eco     fast  setup  2675.2 ps (0 ends below 0), hold    2.0 ps (0 ends below 0)
    shift: eco     limits: 0 slew, 0 capacitance, 0 fanout violations

Hold buffers by class
---------------------

==========  ===============  =====================  ==================
Class       r14, buffers     r17, ends under 0 ps   r17, buffers after
            after routing    at route (estimated)   the ECO stage
==========  ===============  =====================  ==================
port        1,987            510                    653
other       1,377            97                     73
crossing    1,102            547                    229
scan        716              73                     77
sram_in     93               4                      4
total       5,276            1,231                  1,036
==========  ===============  =====================  ==================

The end counts are those of the route stage's report at 0 ps on global-route
estimates (``build/flow/route/hold_endpoints.txt``); the buffer columns count
each buffer by the class of the worst hold path through it. The port and
crossing classes are read path by path in run r16. The port class keeps its
cause there: the input budgets count from the reference register's early
arrival, and the check takes the capture register's late arrival with no
credit for a shared clock path.

Seen to act
-----------

``make eco-fault`` (run by ``make signoff``) first runs the stage on an unchanged
copy of the ECO stage's output, which it keeps as it is, and then on a copy with
five hold buffers removed and three cells of the worst setup path given a slower
threshold voltage, routed::

    eco: nothing violates and no hold buffer is spare, so the routed layout is kept as it is
    eco_fault: removed 5 hold buffers and slowed 3 cells
    eco: routed  slow  setup   -29.6 ps (2 ends below 15), hold   13.2 ps (0 ends below 1)
    eco: routed  fast  setup   286.3 ps (0 ends below 15), hold   -2.8 ps (5 ends below 1)
    eco: 8 cells added, 2 resized, 0 moved, 0 removed, 19 nets routed again
    eco: repair1 slow  setup    25.2 ps (0 ends below 15), hold   13.2 ps (0 ends below 1)
    eco: repair1 fast  setup   286.3 ps (0 ends below 15), hold    2.1 ps (0 ends below 1)
    eco_fault_check: hold  u_tables.chroma_scale[46]$_SDFF_PP0_/D      planted    -2.8 ps, now     9.3 ps, mended
    eco_fault_check: hold  u_tables.chroma_scale[253]$_SDFF_PP0_/D     planted    -1.4 ps, now    10.1 ps, mended
    eco_fault_check: hold  u_tables.chroma_scale[220]$_SDFF_PP0_/D     planted    -1.7 ps, now    10.0 ps, mended
    eco_fault_check: hold  u_tables.chroma_scale[15]$_SDFF_PP0_/D      planted    -1.8 ps, now     9.9 ps, mended
    eco_fault_check: hold  u_tables.inv_scale[31]$_SDFF_PP0_/D         planted    -2.0 ps, now    10.2 ps, mended
    eco_fault_check: setup u_vpass.u_luma_filter.bend_q_s1[1][10]$_DFF_P_/D  planted -29.6 ps, now 25.2 ps, mended
    eco_fault_check: all 6 planted faults mended

The check is seen to fail on a bad input: run on the planted copy itself, before
the ECO stage, it reports all six faults as not mended and stops with an error.
The stage marks a layout once it has removed spare hold buffers and sized down,
so that a later ECO only repairs; on the planted copy it moved no cell that it
did not change, and routed 19 nets again.

Margins and trials
------------------

Every trial below ran on the flow of this run with the change named, and was
judged at global route or after the ECO stage, on the flow's extraction.

==================================================  ========  ===========  ============  ========
Trial                                               Edges     Setup after  Hold buffers  Taken
                                                    over at   route / ECO  after ECO
                                                    global    (ps)
                                                    route
==================================================  ========  ===========  ============  ========
this run                                            0         +35.2 /      1,036         yes
                                                              +31.5
setup repair at route limited to the cells of       0         +27.3 / -    -             no
failing paths (122,984 cells, 18,660.1 um2, SLVT
11.0%, against 122,640, 18,640.4 um2 and 9.9%)
hold repair also padding ends that meet the margin  0         +27.3 /      about 1,500,  no
(the tool's default), with the limited setup                  +27.5        4,505 put in
repair above
sizing down from 80 ps of slack, 25 ps kept         0         +35.2 /      -             no
                                                              -63.4, then
                                                              +12.8
sizing down from 150 ps, 60 ps kept, no slew bound  0         +35.2 /      -             no
                                                              -8.4, then
                                                              +23.6
SRAM clock feeds chosen under 100 ps of slew        2         not routed   -             no
scan_en tree do-not-touch                           1         not routed   -             no
crossing capture gate clocked 22 ps early (r16)     1         not routed   -             no
==================================================  ========  ===========  ============  ========

The tool's default hold repair pads ends that already meet its margin: it put
in 4,505 buffers for 775 ends, and 3,334 of them then proved spare. The option
that pads only the ends that miss the margin put in 957. The limited setup
repair gave less slack for more cells and more SLVT, so the option is not
used; in run r14 it had given +22.3 against +17.2 ps.

Sizing down with the timer's figures alone did not hold once the resized
cells' nets were routed again: 7,745 cells resized from 80 ps of slack with
25 ps kept left setup at -63.4 ps. With 150 ps, 60 ps kept and an 80 ps bound
on the output slew, 272 cells stay resized. Against the same ECO stage without
sizing down, on the flow's timing at SS with the default activity, they gave
7.4 um2 of cell area (18,714.2 to 18,706.8 um2), 4 uW of leakage, and less
than 1 mW of power, under the report's rounding. This is small; most of the
area and power came from the hold buffers.

The do-not-touch ``scan_en`` tree kept its five levels but left one gcell edge
over capacity at (193.5, 205.2) um, at the south-west corner of L0, not at L5's
west pin edge where run r14 found it. The hold buffers no longer stand in the
channel there. The tree stays 11 cells deep in this run (r14: 9), and the item
stays open. Feeding the SRAM clock buffers only from nets under 100 ps of
estimated slew left two edges over capacity at L0's pin edge, so the feeds
keep the r14 rule and the ECO stage puts repeaters on the long ones.

Design-rule limits
------------------

Both modes' constraints now limit data slews to 320 ps, the clock network to
120 ps and every net to 64 loads. Synthesis honours them too, which took its
cell count from 106,947 to 109,421 (area 43,722.8 to 43,831.6 um2). A partial
sign-off run (slack and electrical) on the first layout of this flow failed
``electrical`` on two pins::

    fail slew/func/SS: 2 pins over; worst u_input.rec_hold[301]$_DFF_P_/SI 0.3307 ns (at most 0.32), input18881/Y 0.329 ns (at most 0.32)

where the flow read 314.4 ps: hold repair had turned the input buffer of that
scan input into a delay cell with an 80 um wire. The ECO stage now repairs
slews to 10% under their limits, before and after hold repair, and that pin
reads 30.9 ps.

Scan pins
---------

Each ``scan_out`` pin mirrors its ``scan_in`` pin across the block. The
floorplan check's new scan pin height check failed on the r14 placement::

    floorplan_check: scan pin heights FAIL
      chain 0: scan_in at y 201.708, scan_out at y 191.340

and passes on this one.

Sign-off
--------

The sign-off command ran with ``--record`` on the build of commit 6eacc3b and
passed every check (110 min 55 s for ``make signoff`` with the project's own
checks)::

    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=18707 ... power_mw=118.72 period_ns=1 setup_slack_ns=0.036613 hold_slack_ns=0.000131 ...

========================  =========================  =========================
Figure                    r14 (release 1.0)          r17
========================  =========================  =========================
Setup slack, worst        +32.9 ps                   +36.6 ps (func, SS)
Hold slack, worst         +7.5 ps                    +0.1 ps (func and shift, FF)
Cell area                 18,951.4 um2               18,706.8 um2
Final cells               125,414                    123,592
Hold buffers              5,276                      1,036
Power, workload, TT       118.6 mW                   118.7 mW
  macros                  67.8 mW                    67.8 mW
  combinational           22.5 mW                    22.2 mW
  sequential              19.1 mW                    19.1 mW
  clock                   9.2 mW                     9.7 mW
  leakage                 1.5 mW                     1.5 mW
IR drop, VDD / VSS        1.22% / 1.08%              1.05% / 1.02%
Wire length               1.680 m                    1.683 m
Coverage, lines/branches  99.6% / 99.4%              99.6% / 99.4%
Mutants                   26 of 30, 18 of 20         26 of 30, 18 of 20
========================  =========================  =========================

The worst hold path is a scan shift path, from ``QN`` of
``u_vpass.u_chroma_filter.lines_s3[90]`` to ``SI`` of
``u_vpass.window_chroma[2][74]``, timed in both modes at FF::

    0.0483    0.2397 v u_vpass.u_chroma_filter.lines_s3[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.0021    0.2418 v u_vpass.window_chroma[2][74]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.0080    0.2472   clock uncertainty
   -0.0120    0.2352   clock reconvergence pessimism
    0.0065    0.2417   library hold time
              0.0001   slack (MET)

The flow's extraction reads the same path at +2.22 ps: both clock paths about
2 ps earlier and the ``QN`` arc 2.2 ps slower than the sign-off's. The ECO
stage's hold floor of 1 ps was chosen from run r14, where the two agreed to
0.1 ps on the worst path, and it does not cover this offset. Hold passes, but
with 0.1 ps. A build of the same flow with the repair aimed at 4 ps and a floor
of 3 ps (not signed off) needed 1,223 hold buffers and read +4.0 ps at FF in
the flow; it stays open for the next build. The same thin margin shows at the
crossings: on the flow's timing at FF, ``axi_clk`` may reach the block at most
2.1 ps before ``clk`` and 9.1 ps after it (r14: 18.3 and 57.5 ps).

The setup worst path ends at ``u_vpass.u_luma_filter.bend_q_s1[1][10]`` at SS,
+36.6 ps, where the flow reads +31.5 ps. IR::

    VDD  Worstcase IR drop: 7.38e-03 V  Percentage drop  : 1.05 %   at (161.7, 86.1) um, above L2
    VSS  Worstcase IR drop: 7.17e-03 V  Percentage drop  : 1.02 %   at (201.4, 209.5) um, beside L0's pins

Power did not fall: 118.7 mW against 118.6 mW. The 4,240 fewer hold buffers
took 0.3 mW off the combinational power, since the paths they padded switch
little under the workload, while the clock power rose by 0.5 mW with the
longer tree of this layout (clk insertion 346.6 against 327.5 ps at SS) and
the three SRAM feed repeaters. Sizing down gave less than 1 mW at SS on the
flow's own estimate. The target of less power than release 1.0 is missed and
stands in ``signoff/pending`` as a project row.

The tree's growth was traced after the sign-off, while the release run ran.
The clock-network limit of 120 ps in the constraints makes the tree builder
size the tree for it: the tree stage of this run has 134 BUFx24 among its 892
clock buffers, where r14 had 47 of 968. Built again without that one line, the
tree stage had 8 BUFx24 among 854 buffers (226.3 um2 against 258.1 um2 of
clock buffers) and registers 12 ps earlier (mean 322.6 against 334.5 ps,
estimated), but global routing then left one edge over capacity at
(49.6, 220.0) um, the column at L5's west pin edge that run r14 found. That
build was not routed or signed off. The clock limit therefore costs power and
insertion delay, and the next floorplan must clear that pin edge before the
limit can be raised.

The release run (the sign-off command with ``--release`` on the same build, as
``make release`` runs it, commit 243f14d) ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS loop_filter_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1 h 37 min. The record run's reports were copied aside before it, since
the release run empties the same folder, so every figure above is the record
run's own.

CI passed on a clean clone of commit 6eacc3b with an empty HOME in 10 min 52 s,
run on this machine.

Not run or not checked: the release run of any other build; the port and
crossing figures of run r16 on the flow's extraction only; TT hold in the flow
(the sign-off read +8.8 ps at TT); power of the sizing down at the workload.
