"""Picture of a metal-only change"""

import argparse
import re
import time

import klayout.db as db
import klayout.lay as lay

MACRO_SIZES = {"fakeram7_256x256": (33.25, 84.0), "fakeram7_2048x39": (20.33, 166.6)}
NET_ROLES = [
    ("shadow register and read-back", r"^eco_(shadow|read|rdata|ctrl)", 0x1f5bd6),
    ("active register and its copy", r"^eco_(active|copy)", 0x1a9a3c),
    ("dbf_disable to the gates", r"^eco_dbf_disable", 0xb02ac8),
    ("existing nets reconnected", r"", 0xf5a623),
]
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
parser.add_argument("--spares", required=True, help="spare list of the base layout")
parser.add_argument("--used", required=True, help="spare list of the changed layout, used cells left out")
parser.add_argument("--nets", required=True, help="changed nets, one a line, name first")
parser.add_argument("--mark", nargs="*", default=[], help="instances to mark with a cross")
parser.add_argument("--title", default="")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()
start = time.time()


def fail(reason):
    raise SystemExit(f"eco picture: FAIL {reason}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


# Read both spare lists
def read_spares(path, what):
    spares = {}
    for number, line in enumerate(read_lines(path, what), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"line {number} of the {what} {path} has {len(fields)} fields, not 7")
        name, master, group, x, y = fields[:5]
        try:
            spares[name] = (int(group), float(x), float(y), master)
        except ValueError:
            fail(f"line {number} of the {what} {path} has no group number or position")
    return spares


spares = read_spares(args.spares, "spare list")
left = read_spares(args.used, "used spare list")
used = {name: place for name, place in spares.items() if name not in left}
if not used:
    fail(f"no spare cell of {args.spares} is missing from {args.used}, so none is in use")
groups = sorted({group for group, *_ in used.values()})
print(f"eco picture: {len(spares)} spare cells, {len(used)} in use in groups {' '.join(map(str, groups))}")

# Read the changed nets and give each its role
nets = {}
for line in read_lines(args.nets, "net list"):
    if line.strip() and not line.startswith("#"):
        name = plain(line.split()[0])
        nets[name] = next(index for index, (_, pattern, _) in enumerate(NET_ROLES) if re.match(pattern, name))
if not nets:
    fail(f"no net in {args.nets}")
print(f"eco picture: {len(nets)} changed nets")


# Turn the wiring of one net into straight segments in um
def segments_of(statement, units):
    tokens = statement.split()
    segments = []
    index = 0
    wiring = False
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_STARTS:
            wiring = True
            previous = None
            index += 2
            continue
        if token != "(":
            index += 1
            continue
        before = tokens[index - 1]
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        index = close + 1
        if not wiring or before == "RECT":
            continue
        try:
            x = previous[0] if values[0] == "*" else float(values[0]) / units
            y = previous[1] if values[1] == "*" else float(values[1]) / units
        except (TypeError, ValueError, IndexError):
            fail(f"unreadable wiring point ( {' '.join(values)} ) of net {tokens[1]}")
        if previous is not None and before != "VIRTUAL":
            segments.append((previous[0], previous[1], x, y))
        previous = (x, y)
    return segments


# Keep the wiring of a changed net or the place of a marked cell
def finish(section, text):
    name = plain(text.split()[1])
    if section == "NETS":
        wires[name] = segments_of(text, units)
        return
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    if match:
        marked[name] = (float(match.group(1)) / units, float(match.group(2)) / units)


# Read the outline, the macros, the marked cells and the changed wiring
units = None
die = None
rows = []
macros = []
marked = {plain(name): None for name in args.mark}
wires = {}
statement = None
section = None
finished = set()
try:
    with open(args.def_file) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [float(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("ROW "):
                    rows.append(line.split())
                elif line.startswith("COMPONENTS ") or line.startswith("NETS "):
                    section = line.split()[0]
                continue
            if line.startswith(f"END {section}"):
                print(f"eco picture: read {section} ({time.time() - start:.0f} s)")
                finished.add(section)
                section = None
                continue
            if statement is not None:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    finish(section, " ".join(statement))
                    statement = None
                    if "COMPONENTS" in finished and len(wires) == len(nets):
                        break
                continue
            fields = line.split(None, 3)
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = plain(fields[1])
            if section == "COMPONENTS" and fields[2].startswith("fakeram"):
                macros.append(line)
            if (section == "NETS" and name in nets) or (section == "COMPONENTS" and name in marked):
                if line.rstrip().endswith(";"):
                    finish(section, line)
                else:
                    statement = [line]
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read the DEF {args.def_file}: {error}")
print(f"eco picture: read {args.def_file} ({time.time() - start:.0f} s)")
if units is None or die is None or not rows:
    fail(f"{args.def_file} has no UNITS, DIEAREA or ROW lines")
missing = sorted(set(nets) - set(wires))
if missing:
    fail(f"changed nets missing from {args.def_file} ({len(missing)}): {' '.join(missing[:8])}")
unplaced = sorted(name for name, place in marked.items() if place is None)
if unplaced:
    fail(f"no placed instance {' '.join(unplaced)} in {args.def_file}")
die = [value / units for value in die]
unrouted = sorted(name for name, segments in wires.items() if not segments)
print(f"eco picture: {sum(map(len, wires.values()))} wire segments, {len(macros)} macros")
if unrouted:
    print(f"eco picture: no routed wire on {len(unrouted)} nets: {' '.join(unrouted[:8])}")

# Take the core outline from the rows
core = [min(float(row[3]) for row in rows), min(float(row[4]) for row in rows),
        max(float(row[3]) + float(row[7]) * float(row[11]) for row in rows), max(float(row[4]) for row in rows)]
heights = sorted({float(row[4]) for row in rows})
if len(heights) < 2:
    fail(f"{args.def_file} has a single row height, so no row pitch")
pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
core[3] += pitch
core = [value / units for value in core]

# Keep each kind of shape on its own layer of one cell
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
kinds = ["macro", "outline", "spare"] + [f"net{index}" for index in range(len(NET_ROLES) - 1, -1, -1)]
kinds += ["used", "register", "mark", "label", "text"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}


def ring(box, width):
    left, bottom, right, upper = box
    corners = [(left, bottom), (right, bottom), (right, upper), (left, upper), (left, bottom)]
    top.shapes(layers["outline"]).insert(db.DPath([db.DPoint(*corner) for corner in corners], width))


def cross(x, y, arm):
    for points in (((x - arm, y - arm), (x + arm, y + arm)), ((x - arm, y + arm), (x + arm, y - arm))):
        top.shapes(layers["mark"]).insert(db.DPath([db.DPoint(*point) for point in points], 0.55))


def write(words, x, y, height, layer="text", halign=db.HAlign.HAlignLeft):
    label = db.DText(words, x, y)
    label.size = height
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(label)


# Draw the outlines and the macros
ring(die, 0.8)
ring(core, 0.3)
for line in macros:
    match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if not match or match.group(2) not in MACRO_SIZES:
        fail(f"no size or place for the macro line: {line.strip()}")
    width, height = MACRO_SIZES[match.group(2)]
    if match.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(match.group(3)) / units, float(match.group(4)) / units
    top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))

# Draw the wires by role, the reconnected nets thinner
for name, segments in wires.items():
    role = nets[name]
    width = 0.4 if role == len(NET_ROLES) - 1 else 0.7
    for x1, y1, x2, y2 in segments:
        path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], width, width / 2, width / 2)
        top.shapes(layers[f"net{role}"]).insert(path)

# Draw the spare cells, the used ones larger and the used registers larger still
for name, (group, x, y, master) in spares.items():
    if name not in used:
        top.shapes(layers["spare"]).insert(db.DBox(x, y, x + 0.9, y + 0.9))
for group, x, y, master in used.values():
    if re.match(r"^(SDF|DFF)", master):
        top.shapes(layers["register"]).insert(db.DBox(x - 1.6, y - 1.6, x + 2.8, y + 2.8))
    else:
        top.shapes(layers["used"]).insert(db.DBox(x - 0.7, y - 0.7, x + 1.9, y + 1.9))

# Label each group once, beside its used cells
for group in groups:
    places = [(x, y) for number, x, y, _ in used.values() if number == group]
    y = max(y for _, y in places) + 3.6
    if max(x for x, _ in places) > die[2] - 25.0:
        write(str(group), min(x for x, _ in places) - 1.5, y, 6.5, "label", db.HAlign.HAlignRight)
    else:
        write(str(group), max(x for x, _ in places) + 2.5, y, 6.5, "label")

# Mark the registers of the change
for name, (x, y) in marked.items():
    cross(x, y, 2.4)
    y = y + 5.0 if y < die[1] + 12.0 else y - 5.0
    write(name.split("$")[0], x - 2.4, y, 3.2)

# Write the title above the die and the legend below it
span = die[2] - die[0]
band = 0.1 * span
side = die[3] - die[1] + 2.0 * band
extent = db.DBox(die[0] + span / 2 - side / 2, die[1] - band - 0.03 * span,
                 die[0] + span / 2 + side / 2, die[3] + band - 0.03 * span)
write(args.title, (extent.left + extent.right) / 2, die[3] + 0.4 * band, 7.0, "text", db.HAlign.HAlignCenter)
counts = [0] * len(NET_ROLES)
lengths = [0.0] * len(NET_ROLES)
for name, segments in wires.items():
    counts[nets[name]] += 1
    lengths[nets[name]] += sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in segments)
entries = [(f"net{index}", f"{label} ({counts[index]} nets, {lengths[index]:.0f} um)")
           for index, (label, _, _) in enumerate(NET_ROLES)]
registers = sum(1 for *_, master in used.values() if re.match(r"^(SDF|DFF)", master))
entries += [("", ""), ("register", f"spare register in use ({registers}), with its group"),
            ("used", f"spare gate in use ({len(used) - registers}), with its group"),
            ("spare", "spare cell unused"), ("mark", "register of the change"), ("macro", "SRAM macro")]
column = (extent.right - extent.left) / 2
for number, (kind, label) in enumerate(entries):
    x = extent.left + 12.0 + column * (number // 5)
    y = die[1] - 0.22 * band - 5.6 * (number % 5)
    if not kind:
        continue
    if kind == "mark":
        cross(x + 2.8, y, 2.0)
    elif kind.startswith("net"):
        top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 5.6, y)], 1.2))
    else:
        size = 2.2 if kind == "register" else 1.6
        top.shapes(layers[kind]).insert(db.DBox(x + 2.8 - size, y - size, x + 2.8 + size, y + size))
    write(label, x + 8.0, y, 4.0)

# Render each layer in its own colour, the later ones on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
colours = {"macro": (0x707070, 0xe8e8e8), "outline": (0x000000, 0x000000), "spare": (0xb0b0b0, 0xb0b0b0),
           "used": (0xe8202a, 0xe8202a), "register": (0x600000, 0xa00010), "mark": (0x000000, 0x000000),
           "label": (0xc00000, 0xc00000), "text": (0x000000, 0x000000)}
colours.update({f"net{index}": (colour, colour) for index, (_, _, colour) in enumerate(NET_ROLES)})
for kind in kinds:
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    props.frame_color, props.fill_color = colours[kind]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()

view.zoom_box(extent)
try:
    view.save_image_with_options(args.output, args.width, args.width, 0, 3, 0, extent, False)
except RuntimeError as error:
    fail(f"cannot write {args.output}: {error}")
print(f"eco picture: wrote {args.output} ({args.width} x {args.width} px) in {time.time() - start:.0f} s")
