# Replay of a case against the model

import argparse
import sys
from pathlib import Path

from .beats import META_WORDS, decode_pictures, read_hex
from .cases import CASES_DIR, run_pictures
from .machines import MachineError
from .picture import IllegalStream

OUT_FIELDS = ([(f"Y[{i}]", 10 * i, 10) for i in range(16)]
              + [(f"Cb[{j}]", 160 + 10 * j, 10) for j in range(4)]
              + [(f"Cr[{j}]", 200 + 10 * j, 10) for j in range(4)]
              + [("pstart", 240, 1), ("pend", 241, 1), ("reserved", 242, 14)])


def first_difference(file_word, model_word):
    for name, low, width in OUT_FIELDS:
        mask = (1 << width) - 1
        if file_word >> low & mask != model_word >> low & mask:
            return (f"{name} is {file_word >> low & mask:#x} in out.hex, "
                    f"{model_word >> low & mask:#x} in the model")
    return "no field differs"


def picture_of(index, meta):
    """Picture number and beat within it for output beat index."""
    start = 0
    for number in range(meta[0]):
        blocks = meta[META_WORDS * (number + 1)]
        if index < start + blocks:
            return number, index - start
        start += blocks
    return meta[0], index - start


def replay(directory, progress=print):
    files = {name: directory / f"{name}.hex" for name in ("meta", "rec", "edge", "out")}
    for path in files.values():
        if not path.is_file():
            raise FileNotFoundError(f"{path} is missing")
    meta = read_hex(files["meta"])
    pictures = decode_pictures(meta, read_hex(files["rec"]), read_hex(files["edge"]))
    progress(f"{directory.name}: {len(pictures)} pictures")
    _, _, out, _ = run_pictures(pictures, progress=progress)
    expected = read_hex(files["out"])
    problems = []
    for index, (got, want) in enumerate(zip(out, expected)):
        if got != want:
            number, beat = picture_of(index, meta)
            difference = first_difference(want, got)
            problems.append(f"out beat {index} (picture {number}, beat {beat}): {difference}")
            break
    if len(out) != len(expected):
        problems.append(f"out.hex has {len(expected)} beats, the model sends {len(out)}")
    return len(out), problems


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check")
    parser.add_argument("case", help="case name under tests/cases, or a case folder")
    args = parser.parse_args(argv)
    directory = Path(args.case)
    if not directory.is_dir():
        directory = CASES_DIR / args.case
    try:
        count, problems = replay(directory)
    except (OSError, ValueError, IllegalStream, MachineError) as error:
        print(f"CHECK FAIL {args.case}: {error}")
        return 1
    for problem in problems:
        print(problem)
    if problems:
        print(f"CHECK FAIL {args.case}")
        return 1
    print(f"CHECK PASS {args.case}: {count} output beats match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
