Scan flush of the placed netlist
================================

The placed block holds 21,924 scan flops on 16 chains, stitched by location after
the first global placement. Chains 0 to 14 run on ``clk`` and chain 15 on
``axi_clk``. ``make scan-flush`` shifts patterns through all 16 chains of a
gate-level netlist at once and checks every bit that leaves ``scan_out``.

Running it
----------

From the project root::

    make scan-flush
    make scan-flush SCAN_NETLIST=build/flow/route/loop_filter_front.v

``SCAN_NETLIST`` defaults to the placed netlist. The log is ``flush.log`` in a
folder under ``build/scan/`` named after the netlist's path, and its last line
is ``N passed, M failed`` with one count for each chain. A run takes about 5 s.

The netlist runs in the four-state simulator without specify blocks, so every
flop starts at x and no delay is modelled. ``scripts/scan_cells.py`` writes the
cell models for the masters that the netlist uses, taken at run time from the
platform's Verilog models (``$FLOW_HOME/platforms/asap7/verilog/stdcell``). These
exist for the R flavour only, so each L and SL master is a copy renamed from R.
The clock gate and the SRAM macros take the project's own models in ``rtl/sim/``.

The testbench ``lff_scan_tb`` holds ``scan_en`` at 1 and runs both clocks at the
shift rate of 200 MHz with aligned edges. After 4 cycles of reset it goes through
these phases:

1. It shifts zeros for 2,048 cycles (``+limit``), after which every ``scan_out``
   must be 0 or 1.
2. It shifts a single one. A chain's length is the cycle in which the one reaches
   ``scan_out``, and its inversion is the value seen there.
3. It shifts a walking one, a walking zero and as many random bits as the longest
   chain holds, then drains them. Every ``scan_out`` bit is compared with the bit
   that entered its chain one chain length earlier. The walking bit enters each
   chain in a different cycle, so two crossed chains cannot agree.

A chain fails when its ``scan_out`` stays unknown, when the one never arrives,
when its length is zero, when it does not invert exactly for an odd length
(every SDFH inverts), or when any pattern bit differs. The run also fails when the
sum of the lengths differs from the number of SDFH instances in the netlist.

The bench measures each chain rather than tracing it through the netlist,
because placement repair put inverter pairs between some QN pins and the next SI
(``rebuffer20311`` behind flop 235 of chain 3,
``u_hpass.u_luma_filter.g_line[0].u_line.line_s1[70]``). A trace that follows SI
and QN alone stops there.

Result
------

The placed netlist was rebuilt from the RTL of commit a91474c with
``make place BUILD=build/scan/flow THREADS=4`` (119,669 cells, netlist sha256
``4d455ab108b2``), because ``build/flow/place`` was older than two RTL files at
the time. Both netlists gave the same figures.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Inverts
     - Result
   * - 0 to 14
     - ``clk``
     - 1,404 each
     - no
     - passed
   * - 15
     - ``axi_clk``
     - 864
     - no
     - passed

The lengths agree with the chain report of the placement log. The end of the
log::

    scan: shifting 1468 pattern bits and draining 1404
    ...
    scan: the chains hold all 21924 scan flops of the netlist
    16 passed, 0 failed

Broken chains
-------------

Three scratch copies of the placed netlist in ``build/scan/broken/`` each had one
change to the SI connections. Every run failed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - ``cut``
     - SI of ``u_vpass.u_luma_filter.curve_q_s1[0][3]``, flop 701 of chain 7,
       left open
     - chain 7 failed (``scan_out is x after 2048 cycles of zeros``),
       15 passed, 1 failed
   * - ``cross``
     - SI of flop 501 of chain 3 (``u_hpass.window_block[1][80]``) swapped with
       SI of flop 501 of chain 4 (``u_vpass.v_luma[48]``)
     - chains 3 and 4 failed, 726 of 1,468 pattern bits differ in each
   * - ``loop``
     - SI of flops 101 and 106 of chain 3 (``u_input.s0_rec[323]`` and
       ``u_input.s0_rec[333]``) swapped, which closes five flops into a ring of
       their own
     - chain 3 measured 1,399 flops, inverting, and passed. The run failed on
       the count (``the netlist has 21924 scan flops but the chains hold 21919``)

Note that a ring cut out of a chain fails the run but names no chain, because
the shortened chain still shifts correctly.

Not checked
-----------

The routed netlist did not exist yet. The run has no delays, so shift timing,
the ``scan_en`` tree and hold on the chains are left to timing analysis in the
shift mode. Capture with ``scan_en`` at 0 is not exercised.
