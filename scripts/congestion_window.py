"""Routing tracks and their users around the macro pin edges."""

import argparse
import collections
import json
import math
import re
import sys

GCELL = 0.57
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
HORIZONTAL = {"M2", "M4", "M6"}
MACRO_OBSTRUCTED = {"M1", "M2", "M3", "M4"}
# Only the band of the north row is read, from this far below it
BAND_MARGIN = 10.0
CLASSES = ("clock", "scan_en tree", "macro pins", "hold buffers", "other signals")

parser = argparse.ArgumentParser()
parser.add_argument("def_path", help="DEF of the stage: routed wires, or the netlist behind --guides")
parser.add_argument("--guides", help="global-route guides of the same netlist")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--route-script", default="flow/route.tcl")
parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef/fakeram7_256x256.lef")
parser.add_argument("--label", default="")
parser.add_argument("--json", help="write the figures here")
args = parser.parse_args()


def say(text):
    print(f"congestion_window: {text}", flush=True)


# Read the macro roles and the layer reserves
settings = open(args.settings).read()
roles = dict(re.findall(r"(\w+) (\*\S+\*)", re.search(r"set macro_roles \{(.*?)\}", settings, re.S).group(1)))
reserve_text = re.search(r"set routing_reserve \{([^}]*)\}", settings)
if not reserve_text:
    reserve_text = re.search(r"set routing_reserve \{([^}]*)\}", open(args.route_script).read())
tokens = reserve_text.group(1).split()
reserve = {tokens[i]: float(tokens[i + 1]) for i in range(0, len(tokens), 2)}

# Count the signal pins on the macro's pin edge
lef = open(args.lef).read()
pin_y = sorted(float(y) for use, y in re.findall(
    r"USE (\w+) ;.*?RECT 0\.000 (\S+) 0\.024", lef, re.S) if use == "SIGNAL")
signal_pins = len(re.findall(r"USE SIGNAL", lef))
pin_pitch = collections.Counter(round(b - a, 3) for a, b in zip(pin_y, pin_y[1:])).most_common(1)[0][0]
macro_width, macro_height = map(float, re.search(r"SIZE (\S+) BY (\S+)", lef).groups())

# Read the DEF in one pass: tracks, macros, hold buffers, straps, nets and their wires
units = 1000.0
tracks = collections.defaultdict(list)
macros = {}
hold_cells = set()
straps = collections.defaultdict(list)
nets = {}
section = None
net = None
layer = None
current_width = 0
say(f"reading {args.def_path}")
with open(args.def_path) as handle:
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            section = None
            net = None
            continue
        head = stripped.split(" ", 1)[0]
        if head in ("COMPONENTS", "SPECIALNETS", "NETS"):
            section = head
            if head == "NETS":
                band_low = min(y for master, x, y, orient in macros.values() if y > 100) * units - BAND_MARGIN * units
            continue
        if head == "UNITS":
            units = float(stripped.split()[3])
        elif head == "TRACKS":
            parts = stripped.split()
            axis, start, count, step, name = parts[1], int(parts[2]), int(parts[4]), int(parts[6]), parts[8]
            tracks[(name, axis)].append((start, count, step))
        elif section == "COMPONENTS" and stripped.startswith("- "):
            parts = stripped.split()
            if parts[2].startswith("fakeram"):
                place = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", stripped)
                macros[parts[1]] = (parts[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
            elif parts[2].startswith("HB"):
                hold_cells.add(parts[1])
        elif section == "SPECIALNETS":
            match = re.search(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", stripped)
            if match:
                name, width, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                straps[name].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), int(width)))
        elif section == "NETS":
            if stripped.startswith("- "):
                name = stripped.split()[1]
                net = nets[name] = {"pins": [], "clock": False, "ndr": False, "wires": []}
            if net is None:
                continue
            if "ROUTED" not in stripped and not stripped.startswith("NEW"):
                net["pins"] += re.findall(r"\( (\S+) (\S+) \)", stripped)
            if "USE CLOCK" in stripped:
                net["clock"] = True
            if "NONDEFAULTRULE" in stripped:
                net["ndr"] = True
            wire = re.search(r"(?:\+ ROUTED|NEW) (M\d) (.*)", stripped)
            if wire:
                layer = wire.group(1)
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire.group(2).split("RECT")[0])
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last and (x, y) != last and max(y, last[1]) >= band_low:
                        net["wires"].append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                    last = (x, y)
say(f"{len(nets)} nets, {len(macros)} macros, {len(hold_cells)} hold buffers")

# Name each macro by its role
macro_role = {}
for inst in macros:
    for role, pattern in roles.items():
        if re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), inst):
            macro_role[inst] = role
boxes = {}
for inst, (master, x, y, orient) in macros.items():
    width, height = (macro_width, macro_height) if master == "fakeram7_256x256" else (20.33, 166.6)
    boxes[macro_role.get(inst, inst)] = (x, y, x + width, y + height, "east" if orient in ("FN", "MY") else "west")


def net_class(name, info):
    if info["clock"]:
        return "clock"
    if name.startswith("scan_en"):
        return "scan_en tree"
    for inst, pin in info["pins"]:
        if inst in macro_role:
            return "macro pins"
    for inst, pin in info["pins"]:
        if inst in hold_cells:
            return "hold buffers"
    return "other signals"


def net_macros(info):
    return sorted({macro_role[inst] for inst, pin in info["pins"] if inst in macro_role})


# Read the guides, if given, as the gcells each net takes on each layer
guides = collections.defaultdict(list)
if args.guides:
    say(f"reading {args.guides}")
    with open(args.guides) as handle:
        name = None
        for line in handle:
            parts = line.split()
            if len(parts) == 1 and parts[0] not in "()":
                name = parts[0]
            elif len(parts) == 5 and int(parts[3]) >= band_low:
                guides[name].append((parts[4], int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3])))
    say(f"guides for {len(guides)} nets")


def track_positions(name, lo, hi):
    """Track coordinates of a layer in its routing direction, between lo and hi in microns."""
    axis = "Y" if name in HORIZONTAL else "X"
    found = []
    for start, count, step in tracks[(name, axis)]:
        first = max(0, math.ceil((lo * units - start) / step))
        last = min(count - 1, math.floor((hi * units - start - 1e-6) / step))
        found += [start + index * step for index in range(first, last + 1)]
    return sorted(set(found))


def edge_capacity(name, column, row):
    """Free tracks across the edge after the gcell (column, row) on one layer, before the reserve."""
    g = GCELL * units
    if name in HORIZONTAL:
        across = track_positions(name, row * GCELL, (row + 1) * GCELL)
        span = ((column + 0.5) * g, (column + 1.5) * g)
    else:
        across = track_positions(name, column * GCELL, (column + 1) * GCELL)
        span = ((row + 0.5) * g, (row + 1.5) * g)
    free = 0
    for position in across:
        blocked = False
        if name in MACRO_OBSTRUCTED:
            for lx, ly, ux, uy, side in boxes.values():
                low, high, cross_low, cross_high = (lx, ux, ly, uy) if name in HORIZONTAL else (ly, uy, lx, ux)
                if cross_low * units <= position <= cross_high * units and low * units < span[1] and high * units > span[0]:
                    blocked = True
        for lx, ly, ux, uy, width in straps.get(name, []):
            half = width / 2 + (48 if name != "M2" else 18)
            if name in HORIZONTAL and abs(position - ly) < half and lx < span[1] and ux > span[0]:
                blocked = True
            if name not in HORIZONTAL and abs(position - lx) < half and ly < span[1] and uy > span[0]:
                blocked = True
        free += not blocked
    return free


def read_window(columns, rows):
    """Capacity and users of every edge in a window of gcells, per layer."""
    result = {}
    g = GCELL * units
    for name in LAYERS:
        edges = {}
        for column in columns:
            for row in rows:
                raw = edge_capacity(name, column, row)
                edges[(column, row)] = {"raw": raw, "capacity": math.floor(raw * (1 - reserve.get(name, 0)) + 1e-9),
                                        "users": collections.Counter()}
        result[name] = edges
    lx, ly = columns[0] * g, rows[0] * g
    ux, uy = (columns[-1] + 2) * g, (rows[-1] + 2) * g
    for net_name, info in nets.items():
        kind = net_class(net_name, info)
        weight = 2 if info["ndr"] else 1
        if args.guides:
            shapes = [(layer_name, x0, y0, x1, y1) for layer_name, x0, y0, x1, y1 in guides.get(net_name, [])]
        else:
            shapes = info["wires"]
        taken = set()
        for layer_name, x0, y0, x1, y1 in shapes:
            if layer_name not in result or x1 < lx or x0 > ux or y1 < ly or y0 > uy:
                continue
            edges = result[layer_name]
            if layer_name in HORIZONTAL:
                row_range = range(int(y0 // g), int((y1 - 1) // g) + 1) if args.guides else [int(y0 // g)]
                for row in row_range:
                    for column in columns:
                        boundary = (column + 1) * g
                        if (column, row) in edges and x0 < boundary < x1:
                            if args.guides:
                                taken.add((layer_name, column, row))
                            else:
                                edges[(column, row)]["users"][(kind, net_name)] += weight
            else:
                column_range = range(int(x0 // g), int((x1 - 1) // g) + 1) if args.guides else [int(x0 // g)]
                for column in column_range:
                    for row in rows:
                        boundary = (row + 1) * g
                        if (column, row) in edges and y0 < boundary < y1:
                            if args.guides:
                                taken.add((layer_name, column, row))
                            else:
                                edges[(column, row)]["users"][(kind, net_name)] += weight
        for layer_name, column, row in taken:
            result[layer_name][(column, row)]["users"][(kind, net_name)] += weight
    return result


def summarize(title, result, focus=None):
    rows_out = []
    say(f"{args.label} {title}")
    for name in LAYERS:
        edges = result[name]
        capacity = sum(edge["capacity"] for edge in edges.values())
        raw = sum(edge["raw"] for edge in edges.values())
        used = sum(sum(edge["users"].values()) for edge in edges.values())
        full = sum(1 for edge in edges.values() if sum(edge["users"].values()) >= edge["capacity"] and edge["capacity"] > 0)
        over = sum(1 for edge in edges.values() if sum(edge["users"].values()) > edge["capacity"])
        kinds = collections.Counter()
        macro_users = collections.Counter()
        for edge in edges.values():
            for (kind, net_name), count in edge["users"].items():
                kinds[kind] += count
                if kind == "macro pins":
                    for role in net_macros(nets[net_name]):
                        macro_users[role] += count
        share = ", ".join(f"{kind} {100 * count / used:.0f}%" for kind, count in kinds.most_common() if used)
        by_macro = ", ".join(f"{role} {count}" for role, count in macro_users.most_common(4))
        say(f"  {name}: tracks {raw}, after reserve {capacity}, used {used} ({100 * used / max(capacity, 1):.0f}%), "
            f"edges full {full}, over {over}; {share}; macro pin nets of {by_macro or 'none'}")
        rows_out.append({"layer": name, "tracks": raw, "available": capacity, "used": used, "full": full, "over": over,
                         "classes": dict(kinds), "macros": dict(macro_users)})
    for column, row in focus or []:
        total_capacity = total_used = 0
        for name in LAYERS:
            edge = result[name].get((column, row))
            if not edge:
                continue
            used = sum(edge["users"].values())
            total_capacity += edge["capacity"]
            total_used += used
            users = "; ".join(f"{net_name} ({kind}{', ' + '/'.join(net_macros(nets[net_name])) if kind == 'macro pins' else ''})"
                              for (kind, net_name), count in sorted(edge["users"].items()))
            say(f"  edge after gcell ({column * GCELL:.2f}, {row * GCELL:.2f}) {name}: "
                f"tracks {edge['raw']}, available {edge['capacity']}, used {used}: {users}")
        say(f"  edge after gcell ({column * GCELL:.2f}, {row * GCELL:.2f}) all layers: available {total_capacity}, used {total_used}")
    return rows_out


def mouth(left, right, y_line, title):
    """Vertical tracks that cross a channel's mouth at y_line, and the wires that use them."""
    g = GCELL * units
    rows_out = []
    for name in ("M3", "M5", "M7"):
        across = track_positions(name, left, right)
        free = 0
        for position in across:
            blocked = any(abs(position - lx) < width / 2 + 48 and ly < y_line * units < uy for lx, ly, ux, uy, width in straps.get(name, []))
            free += not blocked
        available = math.floor(free * (1 - reserve.get(name, 0)) + 1e-9)
        used = collections.Counter()
        for net_name, info in nets.items():
            for layer_name, x0, y0, x1, y1 in (guides.get(net_name, []) if args.guides else info["wires"]):
                if layer_name != name or not (left * units <= x0 and x1 <= right * units):
                    continue
                if args.guides:
                    if y0 < y_line * units < y1 and (y1 - y0) > g:
                        used[net_class(net_name, info)] += 1
                elif y0 < y_line * units < y1:
                    used[net_class(net_name, info)] += 2 if info["ndr"] else 1
        say(f"  {title} {name}: tracks {len(across)}, free of straps {free}, after reserve {available}, "
            f"used {sum(used.values())} ({', '.join(f'{k} {v}' for k, v in used.most_common())})")
        rows_out.append({"layer": name, "tracks": len(across), "available": available, "used": sum(used.values()),
                         "classes": dict(used)})
    return rows_out


report = {"label": args.label, "def": args.def_path, "guides": args.guides, "reserve": reserve,
          "pin_pitch": pin_pitch, "signal_pins": signal_pins, "macros": {}, "places": {}}
for role in ("L4", "L5", "C2", "C0", "L0", "L1"):
    lx, ly, ux, uy, side = boxes[role]
    report["macros"][role] = [lx, ly, ux, uy, side]
    say(f"{role} at ({lx:.3f}, {ly:.3f})-({ux:.3f}, {uy:.3f}), pins {side}")


def pin_edge(role, focus_heights, focus_columns):
    """The pin column of a macro and five columns either side, over the macro's height."""
    lx, ly, ux, uy, side = boxes[role]
    edge = lx if side == "west" else ux
    pin_column = int(edge // GCELL)
    outside = edge - pin_column * GCELL if side == "west" else (pin_column + 1) * GCELL - edge
    say(f"{role} pin column {pin_column} ({pin_column * GCELL:.2f} to {(pin_column + 1) * GCELL:.2f} um), "
        f"{outside:.3f} um of it outside the macro")
    rows = list(range(int(ly // GCELL), int(uy // GCELL) + 1))
    columns = list(range(pin_column - 5, pin_column + 6))
    focus = [(pin_column + offset, int(height // GCELL)) for height in focus_heights for offset in focus_columns]
    return summarize(f"{role} {side} pin edge", read_window(columns, rows), focus)


# Read the pin edges named in the overflow reports and the router's summary
report["places"]["L5 west pin edge"] = pin_edge("L5", [220.02], (-1, 0))
report["places"]["C0 west pin edge"] = pin_edge("C0", [222.3], (-1, 0))
report["places"]["L0 east pin edge"] = pin_edge("L0", [216.6, 210.9], (-2, -1))

# Read L0's south corner on its pin side, 10 x 10 um, with the edges at 5.6 um from the pin edge
lx, ly, ux, uy, side = boxes["L0"]
corner_x = ux if side == "east" else lx + 10
columns = list(range(int((corner_x - 10) // GCELL), int(corner_x // GCELL) + 1))
rows = list(range(int((ly - 5) // GCELL), int((ly + 5) // GCELL)))
focus_column = int((corner_x - 5.6) // GCELL)
focus = [(focus_column, int(ly // GCELL) - 1), (focus_column, int(ly // GCELL))]
report["places"]["L0 south corner"] = summarize("L0 south corner", read_window(columns, rows), focus)

# Read the mouths of the channels that two macros of the north row face
north = sorted((box for role, box in boxes.items() if role in ("L4", "L5", "C2", "C0", "L0", "L1")), key=lambda box: box[0])
names = {box: role for role, box in boxes.items()}
for west_box, east_box in zip(north, north[1:]):
    if west_box[4] != "east" or east_box[4] != "west":
        continue
    west, east = names[west_box], names[east_box]
    left, right = west_box[2], east_box[0]
    width = right - left
    pins = 2 * signal_pins
    title = f"{west}/{east} channel"
    say(f"{title}: {width:.3f} um wide, {pins} signal pins at {pin_pitch} um on each edge, "
        f"{pins / width:.1f} pins per um of channel width")
    report["places"][title] = {"width": width, "pins": pins,
                                "south mouth": mouth(left, right, east_box[1], f"{title} south mouth"),
                                "north mouth": mouth(left, right, east_box[3], f"{title} north mouth")}

if args.json:
    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=1, default=str)
    say(f"wrote {args.json}")
