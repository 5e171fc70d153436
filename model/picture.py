# Picture-level reference functions

from collections import Counter
from dataclasses import dataclass, field

from .deblock import (NO_EDGE, Offsets, chroma_filtered, chroma_footprint, filter_chroma,
                      filter_luma, luma_footprint)
from .lmcs import LmcsTables, clip3, inverse_lut, piece_index, scale_residual

CTU = 128
VPDU = 64


class IllegalStream(Exception):
    pass


@dataclass
class Picture:
    """Everything that the block receives for one picture.

    Planes are lists of rows. Chroma planes are half size. Edge fields are
    indexed [Y][X] in 4x4 block units, ssrc [vpdu_row][u].
    """
    width: int
    height: int
    luma: list
    cb_pred: list
    cr_pred: list
    cb_res: list
    cr_res: list
    left: list
    top: list
    cres: list
    ssrc: list
    lmcs_enable: int = 1
    cres_enable: int = 1
    tables: LmcsTables = field(default_factory=LmcsTables)
    offsets: Offsets = field(default_factory=Offsets)
    ssrc_noise: list = None
    dbf_disable: int = 0

    @property
    def wb(self):
        return self.width // 4

    @property
    def hb(self):
        return self.height // 4


@dataclass
class Reconstruction:
    luma: list
    cb: list
    cr: list
    scales: dict


# Luma inverse mapping and chroma reconstruction

def vpdu_average(picture, u, vpdu_row):
    """Mapped-luma average of a VPDU's left and above neighbours."""
    luma, width, height = picture.luma, picture.width, picture.height
    x0, y0 = VPDU * u, VPDU * vpdu_row
    sums = []
    if u > 0:
        sums.append(sum(luma[min(y0 + k, height - 1)][x0 - 1] for k in range(VPDU)))
    if y0 > 0:
        sums.append(sum(luma[y0 - 1][min(x0 + k, width - 1)] for k in range(VPDU)))
    if len(sums) == 2:
        average = (sums[0] + sums[1] + 64) >> 7
    elif len(sums) == 1:
        average = (sums[0] + 32) >> 6
    else:
        average = 512
    return average


def vpdu_scale(picture, u, vpdu_row):
    """Scale of a VPDU derived from its own neighbours."""
    average = vpdu_average(picture, u, vpdu_row)
    return picture.tables.chroma_scale[piece_index(average, picture.tables)]


def vpdu_scales(picture):
    """Scale used by every VPDU, after its scale source."""
    scales = {}
    columns = -(-picture.width // VPDU)
    rows = -(-picture.height // VPDU)
    for vpdu_row in range(rows):
        for u in range(columns):
            source = picture.ssrc[vpdu_row][u]
            if source == 0:
                scales[(vpdu_row, u)] = vpdu_scale(picture, u, vpdu_row)
            elif source == 1 and u % 2 == 1:
                scales[(vpdu_row, u)] = scales[(vpdu_row, u - 1)]
            elif source == 2 and vpdu_row % 2 == 1:
                scales[(vpdu_row, u)] = scales[(vpdu_row - 1, u)]
            elif source == 3 and u % 2 == 1 and vpdu_row % 2 == 1:
                scales[(vpdu_row, u)] = scales[(vpdu_row - 1, u - 1)]
            else:
                raise IllegalStream(f"ssrc {source} in VPDU column {u}, row {vpdu_row}")
    return scales


def reconstruct(picture):
    if picture.lmcs_enable:
        lut = inverse_lut(picture.tables)
        luma = [[lut[value] for value in row] for row in picture.luma]
    else:
        luma = [list(row) for row in picture.luma]

    scales = vpdu_scales(picture)
    planes = []
    for pred, res in ((picture.cb_pred, picture.cb_res), (picture.cr_pred, picture.cr_res)):
        plane = []
        for cy, (pred_row, res_row) in enumerate(zip(pred, res)):
            row = []
            for cx, (p, r) in enumerate(zip(pred_row, res_row)):
                if picture.cres_enable and picture.cres[cy // 2][cx // 2]:
                    r = scale_residual(r, scales[(cy // 32, cx // 32)])
                row.append(clip3(0, 1023, p + r))
            plane.append(row)
        planes.append(plane)
    return Reconstruction(luma, planes[0], planes[1], scales)


# Edge selection shared by the golden passes and the machines

def deblocking_fields(picture):
    """Left and top edge fields as the filters take them."""
    if not picture.dbf_disable:
        return picture.left, picture.top

    # clear the three boundary strengths of both fields, as stage 0 does
    return tuple([[field._replace(bs=0, bs_cb=0, bs_cr=0) for field in row] for row in fields]
                 for fields in (picture.left, picture.top))


def luma_edge_active(field, position):
    return position > 0 and field.bs > 0


def chroma_edge_active(field, block_position, component):
    if block_position == 0 or block_position % 4 != 0:
        return False
    bs = field.bs_cb if component == 0 else field.bs_cr
    return chroma_filtered(bs, field.clarge)


def chroma_params(field, component, offsets):
    if component == 0:
        return field.bs_cb, field.qp_cb, offsets.cb_beta, offsets.cb_tc
    return field.bs_cr, field.qp_cr, offsets.cr_beta, offsets.cr_tc


# Sequential deblocking of a whole picture

def _read_line(samples, start, count):
    return [samples[i] if 0 <= i < len(samples) else None for i in range(start, start + count)]


def deblock(picture, recon, stats=None):
    """Deblock in the order of the clause: every vertical edge, then every horizontal one."""
    luma = [list(row) for row in recon.luma]
    chroma = [[list(row) for row in recon.cb], [list(row) for row in recon.cr]]
    offsets = picture.offsets
    stats = stats if stats is not None else Counter()
    wb, hb = picture.wb, picture.hb
    left, top = deblocking_fields(picture)

    # filter vertical edges
    for y_block in range(hb):
        for x_block in range(1, wb):
            field = left[y_block][x_block]
            x = 4 * x_block
            if luma_edge_active(field, x_block):
                lines = [_read_line(luma[4 * y_block + r], x - 8, 16) for r in range(4)]
                kind = filter_luma(lines, field, offsets.beta, offsets.tc)
                stats[("luma", "ver", field.lenp, field.lenq, kind, _boundary_class(x))] += 1
                for r, line in enumerate(lines):
                    row = luma[4 * y_block + r]
                    for k in range(16):
                        if 0 <= x - 8 + k < picture.width:
                            row[x - 8 + k] = line[k]
            for component in (0, 1):
                if chroma_edge_active(field, x_block, component):
                    bs, qp, beta_offset, tc_offset = chroma_params(field, component, offsets)
                    plane = chroma[component]
                    cx = 2 * x_block
                    lines = [_read_line(plane[2 * y_block + r], cx - 4, 8) for r in range(2)]
                    low_clips = []
                    kind = filter_chroma(lines, bs, field.clarge, qp, beta_offset, tc_offset,
                                         low_clips=low_clips)
                    stats[("chroma", "ver", field.clarge, bs, kind, _boundary_class(x))] += 1
                    for parity in low_clips:
                        stats[("low clip", "ver", component, kind, parity)] += 1
                    for r, line in enumerate(lines):
                        row = plane[2 * y_block + r]
                        for k in range(8):
                            if 0 <= cx - 4 + k < len(row):
                                row[cx - 4 + k] = line[k]

    # filter horizontal edges
    for y_block in range(1, hb):
        y = 4 * y_block
        ctu_boundary = y % CTU == 0
        for x_block in range(wb):
            field = top[y_block][x_block]
            if luma_edge_active(field, y_block):
                lines = [[luma[y - 8 + k][4 * x_block + c] if 0 <= y - 8 + k < picture.height else None
                          for k in range(16)] for c in range(4)]
                kind = filter_luma(lines, field, offsets.beta, offsets.tc, ctu_boundary)
                stats[("luma", "hor", field.lenp, field.lenq, kind, _boundary_class(y))] += 1
                for c, line in enumerate(lines):
                    for k in range(16):
                        if 0 <= y - 8 + k < picture.height:
                            luma[y - 8 + k][4 * x_block + c] = line[k]
            for component in (0, 1):
                if chroma_edge_active(field, y_block, component):
                    bs, qp, beta_offset, tc_offset = chroma_params(field, component, offsets)
                    plane = chroma[component]
                    cy = 2 * y_block
                    lines = [[plane[cy - 4 + k][2 * x_block + c] if cy - 4 + k < len(plane) else None
                              for k in range(8)] for c in range(2)]
                    low_clips = []
                    kind = filter_chroma(lines, bs, field.clarge, qp, beta_offset, tc_offset, ctu_boundary,
                                         low_clips)
                    stats[("chroma", "hor", field.clarge, bs, kind, _boundary_class(y))] += 1
                    for parity in low_clips:
                        stats[("low clip", "hor", component, kind, parity)] += 1
                    for c, line in enumerate(lines):
                        for k in range(8):
                            if cy - 4 + k < len(plane):
                                plane[cy - 4 + k][2 * x_block + c] = line[k]

    return Reconstruction(luma, chroma[0], chroma[1], recon.scales)


def _boundary_class(position):
    if position % CTU == 0:
        return "ctu"
    if position % VPDU == 0:
        return "vpdu"
    return "inner"


def golden(picture, stats=None):
    return deblock(picture, reconstruct(picture), stats)


# Legality of the edge parameters

def _check_line(spans, length, direction, where):
    """spans: (position, read_p, modified_p, read_q, modified_q) along one line of segments."""
    spans.sort()
    for i, (position, read_p, modified_p, read_q, modified_q) in enumerate(spans):
        if position - read_p < 0 or position + read_q > length:
            raise IllegalStream(f"{direction} edge at {position} reads outside the picture ({where})")
        for other in spans[i + 1:]:
            other_position, other_read_p, other_modified_p = other[0], other[1], other[2]
            if other_position - position > 16:
                break
            # compare this Q side with the next edge's P side
            if (position + modified_q > other_position - other_read_p
                    or position + read_q > other_position - other_modified_p):
                raise IllegalStream(
                    f"{direction} edges at {position} and {other_position} overlap ({where})")


def check_legality(picture):
    """Reject a picture in which one edge modifies a sample that another edge of its direction reads."""
    wb, hb = picture.wb, picture.hb
    left, top = deblocking_fields(picture)
    for y_block in range(hb):
        luma_spans, chroma_spans = [], [[], []]
        for x_block in range(1, wb):
            field = left[y_block][x_block]
            if luma_edge_active(field, x_block):
                luma_spans.append((4 * x_block,) + luma_footprint(field))
            for component in (0, 1):
                if chroma_edge_active(field, x_block, component):
                    chroma_spans[component].append((2 * x_block,) + chroma_footprint(field.clarge))
        _check_line(luma_spans, picture.width, "vertical luma", f"block row {y_block}")
        for component in (0, 1):
            _check_line(chroma_spans[component], picture.width // 2, "vertical chroma",
                        f"block row {y_block}")

    for x_block in range(wb):
        luma_spans, chroma_spans = [], [[], []]
        for y_block in range(1, hb):
            field = top[y_block][x_block]
            ctu_boundary = (4 * y_block) % CTU == 0
            if luma_edge_active(field, y_block):
                luma_spans.append((4 * y_block,) + luma_footprint(field, ctu_boundary))
            for component in (0, 1):
                if chroma_edge_active(field, y_block, component):
                    chroma_spans[component].append(
                        (2 * y_block,) + chroma_footprint(field.clarge, ctu_boundary))
        _check_line(luma_spans, picture.height, "horizontal luma", f"block column {x_block}")
        for component in (0, 1):
            _check_line(chroma_spans[component], picture.height // 2, "horizontal chroma",
                        f"block column {x_block}")


def empty_fields(wb, hb):
    return [[NO_EDGE] * wb for _ in range(hb)]
