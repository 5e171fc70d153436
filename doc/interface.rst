Interface
=========

This section gives everything that is seen at the ports and registers of
``loop_filter_front``. It is written so that you can verify the block from
it. The function behind the ports is in the Loop-filter front end specification.

Ports
-----

=====================  =====  ======  =========  ===================================
Port                   Dir    Width   Clock      Edge of the block
=====================  =====  ======  =========  ===================================
``clk``                in     1       -          north-east corner
``rst_n``              in     1       clk        west
``axi_clk``            in     1       -          north-east corner, beside clk
``axi_rst_n``          in     1       axi_clk    south
``rec_valid``          in     1       clk        west
``rec_ready``          out    1       clk        west
``rec_data``           in     384     clk        west
``edge_valid``         in     1       clk        west
``edge_ready``         out    1       clk        west
``edge_data``          in     64      clk        west
``out_valid``          out    1       clk        east
``out_ready``          in     1       clk        east
``out_data``           out    256     clk        east
``axi_awvalid``        in     1       axi_clk    south
``axi_awready``        out    1       axi_clk    south
``axi_awaddr``         in     12      axi_clk    south
``axi_wvalid``         in     1       axi_clk    south
``axi_wready``         out    1       axi_clk    south
``axi_wdata``          in     32      axi_clk    south
``axi_wstrb``          in     4       axi_clk    south
``axi_bvalid``         out    1       axi_clk    south
``axi_bready``         in     1       axi_clk    south
``axi_bresp``          out    2       axi_clk    south
``axi_arvalid``        in     1       axi_clk    south
``axi_arready``        out    1       axi_clk    south
``axi_araddr``         in     12      axi_clk    south
``axi_rvalid``         out    1       axi_clk    south
``axi_rready``         in     1       axi_clk    south
``axi_rdata``          out    32      axi_clk    south
``axi_rresp``          out    2       axi_clk    south
``scan_en``            in     1       both       west
``scan_in``            in     16      both       west
``scan_out``           out    16      both       east
=====================  =====  ======  =========  ===================================

``axi_awprot`` and ``axi_arprot`` are not provided; the block ignores
protection.

Handshakes
----------

All three streams use valid/ready: a beat transfers in a cycle where both are
1. A source keeps ``valid`` and its data stable until the beat transfers.

* ``rec_ready`` and ``edge_ready`` are 1 when the core is out of reset, not
  stalled (``stall_q`` is 0), and the input stage can take the stream's next
  beat. Each stream is accepted up to one beat ahead of the other, so the two
  may arrive in different cycles. A block enters stage 0 at the first
  unstalled slot end after the clock edge that took the later of its two
  beats, and at most one block enters a slot (two cycles).
* ``rec_ready`` and ``edge_ready`` are 0 for the first block of a picture
  until the previous picture has been sent in full (the drain).
* ``out_valid`` is 1 when a finished block is on ``out_data``. It may stay 1
  in consecutive cycles.
* The sink must raise ``out_ready`` whenever it can take a beat, without
  waiting for ``out_valid``. While ``out_ready`` is 0 the whole block stops one
  cycle later (``stall_q``), including the inputs, even when no block is
  waiting at the output. A sink that waits for ``out_valid`` before raising
  ``out_ready`` deadlocks the block.

Reconstruction beat (``rec_data``)
----------------------------------

==============  ======  ===================================================
Bits            Field   Meaning
==============  ======  ===================================================
``10i+9:10i``   Y[i]    luma sample ``i = 4*row + column`` of the block,
                        mapped domain, i = 0..15
``169:160`` ..  CbP[j]  Cb prediction, 2x2 raster, ``160 + 10j``, j = 0..3
``199:190``
``209:200`` ..  CrP[j]  Cr prediction, ``200 + 10j``
``239:230``
``255:240`` ..  CbR[j]  Cb residual, 16-bit two's complement, ``240 + 16j``
``303:288``
``319:304`` ..  CrR[j]  Cr residual, ``304 + 16j``
``367:352``
``368``         pstart  first block of a picture
``369``         cres    chroma residual scaling applies to this block's
                        chroma (LMCS chroma scaling, coded residual, chroma
                        transform block larger than 2x2)
``371:370``     ssrc    scale source of the VPDU, read on the VPDU's first
                        block only (specification, chroma residual scaling)
``383:372``     -       reserved, 0
==============  ======  ===================================================

Every residual value is legal. The block clips every residual to -1024 to 1023
ahead of the scaling (specification, section Chroma residual scaling and
reconstruction).

Edge beat (``edge_data``)
-------------------------

``edge_data[31:0]`` is the left (vertical) edge of the block and
``edge_data[63:32]`` its top (horizontal) edge. Both fields have this layout:

=========  ============  ==================================================
Bits       Field         Meaning
=========  ============  ==================================================
``0``      bs2           luma boundary strength is 2 where set and 1 where
                         clear, read only where ``qp`` is not 0
``3:1``    lenp          luma maxFilterLengthP: 1, 2, 3, 5 or 7
``6:4``    lenq          luma maxFilterLengthQ: 1, 2, 3, 5 or 7
``13:7``   qp            luma QP code: the edge's luma QP
                         ``(QpP + QpQ + 1) >> 1`` plus 64, so 52 to 127 for
                         QP -12 to 63; 0 where the luma boundary strength
                         is 0
``14``     bs2_cb        Cb boundary strength is 2 where set and 1 where
                         clear, read only where ``qp_cb`` is not 0
``15``     bs2_cr        Cr boundary strength is 2 where set and 1 where
                         clear, read only where ``qp_cr`` is not 0
``16``     clarge        chroma maxFilterLength is 3 on both sides
``23:17``  qp_cb         Cb QP code: the edge's Cb QP as the reference
                         decoder derives it for deblocking, plus 64; 0
                         where the Cb boundary strength is 0
``30:24``  qp_cr         Cr QP code, as ``qp_cb``
``31``     pstart        left field: first block of a picture; top field:
                         reserved, 0
=========  ============  ==================================================

Codes 1 to 51 are reserved, and the block reads any code ``c`` as QP
``c - 64``. The chroma fields (bits 30:14) are read only where a chroma edge
can lie (``X mod 4 = 0`` for the left field, ``Y mod 4 = 0`` for the top
field). The fields of an edge on the picture boundary are ignored. While the
active ``CTRL.dbf_disable`` is 1 every boundary strength is taken as 0
(specification, section Deblocking disable). There is one edge beat for every
reconstruction beat, and both carry the picture-start bit on a picture's first
block.

Filtered-samples beat (``out_data``)
------------------------------------

==============  ==========  ===============================================
Bits            Field       Meaning
==============  ==========  ===============================================
``159:0``       Y[i]        filtered luma, original domain, as in rec_data
``199:160``     Cb[j]       filtered Cb, 2x2 raster
``239:200``     Cr[j]       filtered Cr, 2x2 raster
``240``         pstart      first block of a picture on this port
``241``         pend        last block of a picture
``255:242``     -           0
==============  ==========  ===============================================

Blocks leave in the order that the specification's block-level architecture
defines. Every block of a picture leaves exactly once.

Registers
---------

The registers are 32 bits wide at word addresses of the AXI4-Lite port. An
address whose two low bits are not 0 has no register. ``axi_wstrb`` must be
all ones; a write with another strobe is refused with SLVERR. An address with
no register reads 0 with an OKAY response and refuses writes with SLVERR, and
so does a write to a read-only register. Bits outside a register's fields are
ignored on write and read as 0. Signed fields are two's complement.

==============  ===============  ====  ============================================
Address         Name             Acc   Fields
==============  ===============  ====  ============================================
``0x000``       CTRL             RW    0 lmcs_enable, 1 cres_enable, 2
                                       dbf_disable (from release 1.4)
``0x004``       PIC_SIZE         RW    12:0 width, 28:16 height (luma samples)
``0x008``       DBF_OFFSETS      RW    4:0 luma beta_offset_div2, 9:5 luma
                                       tc_offset_div2, 14:10 Cb beta, 19:15 Cb
                                       tc, 24:20 Cr beta, 29:25 Cr tc (signed,
                                       -12 to 12)
``0x00C``       LMCS_BINS        RW    3:0 min_bin, 7:4 max_bin
``0x010``       COMMIT           RW    0 request; reads 1 while pending
``0x014``       SCALE_LATENCY    RO    7:0 largest scale latency seen since
                                       the core reset, in cycles
``0x040`` +4i   LMCS_PIVOT[i]    RW    10:0 mapped-domain pivot, i = 0..16
``0x100`` +4i   INV_SCALE[i]     RW    15:0 InvScaleCoeff, i = 0..15
``0x140`` +4i   CHROMA_SCALE[i]  RW    15:0 ChromaScaleCoeff, i = 0..15
==============  ===============  ====  ============================================

All RW registers are shadow registers in the AXI domain and read back what was
written. The core uses its active copy, loaded by a commit. Reset values are
0, so after both resets mapping and scaling are off, deblocking is on, the
offsets are 0 and the picture size is 0. A picture must not start before a commit has loaded a
picture size.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  ==================================
Case                                           Outcome
=============================================  ==================================
AXI read and write of one register in the      the write address and data are
same cycle                                     taken first; the read returns the
                                               old value if its address was
                                               taken in an earlier cycle, else
                                               the new one. Reads and writes are
                                               served one at a time, write first
Write address before write data, or the        both orders are accepted; the
other way round                                write completes when both are in
Write to a shadow register or to COMMIT        refused with SLVERR, register
while a commit is pending                      unchanged
COMMIT written with 0                          no effect, OKAY; refused with
                                               SLVERR while a commit is pending
Commit pending at a picture start              tables copied at the clock edge
                                               at which the first block enters
                                               stage 0 (section Handshakes);
                                               the picture uses the new tables.
                                               A commit written at that edge
                                               goes to the next picture
Commit written during a picture                copied at the next picture's start
Core reset with a commit pending               the commit stays pending and is
                                               carried out at the next picture
                                               start after the reset. After a
                                               core reset, software reads
                                               COMMIT. At 0 it commits its set
                                               again; at 1 the kept commit
                                               loads the next picture, and an
                                               AXI reset drops it when another
                                               set is wanted
AXI reset with a commit pending                the request is cleared at the
                                               first axi_clk edge after the one
                                               at which axi_rst_n is first
                                               sampled low; a first block that
                                               enters at or before that edge
                                               still takes the pending commit.
                                               Otherwise the commit is dropped
                                               and the core keeps its active
                                               tables
Reset pin falls in the cycle of a transfer     the transfer is taken and then
                                               discarded (its domain resets in
                                               the next cycle)
Edge beat of a picture's first block           the picture takes the committed
accepted before, with or after its             ``dbf_disable`` in every block;
reconstruction beat                            the copy is made when the block
                                               enters stage 0
Pictures sent back to back, with               each picture takes the bit
``dbf_disable`` changed between them           committed for it; the next
                                               picture's first block waits for
                                               the drain, so no picture mixes
                                               two values
Core reset with ``dbf_disable`` set            the active bit is cleared and the
                                               shadow bit kept; the commit that
                                               loads the next picture copies
                                               the bit again
Core reset with a commit of ``dbf_disable``    the commit stays pending; the next
pending                                        picture takes the committed bit
Core reset that begins at the copy edge        the copy is undone; the commit is
                                               lost (reads 0) if the next clk
                                               edge is an axi_clk edge, else it
                                               stays pending
AXI reset with ``dbf_disable`` set, or with a  the shadow bit is cleared at the
commit of it pending                           edge that clears the request, and
                                               a pending commit of it is taken
                                               or dropped as in the row AXI
                                               reset with a commit pending
=============================================  ==================================

The AXI slave holds one write and one read in flight. ``axi_bvalid`` and
``axi_rvalid`` stay 1 until their ready is 1.
