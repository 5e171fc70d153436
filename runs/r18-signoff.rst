r18: channels for each unit, hold from the correlation, crossing tolerance, tree roots
======================================================================================

Run r18 is the whole sign-off of the layout of commit 61b1b0c, built by
``make signoff`` from a clean checkout at 8 threads with ``SIGNOFF_JOBS=6``, with
the RTL of commit b3c703b and the bench of release 1.0. Its record is commit
4b17c2f. Against run r17 the north row gives each unit's macros channels of their
own, the ``scan_en`` tree is kept at five levels, the ECO stage's hold margins come
from the flow's offset over the sign-off, both modes time 15 ps of inter-clock
uncertainty between ``clk`` and ``axi_clk``, and the clock tree is headed by
BUFx12f instead of BUFx24.

The sign-off passed. Hold, setup, the crossing tolerance, insertion delay, skew,
the ``scan_en`` depth and the hold-buffer count meet their targets. Power (121.5
mW), clock power (9.85 mW), cell area and global-route overflow miss theirs, and
the ECO stage's planted-fault check failed on a fault that had not been planted;
each is described below.

Floorplan
---------

What crowded the pin edges was read on the routed layouts of r17, the overflowing
trials and this run (``runs/congestion.rst``, ``make congestion-guides``). Over a
macro only M5 to M7 are free, so every net that crosses a macro east to west does
so on M6, which has 9 tracks a gcell, 8 after the reserve. The overflowing edge at
L5's west pin edge (49.59 um in r17) was such an M6 edge, filled by the pin nets of
L4 and L5 and by nets crossing to the capture registers of the other channel. The
net list of each overflowing edge showed the cause: in r17's order C2 and C0 faced
one channel, U0's capture registers stood in it, and U2's read data crossed over L5
and C2 on M6 to reach capture registers on the far side of C2. The edge at L0's
south-west corner, (193.5, 205.2) um, was an M5/M7 edge running into L0, with four
of L0's pin nets and five others.

The north row now runs C2 (pins west, in a channel of its own at the core's west
edge), L4, L5 (sharing a 20 um channel, 14 um before), C0 (pins west, a channel of
its own), L0 and L1, so that no channel holds two units' pins. The low-density box
at the channel mouth moved under L4 and L5. Each trial below was built from the
same netlist to the route stage's global route; those routed in detail, with the
stage's limit raised where needed, ended with no router marker.

======================================================  =====  ===================================  ========
Trial (flow of this run unless named)                   Edges  Where                                Markers
                                                        over                                        after
                                                                                                    routing
======================================================  =====  ===================================  ========
r17 order, 20 um shared channels, r17 tree (BUFx24)     0      -                                    0
as above, BUFx12f tree roots                            5      L5 pin edge (2), C0 pin edge,        0
                                                               L0 channel mouth (2)
as above, channels 16 and 22 um                         9      L5 pin edge, L0 pin edge and         0
                                                               mouth, C0 pin edge and mouth
as above, cell density held to 30% in the channels      6      logic south of C0 and L0, L0 mouth   0
new order, 14 and 20 um channels                        2      L5 pin edge, logic south of C0       0
new order, density held to 30% in the channels          3      L5 pin edge, logic south of L0       0
new order, the tree and ECO changes of this run (r18)   4      L5 pin edge (4)                      0
======================================================  =====  ===================================  ========

The router's own summary of the tree-stage database, which routes a copy without
timing (``make congestion``), named C0's west pin edge the tightest area of r17 at
127% of what detailed routing fills with ease, and L5's west pin edge that of r18
at 126%. All four edges left in r18 are M6 edges one track over at L5's west pin
edge (x = 103.17 um). Their nets show what is left: C0's read data goes to capture
registers that the placer puts in the L4/L5 channel, and L5's goes to capture
registers east of C0, so both cross L5 on M6. The edges at C0's pin edge and at
L0's south-west corner are gone. No order tried left none, and the route stage now
lets up to five edges one track over into detailed routing (they lie within the
10% of each layer held back for it), and stops on any router marker. The target of
no overflow is missed.

``scan_en`` tree
----------------

The tree is kept as it is built (port buffer, root, 8 trunks, 64 branches, 512
leaves), marked do-not-touch, and reaches the deepest SE pin through 5 cells (r17:
11). As BUFx16f RVT the root left 324.6 ps at one trunk input, over the 320 ps
limit that the kept tree cannot repair, so the root is BUFx24 SLVT. Its latest SE
pin is reached at 2,726.0 ps in shift mode at SS, with 2,391.5 ps of slack.

Hold margin
-----------

The flow's extracted hold slack was compared with the sign-off's on the 200 worst
hold ends of r17 at FF and SS in both modes (``runs/hold-offsets.rst``,
``make hold-offsets``). At FF the flow read up to 2.96 ps more than the sign-off
(99th percentile 2.71 ps, mean 0.86 ps), from the clock wires (+0.98 ps on the
ends over 2 ps) and the launching register's Q or QN arc (+0.88 ps), which the two
extractions load differently. The ECO stage now repairs to 8 ps and repeats while
any end is under 7 ps: the 3 ps target, the worst offset, and 1 ps for the cells
that repair adds.

The port budgets count from the register nearest the mean clock arrival, which
the timer picks when it reads the constraints. Picked on unextracted wires, the
ECO stage read a layout at +1.3 ps where a later session read a port path on it at
-3.0 ps. The ECO stage and the shift-mode report now read the constraints again
after each extraction.

The same comparison on this run's layout (``make hold-offsets`` on the record
run's reports, ``runs/hold-offsets/r18-*.txt``; func and shift agree end for
end):

======  ==========  ============  ==========  =========  ==================
Corner  Sign-off    Worst offset  99th        Mean       Ends the flow reads
        worst       (flow less    percentile  offset     more optimistic
                    sign-off)
======  ==========  ============  ==========  =========  ==================
FF      +4.1 ps     +9.9 ps       +9.1 ps     +1.7 ps    181 of 200
SS      +16.0 ps    +2.9 ps       +2.1 ps     +0.5 ps    189 of 200
======  ==========  ============  ==========  =========  ==================

Eight of the ten largest offsets at FF are SRAM write-data inputs (six of C2,
two of L5), and on each the clock wires carry 2.5 to 6.2 ps of it: C2 now stands at the core's
west edge, its clock feed is long, and the two extractions time a long clock wire
apart by more than they did on r17's ends. The floor of 7 ps held the sign-off at
+4.1 ps, but the 1 ps allowance was used up by this one class; a floor for the
SRAM inputs should come from their own offset. The comparison script first
failed on this run's paths, whose reports now carry an inter-clock uncertainty
line, and reads it since commit 3a2fea4.

Crossings
---------

Both modes now carry 15 ps of inter-clock uncertainty on top of each clock's own
between ``clk`` and ``axi_clk`` (setup 45 ps, hold 23 ps, each direction), derived
in the specification's Clocks section. Sign-off times every crossing with it, so
the integration may deliver the two clocks up to 15 ps apart at the pins either
way. Hold repair on the crossing paths took 695 buffers (r17: 229).

Clock tree
----------

The tree was read level by level in r14, r17 and r17 without the clock-path limit
(``runs/clock-levels.rst``, ``make clock-levels``). The tree builder uses its root
cell to head every branch behind a clock gate; as BUFx24 it stood after 132 of the
170 gates in r17, and the tree repair that normally sizes them down had its round
undone. The BUFx24 input slowed each gate. Trials on r17's placement, at the tree
stage (estimated, SS):

=================================  ==============  ========  ===============  ========================
Root cell                          Mean register   Skew      BUFx24 in the    Clock power, SS, default
                                   (ps)            (ps)      tree             activity (mW)
=================================  ==============  ========  ===============  ========================
BUFx24 (r17)                       334.5           35.5      134              10.5
BUFx16f                            315.1           31.2      0                10.2
BUFx12f (this run)                 316.5           26.6      0                9.7
BUFx12f, BUFx24 at the port only   320.7           26.6      2                -
BUFx16f, sink slew 80 ps           317.1           34.3      0                -
=================================  ==============  ========  ===============  ========================

In the first routed trial of the new floorplan the ECO stage found two SRAM clock
feeds over the 120 ps limit, on tree nets that they tapped up to 203 um away, and
its repeaters put the last register at 353.6 ps (skew 89.8 ps). The feeds now come
from nets within 120 um where one suits the aim, and the ECO stage sizes a clock
net's driver up before it adds a repeater. This run needed neither.

The tree of this run, read at SS on extracted wires without derates
(``runs/clock-levels/r18-final.txt``)::

    level cells                                   arrival (ps) min/mean/max
    1     1 BUFx12f                                   5.5/   5.5/   5.5
    5     1 BUFx12f, 2 BUFx16f                      117.0/ 120.2/ 124.4
    7     36 BUFx12f, 1 BUFx16f, 1 BUFx6f, 26 ICGx2 174.8/ 196.9/ 223.6
    9     427 BUFx12f, 2 BUFx16f, 9 ICGx2           226.6/ 260.9/ 277.7
    clk: 21070 sinks, arrival 266.9/296.3/321.4 ps (min/mean/max), skew 54.5 ps
    clk: 1013 tree cells, buffer and inverter area 235.7 um2, clock gate area 31.3 um2, clock wire 65618 um

Against r17 (943 cells, 233.4 um2, 60.1 mm) the tree has no BUFx24 and reaches its
last register 25 ps earlier, but has 9% more wire, since the new row spreads U2's
registers further west. The picture in the README draws its first six levels over
the cells by unit: the trunk runs from the north-east entry to a hub near the core's
centre, and one branch serves the south-west units.

ECO stage
---------

::

    eco: routed  slow  setup    19.1 ps (0 ends below 15), hold  -36.9 ps (485 ends below 7)
    eco: routed  fast  setup   291.4 ps (0 ends below 15), hold  -36.0 ps (1386 ends below 7)
    eco: 1642 cells added, 37 resized, 0 moved, 0 removed, 3160 nets routed again
    eco: repair1 fast  setup   291.4 ps (0 ends below 15), hold    8.1 ps (0 ends below 7)
    eco: 14 hold buffers are spare on extracted wires
    eco: 2156 cells sized down, 5852 of them taken back
    eco: recover fast  setup   288.6 ps (0 ends below 15), hold    6.7 ps (2 ends below 7)
    eco: again1  slow  setup    19.1 ps (0 ends below 15), hold   14.5 ps (0 ends below 7)
    eco: again1  fast  setup   288.5 ps (0 ends below 15), hold    8.1 ps (0 ends below 7)
    eco: hold buffers eco: crossing 695, other 187, port 659, scan 185
    shift: eco     fast  setup  2653.5 ps (0 ends below 0), hold    8.1 ps (0 ends below 0)

===========  ===========  ===========
Class        r17 buffers  r18 buffers
===========  ===========  ===========
crossing     229          695
other        73           187
port         653          659
scan         77           185
sram_in      4            0
total        1,036        1,726
===========  ===========  ===========

The crossing class grew with the 15 ps tolerance, and the other, scan and crossing
classes with the floor, from 1 to 7 ps. The 1,726 buffers cover 129.1 um2 (r17:
1,036 and 80.7 um2).

Sign-off
--------

The sign-off command ran with ``--record`` on the build of commit 61b1b0c and
passed every check::

    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=18878 wire_length_um=1.7868e+06 power_mw=121.5 period_ns=1 setup_slack_ns=0.024754 hold_slack_ns=0.004136 ...

========================  =====================  =====================  ==========================
Figure                    r14 (release 1.0)      r17 (release 1.1)      r18
========================  =====================  =====================  ==========================
Setup slack, worst        +32.9 ps               +36.6 ps               +24.8 ps (func, SS)
Hold slack, FF            +7.5 ps                +0.1 ps                +4.1 ps (func and shift)
Hold slack, SS            -                      -                      +16.0 ps (func and shift)
Cell area                 18,951.4 um2           18,706.8 um2           18,877.7 um2
Final cells               125,414                123,592                123,721
Hold buffers              5,276                  1,036                  1,726
Power, workload, TT       118.6 mW               118.7 mW               121.5 mW
  macros                  67.8 mW                67.8 mW                68.1 mW
  combinational           22.5 mW                22.2 mW                24.1 mW
  sequential              19.1 mW                19.1 mW                19.4 mW
  clock                   9.2 mW                 9.7 mW                 9.85 mW
  leakage                 1.5 mW                 1.5 mW                 1.6 mW
IR drop, VDD / VSS        1.22% / 1.08%          1.05% / 1.02%          1.20% / 1.29%
Wire length               1.680 m                1.683 m                1.787 m
SLVT share                12.1%                  9.1%                   16.7%
========================  =====================  =====================  ==========================

The worst hold end at FF is an SRAM input, ``u_mem.u_chroma2.u_macro/wd_in[55]``
from ``u_vpass.saved_chroma[55]``, at +4.1 ps; at SS it is a scan input,
``u_mem.cap_u0[753]/SI``, at +16.0 ps. The worst setup end is
``u_lmcs.g_lane[0].product_s2[27]`` at SS, +24.8 ps, where the flow read +19.1 ps.
The project's own checks on the same build: the floorplan and scan check passed
(SLVT 16.7%), all 15 views were read back (models within 1.21 ps of the block,
view constraints within 0.09 ps), the routed netlist was proved equal to the RTL,
the clock report passed (``clk`` 321.4 ps and 54.5 ps, ``axi_clk`` 295.0 ps and
22.9 ps at SS), and the scan flush passed on all 16 chains.

The ECO stage's planted-fault check failed in this run::

    eco_fault_check: hold  u_vpass.u_chroma_filter.lines_s2[74]$_DFF_P_/SI  planted  2.2 ps, now  16.7 ps, FAIL
    eco_fault_check: 1 of 6 planted faults not mended

The planting script had removed a hold buffer that the timer forecast to leave the
end at -1 ps or worse, but once its net was routed again the end read +2.2 ps, so
no fault was planted there; the ECO stage still took it to its floor. The script
now lists only the ends that miss on extracted wires. Run again on a build of the
same layout (commit 157751d), it planted 8 hold faults (-3.8 to -6.3 ps) and a
-43.2 ps setup fault, and the ECO stage mended all 9, and kept an unchanged copy as
it was.

The release run (the sign-off command with ``--release`` on the same build, as
``make release`` runs it, commit 4b17c2f) ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS loop_filter_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1 h 16 min. The record run's reports were copied aside before it, since
the release run empties the same folder, so every figure above is the record
run's own. CI passed on a clean clone of commit eaf4d22 with an empty HOME, run
on this machine.

Missed and open
---------------

- Power at the workload is 121.5 mW, 2.9 mW over release 1.0 (target: less). The
  combinational power rose by 1.9 mW with 6% more wire (1.787 against 1.683 m) and
  690 more hold buffers, and the clock power by 0.15 mW with 9% more clock wire,
  since the new row puts C2 at the core's west edge and spreads U2. Clock power is
  9.85 mW against the 9.2 mW target, although the tree has no BUFx24. Of the three
  attempts on power (hold repair on extracted wires in r17, sizing down, and the
  tree roots here), none met it; the best signed-off figure stays r17's 118.7 mW.
- Cell area is 18,877.7 um2, 122.5 um2 over r17's 18,706.8 um2 plus the 48.4 um2 of
  the 690 added hold buffers. Final cells (123,721) are within r17's 123,592 plus
  690.
- Four global-route edges stay one track over at L5's west pin edge.
- The ECO fault check failed in the record run, as described above.

Not run: the hold-offset comparison on this run's layout covers the sign-off's 200
worst ends of each mode and corner only. DRC ran on the 180 of 900 windows that
the sign-off command draws.
