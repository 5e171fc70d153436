# Random legal pictures

import random
from dataclasses import dataclass

import numpy as np

from .deblock import EdgeField, Offsets
from .lmcs import clip3, random_tables
from .picture import Picture


@dataclass
class Style:
    """Knobs of the partition and texture; leaf[k] is the chance that a CU of area 16 << k stays whole."""
    leaf: tuple = (1.0, 0.8, 0.6, 0.5, 0.45, 0.4, 0.3, 0.25, 0.15, 0.15, 0.2)
    intra: float = 0.3
    subblock: float = 0.25
    isp: float = 0.2
    sbt: float = 0.15
    qp: int = 34
    qp_spread: float = 5.0
    steps: tuple = (0, 0, 1, -2, 3, -5, 8, -12, 20, -30, 60, -120)
    noise: tuple = (0, 0, 0, 1, 1, 2, 3, 5, 10)
    slope: float = 0.8
    large_residual: float = 0.05
    field_noise: bool = False
    noise_qp: tuple = (0, 63)


# QpY and QpC of 10-bit video go down to -QpBdOffset
QP_LOW = -12

FINE = Style()
COARSE = Style(leaf=(1.0, 0.9, 0.7, 0.6, 0.55, 0.55, 0.55, 0.5, 0.45, 0.4, 0.4),
               intra=0.35, subblock=0.4, isp=0.15, sbt=0.1, qp=38, qp_spread=4.0,
               steps=(0, 1, -2, 3, -4, 6, -8, 10, -14, 20, -40), noise=(0, 0, 0, 0, 1, 1, 2, 4))


class TransformUnit:
    __slots__ = ("x", "y", "w", "h", "cbf_y", "cbf_cb", "cbf_cr")

    def __init__(self, x, y, w, h, cbf_y, cbf_cb, cbf_cr):
        self.x, self.y, self.w, self.h = x, y, w, h
        self.cbf_y, self.cbf_cb, self.cbf_cr = cbf_y, cbf_cb, cbf_cr


class CodingUnit:
    def __init__(self, x, y, w, h):
        self.x, self.y, self.w, self.h = x, y, w, h
        self.intra = False
        self.subblock = False
        self.qp = self.qp_cb = self.qp_cr = 0
        self.ref = 0
        self.mv = (0, 0)
        self.subblock_mv = {}
        self.luma_tus = []
        self.chroma_tus = []


# Partition

def partition(width, height, rng, style, forced=None):
    """CTU quadtree, then binary and ternary splits, with implicit splits at the picture edge.

    forced maps a node (x, y, w, h) to "leaf" or to the split to take there.
    """
    units = []

    def leaf_chance(w, h):
        return style.leaf[min(len(style.leaf) - 1, (w * h).bit_length() - 5)]

    def node(x, y, w, h, quad_allowed, depth):
        if x >= width or y >= height:
            return
        decision = forced.get((x, y, w, h)) if forced else None
        if x + w > width or y + h > height:
            half_w, half_h = w // 2, h // 2
            for dy in (0, half_h):
                for dx in (0, half_w):
                    node(x + dx, y + dy, half_w, half_h, True, depth)
            return
        options = []
        if quad_allowed and w == h and w >= 16:
            options.append("qt")
        if depth < 4:
            if h >= 8 and not (w == 128 and h <= 64):
                options.append("bt_h")
            if w >= 8 and not (h == 128 and w <= 64):
                options.append("bt_v")
            if 16 <= h <= 64 and w <= 64:
                options.append("tt_h")
            if 16 <= w <= 64 and h <= 64:
                options.append("tt_v")
        if decision is None and (not options or rng.random() < leaf_chance(w, h)):
            decision = "leaf"
        if decision == "leaf":
            units.append(CodingUnit(x, y, w, h))
            return
        split = decision or rng.choice(options)
        if split == "qt":
            for dy in (0, h // 2):
                for dx in (0, w // 2):
                    node(x + dx, y + dy, w // 2, h // 2, True, depth)
        elif split == "bt_h":
            node(x, y, w, h // 2, False, depth + 1)
            node(x, y + h // 2, w, h // 2, False, depth + 1)
        elif split == "bt_v":
            node(x, y, w // 2, h, False, depth + 1)
            node(x + w // 2, y, w // 2, h, False, depth + 1)
        elif split == "tt_h":
            node(x, y, w, h // 4, False, depth + 1)
            node(x, y + h // 4, w, h // 2, False, depth + 1)
            node(x, y + 3 * h // 4, w, h // 4, False, depth + 1)
        else:
            node(x, y, w // 4, h, False, depth + 1)
            node(x + w // 4, y, w // 2, h, False, depth + 1)
            node(x + 3 * w // 4, y, w // 4, h, False, depth + 1)

    for y in range(0, height, 128):
        for x in range(0, width, 128):
            node(x, y, 128, 128, True, 0)
    return units


# Coding-unit modes, transform units and motion

def _flag(rng, chance):
    return 1 if rng.random() < chance else 0


def dress(unit, rng, style, base_qp, global_mv):
    unit.intra = unit.w * unit.h <= 16 or rng.random() < style.intra
    unit.subblock = not unit.intra and unit.w >= 8 and unit.h >= 8 and rng.random() < style.subblock
    unit.qp = clip3(QP_LOW, 63, round(rng.gauss(base_qp, style.qp_spread)))
    unit.qp_cb = clip3(QP_LOW, 63, unit.qp + rng.randint(-4, 4))
    unit.qp_cr = clip3(QP_LOW, 63, unit.qp + rng.randint(-4, 4))
    if not unit.intra:
        unit.ref = rng.choice((0, 0, 1))
        unit.mv = tuple(g + rng.choice((0, 0, 0, 2, 5, 9, 16, -3, -12)) for g in global_mv)
        if unit.subblock:
            for sy in range(0, unit.h, 8):
                for sx in range(0, unit.w, 8):
                    unit.subblock_mv[(sx, sy)] = tuple(m + rng.choice((0, 0, 1, 4, 8, 12, -8))
                                                       for m in unit.mv)

    x, y, w, h = unit.x, unit.y, unit.w, unit.h
    cbf_y = 0.8 if unit.intra else 0.5

    # tile the transform units
    if w > 64 or h > 64:
        tiles = [(x + dx, y + dy, min(64, w), min(64, h)) for dy in range(0, h, 64) for dx in range(0, w, 64)]
        unit.luma_tus = [TransformUnit(*t, _flag(rng, cbf_y), _flag(rng, 0.4), _flag(rng, 0.4))
                         for t in tiles]
        unit.chroma_tus = unit.luma_tus
        return

    parts = 2 if w * h == 32 else 4
    directions = [d for d, size in (("ver", w), ("hor", h)) if size // parts >= 4]
    if unit.intra and w * h > 16 and directions and rng.random() < style.isp:
        direction = rng.choice(directions)
        if direction == "ver":
            tiles = [(x + k * w // parts, y, w // parts, h) for k in range(parts)]
        else:
            tiles = [(x, y + k * h // parts, w, h // parts) for k in range(parts)]
        unit.luma_tus = [TransformUnit(*t, _flag(rng, cbf_y), 0, 0) for t in tiles]
        unit.chroma_tus = [TransformUnit(x, y, w, h, 0, _flag(rng, 0.4), _flag(rng, 0.4))]
        return

    if not unit.intra and not unit.subblock and max(w, h) >= 8 and rng.random() < style.sbt:
        vertical = w >= 8 and (h < 8 or rng.random() < 0.5)
        size = w if vertical else h
        cut = rng.choice([size // 2] + ([size // 4, 3 * size // 4] if size >= 16 else []))
        if vertical:
            tiles = [(x, y, cut, h), (x + cut, y, w - cut, h)]
        else:
            tiles = [(x, y, w, cut), (x, y + cut, w, h - cut)]
        coded = rng.randint(0, 1)
        unit.luma_tus = [TransformUnit(*t, *((_flag(rng, cbf_y), _flag(rng, 0.5), _flag(rng, 0.5))
                                             if k == coded else (0, 0, 0)))
                         for k, t in enumerate(tiles)]
        unit.chroma_tus = unit.luma_tus
        return

    unit.luma_tus = [TransformUnit(x, y, w, h, _flag(rng, cbf_y), _flag(rng, 0.4), _flag(rng, 0.4))]
    unit.chroma_tus = unit.luma_tus


# Edge parameters as the reference decoder derives them

class Layout:
    """Block maps of a partitioned picture."""

    def __init__(self, width, height, units):
        self.wb, self.hb = width // 4, height // 4
        self.cu = [[None] * self.wb for _ in range(self.hb)]
        self.tu = [[None] * self.wb for _ in range(self.hb)]
        self.ctu = [[None] * self.wb for _ in range(self.hb)]
        for unit in units:
            for y_block in range(unit.y // 4, (unit.y + unit.h) // 4):
                for x_block in range(unit.x // 4, (unit.x + unit.w) // 4):
                    self.cu[y_block][x_block] = unit
            for map_, tus in ((self.tu, unit.luma_tus), (self.ctu, unit.chroma_tus)):
                for tu in tus:
                    for y_block in range(tu.y // 4, (tu.y + tu.h) // 4):
                        for x_block in range(tu.x // 4, (tu.x + tu.w) // 4):
                            map_[y_block][x_block] = tu

    def motion(self, x_block, y_block):
        unit = self.cu[y_block][x_block]
        if unit.subblock:
            corner = ((4 * x_block - unit.x) // 8 * 8, (4 * y_block - unit.y) // 8 * 8)
            return unit.ref, unit.subblock_mv[corner]
        return unit.ref, unit.mv

    def tu_edge(self, x_block, y_block, vertical):
        if vertical:
            return x_block > 0 and self.tu[y_block][x_block] is not self.tu[y_block][x_block - 1]
        return y_block > 0 and self.tu[y_block][x_block] is not self.tu[y_block - 1][x_block]

    def edge(self, x_block, y_block, vertical):
        px, py = (x_block - 1, y_block) if vertical else (x_block, y_block - 1)
        cu_p, cu_q = self.cu[py][px], self.cu[y_block][x_block]
        tu_p, tu_q = self.tu[py][px], self.tu[y_block][x_block]
        ctu_p, ctu_q = self.ctu[py][px], self.ctu[y_block][x_block]
        qp = (cu_p.qp + cu_q.qp + 1) >> 1
        qp_cb = (cu_p.qp_cb + cu_q.qp_cb + 1) >> 1
        qp_cr = (cu_p.qp_cr + cu_q.qp_cr + 1) >> 1

        position = 4 * x_block if vertical else 4 * y_block
        relative = position - (cu_q.x if vertical else cu_q.y)
        transform_edge = tu_p is not tu_q
        subblock_edge = cu_p is cu_q and cu_q.subblock and relative % 8 == 0
        prediction_edge = cu_p is not cu_q or subblock_edge
        if not transform_edge and not prediction_edge:
            return EdgeField(0, 1, 1, qp, 0, 0, 0, qp_cb, qp_cr)

        # derive the luma bS
        if cu_p.intra or cu_q.intra:
            bs = 2
        elif transform_edge and (tu_p.cbf_y or tu_q.cbf_y):
            bs = 1
        elif prediction_edge:
            (ref_p, mv_p), (ref_q, mv_q) = self.motion(px, py), self.motion(x_block, y_block)
            bs = int(ref_p != ref_q or abs(mv_p[0] - mv_q[0]) >= 8 or abs(mv_p[1] - mv_q[1]) >= 8)
        else:
            bs = 0

        # derive the luma lengths
        lenp = lenq = 1
        if transform_edge:
            size_p = tu_p.w if vertical else tu_p.h
            size_q = tu_q.w if vertical else tu_q.h
            if size_p > 4 and size_q > 4:
                lenp = 7 if size_p >= 32 else 3
                lenq = 7 if size_q >= 32 else 3
        if cu_q.subblock and relative % 8 == 0:
            size = cu_q.w if vertical else cu_q.h
            step = (1, 0) if vertical else (0, 1)

            def tu_edge_at(offset):
                return self.tu_edge(x_block + offset * step[0], y_block + offset * step[1], vertical)

            if transform_edge:
                lenq = min(lenq, 5)
                if relative > 0:
                    lenp = min(lenp, 5)
            elif relative + 4 >= size or tu_edge_at(-1) or tu_edge_at(1):
                lenp = lenq = 1
            elif relative == 8 or relative + 8 >= size or tu_edge_at(-2) or tu_edge_at(2):
                lenp = lenq = 2
            else:
                lenp = lenq = 3
        if cu_p.subblock and lenp > 5:
            lenp = 5

        # derive chroma on its 8x8 grid
        bs_cb = bs_cr = clarge = 0
        grid = (x_block if vertical else y_block) % 4 == 0
        if grid and ctu_p is not ctu_q:
            if cu_p.intra or cu_q.intra:
                bs_cb = bs_cr = 2
            else:
                bs_cb = int(ctu_p.cbf_cb or ctu_q.cbf_cb)
                bs_cr = int(ctu_p.cbf_cr or ctu_q.cbf_cr)
            size_p = ctu_p.w if vertical else ctu_p.h
            size_q = ctu_q.w if vertical else ctu_q.h
            clarge = int(size_p >= 16 and size_q >= 16)
        return EdgeField(bs, lenp, lenq, qp, bs_cb, bs_cr, clarge, qp_cb, qp_cr)


def random_field(rng, qp_range=(0, 63)):
    return EdgeField(rng.randint(0, 2), rng.choice((1, 2, 3, 5, 7)), rng.choice((1, 2, 3, 5, 7)),
                     rng.randint(*qp_range), rng.randint(0, 2), rng.randint(0, 2), rng.randint(0, 1),
                     rng.randint(*qp_range), rng.randint(*qp_range))


def _with_noisy_chroma(field, rng, qp_range):
    return field._replace(bs_cb=rng.randint(0, 2), bs_cr=rng.randint(0, 2), clarge=rng.randint(0, 1),
                          qp_cb=rng.randint(*qp_range), qp_cr=rng.randint(*qp_range))


def edge_fields(layout, rng, field_noise, noise_qp=(0, 63)):
    """Left and top fields of every block. Ignored fields carry noise when field_noise is set.

    A noise QP from -63 to -13 gives a reserved QP code, which the block reads as any other.
    """
    left = [[None] * layout.wb for _ in range(layout.hb)]
    top = [[None] * layout.wb for _ in range(layout.hb)]
    for y_block in range(layout.hb):
        for x_block in range(layout.wb):
            for fields, vertical, position in ((left, True, x_block), (top, False, y_block)):
                if position == 0:
                    field = random_field(rng, noise_qp) if field_noise else EdgeField()
                else:
                    field = layout.edge(x_block, y_block, vertical)
                    if field_noise and position % 4 != 0:
                        field = _with_noisy_chroma(field, rng, noise_qp)
                fields[y_block][x_block] = field
    return left, top


# Textures

def _smooth_field(shape, rng, level, amplitude):
    height, width = shape
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    value = np.full(shape, float(level))
    for _ in range(3):
        period = rng.uniform(40, 400)
        angle = rng.uniform(0, np.pi)
        phase = rng.uniform(0, 2 * np.pi)
        value += amplitude / 3 * np.sin((x * np.cos(angle) + y * np.sin(angle)) * 2 * np.pi / period + phase)
    return value


def _texture(shape, units, rng, np_rng, style, scale, high, tus_of, level):
    """Smooth background with a step, a slope and noise per unit, and a small offset per transform unit."""
    plane = _smooth_field(shape, rng, level, min(level, high - level) * 0.6)
    for unit in units:
        x0, y0, w, h = unit.x // scale, unit.y // scale, unit.w // scale, unit.h // scale
        step = rng.choice(style.steps)
        slope_x = rng.uniform(-style.slope, style.slope) * rng.choice((0, 0, 1))
        slope_y = rng.uniform(-style.slope, style.slope) * rng.choice((0, 0, 1))
        yy, xx = np.mgrid[0:h, 0:w]
        region = plane[y0:y0 + h, x0:x0 + w]
        region += step + slope_x * xx + slope_y * yy
        noise = rng.choice(style.noise)
        if noise:
            region += np_rng.integers(-noise, noise + 1, size=(h, w))
        for tu in tus_of(unit):
            if len(tus_of(unit)) > 1:
                tx, ty = tu.x // scale, tu.y // scale
                plane[ty:ty + tu.h // scale, tx:tx + tu.w // scale] += rng.choice((0, 1, -2, 4, -6))
        if unit.subblock and scale == 1:
            for (sx, sy) in unit.subblock_mv:
                plane[y0 + sy:y0 + sy + 8, x0 + sx:x0 + sx + 8] += rng.choice((0, 0, 1, -3, 5))
    return np.clip(np.rint(plane), 0, high).astype(np.int64)


def _residual(shape, units, rng, np_rng, style, cbf_name):
    plane = np.zeros(shape, dtype=np.int64)
    for unit in units:
        for tu in unit.chroma_tus:
            if not getattr(tu, cbf_name):
                continue
            x0, y0, w, h = tu.x // 2, tu.y // 2, tu.w // 2, tu.h // 2
            kind = rng.random()
            if kind < style.large_residual:
                values = np_rng.integers(-32768, 32768, size=(h, w))
                values.flat[0] = rng.choice((-32768, 32767))
            elif kind < 0.3:
                values = np_rng.integers(-64, 65, size=(h, w))
            else:
                values = np_rng.integers(-4, 5, size=(h, w))
            values[np_rng.random(size=(h, w)) < 0.2] = 0
            plane[y0:y0 + h, x0:x0 + w] = values
    return plane


# Whole pictures

def scale_sources(layout, width, height):
    """ssrc of every VPDU from the coding unit at its top-left sample."""
    rows, columns = -(-height // 64), -(-width // 64)
    sources = [[0] * columns for _ in range(rows)]
    for row in range(rows):
        for u in range(columns):
            unit = layout.cu[16 * row][16 * u]
            dx = u - unit.x // 64
            dy = row - unit.y // 64
            sources[row][u] = {(0, 0): 0, (1, 0): 1, (0, 1): 2, (1, 1): 3}[(dx, dy)]
    return sources


def random_offsets(rng, wide=False):
    spread = 12 if wide else 4
    return Offsets(*(rng.randint(-spread, spread) for _ in range(6)))


def make_picture(width, height, seed, style=FINE, lmcs_enable=1, cres_enable=1, tables=None,
                 offsets=None, forced=None, adjust=None, dbf_disable=0):
    rng = random.Random(seed)
    np_rng = np.random.default_rng(rng.getrandbits(64))
    tables = tables if tables is not None else random_tables(rng)
    offsets = offsets if offsets is not None else random_offsets(rng)

    units = partition(width, height, rng, style, forced)
    global_mv = (rng.randint(-64, 64), rng.randint(-64, 64))
    for unit in units:
        dress(unit, rng, style, style.qp, global_mv)
    if adjust is not None:
        adjust(units, rng)
    layout = Layout(width, height, units)
    left, top = edge_fields(layout, rng, style.field_noise, style.noise_qp)

    luma = _texture((height, width), units, rng, np_rng, style, 1, 1023, lambda u: u.luma_tus,
                    rng.randint(255, 767))
    chroma = [_texture((height // 2, width // 2), units, rng, np_rng, style, 2, 1023,
                       lambda u: u.chroma_tus, rng.randint(300, 700)) for _ in range(2)]
    residuals = [_residual((height // 2, width // 2), units, rng, np_rng, style, name)
                 for name in ("cbf_cb", "cbf_cr")]

    cres = [[0] * layout.wb for _ in range(layout.hb)]
    for y_block in range(layout.hb):
        for x_block in range(layout.wb):
            tu = layout.ctu[y_block][x_block]
            cres[y_block][x_block] = int((tu.cbf_cb or tu.cbf_cr) and tu.w * tu.h > 16)

    ssrc_noise = None
    if style.field_noise:
        ssrc_noise = [[rng.randint(0, 3) for _ in range(layout.wb)] for _ in range(layout.hb)]

    picture = Picture(width, height, luma.tolist(), chroma[0].tolist(), chroma[1].tolist(),
                      residuals[0].tolist(), residuals[1].tolist(), left, top, cres,
                      scale_sources(layout, width, height), lmcs_enable, cres_enable, tables,
                      offsets, ssrc_noise, dbf_disable)
    picture.units = units
    return picture
