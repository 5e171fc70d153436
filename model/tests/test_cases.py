# Committed case files

import filecmp
import shutil
from collections import Counter

import pytest

from model import cases, check, lmcs, picture
from model.beats import META_WORDS, read_hex

FILES = {"meta.hex": 8, "rec.hex": 96, "edge.hex": 16, "out.hex": 64}


def test_case_files_are_well_formed(progress):
    total = 0
    for name, _, _ in cases.CASES:
        folder = cases.CASES_DIR / name
        progress(f"{name}: line widths and block counts")
        lines = {}
        for file_name, digits in FILES.items():
            path = folder / file_name
            text = path.read_text().splitlines()
            assert text and all(len(line) == digits for line in text), f"{path} has a line of the wrong width"
            lines[file_name] = text
            total += path.stat().st_size
        meta = [int(line, 16) for line in lines["meta.hex"]]
        assert len(meta) == 1 + META_WORDS * meta[0]
        blocks = sum(meta[META_WORDS * (k + 1)] for k in range(meta[0]))
        assert len(lines["rec.hex"]) == len(lines["edge.hex"]) == len(lines["out.hex"]) == blocks
    progress(f"all cases: {total / 2 ** 20:.1f} MiB")
    assert total < 40 * 2 ** 20


def test_cases_regenerate_exactly(tmp_path, progress):
    progress("regenerating every case, about half a minute")
    assert cases.main(["--out", str(tmp_path)]) == 0
    names = [name for name, _, _ in cases.CASES]
    for name in names:
        match, mismatch, errors = filecmp.cmpfiles(cases.CASES_DIR / name, tmp_path / name, list(FILES),
                                                   shallow=False)
        progress(f"{name}: {len(match)} of {len(FILES)} files equal")
        assert mismatch == [] and errors == []
    assert filecmp.cmp(cases.CASES_DIR / "README.rst", tmp_path / "README.rst", shallow=False)


def test_check_passes_a_committed_case(progress):
    count, problems = check.replay(cases.CASES_DIR / "resets", progress)
    assert problems == [] and count == 2628


def test_check_fails_on_a_changed_beat(tmp_path, progress):
    progress("flipping one luma bit of out.hex must fail the replay")
    folder = tmp_path / "resets"
    shutil.copytree(cases.CASES_DIR / "resets", folder)
    words = read_hex(folder / "out.hex")
    words[700] ^= 1 << 53
    (folder / "out.hex").write_text("".join(f"{word:064x}\n" for word in words))
    _, problems = check.replay(folder, progress)
    assert problems and "out beat 700 (picture 1, beat 188): Y[5]" in problems[0]
    assert check.main([str(folder)]) == 1


def test_check_fails_on_a_missing_file(tmp_path, progress):
    progress("a case without edge.hex must fail the replay")
    folder = tmp_path / "resets"
    shutil.copytree(cases.CASES_DIR / "resets", folder)
    (folder / "edge.hex").unlink()
    assert check.main([str(folder)]) == 1


def piece_fifteen(value, tables):
    for i in range(tables.min_bin, tables.max_bin + 1):
        if value < tables.pivot[i + 1]:
            return i
    return lmcs.BINS - 1


@pytest.mark.parametrize("name, module", [("workload", lmcs), ("workload", picture), ("scale", picture)])
def test_check_fails_with_piece_fifteen(name, module, monkeypatch, progress):
    where = "inverse mapping" if module is lmcs else "chroma scale"
    progress(f"{name}: piece 15 past the last bin in the {where} must fail the replay")
    monkeypatch.setattr(module, "piece_index", piece_fifteen)
    _, problems = check.replay(cases.CASES_DIR / name, progress)
    progress(problems[0] if problems else "no difference")
    assert problems


def test_scale_coverage_fails_on_the_chroma_segment_picture(progress):
    progress("the 2-line chroma picture alone must miss the full-range words and the lower chroma clips")
    pictures = [cases.chroma_segment_picture()]
    stats = Counter()
    picture.golden(pictures[0], stats)
    missing = cases.scale_coverage(pictures, stats)
    progress(f"{len(missing)} items missing")
    assert "every lane in every piece with bit 15 of INV_SCALE set" in missing
    assert "luma below LMCS_PIVOT[min_bin]" in missing
    assert "chroma lower clip ver Cr strong odd" in missing
