r01: first placement of the full design
=======================================

The first complete RTL was synthesized at SS and placed at 1.0 GHz with scan
flops, clock gates, 5% derate and 30 ps uncertainty in. It reached placement
with 141,295 cells at 57.3% utilization and missed setup by 20 ps:

::

    standard cells                   141295
    worst setup slack (ps)            -20.1
    total negative slack (ps)        -729.8
    stall_q worst slack (ps)          143.1

    module                   slack  failing
    u_hpass                  -20.1       28
    u_lmcs                   -19.9       20
    u_vpass                  -15.6       33

The failing paths sat inside the luma edge filters (decision to filtered value)
and the inverse-mapping multiply, all within 2% of the period, so the
microarchitecture was kept. The cell count was the finding: 124,141 cells at
synthesis against the plan's 50,000, of which the two luma edge filters took
about 25,000 each, because each filtered all four lines of an edge in one cycle
and so was busy only half of every two-cycle slot.

The fix followed the plan's own figure of two filter lines a cycle: the luma
filters were time-shared over the two cycles of a slot, and one chroma filter
per direction took Cb and Cr in turn (run r02).

Not checked in this run: equivalence, hold, and any routed figure.
