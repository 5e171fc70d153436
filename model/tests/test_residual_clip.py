# Chroma residual clip

import pytest

from model import cases, check, picture
from model.beats import picture_beats, register_words
from model.lmcs import scale_residual
from model.picture import golden, reconstruct
from model.stimulus import make_picture


def unclipped(residual, scale):
    magnitude = (abs(residual) * scale + 1024) >> 11
    return -magnitude if residual < 0 else magnitude


def test_clip_limits(progress):
    progress("residuals past -1024 and 1023 scale as the limits")
    for scale in (0, 1, 1024, 2000, 2047, 2048, 4095, 65535):
        for residual in (-32768, -1500, -1026, -1025):
            assert scale_residual(residual, scale) == scale_residual(-1024, scale)
        for residual in (1024, 1025, 1500, 32767):
            assert scale_residual(residual, scale) == scale_residual(1023, scale)
        for residual in (-1024, -1023, -1, 0, 1, 1022, 1023):
            assert scale_residual(residual, scale) == unclipped(residual, scale)

    # (1024 * 2000 + 1024) >> 11 = 1000 and (1023 * 2000 + 1024) >> 11 = 999
    progress("known values at scales 0, 2000, 2048 and 65535")
    assert scale_residual(-1025, 2000) == -1000 and unclipped(-1025, 2000) == -1001
    assert scale_residual(1024, 2000) == 999 and unclipped(1024, 2000) == 1000
    assert scale_residual(32767, 2048) == 1023 and scale_residual(-32768, 2048) == -1024
    assert scale_residual(-32768, 65535) == -32768 and scale_residual(32767, 0) == 0


def test_example_picture(progress):
    # (1024 * 1024 + 1024) >> 11 = 512, so 600 - 512 = 88 and 100 + 512 = 612
    progress("CbP 600, CbR -1500, CrP 100, CrR 1500 at scale 1024 give Cb 88 and Cr 612")
    source = cases.residual_clip_example()
    words = register_words(source)
    assert words[0] == 0x6 and words[3] == 0xF0
    assert words[4:21] == [64 * i for i in range(17)] and words[37:53] == [1024] * 16
    rec, _ = picture_beats(source)
    assert all(beat >> 369 & 1 for beat in rec)
    final = golden(source)
    assert {value for row in final.cb for value in row} == {88}
    assert {value for row in final.cr for value in row} == {612}

    progress("without the clip the same picture gives Cb 0 and Cr 850")
    old = cases.unclipped_reconstruction(source, reconstruct(source))
    assert {value for row in old.cb for value in row} == {0}
    assert {value for row in old.cr for value in row} == {850}


def test_case_covers_the_clip(progress):
    progress("scale: scaled residuals past both limits under every scale band, changed output")
    assert cases.clip_coverage(cases.residual_clip_pictures()) == []


def test_coverage_fails_without_large_residuals(progress):
    progress("residuals kept inside -1023 to 1023 must miss every item")
    pictures = [make_picture(128, 64, 1210)]
    for plane in (pictures[0].cb_res, pictures[0].cr_res):
        for row in plane:
            row[:] = [max(-1023, min(1023, value)) for value in row]
    missing = cases.clip_coverage(pictures)
    progress(f"{len(missing)} items missing")
    assert "cb output" in missing and "residual -32768 at scale below" in missing


@pytest.mark.parametrize("name", ["scale", "workload"])
def test_check_fails_without_the_clip(name, monkeypatch, progress):
    progress(f"{name}: a model that scales the whole residual must fail the replay")
    monkeypatch.setattr(picture, "scale_residual", unclipped)
    _, problems = check.replay(cases.CASES_DIR / name, progress)
    progress(problems[0] if problems else "no difference")
    assert problems
