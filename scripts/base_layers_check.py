# Base-layer check of a changed layout

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

UPPER_LAYER = re.compile(r"^(M[1-9]|V[1-9])$")
FILL = re.compile(r"^(FILLER|DECAP)")
LISTED = 10


def fail(message):
    print(f"base layers: FAIL {message}")
    sys.exit(1)


# Read the kit's layer properties: every layer and datatype with its name
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    layers = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source", "")
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if not match:
            fail(f"layer map entry without a layer: {source!r}")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip() or source
        layers[(int(match.group(1)), int(match.group(2)))] = name
    if not layers:
        fail(f"no layers in {path}")
    if not any(UPPER_LAYER.match(name.split()[0]) for name in layers.values()):
        fail(f"no metal layer named in {path}")
    return layers


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    print(f"base layers: read {path}, {layout.cells()} cells, top {tops[0].name}")
    return layout


# Split a layout's layers into base and upper ones by the layer map
def base_layers(layout, layer_map, path):
    base = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in layer_map:
            fail(f"{path} has layer {info.layer}/{info.datatype}, which the layer map does not name")
        if not UPPER_LAYER.match(layer_map[key].split()[0]):
            base[key] = index
    return base


# Return the names of the cells that hold base-layer shapes, themselves or below
def cells_with_base(layout, base):
    holding = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in base.values()) or any(
            layout.cell(child).name in holding for child in cell.each_child_cell()
        ):
            holding.add(cell.name)
    return holding


# Count a cell's instances of base-bearing cells by name and transformation, arrays expanded
def instance_counts(layout, cell, holding):
    counts = Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name not in holding:
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            counts[(name, str(transformation))] += 1
    return counts


def texts(cell, index):
    return sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


# Compare a cell's own shapes on one base layer, geometry and text
def layer_differs(base_cell, changed_cell, base_index, changed_index):
    base_region = db.Region(base_cell.shapes(base_index)) if base_index is not None else db.Region()
    changed_region = db.Region(changed_cell.shapes(changed_index)) if changed_index is not None else db.Region()
    differs = not (base_region ^ changed_region).is_empty()
    base_texts = texts(base_cell, base_index) if base_index is not None else []
    changed_texts = texts(changed_cell, changed_index) if changed_index is not None else []
    return differs or base_texts != changed_texts


# Compare the COMPONENTS section of two DEFs
def read_components(path):
    components = {}
    declared = None
    statement = ""
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(
                r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b",
                statement,
            )
            unplaced = re.match(r"^\s*-\s+(\S+)\s+(\S+).*\+\s*UNPLACED", statement)
            if match:
                name, master, _, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            elif unplaced:
                components[unplaced.group(1)] = (unplaced.group(2), "UNPLACED", None, None, None)
            else:
                fail(f"{path}: cannot parse component {statement.strip()[:200]!r}")
            statement = ""
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    print(f"base layers: read {path}, {declared} components")
    return components


def compare_components(base_def, changed_def):
    base = read_components(base_def)
    changed = read_components(changed_def)
    # List real cells ahead of fill, which a change that moves a cell also moves
    def order(components):
        return lambda name: (bool(FILL.match(components[name][0])), name)

    removed = sorted(set(base) - set(changed), key=order(base))
    added = sorted(set(changed) - set(base), key=order(changed))
    altered = sorted((name for name in set(base) & set(changed) if base[name] != changed[name]), key=order(base))
    for name in removed[:LISTED]:
        print(f"base layers: DEF component {name} ({base[name][0]}) is missing from the changed layout")
    for name in added[:LISTED]:
        print(f"base layers: DEF component {name} ({changed[name][0]}) is new in the changed layout")
    for name in altered[:LISTED]:
        print(f"base layers: DEF component {name} was {' '.join(map(str, base[name]))}, "
              f"is {' '.join(map(str, changed[name]))}")
    faults = len(removed) + len(added) + len(altered)
    print(f"base layers: DEF components: {len(removed)} removed, {len(added)} added, "
          f"{len(altered)} changed in cell, place, orientation or status")
    return faults


def compare_gds(base_path, changed_path, layer_map):
    base_layout = read_gds(base_path)
    changed_layout = read_gds(changed_path)
    faults = 0
    if base_layout.dbu != changed_layout.dbu:
        print(f"base layers: database unit {base_layout.dbu} against {changed_layout.dbu}")
        return 1
    base = base_layers(base_layout, layer_map, base_path)
    changed = base_layers(changed_layout, layer_map, changed_path)
    names = ", ".join(sorted({layer_map[key].split()[0] for key in base.keys() | changed.keys()}))
    print(f"base layers: comparing {len(base.keys() | changed.keys())} base layers ({names})")

    # Compare the top cells' instances of cells that hold base layers
    base_top = base_layout.top_cells()[0]
    changed_top = changed_layout.top_cells()[0]
    if base_top.name != changed_top.name:
        print(f"base layers: top cell {base_top.name} against {changed_top.name}")
        faults += 1
    base_holding = cells_with_base(base_layout, base)
    changed_holding = cells_with_base(changed_layout, changed)
    base_instances = instance_counts(base_layout, base_top, base_holding)
    changed_instances = instance_counts(changed_layout, changed_top, changed_holding)
    missing = base_instances - changed_instances
    new = changed_instances - base_instances
    for (name, transformation), count in sorted(missing.items(), key=lambda item: bool(FILL.match(item[0][0])))[:LISTED]:
        print(f"base layers: instance of {name} at {transformation} is missing from the changed GDS ({count})")
    for (name, transformation), count in sorted(new.items(), key=lambda item: bool(FILL.match(item[0][0])))[:LISTED]:
        print(f"base layers: instance of {name} at {transformation} is new in the changed GDS ({count})")
    print(f"base layers: top instances: {sum(base_instances.values())} in the base, "
          f"{sum(missing.values())} missing, {sum(new.values())} new")
    faults += sum(missing.values()) + sum(new.values())

    # Count the top cells' shapes and via instances on M1 and above, which a change may alter
    def upper_counts(layout, top, holding):
        shapes = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if UPPER_LAYER.match(layer_map[(info.layer, info.datatype)].split()[0]):
                shapes += top.shapes(index).size()
        vias = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name not in holding)
        return shapes, vias

    print("base layers: M1 and above in the top cells: {} shapes and {} other instances in the base, "
          "{} and {} in the changed GDS".format(*upper_counts(base_layout, base_top, base_holding),
                                                 *upper_counts(changed_layout, changed_top, changed_holding)))

    # Compare every cell that holds base layers, the top's own shapes included
    cells = sorted(base_holding | changed_holding)
    differing = []
    for name in cells:
        if name not in base_holding or name not in changed_holding:
            if name not in differing:
                differing.append(name)
            continue
        base_cell = base_layout.cell(name)
        changed_cell = changed_layout.cell(name)
        for key in sorted(base.keys() | changed.keys()):
            if layer_differs(base_cell, changed_cell, base.get(key), changed.get(key)):
                print(f"base layers: cell {name} differs on {layer_map[key]} ({key[0]}/{key[1]})")
                differing.append(name)
                break
        if name != base_top.name and name not in differing:
            if instance_counts(base_layout, base_cell, base_holding) != instance_counts(
                changed_layout, changed_cell, changed_holding
            ):
                print(f"base layers: cell {name} differs in its instances")
                differing.append(name)
    for name in differing[:LISTED]:
        if name not in base_holding:
            print(f"base layers: cell {name} holds base layers only in the changed GDS")
        elif name not in changed_holding:
            print(f"base layers: cell {name} holds base layers only in the base GDS")
    print(f"base layers: {len(cells)} cells with base layers compared, {len(differing)} differ")
    return faults + len(differing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--changed-gds", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--changed-def", required=True)
    arguments = parser.parse_args()

    layer_map = read_layer_map(arguments.layers)
    print(f"base layers: {len(layer_map)} layers in {arguments.layers}")
    faults = compare_components(arguments.base_def, arguments.changed_def)
    faults += compare_gds(arguments.base_gds, arguments.changed_gds, layer_map)
    if faults:
        fail(f"{faults} differences below M1 or in the placed cells")
    print("base layers: PASS, the changed layout differs from its base only in M1 and above and their vias")


if __name__ == "__main__":
    main()
