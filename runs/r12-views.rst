r12: stand-alone views of run r09 and their read-back
=======================================================

The hand-off views were rebuilt from the routed layout of run r09 and read back
by ``make check-views``. The run used a copy of the r09 build
(``build/views-dev``, every stage's inputs unchanged, so only the views were
redone) with ``make views check-views BUILD=build/views-dev THREADS=4`` on
commits 4401be8 to 423e6b0. The views take about 40 s a corner and the
read-back about 40 s.

Stand-alone constraints
-----------------------

The view SDC of r09 was the functional SDC with the driving cell taken out. It
still sourced the sign-off command's helper for its port budgets, so it read
only on a machine with that installation, and there was no view of the shift
mode. Each view session now writes the SDC of both modes with every budget as
a number against its clock port.

The first try added the reference register's clock arrival to each budget
(late for input ``-max``, early for input ``-min``, and the other way round for
outputs). Inputs then agreed with the flow's own constraints to 0.04 ps, but
every output was off by a constant for each clock: 14.0 ps on ``clk`` and
27.5 ps on ``axi_clk`` at SS. The timer's path report shows why::

    1244.05   clock reconvergence pessimism        13.98
     844.05   output external delay              -400.00

An output check against a ``-reference_pin`` is credited with the pessimism of
the clock path that the reference register shares with the launching register,
which a plain number never gets. The credit is therefore measured on each
output's worst path and taken off its number. It is not the same for every
launching register: at FF ``out_valid``, ``rec_ready`` and ``edge_ready`` share
16.1 ps and the other ``clk`` outputs 10.4 ps, so those ports get a line of
their own. Inputs get no such credit.

=====================================  ==================================  ==================================
Item                                   r09 views                           r12 views
=====================================  ==================================  ==================================
Budgets                                sourced from the sign-off helper    numbers against the clock ports
Modes                                  ``func`` only                       ``func`` and ``shift``
Corners                                one file, from the SS session       one file a corner and mode
Worst port-slack difference from the   not checked                         0.07 ps (SS), 0.02 (TT), 0.08 (FF)
flow's own constraints, ``func``
GDS in the views folder                no (final stage only)               copied
=====================================  ==================================  ==================================

What the model holds
--------------------

The model and the routed netlist were timed with the same plain constraints:
both clocks at their periods, no port delay, driver, uncertainty or case
analysis, and 10 fF on every output. Input setup and hold of the model came out
up to 30.1 ps above the block's (``out_ready`` at SS). With the derates of the
functional SDC applied to the block they agree to 0.01 ps, so the layout tool's
timing model carries the block's derates in its input checks. Its clock-to-output
arcs do not: against the derated block they differ by 21 to 38 ps, and against the
block without derates by at most 0.88 ps. The check compares each figure with the
block in the state that the model holds.

Results
-------

::

    check_views: 15 of 15 views present
    check_views: netlist macros fakeram7_256x256 9, fakeram7_2048x39 1
    check_views: note: GDS cell fakeram7_256x256 is empty, placed as an abstract
    check_views: GDS top loop_filter_front, 293.490 x 293.490 um, 273 distinct cells placed, ...
    check_views: all views read back and agree with the block

=======  ======================  =====  ==========  ==========  ===============  ================
Corner   Figure                  Ports  Model (ps)  Block (ps)  Worst diff (ps)  Port
=======  ======================  =====  ==========  ==========  ===============  ================
SS       input setup             520    145.3       145.3       -0.01            axi_araddr[5]
SS       input hold              520    221.0       221.0       0.19             axi_rready
SS       clock to output, max    300    778.6       778.2       0.88             out_data[179]
SS       clock to output, min    300    430.8       431.0       -0.57            out_data[241]
FF       input setup             520    64.3        64.3        0.01             axi_wdata[20]
FF       input hold              520    175.1       175.1       0.06             axi_rready
FF       clock to output, max    300    462.3       462.0       0.48             out_data[193]
FF       clock to output, min    300    269.7       269.8       -0.32            out_data[241]
=======  ======================  =====  ==========  ==========  ===============  ================

Model and block columns give the worst port of each figure. The tolerances are
2 ps between model and block and 0.5 ps between the stand-alone and the flow's
own constraints.

The functional SDC of SS was also read by OpenROAD itself, with the kit's LEF and
Liberty, the view netlist and the SS SPEF as its only inputs and no sign-off
entry on the search path. It read without error and gave a worst setup slack of
15.3 ps and a worst hold slack of 13.1 ps, against 15.2 and 13.1 ps in the layout
tool.

Seen to fail
------------

The same check ran on a views folder with three faults: the FF Liberty under the
SS name, the functional TT SDC of r09 (which sources the helper), and the shift
FF SDC removed. It failed with 11 faults, among them::

    check_views: FAIL view build/views-dev/views-bad/loop_filter_front_shift_ff.sdc is missing or empty
    check_views: FAIL loop_filter_front_func_tt.sdc does not stand alone: it matches '/opt/'
    Error: ... loop_filter_front_func_tt.sdc does not read: ... the constraints source /opt/signoff/sdc.tcl
    check_views: FAIL ss: input setup of the model differs from the block by -90.85 ps at out_ready (tolerance 2.0 ps)
    check_views: FAIL ss: clock to output, max of the model differs from the block by -317.77 ps at rec_ready (tolerance 2.0 ps)
    check_views: 11 checks failed

Not checked
-----------

- The TT model is read, but not compared with the block.
- The shift SDC is read without parasitics. Nothing compares its budgets with
  the flow's, because the flow's own port slacks are recorded in functional
  mode only.
- OpenROAD and the layout tool give port slacks up to 15.4 ps apart under the
  same SDC, and 32 port figures are timed in one and not in the other. The
  check compares only within the layout tool.
- The kit has no layout of the SRAM macros, so their GDS cells are empty and
  only their placement is checked.
- ``scan_in[n]`` and ``scan_out[n]`` are not at the same height: the abstract
  puts ``scan_in`` at 201.7 to 203.1 um and ``scan_out`` at 191.2 to 192.7 um,
  about 10.5 um lower.
