# Deblocking filters for 10-bit samples

from collections import namedtuple

from .lmcs import clip3

# tC' and beta' of H.266 clause 8.8.3.6, indexed by Q
TC_TABLE = [0] * 18 + [
    3, 4, 4, 4, 4, 5, 5, 5, 5, 7, 7, 8, 9, 10, 10, 11, 13, 14, 15, 17, 19, 21, 24, 25,
    29, 33, 36, 41, 45, 51, 57, 64, 71, 80, 89, 100, 112, 125, 141, 157, 177, 198, 222,
    250, 280, 314, 352, 395]
BETA_TABLE = [0] * 16 + [
    6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22, 24, 26, 28, 30, 32, 34, 36,
    38, 40, 42, 44, 46, 48, 50, 52, 54, 56, 58, 60, 62, 64, 66, 68, 70, 72, 74, 76, 78,
    80, 82, 84, 86, 88]

LONG_WEIGHT = {3: (53, 32, 11), 5: (58, 45, 32, 19, 6), 7: (59, 50, 41, 32, 23, 14, 5)}
LONG_CLIP = {3: (6, 4, 2), 5: (6, 5, 4, 3, 2), 7: (6, 5, 4, 3, 2, 1, 1)}

EdgeField = namedtuple(
    "EdgeField", "bs lenp lenq qp bs_cb bs_cr clarge qp_cb qp_cr", defaults=(0, 1, 1, 0, 0, 0, 0, 0, 0))
NO_EDGE = EdgeField()

Offsets = namedtuple("Offsets", "beta tc cb_beta cb_tc cr_beta cr_tc", defaults=(0, 0, 0, 0, 0, 0))


def thresholds(qp, bs, beta_offset, tc_offset):
    """Return (tC, beta) for 10-bit samples."""
    tc = TC_TABLE[clip3(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset)]
    beta = BETA_TABLE[clip3(0, 63, qp + 2 * beta_offset)] * 4
    return tc, beta


def clip_pel(value):
    return 0 if value < 0 else 1023 if value > 1023 else value


# Luma lines hold p7..p0 at 0..7 and q0..q7 at 8..15

def _dp(line, start=0):
    return abs(line[5 - start] - 2 * line[6 - start] + line[7 - start])


def _dq(line, start=0):
    return abs(line[8 + start] - 2 * line[9 + start] + line[10 + start])


def _strong_decision(line, d, beta, tc, p_large, q_large, lenp, lenq):
    p0, q0 = line[7], line[8]
    sp3 = abs(line[4] - p0)
    sq3 = abs(line[11] - q0)
    if p_large or q_large:
        if p_large:
            if lenp == 7:
                sp3 += abs(line[3] - line[2] - line[1] + line[0])
                far = line[0]
            else:
                far = line[2]
            sp3 = (sp3 + abs(line[4] - far) + 1) >> 1
        if q_large:
            if lenq == 7:
                sq3 += abs(line[12] - line[13] - line[14] + line[15])
                far = line[15]
            else:
                far = line[13]
            sq3 = (sq3 + abs(far - line[11]) + 1) >> 1
        return sp3 + sq3 < (beta * 3 >> 5) and d < (beta >> 4) and abs(p0 - q0) < ((tc * 5 + 1) >> 1)
    return sp3 + sq3 < (beta >> 3) and d < (beta >> 2) and abs(p0 - q0) < ((tc * 5 + 1) >> 1)


def _long_filter(line, np, nq, tc):
    p = [line[7 - k] for k in range(8)]
    q = [line[8 + k] for k in range(8)]
    ref_p = (p[np - 1] + p[np] + 1) >> 1
    ref_q = (q[nq - 1] + q[nq] + 1) >> 1

    # pick the middle reference
    if np == nq == 5:
        middle = (2 * (p[0] + q[0] + p[1] + q[1] + p[2] + q[2]) + p[3] + q[3] + p[4] + q[4] + 8) >> 4
    elif np == nq:
        middle = (2 * (p[0] + q[0]) + sum(p[1:7]) + sum(q[1:7]) + 8) >> 4
    elif {np, nq} == {7, 5}:
        middle = (2 * (p[0] + q[0] + p[1] + q[1]) + sum(p[2:6]) + sum(q[2:6]) + 8) >> 4
    elif 7 in (np, nq):
        long_side, short_side = (p, q) if np == 7 else (q, p)
        middle = (2 * long_side[0] + 3 * short_side[0] + 3 * short_side[1] + 2 * short_side[2]
                  + sum(long_side[1:7]) + 8) >> 4
    else:
        middle = (sum(p[0:4]) + sum(q[0:4]) + 4) >> 3

    for k in range(np):
        limit = tc * LONG_CLIP[np][k] >> 1
        weight = LONG_WEIGHT[np][k]
        line[7 - k] = clip3(p[k] - limit, p[k] + limit, (middle * weight + ref_p * (64 - weight) + 32) >> 6)
    for k in range(nq):
        limit = tc * LONG_CLIP[nq][k] >> 1
        weight = LONG_WEIGHT[nq][k]
        line[8 + k] = clip3(q[k] - limit, q[k] + limit, (middle * weight + ref_q * (64 - weight) + 32) >> 6)


def _strong_filter(line, tc):
    p3, p2, p1, p0, q0, q1, q2, q3 = line[4:12]
    line[7] = clip3(p0 - 3 * tc, p0 + 3 * tc, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3)
    line[8] = clip3(q0 - 3 * tc, q0 + 3 * tc, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3)
    line[6] = clip3(p1 - 2 * tc, p1 + 2 * tc, (p2 + p1 + p0 + q0 + 2) >> 2)
    line[9] = clip3(q1 - 2 * tc, q1 + 2 * tc, (p0 + q0 + q1 + q2 + 2) >> 2)
    line[5] = clip3(p2 - tc, p2 + tc, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)
    line[10] = clip3(q2 - tc, q2 + tc, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3)


def _normal_filter(line, tc, second_p, second_q):
    p2, p1, p0, q0, q1, q2 = line[5:11]
    delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
    if abs(delta) >= tc * 10:
        return
    delta = clip3(-tc, tc, delta)
    line[7] = clip_pel(p0 + delta)
    line[8] = clip_pel(q0 - delta)
    half = tc >> 1
    if second_p:
        line[6] = clip_pel(p1 + clip3(-half, half, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
    if second_q:
        line[9] = clip_pel(q1 + clip3(-half, half, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))


def filter_luma(lines, field, beta_offset, tc_offset, ctu_boundary=False):
    """Filter one 4-line luma segment in place and return the filter used."""
    if field.bs == 0:
        return "off"
    tc, beta = thresholds(field.qp, field.bs, beta_offset, tc_offset)
    lenp, lenq = field.lenp, field.lenq
    p_large = lenp > 3 and not ctu_boundary
    q_large = lenq > 3
    first, last = lines[0], lines[3]
    dp0, dq0, dp3, dq3 = _dp(first), _dq(first), _dp(last), _dq(last)

    # try the long filters
    if p_large or q_large:
        dp0_long, dp3_long, dq0_long, dq3_long = dp0, dp3, dq0, dq3
        if p_large:
            dp0_long = (dp0 + _dp(first, 3) + 1) >> 1
            dp3_long = (dp3 + _dp(last, 3) + 1) >> 1
        if q_large:
            dq0_long = (dq0 + _dq(first, 3) + 1) >> 1
            dq3_long = (dq3 + _dq(last, 3) + 1) >> 1
        d0_long = dp0_long + dq0_long
        d3_long = dp3_long + dq3_long
        if d0_long + d3_long < beta:
            if (_strong_decision(first, 2 * d0_long, beta, tc, p_large, q_large, lenp, lenq)
                    and _strong_decision(last, 2 * d3_long, beta, tc, p_large, q_large, lenp, lenq)):
                np = lenp if p_large else 3
                nq = lenq if q_large else 3
                for line in lines:
                    _long_filter(line, np, nq, tc)
                return "long"

    # choose strong or normal
    d0 = dp0 + dq0
    d3 = dp3 + dq3
    if d0 + d3 >= beta:
        return "none"
    second_p = second_q = False
    if lenp > 1 and lenq > 1:
        side_threshold = (beta + (beta >> 1)) >> 3
        second_p = dp0 + dp3 < side_threshold
        second_q = dq0 + dq3 < side_threshold
    if lenp > 2 and lenq > 2:
        if (_strong_decision(first, 2 * d0, beta, tc, False, False, 3, 3)
                and _strong_decision(last, 2 * d3, beta, tc, False, False, 3, 3)):
            for line in lines:
                _strong_filter(line, tc)
            return "strong"
    for line in lines:
        _normal_filter(line, tc, second_p, second_q)
    return "normal2" if second_p or second_q else "normal1"


# Chroma lines hold p3..p0 at 0..3 and q0..q3 at 4..7

def chroma_filtered(bs, clarge):
    return bs == 2 or (bs == 1 and clarge)


def _chroma_strong_decision(line, d, beta, tc, ctb_boundary):
    p0, q0 = line[3], line[4]
    sp3 = abs(line[2] - p0) if ctb_boundary else abs(line[0] - p0)
    sq3 = abs(line[7] - q0)
    return sp3 + sq3 < (beta >> 3) and d < (beta >> 2) and abs(p0 - q0) < ((tc * 5 + 1) >> 1)


def _chroma_strong(line, tc, ctb_boundary, low_clips=None):
    p3, p2, p1, p0, q0, q1, q2, q3 = line
    if ctb_boundary:
        targets = {3: (3 * p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3,
                   4: (2 * p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3}
    else:
        targets = {1: (3 * p3 + 2 * p2 + p1 + p0 + q0 + 4) >> 3,
                   2: (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 4) >> 3,
                   3: (p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3,
                   4: (p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3}
    targets[5] = (p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 4) >> 3
    targets[6] = (p0 + q0 + q1 + 2 * q2 + 3 * q3 + 4) >> 3

    # clip each target to its own sample +- tC
    center = list(line)
    for k, value in targets.items():
        low = center[k] - tc
        if low_clips is not None and value < low:
            low_clips.append(low & 1)
        line[k] = clip3(low, center[k] + tc, value)


def _chroma_weak(line, tc, low_clips=None):
    p1, p0, q0, q1 = line[2:6]
    raw = (4 * (q0 - p0) + p1 - q1 + 4) >> 3
    if low_clips is not None:
        if raw < -tc:
            low_clips.append((p0 - tc) & 1)
        if raw > tc:
            low_clips.append((q0 - tc) & 1)
    delta = clip3(-tc, tc, raw)
    line[3] = clip_pel(p0 + delta)
    line[4] = clip_pel(q0 - delta)


def filter_chroma(lines, bs, clarge, qp, beta_offset, tc_offset, ctb_boundary=False, low_clips=None):
    """Filter one 2-line chroma segment of one component in place.

    low_clips, when given, gets the parity of the lower bound of every sample
    whose unclipped value lies below it (the weak filter's bound is p0 - tC or q0 - tC).
    """
    if not chroma_filtered(bs, clarge):
        return "off"
    tc, beta = thresholds(qp, bs, beta_offset, tc_offset)
    if clarge:
        first, second = lines
        if ctb_boundary:
            dp0, dp1 = abs(first[2] - first[3]), abs(second[2] - second[3])
        else:
            dp0 = abs(first[1] - 2 * first[2] + first[3])
            dp1 = abs(second[1] - 2 * second[2] + second[3])
        dq0 = abs(first[4] - 2 * first[5] + first[6])
        dq1 = abs(second[4] - 2 * second[5] + second[6])
        d0, d1 = dp0 + dq0, dp1 + dq1
        if (d0 + d1 < beta
                and _chroma_strong_decision(first, 2 * d0, beta, tc, ctb_boundary)
                and _chroma_strong_decision(second, 2 * d1, beta, tc, ctb_boundary)):
            for line in lines:
                _chroma_strong(line, tc, ctb_boundary, low_clips)
            return "strong"
    for line in lines:
        _chroma_weak(line, tc, low_clips)
    return "weak"


# Footprints (samples read, samples modified) on each side of an edge

def luma_footprint(field, ctu_boundary=False):
    """Return (read_p, modified_p, read_q, modified_q) for every outcome of the decisions."""
    lenp, lenq = field.lenp, field.lenq
    p_large = lenp > 3 and not ctu_boundary
    q_large = lenq > 3
    read_p = read_q = 3
    modified_p = modified_q = 1
    if lenp > 1 and lenq > 1:
        modified_p = modified_q = 2
    if lenp > 2 and lenq > 2:
        read_p = read_q = 4
        modified_p = modified_q = 3
    if p_large or q_large:
        read_p, modified_p = (lenp + 1, lenp) if p_large else (4, 3)
        read_q, modified_q = (lenq + 1, lenq) if q_large else (4, 3)
    return read_p, modified_p, read_q, modified_q


def chroma_footprint(clarge, ctb_boundary=False):
    if not clarge:
        return 2, 1, 2, 1
    if ctb_boundary:
        return 2, 1, 4, 3
    return 4, 3, 4, 3
