r10: equivalence with every x of the reference free
====================================================

The equivalence job used to let an x of the reference take any value, because
the RTL before commit b3c703b read past the end of the line-buffer word in the
horizontal pass (``lb_word``, slot 3 of three) and of the saved scales in the
chroma unit (``saved_scales``, source 3 of three). Commit b3c703b already
selects both with explicit cases that name the three legal slots and fall back
to slot 0. Slot 3 is never issued, because a line-buffer word holds slots 0 to
2 only, and source 3 takes the table scale before the saved one is looked at.
The frozen RTL was therefore left unchanged, and the job now runs with the x
free, so the netlist must agree whatever value an x of the reference takes.

The reference of the frozen RTL holds no index past the end of either word. It
still has an x at the register read of ``lff_axi_regs`` for indexes above field
56, which the compare with 56 masks, and in the unused arms of some register
muxes. All runs used 4 threads on the frozen RTL.

::

    place: 120007 cells, utilization 56.2%, WNS 14.4 ps, TNS 0.0 ps, stall_q slack 160.8 ps
    equivalence check: writing the reference of loop_filter_front
    equivalence check: copying build/rtl-dev/place/loop_filter_front.v without scan_out
    equivalence check: proving build/rtl-dev/place/loop_filter_front.v equal to the RTL
    equivalence check: PASS

==============================  =====================  =====================
Netlist                         x any value (r09)      x free (this run)
==============================  =====================  =====================
placed, ``make equivalence``    proved                 proved
routed netlist of r09           proved                 proved in 1 min 43 s
==============================  =====================  =====================

The checker dropped 9,023 instances of the placed netlist, all of them tap
cells, which have no outputs. The routed netlist of r09 was copied from the
views and proved with the stages of the same synthesis.

The bench (9 passed, 0 failed), the four-state reset check (``XCHECK PASS``)
and the sign-off command's design and bench checks (14 of 14 and 13 of 13
items) passed on the same RTL, with ``luma_per_lane_cycle`` 1.0002, a picture
gap of 426 cycles and a scale latency of 4 cycles.

Not seen to fail: a reference with the saved-scale default set to x, against
the placed netlist, was meant to show that the job now catches an x that
reaches an output. The checker had no answer after 21 minutes and the run was
stopped, so it is not yet shown that the job fails on such an x. The job's
failure on a placed netlist with one gate changed is in the list of own checks.
