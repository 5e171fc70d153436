"""Views read-back"""

import math
import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb

TOP = os.environ["TOP"]
VIEWS_DIR = os.environ["VIEWS_DIR"]
CHECK_DIR = os.environ["CHECK_DIR"]
CORNERS = ("ss", "tt", "ff")
COMPARED_CORNERS = ("ss", "ff")
MODES = ("func", "shift")
MACROS = ("fakeram7_256x256", "fakeram7_2048x39")
PERIODS = {"clk": 909.0, "axi_clk": 1818.0}
AXI_PORT = re.compile(r"^(axi_|scan_(in|out)\[15\]$)")

# The model may differ from the block by its load approximation at the ports (under 1 ps seen).
MODEL_TOLERANCE_PS = 2.0
# The stand-alone constraints round each budget to 0.1 ps.
SDC_TOLERANCE_PS = 0.5

faults = []


def fail(message):
    faults.append(message)
    print(f"check_views: FAIL {message}")


def view_path(name):
    path = os.path.join(VIEWS_DIR, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"view {path} is missing or empty")
        return None
    return path


def read_ports(path):
    """Return {port: (direction, setup slack, hold slack)} from a session's result file."""
    ports = {}
    pins = []
    size = None
    with open(path) as file:
        for line in file:
            words = line.replace("{", "").replace("}", "").split()
            if not words:
                continue
            if words[0] == "pin":
                pins.append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "size":
                size = (float(words[1]), float(words[2]))
            elif len(words) == 4:
                ports[words[0]] = (words[1], to_float(words[2]), to_float(words[3]))
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    return ports, pins, size


def read_reference_slacks(path):
    ports = {}
    with open(path) as file:
        for line in file:
            words = line.replace("{", "").replace("}", "").split()
            if len(words) != 3:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            ports[words[0]] = (to_float(words[1]), to_float(words[2]))
    return ports


def to_float(text):
    return math.inf if text.upper() == "INF" else float(text)


def result(name):
    path = os.path.join(CHECK_DIR, name)
    if not os.path.isfile(path):
        fail(f"session result {path} is missing, so its session failed")
        return None
    return path


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def clock_of(name):
    return "axi_clk" if AXI_PORT.match(name) else "clk"


def difference(model, block):
    """Model minus block, None when both have no path, inf when only one has."""
    if math.isinf(model) and math.isinf(block):
        return None
    if math.isinf(model) or math.isinf(block):
        return math.inf
    return model - block


# Check that every view is there and that the constraints stand alone
print(f"check_views: views in {VIEWS_DIR}")
names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
names += [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
paths = {name: view_path(name) for name in names}
for name, path in paths.items():
    if path and name.endswith(".sdc"):
        with open(path) as file:
            text = file.read()
        for pattern in (r"^\s*source\b", r"/opt/", r"at_mean_arrival|mean_clock_arrival", r"\{\*\}\$"):
            if re.search(pattern, text, re.MULTILINE):
                fail(f"{name} does not stand alone: it matches '{pattern}'")
print(f"check_views: {sum(1 for path in paths.values() if path)} of {len(names)} views present")

# Count the macros of the netlist
macro_counts = defaultdict(int)
if paths[f"{TOP}.v"]:
    with open(paths[f"{TOP}.v"]) as file:
        for line in file:
            words = line.split()
            if words and words[0] in MACROS:
                macro_counts[words[0]] += 1
    for macro in MACROS:
        if not macro_counts[macro]:
            fail(f"the netlist has no {macro}")
    print("check_views: netlist macros " + ", ".join(f"{macro} {macro_counts[macro]}" for macro in MACROS))

# Read the GDS and find the top cell and every macro in it
if paths[f"{TOP}.gds"]:
    layout = kdb.Layout()
    layout.read(paths[f"{TOP}.gds"])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"GDS top cells are {tops}, not {TOP} alone")
    else:
        top_cell = layout.cell(TOP)
        placed = defaultdict(int)
        for instance in top_cell.each_inst():
            placed[instance.cell.name] += 1
        # The kit ships no layout for its SRAM macros, so their cells are empty and only placed.
        for macro in MACROS:
            if not layout.has_cell(macro):
                fail(f"GDS has no cell {macro}")
            elif layout.cell(layout.cell_by_name(macro)).is_empty():
                print(f"check_views: note: GDS cell {macro} is empty, placed as an abstract")
            if placed[macro] != macro_counts[macro]:
                fail(f"GDS places {placed[macro]} {macro}, the netlist {macro_counts[macro]}")
        box = top_cell.dbbox()
        print(f"check_views: GDS top {TOP}, {box.width():.3f} x {box.height():.3f} um, "
              f"{len(placed)} distinct cells placed, "
              + ", ".join(f"{macro} {placed[macro]}" for macro in MACROS))

# Compare the stand-alone constraints with the flow's own, port by port
print()
print(f"{'corner':<7} {'constraints':<12} {'ports':>6} {'worst difference (ps)':>22}  port")
for corner in CORNERS:
    own_path = os.path.join(VIEWS_DIR, corner, "port_slacks.txt")
    view_result = result(f"sdc_func_{corner}.txt")
    if not os.path.isfile(own_path):
        fail(f"{own_path} is missing, so the flow's own port slacks are unknown")
        continue
    if not view_result:
        continue
    own = read_reference_slacks(own_path)
    view, _, _ = read_ports(view_result)
    worst = (0.0, "-")
    for port, (_, setup, hold) in view.items():
        if port not in own:
            fail(f"{corner}: port {port} is not in the flow's own port slacks")
            continue
        for mine, theirs in ((setup, own[port][0]), (hold, own[port][1])):
            gap = difference(mine, theirs)
            if gap is not None and abs(gap) > abs(worst[0]):
                worst = (gap, port)
    print(f"{corner:<7} {'func':<12} {len(view):>6} {worst[0]:>22.2f}  {worst[1]}")
    if abs(worst[0]) > SDC_TOLERANCE_PS:
        fail(f"{corner}: stand-alone constraints differ from the flow's by {worst[0]:.2f} ps at {worst[1]}"
             f" (tolerance {SDC_TOLERANCE_PS} ps)")
for corner in CORNERS:
    result(f"sdc_shift_{corner}.txt")

# Compare the model's checks and arcs with the block's own timing
# Setup and hold of an input are its clock's period less the setup slack and the negative hold
# slack, and clock to output is the period less the output's setup slack (max) or its hold slack (min).
print()
print(f"{'corner':<7} {'figure':<22} {'ports':>6} {'model (ps)':>11} {'block (ps)':>11} "
      f"{'worst difference (ps)':>22}  port")
figures_by_group = {}
abstract_pins, abstract_size = [], None
for corner in COMPARED_CORNERS:
    model_result = result(f"model_{corner}.txt")
    block_result = result(f"block_{corner}.txt")
    derated_result = result(f"derated_{corner}.txt")
    if not (model_result and block_result and derated_result):
        continue
    model, pins, size = read_ports(model_result)
    plain, _, _ = read_ports(block_result)
    derated, _, _ = read_ports(derated_result)
    if set(model) != set(plain):
        fail(f"{corner}: the model has {len(model)} ports and the netlist {len(plain)}, or other names")
        continue
    rows = {}
    groups = defaultdict(dict)
    for port, (direction, setup, hold) in model.items():
        if port in PERIODS:
            continue
        period = PERIODS[clock_of(port)]
        if direction == "input":
            block = derated[port]
            pairs = (("input setup", period - setup, period - block[1]),
                     ("input hold", -hold, -block[2]))
        else:
            block = plain[port]
            pairs = (("clock to output, max", period - setup, period - block[1]),
                     ("clock to output, min", hold, block[2]))
        for figure, mine, theirs in pairs:
            gap = difference(mine, theirs)
            if gap is None:
                continue
            worse = min if figure.endswith("min") else max
            start = math.inf if worse is min else -math.inf
            row = rows.setdefault(figure, [0, start, start, 0.0, "-"])
            row[0] += 1
            if math.isinf(gap):
                fail(f"{corner}: {figure} of {port} has a path in only one of model and block")
                continue
            row[1] = worse(row[1], mine)
            row[2] = worse(row[2], theirs)
            if abs(gap) > abs(row[3]):
                row[3], row[4] = gap, port
            group = groups[(port_group(port), figure)]
            group[port] = mine
    for figure, (count, mine, theirs, gap, port) in rows.items():
        print(f"{corner:<7} {figure:<22} {count:>6} {mine:>11.1f} {theirs:>11.1f} {gap:>22.2f}  {port}")
        if abs(gap) > MODEL_TOLERANCE_PS:
            fail(f"{corner}: {figure} of the model differs from the block by {gap:.2f} ps at {port}"
                 f" (tolerance {MODEL_TOLERANCE_PS} ps)")
    figures_by_group[corner] = groups

    if corner == "ss":
        abstract_pins, abstract_size = pins, size

# List the pins by edge and layer from the abstract
if abstract_size:
    width, height = abstract_size
    edges = defaultdict(lambda: [0, set(), math.inf, -math.inf])
    for name, layer, x, y in abstract_pins:
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        entry = edges[edge]
        entry[0] += 1
        entry[1].add(layer)
        entry[2] = min(entry[2], along)
        entry[3] = max(entry[3], along)
    print()
    print(f"{'edge':<6} {'pins':>5} {'layers':<8} {'from (um)':>10} {'to (um)':>9}")
    for edge in ("west", "east", "south", "north"):
        if edge in edges:
            count, layers, low, high = edges[edge]
            print(f"{edge:<6} {count:>5} {','.join(sorted(layers)):<8} {low:>10.2f} {high:>9.2f}")

# Write the model's worst figures by port group
summary = os.path.join(CHECK_DIR, "groups.txt")
with open(summary, "w") as file:
    for corner, groups in figures_by_group.items():
        for (group, figure), ports in sorted(groups.items()):
            worse = min if figure.endswith("min") else max
            file.write(f"{corner} {group} {figure.replace(' ', '_').replace(',', '')} "
                       f"{worse(ports.values()):.1f} {len(ports)}\n")
print(f"\ncheck_views: model figures by port group written to {summary}")

if faults:
    print(f"check_views: {len(faults)} checks failed")
    sys.exit(1)
print("check_views: all views read back and agree with the block")
