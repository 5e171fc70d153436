Loop-filter front end specification
===================================

The loop-filter front end (``loop_filter_front``) is the block of the 8K VVC
decoder that sits between reconstruction and SAO/ALF. It takes reconstructed
4x4 luma blocks in the mapped domain, with the chroma prediction and residual
that belong to them, and it

* maps luma back to the original domain (inverse luma mapping, LMCS),
* scales the chroma residual by the VPDU's luma-dependent scale and
  reconstructs chroma,
* deblocks luma and chroma, vertical edges first,
* hands finished 4x4 blocks to SAO/ALF in the order that this document defines.

The block is one flat ASAP7 level, built for 1.1 GHz (a 909 ps ``clk`` period) at the
SS corner (0.63 V, 100 C), with the pins and outline of release 1.4. This document
is the reference for the RTL, the reference model and the testbench. The ports and registers are specified in the interface
description (see the Interface document), and the review of the plan
is kept in the design review table.

Pictures and data order
-----------------------

Pictures are 10-bit 4:2:0 with one slice and one tile. The width ``W`` and the
height ``H`` in luma samples are multiples of 8, with 64 <= W <= 7,680 and
8 <= H <= 4,320. You program them in ``PIC_SIZE`` before the picture starts.

Block coordinates count 4x4 luma blocks: column ``X = x/4`` from 0 to
``Wb-1`` and row ``Y = y/4`` from 0 to ``Hb-1``, with ``Wb = W/4`` and
``Hb = H/4``. A block carries 16 luma samples, its 2x2 Cb and 2x2 Cr samples
(chroma rows ``2Y`` and ``2Y+1``, chroma columns ``2X`` and ``2X+1``) and the
parameters of its left and top edges.

CTUs are 128 x 128 and come in raster order. A CTU holds four 64 x 64 VPDUs,
sent in z-order: top-left (TL), top-right (TR), bottom-left (BL) and
bottom-right (BR). Inside a VPDU the 4x4 blocks come in raster order. A VPDU
that the right or bottom picture edge cuts sends only the blocks inside the
picture, and a VPDU that lies wholly outside sends nothing. The following
names are used throughout:

==========  ==============================================================
Name        Meaning
==========  ==============================================================
``cx, cy``  CTU column and row
``u``       VPDU column, ``u = 2*cx + (VPDU is TR or BR)``
``b``       bank of a VPDU column, ``b = u mod 2``
``w``       width of a VPDU in block columns, ``min(16, Wb - 16*u)``
``y'``      block row inside the CTU row, ``Y mod 32``
``hb``      block rows of the last CTU row, ``Hb - 32*cy_last``
top VPDU    TL or TR
bottom row  the last block row of a CTU row: ``y' = 31``, or ``Y = Hb-1``
==========  ==============================================================

Because W is a multiple of 8, ``w`` is even and at least 2.

Sizing and throughput
---------------------

The block has ``LANES = 8`` luma lanes and 4 chroma lanes. A 4x4 block
(16 luma and 8 chroma samples) is accepted every two cycles, which is called a
*slot*. At 1.0 GHz that is 8.0 x 10^9 luma samples a second, twice 8K at
120 fps (7,680 x 4,320 x 120 = 3.98 x 10^9), and at the 1.1 GHz grade 8.8 x 10^9. The lane count has to keep a
block on whole cycles and each 4-line decision segment on whole filter lines,
so 4, 8 and 16 are the only possible values, and 8 is the only one in the
accepted range of 6 to 10.

The first estimate of 50,000 placed cells did not hold. The first synthesis
of the full RTL gave 124,141 cells, and with the deblocking filters shared over
the two cycles of a slot (two filter lines a cycle) it gives 109,614 cells at
synthesis and 122,169 after placement (runs r01 and r02). The largest units are
the two passes with their filters (about 6,000 registers each) and the memory
unit. The planned size is therefore 110,000 cells at synthesis and about
122,000 placed; the outline below is derived from that figure.

An 8K picture takes 4,147,200 cycles at one block a slot. At twice 120 fps the
picture period is 4,166,667 cycles, which leaves 19,467 cycles between
pictures for the drain described below. The drain of an 8K picture takes about
4,100 cycles, most of them for the line-buffer readout at one block a slot. At the 1.1 GHz grade
the picture period is 4,583,333 cycles; the gap limit stays at the 1.0 GHz figure.

``luma_per_lane_cycle`` is measured per picture as the luma samples accepted
divided by ``LANES`` times the cycles of the picture's window. The window is
counted in whole slots, from the slot in which the picture's first block enters
stage 0 to the slot in which its last block enters, both included. A block
enters stage 0 at the first unstalled slot end after the clock edge that took
the later of its two beats. At most one block enters a slot, so the figure
cannot exceed 1.0. The core reset clears the slot phase, so the first cycle
after it opens a slot, and the phase advances in every cycle in which
``stall_q`` is 0. The input never throttles inside a picture, so the figure
is 1.0 whenever the source is always valid and the sink always ready.
``picture_gap_cycles`` counts the cycles between the last slot of one
picture's window and the first slot of the next, so that a window and the gap
after it add up to the picture period.

Function
--------

Inverse luma mapping
~~~~~~~~~~~~~~~~~~~~

When ``CTRL.lmcs_enable`` is 1, every luma sample ``Y`` (mapped domain) is
mapped back as in ITU-T H.266, clause 8.8.2.2 (inverse mapping process for a
luma sample):

* the piece index ``i`` is the first index from ``LMCS_BINS.min_bin`` to
  ``LMCS_BINS.max_bin`` with ``Y < LMCS_PIVOT[i+1]``, or
  ``min(max_bin + 1, 15)`` if there is none;
* the result is ``Clip3(0, 1023, 64*i + ((INV_SCALE[i] * (Y - LMCS_PIVOT[i])
  + 1024) >> 11))``, with the product taken as a signed value.

``64*i`` is the input pivot of piece ``i`` for 10-bit video. When
``lmcs_enable`` is 0 the luma samples pass unchanged.

Chroma residual scaling and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every chroma sample is reconstructed as ``Clip3(0, 1023, pred + res')`` from
its prediction ``pred`` and its 16-bit signed residual ``r``, which may take
any value. The residual is first clipped, ``res = Clip3(-1024, 1023, r)``.
``res'`` is ``res`` unchanged, unless both ``CTRL.cres_enable`` and the
block's ``cres`` control bit are 1, in which case
``res' = Sign(res) * ((Abs(res) * scale + 1024) >> 11)`` with the VPDU's
``scale``. This is the reconstruction of ITU-T H.266, clause 8.7.5.3 (picture
reconstruction with luma dependent chroma residual scaling process for chroma
samples), for 10-bit video. The clause clips only a residual that it scales.
The block clips every residual, which changes no unscaled result because
``pred`` lies in 0 to 1023.

The scale of a VPDU comes from its neighbours, as in the reference decoder's
derivation for a coding unit that contains the VPDU's top-left sample:

* ``sumL`` is the sum of the 64 mapped-domain luma samples in the column just
  left of the VPDU (``x = 64*u - 1``), rows ``y0`` to ``y0+63``; a row below
  the picture takes the sample of the last picture row. It is available when
  ``u > 0``.
* ``sumA`` is the sum of the 64 mapped-domain luma samples in the row just
  above the VPDU (``y = y0 - 1``), columns ``x0`` to ``x0+63``; a column right
  of the picture takes the sample of the last picture column. It is available
  when ``y0 > 0``.
* ``avg`` is ``(sumL + sumA + 64) >> 7`` when both are available,
  ``(sum + 32) >> 6`` when one is, and 512 when neither is.
* The piece index of ``avg`` is found as for inverse mapping, and
  ``scale = CHROMA_SCALE[index]``.

Luma samples are used as they arrive (mapped domain, before inverse mapping).
The control field ``ssrc`` of the VPDU's first block chooses where the VPDU's
scale comes from, because a coding unit of 128 luma samples in width or height
covers more than one VPDU and the reference decoder derives one scale for all
of them from the coding unit's top-left VPDU:

======  ============================================  =======================
ssrc    Scale used                                    Legal in
======  ============================================  =======================
0       derived from the VPDU's own neighbours        every VPDU
1       the scale of the VPDU to the left             TR, BR
2       the scale of the VPDU above                   BL, BR
3       the scale of the VPDU above and to the left   BR
======  ============================================  =======================

A 128x128 coding unit gives TL 0, TR 1, BL 2 and BR 3. A 128x64 coding unit
gives TR 1 (top half) or BR 1 (bottom half), and a 64x128 one gives BL 2 (left
half) or BR 2 (right half). Other values are illegal and their result is not
specified.

The scale of a VPDU is ready at most 6 cycles after the slot in which the last
block of its left neighbour column is accepted (``scale_latency_cycles``). The
chroma lanes apply it in pipeline stage 8, counted from the input register, so
no VPDU boundary costs a slot.

Deblocking
~~~~~~~~~~

Deblocking follows ITU-T H.266, clause 8.8.3 (deblocking filter process), for
10-bit samples, on the luma samples after inverse mapping and the
reconstructed chroma. The edge parameters come with each block and are final:
the block does not derive boundary strengths, filter lengths or QPs. The
following rules fix what the clause leaves to the decoder and what this block
leaves out:

* All vertical edges of the picture are filtered before any horizontal edge,
  on the samples that the vertical pass produced. Within a direction, edges
  are filtered in order (left to right along a line, top to bottom along a
  column).
* Luma edges lie on the 4x4 grid. A luma edge with ``bS = 0`` is not
  filtered. The decisions are made per 4-line segment (one block edge) from
  lines 0 and 3, and the filters are the long asymmetric filters of lengths
  7, 5 and 3, the strong filter and the normal filter, chosen as in the
  clause from ``maxFilterLengthP`` and ``maxFilterLengthQ``.
* Chroma edges lie on the 8x8 chroma grid, which is every fourth block
  (``X mod 4 = 0`` for vertical, ``Y mod 4 = 0`` for horizontal edges). A
  chroma edge is filtered when its component's ``bS`` is 2, or 1 with the
  large-boundary flag set. For 4:2:0 the decisions of a 2-line chroma segment
  (the chroma of one block edge) are made from its lines 0 and 1.
* At a horizontal edge on a CTU row boundary (``y mod 128 = 0``) the luma P
  side is taken as not large (at most 3 samples modified, 4 read), and the
  chroma P side is filtered as the clause specifies for a CTB boundary (one
  sample modified, two read).
* Edges on the picture boundary are never filtered, whatever their fields say.
* In a picture whose deblocking is disabled (``CTRL.dbf_disable`` at 1 in the
  active set, from release 1.4) every edge is taken with ``bS = 0`` for luma,
  Cb and Cr, so no sample is changed by deblocking.
* ``beta`` and ``tC`` come from the clause's tables at
  ``Q = Clip3(0, 63, qP + 2*beta_offset_div2)`` and
  ``Q = Clip3(0, 65, qP + 2*(bS-1) + 2*tc_offset_div2)`` for luma, Cb and
  Cr, with the offsets of ``DBF_OFFSETS``. ``qP`` is the edge's QP of the
  component, from -12 to 63, and is not clamped before these sums.
  Luma-adaptive deblocking and palette coding are not supported.

Legal edge parameters are those that the reference decoder derives for a legal
partition of the picture into coding, transform and subblock units. They have
a property that the block relies on: no sample that one edge modifies is read
by another edge of the same direction. Every edge of a direction can therefore
be computed from that direction's input samples, and the order of the edges
changes no result. The model checks this property on every stream it writes.
Illegal parameters give unspecified samples but never stop the block.

Deblocking disable
~~~~~~~~~~~~~~~~~~

A decoder that disables deblocking for a picture sets ``CTRL.dbf_disable`` and
commits it with the picture's other settings, so it does not have to rewrite
the boundary strengths of every edge beat. The bit is a shadow register like
``lmcs_enable`` and ``cres_enable``, and the core uses its active copy, which
the commit loads with the other active registers. Inverse mapping and chroma
residual scaling still follow ``CTRL`` bits 0 and 1.

The active bit is applied to the edge fields as a block enters the pipeline.
Stage 0 holds the block's left field, which travels with the block to the
vertical pass, and its top field, which is written to the edge store for the
horizontal pass. While the active bit is 1, the three QP codes of both fields
(``qp``, ``qp_cb`` and ``qp_cr``, bits 13:7, 23:17 and 30:24) leave stage 0 as
0, which makes the luma, Cb and Cr boundary strengths 0. The filters and the
drain read nothing else that could change a sample, so every edge of the
picture, the edges finished in its drain included, is left unfiltered.

The copy is made at the clock edge at which the picture's first block enters
stage 0 (section Sizing and throughput gives that edge). A commit counts for
that picture if ``COMMIT.request`` was written at an earlier ``clk`` edge,
that is, if its write response was raised before that edge. A commit written
at the entry edge itself, or later, goes to the next picture. The picture that a commit applies to then follows from the order
that the input stage already keeps:

* Whether the edge beat of the first block was accepted before, with or after
  its reconstruction beat changes nothing: the copy waits for the entry, and
  the first block, and every later block of the picture, is taken with the
  copied bit. A commit written between the two beats counts for the picture.
* The first block of a picture is accepted only after the previous picture has
  been sent in full. No edge of the previous picture is still in the passes
  when the bit changes, so a picture never mixes two values, even when the
  source sends the pictures back to back.
* A stall at the picture start delays the acceptance of the first block, and
  the copy with it.
* A core reset clears the active bit and the active picture size, and keeps
  the shadow bit. A commit pending at the reset stays pending and is carried
  out at the next picture start. After a core reset, software reads
  ``COMMIT``. At 0 it commits its set again; at 1 the kept commit loads the
  next picture, and an AXI reset drops it when another set is wanted. The
  commit that loads the next picture copies the shadow bit, so a bit left at 1
  disables that picture too unless software writes it to 0 before it commits.
* A copy made at the ``clk`` edge at which ``rst_n`` is first sampled low is
  undone by the reset in the next cycle. If that next edge is also an
  ``axi_clk`` edge, the AXI side takes the acknowledge and ends the request,
  so the commit reads as done and is lost; otherwise it stays pending. This
  holds for every active register, not only this bit, and software that
  follows the procedure of the bullet above reads 0 and commits again.
* An AXI reset clears the shadow bit and the request at the first
  ``axi_clk`` edge after the one at which ``axi_rst_n`` is first sampled low;
  a first block that enters at or before that edge still takes the pending
  commit. Otherwise the commit is dropped and the core keeps its active bit,
  so the next picture is taken as the one before it.

From release 1.5 the bit is part of the RTL. The shadow bit is bit 2 of the
``CTRL`` field in the AXI unit, and the active bit is bit 2 of the active ``CTRL``
register, loaded and cleared with the other active registers. The input stage
clears the three QP codes of the left field as it leaves the stage 0 register
and of the top field on its way to the edge store. Each register sits in
the scan chain of its clock. In release 1.4 the same logic was made in the metal
layers alone on the layout of release 1.3.1, from 30 spare cells.

Block-level architecture
------------------------

The order in which finished blocks leave the block is defined by the two
machines below. They work on whole blocks, one step per slot, and the
reference model runs the same machines to produce the expected output stream.

Vertical pass
~~~~~~~~~~~~~

The vertical pass keeps a window of four blocks along a block row. When block
``c`` of a row arrives, the window holds blocks ``c-3`` to ``c``. The edge
between ``c-2`` and ``c-1`` (the left edge of ``c-1``) is filtered, and block
``c-3`` leaves the window, final for the vertical pass, as the step's
*vertical output*. A 7-sample long filter reads 8 samples on each side, so this
is the earliest point at which ``c-3`` is final.

A VPDU row has only ``w`` blocks, so the window is saved at the end of each
VPDU row and restored at the start of the next VPDU row at the same block row.
The vertical context of in-CTU row ``y'`` holds the last three blocks of the
row and the left-edge parameters of the last one (the edge that is still
pending). There are 32 vertical contexts, one for each ``y'``.

For each VPDU, for each of its block rows:

1. The window is loaded from vertical context ``y'``.
2. For each block of the row in order: the block enters the window, the edge
   between window positions 1 and 2 is filtered, and window position 0 leaves
   as the vertical output.
3. Window positions 1 to 3 are stored back into vertical context ``y'``.

Every arriving block gives exactly one vertical output, which may be empty. The
vertical output of VPDU column ``u`` in a row is therefore ``w`` blocks:

* for ``u > 0``, columns ``16u-3`` to ``16u+w-4``: the last three columns of
  the VPDU to the left, then the VPDU's own columns but its last three;
* for ``u = 0``, the last three columns of the picture (``Wb-3`` to ``Wb-1``)
  at the same ``y'`` in the previous CTU row, then columns 0 to ``w-4``.

The picture's last three columns thus stay in the vertical contexts when their
CTU row ends, and they are finished in the first three slots of each row of the
next CTU row's first VPDUs, as the window restored at ``u = 0`` holds them. The
left edge of column 0 is the picture edge and is not filtered, so those blocks
never meet the new row's samples. In CTU row 0 the restored blocks are empty.

Horizontal pass
~~~~~~~~~~~~~~~

The horizontal pass works on the vertical outputs in the same way along block
columns. The vertical outputs of a VPDU row form its *horizontal range* of
``w`` slots, ``i = 0`` to ``w-1``. Each slot has a horizontal context in bank
``b`` (16 slots a bank, 32 in all) that holds three blocks of that column, the
top-edge parameters of the newest one, and a *deferred* block. TL and BL share
bank 0 and TR and BR share bank 1, so a top VPDU's contexts wait through the
other half's VPDU and continue in the bottom VPDU below.

Every position of a block row of the picture has a *sequence position*
``p = 16*u + i``: positions 0 to 2 are the previous CTU row's last three
columns and position ``p >= 3`` is column ``p - 3``. The line buffer holds one
block, the bottom row of its CTU row, for each sequence position.

For a vertical output ``B`` in slot ``i`` of VPDU column ``u``:

1. In a top VPDU's first row, the old context is read, its deferred block (if
   any) leaves as an output, and the context is set to two empty blocks and
   the line-buffer block of position ``p``. That block is empty in CTU row 0,
   and for positions 0 to 2 also in CTU row 1.
2. Otherwise the context is read.
3. ``B`` enters the window ``[ctx0, ctx1, ctx2, B]``. The edge between
   ``ctx1`` and ``ctx2`` (the top edge of ``ctx2``) is filtered, and ``ctx0``
   leaves as an output. An edge with an empty block on either side, or on the
   picture's top edge, is not filtered; the same holds in the vertical pass.
4. If ``B`` is in a bottom row, the top edge of ``B`` is filtered as well,
   ``ctx1`` leaves as a second output, ``ctx2`` becomes the deferred block and
   ``B`` is written to the line buffer at position ``p``. That edge has 4-row
   transform blocks on both sides (``y mod 8 = 4``), so it is a length-1 luma
   edge and never a chroma edge.
5. The context becomes ``[ctx1, ctx2, B]``, or after step 4 the deferred
   ``ctx2`` and ``B``, and is written back.

Step 3 and step 4 are filtered by separate filters in the same slot. The 32
deferred flags are registers, cleared by the core reset, so a block left in a
context by an interrupted picture is never sent. A step
emits at most two blocks: a top VPDU's first row emits only the deferred
block, because its window holds two empty blocks, and a bottom row emits two.

The order of outputs within a step is: the deferred block of step 1, then
``ctx0`` of step 3, then ``ctx1`` of step 4. Empty blocks are not sent.

Because the line buffer is read in the first row of each top VPDU and written
in the bottom row of each bottom VPDU, both in sequence order, a CTU row reads
the previous CTU row's bottom blocks before it overwrites them.

Drain at the end of a picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last block of a picture, the machines run without input to finish
the picture. The drain counts as CTU row ``cy_last + 1``, so the line-buffer
blocks of positions 0 to 2 that it reads are empty when the picture has one CTU
row. The steps come in this order:

1. The horizontal pass visits slots 0 to 15 of bank 0 and then of bank 1 and
   sends their deferred blocks. A visit that finds no deferred block sends
   nothing. These visits leave every context as it is.
2. If the last CTU row is cut by the picture's bottom edge (it has ``hb < 32``
   block rows) and a CTU row lies above it, the picture's last three columns of
   that row above have finished only rows 0 to ``hb-1``, in the first three
   slots of the last row's first VPDUs. Their rows ``hb`` to 31 are finished
   now: for each ``y'`` from ``hb`` to 31, vertical context ``y'`` (which the
   last row did not overwrite) is loaded and three empty arrivals take its
   blocks out, and the horizontal pass continues slots 0 to 2 of bank 0 with
   them (steps 2 to 5). Row 31 is a bottom row and writes positions 0 to 2 of
   the line buffer.
3. For each ``y'`` from 0 to ``hb-1`` of the last CTU row (``hb = 32`` when it
   is not cut), vertical context ``y'`` is loaded and three empty arrivals
   take the picture's last three columns through slots 0 to 2 of bank 0, as a
   top VPDU's rows (steps 1 to 5). Its last row is the picture's bottom row.
4. The horizontal pass visits slots 0 to 2 of bank 0 and sends their deferred
   blocks.
5. The line buffer, which now holds the picture's bottom block row, is read
   out in sequence order (positions 0 to ``Wb-1``) and sent.

Step 2 needs the horizontal contexts of slots 0 to 2 from the last row's first
VPDUs, but when the picture has a VPDU column ``u = 2`` its first row
overwrites them (bank 0). In a cut last CTU row with a row above it, that first
row therefore saves each context that it reads in slots 0 to 2 into U2
(address ``252 + i``) before it writes its own, and the first row of step 2
reads exactly the saved ones from there instead of from bank 0. When ``u = 2`` is only two blocks wide, slot 2 is
neither saved nor overwritten.

The last block sent carries the picture-end flag. The next picture's first
block is not accepted until the drain has sent it, so every stage sees one
picture's tables and settings at a time (``picture_gap_cycles``). Step 2 adds
at most 30 rows of three slots to the drain and costs no slot inside the
picture.

Finished-block counts
~~~~~~~~~~~~~~~~~~~~~

A VPDU of a CTU inside the picture receives 256 blocks and finishes this many:

===========  ========================================================  =======
VPDU         Blocks sent during its 256 slots                          Count
===========  ========================================================  =======
TL, TR       14 rows of 16 (rows 2 to 15); rows 0 and 1 send only the  240
             16 deferred blocks of the last bottom VPDU of the bank
BL, BR       15 rows of 16, plus 2 x 16 in the bottom row              272
===========  ========================================================  =======

Over a CTU that is 1,024 blocks for 1,024 slots. The 272 blocks of a bottom
VPDU in 256 slots are why the output sends a block in every cycle when it can:
a slot can emit two. The model counts the blocks of every VPDU position of the
test pictures, including the cut ones at the right and bottom edges, and the
bench checks that the output never needs more than one block a cycle.

Memories
--------

Word map
~~~~~~~~

The nine 256x256 macros form three *units* ``U0``, ``U1`` and ``U2``. Unit
``Uk`` is luma macros ``L(2k)`` and ``L(2k+1)`` and chroma macro ``C(k)``,
addressed together. A unit word holds three block slots ``s = 0, 1, 2``:

==============  =========================================================
Field           Place
==============  =========================================================
luma of slot 0  ``L(2k)[159:0]``
luma of slot 1  ``{L(2k+1)[63:0], L(2k)[255:160]}``
luma of slot 2  ``L(2k+1)[223:64]``
chroma of s     ``C(k)[80s+79 : 80s]`` (Cb 2x2 then Cr 2x2)
metadata        ``L(2k+1)[255:224]`` (32 bits) and ``C(k)[255:240]``
==============  =========================================================

The metadata of a context word holds the pending edge parameters (31 bits,
``L(2k+1)[254:224]``) and the three slot valid bits (``C(k)[242:240]``).
Line-buffer words carry no metadata.

==============  =======================  ====================================
Unit            Addresses                Contents
==============  =======================  ====================================
U0              0 to 15                  horizontal contexts, bank 0
U0              16 to 255                line-buffer words of bank-1 ranges
U1              0 to 15                  horizontal contexts, bank 1
U1              16 to 255                line-buffer words of bank-0 ranges
U2              0 to 31                  vertical contexts, one for each y'
U2              32 to 191                shared line-buffer words
U2              192 to 251               above sums, one word a CTU column
U2              252 to 254               saved contexts of slots 0 to 2
                                         (drain step 2)
==============  =======================  ====================================

Line-buffer word ``m`` holds sequence positions ``3m`` to ``3m+2`` (slot
``s = p mod 3``). With ``g = m div 16`` and ``v = m mod 16``, 48 positions
(three VPDU ranges) make a group of 16 words:

* ``v`` in {0, 5, 10, 15} goes to U2 at ``32 + 4g + {0, 1, 2, 3}``. Words 5
  and 10 straddle two ranges.
* The other words lie in one range, ``3g`` for ``v`` 1 to 4, ``3g+1`` for 6
  to 9 and ``3g+2`` for 11 to 14. A word of an even range (bank 0) goes to U1
  and one of an odd range to U0, so a unit never holds both the context of a
  step and the line-buffer word it needs. The address is ``16 + 12*(g div 2)
  + k`` with ``k`` from this table:

  =========  ======================  ======================
  ``g``      U1 (even ranges)        U0 (odd ranges)
  =========  ======================  ======================
  even       v 1..4 -> 0..3,         v 6..9 -> 0..3
             v 11..14 -> 4..7
  odd        v 6..9 -> 8..11         v 1..4 -> 4..7,
                                     v 11..14 -> 8..11
  =========  ======================  ======================

For ``Wb = 1,920`` this uses addresses up to 255 in U0 and U1 and up to 191
in U2 for the line buffer: 307,200 luma bits and 153,600 chroma bits of rows
124 to 127 (chroma 62 and 63) for a 7,680-sample line.

Each above-sum word (U2, ``192 + cx``) holds the two 16-bit mapped-luma sums of
row 127 of CTU column ``cx`` (TL/BL half in bits 15:0, TR/BR half in 31:16 of
``L4``), written after the CTU's bottom VPDUs and read before the next CTU
row's TL.

The edge store (``fakeram7_2048x39``) holds the top-edge field of every block,
bits 30:0 of ``edge_data[63:32]`` as stage 0 leaves them, in bits 30:0 of a
word (bits 38:31 are written 0). The address is ``1024*(n mod 2) + 32*y' +
(X mod 32)`` for the ``n``-th CTU of the picture in input order. The
horizontal pass reads a block's top-edge field one step before it filters that
edge and keeps it in the context.

Slot table
~~~~~~~~~~

A slot has phase 0 (first cycle) and phase 1. The unit of a step's bank is
``Ub`` (U0 for bank 0, U1 for bank 1) and the other one is ``Uo``.

====================  ===================  ==========================  ===========
Access                Unit, phase          When                        Kind
====================  ===================  ==========================  ===========
context read          Ub, 0                every step                  read
context write         Ub, 1                every step                  write
line-buffer read      Uo or U2, 0          first position of a word,   read
                                           and first slot of a range,
                                           first row of a top VPDU
line-buffer write     Uo or U2, 1 (U2: 0)  last position of a word,    write
                                           or of the row, bottom row;
                                           to U2 in the first free
                                           phase 0 from the third
                                           slot on
vertical restore      U2, 1                one slot before the row's   read
                                           first block
vertical save         U2, 1                first phase 1 after the     write
                                           row's last block without a
                                           restore
above sum             U2, 1 or 0           a free phase, with a VPDU   read, write
                                           of slack
edge store write      edge store, 0        every accepted block        write
edge store read       edge store, 1        every step                  read
context save          U2, 0                slot after each of slots 0  write
                                           to 2 of u = 2's first row,
                                           cut last CTU row
saved context read    U2, 0                first row of drain step 2   read
====================  ===================  ==========================  ===========

U0 and U1 are read only in phase 0, so each of their macros is read at most
once in any two consecutive advancing cycles, and one capture register does.
U2 is read in both phases and has two capture registers, selected by phase.

A step reads its context in phase 0 and writes it back after the filters,
several cycles later. A range of width 2 revisits a slot after two slots, so
the horizontal pass forwards a context that is still on its way back to the
unit. Every width of the last VPDU from 8 to 64 is tested.

Every macro is single ported and has no write mask. Line-buffer words are
assembled in a register and written whole. Read data leaves a macro 218 ps
after the clock edge (plus the 10% derate of its typical-only view) and is
captured in a register beside the macro. The capture register loads in the
cycle after every read, also during a stall, and no read is issued while
``stall_q`` is high.

The kit's simulation models OR each write into the stored word. The project's
own models (``sram_256x256`` and ``sram_2048x39`` test models) overwrite the
word, drive X on ``rd_out`` in a cycle after ``ce_in`` was low and after a
write, and are used for RTL and netlist simulation.

Pipeline
--------

Stages count cycles from the input register (stage 0), at which a block is
accepted. Luma moves at half a block a cycle (8 lanes), chroma at 4 samples a
cycle.

=======  ================================================================
Stage    Work
=======  ================================================================
0        input register: rec and edge beats paired, block position
1 - 3    inverse mapping (pivot compare, multiply, round and clip)
1 - 5    neighbour sums and scale derivation
8 - 10   chroma residual scaling and reconstruction
11 -     vertical pass window and filter, then horizontal pass
=======  ================================================================

The exact depth after stage 10 is the RTL's and is not visible at the ports,
except through the latency from input to output, which the bench does not
check.

Stall
-----

``stall_q`` is the only stall: ``stall_q <= ~out_ready``, held at 0 while the
core reset is active. Every pipeline stage sits behind a clock gate
(``clock_gate`` wrapper) whose enable is the stage's advance
``~stall_q`` (with the stage's valid bit where that saves power) or the
registered core reset, so a synchronous reset reaches every gated flop while
the sink holds ``out_ready`` low. ``stall_q`` also drives every macro
``ce_in`` and the two input ready outputs. Pipeline registers have no
load-enable multiplexers.

Because ``stall_q`` acts one cycle after ``out_ready`` falls, the output stage
holds up to three blocks: the beat on the port and the two blocks that one
more slot can emit. ``out_valid`` may be high in consecutive cycles. The sink
must raise ``out_ready`` whenever it can take a beat, without waiting for
``out_valid``.

Clocks, resets and modes
------------------------

=========  ==============  ==============  ====================================
Clock      Functional      Scan shift      Notes
=========  ==============  ==============  ====================================
clk        0.909 ns        5.0 ns          core, all pipeline and macros
axi_clk    1.818 ns        5.0 ns          clk divided by 2 outside the block,
                                           rising edges aligned, timed as
                                           synchronous with clk
=========  ==============  ==============  ====================================

Both resets are synchronous and active low, and each is registered before it
fans out (``rst_q``, ``axi_rst_q``). A reset takes effect in the cycle after
its pin is first sampled low; a transfer accepted in that first cycle is
discarded. While a domain is in reset, its ports accept nothing:
``rec_ready``, ``edge_ready`` and ``out_valid`` are 0 under the core reset,
and ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` under the AXI reset.

=============  ==========  =================================================
Reset          Minimum     Effect
=============  ==========  =================================================
``rst_n``      4 clk       clears the pipeline, the machines, the stall and
               cycles      the active tables (LMCS off, offsets 0); the AXI
                           domain keeps running, and a pending commit is
                           carried out at the next picture start
``axi_rst_n``  2 axi_clk   clears the shadow registers and a pending commit
               cycles      (section Deblocking disable gives the edge); the
                           core keeps its active tables and keeps running
=============  ==========  =================================================

After a core reset the input discards reconstruction beats until one with the
picture-start bit, and edge beats until one with the picture-start bit, so the
two streams pair again at a picture start. A picture in flight when the reset
came is lost.

The tables and settings cross from the AXI domain by a commit. Software writes
the shadow registers and then ``COMMIT.request``. The core copies the shadow
registers into its active set at the clock edge at which the first block of
the next picture enters stage 0 (section Deblocking disable gives the rule in
full). The commit reads as pending until the copy is done, and while it is
pending the block refuses writes to the shadow registers and to ``COMMIT``
with SLVERR and leaves them unchanged.

Modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1, both
clocks at 200 MHz). There are no asynchronous inputs and no synchronizers:
``axi_clk`` is a divided copy of the core clock and every crossing between the
two is timed.

The integration must deliver ``axi_clk`` to its pin within 15 ps of ``clk``
at its pin, early or late, and both modes' constraints time the crossings with
that much inter-clock uncertainty on top of each clock's own (setup 45 ps,
hold 23 ps, in both directions). The figure allows for a chip-level tree in
which the divider stands no more than about 100 ps of clock path from the
block's pins, measured at SS (the divider's clock-to-output and two buffer
stages). The 5% on-chip derates that the block itself carries, applied early
on one branch and late on the other, give 10 ps over such a branch, and 5 ps
are kept for the residue of balancing the two branches. An integration whose
divider stands further out must add margin of its own, at 10% of the unshared
path.

Floorplan
---------

The block is a square core with the ten macros along its north and south edges and
the logic in the band between them and in the south-west. Data enters on the west edge
and leaves on the east edge, the AXI port is on the south edge, and both clocks enter
at the north-east corner. You build the floorplan, the power grid and the scan flop
swap with ``make floorplan``, and the placement with ``make place``. The sizes below
are the values in ``flow/settings.tcl``.

Outline
~~~~~~~

The outline is derived from the synthesized netlist so that standard cells and macros
fill 53% of the core before placement. Cell areas are the LEF areas, which the placement
and the sign-off utilization use.

==================================  ===============
Item                                Value
==================================  ===============
Standard cells after synthesis      109,614
Registers                           21,924
Cell and macro area                 44,312 um2
Macro area                          28,524 um2
Core area at 53%                    83,607 um2
Core (width x height)               289.17 x 289.17 um
Core margin to the die              2.16 um
==================================  ===============

The core is square, because no direction of the data flow needs more length than the
other and a square keeps the longest wire short. Its height must also hold the edge store (166.6 um) upright with room for the
east pins above it, which 289.17 um does. The outline is rounded to
whole sites (0.054 um) and rows (0.27 um).

The outline must be derived again when the RTL is frozen. ``make check-floorplan`` fails when the starting
utilization is more than one point away from 53%.

Macro placement
~~~~~~~~~~~~~~~

Every macro has all its pins on one long edge (the left edge in the LEF, on M4). Each
pin edge faces a 14 um channel, or a 20 um channel where two macros' pins face it, in
which the read-capture registers and hold buffers are placed. Only R0 (pins west) and MY (pins east) are used, because these keep the M4
pins on the routing tracks. Every macro is placed on a 0.432 um grid in x and a 2.16 um
grid in y, counted from the core corner, and carries a 2 um halo in which no rows remain. Macros
that stand back to back keep at least 0.2 um apart, because their obstructions cover M1
to M4 and a smaller gap breaks the spacing rule.

=====  ========================  ====  ===========  ==========================
Macro  Instance                  Unit  Orientation  Place
=====  ========================  ====  ===========  ==========================
C2     ``u_mem.u_chroma2``       U2    R0           north row, 1st
L4     ``u_mem.u_luma4``         U2    MY           north row, 2nd
L5     ``u_mem.u_luma5``         U2    R0           north row, 3rd
C0     ``u_mem.u_chroma0``       U0    R0           north row, 4th
L0     ``u_mem.u_luma0``         U0    MY           north row, 5th
L1     ``u_mem.u_luma1``         U0    MY           north row, 6th
L2     ``u_mem.u_luma2``         U1    MY           south row, 1st
L3     ``u_mem.u_luma3``         U1    MY           south row, 2nd
C1     ``u_mem.u_chroma1``       U1    MY           south row, 3rd
E      ``u_mem.u_edge_store``    -     R0           south-east corner
=====  ========================  ====  ===========  ==========================

The rows follow the passes that own the units. U2 holds the vertical contexts, so it
stands at the west end of the north row above the vertical pass. U0 and U1 hold the
horizontal contexts, so U0 stands east of U2 above the horizontal pass, and U1 at the
east end of the south row, below it. C2 faces a channel of its own at the core's west
edge, L4 and L5 share one channel, and C0, L0, L1, L2 and L3 each face a channel of
their own, so that no channel holds two units' pins. C1 shares the channel of the edge
store. The edge store
stands upright in the south-east corner with its pins facing west, so that the band
between the rows stays open from the west edge to the east edge.

Three earlier floorplans overflowed in global routing (runs r04 to r07). With U0 at the
west end of the north row and U2 east of it, the data of each unit crossed the other's
under the row, where M6 is the only horizontal layer, and 900 gcell edges overflowed.
In the order above, with a placement density of 0.45 and the cells held to about 20%
in a box 45 um deep under the C2 and C0 channel, 367 edges were left at the platform's
routing reserve, and 22 at the reserve of 0.15 that the route stage uses (run r07).
Up to release 1.1, C2 stood east of L5 with its pins facing C0's in one channel. U0's
capture registers stood in that channel, and U2's read data crossed over L5 and C2 on
M6 to reach them, so that one to five gcell edges stayed over capacity at the pin edges
of L5 and C0 and at L0's channel mouth whatever changed elsewhere (runs r14 to r18).
The order above leaves one to four such edges, each one track over, and the route stage
lets up to five through into detailed routing (run r18). The low-density box now stands
under the L4 and L5 channel.

The input stage, the inverse mapping and the chroma lanes are placed in the band
between the two rows, next to the input pins. The passes, the output stage and the
AXI registers are placed by the placer from the data flow, without fences.

Pins
~~~~

=======  ==========================================  ========================================
Edge     Ports                                       Span
=======  ==========================================  ========================================
West     ``rec_*``, ``edge_*``, ``rst_n``,            between the heights of the two macro rows
         ``scan_en``, ``scan_in``
East     ``out_*``, ``scan_out``                      between the edge store and the clock
                                                      corner
South    ``axi_*`` but ``axi_clk``                    between the south-west corner and the
                                                      south row
North    ``clk``, ``axi_clk``                         the last 12 um before the north-east
                                                      corner
=======  ==========================================  ========================================

Pins are on M4 on the west and east edges and on M5 on the south and north edges. The
16 ``scan_in`` pins are kept together in index order in the band where the west and east
spans overlap, and each ``scan_out`` pin mirrors its ``scan_in`` pin across the block, so
that chain *n* starts and ends at the same height. ``make check-floorplan`` checks the
heights to 1 nm.

The chip's floorplan is built around release 1.4's abstract, so from release 1.5 the
floorplan places every signal pin at the layer and place that a list written from that
abstract gives (``flow/pins-1.4.txt``, made by ``make pin-list``), whatever the
netlist would ask of it. ``make check-pins`` compares the abstract of each build with
the list: the outline, every pin's direction, layer and shape, and the order of the
pins along each edge.

Power grid
~~~~~~~~~~

==========  ==========  ========  ========  ============================================
Layer       Direction   Width     Pitch     Use
==========  ==========  ========  ========  ============================================
M1, M2      horizontal  0.018 um  0.54 um   rails along the rows
M5          vertical    0.12 um   5.4 um    straps, joined to the rails and to M6
M6          horizontal  0.288 um  5.4 um    straps, joined to M9 by stacked vias
M8          horizontal  1.6 um    10.8 um   straps in the gaps between M6 straps
M9          vertical    1.6 um    10.8 um   straps and the block's supply pins
==========  ==========  ========  ========  ============================================

VDD and VSS straps of one layer stand half a pitch apart. The M8 straps lie between the
M6 straps, so that the stacked vias from M6 to M9 never cross M8 metal of the other
net. The vias above M6 use a cut pitch of 0.34 x 0.114 um, which keeps V6 to V8 at the
spacing that the DRC deck asks for. The macros' M4 supply stripes are joined to the M5
straps that cross them. Signals use M2 to M7, so nothing but the grid lies on M8 and M9.

The block is fed from bumps above it. The bumps stand in rows 50 um apart with 16 um
pads, and along each row VDD and VSS alternate every 25 um, starting with the other rail
on the next row. Each rail therefore has its own lattice of one bump in 2,500 um2, and the
two lattices are offset by 25 um. The rows and columns are centred on the die and reach to
within 7 um (columns) and 20 um (rows) of the core edges, so that no band of the core is
left without a feed. A source point lies on every M9 strap of the rail under a pad, one
every 1.6 um along the whole pad, because a single point on the thin M9 strap sets most of
the drop. The power grid step writes the 480 points of each rail as a ``[power]`` table
(``build/flow/pdn/power_sources.toml``) for the sign-off configuration, and the integration
notes give the same plan to the decoder's top-level grid.

The drop follows from the power density and the mesh. At 119 mW on 0.0836 mm2 the core
draws 2.0 uA per um2 at 0.7 V. One rail's mesh has a sheet resistance of about 2.2 ohm per
square: M9 and M8 give 0.401 x 10.8 / 1.6 = 2.7 ohm per square each in their direction, in
parallel with M5 (21 ohm) and M6 (7.1 ohm). Each bump feeds 2,500 um2, that is 5.1 mA, and
for a feed of radius r0 on a lattice cell of radius R the worst drop of a sheet is

.. math::

   V = \frac{I R_s}{2 \pi} \left( \ln \frac{R}{r_0} - \frac{1}{2} \right)

which gives 2.6 mV (0.37%) for R = 28 um and r0 = 4 um. The checkerboard that run r09
used fed one bump in 5,000 um2 from single 1.6 um points (r0 = 0.8 um) and left a 42 um
band without feed, for 12 mV (1.7%) inside the lattice. Sign-off measured 3.95% there and
1.09% with the present plan (run r11): about three times the sheet estimate, because the
estimate leaves out the stacked vias, the rails and the uneven power of the cells. The
specification's 3% is shared with the decoder's top-level grid, and the block aims at
2.5% at most on each rail, since the SRAMs' power is a stated figure and not a measured one.

Decoupling fill
~~~~~~~~~~~~~~~

The free sites hold the kit's DECAP cells where the supply current changes fastest, and
FILLER cells everywhere else. The route stage places the decaps before detailed routing,
because every DECAP cell has M1 obstructions that the router must see, and the FILLER cells
after it. The kit has five sizes, DECAPx1 to DECAPx10, 4 to 22 sites wide (0.216 to 1.188
um), in each threshold flavour. A gap takes the flavour of the cells beside it. Gaps
narrower than four sites, and the odd site that no sum of DECAP widths fills, get FILLER.

A DECAP cell is kept where it overlaps one of these windows:

===================  ================================================  =====================
Window               Around                                            Extent
===================  ================================================  =====================
Clock cell           every clock gate, and every clock buffer that     2.7 um to each side,
                     drives a register or SRAM clock pin               one row above and
                                                                       below
Dense register bin   each 5.4 x 5.4 um mesh cell, counted from the     the whole bin
                     core corner, with at least twice the mean count
                     of clocked registers of the bins that hold any;
                     the spare flops take the clock and are counted
Macro edge           the east and west edges of every macro, over      7.4 um outward
                     its height
===================  ================================================  =====================

The extents follow from the grid. The rails of a row are the M1 and M2 follow-pins, 0.018 um
wide, which the kit's wire table gives 70.4 and 46.2 ohm per um, 27.9 ohm per um together.
Straps of each net cross them every 5.4 um on M5, so no cell stands more than 2.7 um of
rail (75 ohm) from a strap of its net. A decap farther along the rail reaches the cell only
through that strap, as the grid does, and adds little. A row shares a rail only with the
row above and the row below it, so a decap two rows away shares none with the cell. A bin is
one mesh cell, which a single crossing of M5 and M6 straps of each net feeds. The SRAMs'
supply pins are M4 bars across their whole width that end at the east and west edges, and
the 2 um halo plus one mesh pitch beyond it holds the first M5 strap of each net outside
the macro.

The route and ECO stages log the count of each window, and the final stage writes the
totals to ``$(BUILD)/final/decap.txt``. It stops when the layout holds no DECAP cell or
when a DECAP supply pin is not on its net. In run decap:

=======================================================  ===========
Window                                                   DECAP cells
=======================================================  ===========
Clock cells (990)                                        12,073
Dense register bins (88 bins of 29 or more registers)    5,498
Macro edges (10 macros)                                  19,106
Total                                                    36,677
=======================================================  ===========

A cell in two windows is counted under the first of them in the table. The decaps cover
8,189.1 um2, 25.9% of the 31,600.1 um2 of free sites, and FILLER the other 23,411.0 um2.

The kit has no Liberty view of the DECAP cells. Their capacitance and their leakage are
therefore in neither the timing nor the power and IR drop figures, and the views' netlist
leaves them out with the fill and tap cells. The count and area above are all that the flow
can report of them.

Clock entry
~~~~~~~~~~~

Both clocks enter on the north edge within 12 um of the north-east corner, far from the
input stage on the west edge. The north row of macros ends 47 um short of the east edge
(33 um with the channel of L1), so the clock reaches the logic without crossing a macro.

The tree is built from the clock ports through every clock gate, so that the 170 gated
nets and the ungated registers are balanced by one tree. A tree built on the gated nets
alone gave each gated net a tree of its own, 190 ps shorter than the rest (run r04).
The clock wires are estimated on M5, and the tree builder works to a skew of 60 ps. The
SRAM clock pins are taken off the net before the tree and each is then driven by a
buffer of its own beside its pin, aimed 15 ps before the mean register on estimated
wires, because the macros' inputs need about 50 ps of hold. That buffer is fed by a
second one that stands beside the nearest pin of the tapped net of the ungated clk tree
and drives the long wire to the macro, so that the tree net takes only a short stub; both
new nets are clock nets. Up to run r20 the macro buffers were tapped straight from the
tree: in r20 the net that fed L0's and L3's carried 200 um of their wire, its stage took
47.6 ps, and the registers of the vertical pass's luma filter behind it came last, at
335.8 ps, 74.9 ps after L5's clock pin. With the feed buffers the latest register
came at 315.4 ps and the skew fell to 50.3 ps (run r23). The tree is built
from BUFx12f and BUFx16f, since BUFx8 stages were slower on the routed wires than
estimated and took the last register to 380 ps. The clock gates are
ICGx2 so that the deepest register stays under the 350 ps limit. ``axi_clk`` is padded
at its port until its mean latency equals that of clk, so that crossing paths see no
skew between the two. After the tree the SDC is read again with the tree built, and
setup is repaired at SS and FF. Hold is left to the ECO stage.

=========  ======  =====================  =========  ==============================
Clock      Sinks   Latency min / mean /   Skew       Run
                   max at SS
=========  ======  =====================  =========  ==============================
clk        21,070  see run r05, max       57.9 ps    r05, estimated wires
                   340.8 ps
axi_clk    864     max 318.4 ps           13.6 ps    r05, estimated wires
=========  ======  =====================  =========  ==============================

Design rules
~~~~~~~~~~~~

Both modes' constraints set the same limits, and the ECO stage repairs what breaks them.

=============================  ========  ===================================================
Limit                          Value     Reason
=============================  ========  ===================================================
Transition, data               320 ps    the top of the range that the cell tables cover
Transition, clock network      120 ps    the trees are built to 60 ps at their sinks; on
                                         extracted wires at SS the sinks reach 51 ps and the
                                         trunks and SRAM clock feeds 115 ps (run r14)
Fanout                         64        the largest leaf of the tree and the largest data
                                         fanout that synthesis and repair leave
=============================  ========  ===================================================

The sign-off also holds every register's clock pin to 60 ps at TT.

Routing and ECO
~~~~~~~~~~~~~~~

The route stage routes globally, repairs setup on the global routes and routes in
detail. It stops before detailed routing if any gcell edge is over capacity. Hold is not
repaired there, because global-route estimates put in 3,067 buffers for 126 endpoints in
run r14 where the extracted wires showed the layout to be 7.6 ps over.

The ECO stage (``make eco``) works on the routed database with extracted wires, at SS and
FF, in rounds. Each round lists the setup, hold, slew, capacitance and fanout violations,
puts a repeater halfway along any clock net over its slew limit, repairs the rest by
sizing and by buffers placed in free sites next to the path, locks every cell that it
does not change, routes only the changed nets in detail and extracts again. Hold repair
may use the HB delay cells, which the layout otherwise bars with the other weak cells.
Once for each routed layout, the stage then removes the hold buffers that the extracted
wires show to be spare and gives cells with setup slack to spare the next smaller drive.
Once those nets are routed again, it gives every SLVT cell whose output keeps 25 ps of
setup slack the RVT master of the same function and size, or the LVT one where RVT leaves
less. These masters differ only in their implant layers, so no wire is routed again. The
setup repair of the earlier stages picks flavours for slack and area alone, and left 16.7%
of r18's cells SLVT, most of them with 60 ps or more to spare. A layout that needs nothing
is kept as it is. The stage also times shift mode before and
after, and fails on anything left.

Each round removes the fill, DECAP cells included, before its changes, and places the DECAP
cells again by the rule of the Decoupling fill section after its placement and before its
detailed routing. FILLER follows the last round. A metal-only change moves no cell, so it
leaves the decaps and the fill where they stand.

The port budgets count from the register nearest the mean clock arrival, which the timer
picks when it reads the constraints. The stage reads them again after each extraction, so
that it picks on extracted wires as the sign-off does.

The SRAM inputs have a hold floor of their own. Each macro's inputs share one clock pin,
fed by a buffer of its own from the clk tree, and the two extractions time the wires of
these feeds apart by 1.3 to 14.6 ps (r18), against about 1 ps for the registers' clock
wires. On the 59 SRAM inputs that the flow read under 25 ps at FF, the flow read 5.3 ps
more than the sign-off on average, with a standard deviation of 3.4 ps and a worst case of
10.25 ps, all at C2, L4, L5 and L2 (hold-offset record, section SRAM inputs). The ECO stage
raises the floor by the difference from the registers' floor, 7.3 ps, as a hold uncertainty
of 15.3 ps on the macros' clock pins, which replaces the clock's own 8 ps at those pins. It
does so in its own timing session only, so the constraints, the views and every other
report keep 8 ps, and it stops if a macro's input does not lose exactly 7.3 ps of slack
when it is set. The inputs of L0 read up to 20.5 ps apart, from a feed that the extractions
time 14.6 ps apart, but the flow reads them at 53.7 ps or more. If a later layout brings
the inputs of such a macro within 25 ps of the floor, the floor must be derived again from
that layout. The separate SRAM clock feeds of run r23 changed the macros' clock wires and
brought 49 inputs under 25 ps in the flow; derived again on that layout, the floor
would be 9.9 ps (worst offset 5.88 ps), and the flow keeps 14.3 ps, which covers both
layouts (hold-offset record, section SRAM inputs on the r23 layout).

=====================================  ========  ===============================================
Margin                                 Value     Reason
=====================================  ========  ===============================================
Hold aim of repair                     9.2 ps    the floor plus 1 ps
Hold floor for another round           8.2 ps    the 3 ps that sign-off must keep at FF and
                                                 SS, plus the flow's worst offset over the
                                                 sign-off on r26's 200 worst hold ends (4.22
                                                 ps at FF; r17: 2.96 ps), plus 1 ps for the
                                                 cells and wires that repair adds; at SS the
                                                 offset reached 4.12 ps, where the flow reads
                                                 20 ps and more
SRAM input hold aim                    15.3 ps   the SRAM input floor plus 1 ps
SRAM input hold floor                  14.3 ps   the 3 ps that sign-off must keep, plus the
                                                 flow's worst offset over the sign-off on the
                                                 59 SRAM inputs that it read under 25 ps at FF
                                                 in r18 (10.25 ps), plus 1 ps for the cells
                                                 and wires that repair adds; r26's 61 such
                                                 inputs need 11.0 ps
Slack kept when a threshold is raised  25 ps     the setup margin plus 10 ps, which leaves
                                                 the worst paths as they were (+19.1 ps in
                                                 the flow in r18); 227 of r18's SLVT cells
                                                 that the step may change had less than 40 ps
Setup margin                           15 ps     the target at sign-off; the flow reads setup
                                                 lower than the sign-off (+17.2 against +32.9
                                                 ps in r14), since it times two inputs of a
                                                 gate on one net as switching together
Slew margin of repair                  10%       the sign-off read a slew 5% above the flow's
                                                 (330.7 against 314.4 ps, in a partial sign-off
                                                 run before r17)
Spare hold buffer, allowance           3 ps      removing a buffer took up to 5 ps more from an
                                                 end than its own delay by the timer
Sizing down, from / kept / slew bound  150 / 60  from 80 ps with 25 ps kept, setup read -63.4
                                       / 80 ps   ps once the resized cells' nets were routed
                                                 again
=====================================  ========  ===============================================

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change to a released layout can be made in the metal layers alone, so that every mask
below M1 is kept. Such a change uses the spare cells described below (instances named
``spare_*``) and is written as an edit list, one edit a line, with names as the DEF writes
them and ``#`` starting a comment:

===============================  ==============================================
Line                             Effect
===============================  ==============================================
``net NET``                      creates a net
``disconnect INSTANCE PIN``      takes the pin off its net
``connect INSTANCE PIN NET``     puts an unconnected pin on the net
``spare INSTANCE FUNCTION``      records the function that a spare cell takes
===============================  ==============================================

You apply the list with ``make metal-eco EDITS=FILE``. It reads the final database of the
build (``METAL_ECO_BASE`` names another), applies the edits, routes again only the nets
whose pins changed and writes the changed layout with its DEF, netlist, SDC and GDS into
``build/metal-eco/final``, beside a link to the base build's synthesis folder. The script
refuses any other kind of line, a supply pin or net, a pin that is already connected and a
net left with two drivers or with loads and no driver. It fails if the router leaves a
marker, or if any cell has been placed, moved, sized or removed or has lost a supply
connection. It then times the changed layout on extracted wires at SS and FF in both modes,
lists every path through each changed net (the worst one of each end) with the design's
worst slacks, and fails if such a path has less than +15 ps of setup or +3 ps of hold
slack, or if any slew, capacitance or fanout limit is broken. The same paths are timed on
the base layout, into ``build/metal-eco/base``, to give their slack before the change. The
flow reads hold up to 3 ps above the sign-off at FF, so a path within that of the target
must be confirmed by the sign-off. The do-not-touch marks of a spare cell and its tie net
are lifted for each edit and set again after it.

The changed folder is then judged like a build:

* ``make check-base-layers CHANGED_GDS=build/metal-eco/final/loop_filter_front.gds``
  checks that a GDS keeps every base layer of release 1.6, as recorded in the committed
  digest ``eco/base-layers-1.6.digest``, which ``make base-layers-digest`` wrote from the
  GDS of run r29 (the digests of releases 1.3.1 and 1.5 stay for those releases). Every
  layer of the kit's layer properties file other than M1 to M9 and V1 to V9 counts as a
  base layer. The digest holds SHA-256 hashes of the merged base-layer
  shapes of every cell, of the top cell's own base-layer shapes and of the top cell's
  instances by cell name and transformation (the SRAM abstracts included), also per cell
  and per 20 um tile, so that a failure names the layer, cell or area that differs. It
  fails on any difference and on a file, layer or digest line that it cannot read. The
  GDS below M1 is streamed from the kit's cell layouts at each build, so neither the
  sign-off's ``frozen`` check, which compares databases, nor its DRC, which holds the GDS
  to the database, would see a changed cell layout; this check does. The placement of
  every cell is judged by ``frozen``, and the project no longer compares the DEFs.
* The sign-off command judges the folder with ``-D build=build/metal-eco``, for example
  ``--only equiv,drc,lvs``. Its ``equiv`` and ``rtl`` checks prove the changed netlist
  against the RTL; the project keeps no equivalence job of its own for it.

Scan
~~~~

Every register is synthesized as a DFFHQN and is swapped for the SDFH of the same drive
and threshold after the floorplan. The 16 chains are stitched after the first global
placement: the ``clk`` flops are cut into 15 bands of equal count by height, each band is
ordered from west to east, and the bands are given to chains 0 to 14 in the order of
their ``scan_in`` pins. Chain 15 holds every ``axi_clk`` flop, also from west to east.
SDFH has only a QN output, so every chain inverts at each flop. ``scan_en`` reaches every
SE pin and every clock gate's test enable through a buffer tree that placement builds.

Spare cells
~~~~~~~~~~~

The layout carries groups of spare cells, so that a change of function found after the
base layers are made can be built by a change of metal and vias alone. Each group serves
one local change of the kinds that this design is likely to need, with room for a second:

* a new control bit written over AXI and applied at the commit takes one ``axi_clk``
  register near the AXI registers, one ``clk`` register at the commit, and at each of
  the nine filter units one or two gates that combine the bit with a decision, with
  buffers to carry it across the core;
* a changed comparison in a filter decision takes an XOR to turn a bit and two to four
  NAND, NOR, AOI or OAI gates to form the new term, in each unit where the decision is
  made;
* a gate added on the stall path or on a clock gate's enable takes one to three gates
  in one place.

==========================  =====  ===================================================
Cell                        Count  Use
==========================  =====  ===================================================
INVx1                       3      inversions, and the select of a multiplexer
BUFx2                       1      a repeater for a bit carried across the core
NAND2x1, NOR2x1             2, 2   AND and OR terms with an inverter
AOI21x1, OAI21x1            1, 1   a gated term in one stage
AOI22x1                     1      a two-term sum of products
AO22x1                      1      a multiplexer with an inverter on the select, since
                                   the library has no two-input multiplexer
XOR2x1                      1      a turned bit, or XNOR with an inverter
SDFHx1                      2      registers of the kind that the design's registers use
TIELOx1                     2      ties every input of the group low
TIEHIx1                     1      a constant one for a change that needs it
==========================  =====  ===================================================

A group has 18 cells and 2.10 um2, all RVT, since a later change of threshold would
change the implant layers. Run r20 placed 71 groups, 1,278 cells and 149.1 um2, which is
1.21% of the 106,021 synthesized cells and 0.8% of the function's cell area.

The groups are inserted after the first global placement and the scan stitching, and
are legalized with the rest. The core is cut into 40 um tiles. A tile with registers gets
one group, and one more for each further 500 registers in it (three at most), each at the
centroid of an equal share of its registers from west to east, so that the groups are
densest where the logic is. A group is then added wherever a register is still more than
34 um from a group whose flops take the register's own clock, so that every register has
a spare flop of its clock within 40 um (Manhattan distance to the group's centroid) once
legalization and the clock tree have moved the cells. No group
stands over a macro or its 2 um halo, or in the channel that L4 and L5 share, whose pin
edges were the crowded ones in run r18. A group that would fall there stands 3 um outside
the edge nearest its registers instead. The capture registers that the placer puts deep in
that channel are therefore served from its mouth, within 70 um. ``make spare-check`` checks
the content, ties, open outputs, keep-outs and both reaches on a database, and the
reach of each register to a spare flop of its own clock.

Every input is tied low through the group's own TIELO cells and every output is open.
The combinational cells, the tie cells and their nets are marked do-not-touch, so that
no repair, sizing or buffer removal changes them. The flops are left free, since the
tree builder stops at a flop that it may not touch. Each spare flop takes the ungated
clock of its group (``clk`` or ``axi_clk``), so
that the tree balances it and a change can use it without an edit of a clock net, which
would move the arrival of every register on that leaf. The cost is 142 more clock pins
on the tree, against some 22,000, and 0.17 mW at the workload, the spare flops' own
internal power in the sign-off's power table of run r20; the rest of the spare cells draw
only their leakage, 0.1 uW in all. The spare flops stay out of the scan chains: their
``SE`` and ``SI`` are tied low, so the chains and their order by clock leaf are as they
would be without spares. A flop taken into use is stitched into the chain of its clock
and band in metal, between two registers of that chain next to it.

A group on the pattern takes the clock that most registers within 40 um of it take.
The active registers of the core stand among the AXI shadow registers and outnumber them
near most groups, so in release 1.4 only one group held ``axi_clk`` flops, about 80 um
from the ``CTRL`` fields. From release 1.5 the groups added for the reach take the clock
of the register that calls for them, so groups of ``axi_clk`` stand among the AXI
registers. In run r29 the layout holds 74 groups (1,332 cells, 155.4 um2), 4 of them on
``axi_clk``; the farthest ``axi_clk`` register is 29.0 um from an ``axi_clk`` spare flop
and the farthest ``clk`` register in the core 34.0 um from a ``clk`` one.

The flow writes the spare cells with their group, place and orientation to
``loop_filter_front.spares.txt`` beside the hand-off views. Every figure of cells and
area in the stage reports counts the spare cells apart from the function's cells.

Test
----

Full scan with 16 chains: 15 on ``clk`` and one on ``axi_clk``, so that no
chain mixes clocks. Chains are stitched by placement after the first global
placement. Every clock gate takes ``scan_en`` on its test enable. ``scan_en`` is a
mode input: the tester changes it no sooner than half a clock period after a rising edge
of ``clk`` at the port, and it settles within the same period. The scan
ports stand in the RTL top with ``scan_out`` tied low, and the flow connects
them.
