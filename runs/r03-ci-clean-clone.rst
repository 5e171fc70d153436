r03: CI from a clean clone
==========================

The CI script ran from a fresh clone of commit 0e76172 with an empty HOME:
model tests, the sign-off command's lock, design, bench and mutant checks, the
bench with assertions, synthesis, floorplan, grid, scan and placement, the
floorplan and scan check, equivalence of the placed netlist, the early
sign-off run and the four-state reset check. The RTL differs from r02 only in
the explicit slot and scale selects, which removed two reads past the end of a
word; synthesis gave 106,937 cells.

::

    standard cells                   119669
    utilization (%)                    56.2
    SLVT share (%)                     10.5
    worst setup slack (ps)             11.1
    total negative slack (ps)           0.0
    stall_q worst slack (ps)          176.0

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        13 of 13 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 412 s
    equivalence: proved equal (exit 0), from the state after both resets

    early run on the placed DEF:
    PASS  placement    2 of 2 items passed, 29 s
    PASS  exceptions   3 of 3 items passed, 454 s
    PASS  constrained  19 of 19 items passed, 456 s
    PASS  sdc          21 of 21 items passed, 457 s

The whole CI script took 18 minutes on the 15-core machine.

The equivalence check is proved from the state after both resets, not from
power-up. Hold, the clock tree and routing were not run.
