# Port beats and register words

from .deblock import EdgeField, Offsets
from .lmcs import LmcsTables
from .picture import Picture, empty_fields

META_WORDS = 54


def _signed5(value):
    if not -16 <= value <= 15:
        raise ValueError(f"offset {value} does not fit 5 bits")
    return value & 0x1F


def register_words(picture):
    """CTRL, PIC_SIZE, DBF_OFFSETS, LMCS_BINS, pivots, inverse scales, chroma scales, NBLOCKS."""
    offsets = picture.offsets
    tables = picture.tables
    words = [
        picture.lmcs_enable | picture.cres_enable << 1 | picture.dbf_disable << 2,
        picture.width | picture.height << 16,
        (_signed5(offsets.beta) | _signed5(offsets.tc) << 5 | _signed5(offsets.cb_beta) << 10
         | _signed5(offsets.cb_tc) << 15 | _signed5(offsets.cr_beta) << 20 | _signed5(offsets.cr_tc) << 25),
        tables.min_bin | tables.max_bin << 4,
    ]
    words += [value & 0x7FF for value in tables.pivot]
    words += [value & 0xFFFF for value in tables.inv_scale]
    words += [value & 0xFFFF for value in tables.chroma_scale]
    words.append(picture.wb * picture.hb)
    assert len(words) == META_WORDS
    return words


QP_CODE_OFFSET = 64


def _qp_code(bs, qp):
    """QP code of one component: 0 for bS 0, else the QP plus 64."""
    if bs == 0:
        return 0
    if not 1 <= qp + QP_CODE_OFFSET <= 127 or bs not in (1, 2):
        raise ValueError(f"bS {bs} with QP {qp} has no edge code")
    return qp + QP_CODE_OFFSET


def _strength(code, bs2):
    """bS and QP of a QP code; codes 1 to 51 are reserved and read like the others."""
    if code == 0:
        return 0, 0
    return 1 + bs2, code - QP_CODE_OFFSET


def edge_word(field, pstart=0):
    return (int(field.bs == 2) | field.lenp << 1 | field.lenq << 4 | _qp_code(field.bs, field.qp) << 7
            | int(field.bs_cb == 2) << 14 | int(field.bs_cr == 2) << 15 | field.clarge << 16
            | _qp_code(field.bs_cb, field.qp_cb) << 17 | _qp_code(field.bs_cr, field.qp_cr) << 24 | pstart << 31)


def edge_field(word):
    bs, qp = _strength(word >> 7 & 0x7F, word & 1)
    bs_cb, qp_cb = _strength(word >> 17 & 0x7F, word >> 14 & 1)
    bs_cr, qp_cr = _strength(word >> 24 & 0x7F, word >> 15 & 1)
    return EdgeField(bs, word >> 1 & 7, word >> 4 & 7, qp, bs_cb, bs_cr, word >> 16 & 1, qp_cb, qp_cr)


def rec_beat(luma, cb_pred, cr_pred, cb_res, cr_res, pstart, cres, ssrc):
    beat = 0
    for i, value in enumerate(luma):
        beat |= value << (10 * i)
    for j, value in enumerate(cb_pred):
        beat |= value << (160 + 10 * j)
    for j, value in enumerate(cr_pred):
        beat |= value << (200 + 10 * j)
    for j, value in enumerate(cb_res):
        beat |= (value & 0xFFFF) << (240 + 16 * j)
    for j, value in enumerate(cr_res):
        beat |= (value & 0xFFFF) << (304 + 16 * j)
    return beat | pstart << 368 | cres << 369 | ssrc << 370


def out_beat(sent):
    beat = 0
    for i, value in enumerate(sent.luma):
        beat |= value << (10 * i)
    for j, value in enumerate(sent.cb):
        beat |= value << (160 + 10 * j)
    for j, value in enumerate(sent.cr):
        beat |= value << (200 + 10 * j)
    return beat | sent.pstart << 240 | sent.pend << 241


def input_order(picture):
    """Block coordinates in the order the block receives them, with the VPDU-first flag."""
    return input_order_of(picture.width, picture.height)


def input_order_of(width, height):
    wb, hb = width // 4, height // 4
    for ctu_row in range(-(-hb // 32)):
        for ctu_column in range(-(-wb // 32)):
            for quadrant in range(4):
                x0 = 32 * ctu_column + 16 * (quadrant % 2)
                y0 = 32 * ctu_row + 16 * (quadrant // 2)
                if x0 >= wb or y0 >= hb:
                    continue
                first = True
                for y_block in range(y0, min(y0 + 16, hb)):
                    for x_block in range(x0, min(x0 + 16, wb)):
                        yield x_block, y_block, first
                        first = False


def picture_beats(picture):
    """Return the reconstruction and edge beats of one picture in input order."""
    rec, edge = [], []
    for index, (x_block, y_block, vpdu_first) in enumerate(input_order(picture)):
        rows = range(2 * y_block, 2 * y_block + 2)
        columns = slice(2 * x_block, 2 * x_block + 2)
        luma = [v for r in range(4) for v in picture.luma[4 * y_block + r][4 * x_block:4 * x_block + 4]]
        cb_pred = [v for r in rows for v in picture.cb_pred[r][columns]]
        cr_pred = [v for r in rows for v in picture.cr_pred[r][columns]]
        cb_res = [v for r in rows for v in picture.cb_res[r][columns]]
        cr_res = [v for r in rows for v in picture.cr_res[r][columns]]
        ssrc = picture.ssrc[y_block // 16][x_block // 16]
        if picture.ssrc_noise is not None and not vpdu_first:
            ssrc = picture.ssrc_noise[y_block][x_block]
        start = 1 if index == 0 else 0
        rec.append(rec_beat(luma, cb_pred, cr_pred, cb_res, cr_res, start,
                            picture.cres[y_block][x_block], ssrc))
        edge.append(edge_word(picture.left[y_block][x_block], start)
                    | edge_word(picture.top[y_block][x_block]) << 32)
    return rec, edge


# Decoding of case files

def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def decode_pictures(meta, rec, edge):
    """Rebuild the pictures of a case from its meta, rec and edge words."""
    count = meta[0]
    pictures, beat = [], 0
    for index in range(count):
        words = meta[1 + META_WORDS * index:1 + META_WORDS * (index + 1)]
        ctrl, size, dbf, bins = words[0:4]
        width, height = size & 0x1FFF, size >> 16 & 0x1FFF
        wb, hb = width // 4, height // 4
        if words[53] != wb * hb:
            raise ValueError(f"picture {index}: NBLOCKS {words[53]} for {width}x{height}")
        tables = LmcsTables(bins & 15, bins >> 4 & 15, words[4:21], words[21:37], words[37:53])
        offsets = Offsets(*(_signed(dbf >> (5 * k) & 0x1F, 5) for k in range(6)))
        luma = [[0] * width for _ in range(height)]
        planes = [[[0] * (width // 2) for _ in range(height // 2)] for _ in range(4)]
        left, top = empty_fields(wb, hb), empty_fields(wb, hb)
        cres = [[0] * wb for _ in range(hb)]
        ssrc = [[0] * -(-width // 64) for _ in range(-(-height // 64))]
        for x_block, y_block, vpdu_first in input_order_of(width, height):
            word, edges = rec[beat], edge[beat]
            first = int(x_block == 0 and y_block == 0)
            if word >> 368 & 1 != first:
                raise ValueError(f"picture {index}: pstart wrong on rec beat {beat}")
            if edges >> 31 & 1 != first:
                raise ValueError(f"picture {index}: pstart wrong on edge beat {beat}")
            for i in range(16):
                luma[4 * y_block + i // 4][4 * x_block + i % 4] = word >> (10 * i) & 0x3FF
            for j in range(4):
                row, column = 2 * y_block + j // 2, 2 * x_block + j % 2
                planes[0][row][column] = word >> (160 + 10 * j) & 0x3FF
                planes[1][row][column] = word >> (200 + 10 * j) & 0x3FF
                planes[2][row][column] = _signed(word >> (240 + 16 * j) & 0xFFFF, 16)
                planes[3][row][column] = _signed(word >> (304 + 16 * j) & 0xFFFF, 16)
            cres[y_block][x_block] = word >> 369 & 1
            if vpdu_first:
                ssrc[y_block // 16][x_block // 16] = word >> 370 & 3
            left[y_block][x_block] = edge_field(edges & 0x7FFFFFFF)
            top[y_block][x_block] = edge_field(edges >> 32 & 0x7FFFFFFF)
            beat += 1
        pictures.append(Picture(width, height, luma, planes[0], planes[1], planes[2], planes[3], left, top,
                                cres, ssrc, ctrl & 1, ctrl >> 1 & 1, tables, offsets,
                                dbf_disable=ctrl >> 2 & 1))
    if beat != len(rec) or beat != len(edge):
        raise ValueError(f"{len(rec)} rec and {len(edge)} edge beats for {beat} blocks")
    return pictures
