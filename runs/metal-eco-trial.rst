Metal-only ECO trial on release 1.5's layout
============================================

The trial changes the layout of release 1.5 (run r27, layout of commit abcfdf3), a new build of
every layer at 909 ps, in metal alone. It shows that a change can still be made with the
spare cells and routed without touching any mask below M1, now that the build has spare
flops on ``axi_clk`` beside the AXI registers. The base was the final layout of r27, with
its spare cells and decoupling fill, 994,470 cells and 74 spare groups of 18 cells each,
five of whose groups have their spare flops on ``axi_clk``. The change puts a pair of spare
inverters before the data input of one register in each of three units and of the AXI
registers, so the function stays as it is and the changed netlist must still prove equal
to the RTL. The trial is not released.

Change
------

Each pair takes the first two inverters of a spare group, which are tied low through the
group's TIELO cells. Every register was picked with at least 200 ps of setup slack on a
data net with a single load, next to a spare group. The AXI register is clocked by
``axi_clk`` and takes group 67, one of the groups whose spare flops are on ``axi_clk``.
Distances run from the register's center to the mean of its group's cell centers, as the
spare check measures them. The edit list is ``runs/metal-eco-trial.edits``.

=====  ============================================  ===========  ========
Unit   Register                                      Spare group  Distance
=====  ============================================  ===========  ========
vpass  ``u_vpass.window_luma[3][117]``               23           0.7 um
lmcs   ``u_lmcs.g_lane[7].sample_s2[5]``             66           1.8 um
hpass  ``u_hpass.merged_block[2][99]``               50           0.3 um
axi    ``u_axi_regs.commit_req``                     67           0.6 um
=====  ============================================  ===========  ========

The run was::

    make metal-eco EDITS=runs/metal-eco-trial.edits METAL_ECO_BASE=<r27 build> THREADS=4
    make base-layers-digest BASE_GDS=<r27 build>/final/loop_filter_front.gds \
        SOURCE="release 1.5, run r27, layout of commit abcfdf3" DIGEST=eco/base-layers-1.5.digest
    make check-base-layers CHANGED_GDS=build/metal-eco/final/loop_filter_front.gds
    signoff run signoff/loop_filter_front.toml --only equiv,drc,lvs -D build=build/metal-eco -j 4

The script applied the 40 edits and routed the 20 nets that they touched (the eight new
nets, the four data nets and the eight tie nets) again in 3 s, and the router left no
marker. Every one of the 994,470 cells kept its master, place, orientation, status and
supplies. The whole target took 1 min 18 s at 4 threads::

    metal eco: 40 edits, 8 spare cells named in runs/metal-eco-trial.edits
    metal eco: 20 nets routed again, 0 router markers
    metal eco: all 994470 cells keep their master, place, orientation, status and supplies

Timing
------

The flow timed r27's layout and the changed layout on extracted wires, each path through
a changed net at its worst for each end. The table gives the functional mode.

=====  =============  ==============  =============  =============
Unit   Setup at SS    Setup at FF     Hold at SS     Hold at FF
=====  =============  ==============  =============  =============
vpass  690.5 → 665.7  781.4 → 769.4   63.5 → 82.5    25.9 → 35.3
lmcs   692.6 → 659.1  788.7 → 774.0   95.0 → 119.3   38.0 → 49.6
hpass  672.3 → 640.8  772.2 → 757.8   80.5 → 104.4   29.8 → 40.9
axi    632.3 → 597.8  735.5 → 719.9   77.1 → 104.2   24.1 → 37.0
=====  =============  ==============  =============  =============

All slacks are in ps, before and after the change. Every path meets +15 ps of setup and +3
ps of hold, and each pair costs 12 to 35 ps of setup. The worst path to
``u_axi_regs.commit_req`` starts at ``u_tables.commit_ack`` on ``clk``, so it is a
crossing between the two related clocks. Shift mode gives the same hold slacks and, for
the three units, a setup slack 4,091 ps higher on each path. In shift mode the AXI
register's worst setup path starts at ``u_axi_regs.aw_addr[5]`` instead, at 4,170.1 →
4,137.9 ps at SS and 4,582.7 → 4,568.1 ps at FF. The design's worst slacks did not move
(setup +16.0 ps at SS, hold +9.0 ps at FF), and no slew, capacitance or fanout limit is
broken::

    changed func SS   design: setup    16.0 ps, hold   20.9 ps
    changed func FF   design: setup   205.5 ps, hold    9.0 ps
    changed func: 0 paths through the changed nets below +15.0 ps setup or +3.0 ps hold
    changed func: limits: 0 slew, 0 capacitance, 0 fanout violations
    changed shift: 0 paths through the changed nets below +15.0 ps setup or +3.0 ps hold
    changed shift: limits: 0 slew, 0 capacitance, 0 fanout violations

Base layers
-----------

The digest of release 1.5 (``eco/base-layers-1.5.digest``) was written from r27's final
GDS, which has 994,470 top instances of 277 cells with base layers. It is now the default
of ``make check-base-layers``. The changed GDS matches it below M1, with the same 1,483,783
shapes and 11 more via instances on M1 and above::

    base layers: M1 and above in the top cell: 1483783 shapes and 1552584 other instances in the digest, 1483783 and 1552595 in the layout
    base layers: cells with base layers: 277 compared, 0 differ
    base layers: tiles of 20 um with top instances: 178 compared, 0 differ
    base layers: PASS, the layout matches the digest below M1 and can differ only in M1 and above and their vias

The digest of release 1.3.1 fails on the same GDS, as it must, since r27 was placed anew::

    base layers: top instances of cells with base layers: count 1000808 in the digest, 994470 in the layout
    base layers: cells with base layers: 283 compared, 20 differ
    base layers: FAIL 472 digest lines differ below M1

The 1.3.1 digest is kept for release 1.3.1.

Sign-off
--------

The sign-off command judged the changed folder, whose ``synth`` link points to r27's
synthesis, on its equiv, drc and lvs checks::

    PASS  equiv        6 of 6 items passed, 90 s
            note: compared only with scan_en = 0
    PASS  lvs          7 of 7 items passed, 342 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 1982 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 78665 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL loop_filter_front (not signed off): 3 passed

Not checked
-----------

The DRC deck ran with the sign-off's default draw only. ``scripts/eco_drc_windows.py``
places the changed wires in its windows::

    eco drc windows: run default (180 windows): of 20 nets 5 lie fully, 5 partly and 10 not at all in the windows; 38.380 of 96.929 um of wire (39.6%), 126 of 305 vias, 74 of 160 pins

The lmcs change lies wholly in a window, with its data net and both tie nets. Of the vpass
and axi changes only the tie nets and part of the axi data net lie in the windows, and the
hpass change lies in none. Those wires were checked only by the router, which left no
marker. The same edit list on r26's layout, which differs from r27's only by the hold
buffers of the raised floor, also passed a second draw (seed 2); no further draw ran on
r27's changed layout.

The sign-off's timing, electrical, power and IR checks, its frozen check and the
gate-level bench were not run on the changed folder, and the timing above is the flow's,
which read hold up to 4.2 ps above the sign-off at FF on r26. The equivalence of the sign-off
compares with ``scan_en`` at 0 only.

Earlier layouts
---------------

The trial was first made on release 1.3's layout with three inverter pairs (vpass, lmcs
and hpass, the last 45.4 um from its group), and the same edit list was applied again to
the layouts of r20 and r23 (release 1.3.1). On each, the base-layer check, the equivalence
check, the timing at SS and FF in both modes, DRC with the default draw and LVS passed.
On r23 the run gave::

    metal eco: 15 nets routed again, 0 router markers
    base layers: PASS, the changed layout differs from its base only in M1 and above and their vias
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  drc          3 of 3 items passed, 1416 s

The base-layer check was seen to fail on r18's planted faults (595 differences), and the
metal ECO script refused an edit list with a ``move`` line and one that connected a pin to
VDD. The records of those runs are in this file's history.
