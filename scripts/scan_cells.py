#!/usr/bin/env python3
"""Cell models for a gate-level netlist"""

import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^`endif\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--own", nargs="*", default=[], help="project models that take precedence")
    args = parser.parse_args()

    # List the masters of the netlist
    with open(args.netlist) as handle:
        netlist = handle.read()
    defined = set(re.findall(r"^module\s+(\w+)", netlist, re.M))
    masters = sorted(set(INSTANCE.findall(netlist)) - defined - {"module", "input", "output", "wire", "assign"})
    print(f"scan_cells: {len(masters)} masters in {args.netlist}")

    # Collect the project's own models
    own = set()
    for path in args.own:
        with open(path) as handle:
            own.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))

    # Collect the kit's models, which exist for the R flavour only
    kit = {}
    primitives = {}
    paths = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*.v")))
    paths.append(os.path.join(args.models, "empty.v"))
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in PRIMITIVE.finditer(text):
            primitives.setdefault(block.group(0).split()[1], block.group(0))
        for block in MODULE.finditer(text):
            kit.setdefault(block.group(1), block.group(0))
    if not kit:
        sys.exit(f"scan_cells: no models in {args.models}")

    # Take each master from the project or, renamed from R, from the kit
    missing = []
    chosen = []
    for master in masters:
        if master in own:
            continue
        match = FLAVOUR.match(master)
        source = f"{match.group(1)}_R" if match else master
        if source not in kit:
            missing.append(master)
            continue
        chosen.append(re.sub(rf"^module\s+{source}\b", f"module {master}", kit[source], count=1))
    if missing:
        sys.exit(f"scan_cells: no model for {' '.join(missing)}")

    # Write the primitives once, then the cells
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for block in primitives.values():
            handle.write(block + "\n\n")
        for block in chosen:
            handle.write("`celldefine\n" + block + "\n`endcelldefine\n\n")
    print(f"scan_cells: {len(chosen)} kit models and {len(masters) - len(chosen)} project models, written to {args.output}")


if __name__ == "__main__":
    main()
