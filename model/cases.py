# Testbench case files

import argparse
import itertools
import random
import sys
from collections import Counter
from dataclasses import replace
from pathlib import Path

from .beats import out_beat, picture_beats, register_words
from .deblock import EdgeField, Offsets, filter_chroma, thresholds
from .lmcs import (BINS, ORG_CW, LmcsTables, clip3, conforming, derive_tables, piece_index, random_tables,
                   with_spare_bins)
from .machines import Machines, compare
from .picture import (Reconstruction, chroma_edge_active, check_legality, deblock, deblocking_fields,
                      luma_edge_active, reconstruct, vpdu_average)
from .stimulus import COARSE, QP_LOW, Style, TransformUnit, make_picture

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

LEGAL_PAIRS = ((1, 1), (2, 2), (3, 3), (3, 5), (5, 3), (3, 7), (7, 3), (5, 5), (5, 7), (7, 5), (7, 7))
FIRED = ("long", "strong", "normal1", "normal2")
NOISY = Style(field_noise=True)
PAST_LAST_BIN = ("workload", "scale")
SMALL_PICTURES = 14

CASES = []


def case(name, description):
    def register(builder):
        CASES.append((name, description, builder))
        return builder
    return register


# Case definitions

@case("workload", "Four back-to-back pictures with mapping and chroma scaling on.")
def workload():
    return [make_picture(256, 128, 101), make_picture(192, 136, 102, tables=_spare_tables(105)),
            make_picture(320, 64, 103), make_picture(128, 256, 104)]


@case("mapoff", "Mapping and scaling off twice, then mapping on with scaling off.")
def mapoff():
    return [make_picture(128, 128, 201, lmcs_enable=0, cres_enable=0),
            make_picture(136, 72, 202, lmcs_enable=0, cres_enable=0),
            make_picture(256, 128, 203, lmcs_enable=1, cres_enable=0)]


@case("lengths", "Large coding units so that every length pair and filter type fires in both directions, "
                 "then edge QPs from -12 to -1 with offsets of +8 to +12.")
def lengths():
    return [make_picture(256, 256, 300 + k, COARSE) for k in range(3)] + low_qp_pictures()


@case("stalls", "Three mid-size pictures for random output stalls, the last with a cut second CTU row.")
def stalls():
    return [make_picture(384, 256, 401, NOISY), make_picture(320, 128, 402, NOISY),
            make_picture(192, 200, 403, NOISY)]


@case("sizes", "Every last-VPDU width in both banks, cut heights with and without a CTU row above, "
               "and changing tables and offsets.")
def sizes():
    heights = (8, 72, 120, 16, 64, 40, 104, 8)
    pictures = []
    for k in range(1, 9):
        for n, lmcs in ((1, k % 2), (2, 1 - k % 2)):
            pictures.append(make_picture(64 * n + 8 * k, heights[k - 1], 500 + 10 * k + n, NOISY,
                                         lmcs_enable=lmcs, offsets=_wide_offsets(500 + 10 * k + n)))
    pictures.append(make_picture(64, 8, 590, NOISY))
    pictures.append(make_picture(136, 256, 591, NOISY, lmcs_enable=1))
    pictures.append(make_picture(200, 256, 592, NOISY, lmcs_enable=0))

    # cut last CTU rows below a full one, with and without a VPDU column u = 2
    for index, (width, height) in enumerate(((136, 200), (200, 136), (72, 136), (64, 200))):
        pictures.append(make_picture(width, height, 593 + index, NOISY, lmcs_enable=index % 2,
                                     offsets=_wide_offsets(593 + index)))
    return pictures


@case("wide", "One 7,680-wide picture of two CTU rows, the second cut, which writes and reads every "
              "line-buffer word.")
def wide():
    return [make_picture(7680, 136, 601)]


@case("scale", "128x128, 128x64 and 64x128 coding units with scale sources 1 to 3, the 2-line chroma "
                "decision case, full-range LMCS words, chroma samples clipped at their lower bound, and "
                "chroma residuals past -1024 and 1023 under CHROMA_SCALE words from 0 to 65535.")
def scale():
    return [make_picture(384, 256, 701, adjust=_chroma_coded_large_units, forced=LARGE_UNITS,
                         tables=_spare_tables(701)),
            chroma_segment_picture(),
            full_range_picture(128, 128, 703, lowest=0x8000),
            full_range_picture(128, 64, 704, lowest=0, min_bin=2, max_bin=13, pivot_shift=80),
            chroma_clip_picture()] + residual_clip_pictures()


@case("resets", "Four small pictures for resets in mid-traffic.")
def resets():
    return [make_picture(128, 64, 801, NOISY), make_picture(64, 64, 802, NOISY, lmcs_enable=0),
            make_picture(192, 128, 803, NOISY), make_picture(72, 72, 804, NOISY)]


@case("dbf_pictures", "Deblocking disabled in pictures sent back to back with mapping on and off, "
                      "then small pictures that alternate it.")
def dbf_pictures():
    unmapped = dict(lmcs_enable=0, cres_enable=0)
    pictures = [make_picture(64, 40, 1001, dbf_disable=1, **unmapped),
                make_picture(64, 40, 1002, dbf_disable=1),
                make_picture(128, 32, 1003),
                make_picture(64, 40, 1004, cres_enable=0, dbf_disable=1),
                make_picture(64, 40, 1001, **unmapped)]
    for k in range(SMALL_PICTURES):
        pictures.append(make_picture(64, 8, 1010 + k, NOISY, lmcs_enable=int(k % 3 != 0),
                                     dbf_disable=1 - k % 2))
    return pictures


def residual_clip_pictures():
    pictures = [residual_clip_example()]
    for k in range(4):
        scales = CLIP_SCALES[k::4]
        pictures.append(residual_clip_picture(1200 + k, scales, lmcs_enable=k % 2, dbf_disable=int(k < 2)))
    return pictures


def low_qp_pictures():
    return [low_qp_example(),
            make_picture(128, 64, 1301, LOWEST_QP, offsets=Offsets(*[12] * 6)),
            make_picture(128, 64, 1302, LOW_QP, offsets=_high_offsets(1302)),
            make_picture(128, 64, 1303, MIXED_QP, offsets=_high_offsets(1303)),
            make_picture(64, 8, 1304, LOW_QP, offsets=Offsets(*[8] * 6), dbf_disable=1),
            make_picture(64, 32, 1305, MIXED_QP, lmcs_enable=0, offsets=_high_offsets(1305))]


# Helpers of the definitions

def _wide_offsets(seed):
    rng = random.Random(seed)
    return Offsets(*(rng.randint(-12, 12) for _ in range(6)))


def _spare_tables(seed):
    rng = random.Random(seed)
    return with_spare_bins(random_tables(rng, narrow=True), rng)


LARGE_UNITS = {
    (0, 0, 128, 128): "leaf",
    (128, 0, 128, 128): "bt_h", (128, 0, 128, 64): "leaf", (128, 64, 128, 64): "leaf",
    (256, 0, 128, 128): "bt_v", (256, 0, 64, 128): "leaf", (320, 0, 64, 128): "leaf",
    (0, 128, 128, 128): "bt_h", (0, 128, 128, 64): "leaf",
    (128, 128, 128, 128): "leaf",
    (256, 128, 128, 128): "bt_v", (256, 128, 64, 128): "leaf",
}


def _chroma_coded_large_units(units, rng):
    for unit in units:
        if unit.w == 128 or unit.h == 128:
            unit.intra = unit.subblock = False
            for tu in unit.chroma_tus:
                tu.cbf_cb = tu.cbf_cr = 1


def chroma_segment_picture():
    """A vertical and a horizontal chroma edge whose first segment is flat and whose second is not.

    With QP 32 (beta 104) and bS 2, decisions from lines 0 and 1 give the strong
    filter on the first segment. Line 3 has a second difference of 200, so
    decisions from lines 0 and 3 of the 4-line group would give the normal filter.
    """
    picture = make_picture(128, 64, 702, offsets=Offsets())
    strong = EdgeField(2, 3, 3, 32, 2, 2, 1, 32, 32)

    # build the vertical edge at block column 8, block rows 4 and 5 (chroma rows 8 to 11, columns 12 to 19)
    for y_block in (4, 5):
        picture.left[y_block][8] = strong
    for row in range(8, 12):
        for column in range(12, 20):
            level = 500 if column < 16 else 520
            if row == 11 and 13 <= column <= 15:
                level = (600, 500, 600)[column - 13]
            for plane in (picture.cb_pred, picture.cr_pred):
                plane[row][column] = level
            for plane in (picture.cb_res, picture.cr_res):
                plane[row][column] = 0

    # build the horizontal edge at block row 8, block columns 4 and 5 (chroma columns 8 to 11, rows 12 to 19)
    for x_block in (4, 5):
        picture.top[8][x_block] = strong
    for y_block in range(6, 10):
        picture.left[y_block][4] = picture.left[y_block][4]._replace(bs_cb=0, bs_cr=0)
    for column in range(8, 12):
        for row in range(12, 20):
            level = 500 if row < 16 else 520
            if column == 11 and 13 <= row <= 15:
                level = (600, 500, 600)[row - 13]
            for plane in (picture.cb_pred, picture.cr_pred):
                plane[row][column] = level
            for plane in (picture.cb_res, picture.cr_res):
                plane[row][column] = 0

    for y_block in range(4, 10):
        for x_block in range(4, 10):
            picture.cres[y_block][x_block] = 0
    return picture


def full_range_picture(width, height, seed, lowest, min_bin=0, max_bin=15, pivot_shift=0):
    """LMCS words from lowest to 0xFFFF, luma in every piece of every lane, odd scaled residuals.

    A pivot shift puts LMCS_PIVOT[min_bin] above 0, so samples below it map with a
    negative offset into piece min_bin.
    """
    rng = random.Random(seed)
    tables = _full_range_tables(rng, lowest, min_bin, max_bin, pivot_shift)
    picture = make_picture(width, height, seed, tables=tables)
    _piece_luma(picture, rng)
    _odd_residuals(picture, rng)
    return picture


def _full_range_tables(rng, lowest, min_bin, max_bin, pivot_shift):
    while True:
        codewords = [clip3(ORG_CW >> 3, (ORG_CW << 3) - 1, int(rng.gauss(56, 16))) for _ in range(BINS)]
        tables = derive_tables(codewords, rng.randint(-7, 7), min_bin, max_bin)
        pivot = [value + pivot_shift for value in tables.pivot]
        if conforming(tables) and pivot[min(max_bin + 1, BINS)] <= 1023:
            break

    # pin both ends of the word range on random pieces
    inv_scale = [rng.randint(lowest, 0xFFFF) for _ in range(BINS)]
    ends = rng.sample(range(min_bin, BINS), 2)
    inv_scale[ends[0]], inv_scale[ends[1]] = lowest, 0xFFFF
    chroma_scale = [rng.randrange(1, 0x1000, 2) if rng.random() < 0.5 else rng.randrange(0x1001, 0x10000, 2)
                    for _ in range(BINS)]
    return replace(tables, pivot=pivot, inv_scale=inv_scale, chroma_scale=chroma_scale)


def _piece_ranges(tables):
    """(pivot, first, last) of the mapped values that fall in each reachable piece."""
    ranges = []
    for i in range(tables.min_bin, min(tables.max_bin + 1, BINS - 1) + 1):
        first = 0 if i == tables.min_bin else tables.pivot[i]
        last = tables.pivot[i + 1] - 1 if i <= tables.max_bin and i < BINS - 1 else 1023
        ranges.append((tables.pivot[i], first, last))
    return ranges


def _piece_luma(picture, rng):
    ranges = _piece_ranges(picture.tables)
    for row in picture.luma:
        for x in range(len(row)):
            pivot, first, last = rng.choice(ranges)
            value = pivot + rng.randint(-4, 4) if rng.random() < 0.5 else rng.randint(first, last)
            row[x] = clip3(first, last, value)


def _odd_residuals(picture, rng):
    for plane in (picture.cb_res, picture.cr_res):
        for row in plane:
            for x in range(len(row)):
                top = rng.choice((63, 63, 63, 1023, 32767))
                row[x] = rng.randrange(1, top + 1, 2) * rng.choice((1, -1))
    picture.cres = [[int(rng.random() < 0.9) for _ in row] for row in picture.cres]


CLIP_QP = 40
CLIP_OFFSETS = Offsets(cb_beta=6, cb_tc=-6, cr_beta=6, cr_tc=-5)


def _whole_intra_units(units, rng):
    for unit in units:
        unit.intra, unit.subblock = True, False
        unit.qp_cb = unit.qp_cr = CLIP_QP
        unit.luma_tus = unit.chroma_tus = [TransformUnit(unit.x, unit.y, unit.w, unit.h, 1, 1, 1)]


def clip_segment(rng, kind, parity, beta_offset, tc_offset):
    """Two chroma lines that the strong or weak filter clips at center - tC, a bound of the given parity."""
    tc, _ = thresholds(CLIP_QP, 2, beta_offset, tc_offset)
    while True:
        base = rng.randint(200, 800)
        lines = []
        for _ in range(2):
            line = [base + rng.randint(-6, 6) for _ in range(8)]
            if kind == "strong":
                line[rng.randint(1, 6)] += rng.randint(tc + 2, 2 * tc + 8)
            else:
                side = slice(0, 4) if rng.random() < 0.5 else slice(4, 8)
                step = rng.randint((5 * tc + 3) // 2, 4 * tc)
                line[side] = [value + step for value in line[side]]
            lines.append(line)
        low_clips = []
        filtered = [list(line) for line in lines]
        if (filter_chroma(filtered, 2, 1, CLIP_QP, beta_offset, tc_offset, low_clips=low_clips) == kind
                and parity in low_clips):
            return lines


def chroma_clip_picture():
    """Chroma edges of 32x32 intra units, strong and weak, clipped at the lower bound with both parities.

    Vertical segments sit in block rows 2 to 5 of each unit and horizontal ones in
    block columns 2 to 5, where the filters of the other direction neither read
    nor modify them. The rest of the chroma is flat, which no filter changes.
    """
    width, height = 256, 64
    forced = {(x, 0, 64, 64): "qt" for x in range(0, width, 64)}
    forced.update({(x, y, 32, 32): "leaf" for x in range(0, width, 32) for y in (0, 32)})
    picture = make_picture(width, height, 705, offsets=CLIP_OFFSETS, forced=forced, adjust=_whole_intra_units)
    rng = random.Random(705)
    for plane, level in ((picture.cb_pred, 512), (picture.cr_pred, 512), (picture.cb_res, 0), (picture.cr_res, 0)):
        for row in plane:
            row[:] = [level] * len(row)

    designs = itertools.cycle(itertools.product(("strong", "weak"), (0, 1)))
    for plane, beta_offset, tc_offset in ((picture.cb_pred, CLIP_OFFSETS.cb_beta, CLIP_OFFSETS.cb_tc),
                                          (picture.cr_pred, CLIP_OFFSETS.cr_beta, CLIP_OFFSETS.cr_tc)):
        # plant the vertical segments
        for y_block in range(picture.hb):
            if y_block % 8 not in (2, 3, 4, 5):
                continue
            for x_block in range(8, picture.wb, 8):
                lines = clip_segment(rng, *next(designs), beta_offset, tc_offset)
                for r, line in enumerate(lines):
                    plane[2 * y_block + r][2 * x_block - 4:2 * x_block + 4] = line

        # plant the horizontal segments
        for y_block in range(8, picture.hb, 8):
            for x_block in range(picture.wb):
                if x_block % 8 not in (2, 3, 4, 5):
                    continue
                lines = clip_segment(rng, *next(designs), beta_offset, tc_offset)
                for c, line in enumerate(lines):
                    for k, value in enumerate(line):
                        plane[2 * y_block - 4 + k][2 * x_block + c] = value
    return picture


# Residual clip pictures

CLIP_SCALES = (0, 1, 700, 1024, 1365, 1999, 2000, 2047, 2048, 2049, 2731, 4095, 9999, 32768, 65534, 65535)
CLIP_RESIDUALS = (-32768, 32767, -1025, 1024, -1026, 1025, -1024, 1023)
CLIP_CHECKED = (-32768, 32767, -1025, 1024)


def residual_clip_example():
    """CTRL 0x6, CHROMA_SCALE 1024: CbP 600 and CbR -1500 give 88, CrP 100 and CrR 1500 give 612."""
    picture = make_picture(64, 8, 1200, lmcs_enable=0, cres_enable=1, dbf_disable=1,
                           tables=LmcsTables(chroma_scale=[1024] * BINS))
    for plane, value in ((picture.cb_pred, 600), (picture.cb_res, -1500), (picture.cr_pred, 100),
                         (picture.cr_res, 1500)):
        for row in plane:
            row[:] = [value] * len(row)
    picture.cres = [[1] * picture.wb for _ in range(picture.hb)]
    return picture


def _clip_residual(rng):
    kind = rng.random()
    if kind < 0.4:
        return rng.choice(CLIP_RESIDUALS)
    if kind < 0.8:
        return rng.choice((rng.randint(-32768, -1025), rng.randint(1024, 32767)))
    return rng.randint(-1023, 1023)


def residual_clip_picture(seed, scales, lmcs_enable, dbf_disable):
    """256x16 with one scale per VPDU and chroma residuals mostly past the clip limits.

    VPDU 0 has no neighbours and takes piece 8. The luma column left of VPDU u
    selects a piece of its own for u = 1 to 3. Each prediction puts the clipped
    result inside 0 to 1023 where it can, so the clip shows in the output.
    """
    rng = random.Random(seed)
    pieces = [8] + rng.sample([i for i in range(BINS) if i != 8], 3)
    chroma_scale = [rng.randint(0, 0xFFFF) for _ in range(BINS)]
    for piece, scale in zip(pieces, scales):
        chroma_scale[piece] = scale
    picture = make_picture(256, 16, seed, lmcs_enable=lmcs_enable, dbf_disable=dbf_disable,
                           tables=LmcsTables(chroma_scale=chroma_scale))

    # select the piece of each VPDU
    for u in range(1, 4):
        for row in picture.luma:
            row[64 * u - 1] = ORG_CW * pieces[u] + rng.randint(0, ORG_CW - 1)

    # draw residuals and predictions
    for pred, res in ((picture.cb_pred, picture.cb_res), (picture.cr_pred, picture.cr_res)):
        for y in range(len(res)):
            for x in range(len(res[y])):
                residual = _clip_residual(rng)
                magnitude = min(1023, (abs(clip3(-1024, 1023, residual)) * scales[x // 32] + 1024) >> 11)
                res[y][x] = residual
                pred[y][x] = rng.randint(magnitude, 1023) if residual < 0 else rng.randint(0, 1023 - magnitude)
    picture.cres = [[int(rng.random() < 0.875) for _ in row] for row in picture.cres]
    return picture


def unclipped_reconstruction(picture, recon):
    """Chroma reconstructed without the residual clip, with the whole residual scaled."""
    planes = []
    sources = ((picture.cb_pred, picture.cb_res, recon.cb), (picture.cr_pred, picture.cr_res, recon.cr))
    for pred, res, plane in sources:
        rows = [list(row) for row in plane]
        for cy, row in enumerate(rows):
            for cx in range(len(row)):
                if picture.cres_enable and picture.cres[cy // 2][cx // 2]:
                    residual = res[cy][cx]
                    magnitude = (abs(residual) * recon.scales[(cy // 32, cx // 32)] + 1024) >> 11
                    row[cx] = clip3(0, 1023, pred[cy][cx] + (-magnitude if residual < 0 else magnitude))
        planes.append(rows)
    return Reconstruction(recon.luma, planes[0], planes[1], recon.scales)


def _changed(first, second):
    return sum(a != b for row, other in zip(first, second) for a, b in zip(row, other))


def clip_coverage(pictures):
    """What the residual clip case must reach: scaled residuals past the limits, scales and changed output."""
    counts = Counter()
    for picture in pictures:
        recon = reconstruct(picture)
        unclipped = unclipped_reconstruction(picture, recon)
        final, unclipped_final = deblock(picture, recon), deblock(picture, unclipped)
        for name in ("cb", "cr"):
            counts[f"{name} reconstructed"] += _changed(getattr(recon, name), getattr(unclipped, name))
            counts[f"{name} output"] += _changed(getattr(final, name), getattr(unclipped_final, name))
        if not picture.dbf_disable:
            counts["deblocked output"] += (_changed(final.cb, unclipped_final.cb)
                                           + _changed(final.cr, unclipped_final.cr))
        for cy, row in enumerate(picture.cb_res):
            for cx in range(len(row)):
                if not (picture.cres_enable and picture.cres[cy // 2][cx // 2]):
                    continue
                scale = recon.scales[(cy // 32, cx // 32)]
                band = ("0" if scale == 0 else "65535" if scale == 0xFFFF else
                        "below" if scale < 2048 else "above")
                for residual in (row[cx], picture.cr_res[cy][cx]):
                    if residual in CLIP_CHECKED:
                        counts[(residual, band)] += 1
    changed = [f"{counts[f'{name} {kind}']} {name} {kind}" for kind in ("reconstructed", "output")
               for name in ("cb", "cr")]
    print(f"  changed by the residual clip: {', '.join(changed)}, "
          f"{counts['deblocked output']} in deblocked pictures")
    print("  scaled residuals by scale (0 / below 2048 / above 2048 / 65535): " + ", ".join(
        f"{residual} {'/'.join(str(counts[(residual, band)]) for band in ('0', 'below', 'above', '65535'))}"
        for residual in CLIP_CHECKED))
    missing = [f"{name} {kind}" for name in ("cb", "cr") for kind in ("reconstructed", "output")
               if not counts[f"{name} {kind}"]]
    if not counts["deblocked output"]:
        missing.append("changed output in a deblocked picture")
    missing += [f"residual {residual} at scale {band}" for residual in CLIP_CHECKED
                for band in ("0", "below", "above", "65535") if not counts[(residual, band)]]
    return missing


# Low QP pictures

LOW_QP = Style(qp=-6, qp_spread=4.0, intra=0.5, steps=(0, 0, 1, -1, 2, -2, 3, -4, 6), noise=(0, 0, 1, 1, 2),
               field_noise=True, noise_qp=(-63, 63))
LOWEST_QP = replace(LOW_QP, qp=-10)
MIXED_QP = Style(qp=2, qp_spread=8.0, intra=0.5, steps=(0, 0, 1, -1, 2, -2, 3, -4, 6, -10), noise=(0, 1, 1, 2, 3),
                 field_noise=True, noise_qp=(-63, 63))


def _high_offsets(seed):
    rng = random.Random(seed)
    return Offsets(*(rng.randint(8, 12) for _ in range(6)))


def low_qp_example():
    """64x8, offsets +8, QpY -1 and one luma step of 20 at x = 8 with bS 2: beta' is 0, so nothing changes."""
    picture = make_picture(64, 8, 1300, lmcs_enable=0, cres_enable=0, offsets=Offsets(*[8] * 6))
    picture.luma = [[500] * 8 + [520] * 56 for _ in range(8)]
    for plane, value in ((picture.cb_pred, 512), (picture.cr_pred, 512), (picture.cb_res, 0), (picture.cr_res, 0)):
        for row in plane:
            row[:] = [value] * len(row)
    quiet = EdgeField(0, 1, 1, -1, 0, 0, 0, -1, -1)
    picture.left = [[quiet] * picture.wb for _ in range(picture.hb)]
    picture.top = [[quiet] * picture.wb for _ in range(picture.hb)]
    for y_block in range(picture.hb):
        picture.left[y_block][2] = EdgeField(2, 3, 3, -1, 0, 0, 0, -1, -1)
    return picture


def _with_fields(picture, change):
    return replace(picture, left=[[change(field) for field in row] for row in picture.left],
                   top=[[change(field) for field in row] for row in picture.top])


def clamped_fields(picture):
    """Copy of the picture whose edge QPs below 0 are taken as 0."""
    return _with_fields(picture, lambda field: field._replace(qp=max(0, field.qp), qp_cb=max(0, field.qp_cb),
                                                              qp_cr=max(0, field.qp_cr)))


def without_low_qp(picture):
    """Copy of the picture whose components with an edge QP below 0 have bS 0."""
    return _with_fields(picture, lambda field: field._replace(bs=field.bs * (field.qp >= 0),
                                                              bs_cb=field.bs_cb * (field.qp_cb >= 0),
                                                              bs_cr=field.bs_cr * (field.qp_cr >= 0)))


def low_qp_coverage(pictures):
    """What the low QP case must reach: every QP -12 to -1 on filtered edges, and output that a clamp changes."""
    edges, counts = Counter(), Counter()
    for picture in pictures:
        left, top = deblocking_fields(picture)
        for y_block in range(picture.hb):
            for x_block in range(picture.wb):
                for field, position in ((left[y_block][x_block], x_block), (top[y_block][x_block], y_block)):
                    if luma_edge_active(field, position):
                        edges[("luma", field.qp)] += 1
                    for component, name, qp in ((0, "cb", field.qp_cb), (1, "cr", field.qp_cr)):
                        if chroma_edge_active(field, position, component):
                            edges[(name, qp)] += 1
        recon = reconstruct(picture)
        final, clamped = deblock(picture, recon), deblock(clamped_fields(picture), recon)
        unfiltered = deblock(without_low_qp(picture), recon)
        for name in ("luma", "cb", "cr"):
            counts[name] += _changed(getattr(final, name), getattr(clamped, name))
            counts[f"{name} filtered"] += _changed(getattr(final, name), getattr(unfiltered, name))
    for name in ("luma", "cb", "cr"):
        below = sum(count for (component, qp), count in edges.items() if component == name and qp < 0)
        above = sum(count for (component, qp), count in edges.items() if component == name and qp >= 0)
        print(f"  {name}: {below} edge segments below QP 0, {above} at 0 or above, "
              f"{counts[f'{name} filtered']} output samples filtered at QPs below 0, "
              f"{counts[name]} that QPs clamped at 0 would change")
    missing = [f"{name} QP {qp}" for name in ("luma", "cb", "cr") for qp in range(QP_LOW, 0)
               if not edges[(name, qp)]]
    missing += [f"{name} QP 0 or above" for name in ("luma", "cb", "cr")
                if not any(count for (component, qp), count in edges.items() if component == name and qp >= 0)]
    missing += [f"{name} output changed by the clamp" for name in ("luma", "cb", "cr") if not counts[name]]
    missing += [f"{name} output filtered below QP 0" for name in ("luma", "cb", "cr")
                if not counts[f"{name} filtered"]]
    return missing


# Running a case

def past_last_bin(picture):
    """Luma samples and chroma-scaled blocks that piece 15 in place of max_bin + 1 would change."""
    tables = picture.tables
    spare = tables.max_bin + 1
    if spare >= BINS - 1:
        return 0, 0
    limit = tables.pivot[spare]
    samples = 0
    if picture.lmcs_enable:
        samples = sum(value >= limit for row in picture.luma for value in row)
    blocks = 0
    if picture.cres_enable and tables.chroma_scale[spare] != tables.chroma_scale[BINS - 1]:
        averages = {}
        for y_block in range(picture.hb):
            for x_block in range(picture.wb):
                if not picture.cres[y_block][x_block]:
                    continue
                row, u = y_block // 16, x_block // 16
                while picture.ssrc[row][u]:
                    source = picture.ssrc[row][u]
                    row, u = row - (source >> 1), u - (source & 1)
                if (row, u) not in averages:
                    averages[(row, u)] = vpdu_average(picture, u, row)
                blocks += averages[(row, u)] >= limit
    return samples, blocks


def run_pictures(pictures, stats=None, progress=None, past_bin=None):
    """Check every picture and return the rec, edge, out and meta words of the case."""
    machines = Machines()
    rec, edge, out, meta = [], [], [], [len(pictures)]
    for index, picture in enumerate(pictures):
        check_legality(picture)
        recon = reconstruct(picture)
        final = deblock(picture, recon, stats)
        if past_bin is not None:
            samples, blocks = past_last_bin(picture)
            past_bin["luma"] += samples
            past_bin["chroma"] += blocks
        run = machines.run(picture, recon)
        problems = compare(picture, run, final)
        if problems:
            raise SystemExit(f"picture {index}: machines differ from the golden picture: {problems[:5]}")
        words_rec, words_edge = picture_beats(picture)
        rec += words_rec
        edge += words_edge
        out += [out_beat(sent) for sent in run.sent]
        meta += register_words(picture)
        if progress:
            progress(f"  picture {index + 1}/{len(pictures)}: {picture.width}x{picture.height}, "
                     f"{len(run.sent)} blocks, at most {run.most_in_slot} a slot")
    return rec, edge, out, meta


def write_case(name, directory, rec, edge, out, meta):
    directory.mkdir(parents=True, exist_ok=True)
    for file_name, words, digits in (("meta.hex", meta, 8), ("rec.hex", rec, 96),
                                     ("edge.hex", edge, 16), ("out.hex", out, 64)):
        with open(directory / file_name, "w") as handle:
            handle.writelines(f"{word:0{digits}x}\n" for word in words)


README_HEAD = """\
Test cases
==========

Each folder below holds the stimulus and the expected output of one testbench
case. The files are generated by the reference model with
``python3 -m model.cases`` (add ``--only NAME`` for one case), which rewrites
them exactly, so you must not edit them by hand. ``python3 -m model.check
NAME`` replays a case's input through the model and compares the result with
its ``out.hex``.

Files
-----

Every file is read with ``$readmemh`` and holds one word per line, most
significant digit first, with no comments.

============  ======  ==========================================================
File          Digits  Contents
============  ======  ==========================================================
``meta.hex``  8       The number of pictures, then 54 words for each picture:
                      CTRL, PIC_SIZE, DBF_OFFSETS, LMCS_BINS,
                      LMCS_PIVOT[0..16], INV_SCALE[0..15], CHROMA_SCALE[0..15]
                      and NBLOCKS.
``rec.hex``   96      The reconstruction beats of all pictures in input order.
``edge.hex``  16      The edge beats, one for each reconstruction beat.
``out.hex``   64      The expected output beats of all pictures in output order.
============  ======  ==========================================================

The register words are encoded as the Interface document gives them, and
NBLOCKS is ``Wb*Hb``. Every picture takes NBLOCKS lines in each of
``rec.hex``, ``edge.hex`` and ``out.hex``, so you can find a picture's beats
from the NBLOCKS of the pictures before it.

In the cases ``stalls``, ``sizes`` and ``resets`` the fields that the block
must ignore carry random values: the whole edge field on the picture boundary,
the chroma fields of edges off the chroma grid, and ``ssrc`` on every block
but the first of a VPDU. In the other cases those fields hold what the
generator derives (bS 0 on the picture boundary), and every block of a VPDU
carries the VPDU's ``ssrc``. The random QP codes of these fields lie in 0 and
64 to 127, except in the last six pictures of ``lengths``, where they cover all
128 codes, the reserved codes 1 to 51 included.

The cases ``workload``, ``stalls``, ``sizes`` and ``wide`` hold pictures whose
last CTU row is cut by the bottom edge and lies below a full CTU row. Their
drain finishes the last three block columns of the row above, and in a picture
wider than 128 samples it first restores the horizontal contexts that VPDU
column ``u = 2`` saved.

The second picture of ``workload`` and the first of ``scale`` have mapped luma
above ``LMCS_PIVOT[max_bin+1]`` with ``max_bin`` at most 13, and VPDU scales
derived from an average above that pivot. Their ``INV_SCALE`` and
``CHROMA_SCALE`` words past ``max_bin`` hold random values instead of the 0 and
2048 that a decoder derives, so a piece index other than ``max_bin + 1``
changes the output.

The third and fourth pictures of ``scale`` program ``INV_SCALE`` words that no
decoder derives, because the register is 16 bits wide and the inverse mapping is
defined for every word. In the third picture every word has bit 15 set, and in
each of the 16 pieces every luma lane has samples whose result bit 15 changes.
The lane of luma sample ``i`` is ``i mod 8``, the sample's place in the half
block that is mapped in one cycle. The fourth picture uses words from 0 to
0xFFFF and raises ``LMCS_PIVOT[min_bin]`` to 80, so the samples below it map
with a negative offset. Both pictures have odd ``CHROMA_SCALE`` words and odd
residual magnitudes, and ``cres`` is set on nine blocks in ten.

The fifth picture of ``scale`` is tiled with 32x32 intra coding units. Its Cb
and Cr edges, vertical and horizontal, hold segments where the strong or the
weak filter result falls below the lower bound (the center sample less tC), with
even and odd bounds. The rest of its chroma is flat, which no filter changes.
When you regenerate ``scale``, the generator prints these counts and stops if
any of them is 0.

The case ``dbf_pictures`` sets ``CTRL.dbf_disable`` (bit 2, from release 1.4).
Its first five pictures take the bit as 1, 1, 0, 1 and 0, and each is large
enough that the testbench commits and releases the next one before it has
drained, so the bit changes between pictures sent back to back. The first and
the fifth hold the same samples and edge parameters with mapping and scaling
off, once with deblocking disabled and once with it on. The second has mapping
and scaling on, and the fourth mapping on with scaling off. The resets test
uses the first three. It interrupts the first with a core reset while a commit
of the second is pending, drops a commit of the third with an AXI reset before
it replays the second, and sweeps both resets around the copy of the second
picture's commit. The 64x8 pictures that follow alternate the bit, starting at
1, and carry random values in the ignored fields as ``stalls`` does. Each of
them after the first is released after the previous one has drained, so the two
sources draw their gaps at the picture start apart, and the edge beat of the
first block may be taken before or after its reconstruction beat. When you
regenerate the case, the generator prints the samples of each plane and the
segments of each direction that deblocking would change in its disabled
pictures, and stops if any count is 0. The release 1.4 sign-off sends the case
in these runs:

==================================================  ==============================================
Run                                                 What it adds
==================================================  ==============================================
``+test=stalls +seed=112``                          random output stalls and source gaps, with the
                                                    edge beat first at the starts of pictures 10,
                                                    11 and 14 and last at 13 and 18 (release 1.4
                                                    RTL)
``+test=mapoff``                                    steady traffic, each picture entered in the
                                                    slot that the previous drain frees
``+test=resets +seed=3 +verilator+rand+reset+2``    both resets from a random start, with the bit
                                                    set or a commit of it pending
==================================================  ==============================================

Residual clip
-------------

The last five pictures of ``scale`` hold chroma residuals beyond -1024 and
1023, the range to which a residual is clipped before chroma residual scaling
(ITU-T H.266 clause 8.7.5.3). The first of them is 64x8 with ``CTRL`` 0x6, ``LMCS_BINS``
0xF0, ``LMCS_PIVOT[i]`` of ``64*i``, ``CHROMA_SCALE`` 1024 in every piece and
``cres`` set on every block. Every Cb sample has prediction 600 and residual
-1500, and every Cr sample prediction 100 and residual 1500, so the output is
Cb 88 and Cr 612 (0 and 850 without the clip).

Four 256x16 pictures follow it. VPDU 0 of each has no neighbours and takes piece 8,
and the luma column to the left of VPDUs 1 to 3 selects a piece of its own, so
each VPDU has its own scale. Together they use the ``CHROMA_SCALE`` words 0, 1,
700, 1024, 1365, 1999, 2000, 2047, 2048, 2049, 2731, 4095, 9999, 32768, 65534
and 65535. Four residuals in ten are -32768, 32767, a limit or one or two past
it, four lie anywhere past the limits, and the rest lie inside them. Each
prediction is drawn so that the clipped result falls inside 0 to 1023 where it
can, so the clip shows in the output. The first two of these pictures have
deblocking disabled, the second and fourth have mapping on, and ``cres`` is set
on seven blocks in eight. When you regenerate ``scale``, the generator prints the
chroma samples that the clip changes before and after deblocking, and the scaled
samples with residual -32768, 32767, -1025 and 1024 at a scale of 0, below 2048,
above 2048 and 65535. It stops if any of these counts is 0.

Edge QPs below 0
----------------

The last six pictures of ``lengths`` hold edge QPs from -12 to -1, which 10-bit
video allows (ITU-T H.266 clause 8.8.3). The first of them is 64x8 with ``CTRL`` 0,
``DBF_OFFSETS`` 0x1084_2108 (+8 in all six fields) and QP -1 on every edge.
Luma is 500 left of x = 8 and 520 from there on, and chroma is flat at 512. The
only edges with a bS above 0 are the left edges at x = 8, with bS 2 and both
lengths 3. There the beta index Q is -1 + 16 = 15, which gives beta' 0, so the
output equals the input. A QP of 0 would filter the edge to
500 500 501 503 | 517 519 520 520 at x = 4 to 11.

Three 128x64 pictures follow with coding-unit QPs drawn around -10, -6 and 2. The
first has every offset at +12, and the other two have offsets from +8 to +12.
The third mixes negative and positive QPs, so that many edges average a QP of
either sign. A 64x8 picture with deblocking disabled and a 64x32 picture with
mapping off end the case. When you regenerate ``lengths``, the generator prints for
luma, Cb and Cr the filtered edge segments below QP 0 and at 0 or above, the
output samples that the filters change at QPs below 0, and the output samples
that QPs clamped at 0 would change. It stops if a component has no filtered edge
at one of the QPs -12 to -1 or at 0 or above, or if any count is 0.

The bench sends both cases with steady traffic (``+test=scale`` and
``+test=lengths``).

Cases
-----

"""


def picture_summary(pictures):
    if len(pictures) <= 4:
        return ", ".join(f"{p.width}x{p.height}" for p in pictures)
    widths = sorted(p.width for p in pictures)
    heights = sorted(p.height for p in pictures)
    return f"{len(pictures)} sizes, W {widths[0]} to {widths[-1]}, H {heights[0]} to {heights[-1]}"


def readme_text(summaries):
    rows = [("Case", "Pictures", "Blocks", "Contents")]
    for name, description, pictures in summaries:
        rows.append((f"``{name}``", picture_summary(pictures), str(sum(p.wb * p.hb for p in pictures)),
                     description))
    widths = [max(len(row[k]) for row in rows) for k in range(3)]
    rule = "  ".join("=" * width for width in widths) + "  " + "=" * 40
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [row[k].ljust(widths[k]) for k in range(3)]
        lines.append("  ".join(cells) + "  " + row[3])
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return README_HEAD + "\n".join(lines) + "\n"


def length_coverage(stats):
    """Fired luma segments per (direction, pair, boundary) and chroma segments per (direction, clarge, bs)."""
    luma, kinds, chroma = Counter(), Counter(), Counter()
    for key, count in stats.items():
        if key[0] == "luma":
            _, direction, lenp, lenq, kind, boundary = key
            kinds[(direction, kind)] += count
            if kind in FIRED:
                luma[(direction, (lenp, lenq), boundary)] += count
        elif key[0] == "chroma":
            _, direction, clarge, bs, kind, boundary = key
            chroma[(direction, clarge, bs, kind)] += count
    return luma, kinds, chroma


def print_coverage(stats):
    luma, kinds, chroma = length_coverage(stats)
    print("  luma pairs fired (inner / VPDU / CTU boundary):")
    for direction in ("ver", "hor"):
        cells = []
        for pair in LEGAL_PAIRS:
            counts = [luma[(direction, pair, where)] for where in ("inner", "vpdu", "ctu")]
            cells.append(f"{pair[0]}/{pair[1]} {counts[0]}/{counts[1]}/{counts[2]}")
        print(f"    {direction}: " + ", ".join(cells))
    for direction in ("ver", "hor"):
        print(f"  luma filters {direction}: " + ", ".join(
            f"{kind} {kinds[(direction, kind)]}" for kind in FIRED + ("none",)))
    for direction in ("ver", "hor"):
        print(f"  chroma {direction}: " + ", ".join(
            f"large {clarge} bS {bs} {kind} {chroma[(direction, clarge, bs, kind)]}"
            for clarge, bs in ((0, 2), (1, 1), (1, 2)) for kind in ("strong", "weak")))


def missing_coverage(stats):
    luma, kinds, chroma = length_coverage(stats)
    missing = []
    for direction in ("ver", "hor"):
        for pair in LEGAL_PAIRS:
            if not any(luma[(direction, pair, where)] for where in ("inner", "vpdu", "ctu")):
                missing.append(f"luma {direction} {pair}")
        for kind in FIRED + ("none",):
            if not kinds[(direction, kind)]:
                missing.append(f"luma {direction} {kind}")
        for clarge, bs in ((0, 2), (1, 1), (1, 2)):
            if not sum(chroma[(direction, clarge, bs, kind)] for kind in ("strong", "weak")):
                missing.append(f"chroma {direction} large {clarge} bS {bs}")
        for where in ("vpdu", "ctu"):
            if not any(luma[(direction, pair, where)] for pair in LEGAL_PAIRS):
                missing.append(f"luma {direction} at a {where} boundary")
    return missing


def top_bit_pairs(picture):
    """(lane, piece) pairs with a sample whose mapped value changes when its INV_SCALE word loses bit 15."""
    tables = picture.tables
    pairs = set()
    if not picture.lmcs_enable or not any(word & 0x8000 for word in tables.inv_scale):
        return pairs
    for y, row in enumerate(picture.luma):
        for x, value in enumerate(row):
            i = piece_index(value, tables)
            word = tables.inv_scale[i]
            if not word & 0x8000:
                continue
            offset = value - tables.pivot[i]
            full, cut = ((ORG_CW * i + ((scale * offset + 1024) >> 11)) for scale in (word, word & 0x7FFF))
            if clip3(0, 1023, full) != clip3(0, 1023, cut):
                pairs.add((4 * (y % 2) + x % 4, i))
    return pairs


def negative_offsets(picture):
    """Samples below LMCS_PIVOT[min_bin] whose mapped value is not clipped to 0."""
    tables = picture.tables
    low, word = tables.pivot[tables.min_bin], tables.inv_scale[tables.min_bin]
    if not picture.lmcs_enable or low == 0:
        return 0
    return sum(value < low and ORG_CW * tables.min_bin + ((word * (value - low) + 1024) >> 11) > 0
               for row in picture.luma for value in row)


def scale_coverage(pictures, stats):
    """What the scale case must reach: top INV_SCALE bits, negative offsets and lower chroma clips."""
    missing = []
    pairs = max((len(top_bit_pairs(picture)) for picture in pictures), default=0)
    print(f"  bit 15 of INV_SCALE shows in {pairs} of {8 * BINS} lane and piece pairs of one picture")
    if pairs < 8 * BINS:
        missing.append("every lane in every piece with bit 15 of INV_SCALE set")
    below = sum(negative_offsets(picture) for picture in pictures)
    print(f"  {below} luma samples map with a negative offset")
    if not below:
        missing.append("luma below LMCS_PIVOT[min_bin]")
    cells = []
    for direction, component, kind, parity in itertools.product(("ver", "hor"), (0, 1), ("strong", "weak"),
                                                                 (0, 1)):
        count = stats[("low clip", direction, component, kind, parity)]
        name = f"{direction} {('Cb', 'Cr')[component]} {kind} {('even', 'odd')[parity]}"
        cells.append(f"{name} {count}")
        if not count:
            missing.append(f"chroma lower clip {name}")
    print("  chroma lower clips: " + ", ".join(cells))
    return missing


def disabled_changes(pictures):
    """Samples that deblocking would change in the disabled pictures, and the segments it would filter."""
    counts = Counter()
    for picture in pictures:
        if not picture.dbf_disable:
            continue
        recon = reconstruct(picture)
        passed = deblock(picture, recon)
        stats = Counter()
        filtered = deblock(replace(picture, dbf_disable=0), recon, stats)
        for name in ("luma", "cb", "cr"):
            counts[name] += sum(a != b for row, other in zip(getattr(passed, name), getattr(filtered, name))
                                for a, b in zip(row, other))
        for key, count in stats.items():
            if key[0] in ("luma", "chroma") and key[4] in FIRED + ("strong", "weak"):
                counts[f"{key[0]} {key[1]}"] += count
    return counts


def disable_coverage(pictures):
    """What the deblocking-disable case must reach: every plane and direction that deblocking changes."""
    counts = disabled_changes(pictures)
    names = ("luma", "cb", "cr", "luma ver", "luma hor", "chroma ver", "chroma hor")
    print("  left unfiltered by dbf_disable: " + ", ".join(
        f"{counts[name]} {name} {'segments' if ' ' in name else 'samples'}" for name in names))
    return [name for name in names if not counts[name]]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("--only", action="append", metavar="NAME", help="generate this case only")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder of the case folders")
    args = parser.parse_args(argv)
    names = [name for name, _, _ in CASES]
    for name in args.only or []:
        if name not in names:
            parser.error(f"unknown case {name}; cases are {', '.join(names)}")

    summaries = []
    for name, description, builder in CASES:
        if args.only and name not in args.only:
            continue
        pictures = builder()
        summaries.append((name, description, pictures))
        print(f"{name}: {description}", flush=True)
        stats, past_bin = Counter(), Counter()
        rec, edge, out, meta = run_pictures(pictures, stats, lambda text: print(text, flush=True), past_bin)
        print(f"  past the last bin: {past_bin['luma']} luma samples, "
              f"{past_bin['chroma']} scaled chroma blocks")
        if name in PAST_LAST_BIN and not (past_bin["luma"] and past_bin["chroma"]):
            raise SystemExit(f"{name} case has no luma sample or no chroma scale past the last bin")
        if name == "lengths":
            print_coverage(stats)
            missing = missing_coverage(stats) + low_qp_coverage(pictures)
            if missing:
                raise SystemExit(f"lengths case misses: {', '.join(missing)}")
        if name == "scale":
            missing = scale_coverage(pictures, stats) + clip_coverage(pictures)
            if missing:
                raise SystemExit(f"scale case misses: {', '.join(missing)}")
        if name == "dbf_pictures":
            missing = disable_coverage(pictures)
            if missing:
                raise SystemExit(f"dbf_pictures case leaves nothing unfiltered in: {', '.join(missing)}")
        write_case(name, args.out / name, rec, edge, out, meta)
        print(f"  wrote {len(rec)} input and {len(out)} output beats to {args.out / name}", flush=True)
    if not args.only:
        (args.out / "README.rst").write_text(readme_text(summaries))
        print(f"wrote {args.out / 'README.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
