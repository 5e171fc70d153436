Metal-only ECO trial on the 1.3 layout
======================================

The trial changed the layout of release 1.3, with its spare cells and decoupling fill, in metal
alone, to show that a change can be made with the spare cells and routed without touching
any mask below M1.
The base was the final layout built at 16:17 on 24 December 2026 from commit 482b7ae,
with 71 spare groups of 18 cells each. The change puts a pair of spare inverters before
the data input of one register in each of three units, so the function stays as it is
and the changed netlist must still prove equal to the RTL. The trial is not released.

Change
------

Each pair takes the first two inverters of a spare group, which are tied low through the
group's TIELO cells. The registers were picked with at least 200 ps of setup slack on a
data net with a single load, one next to a spare group and one 45.4 um from its nearest
group, close to the largest such distance in the layout (47.4 um). The edit list is
``runs/metal-eco-trial.edits``.

=====  ======================================================  ===========  ==========
Unit   Register                                                Spare group  Distance
=====  ======================================================  ===========  ==========
vpass  ``u_vpass.u_luma_filter.g_line[1].u_line.line_s1[45]``  63           0.3 um
lmcs   ``u_lmcs.g_lane[0].index_s1[0]``                        12           13.1 um
hpass  ``u_hpass.merged_block[0][172]``                        27           45.4 um
=====  ======================================================  ===========  ==========

The run was::

    make metal-eco EDITS=runs/metal-eco-trial.edits METAL_ECO_BASE=<copy of the 1.3 build> THREADS=4
    make equivalence-metal THREADS=4
    make check-base-layers BASE=<copy of the 1.3 build>/final CHANGED=build/metal-eco/final
    signoff run signoff/loop_filter_front.toml -D build=build/metal-eco --only drc,lvs -j 4

The script applied the 30 edits, routed the 15 nets that they touched (the six new nets,
the three data nets and the six tie nets) again in 4 s, and the router left no marker. Every
one of the 997,384 cells kept its master, place, orientation, status and supplies. The
whole target took 1 min 20 s at 4 threads.

Timing
------

The flow timed the base and the changed layout on extracted wires, each path through a
changed net at its worst for each end. The table gives the functional mode. Shift mode
gives the same hold slacks and a setup slack 4,000 ps higher on each path, since the
shift clock is five times slower.

=====  =============  ==============  =============  =============
Unit   Setup at SS    Setup at FF     Hold at SS     Hold at FF
=====  =============  ==============  =============  =============
vpass  489.6 → 461.3  708.5 → 691.8   273.6 → 297.5  127.8 → 139.9
lmcs   280.8 → 216.8  585.7 → 558.5   190.6 → 244.3  83.7 → 108.9
hpass  769.1 → 551.7  864.8 → 775.6   72.4 → 222.1   25.8 → 101.2
=====  =============  ==============  =============  =============

All slacks are in ps, before and after the change. Every path meets +15 ps of setup and +3
ps of hold. The pair far from its register costs 217 ps of setup at SS, because the data
now runs about 45 um to the pair and 45 um back, the second half driven by an INVx1. The
design's worst slacks did not move (setup +23.3 ps at SS, hold +8.1 ps at FF), and no
slew, capacitance or fanout limit is broken::

    changed func SS   design: setup    23.3 ps, hold   18.2 ps
    changed func FF   design: setup   284.6 ps, hold    8.1 ps
    changed func: 0 paths through the changed nets below +15.0 ps setup or +3.0 ps hold
    changed func: limits: 0 slew, 0 capacitance, 0 fanout violations
    changed shift: 0 paths through the changed nets below +15.0 ps setup or +3.0 ps hold
    changed shift: limits: 0 slew, 0 capacitance, 0 fanout violations

Checks
------

The changed netlist was proved equal to the RTL from the state after both resets, as the
routed netlist is, in about a minute::

    equivalence check: proving build/metal-eco/final/loop_filter_front.v equal to the RTL
    equivalence check: PASS

The base-layer check found every cell and every layer below M1 unchanged, with 69 more
shapes and 58 more via instances on M1 and above::

    base layers: DEF components: 0 removed, 0 added, 0 changed in cell, place, orientation or status
    base layers: top instances: 997374 in the base, 0 missing, 0 new
    base layers: M1 and above in the top cells: 1495189 shapes and 1561513 other instances in the base, 1495258 and 1561571 in the changed GDS
    base layers: 279 cells with base layers compared, 0 differ
    base layers: PASS, the changed layout differs from its base only in M1 and above and their vias

The sign-off command passed LVS and DRC on the changed folder::

    PASS  lvs          7 of 7 items passed, 263 s
    PASS  drc          3 of 3 items passed, 1418 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others

Checks seen to fail
-------------------

The base-layer check was run on the ECO stage's output for r18's planted faults (``make
eco-fault``), streamed, against r18's final layout. It failed, listing the removed hold
buffers, the delay cells put in their place and the cells given another threshold
voltage, and the filler cells that moved with them::

    base layers: DEF components: 100 removed, 112 added, 57 changed in cell, place, orientation or status
    base layers: top instances: 1245540 in the base, 157 missing, 169 new
    base layers: FAIL 595 differences below M1 or in the placed cells

r18's final layout against itself passed. The metal ECO script refused an edit list with
a ``move`` line and one that connected a pin to VDD before changing anything, and its
timing step failed on a copy of r18's layout where an edit took a hold buffer out of the
path to ``u_tables.pivot[83]`` (+1.7 ps of hold at FF).

Not checked
-----------

The DRC deck runs on 180 of the die's 900 windows. Those of the default draw hold every
wire of the lmcs change and none of the other two, so the deck was run again with
``--seed 3``, the one of three draws tried (seeds 2 to 4) whose windows hold the hpass
pair. It passed with the pair, its tie nets and part of the wires to and from the register
in its windows::

    PASS  drc          3 of 3 items passed, 1334 s

The vpass change, at the north edge of the core, lies in no window of the four draws, so
its wires and the rest of the hpass wires were checked only by the router, which left no
marker.

The sign-off's timing, electrical, power and IR checks and the gate-level bench were not
run on the changed folder, and the timing above is the flow's, which reads hold up to 3 ps
above the sign-off at FF.

Repeated on the r20 layout
--------------------------

Release 1.3 is the layout of run r20, which differs from the base above only in the ECO
stage's threshold step (13,327 cells swapped to another threshold, none moved). The same
edit list applied to r20's final layout unchanged, since the nets and cells it names
are the same::

    metal eco: 30 edits, 6 spare cells named in runs/metal-eco-trial.edits
    metal eco: 15 nets routed again, 0 router markers
    changed func: 0 paths through the changed nets below +15.0 ps setup or +3.0 ps hold
    changed shift: 0 paths through the changed nets below +15.0 ps setup or +3.0 ps hold
    base layers: 285 cells with base layers compared, 0 differ
    base layers: PASS, the changed layout differs from its base only in M1 and above and their vias
    equivalence check: PASS
    PASS  lvs          7 of 7 items passed, 353 s
    PASS  drc          3 of 3 items passed, 2061 s

The changed layout has 85 more shapes and 64 more vias on M1 and above than its base.
The DRC ran with the sign-off's default draw only, so of the three changes its windows
can hold only the lmcs one, as on the first base; the seed-3 draw was not repeated.

Repeated on the r23 layout
--------------------------

Release 1.3.1 is the layout of run r23, whose place stage and spare groups are those of
r20 and whose SRAM clock feeds changed in the tree stage. The same edit list applied to
a copy of r23's final layout unchanged::

    metal eco: 30 edits, 6 spare cells named in runs/metal-eco-trial.edits
    metal eco: 15 nets routed again, 0 router markers
    changed func: 0 paths through the changed nets below +15.0 ps setup or +3.0 ps hold
    changed shift: 0 paths through the changed nets below +15.0 ps setup or +3.0 ps hold
    base layers: 268 cells with base layers compared, 0 differ
    base layers: PASS, the changed layout differs from its base only in M1 and above and their vias
    equivalence check: PASS
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  drc          3 of 3 items passed, 1416 s

The changed layout has 80 more shapes and 67 more vias on M1 and above than its base.
The DRC ran with the sign-off's default draw, which holds only the lmcs change of the
three, as before; it counted 83,220 markers in the rules that it does not judge, against
83,218 on the r23 sign-off of the base. The seed-3 draw was not repeated.

