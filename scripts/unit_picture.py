"""Floorplan picture by unit"""

import argparse
import collections
import glob
import os
import re
import time

import klayout.db as db
import klayout.lay as lay

UNITS = (
    ("u_input", ("u_input",), 0xf58231),
    ("u_lmcs", ("u_lmcs",), 0x911eb4),
    ("u_chroma", ("u_chroma",), 0x3cb44b),
    ("u_vpass", ("u_vpass",), 0x4363d8),
    ("u_hpass", ("u_hpass",), 0xe6194b),
    ("u_mem", ("u_mem",), 0x1fb5c9),
    ("u_output", ("u_output",), 0xf032e6),
    ("u_axi_regs", ("u_axi_regs",), 0x9a6324),
    ("u_tables", ("u_tables",), 0x8fc31f),
    ("u_delay_*", ("u_delay_luma", "u_delay_left", "u_delay_vertical", "u_delay_horizontal"), 0xd4a900),
    ("top level, u_stall, u_reset", ("luma_rows01", "luma_rows23", "u_stall", "u_reset", "u_cg_rows01",
                                     "u_cg_rows23"), 0x469990),
)
CLOCK_TREE = ("clock tree", 0x000000)
UNATTRIBUTED = ("not attributed", 0xb0b0b0)

PIN_GROUPS = (
    ("rec_*, edge_*", r"^(rec|edge)_", 0x2f4b7c),
    ("out_*", r"^out_", 0xc2185b),
    ("axi_*", r"^axi_(?!clk|rst)", 0x6d4c41),
    ("rst_n, axi_rst_n, scan_*", r"^(rst_n|axi_rst_n|scan_)", 0x607d8b),
)
CLOCK_PINS = ("clk", "axi_clk")
CLOCK_COLOUR = 0xd50000

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE_CELL = re.compile(r"^spare_g(\d+)_")
CLOCK_CELL = re.compile(r"^(clkbuf_|axi_clk_balance_)")
# Scan, clock and high-fanout nets are left out of the vote below, because they run across units.
SKIPPED_PINS = {"CLK", "clk", "SE", "SI"}
FANOUT_MAX = 32

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1100)
parser.add_argument("--tree", help="clk tree cell list written by scripts/clock_levels.tcl (CLOCK_LEVELS_CELLS)")
parser.add_argument("--tree-levels", type=int, default=6)
args = parser.parse_args()
started = time.time()


def step(message):
    print(f"unit_picture: {message} ({time.time() - started:.0f} s)", flush=True)


# Read the cell sizes from the kit's LEFs
sizes = {}
for lef in sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))):
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
if not sizes:
    raise SystemExit(f"unit_picture: no cell sizes in {args.lef_dir}")

# Read the macro roles from the flow settings
settings = open(args.settings).read()
block = re.search(r"set macro_roles \{(.*?)\}", settings, re.S)
if not block:
    raise SystemExit(f"unit_picture: no macro_roles in {args.settings}")
words = block.group(1).split()
roles = [(words[i], re.compile(re.escape(words[i + 1]).replace(r"\*", ".*"))) for i in range(0, len(words), 2)]

# Parse the outline, rows, components, pins and net connections of the DEF
units = 1000.0
die = None
rows = []
cells = {}
pins = []
nets = []
section = None
net = None
with open(args.def_file) as stream:
    for line in stream:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith("ROW "):
                words = line.split()
                length = int(words[7]) * float(words[11]) / units
                rows.append((float(words[3]) / units, float(words[4]) / units, length))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            words = line.split()
            if words and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    cells[words[1]] = (words[2], float(placed.group(1)) / units, float(placed.group(2)) / units,
                                       placed.group(3))
        elif section == "pins":
            words = line.split()
            if words and words[0] == "-":
                pins.append([words[1], None, "SPECIAL" in words])
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed and pins:
                pins[-1][1] = (float(placed.group(1)) / units, float(placed.group(2)) / units)
        elif section == "nets":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = []
                nets.append(net)
                stripped = stripped.split(None, 2)[2] if stripped.count(" ") > 1 else ""
            elif net is None or stripped.startswith(("+", "NEW")):
                net = None
                continue
            head = stripped.split("+", 1)
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                if instance != "PIN" and pin not in SKIPPED_PINS:
                    net.append(instance)
            if len(head) > 1:
                net = None
if die is None or not cells or not rows:
    raise SystemExit(f"unit_picture: no outline, rows or components in {args.def_file}")
step(f"{len(cells)} components, {len(pins)} pins, {len(nets)} nets")

# Seed the unit of every cell whose name carries it
# Synthesis flattens the design, so only registers, clock gates and macros keep their unit in the
# instance name. Every other cell takes the unit that most of its neighbours belong to.
unit_of_prefix = {prefix: index for index, (_, prefixes, _) in enumerate(UNITS) for prefix in prefixes}
clock_class = len(UNITS)
unattributed_class = len(UNITS) + 1
label = {}
logic = []
macros = []
spare_groups = collections.defaultdict(list)
for name, (master, x, y, orient) in cells.items():
    if PHYSICAL.match(master) or master.startswith("PHY_EDGE"):
        continue
    spare = SPARE_CELL.match(name)
    if spare:
        spare_groups[spare.group(1)].append((x, y))
        continue
    if master not in sizes:
        raise SystemExit(f"unit_picture: no LEF size for {master} ({name})")
    if master.startswith("fakeram"):
        macros.append(name)
        continue
    logic.append(name)
    if CLOCK_CELL.match(name):
        label[name] = clock_class
        continue
    prefix = re.split(r"[.\\$]", name, 1)[0]
    if prefix in unit_of_prefix:
        label[name] = unit_of_prefix[prefix]
    elif prefix.startswith("u_"):
        raise SystemExit(f"unit_picture: {name} belongs to no unit of the legend")
seeded = len(label)
for name in macros:
    label[name] = unit_of_prefix["u_mem"]
step(f"{seeded} of {len(logic)} cells named by unit")

# Attribute the other cells, one layer of neighbours at a time
neighbours = collections.defaultdict(list)
for members in nets:
    if 1 < len(members) <= FANOUT_MAX:
        for member in members:
            neighbours[member].append(members)
open_cells = [name for name in logic if name not in label]
layers = 0
while open_cells:
    found = {}
    for name in open_cells:
        votes = collections.Counter()
        for members in neighbours.get(name, ()):
            for member in members:
                unit = label.get(member)
                if unit is not None and unit != clock_class:
                    votes[unit] += 1
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
    open_cells = [name for name in open_cells if name not in found]
    layers += 1
for name in open_cells:
    label[name] = unattributed_class
step(f"{len(logic) - seeded - len(open_cells)} cells attributed in {layers} layers, {len(open_cells)} not attributed")

# Lay out the picture as shapes, one layer a colour
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
classes = [(name, colour) for name, _, colour in UNITS] + [CLOCK_TREE, UNATTRIBUTED]
class_layers = [layout.layer(index + 1, 0) for index in range(len(classes))]
counts = collections.Counter()

# Place the standard cells, each at its LEF size
for name in logic:
    master, x, y, orient = cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(class_layers[label[name]]).insert(db.DBox(x, y, x + width, y + height))
    counts[label[name]] += 1

# Outline the core and the die
row_ys = sorted({y for _, y, _ in rows})
row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
x_min = min(x for x, _, _ in rows)
x_max = max(x + length for x, _, length in rows)
y_min = row_ys[0]
y_max = row_ys[-1] + row_height
core = db.DBox(x_min, y_min, x_max, y_max)
frame_layer = layout.layer(100, 0)
top.shapes(frame_layer).insert(db.DBox(*die))
core_layer = layout.layer(101, 0)
top.shapes(core_layer).insert(core)

macro_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
role_layer = layout.layer(104, 0)
generator = db.TextGenerator.default_generator()


def write(text, x, y, height, align=db.HAlign.HAlignLeft):
    label_text = db.DText(text, x, y)
    label_text.font = 2
    label_text.size = height
    label_text.halign = align
    label_text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label_text)


# Outline the macros and name them by role
for name in macros:
    master, x, y, orient = cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    top.shapes(macro_layer).insert(box)
    role = next((role for role, pattern in roles if pattern.fullmatch(name)), None)
    if role is None:
        raise SystemExit(f"unit_picture: macro {name} matches no role")
    glyphs = generator.text(role, layout.dbu, 12.0 / generator.dheight())
    glyphs.move(box.center().to_itype(layout.dbu) - glyphs.bbox().center())
    top.shapes(role_layer).insert(glyphs)
step(f"{len(macros)} macros")

# Mark the pins outside the die edge, coloured by group
pin_layers = [layout.layer(200 + index, 0) for index in range(len(PIN_GROUPS) + 1)]
tick = 4.0
clock_points = []
for name, point, special in pins:
    if special or point is None:
        continue
    base = name.split("[")[0]
    x, y = point
    if base in CLOCK_PINS:
        clock_points.append((x, y))
        continue
    group = next((index for index, (_, pattern, _) in enumerate(PIN_GROUPS) if re.match(pattern, base)), None)
    if group is None:
        raise SystemExit(f"unit_picture: pin {name} belongs to no group")
    edges = {abs(x - die[0]): db.DBox(die[0] - tick, y - 0.3, die[0], y + 0.3),
             abs(x - die[2]): db.DBox(die[2], y - 0.3, die[2] + tick, y + 0.3),
             abs(y - die[1]): db.DBox(x - 0.3, die[1] - tick, x + 0.3, die[1]),
             abs(y - die[3]): db.DBox(x - 0.3, die[3], x + 0.3, die[3] + tick)}
    top.shapes(pin_layers[group]).insert(edges[min(edges)])
if not clock_points:
    raise SystemExit("unit_picture: no clock pin in the DEF")

# Mark the clock entry with an arrow from the north edge
clock_layer = pin_layers[-1]
for x, y in clock_points:
    arrow = [db.DPoint(x - 3.0, die[3] + 9.0), db.DPoint(x + 3.0, die[3] + 9.0), db.DPoint(x, die[3] + 0.5)]
    top.shapes(clock_layer).insert(db.DPolygon(arrow))
clock_x = sum(x for x, _ in clock_points) / len(clock_points)
write(", ".join(CLOCK_PINS), clock_x - 5.0, die[3] + 6.0, 5.0, db.HAlign.HAlignRight)

# Draw the legend east of the die
legend_x = die[2] + 14.0
line_y = die[3] - 4.0
if args.title:
    write(args.title, legend_x, line_y, 5.5)
    line_y -= 14.0
write("Cells by unit", legend_x, line_y, 5.0)
line_y -= 9.0
for index, (name, _) in enumerate(classes):
    top.shapes(class_layers[index]).insert(db.DBox(legend_x, line_y - 2.5, legend_x + 6.0, line_y + 2.5))
    write(f"{name} ({counts[index]:,})", legend_x + 9.0, line_y, 4.2)
    line_y -= 8.0
line_y -= 6.0
write("Pins", legend_x, line_y, 5.0)
line_y -= 9.0
for index, (name, _, _) in enumerate(PIN_GROUPS):
    top.shapes(pin_layers[index]).insert(db.DBox(legend_x, line_y - 0.6, legend_x + 6.0, line_y + 0.6))
    write(name, legend_x + 9.0, line_y, 4.2)
    line_y -= 8.0
arrow = [db.DPoint(legend_x, line_y + 3.0), db.DPoint(legend_x + 6.0, line_y + 3.0),
         db.DPoint(legend_x + 3.0, line_y - 3.0)]
top.shapes(clock_layer).insert(db.DPolygon(arrow))
write("clock entry", legend_x + 9.0, line_y, 4.2)
line_y -= 14.0
top.shapes(macro_layer).insert(db.DBox(legend_x, line_y - 3.0, legend_x + 6.0, line_y + 3.0))
write("macro, by role", legend_x + 9.0, line_y, 4.2)
line_y -= 8.0
top.shapes(core_layer).insert(db.DBox(legend_x, line_y - 3.0, legend_x + 6.0, line_y + 3.0))
write("core", legend_x + 9.0, line_y, 4.2)
line_y -= 8.0
write("Fill, tap and edge cells and", legend_x, line_y, 4.2)
write("routed wires are not drawn.", legend_x, line_y - 6.0, 4.2)

# Draw the clk tree's upper levels as lines from each cell to its driver
tree_layer = layout.layer(105, 0)
if args.tree:
    tree = {}
    for line in open(args.tree).read().splitlines()[1:]:
        clock, level, name, master, x, y, driver = line.split()
        if clock == "clk":
            tree[name] = (int(level), float(x), float(y), driver)
    if "clk" not in tree:
        raise SystemExit(f"unit_picture: no clk port in {args.tree}")
    drawn = 0
    for name, (level, x, y, driver) in tree.items():
        if level == 0 or level > args.tree_levels:
            continue
        source = tree["clk" if driver == "port" else driver]
        top.shapes(tree_layer).insert(db.DPath([db.DPoint(source[1], source[2]), db.DPoint(x, y)], 0.8))
        drawn += 1
    step(f"{drawn} clk tree cells drawn to level {args.tree_levels}")
    line_y -= 14.0
    top.shapes(tree_layer).insert(db.DBox(legend_x, line_y - 0.4, legend_x + 6.0, line_y + 0.4))
    write(f"clk tree, levels 1 to {args.tree_levels},", legend_x + 9.0, line_y, 4.2)
    write("cell to its driver", legend_x + 9.0, line_y - 6.0, 4.2)

# Mark each spare cell group at its cells' centroid
spare_layer = layout.layer(106, 0)
if spare_groups:
    for members in spare_groups.values():
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        top.shapes(spare_layer).insert(db.DPolygon([db.DPoint(cx - 3.0, cy), db.DPoint(cx, cy + 3.0),
                                                   db.DPoint(cx + 3.0, cy), db.DPoint(cx, cy - 3.0)]))
    step(f"{len(spare_groups)} spare cell groups marked")
    line_y -= 14.0
    top.shapes(spare_layer).insert(db.DPolygon([db.DPoint(legend_x, line_y), db.DPoint(legend_x + 3.0, line_y + 3.0),
                                               db.DPoint(legend_x + 6.0, line_y), db.DPoint(legend_x + 3.0, line_y - 3.0)]))
    write(f"spare cell group ({len(spare_groups)})", legend_x + 9.0, line_y, 4.2)

# Render each layer in its own colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()


def show(source, frame, fill=None, width=1, dither=0):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.frame_color = frame
    if fill is None:
        props.dither_pattern = 1
    else:
        props.fill_color = fill
        props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)


show("102/0@1", 0x303030, 0xe8e8e8, 2)
for index, (_, colour) in enumerate(classes):
    show(f"{index + 1}/0@1", colour, colour)
show("100/0@1", 0x909090)
show("101/0@1", 0x000000, None, 2)
for index, (_, _, colour) in enumerate(PIN_GROUPS):
    show(f"{200 + index}/0@1", colour, colour)
show(f"{200 + len(PIN_GROUPS)}/0@1", CLOCK_COLOUR, CLOCK_COLOUR)
show("103/0@1", 0x000000, 0x000000)
show("104/0@1", 0x303030, 0x303030)
show("105/0@1", 0x000000, 0x000000)
show("106/0@1", 0x000000, 0xff00c0, 2)
view.max_hier()

# Frame the die, its pins and the legend
extent = db.DBox(die[0] - 10.0, die[1] - 10.0, legend_x + 116.0, die[3] + 14.0)
height = int(round(args.width * extent.height() / extent.width()))
view.zoom_box(extent)
view.save_image_with_options(args.png_file, args.width, height, 0, 3, 0, extent, False)
step(f"wrote {args.png_file} ({args.width} x {height} px, {os.path.getsize(args.png_file) // 1024} kB)")
