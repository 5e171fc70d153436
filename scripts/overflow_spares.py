#!/usr/bin/env python3
"""Distance from each global-route edge over capacity to the nearest spare cell"""

import argparse
import re
import sys

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the router's congestion report; absent when no edge is over")
    parser.add_argument("spares", help="the spare cell list that the final stage writes")
    parser.add_argument("--clearance", type=float, default=5.0, help="least distance in um")
    parser.add_argument("--absent-ok", action="store_true", help="a missing report means no edge over")
    args = parser.parse_args()

    # Read the edges
    edges = []
    try:
        with open(args.report) as handle:
            text = handle.read()
    except FileNotFoundError:
        if not args.absent_ok:
            print(f"overflow_spares: no report {args.report}")
            return 1
        text = ""
    violations = text.count("violation type")
    for match in BOX.finditer(text):
        edges.append(tuple(float(value) for value in match.groups()))
    if len(edges) != violations:
        print(f"overflow_spares: {violations} violations but {len(edges)} boxes in {args.report}")
        return 1

    # Read the spare cells
    spares = []
    with open(args.spares) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                print(f"overflow_spares: unparsed line: {line.rstrip()}")
                return 1
            spares.append((fields[0], float(fields[3]), float(fields[4])))
    if not spares:
        print(f"overflow_spares: no spare cells in {args.spares}")
        return 1

    # Measure each edge against every spare cell's origin
    status = 0
    for lx, ly, ux, uy in edges:
        distance, name = min(
            (max(lx - x, 0, x - ux) + max(ly - y, 0, y - uy), name) for name, x, y in spares)
        verdict = "ok" if distance >= args.clearance else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"overflow_spares: edge {lx:.2f} {ly:.2f} {ux:.2f} {uy:.2f}, nearest spare {name} "
              f"at {distance:.1f} um, {verdict}")
    print(f"overflow_spares: {len(edges)} edges over, {len(spares)} spare cells, "
          f"clearance {args.clearance:.1f} um: {'pass' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
