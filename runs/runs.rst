Runs
====

One row for each run that decided something, with its record below the table.
Slack is at the SS corner with 5% derate and 30 ps setup uncertainty, before
the clock tree (ideal clocks). Hold, routing overflow and DRC are not measured
before routing, so those columns stay empty until a routed run exists.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, synthesis / placed
     - Cell area (um2)
   * - r01
     - first complete RTL, uncommitted snapshot just before commit 1381208
     - placement
     - -20.1
     - -729.8
     - not measured
     - not measured
     - not measured
     - 124,141 / 141,295
     - 21,304
   * - r02
     - commit 3a2df08
     - placement
     - +11.4
     - 0.0
     - not measured
     - not measured
     - not measured
     - 109,614 / 122,169
     - 18,382
   * - r03
     - commit 0e76172, CI run from a clean clone
     - placement
     - +11.1
     - 0.0
     - not measured
     - not measured
     - not measured
     - 106,937 / 119,669
     - 18,221
   * - r04
     - commit 3a2df08 (the placed database of r02)
     - global route
     - -1,290.6
     - not measured
     - -41.4
     - 7,105 edges
     - not routed
     - 109,614 / 129,300
     - not measured
   * - r05
     - commit a91474c
     - global route
     - -11.3
     - not measured
     - -14.9
     - 1,938 edges
     - not routed
     - 106,937 / 125,951
     - 18,933
   * - r06
     - commit 0c723eb with the placement change of this run
     - global route
     - -20.8
     - not measured
     - -27.6
     - 900 edges
     - not routed
     - 106,937 / 118,487
     - not measured
   * - r07
     - netlist of commit 5154571 with trial floorplans
     - global route
     - -0.2 (global route)
     - not measured
     - -6.9 (global route)
     - 367 edges at the platform's reserve, 22 at 0.15
     - not routed
     - 106,947 / 119,255
     - not measured
   * - r08
     - commits 813a036 and 99e84b7
     - detailed route, GDS, whole sign-off on the first
     - +21.6 and +27.2 (flow's extraction)
     - 0.0
     - +2.6 and +3.0 (flow's extraction)
     - 22 and 11 edges at 0.15
     - 8 and 0 router markers; 319 DRC markers (M7 width)
     - 106,947 / 120,133
     - not measured
   * - r09
     - commit 600c6d8
     - GDS and whole sign-off run
     - +18.9 (sign-off)
     - 0.0
     - +2.3 (sign-off)
     - 43 edges at 0.15, one or two tracks
     - 0 router markers; DRC clean on the sampled windows
     - 106,947 / 120,007
     - 19,338
   * - r10
     - commit b3c703b
     - equivalence of the placed and routed netlists, every x of the reference free
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 106,947 / 120,007
     - not measured
   * - r11
     - commit b3c703b, flow of commits 2c0e3a5 to 717e2e8
     - routed layout (flow's extraction); IR drop by sign-off on the r09 layout
     - +19.3 (flow's extraction)
     - 0.0
     - +6.1 (flow's extraction)
     - 0 edges at 0.10 (M2 at 0.20)
     - 0 router markers
     - 106,947 / 119,092
     - not measured
   * - r12
     - commit 600c6d8 (the layout of r09), views of commits 4401be8 to 423e6b0
     - hand-off views and their read-back
     - +15.2 (view SDC at SS, layout tool)
     - not measured
     - +2.2 (view SDC at FF, layout tool)
     - not measured
     - not measured
     - 106,947 / 120,007
     - not measured
   * - r13
     - commit b3c703b, flow of commit 717e2e8
     - whole sign-off started, cut off by a machine stop after 13 checks, no verdict
     - +19.3 (flow's extraction)
     - 0.0
     - +6.1 (flow's extraction)
     - 0 edges
     - 0 router markers
     - 106,937 / 119,092
     - not measured
   * - r14
     - commit b3c703b, flow of commit ed99663
     - whole sign-off, SIGNOFF PASS
     - +32.9 (sign-off)
     - 0.0
     - +7.5 (sign-off)
     - 0 edges at 0.10 (M2 at 0.20)
     - 0 router markers; DRC clean on the sampled windows
     - 106,937 / 119,154
     - 18,951
   * - r15
     - commit f96fad7 (the layout of r14), scripts of commit c7fbccf
     - views timed in the layout tool and in OpenROAD, port by port
     - +17.2 (view SDC at SS, layout tool), +26.8 (OpenROAD)
     - not measured
     - +7.6 (view SDC at FF, both timers)
     - not measured
     - not measured
     - 106,937 / 119,154
     - 18,951
   * - r16
     - commit b3c703b, tree stage of commit f96fad7 with trials
     - clock tree, hold classes read path by path; route of the trials
     - +11.6 (tree stage, estimated)
     - 0.0
     - +5.8 (tree stage, estimated)
     - 2 edges in the trials
     - not measured
     - 106,937 / 119,154
     - not measured
   * - r17
     - commit b3c703b, flow of commit 6eacc3b (ECO stage)
     - whole sign-off, SIGNOFF PASS
     - +36.6 (sign-off)
     - 0.0
     - +0.1 (sign-off)
     - 0 edges at 0.10 (M2 at 0.20)
     - 0 router markers; DRC clean on the sampled windows
     - 109,411 / 122,351
     - 18,707
   * - r18
     - commit b3c703b, flow of commit 61b1b0c (channel for each unit, 15 ps crossing tolerance, tree roots)
     - whole sign-off, SIGNOFF PASS
     - +24.8 (sign-off)
     - 0.0
     - +4.1 (sign-off)
     - 4 edges one track over at 0.10 (M2 at 0.20)
     - 0 router markers; DRC clean on the sampled windows
     - 106,021 / 121,161
     - 18,878
   * - decap
     - commit b3c703b (netlist of r18), flow of commit bac698c (spare cells, decoupling fill)
     - final stage; sign-off drc and lvs only, both PASS
     - +23.3 (flow, extracted)
     - 0.0
     - +8.1 (flow, extracted, FF)
     - 2 edges one track over at 0.10 (M2 at 0.20)
     - 0 router markers; DRC clean on the sampled windows
     - 106,021 / 121,087 and 1,278 spare
     - 19,027
   * - metal-eco-trial
     - commit b3c703b (netlist of r18), layout of commit 482b7ae changed by
       ``runs/metal-eco-trial.edits``
     - metal-only ECO; equivalence, base-layer check, sign-off drc and lvs, all PASS
     - +23.3 (flow, extracted)
     - 0.0
     - +8.1 (flow, extracted, FF)
     - not measured (15 nets routed again)
     - 0 router markers; DRC clean on the sampled windows
     - as the base, with 6 spare inverters in use
     - as the base

   * - r19
     - commit b3c703b, flow of commit 482b7ae (spare cells, decoupling fill, SRAM-input hold floor)
     - whole sign-off, SIGNOFF PASS (record in r20's)
     - +27.3 (sign-off)
     - 0.0
     - +5.3 (sign-off)
     - 2 edges one track over at 0.10 (M2 at 0.20)
     - 0 router markers; DRC clean on the sampled windows
     - 106,021 / 121,087 and 1,278 spare
     - 19,027 (spare cells included)
   * - r20
     - commit b3c703b, flow of commit 29c6dff (as r19, with the ECO threshold step)
     - whole sign-off, SIGNOFF PASS
     - +25.4 (sign-off)
     - 0.0
     - +5.3 (sign-off)
     - 2 edges one track over at 0.10 (M2 at 0.20)
     - 0 router markers; DRC clean on the sampled windows
     - 106,021 / 121,087 and 1,278 spare
     - 19,027 (spare cells included)
   * - r21
     - commit b3c703b, flow of commit d0384d7 (r20 with slow clock drivers sized up in the ECO stage)
     - ECO stage and clock report only
     - +23.0 (flow, extracted)
     - 0.0
     - +8.0 (flow, extracted, FF)
     - as r20
     - 0 router markers
     - as r20
     - as r20
   * - r22
     - commit b3c703b, flow of commit c363a9b (SRAM clock buffers fed by buffers of their own)
     - whole sign-off, SIGNOFF FAIL: each feed net had its buffer's name, so the sign-off's netlist reader stopped (rtl, structure, crossings, equiv, power, ir, gatesim) and the feed nets had no parasitics; record in ``runs/macro-clock-feeds.rst``
     - +4.6 (sign-off, into L0's write data, with the feed nets unextracted)
     - 0.0
     - +4.2 (sign-off, FF)
     - 1 edge one track over
     - 0 router markers; DRC clean on the sampled windows
     - 106,021 / 121,087 and 1,278 spare
     - 18,822 (sign-off)
   * - r23
     - commit b3c703b, flow of commit bfd5123 (as r22, feed nets named apart from their buffers)
     - whole sign-off, SIGNOFF PASS; release run SIGNOFF PASS (release 1.3.1)
     - +23.4 (sign-off)
     - 0.0
     - +4.2 (sign-off, FF)
     - 1 edge one track over (2 after the setup repair)
     - 0 router markers; DRC clean on the sampled windows
     - 106,021 / 121,087 and 1,278 spare
     - 18,822 (sign-off, spare cells included)
   * - r24
     - commit b3c703b with the patches of ``eco/dbf_disable`` (commit 0dde76b); base flow as r23, metal-only change of 30 spare cells
     - whole sign-off of both configurations, SIGNOFF PASS each (28 and 29 checks); release run SIGNOFF PASS (30 checks, record 17 of 17); release 1.4
     - +23.4 (sign-off)
     - 0.0
     - +4.2 (sign-off, FF)
     - as r23; the change left 0 router markers
     - DRC clean on the default draw and on the draws of seeds 2 to 10
     - 106,830 (patched RTL) / 121,087 and 1,278 spare, 30 of them in use
     - 18,822 (sign-off, spare cells included)
   * - r25
     - RTL of commit b3c703b, flow of commit 4007055, functional clocks at 909 and 1,818 ps
     - first trial of the 1.1 GHz grade, routed; sign-off timing only
     - +20.1 (sign-off; +10.7 at placement)
     - 0.0
     - +5.3 (sign-off, FF)
     - 1 edge one track over (3 after the setup repair)
     - 0 router markers; DRC not run
     - 107,367 / 120,878 and 1,224 spare
     - 18,319 (placed, spare cells apart)
   * - r26
     - commit cd1051a (``CTRL.dbf_disable`` in the RTL), layout of commit 6bed5d2 at 909 ps
     - whole sign-off, SIGNOFF PASS (28 checks); hold floor derived again on it
     - +20.2 (sign-off)
     - 0.0
     - +4.2 (sign-off, FF)
     - 1 edge one track over (1 after the setup repair)
     - 0 router markers; DRC clean on the default draw
     - 107,450 / 120,916 and 1,332 spare
     - 18,954 (sign-off, spare cells included)
   * - r27
     - commit cd1051a RTL, layout of commit abcfdf3 (registers' hold floor 8.2 ps)
     - whole sign-off, SIGNOFF PASS (28 checks); release run SIGNOFF PASS (29 checks, record 17 of 17); release 1.5
     - +20.2 (sign-off)
     - 0.0
     - +6.4 (sign-off, FF)
     - 1 edge one track over (1 after the setup repair)
     - 0 router markers; DRC clean on the default draw and the seed 2 draw
     - 107,450 / 120,916 and 1,332 spare
     - 18,969 (sign-off, spare cells included)
   * - r28
     - commit aadebc3 (residual clip and 7-bit QP codes in the RTL), layout of the same commit at 909 ps
     - whole sign-off, SIGNOFF FAIL on the design check alone (14 bench runs, at most 12); every other check passed
     - +19.7 (sign-off)
     - 0.0
     - +6.8 (sign-off, FF)
     - 1 edge one track over (1 after the setup repair)
     - 0 router markers; DRC clean on the default draw
     - 106,227 / 120,020 and 1,332 spare
     - 18,751 (sign-off, spare cells included)
   * - r29
     - commit f5ba261 (the new pictures in two of the 12 bench runs), layout of commit aadebc3
     - whole sign-off, SIGNOFF PASS (28 checks); release 1.6
     - +19.7 (sign-off)
     - 0.0
     - +6.8 (sign-off, FF)
     - 1 edge one track over (1 after the setup repair)
     - 0 router markers; DRC clean on the default draw and the seed 2 draw
     - 106,227 / 120,020 and 1,332 spare
     - 18,751 (sign-off, spare cells included)

Each run's record is the document of the same name in this folder ("r01: first
placement of the full design" and so on); run r13, which gave no verdict, is
described in the record of r14.
