diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -7,7 +7,8 @@
 
 * The picture-level functions map luma back, scale and reconstruct chroma,
   and deblock the whole picture in the order of ITU-T H.266 clause 8.8.3
-  (every vertical edge, then every horizontal one).
+  (every vertical edge, then every horizontal one). In a picture whose CTRL
+  word sets ``dbf_disable`` every boundary strength is taken as 0.
 * The block-level machines run the vertical pass, the horizontal pass, the
   line buffer and the drain of the Loop-filter front end specification on
   the same samples, one step a slot, and give the output order.
diff -ruN a/model/beats.py b/model/beats.py
--- a/model/beats.py
+++ b/model/beats.py
@@ -18,7 +18,7 @@
     offsets = picture.offsets
     tables = picture.tables
     words = [
-        picture.lmcs_enable | picture.cres_enable << 1,
+        picture.lmcs_enable | picture.cres_enable << 1 | picture.dbf_disable << 2,
         picture.width | picture.height << 16,
         (_signed5(offsets.beta) | _signed5(offsets.tc) << 5 | _signed5(offsets.cb_beta) << 10
          | _signed5(offsets.cb_tc) << 15 | _signed5(offsets.cr_beta) << 20 | _signed5(offsets.cr_tc) << 25),
@@ -162,7 +162,8 @@
             top[y_block][x_block] = edge_field(edges >> 32 & 0x7FFFFFFF)
             beat += 1
         pictures.append(Picture(width, height, luma, planes[0], planes[1], planes[2], planes[3], left, top,
-                                cres, ssrc, ctrl & 1, ctrl >> 1 & 1, tables, offsets))
+                                cres, ssrc, ctrl & 1, ctrl >> 1 & 1, tables, offsets,
+                                dbf_disable=ctrl >> 2 & 1))
     if beat != len(rec) or beat != len(edge):
         raise ValueError(f"{len(rec)} rec and {len(edge)} edge beats for {beat} blocks")
     return pictures
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -21,6 +21,7 @@
 FIRED = ("long", "strong", "normal1", "normal2")
 NOISY = Style(field_noise=True)
 PAST_LAST_BIN = ("workload", "scale")
+SMALL_PICTURES = 14
 
 CASES = []
 
@@ -101,6 +102,21 @@
             make_picture(192, 128, 803, NOISY), make_picture(72, 72, 804, NOISY)]
 
 
+@case("dbf_pictures", "Deblocking disabled in pictures sent back to back with mapping on and off, "
+                      "then small pictures that alternate it.")
+def dbf_pictures():
+    unmapped = dict(lmcs_enable=0, cres_enable=0)
+    pictures = [make_picture(64, 40, 1001, dbf_disable=1, **unmapped),
+                make_picture(64, 40, 1002, dbf_disable=1),
+                make_picture(128, 32, 1003),
+                make_picture(64, 40, 1004, cres_enable=0, dbf_disable=1),
+                make_picture(64, 40, 1001, **unmapped)]
+    for k in range(SMALL_PICTURES):
+        pictures.append(make_picture(64, 8, 1010 + k, NOISY, lmcs_enable=int(k % 3 != 0),
+                                     dbf_disable=1 - k % 2))
+    return pictures
+
+
 # Helpers of the definitions
 
 def _wide_offsets(seed):
@@ -442,6 +458,39 @@
 When you regenerate ``scale``, the generator prints these counts and stops if
 any of them is 0.
 
+The case ``dbf_pictures`` sets ``CTRL.dbf_disable`` (bit 2, from release 1.4).
+Its first five pictures take the bit as 1, 1, 0, 1 and 0, and each is large
+enough that the testbench commits and releases the next one before it has
+drained, so the bit changes between pictures sent back to back. The first and
+the fifth hold the same samples and edge parameters with mapping and scaling
+off, once with deblocking disabled and once with it on. The second has mapping
+and scaling on, and the fourth mapping on with scaling off. The resets test
+uses the first three. It interrupts the first with a core reset while a commit
+of the second is pending, drops a commit of the third with an AXI reset before
+it replays the second, and sweeps both resets around the copy of the second
+picture's commit. The 64x8 pictures that follow alternate the bit, starting at
+1, and carry random values in the ignored fields as ``stalls`` does. Each of
+them after the first is released after the previous one has drained, so the two
+sources draw their gaps at the picture start apart, and the edge beat of the
+first block may be taken before or after its reconstruction beat. When you
+regenerate the case, the generator prints the samples of each plane and the
+segments of each direction that deblocking would change in its disabled
+pictures, and stops if any count is 0. The release 1.4 sign-off sends the case
+in these runs:
+
+==================================================  ==============================================
+Run                                                 What it adds
+==================================================  ==============================================
+``+test=stalls +seed=112``                          random output stalls and source gaps, with the
+                                                    edge beat first at the starts of pictures 10,
+                                                    11 and 14 and last at 13 and 18 (release 1.4
+                                                    RTL)
+``+test=mapoff``                                    steady traffic, each picture entered in the
+                                                    slot that the previous drain frees
+``+test=resets +seed=3 +verilator+rand+reset+2``    both resets from a random start, with the bit
+                                                    set or a commit of it pending
+==================================================  ==============================================
+
 Cases
 -----
 
@@ -577,6 +626,34 @@
     return missing
 
 
+def disabled_changes(pictures):
+    """Samples that deblocking would change in the disabled pictures, and the segments it would filter."""
+    counts = Counter()
+    for picture in pictures:
+        if not picture.dbf_disable:
+            continue
+        recon = reconstruct(picture)
+        passed = deblock(picture, recon)
+        stats = Counter()
+        filtered = deblock(replace(picture, dbf_disable=0), recon, stats)
+        for name in ("luma", "cb", "cr"):
+            counts[name] += sum(a != b for row, other in zip(getattr(passed, name), getattr(filtered, name))
+                                for a, b in zip(row, other))
+        for key, count in stats.items():
+            if key[0] in ("luma", "chroma") and key[4] in FIRED + ("strong", "weak"):
+                counts[f"{key[0]} {key[1]}"] += count
+    return counts
+
+
+def disable_coverage(pictures):
+    """What the deblocking-disable case must reach: every plane and direction that deblocking changes."""
+    counts = disabled_changes(pictures)
+    names = ("luma", "cb", "cr", "luma ver", "luma hor", "chroma ver", "chroma hor")
+    print("  left unfiltered by dbf_disable: " + ", ".join(
+        f"{counts[name]} {name} {'segments' if ' ' in name else 'samples'}" for name in names))
+    return [name for name in names if not counts[name]]
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(prog="python3 -m model.cases")
     parser.add_argument("--only", action="append", metavar="NAME", help="generate this case only")
@@ -609,6 +686,10 @@
             missing = scale_coverage(pictures, stats)
             if missing:
                 raise SystemExit(f"scale case misses: {', '.join(missing)}")
+        if name == "dbf_pictures":
+            missing = disable_coverage(pictures)
+            if missing:
+                raise SystemExit(f"dbf_pictures case leaves nothing unfiltered in: {', '.join(missing)}")
         write_case(name, args.out / name, rec, edge, out, meta)
         print(f"  wrote {len(rec)} input and {len(out)} output beats to {args.out / name}", flush=True)
     if not args.only:
diff -ruN a/model/machines.py b/model/machines.py
--- a/model/machines.py
+++ b/model/machines.py
@@ -4,7 +4,7 @@
 from dataclasses import dataclass, field
 
 from .deblock import chroma_footprint, filter_chroma, filter_luma, luma_footprint
-from .picture import chroma_edge_active, chroma_params, luma_edge_active
+from .picture import chroma_edge_active, chroma_params, deblocking_fields, luma_edge_active
 
 CONTEXT_ROWS = 32
 BANK_SLOTS = 16
@@ -59,6 +59,7 @@
 
 
 def make_blocks(picture, recon):
+    left, top = deblocking_fields(picture)
     blocks = []
     for y_block in range(picture.hb):
         row = []
@@ -66,8 +67,7 @@
             luma = [recon.luma[4 * y_block + r][4 * x_block:4 * x_block + 4] for r in range(4)]
             chroma = [[plane[2 * y_block + r][2 * x_block:2 * x_block + 2] for r in range(2)]
                       for plane in (recon.cb, recon.cr)]
-            row.append(Block(x_block, y_block, luma, chroma,
-                             picture.left[y_block][x_block], picture.top[y_block][x_block]))
+            row.append(Block(x_block, y_block, luma, chroma, left[y_block][x_block], top[y_block][x_block]))
         blocks.append(row)
     return blocks
 
@@ -356,10 +356,11 @@
 def expected_edges(picture):
     """Every edge segment that the clause filters, in the keys that the machines mark."""
     edges = set()
+    left, top = deblocking_fields(picture)
     for y_block in range(picture.hb):
         for x_block in range(picture.wb):
-            for direction, edge, position in (("ver", picture.left[y_block][x_block], x_block),
-                                              ("hor", picture.top[y_block][x_block], y_block)):
+            for direction, edge, position in (("ver", left[y_block][x_block], x_block),
+                                              ("hor", top[y_block][x_block], y_block)):
                 if luma_edge_active(edge, position):
                     edges.add(("luma", direction, x_block, y_block))
                 for component, name in ((0, "cb"), (1, "cr")):
diff -ruN a/model/picture.py b/model/picture.py
--- a/model/picture.py
+++ b/model/picture.py
@@ -38,6 +38,7 @@
     tables: LmcsTables = field(default_factory=LmcsTables)
     offsets: Offsets = field(default_factory=Offsets)
     ssrc_noise: list = None
+    dbf_disable: int = 0
 
     @property
     def wb(self):
@@ -127,6 +128,16 @@
 
 # Edge selection shared by the golden passes and the machines
 
+def deblocking_fields(picture):
+    """Left and top edge fields as the filters take them."""
+    if not picture.dbf_disable:
+        return picture.left, picture.top
+
+    # clear the three boundary strengths of both fields, as stage 0 does
+    return tuple([[field._replace(bs=0, bs_cb=0, bs_cr=0) for field in row] for row in fields]
+                 for fields in (picture.left, picture.top))
+
+
 def luma_edge_active(field, position):
     return position > 0 and field.bs > 0
 
@@ -157,11 +168,12 @@
     offsets = picture.offsets
     stats = stats if stats is not None else Counter()
     wb, hb = picture.wb, picture.hb
+    left, top = deblocking_fields(picture)
 
     # filter vertical edges
     for y_block in range(hb):
         for x_block in range(1, wb):
-            field = picture.left[y_block][x_block]
+            field = left[y_block][x_block]
             x = 4 * x_block
             if luma_edge_active(field, x_block):
                 lines = [_read_line(luma[4 * y_block + r], x - 8, 16) for r in range(4)]
@@ -195,7 +207,7 @@
         y = 4 * y_block
         ctu_boundary = y % CTU == 0
         for x_block in range(wb):
-            field = picture.top[y_block][x_block]
+            field = top[y_block][x_block]
             if luma_edge_active(field, y_block):
                 lines = [[luma[y - 8 + k][4 * x_block + c] if 0 <= y - 8 + k < picture.height else None
                           for k in range(16)] for c in range(4)]
@@ -260,10 +272,11 @@
 def check_legality(picture):
     """Reject a picture in which one edge modifies a sample that another edge of its direction reads."""
     wb, hb = picture.wb, picture.hb
+    left, top = deblocking_fields(picture)
     for y_block in range(hb):
         luma_spans, chroma_spans = [], [[], []]
         for x_block in range(1, wb):
-            field = picture.left[y_block][x_block]
+            field = left[y_block][x_block]
             if luma_edge_active(field, x_block):
                 luma_spans.append((4 * x_block,) + luma_footprint(field))
             for component in (0, 1):
@@ -277,7 +290,7 @@
     for x_block in range(wb):
         luma_spans, chroma_spans = [], [[], []]
         for y_block in range(1, hb):
-            field = picture.top[y_block][x_block]
+            field = top[y_block][x_block]
             ctu_boundary = (4 * y_block) % CTU == 0
             if luma_edge_active(field, y_block):
                 luma_spans.append((4 * y_block,) + luma_footprint(field, ctu_boundary))
diff -ruN a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -392,7 +392,7 @@
 
 
 def make_picture(width, height, seed, style=FINE, lmcs_enable=1, cres_enable=1, tables=None,
-                 offsets=None, forced=None, adjust=None):
+                 offsets=None, forced=None, adjust=None, dbf_disable=0):
     rng = random.Random(seed)
     np_rng = np.random.default_rng(rng.getrandbits(64))
     tables = tables if tables is not None else random_tables(rng)
@@ -427,6 +427,6 @@
     picture = Picture(width, height, luma.tolist(), chroma[0].tolist(), chroma[1].tolist(),
                       residuals[0].tolist(), residuals[1].tolist(), left, top, cres,
                       scale_sources(layout, width, height), lmcs_enable, cres_enable, tables,
-                      offsets, ssrc_noise)
+                      offsets, ssrc_noise, dbf_disable)
     picture.units = units
     return picture
diff -ruN a/model/tests/test_dbf_disable.py b/model/tests/test_dbf_disable.py
--- a/model/tests/test_dbf_disable.py
+++ b/model/tests/test_dbf_disable.py
@@ -0,0 +1,130 @@
+# Deblocking disable
+
+from dataclasses import replace
+
+import pytest
+
+from model import cases, check, machines, picture
+from model.beats import decode_pictures, picture_beats, register_words
+from model.lmcs import inverse_lut
+from model.machines import Machines, compare, expected_edges
+from model.picture import deblock, golden, reconstruct
+from model.stimulus import make_picture
+
+
+def planes(result):
+    return result.luma, result.cb, result.cr
+
+
+def changed(first, second):
+    return [sum(a != b for row, other in zip(one, two) for a, b in zip(row, other))
+            for one, two in zip(planes(first), planes(second))]
+
+
+def test_ctrl_word_carries_the_bit(progress):
+    progress("CTRL bit 2 is written to meta.hex and read back from it")
+    for lmcs_enable, cres_enable, dbf_disable in ((0, 0, 1), (1, 1, 1), (1, 0, 0), (0, 1, 1)):
+        source = make_picture(64, 16, 1100, lmcs_enable=lmcs_enable, cres_enable=cres_enable,
+                              dbf_disable=dbf_disable)
+        words = register_words(source)
+        assert words[0] == lmcs_enable | cres_enable << 1 | dbf_disable << 2
+        rec, edge = picture_beats(source)
+        decoded, = decode_pictures([1] + words, rec, edge)
+        assert (decoded.lmcs_enable, decoded.cres_enable, decoded.dbf_disable) == (lmcs_enable, cres_enable,
+                                                                                    dbf_disable)
+
+
+def test_edge_beats_keep_their_boundary_strengths(progress):
+    progress("the beats carry the edge fields as given, whatever the bit")
+    on = make_picture(64, 32, 1101)
+    off = make_picture(64, 32, 1101, dbf_disable=1)
+    assert picture_beats(on) == picture_beats(off)
+
+
+@pytest.mark.parametrize("lmcs_enable, cres_enable", [(0, 0), (1, 0), (1, 1)])
+def test_disabled_picture_is_only_reconstructed(lmcs_enable, cres_enable, progress):
+    source = make_picture(128, 64, 1102, lmcs_enable=lmcs_enable, cres_enable=cres_enable,
+                          dbf_disable=1)
+    recon = reconstruct(source)
+    final = golden(source)
+    filtered = golden(replace(source, dbf_disable=0))
+    counts = changed(recon, filtered)
+    progress(f"mapping {lmcs_enable}, scaling {cres_enable}: deblocking would change {counts} samples")
+    assert all(counts)
+    assert planes(final) == planes(recon)
+
+    # check that mapping and scaling still follow bits 0 and 1
+    if lmcs_enable:
+        lut = inverse_lut(source.tables)
+        assert final.luma == [[lut[value] for value in row] for row in source.luma]
+    else:
+        assert final.luma == source.luma
+    plain = reconstruct(replace(source, cres_enable=0))
+    assert ((final.cb, final.cr) != (plain.cb, plain.cr)) == bool(cres_enable)
+
+
+def test_disabled_picture_ignores_every_strength(progress):
+    progress("every bS at 2 with the large chroma flag, and still nothing filtered")
+    source = make_picture(64, 64, 1103, dbf_disable=1)
+    for fields in (source.left, source.top):
+        for row in fields:
+            row[:] = [field._replace(bs=2, bs_cb=2, bs_cr=2, clarge=1) for field in row]
+    recon = reconstruct(source)
+    assert planes(deblock(source, recon)) == planes(recon)
+    assert expected_edges(source) == set()
+
+
+def test_machines_leave_every_edge_of_a_disabled_picture(progress):
+    state = Machines()
+    for index, (width, height) in enumerate(((64, 40), (128, 32), (136, 200), (200, 136))):
+        source = make_picture(width, height, 1104 + index, dbf_disable=1)
+        run = state.run(source, reconstruct(source))
+        problems = compare(source, run, golden(source))
+        enabled = Machines().run(replace(source, dbf_disable=0), reconstruct(source))
+        progress(f"{width}x{height}: {len(problems)} differences, {len(run.filtered)} edges filtered, "
+                 f"{len(enabled.filtered)} with deblocking on")
+        assert problems == [] and run.filtered == set() and enabled.filtered
+        assert [(s.x, s.y) for s in run.sent] == [(s.x, s.y) for s in enabled.sent]
+
+
+def test_pictures_after_a_disabled_one_are_deblocked(progress):
+    progress("the bit of one picture does not reach the next")
+    first = make_picture(128, 128, 1108, dbf_disable=1)
+    second = make_picture(64, 64, 1109)
+    state = Machines()
+    state.run(first, reconstruct(first))
+    after = state.run(second, reconstruct(second))
+    assert after.sent == Machines().run(second, reconstruct(second)).sent
+    assert after.filtered
+
+
+def test_case_covers_the_disable(progress):
+    pictures = cases.dbf_pictures()
+    bits = [p.dbf_disable for p in pictures]
+    progress(f"dbf_pictures sends the bit as {bits}")
+    assert bits[:5] == [1, 1, 0, 1, 0]
+    assert {(p.lmcs_enable, p.cres_enable) for p in pictures if p.dbf_disable} >= {(0, 0), (1, 0), (1, 1)}
+    assert cases.disable_coverage(pictures) == []
+
+    # the first and the fifth picture differ only in the bit
+    assert replace(pictures[0], dbf_disable=0) == pictures[4]
+
+
+def test_coverage_fails_without_a_disabled_picture(progress):
+    progress("a case with the bit at 0 throughout must miss every item")
+    pictures = [replace(p, dbf_disable=0) for p in cases.dbf_pictures()]
+    assert len(cases.disable_coverage(pictures)) == 7
+
+
+def test_check_passes_the_case(progress):
+    count, problems = check.replay(cases.CASES_DIR / "dbf_pictures", progress)
+    assert problems == [] and count == sum(p.wb * p.hb for p in cases.dbf_pictures())
+
+
+def test_check_fails_when_the_bit_is_ignored(monkeypatch, progress):
+    progress("a model that deblocks every picture must fail the replay")
+    for module in (picture, machines):
+        monkeypatch.setattr(module, "deblocking_fields", lambda source: (source.left, source.top))
+    _, problems = check.replay(cases.CASES_DIR / "dbf_pictures", progress)
+    progress(problems[0] if problems else "no difference")
+    assert problems and "(picture 0," in problems[0]
