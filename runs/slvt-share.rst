SLVT share: where r18 gained its SLVT cells, and a threshold step in the ECO stage
==================================================================================

The SLVT share of the final cells and taps rose from 9.1% in run r17 to 16.7%
in run r18, against the specification's limit of 25%. This record finds the
stage that added the cells and why, and describes the step that the ECO stage
now takes to give SLVT cells with setup slack to spare a higher threshold.

What was run
------------

r17's build was gone, so its layout was rebuilt from commit 6eacc3b at 4
threads (``make final``, 10 minutes). Its ECO report equals the one in the r17
record line for line, and its final share is 9.1%, as recorded. r18's stage
databases are those of the record build. Both were counted with ``make
vt-share``, which reads the synthesized netlist and every stage's DEF and
counts the cells as the floorplan check does (fill left out, taps counted)::

    make vt-share VT_SHARE_BUILD=/var/cache/lff-r17/flow
    make vt-share VT_SHARE_BUILD=/var/cache/lff-r18/flow

Cells by stage
--------------

=========  ===========================  ===========================  ===============
Stage      r17: cells, SLVT, share      r18: cells, SLVT, share      SLVT gained,
                                                                     r17 / r18
=========  ===========================  ===========================  ===============
synthesis  109,411  15,212  13.9%       106,021  10,279  9.7%        -
floorplan  118,434  15,212  12.8%       115,534  10,279  8.9%        0 / 0
place      131,374  11,148  8.5%        130,674  13,552  10.4%       -4,064 / +3,273
cts        131,972  13,478  10.2%       131,577  14,844  11.3%       +2,330 / +1,292
route      131,663  12,109  9.2%        131,585  22,283  16.9%       -1,369 / +7,439
eco        132,615  12,112  9.1%        133,234  22,283  16.7%       +3 / 0
final      132,615  12,112  9.1%        133,234  22,283  16.7%       0 / 0
=========  ===========================  ===========================  ===============

The floorplan adds the taps, and the power grid and scan stages change no
flavour. Of the 10,171 more SLVT cells in r18's final layout, the route stage
accounts for 8,808 (+7,439 against -1,369) and placement for 7,337 (+3,273
against -4,064). Synthesis gave r18 4,933 fewer, since the 15 ps crossing
tolerance changed the constraints that it reads, and the tree stage 1,038
fewer.

In r18's route stage 8,464 cells were changed to SLVT, 87 new cells were SLVT
and 1,112 SLVT cells were changed to another flavour or removed. The largest
groups changed to SLVT were AO32 (1,282), MAJ (880), INV (651), AO221 (547),
SDFH (484) and OA332 (474).

Cause
-----

The route stage repairs setup on the global routes before it routes in detail.
Before detailed routing, the layout tool's setup repair sizes the cells of
every path, not only of the failing ones, for slack and area, and picks each
cell's threshold flavour in the same step. It puts no price on leakage, and
SLVT costs no area. In r18 two ends missed by up to 1.4 ps on the global
routes. To mend them the repair resized 27,688 cells, 14,962 of them by
flavour alone, and ended 12.7 ps above the target. In r17 the same step mended
five ends and resized 45,475 cells, 30,346 of them by flavour, and the SLVT
count fell. The placement and tree stages do the same with 29,552 to 96,677
cells each. Which way the share moves in each call depends on the layout, and
nothing in the flow bounds it. The tool's own summaries of all six calls are
kept in ``tools/route_repair_sizing.log``.

The cells that the route stage made SLVT did not need it. On the extracted
wires of r18's routed layout, before the ECO stage, the 8,551 cells that the
route stage made SLVT keep this setup slack at their outputs:

==========================  =====
Setup slack at the output   Cells
==========================  =====
under 25 ps                 1
25 to 60 ps                 83
60 to 100 ps                1,180
100 to 150 ps               3,364
150 ps or more              3,923
==========================  =====

Threshold step in the ECO stage
-------------------------------

The ECO stage times the routed layout on extracted wires, so it is where a
cell's need for SLVT shows. Once for each routed layout, after the spare hold
buffers are removed, the cells sized down and their nets routed again, the
stage gives every SLVT cell whose output keeps 25 ps of setup slack the RVT
master of the same function and size, or the LVT one where RVT leaves less
than 25 ps. Clock cells, registers, hold buffers and cells marked do-not-touch
keep their flavour. The masters of one function and size differ only in their
implant layers, so no cell moves and no wire is routed again, and the slack
read after the change is the layout's own. The 25 ps is the setup margin of
15 ps plus 10 ps, which leaves the worst paths of the layout (+19.1 ps in the
flow) as they were. Where a path falls under 25 ps, one changed cell on it,
the one with the slowest arc, steps back to LVT and then to SLVT, and the
paths are timed again, until none is under. Stepping back every changed cell
on such paths at once kept 9,575 cells SLVT. Stepping them back one after
another kept 4,403, but the stage took 6 min 38 s against 2 min 59 s. A cell
whose output slew passes 80 ps steps back at once.

On r18's routed layout, at 4 threads, the stage reported::

    eco: SLVT cells by setup slack at their outputs: 16 under 25 ps, 211 under 40 ps, 724 under 60 ps, 5067 under 100 ps, 7533 under 150 ps, 6578 at 150 ps or more
    eco: 16799 SLVT cells tried at a higher threshold: 6514 RVT, 5111 LVT, 5174 kept SLVT
    eco: 0 cells added, 0 resized, 11625 of another threshold only, 0 moved, 0 removed, 0 nets routed again
    eco: thresholds slow  setup    19.1 ps (0 ends below 15), hold   13.3 ps (0 ends below 7)
    eco: thresholds fast  setup   265.7 ps (0 ends below 15), hold    7.8 ps (0 ends below 7)

=========================================  ============  ============  ============
Figure, r18 routed layout, 4 threads       r17 (record)  Before        After
=========================================  ============  ============  ============
SLVT share, final cells and taps           9.1%          16.7%         8.0%
SLVT cells                                 12,112        22,280        10,655
LVT / RVT cells                            27,256 /      24,168 /      29,279 /
                                           93,247        86,792        93,305
Worst setup at SS, flow                    +31.5 ps      +19.1 ps      +19.1 ps
Worst hold at FF / SS, flow                +2.0 / +13.2  +8.0 / +13.7  +7.8 / +13.3
Hold buffers                               1,036         1,732         1,731
Design area, macros included (um2)         47,493.9      47,679.5      47,679.4
Power at SS, default activity, flow        -             271 mW        264 mW
Leakage at SS, flow                        -             3.41 mW       2.84 mW
ECO stage, wall time                       -             1 min 58 s    2 min 47 s
=========================================  ============  ============  ============

The "before" column is the ECO stage with the SRAM inputs' own hold floor and
without the threshold step, and the "after" column adds it. The power figures
are the layout tool's at SS with its default activity, not the sign-off's
workload at TT. The combinational cells' leakage fell from 1.41 to 0.84 mW and
their internal power from 94.4 to 88.5 mW. The worst hold at FF fell by 0.2 ps,
since an RVT or LVT input loads its driver less than an SLVT one, and stays
above the floor of 7 ps. The floorplan check of the final layout read
``10655 of 133239 cells are SLVT (8.0%)``, and ``make eco-fault`` on the same
build mended its 8 hold faults and its setup fault and kept an unchanged copy
as it was.

The sign-off command's timing group on the final layouts of both builds
(``--only timing``) passed all eight of its checks. With the step it gave::

    figures: period_ns=1 setup_slack_ns=0.024701 hold_slack_ns=0.003169 timed_endpoints=93256 exceptions=2 excepted_endpoints=0


==============================================  ====================  ====================
Sign-off figure                                 Before                After
==============================================  ====================  ====================
Worst setup, SS, func                           +24.75 ps             +24.70 ps
Worst hold, FF, both modes                      +3.07 ps              +3.17 ps
Worst hold, SS, both modes                      +15.3 ps              +15.0 ps
Setup ends under 40 ps, SS, func                11                    214
Setup ends under 60 ps, SS, func                72                    1,062
==============================================  ====================  ====================

The worst setup and hold ends are the same in both, and so are their slacks
to within 0.4 ps. The step spends the setup slack of paths that had more than
they needed, so many more ends now read between 25 and 60 ps at sign-off.

With spare cells and decaps
---------------------------

The flow of this branch with main's spare cells and decaps merged in was
built from r18's scan stage at 4 threads. Its route stage again left the
share high, at 18.0% (10,116 cells changed to SLVT there), and the ECO stage
brought it to 7.9%::

    eco: SLVT cells by setup slack at their outputs: 5 under 25 ps, 24 under 40 ps, 487 under 60 ps, 3948 under 100 ps, 9255 under 150 ps, 7939 at 150 ps or more
    eco: 18845 SLVT cells tried at a higher threshold: 7923 RVT, 5404 LVT, 5518 kept SLVT
    eco: thresholds slow  setup    23.9 ps (0 ends below 15), hold   18.2 ps (0 ends below 7)
    eco: thresholds fast  setup   256.8 ps (0 ends below 15), hold    7.8 ps (0 ends below 7)

It kept 1,572 hold buffers and no router marker. The worst setup path of its
ECO output ended at the output port ``out_data[232]``, where the planted-fault
script stopped, since the check reads each planted end as a pin. The script
now slows the worst path that ends at a register pin, and ``make eco-fault``
then mended its 5 hold faults and its -46.5 ps setup fault and kept an
unchanged copy as it was. The sign-off was not run on this build.

Failing inputs
--------------

``scripts/vt_share.py`` stops on a DEF whose components fall short of the
count that its section declares, and on a cell whose size no LEF gives. A copy
of r18's routed DEF cut after 30 MB, and the same DEF read with the RVT LEF
alone, stopped it::

    vt_share: /tmp/cut.def: 350988 components read where the section declares 1245907
    vt_share: no LEF size for INVx1_ASAP7_75t_L

Not checked
-----------

- The step was built on r18's routed layout, and on r18's placement with
  main's spare cells and decaps. A full build from synthesis and a whole
  sign-off were not run, and neither was the power check at the workload.
- The place, tree and route stages still change flavours freely. The layout
  tool can be told to leave flavours alone in its setup repair, or to change
  only the cells of failing paths; neither was tried, since the ECO stage's
  step acts on the extracted wires whatever the earlier stages picked.
- Registers and clock cells keep their flavour, and no cell was given a larger
  RVT or LVT size, which would move it and route its nets again.
