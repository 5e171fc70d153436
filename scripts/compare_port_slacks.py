"""Port slacks of two timers"""

import argparse
import math

CHECKS = ("setup", "hold")


def to_float(text):
    value = math.inf if text.upper() == "INF" else float(text)
    return math.inf if abs(value) > 1e20 else value


def read_slacks(path):
    """Return {port: (direction, setup slack, hold slack, timed)} from a port_slacks.tcl result."""
    ports = {}
    with open(path) as file:
        for line in file:
            words = line.replace("{", "").replace("}", "").split()
            if not words:
                continue
            if len(words) != 5:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            name, direction, setup, hold, timed = words
            ports[name] = (direction, to_float(setup), to_float(hold), timed)
    return ports


parser = argparse.ArgumentParser(description="Compare the port slacks that two timers give under one SDC.")
parser.add_argument("first_label")
parser.add_argument("first_file")
parser.add_argument("second_label")
parser.add_argument("second_file")
parser.add_argument("--rows", type=int, default=10, help="largest differences to list")
arguments = parser.parse_args()
first_label, second_label = arguments.first_label, arguments.second_label
first = read_slacks(arguments.first_file)
second = read_slacks(arguments.second_file)
print(f"compare_port_slacks: {first_label} from {arguments.first_file}")
print(f"compare_port_slacks: {second_label} from {arguments.second_file}")
if set(first) != set(second):
    raise SystemExit("compare_port_slacks: the two files list different ports")

# Compare every figure that both timers give on a timed path, and keep the others apart
worst = {}
differences = []
one_sided = []
clocks = []
for port in sorted(first):
    direction, *first_slacks, first_timed = first[port]
    _, *second_slacks, second_timed = second[port]
    if "clock" in (first_timed, second_timed):
        clocks.append((port, first_slacks[0], second_slacks[0]))
        continue
    for check, mine, theirs in zip(CHECKS, first_slacks, second_slacks):
        if math.isinf(mine) and math.isinf(theirs):
            continue
        if math.isinf(mine) or math.isinf(theirs) or "none" in (first_timed, second_timed):
            one_sided.append((port, direction, check, mine, theirs, first_timed, second_timed))
            continue
        figure = f"{direction} {check}"
        entry = worst.setdefault(figure, [0, (math.inf, "-"), (math.inf, "-"), (0.0, "-")])
        entry[0] += 1
        entry[1] = min(entry[1], (mine, port))
        entry[2] = min(entry[2], (theirs, port))
        if abs(theirs - mine) > abs(entry[3][0]):
            entry[3] = (theirs - mine, port)
        differences.append((theirs - mine, port, figure, mine, theirs))

# Worst port of each figure in each timer
print()
print(f"{'figure':<14} {'ports':>6} {first_label + ' (ps)':>16}  {'port':<16} {second_label + ' (ps)':>16}  "
      f"{'port':<16} {'largest difference (ps)':>24}  port")
for figure in ("input setup", "input hold", "output setup", "output hold"):
    if figure not in worst:
        continue
    count, (mine, my_port), (theirs, their_port), (gap, gap_port) = worst[figure]
    print(f"{figure:<14} {count:>6} {mine:>16.2f}  {my_port:<16} {theirs:>16.2f}  {their_port:<16} "
          f"{gap:>24.2f}  {gap_port}")

# Worst path of each clock, which the timers give as the clock port's slack
print()
for port, mine, theirs in clocks:
    print(f"clock {port}: worst setup slack {mine:.2f} ps in {first_label}, {theirs:.2f} ps in {second_label}")

# Largest differences, second timer less first
print()
print(f"largest differences, {second_label} less {first_label}:")
differences.sort(key=lambda row: -abs(row[0]))
for gap, port, figure, mine, theirs in differences[:arguments.rows]:
    print(f"  {port:<16} {figure:<13} {mine:>9.2f} {theirs:>9.2f} {gap:>+8.2f}")
more_pessimistic = sum(1 for row in differences if row[0] > 0.5)
less_pessimistic = sum(1 for row in differences if row[0] < -0.5)
print(f"  {more_pessimistic} figures more than 0.5 ps worse in {first_label}, "
      f"{less_pessimistic} more than 0.5 ps worse in {second_label}")

# Figures that only one timer gives, and whether either finds a path there
if one_sided:
    print()
    print("figures that only one timer gives, or that stand on no timed path:")
    for port, direction, check, mine, theirs, first_timed, second_timed in one_sided:
        paths = {first_timed, second_timed}
        note = "no timed path in either" if paths == {"none"} else f"paths: {first_timed}, {second_timed}"
        print(f"  {port:<16} {direction:<6} {check:<5} {mine:>9.2f} {theirs:>9.2f}  {note}")

gap, port, figure = (differences[0][0], differences[0][1], differences[0][2]) if differences else (0.0, "-", "-")
print()
print(f"compare_port_slacks: {len(differences)} figures in both, largest difference {gap:+.2f} ps at {port} "
      f"({figure}), {len(one_sided)} figures in one timer only or on no path")
