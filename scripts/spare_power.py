#!/usr/bin/env python3
"""Power of the spare cells in the sign-off's per-instance power table"""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_g\d+_([a-z0-9]+)_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    args = parser.parse_args()

    # Sum the spare cells by kind, and the whole block
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = 0.0
    with open(args.instances) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"spare_power: unexpected header in {args.instances}: {header}")
            return 1
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                print(f"spare_power: unparsed line: {line.rstrip()}")
                return 1
            values = [float(value) for value in fields[2:]]
            total += values[3]
            match = SPARE.match(fields[0])
            if match:
                entry = kinds[match.group(1)]
                entry[0] += 1
                for index, value in enumerate(values):
                    entry[index + 1] += value
    if not kinds:
        print(f"spare_power: no spare cell in {args.instances}")
        return 1

    # Report in microwatts
    print(f"{'kind':8} {'cells':>6} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  (uW)")
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for kind in sorted(kinds):
        entry = kinds[kind]
        sums = [a + b for a, b in zip(sums, entry)]
        print(f"{kind:8} {entry[0]:6d} " + " ".join(f"{value * 1e6:10.2f}" for value in entry[1:]))
    print(f"{'spare':8} {sums[0]:6d} " + " ".join(f"{value * 1e6:10.2f}" for value in sums[1:]))
    print(f"spare_power: {sums[0]} spare cells draw {sums[4] * 1e3:.3f} mW of the block's {total * 1e3:.1f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
