Own checks seen to fail
=======================

Every check that the project writes was run once on a bad input and failed.
The sign-off command's own checks are not listed here.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - model tests
     - a flipped bit in an expected stream, a missing case file, overlapping
       edges, machines without drain step 2, with all saved contexts copied
       back, and with the old inverse-mapping index rule
     - each test failed
   * - testbench
     - a behavioural stand-in of the block with one planted fault at a time:
       AXI ready in reset, input ready after an ``out_ready`` drop, no SLVERR
       during a pending commit, the read and write meeting rule, the first
       cycle after reset, an extra beat, a wrong picture-end flag, ``bvalid``
       dropped early, a throughput loss; corrupted and shortened case files
     - every fault failed its run, naming the beat and the field
   * - slot-table assertions
     - two real U2 conflicts during bring-up
     - both fired
   * - four-state reset check
     - an X on ``rec_ready``
     - failed
   * - flow checks up to placement
     - an unconstrained endpoint, a constraint pattern that matches nothing, a
       macro off its legal place, an unconnected supply pin
     - the flow stopped
   * - floorplan and scan check
     - utilization off 53%, a moved pin, a broken chain, a cell in a macro
       halo, a wrong macro orientation, a signal layer above M7, an SLVT bar
       lowered to 5% (the placed design has 11.4%)
     - each failed
   * - SLVT share at synthesis
     - the bar lowered to 5% (synthesis gives 11.1%)
     - synthesis stopped
   * - clock report
     - the placed database, which has no clock tree; the routed layout of
       run r08 (clk 379.9 ps after its port); a stall register name that
       matches nothing
     - six failures (no tree, 13.7 ns insertion delay); insertion delay over
       350 ps; the report stopped
   * - route stage
     - the global route of run r09's first try, 43 edges over the reserve
       against a limit of 40
     - the stage stopped before detailed routing
   * - hand-off views
     - a database without routes
     - the stage stopped with no view written
   * - views read-back
     - a views folder with the FF Liberty under the SS name, a functional SDC
       that sources the sign-off helper, and one SDC removed (run r12); the
       first views of the r14 layout, whose constraints gave ``out_valid``
       5.28 ps less hold slack at FF than the flow's
     - 11 faults, among them each of the three; the r14 views failed at
       ``out_valid``
   * - scan flush
     - a chain cut, two chains crossed, a chain shortened by a loop
     - the run failed each time
   * - scan pin heights (floorplan check)
     - the placement of run r14, whose ``scan_out`` pins stand 10.4 um below
       their ``scan_in`` pins
     - failed on every chain
   * - ECO stage and its planted-fault check
     - the planted copy of run r17 before the ECO stage: five hold buffers
       removed and a setup path slowed by 29.6 ps
     - the stage listed 7 violating ends; the check failed all six faults
       before the stage ran and passed them after
   * - ECO stage, shift-mode report
     - the routed layout of run r17 before the ECO stage, given as the
       stage's output
     - stopped with 1,329 violations (484 hold ends at SS, 842 at FF, 3 slews)
   * - power grid step
     - a disconnected grid and a bump that reaches no strap
     - the step stopped
   * - equivalence job
     - a placed netlist with one gate changed
     - not equivalent
   * - hold-offset comparison
     - a truncated ``sta.tsv``, a slack line cut within its fields, an end
       missing from the flow's side, a missing file (``runs/hold-offsets.rst``);
       and, unplanned, the r18 path reports with an inter-clock uncertainty
       line it did not read
     - each stopped
   * - clock tree by level
     - a missing database, and the placed database, whose clock port drives
       its registers with no tree between
     - failed
   * - routability reading (``make congestion``)
     - a missing database
     - failed
   * - ECO planted-fault check, planting
     - the record run of r18, where one planted end read +2.2 ps once routed;
       then the mended planting on r18's layout with at least nine misses
       asked of eight removed buffers
     - the check failed on the unplanted end; the planting stopped
   * - base-layer check (``make check-base-layers``) against the digest of
       release 1.3.1
     - a copy of r23's GDS with one INVx1 instance moved by one site; one with
       a box added on the active layer of NAND2x1; one with ten instances
       moved and an active box in a via cell; a missing digest, GDS and layer
       map, a broken layer map, a GDS with an unnamed layer, an unparsable
       digest line, another database unit and another top cell
     - failed on each, naming the cell, the layer or the 20 um tile that
       differs (3, 1 and 218 digest lines); r23's GDS, a second stream of it,
       a copy with its shapes cut and its instances reordered, and the r23
       metal-only trial passed. The DEF half of the earlier check, seen to
       fail on r18's planted faults, is retired, since the sign-off's
       ``frozen`` check compares the databases
   * - metal-only ECO (``make metal-eco``)
     - edit lists with a ``move`` line and with a pin connected to VDD; on a
       copy of r18's layout, an edit that takes a hold buffer out of the path
       to ``u_tables.pivot[83]``
     - each list was refused before any change; the timing step failed on the
       path at FF (+1.7 ps hold) in both modes
   * - spare cells (``make spare-check``)
     - the first spare layout, whose insertion kept out of every pin channel;
       the same with ``SPARE_REACH=20``
     - failed on 719 registers with no group within 40 um (worst 107.9 um) and
       on three groups in a keep-out; with the lower reach on 5,707 registers
   * - spare cells at overflowing edges (``make overflow-spares``)
     - the first spare layout with a clearance of 12 um
     - failed on the edge at L5's south-west corner, 10.9 um from group 27
   * - spare cells' power (``scripts/spare_power.py``)
     - r18's power table, which holds no spare cell
     - stopped
   * - scan flush, spare flops
     - a layout with 142 spare flops, before the count left them out
     - failed on the flop count (22,066 against 21,924 on the chains)
   * - decap step and final count
     - r18's ECO database without decaps; a decap with its VDD pin loose; rows
       already filled; a fill command that places nothing
     - each stopped
   * - SRAM-input hold floor
     - the ECO stage with the clock's own hold uncertainty given as 10 ps
     - stopped, since every macro input lost 9.3 ps rather than 7.3 ps
