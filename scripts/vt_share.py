"""Threshold flavours of each stage's cells"""

import argparse
import gzip
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FILLERS = ("FILLER", "FILLERxp5", "DECAP")
NETLIST_CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(")

# Groups of cells by instance name, first match wins; the rest are the netlist's own cells
# or the resizer's buffers without a telling name.
GROUPS = (
    ("tap", re.compile(r"^(PHY_EDGE|TAP_)")),
    ("hold buffer", re.compile(r"^hold")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_repeater|delaybuf|clone)")),
    ("scan_en tree", re.compile(r"^scan_en")),
    ("repair buffer", re.compile(r"^(rebuffer|split|wire|max_|place|input|output|load_slew|gate|buffer|sink)")),
)


def fail(message):
    raise SystemExit(f"vt_share: {message}")


def read_sizes(lef_files):
    """Return {master: area in um2} from LEF files."""
    sizes = {}
    for path in lef_files:
        opener = gzip.open if path.suffix == ".gz" else open
        master = None
        with opener(path, "rt") as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
    if not sizes:
        fail("no cell sizes read from the LEF files")
    return sizes


def clean_name(name):
    return name.lstrip("\\").replace("\\", "")


def read_def(path):
    """Return {instance: master} of a DEF's COMPONENTS section."""
    cells = {}
    declared = None
    inside = False
    pending = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                fail(f"{path}:{number}: component not understood")
            cells[clean_name(words[1])] = words[2]
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(cells) != declared:
        fail(f"{path}: {len(cells)} components read where the section declares {declared}")
    return cells


def read_netlist(path):
    """Return {instance: master} of the kit's cells in a flat Verilog netlist."""
    cells = {}
    with open(path) as file:
        for line in file:
            match = NETLIST_CELL.match(line)
            if match:
                cells[clean_name(match.group(2))] = match.group(1)
    if not cells:
        fail(f"{path}: no cells of the kit found")
    return cells


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    return "other"


def counted(cells):
    """Cells that carry a threshold flavour, less fill, as the floorplan check counts them."""
    return {name: master for name, master in cells.items()
            if FLAVOUR.search(master) and not master.startswith(FILLERS)}


def flavour_of(master):
    return FLAVOUR_NAMES[FLAVOUR.search(master).group(1)]


def summary(cells, sizes):
    counts = {flavour: [0, 0.0] for flavour in FLAVOUR_NAMES.values()}
    for master in cells.values():
        if master not in sizes:
            fail(f"no LEF size for {master}")
        entry = counts[flavour_of(master)]
        entry[0] += 1
        entry[1] += sizes[master]
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count each stage's cells by threshold flavour.")
    parser.add_argument("stages", nargs="+", help="NAME=FILE, a DEF or a Verilog netlist, in flow order")
    parser.add_argument("--lef", nargs="+", type=Path, required=True, help="the cell LEFs")
    parser.add_argument("--label", default="")
    parser.add_argument("--changes", type=Path, help="write each stage's SLVT cells gained, by group, to this file")
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lef)
    label = f"{arguments.label}: " if arguments.label else ""

    print(f"{label}stage       cells   SLVT  share  SLVT um2   LVT  RVT  | SLVT gained: new / resized; lost")
    previous = None
    changes = []
    for stage in arguments.stages:
        if "=" not in stage:
            fail(f"{stage}: give a stage as NAME=FILE")
        name, file = stage.split("=", 1)
        path = Path(file)
        cells = counted(read_def(path) if path.suffix == ".def" else read_netlist(path))
        counts = summary(cells, sizes)
        total = sum(entry[0] for entry in counts.values())
        slvt, slvt_area = counts["SLVT"]
        line = (f"{label}{name:<10} {total:>7} {slvt:>6} {100.0 * slvt / total:5.1f}% {slvt_area:9.1f} "
                f"{counts['LVT'][0]:>6} {counts['RVT'][0]:>6}")
        if previous is not None:
            new = [cell for cell, master in cells.items() if flavour_of(master) == "SLVT" and cell not in previous]
            resized = [cell for cell, master in cells.items() if flavour_of(master) == "SLVT" and cell in previous
                       and flavour_of(previous[cell]) != "SLVT"]
            lost = [cell for cell, master in previous.items() if flavour_of(master) == "SLVT"
                    and (cell not in cells or flavour_of(cells[cell]) != "SLVT")]
            line += f"  | {len(new):>6} / {len(resized):>6}; {len(lost):>6}"
            for kind, names in (("new", new), ("resized", resized), ("lost", lost)):
                groups = {}
                for cell in names:
                    master = cells[cell] if cell in cells else previous[cell]
                    key = (group_of(cell), re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", "", master))
                    groups[key] = groups.get(key, 0) + 1
                for (group, function), count in sorted(groups.items(), key=lambda item: -item[1]):
                    changes.append(f"{name}\t{kind}\t{group}\t{function}\t{count}")
        print(line)
        previous = cells

    if arguments.changes:
        with open(arguments.changes, "w") as file:
            file.write("stage\tkind\tgroup\tfunction\tcells\n")
            file.write("".join(change + "\n" for change in changes))
        print(f"{label}changes written to {arguments.changes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
