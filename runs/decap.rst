decap: decoupling fill on the layout with spare cells
=====================================================

Run decap builds the layout of commit bac698c (the spare-cell flow of commit
0ceb841 with decoupling fill) from the r18 netlist through the final stage at 4
threads, and runs the sign-off command's ``drc`` and ``lvs`` checks on it. Until
this run the free sites held FILLER cells only. The route stage now places the
kit's DECAP cells before detailed routing by the rule of the specification's
Decoupling fill section, every ECO round places them again after its repair, and
FILLER takes the rest as before. The same flow without decaps (commit 0ceb841),
built from the same netlist at the same thread count, is the reference. The route
and ECO databases were built before the last change to the decap step (a stop for
rows that already hold fill) and again after it, and came out the same byte for
byte.

Placement
---------

The route stage's log and the final stage's ``decap.txt`` read::

    decap: 36645 cells, 8247.9 um2, 26.1% of 31658.3 um2 free; by 990 clock cells 12044, in 88 register bins of 29 or more 5507, beside 10 macros 19094
    final: 36677 decap cells, 8189.1 um2, 25.9% of the free sites; 826234 fill cells, 23411.0 um2

The first filler pass offers every flavour. With RVT cells alone the detailed
placer stopped, finding no fill for the LVT implant, because a gap must take the
threshold implant of the cells beside it. Gaps of odd width end in FILLER, since
every DECAP size is an even number of sites.

The ECO stage needed three repair rounds on this layout with and without decaps.
Each round removed every spacer, placed the decaps again and routed in detail with
no marker. The stage's planted-fault check (``make eco-fault``) passed on the same
flow built on the r18 layout before the spare cells were merged: the idle copy was
kept as it was, and all 9 planted faults were mended with decaps in place.

Timing and area
---------------

==================================================  ==============  ==============
Figure (flow's own timer, extracted wires)          Without decaps  With decaps
==================================================  ==============  ==============
Router markers, route stage / ECO stage             0 / 0           0 / 0
Global-route edges over capacity                    2               2
Setup slack after routing, SS                       +23.3 ps        +23.3 ps
Hold slack after routing, SS / FF                   -41.9 / -37.7   -41.9 / -37.7
Setup slack after ECO, SS / FF                      +23.3 / +284.7  +23.3 / +284.4
Hold slack after ECO, SS / FF                       +18.3 / +8.1    +17.9 / +8.1
Shift mode after ECO, setup / hold, SS              2400.1 / 18.3   2399.4 / 17.9
Hold buffers after ECO                              1,579           1,575
Final cells, without fill, decap and tap cells      124,953         124,949
Cell area of those cells                            19,026.9 um2    19,026.7 um2
==================================================  ==============  ==============

Timing is unchanged within 0.4 ps. The decaps take sites that hold repair could
otherwise use, but the repair rounds found room next to every path.

Layout checks
-------------

The sign-off command's ``drc`` and ``lvs`` checks passed on the final GDS
(``signoff run signoff/loop_filter_front.toml -D build=<build folder> --only drc,lvs -j 4``)::

    PASS  lvs          7 of 7 items passed, 415 s
    PASS  drc          3 of 3 items passed, 1636 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
            note: 83425 markers lie in 13 rules that stock blocks break too, and are not judged

Run r18 had 82,497 such markers in 14 rules on its windows. Of the 36,677 decaps,
about 10,900 lie in 167 of the 180 windows that the deck checked. LVS traces metal and vias
to the cells' pins, supplies included. It extracts no device, so it does not tell a
DECAP cell from any other kit cell. The same flow built on the r18 layout, before
the spare cells were merged, also passed ``lvs``.

Unchecked
---------

The kit has no Liberty view of the DECAP cells, so their capacitance and leakage
are in no timing, power or IR drop figure, and no measurement shows what they give
against supply noise. The layout was not given a whole sign-off run and its views
were not written, so it was not seen whether the sign-off's ``placement`` and
``record`` checks count the decaps among the cells.
