#!/usr/bin/env python3
# Edit table of a metal-only change

import argparse
import re
import sys


OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}


def fail(message):
    print(f"eco edit table: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    arguments = parser.parse_args()

    # Read the spare cells and the nets that the list connects them to
    functions = {}
    pins = {}
    try:
        lines = open(arguments.edits).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.edits}: {error}")
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "spare":
            functions[words[1]] = " ".join(words[2:])
        elif words[0] == "connect" and words[1].startswith("spare_"):
            pins.setdefault(words[1], []).append((words[2], words[3]))
    if not functions:
        fail(f"no spare line in {arguments.edits}")

    # Read the places of the components and the members of the nets
    places = {}
    members = {}
    wanted = {net for connections in pins.values() for _, net in connections}
    section = None
    statement = ""
    try:
        handle = open(arguments.def_file)
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    with handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and not match.group(2).startswith("fakeram"):
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)", statement)
                name = match.group(1).replace("\\", "") if match else ""
                if name in wanted:
                    head = statement.split("+")[0]
                    members[name] = [(m.replace("\\", ""), pin) for m, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                statement = ""
    units = 1000.0

    # Give each spare cell its group and its longest connection: to the driver of each input
    # and to each load of its output, from cell origin to cell origin; SRAM pins are left out
    print(".. list-table::\n   :header-rows: 1\n\n   * - Spare cell\n     - Group\n     - Function\n     - Longest connection")
    for name, function in functions.items():
        if name not in places:
            fail(f"{name} is not in {arguments.def_file}")
        x, y = places[name]
        longest = 0.0
        for pin, net in pins.get(name, []):
            if net not in members:
                fail(f"net {net} of {name} is not in {arguments.def_file}")
            output = pin in OUTPUTS
            for member, member_pin in members[net]:
                if member == name or member not in places or (member_pin in OUTPUTS) == output:
                    continue
                mx, my = places[member]
                longest = max(longest, (abs(mx - x) + abs(my - y)) / units)
        group = re.match(r"spare_g(\d+)_", name).group(1)
        print(f"   * - ``{name}``\n     - {int(group)}\n     - {function}\n     - {longest:.1f} um")


if __name__ == "__main__":
    main()
