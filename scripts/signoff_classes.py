# Worst sign-off slack by path class

import argparse
import sys
from collections import defaultdict

AXI_PORTS = ("axi_", "scan_in[15]", "scan_out[15]")
CLASSES = ("crossing", "port", "stall", "sram_read", "sram_write", "axi", "lmcs", "chroma",
           "luma_filter", "chroma_filter", "decision", "other")


def fail(message):
    print(f"signoff classes: FAIL {message}")
    sys.exit(1)


def is_port(name):
    return "/" not in name


def in_axi_domain(name):
    if is_port(name):
        return name.startswith(AXI_PORTS) and name != "axi_clk"
    return name.startswith("u_axi_regs.")


# Give the class of a path from its end and start pins, in the order of the flow's timing classes
def class_of(end, start):
    if in_axi_domain(end) != in_axi_domain(start):
        return "crossing"
    if is_port(end) or is_port(start):
        return "port"
    if start.startswith("u_stall.stall_q"):
        return "stall"
    if "u_macro/" in start:
        return "sram_read"
    if "u_macro/" in end:
        return "sram_write"
    for prefix, name in (("u_axi_regs.", "axi"), ("u_lmcs.", "lmcs"), ("u_chroma.", "chroma")):
        if end.startswith(prefix):
            return name
    if end.startswith(("u_vpass.", "u_hpass.")):
        if ".u_luma_filter." in end:
            return "luma_filter"
        if ".u_chroma_filter." in end:
            return "chroma_filter"
        return "decision"
    return "other"


# Read the endpoint slacks of one mode and corner from the sign-off's timing table
def read_slacks(path):
    worst = {"setup": defaultdict(lambda: (float("inf"), "")), "hold": defaultdict(lambda: (float("inf"), ""))}
    count = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7 or words[2] not in ("setup", "hold", "output setup", "output hold"):
            fail(f"{path}: unread slack line: {line}")
        check, slack, end, start = words[2].split()[-1], float(words[4]) * 1000.0, words[5], words[6]
        name = class_of(end, start)
        if slack < worst[check][name][0]:
            worst[check][name] = (slack, f"{start} -> {end}")
        count += 1
    if not count:
        fail(f"{path} holds no slack line")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the sign-off's timing folder, holding MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            worst, count = read_slacks(f"{args.timing}/{mode}/{corner}/sta.tsv")
            print(f"{mode} {corner}: {count} endpoint slacks")
            print(f"{'class':14s} {'setup ps':>9s} {'hold ps':>9s}  worst setup path")
            for name in CLASSES:
                setup = worst["setup"].get(name)
                hold = worst["hold"].get(name)
                if not setup and not hold:
                    continue
                setup_text = f"{setup[0]:9.1f}" if setup else f"{'-':>9s}"
                hold_text = f"{hold[0]:9.1f}" if hold else f"{'-':>9s}"
                print(f"{name:14s} {setup_text} {hold_text}  {setup[1] if setup else ''}")
            print()


if __name__ == "__main__":
    main()
