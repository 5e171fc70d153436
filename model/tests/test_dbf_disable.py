# Deblocking disable

from dataclasses import replace

import pytest

from model import cases, check, machines, picture
from model.beats import decode_pictures, picture_beats, register_words
from model.lmcs import inverse_lut
from model.machines import Machines, compare, expected_edges
from model.picture import deblock, golden, reconstruct
from model.stimulus import make_picture


def planes(result):
    return result.luma, result.cb, result.cr


def changed(first, second):
    return [sum(a != b for row, other in zip(one, two) for a, b in zip(row, other))
            for one, two in zip(planes(first), planes(second))]


def test_ctrl_word_carries_the_bit(progress):
    progress("CTRL bit 2 is written to meta.hex and read back from it")
    for lmcs_enable, cres_enable, dbf_disable in ((0, 0, 1), (1, 1, 1), (1, 0, 0), (0, 1, 1)):
        source = make_picture(64, 16, 1100, lmcs_enable=lmcs_enable, cres_enable=cres_enable,
                              dbf_disable=dbf_disable)
        words = register_words(source)
        assert words[0] == lmcs_enable | cres_enable << 1 | dbf_disable << 2
        rec, edge = picture_beats(source)
        decoded, = decode_pictures([1] + words, rec, edge)
        assert (decoded.lmcs_enable, decoded.cres_enable, decoded.dbf_disable) == (lmcs_enable, cres_enable,
                                                                                    dbf_disable)


def test_edge_beats_keep_their_boundary_strengths(progress):
    progress("the beats carry the edge fields as given, whatever the bit")
    on = make_picture(64, 32, 1101)
    off = make_picture(64, 32, 1101, dbf_disable=1)
    assert picture_beats(on) == picture_beats(off)


@pytest.mark.parametrize("lmcs_enable, cres_enable", [(0, 0), (1, 0), (1, 1)])
def test_disabled_picture_is_only_reconstructed(lmcs_enable, cres_enable, progress):
    source = make_picture(128, 64, 1102, lmcs_enable=lmcs_enable, cres_enable=cres_enable,
                          dbf_disable=1)
    recon = reconstruct(source)
    final = golden(source)
    filtered = golden(replace(source, dbf_disable=0))
    counts = changed(recon, filtered)
    progress(f"mapping {lmcs_enable}, scaling {cres_enable}: deblocking would change {counts} samples")
    assert all(counts)
    assert planes(final) == planes(recon)

    # check that mapping and scaling still follow bits 0 and 1
    if lmcs_enable:
        lut = inverse_lut(source.tables)
        assert final.luma == [[lut[value] for value in row] for row in source.luma]
    else:
        assert final.luma == source.luma
    plain = reconstruct(replace(source, cres_enable=0))
    assert ((final.cb, final.cr) != (plain.cb, plain.cr)) == bool(cres_enable)


def test_disabled_picture_ignores_every_strength(progress):
    progress("every bS at 2 with the large chroma flag, and still nothing filtered")
    source = make_picture(64, 64, 1103, dbf_disable=1)
    for fields in (source.left, source.top):
        for row in fields:
            row[:] = [field._replace(bs=2, bs_cb=2, bs_cr=2, clarge=1) for field in row]
    recon = reconstruct(source)
    assert planes(deblock(source, recon)) == planes(recon)
    assert expected_edges(source) == set()


def test_machines_leave_every_edge_of_a_disabled_picture(progress):
    state = Machines()
    for index, (width, height) in enumerate(((64, 40), (128, 32), (136, 200), (200, 136))):
        source = make_picture(width, height, 1104 + index, dbf_disable=1)
        run = state.run(source, reconstruct(source))
        problems = compare(source, run, golden(source))
        enabled = Machines().run(replace(source, dbf_disable=0), reconstruct(source))
        progress(f"{width}x{height}: {len(problems)} differences, {len(run.filtered)} edges filtered, "
                 f"{len(enabled.filtered)} with deblocking on")
        assert problems == [] and run.filtered == set() and enabled.filtered
        assert [(s.x, s.y) for s in run.sent] == [(s.x, s.y) for s in enabled.sent]


def test_pictures_after_a_disabled_one_are_deblocked(progress):
    progress("the bit of one picture does not reach the next")
    first = make_picture(128, 128, 1108, dbf_disable=1)
    second = make_picture(64, 64, 1109)
    state = Machines()
    state.run(first, reconstruct(first))
    after = state.run(second, reconstruct(second))
    assert after.sent == Machines().run(second, reconstruct(second)).sent
    assert after.filtered


def test_case_covers_the_disable(progress):
    pictures = cases.dbf_pictures()
    bits = [p.dbf_disable for p in pictures]
    progress(f"dbf_pictures sends the bit as {bits}")
    assert bits[:5] == [1, 1, 0, 1, 0]
    assert {(p.lmcs_enable, p.cres_enable) for p in pictures if p.dbf_disable} >= {(0, 0), (1, 0), (1, 1)}
    assert cases.disable_coverage(pictures) == []

    # the first and the fifth picture differ only in the bit
    assert replace(pictures[0], dbf_disable=0) == pictures[4]


def test_coverage_fails_without_a_disabled_picture(progress):
    progress("a case with the bit at 0 throughout must miss every item")
    pictures = [replace(p, dbf_disable=0) for p in cases.dbf_pictures()]
    assert len(cases.disable_coverage(pictures)) == 7


def test_check_passes_the_case(progress):
    count, problems = check.replay(cases.CASES_DIR / "dbf_pictures", progress)
    assert problems == [] and count == sum(p.wb * p.hb for p in cases.dbf_pictures())


def test_check_fails_when_the_bit_is_ignored(monkeypatch, progress):
    progress("a model that deblocks every picture must fail the replay")
    for module in (picture, machines):
        monkeypatch.setattr(module, "deblocking_fields", lambda source: (source.left, source.top))
    _, problems = check.replay(cases.CASES_DIR / "dbf_pictures", progress)
    progress(problems[0] if problems else "no difference")
    assert problems and "(picture 0," in problems[0]
