"""Placement picture: every placed cell as a dot coloured by its kind, macros as outlines."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()

# Read the outline and the placed components
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section)
print(f"picture: {len(placed)} components")

# Colour each kind of cell
colours = {"logic": 0x9a9a9a, "buffer": 0xf58231, "register": 0x4363d8, "gate": 0xe6194b, "tap": 0x3cb44b}
kinds = (("register", r"^(SDF|DFF|DHL|DLL)"), ("gate", r"^ICG"), ("buffer", r"^(BUF|INV|HB)"), ("tap", r"^TAPCELL"))
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, 1)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(db.DBox(*die))

# Draw cells as dots and macros as boxes from their LEF sizes
macro_size = {"fakeram7_256x256": (33.25, 84.0), "fakeram7_2048x39": (20.33, 166.6)}
for name, master, x, y in placed:
    x, y = float(x) / units, float(y) / units
    if master in macro_size:
        width, height = macro_size[master]
        orient = re.search(rf"- {re.escape(name)} .*?\( -?\d+ -?\d+ \) (\S+)", section).group(1)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
        continue
    kind = next((kind for kind, pattern in kinds if re.match(pattern, master)), "logic")
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + 0.4, y + 0.4))

# Render with one colour a kind
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
for kind, colour in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(colours).index(kind) + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.name = kind
    view.insert_layer(view.end_layers(), props)
for source, colour in (("100/0@1", 0x000000), ("101/0@1", 0x000000)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.frame_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 800, 800)
print(f"picture: wrote {png_path}")
