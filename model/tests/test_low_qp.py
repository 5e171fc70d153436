# Edge QPs below 0

import pytest

from model import cases, check, deblock
from model.beats import edge_field, edge_word
from model.deblock import EdgeField, Offsets, thresholds
from model.picture import golden, reconstruct
from model.stimulus import make_picture


def coded(field):
    """The field as the edge word carries it: a component with bS 0 loses its QP."""
    return field._replace(qp=field.qp if field.bs else 0, qp_cb=field.qp_cb if field.bs_cb else 0,
                          qp_cr=field.qp_cr if field.bs_cr else 0)


def test_edge_word_layout(progress):
    progress("bit positions of every field")
    field = EdgeField(2, 3, 5, -1, 1, 2, 1, -12, 63)
    word = edge_word(field, pstart=1)
    assert word == (1 | 3 << 1 | 5 << 4 | 63 << 7 | 0 << 14 | 1 << 15 | 1 << 16 | 52 << 17 | 127 << 24 | 1 << 31)
    assert edge_field(word & 0x7FFFFFFF) == field
    assert edge_word(EdgeField(0, 7, 7, -5, 0, 0, 1, 30, 30)) == 7 << 1 | 7 << 4 | 1 << 16


def test_round_trip_of_every_qp_and_strength(progress):
    progress("QP -12 to 63 with bS 0 to 2 on each component")
    count = 0
    for qp in range(-12, 64):
        for bs in range(3):
            for field in (EdgeField(bs, 2, 7, qp, 2, 1, 0, 20, -3), EdgeField(1, 5, 3, 11, bs, 2, 1, qp, 40),
                          EdgeField(2, 1, 1, 0, 1, bs, 0, -12, qp)):
                word = edge_word(field)
                assert word >> 31 == 0
                assert edge_field(word) == coded(field)
                count += 1
    progress(f"{count} fields")


def test_every_code_is_read(progress):
    progress("any 7-bit code c reads as QP c - 64, and 0 as bS 0")
    for code in range(128):
        for bs2 in (0, 1):
            field = edge_field(bs2 | code << 7 | bs2 << 14 | code << 17 | bs2 << 15 | code << 24)
            expected = (0, 0) if code == 0 else (1 + bs2, code - 64)
            assert (field.bs, field.qp) == (field.bs_cb, field.qp_cb) == (field.bs_cr, field.qp_cr) == expected


def test_edge_word_rejects_qps_without_a_code(progress):
    progress("QP 64 and QP -64 with bS 1 have no code")
    for field in (EdgeField(1, 1, 1, 64), EdgeField(1, 1, 1, -64), EdgeField(0, 1, 1, 0, 2, 0, 0, 64)):
        with pytest.raises(ValueError):
            edge_word(field)


def test_thresholds_below_qp_zero(progress):
    # beta: Q = -1 + 16 = 15 gives 0; tC: Q = -1 + 2 + 16 = 17 gives 0
    progress("QP -1 with offsets +8, QP -12 and QP -1 with offsets +12")
    assert thresholds(-1, 2, 8, 8) == (0, 0)
    assert thresholds(0, 2, 8, 8) == (3, 24)
    assert thresholds(-12, 2, 12, 12) == (0, 0)
    assert thresholds(-1, 2, 12, 12) == (5, 52)
    assert thresholds(-5, 1, 12, 12) == (4, 36)


def test_example_picture(progress):
    progress("QpY -1, offsets +8, bS 2 at x = 8: rows stay 500 and 520")
    source = cases.low_qp_example()
    assert source.offsets == Offsets(*[8] * 6)
    final = golden(source)
    assert all(row[4:12] == [500] * 4 + [520] * 4 for row in final.luma)

    progress("with QP 0 the same edge is filtered to 500 500 501 503 | 517 519 520 520")
    clamped = golden(cases.clamped_fields(source))
    assert all(row[4:12] == [500, 500, 501, 503, 517, 519, 520, 520] for row in clamped.luma)


def test_case_covers_low_qps(progress):
    progress("lengths: every QP -12 to -1 on filtered luma, Cb and Cr edges, and output a clamp changes")
    assert cases.low_qp_coverage(cases.low_qp_pictures()) == []


def test_coverage_fails_without_low_qps(progress):
    progress("a picture with QPs around 34 must miss every negative QP")
    missing = cases.low_qp_coverage([make_picture(128, 64, 1310)])
    progress(f"{len(missing)} items missing")
    assert "luma QP -12" in missing and "cr QP -1" in missing and "luma output changed by the clamp" in missing


def test_check_fails_with_qps_clamped_at_zero(monkeypatch, progress):
    progress("lengths: a model that takes QPs below 0 as 0 must fail the replay")
    original = deblock.thresholds
    monkeypatch.setattr(deblock, "thresholds", lambda qp, *rest: original(max(0, qp), *rest))
    _, problems = check.replay(cases.CASES_DIR / "lengths", progress)
    progress(problems[0] if problems else "no difference")
    assert problems and "(picture 3," in problems[0]


def test_disabled_picture_ignores_low_qps(progress):
    progress("a low-QP picture with dbf_disable is only reconstructed")
    source = cases.low_qp_pictures()[4]
    assert source.dbf_disable == 1
    recon = reconstruct(source)
    final = golden(source)
    assert (final.luma, final.cb, final.cr) == (recon.luma, recon.cb, recon.cr)
