Design review
=============

The plan of the loop-filter front end was reviewed against its requirements
before design work began, and again in a second round on the plan as written.
Each row below is a fault shown with a concrete failing case, the fix now in
the specification, and the bench run or layout run that covers it. Bench runs
are named by their plusargs (``test=...``). Severity is serious unless it says
minor.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two 32x32 CUs meet at x = 32 with lengths 7/7. The edge reads columns
       24 to 39, so block column 6 is final only when column 9 arrives, not at
       column 8.
     - serious
     - An edge is filtered when the block after its Q block arrives; windows
       and contexts hold three blocks (12 samples) in both directions.
     - ``test=lengths`` (every length pair at block, VPDU and CTU
       boundaries)
   * - DR-2
     - Holding two block rows of an 8K line needs 614,400 luma bits against
       393,216.
     - serious
     - Only the bottom block row of a CTU row (luma rows 124 to 127, chroma 62
       and 63) waits in the line buffer; the rows above finish inside the CTU
       row.
     - ``test=wide`` (7,680 x 136, every line-buffer word)
   * - DR-3
     - Bottom VPDUs finish 272 blocks and top VPDUs 240, so an output of one
       block a slot loses 16 blocks a VPDU or throttles to 0.970.
     - serious
     - The output sends a block in every cycle it can, two a slot; the
       specification derives the counts and the order.
     - ``test=workload`` (``luma_per_lane_cycle`` 1.0)
   * - DR-4
     - The last three block columns of a CTU row had no release.
     - serious
     - They stay in the vertical contexts and finish in the first three slots
       of each row of the next CTU row's first VPDUs, or in the drain.
     - ``test=stalls,case=sizes``, ``test=wide``
   * - DR-5
     - The kit's macro models OR each write into the stored word.
     - serious
     - The project's models overwrite and drive X when idle; they are named
       in the sign-off configuration.
     - every bench run, on RTL and netlists
   * - DR-6
     - A chroma edge with flat lines 0 and 1 and a textured line 3: decisions
       from lines 0 and 3 give the normal filter where the reference gives
       the strong one.
     - serious
     - Chroma decisions per 2-line segment, from lines 0 and 1.
     - ``test=scale`` (both edge directions)
   * - DR-7
     - A 128x128 inter CU with chroma residual uses the CU's neighbours for
       all four VPDUs.
     - serious
     - The ``ssrc`` field of a VPDU's first block selects its own neighbours
       or the scale of the VPDU to the left, above or above-left.
     - ``test=scale`` (128x128, 128x64 and 64x128 CUs)
   * - DR-8
     - A sink in reset holds ``out_ready`` low, ``stall_q`` closes every clock
       gate and gated flops never see the reset.
     - serious
     - Every clock-gate enable includes the registered reset, and
       ``stall_q`` is 0 in reset.
     - four-state X check with ``out_ready`` low through reset;
       ``test=resets``
   * - DR-9
     - Picture 2 switches size and tables while the last blocks of picture 1
       are still in the pipeline.
     - serious
     - The first block of a picture waits until the previous picture has
       been sent; the gap is measured.
     - ``test=stalls,case=sizes``, ``test=workload``
       (``picture_gap_cycles``)
   * - DR-10
     - A sink that waits for ``out_valid`` keeps ``out_ready`` low after
       reset and the block never produces anything.
     - serious
     - The interface requires ``out_ready`` not to wait for ``out_valid``;
       the bench's sink keeps and asserts that rule.
     - every bench run
   * - DR-11
     - A macro read in two consecutive cycles with a stall in the second
       overwrites the captured word that the held stage still needs.
     - serious
     - U0 and U1 are read only in phase 0; U2, read in both phases, has two
       capture registers selected by phase. No read is issued in a stall.
     - slot-table assertions in the memory unit, ``test=stalls`` with
       single-cycle drops
   * - DR-12
     - The ready outputs stay high in the cycle in which a reset pin first
       falls, and the beat accepted then is lost.
     - minor
     - A transfer in that cycle is discarded; the minimum reset lengths count
       from the next cycle.
     - ``test=resets``
   * - DR-13
     - The edge store (20.33 x 166.6 um, pins on one long edge) does not fit
       under a chroma macro in a 250 um core.
     - serious
     - The core is at least 262 um tall. The edge store now stands alone in
       the south-east corner, because under a chroma macro it formed a wall
       across the core that global routing could not cross (run r04).
     - the floorplan check, the early sign-off run, and global route
       (run r05)
   * - DR-14
     - With an own trunk, gated branches are not balanced against the macros
       and the stall register.
     - serious
     - The tree builder gets every gated net; gated and ungated branches are
       padded to one latency after the tree.
     - the clock report of every layout run (first routed run pending)
   * - DR-15
     - Chroma vertical-edge parameters were kept a block row.
     - minor
     - Decisions per 2-line segment remove the wait; the parameters live in
       the window.
     - covered by the DR-6 case in ``test=scale``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - In a 7,680-wide picture, the last VPDU's own 16 columns and the 3
       strip columns reach the horizontal pass in one VPDU, 19 x 16 blocks in
       256 slots, and a 1,928-wide picture's last VPDU releases 80 blocks in
       32 slots.
     - serious
     - The picture's last three columns stay in the vertical contexts like
       any VPDU boundary and finish in the next CTU row's first VPDUs or in
       the drain, so every VPDU row gives exactly ``w`` vertical outputs.
     - ``test=stalls,case=sizes`` (last VPDU widths 8 to 64), ``test=wide``
   * - DR-17
     - A last VPDU 8 samples wide revisits a horizontal context every 4
       cycles, before the filtered context is written back.
     - serious
     - The horizontal pass forwards a context still on its way back to the
       memory.
     - ``test=stalls,case=sizes`` (every last-VPDU width from 8 to 64)
   * - DR-18
     - A core reset while an edge beat waits at its port pairs the next
       reconstruction beat with the wrong edge beat, and the block position
       never reaches the picture end.
     - serious
     - The edge beat carries a picture-start bit; after a core reset each
       stream is discarded up to its picture-start beat.
     - ``test=resets``
   * - DR-19
     - Software rewrites half of the shadow tables for picture N+2 while the
       commit for N+1 is still pending, and N+1 is mapped with a mix.
     - serious
     - COMMIT reads as pending until the copy is done; shadow writes and a
       second commit are refused with SLVERR while it is pending.
     - ``test=axi``
