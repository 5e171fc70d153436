r24: release 1.4, CTRL.dbf_disable in metal on the 1.3.1 layout
================================================================

Run r24 is the whole sign-off of release 1.4, built by ``make signoff`` from a clean
checkout of commit 0dde76b at 8 threads, with both sign-off configurations side by
side at 7 jobs each: the block's, ``loop_filter_front``, on the base layout, and the
ECO's, ``loop_filter_front_dbf_disable``, on the changed layout. The base is the final
layout that the frozen design builds, which is release 1.3.1's: its ECO report equals
that of run r23 line for line, its DEF equals r23's byte for byte, and its GDS differs
from r23's only in the 2,328 bytes of the structures' time stamps (the base-layer digest
check passed on it). The change is the edit list ``eco/dbf_disable/edits.txt``, applied
by ``make eco-layout`` to that layout; the RTL, model and test changes are the patches
in ``eco/dbf_disable/``, which ``make eco-source`` applies to a copy.

The change
----------

``CTRL`` bit 2 (``dbf_disable``) takes 30 spare cells of ten groups, connected in metal
and vias; no cell was placed, moved, sized or removed. The shadow bit is spare register
``spare_g070_sdfh_0`` on ``axi_clk`` (group 70 is the only group with ``axi_clk``
flops), the active bit ``spare_g023_sdfh_0`` on ``clk`` in the centre of the core. Each
takes its reset value through its data input, as every register of the block does: the
resets are synchronous, and the multiplexer in front of each register selects the
cleared value while the enable of its set's clock gate (``_063677_`` for the shadow
bits, ``_094146_`` for the active copy) is 1, which it is for the whole reset. Twelve NOR
gates (one AOI21 with both A inputs on the bit) clear the three boundary strengths of
both edge fields: the left field at the stage-0 registers, the top field at the last
inverter before each write-data pin of the edge store. Four gates add the bit to the
read data of ``CTRL``: the read multiplexer has no select of ``CTRL`` alone, so the
shared select ``_028563_`` is qualified with address bits 5 and 8, which is exact for
address 0x000 over all 4,096 read addresses. The two registers join the scan chains in
metal: the shadow bit in chain 15 between ``axi_rdata[31]`` and ``axi_rdata[30]``, the
active bit in chain 3, whose band holds it, between ``window_luma[3][84]`` and
``window_luma[3][102]``, through a spare buffer for hold. Each ``SE`` goes to the
``scan_en`` leaf of its neighbours.

The edit list changes 73 nets; routing them again, the router also trimmed one wire end
of a neighbouring net (``_056291_``, 9 nm), so the sign-off counts 74 rerouted nets, the
number that the edit list states and the ECO configuration's goal allows.

Edit table, made by ``scripts/eco_edit_table.py`` from the edit list and the changed
DEF. The longest connection is from the spare cell's origin to the driver of each of its
inputs and to each load of its output; SRAM pins are left out.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Group
     - Function
     - Longest connection
   * - ``spare_g070_sdfh_0``
     - 70
     - shadow CTRL.dbf_disable, scan chain 15 between axi_rdata[31] and axi_rdata[30]
     - 6.4 um
   * - ``spare_g070_inv_0``
     - 70
     - shadow bit, true polarity
     - 4.1 um
   * - ``spare_g070_inv_1``
     - 70
     - inverted CTRL load enable
     - 71.0 um
   * - ``spare_g070_ao22_0``
     - 70
     - hold multiplexer of the shadow bit
     - 74.9 um
   * - ``spare_g070_buf_0``
     - 70
     - repeater of the shadow bit to the read-back and the active bit
     - 102.1 um
   * - ``spare_g011_nand2_0``
     - 11
     - shadow bit and the shared CTRL read select, inverted
     - 60.9 um
   * - ``spare_g011_nand2_1``
     - 11
     - address bits 5 and 8 not both 0
     - 29.2 um
   * - ``spare_g011_nor2_0``
     - 11
     - read select of CTRL bit 2 with the shadow bit
     - 2.4 um
   * - ``spare_g011_ao22_0``
     - 11
     - read-back of CTRL bit 2 into axi_rdata[2], both A inputs on the old data
     - 21.0 um
   * - ``spare_g023_sdfh_0``
     - 23
     - active CTRL.dbf_disable, scan chain 3 between window_luma[3][84] and window_luma[3][102]
     - 2.8 um
   * - ``spare_g023_nand2_0``
     - 23
     - inverted next active value at a copy
     - 102.1 um
   * - ``spare_g023_inv_0``
     - 23
     - inverted copy load enable
     - 69.3 um
   * - ``spare_g023_aoi22_0``
     - 23
     - hold multiplexer of the active bit
     - 72.4 um
   * - ``spare_g023_inv_1``
     - 23
     - active bit, true polarity, to the boundary-strength gates
     - 55.2 um
   * - ``spare_g023_buf_0``
     - 23
     - hold buffer of the scan hop after the active bit
     - 1.7 um
   * - ``spare_g013_buf_0``
     - 13
     - repeater of the active bit to the left-field gates
     - 58.4 um
   * - ``spare_g032_buf_0``
     - 32
     - repeater of the active bit toward the edge store
     - 84.1 um
   * - ``spare_g051_buf_0``
     - 51
     - repeater of the active bit at the edge store
     - 84.1 um
   * - ``spare_g005_nor2_0``
     - 5
     - left field bit 0, bs[0]
     - 58.4 um
   * - ``spare_g005_nor2_1``
     - 5
     - left field bit 1, bs[1]
     - 58.0 um
   * - ``spare_g014_nor2_0``
     - 14
     - left field bit 14, bs_cb[0]
     - 48.0 um
   * - ``spare_g014_nor2_1``
     - 14
     - left field bit 17, bs_cr[1]
     - 48.2 um
   * - ``spare_g013_nor2_0``
     - 13
     - left field bit 15, bs_cb[1]
     - 33.4 um
   * - ``spare_g013_nor2_1``
     - 13
     - left field bit 16, bs_cr[0]
     - 33.6 um
   * - ``spare_g023_nor2_0``
     - 23
     - top field bit 15, bs_cb[1], edge store write data
     - 80.2 um
   * - ``spare_g050_nor2_0``
     - 50
     - top field bit 0, bs[0], edge store write data
     - 55.5 um
   * - ``spare_g058_nor2_0``
     - 58
     - top field bit 1, bs[1], edge store write data
     - 95.1 um
   * - ``spare_g051_aoi21_0``
     - 51
     - top field bit 14, bs_cb[0], edge store write data
     - 64.9 um
   * - ``spare_g051_nor2_0``
     - 51
     - top field bit 16, bs_cr[0], edge store write data
     - 114.9 um
   * - ``spare_g051_nor2_1``
     - 51
     - top field bit 17, bs_cr[1], edge store write data
     - 113.8 um

Results
-------

Both configurations ended SIGNOFF PASS: the block's with 28 checks passed on the base,
the ECO's with 29 on the changed layout (its ``frozen`` check and goals among them), none
open. Every own check of ``make signoff`` passed on both layouts. The figures of the
changed layout against r23, which is the base:

====================================  ======================  ======================
Figure                                r23 (release 1.3.1)     r24 (release 1.4)
====================================  ======================  ======================
Setup slack, worst (sign-off)         +23.4 ps                +23.4 ps
Hold slack, FF / SS (sign-off)        +4.2 / +21.0 ps         +4.2 / +21.0 ps
SRAM input hold, FF (sign-off)        +12.4 ps                +12.4 ps
Hold buffers                          1,637                   1,637
Function cells / spare cells          122,865 / 1,278         122,895 / 1,248
Function cell area / spare area       18,673.2 / 149.1 um2    18,676.3 / 146.0 um2
Cells placed, all                     124,143                 124,143
SLVT share (final cells and taps)     6.0%                    6.0% (no cell changed)
Power, workload, TT                   120.28 mW               120.28 mW (+0.0025 mW)
Clock power                           10.12 mW                10.12 mW
IR drop VDD / VSS                     1.53% / 0.99%           1.53% / 0.99%
clk insertion / skew (clock report)   315.4 / 50.3 ps         315.4 / 50.3 ps
axi_clk insertion / skew              292.3 / 17.5 ps         292.4 / 17.5 ps
Scan chains, flops on chains          16, 21,924              16, 21,926 (chains 3 and 15 one longer)
Scan flush                            16 of 16                16 of 16
Views, model / SDC against block      1.39 / 0.10 ps          1.39 / 0.10 ps
Frozen figures                        -                       0 cells added, removed, resized or moved; 74 nets rerouted
Sign-off                              PASS, 28 checks         PASS, 29 checks (block config on the base: PASS, 28)
====================================  ======================  ======================

The cell and area figures count the 30 used spare cells (3.1 um2) with the function, as
the sign-off does for every placed cell (18,822.3 um2 in both runs). The power of the
changed layout is that of the base plus 0.0025 mW, which the changed nets' switching
(+0.0020 mW) and the used spare cells' internal and leakage power make up; the extra
wire is 1,092 um (1,775,292 against 1,774,200 um). The ``clk`` tree's sinks and
arrivals are unchanged, since the spare registers were already clock pins of it.

Paths through the changed nets, worst slack per group before and after the change, from
the flow's timing on extracted wires (``make eco-layout``; before is the base timed
through the same existing nets, so a group whose nets are all new has none). All values
in ps:

====================================  =====================  =====================  =====================  =====================
Group                                 func SS setup/hold     func FF setup/hold     shift SS setup/hold    shift FF setup/hold
====================================  =====================  =====================  =====================  =====================
Shadow bit and read-back              371.5 → 235.4 /        655.9 → 602.7 /        3628.9 → 3603.3 /      4337.7 → 4327.2 /
                                      73.2 → 50.9            20.0 → 15.4            73.2 → 50.9            20.0 → 15.6
Active bit, crossing from axi_clk     224.3 → 184.5 /        582.5 → 562.3 /        4224.3 → 4184.5 /      4582.5 → 4562.3 /
                                      219.9 → 70.3           104.1 → 19.3           219.9 → 70.3           104.1 → 19.3
Left-field gates                      765.3 → 512.3 /        872.4 → 756.4 /        4765.3 → 4512.3 /      4872.4 → 4756.4 /
                                      54.1 → 88.6            15.8 → 33.9            54.1 → 88.6            15.8 → 33.9
Top-field gates, edge store           470.1 → 269.6 /        699.5 → 615.9 /        4470.1 → 4269.6 /      4699.5 → 4615.9 /
                                      109.6 → 114.2          44.6 → 47.5            109.6 → 114.2          44.6 → 47.5
Scan hops of the new registers        73.9 → 74.2 /          494.1 → 494.2 /        2776.9 → 2765.9 /      2877.8 → 2873.2 /
                                      61.4 → 48.4            23.8 → 11.0            61.4 → 48.4            24.0 → 11.0
====================================  =====================  =====================  =====================  =====================

Every path meets +15 ps of setup and +3 ps of hold, no slew, capacitance or fanout limit
is broken, and the design's worst slacks are unchanged (flow: +17.5 ps setup at SS, +7.9
ps hold at FF). At sign-off the edge store's write-data pins hold +54.3 ps at FF, far
above the 14.3 ps floor of the SRAM inputs, and the crossing from ``axi_clk`` to ``clk``
is timed with its 15 ps tolerance like every other.

Sign-off excerpts
-----------------

::

    PASS  frozen       6 of 6 items passed, 725 s
            ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 74
    PASS  goals        8 of 8 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 2059 s
            note: not a full proof: 1974 of 68534 compare points rest on 20000 random cycles (u_mem.u_luma5.u_macro/wd_in[4], ...)
    PASS  bench        16 of 16 items passed, 118 s
    PASS  gatesim      24 of 24 items passed, 1777 s
    PASS  mutants      2 of 2 items passed, 2056 s
            all: 26 of 30 caught (1 others proved equivalent); control: 18 of 20 caught
    PASS  drc          3 of 3 items passed, 2774 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 1420 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    slack        setup/func/SS  0.023442 ns; hold/func/FF 0.004232 ns
    power        total 120.281 mW, clock 10.124 mW
    SIGNOFF PASS loop_filter_front_dbf_disable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS loop_filter_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the changed layout::

    base layers: PASS, the layout matches the digest below M1 and can differ only in M1 and above and their vias
    check_views: all views read back and agree with the block
    clock_report: clk at SS insertion delay 315.4 ps (limit 350), mean 292.5 ps, skew 50.3 ps (limit 80), 21210 sinks
    scan-flush: 21926 scan flops on the chains' count, 140 spare flops left out by plan
    16 passed, 0 failed

Trials before the run
---------------------

The changed layout was judged with the ECO's configuration on a copy of r23's build
before this run, and four faults were found and mended:

* The first edit list read CTRL bit 2 back through ``_028563_`` alone. The sign-off's
  equiv check found ``u_axi_regs.axi_rdata[2]`` different from the patched RTL
  (``fail registers: 1 of 21926 registers' next states differ``): that select is also
  true for three table words (0x060, 0x11c, 0x15c). Address bits 5 and 8 now qualify it.
* The first list made an OAI21 a NOR2 and gave the read-back gate a constant one from
  the groups' TIEHI cells. The ``frozen`` check counted the two TIEHI cells as added
  (``cells_added: 2``), since a cell with no connection in the base is not in its
  netlist; without them it counts 0.
* The scan hop from the active bit to ``window_luma[3][102]`` had +6.2 ps of hold at FF
  in the flow's timing, under the design's +7.9 ps; a spare buffer took it to +19.3 ps.
* With the first RTL patch, whose new registers took enables on the free-running clocks,
  the sign-off's equiv check left 38 product registers of LMCS lanes 5 and 7 undecided:
  the synthesis of that RTL came out 321 cells larger than the base's and built those
  products differently from the layout, which keeps the base's. The patch now writes
  bit 2 as a third bit of the ``CTRL`` field and the active bit on the copy's gated
  clock, like the other bits of their sets; the check then proved every register of the
  same changed layout in 149 s. The netlist change is the same for either form.

The project's own equivalence job (``make eco-equivalence``) did not conclude on the
changed netlist in any trial: its search for a relation between the registers ran out
of its budget (30 to 60 minutes, against 39 s for the base), listing registers of the
AXI unit without partner. After the release run, four trials on the recorded changed
netlist (budget 3,600 s each, 2 to 4 threads) varied the job: with clock gates taken as
enables (``clock_gates: as_enables``, since the spare registers hold their value by a
multiplexer on a free clock where the RTL's registers sit behind their set's clock
gate); that and the two used spare registers renamed, in the job's copy of the netlist,
to the names of the RTL registers they stand for; and those two with the base
synthesis's stages as hints, beside the patched synthesis's and alone. All four ended
``INCONCLUSIVE (exit 2)``: the search for a relation between the registers used its
share (2,438 to 2,689 s) without finding one, 412 to 416 registers of the reference
(unnamed registers of the AXI unit) had no partner, and the first outputs it could not
match were the AXI handshakes (``axi_arready``, ``axi_awready``, ``axi_bvalid``,
``axi_rvalid``). A fifth trial, the job as ``make eco-equivalence`` writes it, was
stopped after 13 minutes to free memory for the release run. The job is not part of
``make signoff``; the sign-off's equiv and rtl checks judge the changed netlist.

DRC of the changed wires
------------------------

The router left no marker on the changed nets, and the sign-off's DRC passed. Its deck
runs on 180 of the die's 900 windows, so one further draw (``--seed 2``, its own
``--out``) ran beside the second release run and passed as well (``PASS  drc  3 of 3 items
passed, 1890 s``). ``scripts/eco_drc_windows.py`` finds which changed wires lay in the
windows of each draw::

    eco drc windows: run default (180 windows): of 73 nets 4 lie fully, 40 partly and 29 not at all in the windows; 766.237 of 2426.406 um of wire (31.6%), 484 of 1633 vias, 154 of 575 pins
    eco drc windows: run seed2 (180 windows): of 73 nets 8 lie fully, 36 partly and 29 not at all in the windows; 751.820 of 2426.406 um of wire (31.0%), 395 of 1633 vias, 118 of 575 pins
    eco drc windows: any run: of 73 nets 16 lie fully, 36 partly and 21 not at all in the windows; 1374.332 of 2426.406 um of wire (56.6%), 782 of 1633 vias, 249 of 575 pins

The read-back gates of group 11 (``eco_read_shadow_n``, ``eco_read_high_n``,
``eco_read_ctrl``) and the left-field gates of groups 5 and 14 lay fully in a window of
those two draws; 21 nets lay in no window of either.

Eight more draws (``--seed 3`` to ``--seed 10``, each ``--only drc`` with its own
``--out`` and 3 jobs, on the recorded build after the release run) all passed, each
``PASS  drc  3 of 3 items passed`` in 1,811 to 2,769 s. The same script over all ten
draws::

    eco drc windows: run seed7 (180 windows): of 73 nets 9 lie fully, 32 partly and 32 not at all in the windows; 612.852 of 2426.406 um of wire (25.3%), 421 of 1633 vias, 132 of 575 pins
    eco drc windows: run seed10 (180 windows): of 73 nets 2 lie fully, 24 partly and 47 not at all in the windows; 430.706 of 2426.406 um of wire (17.8%), 231 of 1633 vias, 69 of 575 pins
    eco drc windows: any run: of 73 nets 51 lie fully, 13 partly and 9 not at all in the windows; 2192.344 of 2426.406 um of wire (90.4%), 1388 of 1633 vias, 460 of 575 pins
    eco drc windows: 22 of 73 nets have wire outside every run's windows

Seed 7 held the active register's group 23. No draw held any wire of these nine nets:
the shadow register and its gates in group 70 (``eco_shadow_d``, ``eco_shadow_n``,
``eco_shadow``, ``eco_ctrl_load_n``, the group's tie nets ``spare_g070_tie_0`` and
``spare_g070_tie_1``, and the scan hop ``_000034_``) and the tie nets of group 13
(``spare_g013_tie_0``, ``spare_g013_tie_1``). Group 70 stands at y = 3.0 um, by the die's
south edge, in the bottom row of the deck's 30 by 30 windows. Thirteen more nets keep
part of their wire outside every draw: ``eco_shadow_far`` (40.0 um),
``scan_en_tree_leaf_45_net`` (29.5 um), ``net3143`` (31.9 um), ``net4141`` (26.3 um),
``_063677_`` (20.2 um), ``net3145`` (15.6 um), ``eco_dbf_disable`` (7.5 um),
``_028563_`` (5.9 um), ``eco_dbf_disable_west``, ``_027262_``, ``_019668_``,
``_027579_`` and ``_019669_`` (under 3 um each). These 234.1 um of the 2,426.4 um of
changed wire, 245 of its 1,633 vias, were checked only by the router, which left no
marker on them.

Not checked
-----------

* The project's own equivalence job on the changed netlist did not conclude in the
  trials and is not part of ``make signoff`` (see above); the sign-off's equiv and rtl
  checks stand for it.
* 234.1 um of the changed wire (22 nets, 9 of them wholly) lay in no window of the ten
  DRC draws and was checked only by the router (see DRC of the changed wires).
* The default mutant draw of the ECO's configuration holds no mutant of the new logic.
  Draws 4, 5 and 6 of the final patch (``--seed``, each with its own ``--out``, all
  passing) held two, each a bit of the boundary-strength clear in
  ``loop_filter_front.v``, and both were caught. Draws 4 and 5 of the first form of the
  patch held three: two were caught, and one (``rst_q`` stuck at 0 in the next value of
  the active bit, so a core reset leaves it as the shadow bit) survived, because every
  picture after a core reset needs a commit that loads the bit again, so no legal input
  shows it.
* The commit that a core reset can lose at the copy edge (design review DR-24) is not
  aimed at by any run.
* The sign-off's timing, power and drop checks take the SRAMs' typical-only views, as
  for every release; the new paths to the edge store are estimates in the same way.

Release run
-----------

``make release`` on the same build judges the ECO's configuration with the release
bars. Its first attempt stopped when the machine's disk filled (a Python error in the
sign-off command, the same hour as a CI run that stopped in the placement stage with
``ODB-0172``); space was freed and both were run again. CI then passed on a clean clone
of commit 0b03bfb in 19.0 minutes. The second release run had passed 26 checks when the
machine's session ended and stopped it. The third, ``make release THREADS=8
SIGNOFF_JOBS=8`` in a clone of commit 7b2f2ce on the recorded build (no stage was
redone: every stage's inputs matched), ran for 76 minutes and passed::

    PASS  frozen       6 of 6 items passed, 663 s
    PASS  ir           2 of 2 items passed, 4088 s
    PASS  routing      5 of 5 items passed, 4548 s
    PASS  goals        8 of 8 items passed, 0 s
            note: the design's goal.claimed (1.0) is not judged; this run gives 1
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=120.28 period_ns=1 setup_slack_ns=0.023442 hold_slack_ns=0.004232 timed_endpoints=93264 ...
    SIGNOFF PASS loop_filter_front_dbf_disable: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 is therefore commit 7b2f2ce, signed off on one build in both
configurations and released on the ECO's.
