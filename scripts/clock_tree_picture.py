"""Clock tree picture: the cells of one clock's tree by level over the placement."""

import argparse
import re
from collections import Counter

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("cells_file", help="cell list written by scripts/clock_levels.tcl (CLOCK_LEVELS_CELLS)")
parser.add_argument("png_file")
parser.add_argument("--clock", default="clk")
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

LEVEL_COLOURS = [0xe6194b, 0xf58231, 0xbfa300, 0x3cb44b, 0x42d4f4, 0x4363d8, 0x911eb4, 0xf032e6,
                 0x800000, 0x469990, 0x000075, 0x808000]
MACRO_SIZES = {"fakeram7_256x256": (33.25, 84.0), "fakeram7_2048x39": (20.33, 166.6)}

# Read the outline, the macros and the placed cells
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
print(f"clock_tree_picture: {len(placed)} components")

# Read the tree cells of the clock, with their level and driver
cells = {}
for line in open(args.cells_file).read().splitlines()[1:]:
    clock, level, name, master, x, y, driver = line.split()
    if clock == args.clock:
        cells[name] = (int(level), master, float(x), float(y), driver)
if args.clock not in cells:
    raise SystemExit(f"clock_tree_picture: no port of {args.clock} in {args.cells_file}")
levels = max(level for level, *_ in cells.values())
print(f"clock_tree_picture: {len(cells) - 1} cells of {args.clock} on {levels} levels")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
cell_layer = layout.layer(1, 0)
register_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
die_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
level_layers = [layout.layer(100 + level, 0) for level in range(levels + 1)]
top.shapes(die_layer).insert(db.DBox(*die))

# Draw the placement faintly, registers a shade darker, macros as outlines
for name, master, x, y, orient in placed:
    x, y = float(x) / units, float(y) / units
    if master in MACRO_SIZES:
        width, height = MACRO_SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    elif re.match(r"^(SDF|DFF)", master):
        top.shapes(register_layer).insert(db.DBox(x, y, x + 0.4, y + 0.4))
    elif not re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        top.shapes(cell_layer).insert(db.DBox(x, y, x + 0.4, y + 0.4))

# Join each tree cell to its driver and mark it, both in the colour of its level
counts = Counter()
for name, (level, master, x, y, driver) in sorted(cells.items(), key=lambda item: -item[1][0]):
    if master == "port":
        continue
    counts[level] += 1
    layer = level_layers[level]
    if driver in cells:
        _, _, driver_x, driver_y, _ = cells[driver]
        path = db.DPath([db.DPoint(driver_x, driver_y), db.DPoint(driver_x, y), db.DPoint(x, y)], 0.5)
        top.shapes(layer).insert(path)
    size = 3.0 if level <= 6 else 1.6
    top.shapes(layer).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def write(words, x, y, height):
    label = db.DText(words, x, y)
    label.size = height
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)


# Draw the legend east of the die
legend_x = die[2] + 12.0
line_y = die[3] - 4.0
if args.title:
    write(args.title, legend_x, line_y, 5.5)
    line_y -= 14.0
write(f"{args.clock} tree by level", legend_x, line_y, 5.0)
line_y -= 9.0
for level in range(1, levels + 1):
    masters = Counter(master.split("_")[0] for level_of, master, *_ in cells.values() if level_of == level)
    top.shapes(level_layers[level]).insert(db.DBox(legend_x, line_y - 2.5, legend_x + 6.0, line_y + 2.5))
    names = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    write(f"{level}: {names}", legend_x + 9.0, line_y, 3.6)
    line_y -= 7.0
line_y -= 6.0
write("Lines join each cell to its driver", legend_x, line_y, 3.6)
write("(flight lines, not routed wires).", legend_x, line_y - 5.5, 3.6)
write("Grey dots: other cells, blue: registers.", legend_x, line_y - 11.0, 3.6)

# Render each layer in its own colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()


def show(source, frame, fill=None, width=1):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.frame_color = frame
    if fill is None:
        props.dither_pattern = 1
    else:
        props.fill_color = fill
        props.dither_pattern = 0
    props.width = width
    view.insert_layer(view.end_layers(), props)


show("1/0@1", 0xdcdcdc, 0xdcdcdc)
show("2/0@1", 0xc4d0ec, 0xc4d0ec)
show("3/0@1", 0x303030, None, 2)
show("4/0@1", 0x000000, None, 2)
for level in range(levels, 0, -1):
    colour = LEVEL_COLOURS[(level - 1) % len(LEVEL_COLOURS)]
    show(f"{100 + level}/0@1", colour, colour)
show("5/0@1", 0x000000, 0x000000)
view.max_hier()

extent = db.DBox(die[0] - 6.0, die[1] - 6.0, legend_x + 200.0, die[3] + 6.0)
height = int(round(args.width * extent.height() / extent.width()))
view.zoom_box(extent)
view.save_image_with_options(args.png_file, args.width, height, 0, 3, 0, extent, False)
print(f"clock_tree_picture: wrote {args.png_file} ({args.width} x {height} px)")
