"""Hold slack of the flow against the sign-off"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

PIN_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((.+)\)$")
LABEL_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                       r"input external delay|output external delay|clock uncertainty|inter-clock uncertainty|"
                       r"clock reconvergence pessimism|library hold time|library removal time)$")
TIME_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$")
HEADER_ROW = re.compile(r"^(Startpoint:|Endpoint:|Path Group:|Path Type:|Corner:|Scene:|\s*\(.*\)$|\s*-+$|\s*$|"
                        r"\s*Delay\s+Time\s+Description$)")

# Parts of a hold path, each signed as it adds to the slack
PARTS = ("launch_clock_wire", "launch_clock_cell", "clock_to_output", "data_wire", "data_cell",
         "capture_clock_wire", "capture_clock_cell", "uncertainty", "crpr", "hold_time")
PART_TITLES = {
    "launch_clock_wire": "launch clock, wires",
    "launch_clock_cell": "launch clock, cells",
    "clock_to_output": "clock to Q/QN",
    "data_wire": "data, wires",
    "data_cell": "data, cells",
    "capture_clock_wire": "capture clock, wires (-)",
    "capture_clock_cell": "capture clock, cells (-)",
    "uncertainty": "uncertainty (-)",
    "crpr": "CRPR (-)",
    "hold_time": "hold time (-)",
}
GROUPS = {
    "clock wires": ("launch_clock_wire", "capture_clock_wire"),
    "clock cells": ("launch_clock_cell", "capture_clock_cell"),
    "clock to Q/QN": ("clock_to_output",),
    "data": ("data_wire", "data_cell"),
    "CRPR": ("crpr",),
    "uncertainty": ("uncertainty",),
    "hold time": ("hold_time",),
}
AGREEMENT_PS = 0.01


def fail(message):
    raise SystemExit(f"compare_hold_offsets: {message}")


def read_signoff_slacks(path):
    """Return {end: (slack in ps, start)} of the hold checks in a sign-off sta.tsv, the worst per end."""
    ends = {}
    finished = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line == "end\n":
                finished = True
                continue
            if not line.startswith("slack\tmin\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7 or not words[2].endswith("hold"):
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                slack = float(words[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack not understood: {line.strip()}")
            end, start = words[5], words[6]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start)
    if not finished:
        fail(f"{path}: no closing 'end' line, so the file is cut short")
    if not ends:
        fail(f"{path}: no hold slack lines")
    return ends


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(lines, where):
    """Take one expanded hold path report apart into the figures of PARTS, in ps."""
    rows = []
    section = 0
    figures = {}
    for line in lines:
        match = PIN_ROW.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            rows.append((section, "pin", float(delay), float(time), pin, cell))
            continue
        match = LABEL_ROW.match(line)
        if match:
            delay, time, label = match.groups()
            if label.startswith("clock ") and label.endswith("edge)") and rows and rows[-1][0] == section:
                section += 1
            rows.append((section, label, float(delay), float(time), "", ""))
            continue
        match = TIME_ROW.match(line)
        if match:
            time, label = match.groups()
            figures.setdefault(label, float(time))
            continue
        match = SLACK_ROW.match(line)
        if match:
            figures["slack"] = float(match.group(1))
            continue
        if HEADER_ROW.match(line):
            match = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
            if match:
                figures[match.group(1).lower()] = match.group(2)
            continue
        fail(f"{where}: line not understood: {line}")
    if "slack" not in figures or "data arrival time" not in figures or "data required time" not in figures:
        fail(f"{where}: path report without slack, arrival or required time")

    launch = [row for row in rows if row[0] == 0]
    capture = [row for row in rows if row[0] == 1]
    start_instance = figures["startpoint"]
    pins = [index for index, row in enumerate(launch) if row[1] == "pin"]
    # The start row is the first data pin: a register's output, or the input port after its external delay.
    start_at = None
    for index in pins:
        row = launch[index]
        if row[5] == "in" and index > 0 and launch[index - 1][1] == "input external delay":
            start_at = index
            break
        if instance_of(row[4]) == start_instance and row[5] != "in" and index > 0 and launch[index - 1][1] == "pin" \
                and instance_of(launch[index - 1][4]) == start_instance:
            start_at = index
            break
    if start_at is None:
        fail(f"{where}: start row of {start_instance} not found")

    def split(part_rows):
        wire = cell = 0.0
        previous = None
        for section, kind, delay, time, pin, cell_name in part_rows:
            if kind != "pin":
                previous = None
                continue
            if previous is not None and instance_of(pin) == instance_of(previous) and "/" in pin:
                cell += delay
            else:
                wire += delay
            previous = pin
        return wire, cell

    launch_arrival = launch[start_at - 1][3]
    parts = {}
    # Clock edge, source latency and any input delay count with the wires
    parts["launch_clock_cell"] = split(launch[:start_at])[1]
    parts["launch_clock_wire"] = launch_arrival - parts["launch_clock_cell"]
    parts["clock_to_output"] = launch[start_at][2]
    parts["data_wire"], parts["data_cell"] = split(launch[start_at + 1:])
    capture_pins = [row for row in capture if row[1] == "pin"]
    if not capture_pins:
        fail(f"{where}: no capture clock path")
    capture_arrival = capture_pins[-1][3]
    cell = split(capture)[1]
    parts["capture_clock_wire"] = -(capture_arrival - cell)
    parts["capture_clock_cell"] = -cell
    labels = {row[1]: row[2] for row in capture if row[1] != "pin"}
    parts["uncertainty"] = -labels.get("clock uncertainty", labels.get("inter-clock uncertainty", 0.0))
    parts["crpr"] = -labels.get("clock reconvergence pessimism", 0.0)
    parts["hold_time"] = -labels.get("library hold time", labels.get("library removal time",
                                      labels.get("output external delay", 0.0)))
    arrival = figures["data arrival time"]
    required = figures["data required time"]
    total = sum(parts.values())
    if abs(total - figures["slack"]) > 0.01 or abs(arrival - required - figures["slack"]) > 0.002:
        fail(f"{where}: parts add up to {total:.3f} ps against a slack of {figures['slack']:.3f} ps")
    return {"slack": figures["slack"], "start": start_instance, "end": figures["endpoint"],
            "launch_arrival": launch_arrival, "capture_arrival": capture_arrival, "parts": parts}


def read_paths(path):
    """Return {end: {kind: path}} from a hold_paths.tcl result."""
    ends = {}
    kind = end = None
    block = []
    finished = False

    def close():
        if kind is not None:
            ends.setdefault(end, {})[kind] = parse_path(block, f"{path}, {kind} path to {end}")

    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            match = re.match(r"^hold_paths: (worst|from) (\S+)$", line)
            if match:
                close()
                kind, end = match.groups()
                block = []
                continue
            match = re.match(r"^hold_paths: end of (\d+) ends$", line)
            if match:
                close()
                kind = None
                finished = int(match.group(1)) == len(ends)
                if not finished:
                    fail(f"{path}: {len(ends)} ends read, the file names {match.group(1)}")
                continue
            if kind is None:
                fail(f"{path}: line outside a path: {line}")
            block.append(line)
    if not finished:
        fail(f"{path}: no closing line, so the file is cut short")
    for end, kinds in ends.items():
        if set(kinds) != {"worst", "from"}:
            fail(f"{path}: {end} lacks a path")
    return ends


def percentile(values, share):
    ordered = sorted(values)
    rank = max(0, math.ceil(share * len(ordered)) - 1)
    return ordered[rank]


def list_endpoints(arguments):
    ends = read_signoff_slacks(arguments.signoff_tsv)
    if arguments.ends:
        ends = {end: value for end, value in ends.items() if fnmatch.fnmatchcase(end, arguments.ends)}
        if not ends:
            fail(f"{arguments.signoff_tsv}: no hold end matches {arguments.ends}")
    count = arguments.count if arguments.count > 0 else len(ends)
    worst = sorted(ends.items(), key=lambda item: (item[1][0], item[0]))[:count]
    if len(worst) < count:
        fail(f"{arguments.signoff_tsv}: only {len(worst)} hold ends")
    with open(arguments.output, "w") as file:
        for end, (slack, start) in worst:
            file.write(f"{end}\t{start}\t{slack:.3f}\n")
    print(f"compare_hold_offsets: {len(worst)} worst hold ends of {arguments.signoff_tsv} "
          f"({worst[0][1][0]:+.3f} to {worst[-1][1][0]:+.3f} ps) written to {arguments.output}")


def compare(arguments):
    listed = []
    with open(arguments.endpoints) as file:
        for number, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                fail(f"{arguments.endpoints}:{number}: line not understood: {line.strip()}")
            listed.append(words[0])
    signoff = read_signoff_slacks(arguments.signoff_tsv)
    flow = read_paths(arguments.flow_paths)
    timer = read_paths(arguments.timer_paths) if arguments.timer_paths else None
    label = arguments.label
    for side, paths in (("flow", flow), ("timer", timer)):
        if paths is None:
            continue
        missing = [end for end in listed if end not in paths]
        extra = [end for end in paths if end not in listed]
        if missing or extra:
            fail(f"{side} side: {len(missing)} listed ends missing (first {missing[:1]}), {len(extra)} not listed")
    for end in listed:
        if end not in signoff:
            fail(f"sign-off side: {end} missing from {arguments.signoff_tsv}")

    rows = []
    for end in listed:
        signoff_slack, signoff_start = signoff[end]
        row = {"end": end, "signoff": signoff_slack, "flow": flow[end]["worst"]["slack"],
               "flow_start": flow[end]["worst"]["start"], "signoff_start": instance_of(signoff_start)}
        row["offset"] = row["flow"] - row["signoff"]
        if timer:
            row["timer"] = timer[end]["worst"]["slack"]
            row["parts"] = {name: flow[end]["from"]["parts"][name] - timer[end]["from"]["parts"][name] for name in PARTS}
            row["same_path_offset"] = flow[end]["from"]["slack"] - timer[end]["from"]["slack"]
        rows.append(row)

    offsets = [row["offset"] for row in rows]
    optimistic = [value for value in offsets if value > 0]
    summary = (f"{label}: {len(rows)} ends, offset flow less sign-off: worst {max(offsets):+.3f} ps, "
               f"p99 {percentile(offsets, 0.99):+.3f} ps, mean {sum(offsets) / len(offsets):+.3f} ps, "
               f"{len(optimistic)} ends read more optimistic by the flow "
               f"({sum(1 for value in offsets if value > 0.5)} by more than 0.5 ps)")
    print(summary)
    print(f"{label}: sign-off worst {min(row['signoff'] for row in rows):+.3f} ps, "
          f"flow on the same ends worst {min(row['flow'] for row in rows):+.3f} ps")
    starts_apart = sum(1 for row in rows if row["flow_start"] != row["signoff_start"])
    print(f"{label}: {starts_apart} ends whose worst path starts elsewhere in the flow")

    if timer:
        gaps = [row["timer"] - row["signoff"] for row in rows]
        worst_gap = max(gaps, key=abs)
        print(f"{label}: OpenROAD with the sign-off's SPEF against sta.tsv: largest difference {worst_gap:+.4f} ps "
              f"over {len(gaps)} ends ({sum(1 for gap in gaps if abs(gap) > AGREEMENT_PS)} beyond {AGREEMENT_PS} ps)")
        if abs(worst_gap) > arguments.agreement:
            fail(f"{label}: OpenROAD's reading differs from the sign-off's by {worst_gap:+.4f} ps, "
                 f"more than {arguments.agreement} ps, so its parts do not stand for the sign-off's")
        means = {name: sum(row["parts"][name] for row in rows) / len(rows) for name in PARTS}
        print(f"{label}: mean offset by part, same path in both timers (ps):")
        for name in PARTS:
            print(f"  {PART_TITLES[name]:<28} {means[name]:+8.3f}")
        print(f"  {'total':<28} {sum(means.values()):+8.3f}")
        for row in rows:
            row["groups"] = {group: sum(row["parts"][name] for name in names) for group, names in GROUPS.items()}
        print(f"{label}: mean offset by group (ps), and the ends on which each group carries the most:")
        for group in GROUPS:
            carried = sum(1 for row in rows if max(row["groups"], key=lambda name: row["groups"][name]) == group)
            print(f"  {group:<28} {sum(row['groups'][group] for row in rows) / len(rows):+8.3f} {carried:>5}")
        print(f"{label}: ten largest offsets by group (ps):")
        print("  " + " ".join(f"{title:>8}" for title in ("flow", "sign-off", "offset")) + "  "
              + " ".join(f"{group:>13}" for group in GROUPS) + "  end")
        for row in sorted(rows, key=lambda row: -row["offset"])[:10]:
            print("  " + " ".join(f"{row[name]:+8.3f}" for name in ("flow", "signoff", "offset")) + "  "
                  + " ".join(f"{row['groups'][group]:+13.3f}" for group in GROUPS) + f"  {row['end']}")

    if arguments.by_instance:
        print(f"{label}: offset by end instance (ps): ends, worst, p99, mean, least; sign-off worst, flow worst")
        instances = {}
        for row in rows:
            instances.setdefault(instance_of(row["end"]), []).append(row)
        for instance, group in sorted(instances.items(), key=lambda item: -max(row["offset"] for row in item[1])):
            values = [row["offset"] for row in group]
            print(f"  {instance:<40} {len(group):>5} {max(values):+8.3f} {percentile(values, 0.99):+8.3f} "
                  f"{sum(values) / len(values):+8.3f} {min(values):+8.3f}  "
                  f"{min(row['signoff'] for row in group):+8.3f} {min(row['flow'] for row in group):+8.3f}")

    if arguments.table:
        with open(arguments.table, "w") as file:
            columns = ["end", "signoff", "flow", "offset"] + (["timer"] + list(PARTS) if timer else [])
            file.write("\t".join(columns) + "\n")
            for row in rows:
                values = [row["end"]] + [f"{row[name]:.3f}" for name in ("signoff", "flow", "offset")]
                if timer:
                    values += [f"{row['timer']:.3f}"] + [f"{row['parts'][name]:.3f}" for name in PARTS]
                file.write("\t".join(values) + "\n")
        print(f"{label}: table written to {arguments.table}")


parser = argparse.ArgumentParser(description="Compare the flow's extracted hold slack with the sign-off's, end by end.")
commands = parser.add_subparsers(dest="command", required=True)
endpoints = commands.add_parser("endpoints", help="list the sign-off's worst hold ends")
endpoints.add_argument("signoff_tsv", type=Path)
endpoints.add_argument("output", type=Path)
endpoints.add_argument("--count", type=int, default=200, help="how many of the worst ends, 0 for all")
endpoints.add_argument("--ends", help="only the ends that match this pattern, such as '*u_macro/*'")
comparison = commands.add_parser("compare", help="compare the listed ends")
comparison.add_argument("label")
comparison.add_argument("endpoints", type=Path)
comparison.add_argument("signoff_tsv", type=Path)
comparison.add_argument("flow_paths", type=Path)
comparison.add_argument("--timer-paths", type=Path, help="the same ends timed in OpenROAD with the sign-off's SPEF")
comparison.add_argument("--agreement", type=float, default=0.05, help="largest difference allowed from sta.tsv, ps")
comparison.add_argument("--table", type=Path)
comparison.add_argument("--by-instance", action="store_true", help="summarize the offsets of each end instance")
arguments = parser.parse_args()
try:
    list_endpoints(arguments) if arguments.command == "endpoints" else compare(arguments)
except OSError as error:
    fail(str(error))
sys.exit(0)
