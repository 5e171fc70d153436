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

Release 1.4: deblocking disable in metal
----------------------------------------

The plan of release 1.4 (``CTRL.dbf_disable``, made in metal on the base layers of
release 1.3.1) was reviewed before the work began (DR-20 to DR-23), and its section of
the specification was reviewed again before the netlist edits, by working the picture
boundaries, the stall, both resets, the spare cells' reach and the new paths' timing
through it (DR-24 to DR-31). The ECO's runs are those of its own sign-off
configuration, ``loop_filter_front_dbf_disable``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The three bench files are locked. A patch of the bench in the ECO's copy
       fails the lock check, or signs off a bench that the lock does not hold.
     - serious
     - The bench files stay as they are. The model takes the bit, new case
       files made by it give the new runs, and a check that case files cannot
       express goes into a bench of its own in ``eco/``.
     - the ECO configuration's lock, design and bench checks in CI
   * - DR-21
     - Two whole sign-offs, a further DRC draw and a release run in one pass
       take longer than a working day if run one after another, and each
       further DRC draw of 180 of 900 windows leaves most windows out.
     - serious
     - Both configurations run side by side. The changed layout is judged
       with the ECO's configuration before the recorded run, one further draw
       runs beside the release run, and every changed wire that no draw held
       is listed.
     - the recorded run's times (run record of release 1.4)
   * - DR-22
     - The GDS below M1 is streamed from the kit's cell layouts at each build,
       and neither ``frozen`` nor the DRC compares it with the released masks,
       so a changed cell layout would pass every check.
     - serious
     - The GDS half of the base-layer check stays, against a committed digest
       of release 1.3.1's layers below M1. Only the DEF half, which
       ``frozen`` repeats, is retired.
     - ``make check-base-layers`` on the rebuilt base and the changed GDS,
       seen to fail on a moved cell and an added active shape
   * - DR-23
     - Spare flops have ``SE`` and ``SI`` tied low. Left out of the chains,
       the active bit loads from shifting registers during shift and is
       unknown at capture, and a disable net stuck at 1 passes the flush.
     - serious
     - Both new registers join their chains in metal, the shadow bit in
       chain 15 and the active bit in chain 3, whose band holds it.
     - the scan flush of the changed netlist at the new chain lengths; shift
       timing of the new hops in ``make metal-eco``
   * - DR-24
     - The first block enters at the ``clk`` edge at which ``rst_n`` is first
       sampled low, and the next ``clk`` edge is an ``axi_clk`` edge. The core
       reset undoes the copy, while the AXI side takes the acknowledge and ends
       the request, so the commit reads as done and is lost.
     - serious
     - The specification gives both outcomes (lost, or pending when the next
       edge is not an ``axi_clk`` edge). The behaviour is that of release
       1.3.1 for every active register, and software commits again after
       every core reset, since the reset clears the picture size. The design
       is not changed.
     - not aimed at by a run: the resets runs do not place the reset at the
       copy edge in both phases
   * - DR-25
     - The specification said the copy is made when the first block is
       accepted in one place and when it enters stage 0 in another. With the
       edge beat accepted at cycle 10, a commit at 14 and the reconstruction
       beat at 20, the two readings give different pictures.
     - serious
     - One rule: the copy is made at the edge at which the first block enters
       stage 0 with both beats in, and a commit counts if it was written at an
       earlier ``clk`` edge.
     - ``test=stalls`` and ``test=resets`` runs of the ECO's new cases (stream
       skew at picture starts)
   * - DR-26
     - An AXI reset clears the request only at the second ``axi_clk`` edge
       after its pin is sampled low. A first block that enters before then
       takes the pending commit, against the row that said the commit is
       dropped.
     - minor
     - The row gives the window.
     - the ECO's resets run
   * - DR-27
     - A core reset with the bit set clears the active picture size, so the
       next picture needs a commit, and that commit copies the kept shadow bit
       again. The row said the next picture is deblocked.
     - serious
     - The row and the specification say that the commit copies the kept bit.
     - the ECO's resets run and the extra bench ``lff_dbf_tb``
   * - DR-28
     - The Spare cells section said that a flop taken into use is not
       scanned, while the change stitches both new registers into chains.
     - minor
     - The section says that a flop taken into use joins the chain of its
       clock and band.
     - the scan flush of the changed netlist
   * - DR-29
     - The Metal-only changes section described the two-layout base-layer
       check with its DEF half, which the script no longer has.
     - minor
     - The section describes the digest check.
     - ``make check-base-layers``
   * - DR-30
     - Only group 70 holds ``axi_clk`` spare flops, about 80 um from the
       ``CTRL`` fields and more than 40 um from 800 of the 864 ``axi_clk``
       registers, while the plan implied one near the AXI registers; the
       change also needs read-back gates and 30 cells, not two registers
       and twelve gates.
     - minor
     - The Spare cells and Deblocking disable sections give the facts; the
       read-back gates and the cell count are in the edit list and its record.
       ``make spare-check`` still measures the reach to any group, not to a
       flop of the register's own clock.
     - the edit table of the release 1.4 record
   * - DR-31
     - The metal-only script judges hold at +3 ps on every end, while the
       flow reads the SRAM inputs up to 5.9 ps optimistic, and six changed
       nets end at the edge store's write-data pins.
     - minor
     - Those ends have +89.9 ps or more at FF in the flow, far above the
       14.3 ps floor; the sign-off's timing on the changed layout judges them.
     - the ECO configuration's timing check

Release 1.5, the 1.1 GHz grade
------------------------------

The plan of release 1.5 (the grade's period, ``CTRL.dbf_disable`` taken into the RTL
and a new full-layer build that stays a drop-in for release 1.4's abstract) was
reviewed before the layout work and again on the first build of the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - The floorplan placed the pins by the netlist's connections. On the first
       build of the new RTL the pin check found 816 differences from release
       1.4's abstract (pins moved and the order of the sides changed), so the
       block was no longer a drop-in.
     - serious
     - The floorplan places every signal pin at its layer and place in a list
       written from release 1.4's abstract, and an own check compares the
       abstract of each build with that list.
     - ``make check-pins`` in ``make signoff``, seen to fail on an abstract
       with one pin moved by a track
   * - DR-33
     - A mask of the boundary strengths ahead of stage 0 would read the active
       bit of the picture before for the first block of each picture, since
       the active tables change at the edge that loads that block into
       stage 0. Two pictures sent back to back with the bit at 1 and 0 would
       each deblock one edge column wrongly.
     - serious
     - The input stage clears ``bs``, ``bs_cb`` and ``bs_cr`` of both edge
       fields after the stage 0 register, as release 1.4 did in metal.
     - ``test=stalls``, ``test=mapoff`` and ``test=resets`` with
       ``case=dbf_pictures``, and the extra bench ``lff_dbf_tb``
   * - DR-34
     - Spare flops took the clock of most registers near their group, so only
       one group (and in the first trial of this release none) held
       ``axi_clk`` flops, and the reach check counted any group (DR-30).
     - serious
     - Groups are added until every register has a spare flop of its own
       clock within the insertion reach, and ``make spare-check`` measures
       that reach per clock.
     - ``make spare-check`` in ``make signoff``, seen to fail on the previous
       flow's placement
   * - DR-35
     - The timing repair buffers data nets with clock inverters (CKINVDC). On
       the first build the last hop of chain 0 to ``scan_out[0]`` ran through
       one, and the floorplan check, which followed only BUF, HB and INV
       cells, reported the chain as unterminated.
     - minor
     - The chain check follows the same buffer and inverter families as the
       scan-enable tree step.
     - ``make check-final`` in ``make signoff``, and the scan flush of the
       routed netlist
   * - DR-36
     - Scaling the port budgets with the period would hand the chip 9% less
       time at every port, while the chip's own paths to the block do not
       speed up with it.
     - serious
     - The budgets stay in absolute time (reconstruction and output 400 ps,
       edge parameters 450 ps, AXI 1.1 ns), so the block's share of each port
       path shrinks by the full 91 ps; the port paths are timed as a class of
       their own from the first trial on.
     - the sign-off's ``sdc`` and ``slack`` checks, and the ``port`` row of
       the timing classes in the run record

Release 1.6, H.266 ranges
-------------------------

Release 1.5's data path was read again against ITU-T H.266 for the full range of
legal 10-bit input, and its documents for rules that were left open. The rows
below come from that reading and from the first sign-off of the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - The chroma scaling lanes took the magnitude of the whole 16-bit
       residual into the product with the scale. H.266 clips the residual to
       -1024..1023 first, so with scale 1024 a Cb prediction of 600 and a
       residual of -1500 gave 0 instead of 88, and a Cr prediction of 100 and
       a residual of 1500 gave 850 instead of 612.
     - serious
     - The lanes clip every residual to -1024..1023 ahead of the product,
       which also narrows the delay line and the multipliers to 11 bits. The
       specification's formula and the model clip in the same place.
     - ``test=scale`` (its last five pictures), the model's tests
   * - DR-38
     - The edge fields carried the QPs as 6-bit unsigned numbers, so QpY and
       QpC from -12 to -1 could not be sent. With every offset at +8 and an
       edge QP of -1 sent as 0, a luma step of 500 to 520 was filtered to
       500 500 501 503 | 517 519 520 520, where beta' is 0 and nothing changes.
     - serious
     - Each field holds a 7-bit QP code per component (the QP plus 64, 0 for
       bS 0) and one bit for bS 2, in the same 31 bits, so the edge beat stays
       64 bits and the edge store 39. The thresholds take qP unclamped.
     - ``test=lengths`` (its last six pictures), the model's tests
   * - DR-39
     - A decoder that codes the edge fields as for release 1.5 sends a bS of
       0 as a QP code of 0 only by chance, so most of its edges come out
       wrong, although the pins and the beat width are unchanged.
     - serious
     - The Interface document gives the new coding, and the integration notes
       list it as the one change that the decoder side must follow.
     - the Interface document's edge-beat table; every bench run, which the
       RTL of release 1.5 fails
   * - DR-40
     - The documents stated five rules two ways or left them open: the entry
       edge of a block, COMMIT written with 0 while a commit is pending,
       addresses whose two low bits are not 0, what software does after a
       core reset that keeps a commit pending, and the ``axi_clk`` edge at
       which an AXI reset drops a pending commit.
     - minor
     - Each rule has one wording, in the place where a reader looks for it,
       matching what the RTL does.
     - ``test=axi`` for COMMIT written with 0 while a commit is pending; the
       other four have no bench run of their own
   * - DR-41
     - The first sign-off of the new RTL failed its design check, since the
       two new bench runs made 14, and the sign-off takes at most 12.
     - minor
     - The new pictures end the ``scale`` and ``lengths`` cases, whose earlier
       pictures are unchanged.
     - the sign-off's ``design`` check
