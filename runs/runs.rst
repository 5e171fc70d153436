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

Each run's record is the document of the same name in this folder ("r01: first
placement of the full design" and so on).
