# ECO wires in the sign-off DRC windows

import argparse
import glob
import math
import os
import re
import statistics
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ROUTING_LAYER = re.compile(r"^(M[2-9]|V[1-9])$")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
ROUTE_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# A window must show the same clip margin to within this on every side to count as on the grid
MARGIN_TOLERANCE = 0.1
# Share of windows that must reach every edge of their tile and margin for the grid to be taken
GRID_EVIDENCE = 0.75


def say(text):
    print(f"eco drc windows: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# Read the changed nets, first column only
def read_net_list(path):
    names = []
    with open_text(path, "net list") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if number == 1 and words[0].lower() in ("net", "nets", "name"):
                continue
            name = plain_name(words[0])
            if name not in names:
                names.append(name)
    if not names:
        fail(f"no net names in {path}")
    return names


# Read one DEF statement, which can span lines, as its tokens
def statement_tokens(first, handle):
    text = first
    while not text.rstrip().endswith(";"):
        line = handle.readline()
        if not line:
            break
        text += " " + line
    return text.split()


# Parse the routing of one net statement into segments and vias
def parse_net(tokens):
    net = {"pins": [], "segments": [], "vias": []}
    index = 2
    routing = False
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            routing = keyword in ROUTE_START
            index += 3 if keyword == "SHIELD" else 2
            if routing:
                last = None
                index += 1
            continue
        if not routing:
            if token == "(":
                end = tokens.index(")", index)
                net["pins"].append((tokens[index + 1], tokens[index + 2]))
                index = end + 1
                continue
            index += 1
            continue

        # Walk the points, patches and vias of the routed statement
        if token == "NEW":
            last = None
            index += 2
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL" or token == "(":
            jump = token == "VIRTUAL"
            start = index + 1 if jump else index
            end = tokens.index(")", start)
            values = tokens[start + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and not jump and (x, y) != last:
                net["segments"].append((last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
        elif token in ORIENTATIONS:
            index += 1
        else:
            if last is not None:
                net["vias"].append((token, last[0], last[1]))
            index += 1
    return net


# Read the units, die, I/O pins and the changed nets' routing from the DEF
def read_def(path, names):
    wanted = set(names)
    units = None
    die = None
    nets = {}
    io_pins = {}
    section = None
    with open_text(path, "DEF") as handle:
        for line in iter(handle.readline, ""):
            stripped = line.strip()
            if not stripped:
                continue
            head = stripped.split(None, 1)[0]
            if head == "END" and section is not None:
                section = None
                continue
            if section is None:
                if head == "UNITS":
                    units = int(stripped.split()[3])
                elif head == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif head in ("PINS", "NETS", "COMPONENTS", "SPECIALNETS"):
                    section = head
                continue
            if head != "-":
                continue
            if section == "PINS":
                tokens = statement_tokens(stripped, handle)
                net_name = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
                if net_name is None or plain_name(net_name) not in wanted:
                    continue
                io_pins[tokens[1]] = pin_place(tokens)
            elif section == "NETS":
                name = plain_name(stripped.split()[1])
                if name in wanted:
                    nets[name] = parse_net(statement_tokens(stripped, handle))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return units, die, nets, io_pins


# Return an I/O pin's place, its first shape's center moved to the placed point
def pin_place(tokens):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            at = tokens.index(keyword)
            x, y = int(tokens[at + 2]), int(tokens[at + 3])
            break
    else:
        return None
    if "LAYER" in tokens:
        at = tokens.index("LAYER")
        values = [int(value) for value in tokens[at + 2:at + 12] if re.fullmatch(r"-?\d+", value)][:4]
        if len(values) == 4:
            x += (values[0] + values[2]) // 2
            y += (values[1] + values[3]) // 2
    return x, y


# Read the placement of the instances that the changed nets touch
def read_components(path, instances):
    placed = {}
    section = False
    with open_text(path, "DEF") as handle:
        for line in handle:
            stripped = line.lstrip()
            if stripped.startswith("COMPONENTS"):
                section = True
                continue
            if not section:
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not stripped.startswith("- "):
                continue
            words = stripped.split()
            if words[1] not in instances:
                continue
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
            if match:
                placed[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    return placed


# Read the size and pin centers of the masters the changed nets touch
def read_masters(paths, masters):
    found = {}
    for path in paths:
        macro = None
        pin = None
        in_obstruction = False
        with open_text(path, "LEF") as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters and words[1] not in found else None
                    if macro:
                        found[macro] = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
                    continue
                if macro is None:
                    continue
                if words[0] == "SIZE":
                    found[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    found[macro]["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    in_obstruction = True
                elif words[0] == "END" and len(words) == 1 and in_obstruction:
                    in_obstruction = False
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] in ("RECT", "POLYGON") and pin and not in_obstruction:
                    values = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
                    if words[1:2] == ["MASK"]:
                        values = values[1:]
                    box = found[macro]["pins"].get(pin)
                    xs, ys = values[0::2], values[1::2]
                    corners = (min(xs), min(ys), max(xs), max(ys))
                    if box:
                        corners = (min(box[0], corners[0]), min(box[1], corners[1]),
                                   max(box[2], corners[2]), max(box[3], corners[3]))
                    found[macro]["pins"][pin] = corners
    return found


# Move a point of a master into the die by the DEF orientation
def orient_point(x, y, width, height, orientation):
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orientation]


# Place every pin of the changed nets, in DEF units
def place_pins(nets, io_pins, placed, masters, units):
    missing = set()
    for name, net in nets.items():
        points = []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                point = io_pins.get(pin)
                if point is None:
                    missing.add(f"I/O pin {pin}")
                    continue
                points.append(point)
                continue
            if instance not in placed:
                missing.add(f"instance {instance}")
                continue
            master, x, y, orientation = placed[instance]
            shape = masters.get(master, {}).get("pins", {}).get(pin)
            if shape is None:
                missing.add(f"pin {pin} of {master}")
                continue
            width, height = masters[master]["size"]
            origin_x, origin_y = masters[master]["origin"]
            center_x = (shape[0] + shape[2]) / 2 + origin_x
            center_y = (shape[1] + shape[3]) / 2 + origin_y
            offset_x, offset_y = orient_point(center_x, center_y, width, height, orientation)
            points.append((x + offset_x * units, y + offset_y * units))
        net["pin_points"] = points
    if missing:
        listed = ", ".join(sorted(missing)[:8])
        fail(f"{len(missing)} pins of the changed nets cannot be placed: {listed}")


# Read the kit's layer map: the drawing layers of M2 and up and of their vias
def routing_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    layers = set()
    for entry in root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source", ""))
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source and len(words) == 2 and ROUTING_LAYER.match(words[0]) and words[1] == "drawing":
            layers.add((int(source.group(1)), int(source.group(2))))
    if not layers:
        fail(f"no routing layers named in {path}")
    return layers


# Return a window's die box and the box that its routing shapes must all touch, in um
# The clip keeps every shape that touches the window whole, so the plain bounding box is the
# die. The lowest right edge and the highest left edge of the shapes bound the window instead.
def window_boxes(path, layers):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    lowest_right = lowest_top = math.inf
    highest_left = highest_bottom = -math.inf
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in layers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            lowest_right = min(lowest_right, box.right)
            lowest_top = min(lowest_top, box.top)
            highest_left = max(highest_left, box.left)
            highest_bottom = max(highest_bottom, box.bottom)
            count += 1
            shapes.next()
    if count == 0:
        fail(f"{path} holds no routing shapes, so its window cannot be placed")
    unit = layout.dbu
    inner = (lowest_right * unit, lowest_top * unit, highest_left * unit, highest_bottom * unit)
    return (die.left, die.bottom, die.right, die.top), inner


# Snap each window to the grid of the die, if the windows show one
def fit_grid(label, inner_boxes, die, grid):
    pitch_x = (die[2] - die[0]) / grid
    pitch_y = (die[3] - die[1]) / grid
    tiles = {}
    margins = {}
    for number, (left, bottom, right, top) in inner_boxes.items():
        column = min(grid - 1, max(0, int(((left + right) / 2 - die[0]) // pitch_x)))
        row = min(grid - 1, max(0, int(((bottom + top) / 2 - die[1]) // pitch_y)))
        tile = (die[0] + column * pitch_x, die[1] + row * pitch_y,
                die[0] + (column + 1) * pitch_x, die[1] + (row + 1) * pitch_y)
        tiles[number] = (column, row, tile)
        margins[number] = (tile[0] - left, tile[1] - bottom, right - tile[2], top - tile[3])

    # Take the grid if most windows reach the same margin past their tile and none goes further
    margin = statistics.median(value for sides in margins.values() for value in sides)
    reaching = [number for number, sides in margins.items()
                if all(abs(value - margin) <= MARGIN_TOLERANCE for value in sides)]
    beyond = [number for number, sides in margins.items() if max(sides) > margin + MARGIN_TOLERANCE]
    shared = len({(column, row) for column, row, tile in tiles.values()}) < len(tiles)
    say(f"{label}: grid of {grid} x {grid} tiles of {pitch_x:.3f} x {pitch_y:.3f} um tried; "
        f"median clip margin {margin:.3f} um, {len(reaching)} of {len(tiles)} windows reach it on every side")
    if len(reaching) < GRID_EVIDENCE * len(tiles) or beyond or shared or margin < -MARGIN_TOLERANCE:
        reasons = []
        if beyond:
            reasons.append(f"{len(beyond)} windows reach past it")
        if shared:
            reasons.append("two windows fall on one tile")
        say(f"{label}: no grid evident ({', '.join(reasons) or 'too few windows reach the margin'}); "
            f"each window is taken as the box its routing shapes all touch")
        return {number: (min(left, right), min(bottom, top), max(left, right), max(bottom, top))
                for number, (left, bottom, right, top) in inner_boxes.items()}

    # Name the windows whose content stops short of their tile
    short = sorted(set(tiles) - set(reaching))
    for number in short:
        column, row, tile = tiles[number]
        sides = [side for side, value in zip(("west", "south", "east", "north"), margins[number])
                 if value < margin - MARGIN_TOLERANCE]
        say(f"{label}: window{number} at tile ({column}, {row}) stops short of its {', '.join(sides)} "
            f"edge, snapped to ({tile[0]:.3f}, {tile[1]:.3f}) - ({tile[2]:.3f}, {tile[3]:.3f})")
    say(f"{label}: {len(tiles)} windows snapped to their tiles; the {margin:.3f} um clip margin "
        f"around each tile is not counted as inside")
    return {number: tile for number, (column, row, tile) in tiles.items()}


# List the window numbers of one DRC folder
def window_numbers(label, folder):
    try:
        names = os.listdir(folder)
    except OSError as error:
        fail(f"{label}: cannot read the DRC folder {folder}: {error.strerror}")
    numbers = sorted(int(match.group(1)) for match in map(WINDOW_FILE.match, names) if match)
    if not numbers:
        fail(f"{label}: {folder} holds no windowN.gds, so its DRC check did not run")
    return numbers


# Find the window rectangles of one DRC folder
def read_drc_folder(label, folder, numbers, layers, grid):
    folder = Path(folder)
    say(f"{label}: reading {len(numbers)} windows in {folder}")
    dies = set()
    inner_boxes = {}
    for number in numbers:
        die, inner = window_boxes(folder / f"window{number}.gds", layers)
        dies.add(tuple(round(value, 4) for value in die))
        inner_boxes[number] = inner
    if len(dies) != 1:
        fail(f"{label}: the windows hold {len(dies)} different die boxes")
    die = dies.pop()
    return die, fit_grid(label, inner_boxes, die, grid)


# Return the length of a segment that lies inside any of the rectangles
def inside_length(segment, rectangles):
    x0, y0, x1, y1 = segment
    spans = []
    for left, bottom, right, top in rectangles:
        low, high = 0.0, 1.0
        for start, step, lower, upper in ((x0, x1 - x0, left, right), (y0, y1 - y0, bottom, top)):
            if step == 0:
                if not lower <= start <= upper:
                    low, high = 1.0, 0.0
                continue
            first, second = (lower - start) / step, (upper - start) / step
            low, high = max(low, min(first, second)), min(high, max(first, second))
        if low < high:
            spans.append((low, high))
    covered = 0.0
    reach = 0.0
    for low, high in sorted(spans):
        low = max(low, reach)
        if high > low:
            covered += high - low
            reach = high
    return covered * math.hypot(x1 - x0, y1 - y0)


def point_inside(x, y, rectangles):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in rectangles)


# Measure one net against a set of rectangles, in DEF units
def measure(net, rectangles):
    length = sum(inside_length(segment, rectangles) for segment in net["segments"])
    vias = sum(point_inside(x, y, rectangles) for name, x, y in net["vias"])
    pins = sum(point_inside(x, y, rectangles) for x, y in net["pin_points"])
    return length, vias, pins


def state(inside, total, vias_inside, vias):
    if total > 0:
        return "fully" if inside >= total - 0.5 else "partly" if inside > 0.5 else "not at all"
    return "fully" if vias_inside == vias else "partly" if vias_inside else "not at all"


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--drc", action="append", required=True, metavar="LABEL=FOLDER")
    parser.add_argument("--grid", type=int, default=30, help="tiles along each side of the die")
    parser.add_argument("--layers", default=f"{FLOW_HOME}/platforms/asap7/KLayout/asap7.lyp")
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/*.lef")))
    arguments = parser.parse_args()

    # Check the runs before the long reads
    runs = {}
    for text in arguments.drc:
        label, separator, folder = text.partition("=")
        if not separator or not label or not folder:
            fail(f"--drc {text} is not LABEL=FOLDER")
        if label in runs or label == "any":
            fail(f"--drc label {label} is given twice or reserved")
        runs[label] = (folder, window_numbers(label, folder))
    if not arguments.lef:
        fail(f"no LEF files found in {FLOW_HOME}/platforms/asap7/lef")

    # Read the changed nets and their routing
    names = read_net_list(arguments.nets)
    say(f"{len(names)} changed nets in {arguments.nets}")
    say(f"reading {arguments.def_path}")
    units, die, nets, io_pins = read_def(arguments.def_path, names)
    absent = [name for name in names if name not in nets]
    if absent:
        fail(f"{len(absent)} listed nets are not in the DEF: {', '.join(absent[:10])}")
    unrouted = [name for name in names if not nets[name]["segments"] and not nets[name]["vias"]]
    if unrouted:
        fail(f"{len(unrouted)} listed nets have no routing: {', '.join(unrouted[:10])}")
    segments = sum(len(net["segments"]) for net in nets.values())
    vias = sum(len(net["vias"]) for net in nets.values())
    say(f"{segments} wire segments and {vias} vias on the changed nets, {units} DEF units per um")

    # Place the pins of the changed nets
    instances = {instance for net in nets.values() for instance, pin in net["pins"] if instance != "PIN"}
    placed = read_components(arguments.def_path, instances)
    masters = read_masters(arguments.lef, {master for master, x, y, orientation in placed.values()})
    place_pins(nets, io_pins, placed, masters, units)
    say(f"{sum(len(net['pin_points']) for net in nets.values())} pins placed on "
        f"{len(instances)} instances and {len(io_pins)} I/O pins")

    # Find the windows of each run, in DEF units
    layers = routing_layers(arguments.layers)
    windows = {}
    die_um = tuple(value / units for value in die)
    for label, (folder, numbers) in runs.items():
        window_die, rectangles = read_drc_folder(label, folder, numbers, layers, arguments.grid)
        if any(abs(first - second) > 0.001 for first, second in zip(window_die, die_um)):
            fail(f"{label}: the windows' die {window_die} is not the DEF die {die_um}")
        windows[label] = [tuple(value * units for value in box) for box in rectangles.values()]
    windows["any"] = [box for label in runs for box in windows[label]]

    # Measure and print each net
    labels = list(runs) + ["any"]
    width = max(len(name) for name in names)
    header = f"{'net':<{width}} {'wire um':>9} {'vias':>5} {'pins':>5}"
    for label in labels:
        header += f" | {label + ' um':>9} {'vias':>5} {'pins':>5}"
    print(header + " | any state")
    totals = {label: [0.0, 0, 0, {"fully": 0, "partly": 0, "not at all": 0}] for label in labels}
    outside = []
    for name in names:
        net = nets[name]
        length = sum(math.hypot(x1 - x0, y1 - y0) for x0, y0, x1, y1 in net["segments"])
        line = f"{name:<{width}} {length / units:>9.3f} {len(net['vias']):>5} {len(net['pin_points']):>5}"
        for label in labels:
            inside, vias_inside, pins_inside = measure(net, windows[label])
            line += f" | {inside / units:>9.3f} {vias_inside:>5} {pins_inside:>5}"
            found = state(inside, length, vias_inside, len(net["vias"]))
            totals[label][0] += inside
            totals[label][1] += vias_inside
            totals[label][2] += pins_inside
            totals[label][3][found] += 1
            if label == "any":
                held = inside
        print(f"{line} | {found}")

        # Keep the segments that no window holds whole
        missed = [segment for segment in net["segments"]
                  if inside_length(segment, windows["any"])
                  < math.hypot(segment[2] - segment[0], segment[3] - segment[1]) - 0.5]
        if missed:
            outside.append((name, length - held, length, len(missed), len(net["segments"])))

    # Sum up each run and all of them
    all_length = sum(math.hypot(x1 - x0, y1 - y0) for net in nets.values() for x0, y0, x1, y1 in net["segments"])
    all_pins = sum(len(net["pin_points"]) for net in nets.values())
    for label in labels:
        length, vias_inside, pins_inside, states = totals[label]
        title = "any run" if label == "any" else f"run {label} ({len(windows[label])} windows)"
        say(f"{title}: of {len(names)} nets {states['fully']} lie fully, {states['partly']} partly and "
            f"{states['not at all']} not at all in the windows; {length / units:.3f} of {all_length / units:.3f} um "
            f"of wire ({100 * length / max(all_length, 1):.1f}%), {vias_inside} of {vias} vias, {pins_inside} of {all_pins} pins")

    # List the nets with wire that no run's windows held
    say(f"{len(outside)} of {len(names)} nets have wire outside every run's windows")
    for name, missed_length, length, missed, count in outside:
        print(f"  {name:<{width}} {missed_length / units:>9.3f} of {length / units:>9.3f} um outside, "
              f"{missed} of {count} segments not wholly inside")
    say(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
