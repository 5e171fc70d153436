# Luma mapping with chroma scaling

from dataclasses import dataclass, field, replace

ORG_CW = 64
BINS = 16
SCALE_ONE = 1 << 11


def clip3(low, high, value):
    return low if value < low else high if value > high else value


@dataclass
class LmcsTables:
    min_bin: int = 0
    max_bin: int = 15
    pivot: list = field(default_factory=lambda: [ORG_CW * i for i in range(BINS + 1)])
    inv_scale: list = field(default_factory=lambda: [SCALE_ONE] * BINS)
    chroma_scale: list = field(default_factory=lambda: [SCALE_ONE] * BINS)
    codewords: list = field(default_factory=lambda: [ORG_CW] * BINS)
    delta_crs: int = 0


def derive_tables(codewords, delta_crs, min_bin, max_bin):
    """Tables that a decoder derives from the signalled lmcsCW values."""
    cw = [codewords[i] if min_bin <= i <= max_bin else 0 for i in range(BINS)]
    pivot = [0] * (BINS + 1)
    for i in range(BINS):
        pivot[i + 1] = pivot[i] + cw[i]
    inv_scale = [0 if c == 0 else ORG_CW * SCALE_ONE // c for c in cw]
    chroma_scale = [SCALE_ONE if c == 0 else ORG_CW * SCALE_ONE // (c + delta_crs) for c in cw]
    return LmcsTables(min_bin, max_bin, pivot, inv_scale, chroma_scale, cw, delta_crs)


def conforming(tables):
    """Bitstream conformance of the codewords (H.266 clause 7.4.3.19)."""
    cw = tables.codewords
    if sum(cw) > 1023:
        return False
    for i in range(tables.min_bin, tables.max_bin + 1):
        if not ORG_CW >> 3 <= cw[i] <= (ORG_CW << 3) - 1:
            return False
        if not ORG_CW >> 3 <= cw[i] + tables.delta_crs <= (ORG_CW << 3) - 1:
            return False
        low, high = tables.pivot[i], tables.pivot[i + 1]
        if low % 32 != 0 and low >> 5 == high >> 5:
            return False
    return True


def random_tables(rng, narrow=False):
    """Codewords as an encoder might signal them, redrawn until they conform."""
    while True:
        if narrow:
            min_bin = rng.randint(1, 4)
            max_bin = rng.randint(9, 13)
        else:
            min_bin = rng.choice([0, 0, 0, 1, 2])
            max_bin = rng.choice([15, 15, 14, 13, 12])
        codewords = [0] * BINS
        for i in range(min_bin, max_bin + 1):
            codewords[i] = clip3(ORG_CW >> 3, (ORG_CW << 3) - 1, int(rng.gauss(ORG_CW, 22)))
        delta_crs = rng.randint(-7, 7)
        tables = derive_tables(codewords, delta_crs, min_bin, max_bin)
        if conforming(tables):
            return tables


def with_spare_bins(tables, rng):
    """Copy of the tables with random INV_SCALE and CHROMA_SCALE words in the bins past max_bin.

    A decoder writes 0 and 2048 there. Other words make a wrong piece index
    for samples past the last bin show in the output.
    """
    inv_scale, chroma_scale = list(tables.inv_scale), list(tables.chroma_scale)
    for i in range(tables.max_bin + 1, BINS):
        inv_scale[i] = rng.randint(SCALE_ONE // 2, 2 * SCALE_ONE - 1)
        chroma_scale[i] = rng.randint(SCALE_ONE // 2, 2 * SCALE_ONE - 1)
    return replace(tables, inv_scale=inv_scale, chroma_scale=chroma_scale)


def piece_index(value, tables):
    for i in range(tables.min_bin, tables.max_bin + 1):
        if value < tables.pivot[i + 1]:
            return i
    return min(tables.max_bin + 1, BINS - 1)


def inverse_map(value, tables):
    i = piece_index(value, tables)
    offset = (tables.inv_scale[i] * (value - tables.pivot[i]) + 1024) >> 11
    return clip3(0, 1023, ORG_CW * i + offset)


def inverse_lut(tables):
    return [inverse_map(value, tables) for value in range(1024)]


def scale_residual(residual, scale):
    residual = clip3(-1024, 1023, residual)
    magnitude = (abs(residual) * scale + 1024) >> 11
    return -magnitude if residual < 0 else magnitude
