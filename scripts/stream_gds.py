# GDS stream of the final DEF

import re
import sys

import pya

# Read the file list that the final stage wrote
stream_list = {"lef": [], "gds": [], "abstract": []}
with open(files) as handle:  # noqa: F821 (given by klayout -rd)
    for line in handle:
        kind, _, value = line.strip().partition(" ")
        stream_list.setdefault(kind, []).append(value)
print(f"stream: {len(stream_list['lef'])} LEF files, {len(stream_list['gds'])} cell libraries")

# Read the DEF with the platform's layer map and every LEF by its full path
technology = pya.Technology()
technology.load(stream_list["tech"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = stream_list["lef"]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821

# Empty the cells that the LEF drew, so that the cell GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for library in stream_list["gds"]:
    layout.read(library)

# Keep only the tree under the top cell
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# Check that every cell has a layout, the SRAM abstracts aside
# The platform ships no GDS for its fakeram macros, so they stay empty cells.
abstract = re.compile("|".join(re.escape(name) for name in stream_list["abstract"]) or "$^")
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if abstract.fullmatch(cell.name):
            print(f"stream: {cell.name} kept as an empty abstract")
        else:
            print(f"stream: FAIL {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: FAIL {cell.name} is not placed")
        errors += 1
if errors:
    print(f"stream: {errors} cells failed")
    sys.exit(1)

final.write(gds_file)  # noqa: F821
print(f"stream: wrote {gds_file} with {final.cells()} cells")
