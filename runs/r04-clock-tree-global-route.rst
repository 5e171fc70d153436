r04: first clock tree and global route
======================================

The placed database of r02 (commit 3a2df08) went through the clock tree and
global routing.

Clock tree
----------

The tree was first built on the gated nets alone, with every clock gate's
output named to the tree builder. clk then got only 351 sinks on its own tree,
and each of the 170 gated nets got a separate tree, unbalanced against the rest
(51 to 59 ps of latency against 250 ps). The tree is therefore built from the
clock ports, through every gate, and the script checks that every gated net got
a tree. The SRAM clock pins are parked before the tree and each is then driven
by its own buffer from the ungated part of the clk tree. With ICGx1 clock gates
and small buffers the deepest register sat 399 ps from the port, so the gates
were swapped for ICGx2 and the tree builder kept to x8 buffers and larger.

::

    Clock latency at SS, rising edge, without derates (estimated wires)
    clock      sinks  macros  min (ps) mean (ps)  max (ps) skew (ps)
    clk        21070      10     269.9     309.2     333.8      63.9
    axi_clk      864       0     304.1     308.5     316.7      12.6

=========  ==================  ================  =======
Corner     Setup WNS clk, axi  Hold clk, axi     TNS
=========  ==================  ================  =======
SS         +11.2, +111.4 ps    +14.5, +26.0 ps   0
FF         +231.5, +266.9 ps   +5.3, +5.0 ps     0
=========  ==================  ================  =======

Insertion delay (at most 350 ps) and skew (at most 80 ps) are met on
estimated wires. Hold repair added 5,795 buffers, and the cell count rose from
122,169 to 129,300. Equivalence was not run again after the clock-gate swap.

Global route
------------

Global routing overflowed on 7,105 gcell edges, and setup at the global-route
estimate fell to -1,290.6 ps, so detailed routing was not started. Almost all
of the overflow is horizontal, in the strip from x = 120 to 160 um over the full
height of the core. That strip is the column of the edge store (x 130.5 to
150.8 um, y 2.2 to 168.8 um) and C2 above it (y 205.2 to 289.2 um). The macros
block M1 to M4, so east-west wires cross the column only on M6, which the power
straps share, or through the 36 um gap between the two macros. The placer puts
connected logic on both sides of the column and the nets detour round it (one
net that spans 25.5 um is routed over 217.7 um).

============================================  =========  ============
Try                                           Overflow   Worst setup
============================================  =========  ============
layer adjustment 0.25                         7,105      -1,290.6 ps
layer adjustment 0.10                         66         -679 ps
routability-driven placement                  unchanged  unchanged
repair at global route                        8,808      -517.7 ps
============================================  =========  ============

The cause is the floorplan, not the router's settings: the edge store and C2
form a wall across the core. The next run moves the edge store out of the
middle of the core.
