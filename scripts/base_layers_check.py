# Base-layer check of a changed layout

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

UPPER_LAYER = re.compile(r"^(M[1-9]|V[1-9])$")
FILL = re.compile(r"^(FILLER|DECAP)")
LISTED = 10
PLAIN = ("dbu", "top", "base-layers")
COUNTED = ("top-instances", "upper")
NAMED = ("layer", "cell", "placed", "tile")
TILE = 20
SHA = re.compile(r"^[0-9a-f]{64}$")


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
    except (OSError, RuntimeError) as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    print(f"base layers: read {path}, {layout.cells()} cells, top {tops[0].name}")
    return layout


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# Split a layout's layers into base and upper ones by the layer map, dropping empty ones
def base_layers(layout, layer_map, path):
    base = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in layer_map:
            fail(f"{path} has layer {layer_text(key)}, which the layer map does not name")
        if UPPER_LAYER.match(layer_map[key].split()[0]):
            continue
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            base[key] = index
    return base


# Return the names of the cells that hold base-layer shapes, themselves or below
# An empty cell is an abstract whose layout is merged later (the SRAMs), so it counts as one.
def cells_with_base(layout, base):
    holding = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if (
            cell.is_empty()
            or any(not cell.shapes(index).is_empty() for index in base.values())
            or any(layout.cell(child).name in holding for child in cell.each_child_cell())
        ):
            holding.add(cell.name)
    return holding


def sha256(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# Return a cell's merged polygons and texts on one layer
def shape_lines(cell, index):
    region = db.Region(cell.shapes(index))
    region.remove_properties()
    polygons = []
    for polygon in region.each_merged():
        polygon = polygon.downcast()
        polygon.sort_holes()
        polygons.append(str(polygon))
    texts = [str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts)]
    return sorted(polygons), sorted(texts)


# List a cell's instances of base-bearing cells by name and transformation, arrays expanded
def placements(layout, cell, holding):
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name not in holding:
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            yield child, transformation


def tile_span(corner):
    return [f"{int(value)}..{int(value) + TILE}" for value in corner.split(",")]


# Digest the layout below M1 as text lines
def make_digest(layout, layer_map, path):
    base = base_layers(layout, layer_map, path)
    keys = sorted(base)
    top = layout.top_cells()[0]
    holding = cells_with_base(layout, base)
    names = ", ".join(f"{layer_text(key)} {layer_map[key]}" for key in keys)
    print(f"base layers: {len(keys)} base layers ({names})")
    print(f"base layers: {len(holding) - 1} cells hold base layers below the top")
    for name in holding:
        if re.search(r"\s", name):
            fail(f"cell name {name!r} holds a space")
    lines = [
        f"dbu {layout.dbu!r}",
        f"top {top.name}",
        "base-layers " + " ".join(layer_text(key) for key in keys),
    ]

    # Hash the top instances, in all, by cell and by tile
    everything = []
    by_cell = defaultdict(list)
    by_tile = defaultdict(list)
    boxes = {}
    tile = round(TILE / layout.dbu)
    for child, transformation in placements(layout, top, holding):
        line = f"{child.name} {transformation}"
        everything.append(line)
        by_cell[child.name].append(line)
        if child.name not in boxes:
            boxes[child.name] = child.bbox()
        box = boxes[child.name]
        center = transformation.disp if box.empty() else box.transformed(transformation).center()
        by_tile[(center.x // tile, center.y // tile)].append(line)
    everything.sort()
    lines.append(f"top-instances count={len(everything)} sha256={sha256(everything)}")
    print(f"base layers: top cell: {len(everything)} instances of {len(by_cell)} cells with base layers, "
          f"in {len(by_tile)} tiles of {TILE} um")

    # Count the top's shapes and vias on M1 and above
    upper_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if UPPER_LAYER.match(layer_map[(info.layer, info.datatype)].split()[0]):
            upper_shapes += top.shapes(index).size()
    upper_instances = sum(
        instance.size() for instance in top.each_inst() if layout.cell(instance.cell_index).name not in holding
    )
    lines.append(f"upper shapes={upper_shapes} instances={upper_instances}")

    # Hash the top's own shapes on each base layer
    for key in keys:
        polygons, texts = shape_lines(top, base[key])
        hashed = sha256(polygons + ["text " + text for text in texts])
        lines.append(f"layer {layer_text(key)} polygons={len(polygons)} texts={len(texts)} sha256={hashed}")

    # Hash every other base-bearing cell, layer by layer
    for name in sorted(holding - {top.name}):
        cell = layout.cell(name)
        counts = []
        hashed = []
        text_count = 0
        for key in keys:
            polygons, texts = shape_lines(cell, base[key])
            if polygons or texts:
                shapes = [f"layer {layer_text(key)}"] + polygons + ["text " + text for text in texts]
                hashed += shapes
                counts.append(f"{layer_text(key)}={len(polygons)},{sha256(shapes)[:8]}")
                text_count += len(texts)
        instances = sorted(f"{child.name} {transformation}" for child, transformation
                           in placements(layout, cell, holding))
        hashed += ["instance " + line for line in instances]
        fields = " ".join([f"instances={len(instances)}", f"texts={text_count}"] + counts)
        lines.append(f"cell {name} {fields} sha256={sha256(hashed)}")

    for name in sorted(by_cell):
        placed = sorted(by_cell[name])
        lines.append(f"placed {name} count={len(placed)} sha256={sha256(placed)}")
    for column, row in sorted(by_tile, key=lambda corner: (corner[1], corner[0])):
        placed = sorted(by_tile[(column, row)])
        lines.append(f"tile {column * TILE},{row * TILE} count={len(placed)} sha256={sha256(placed)}")
    return lines


# Split a digest line into its key and value
def parse_line(text):
    words = text.split()
    fields = words[2:] if words[0] in NAMED else words[1:]
    if words[0] in PLAIN and len(words) > 1:
        return (words[0],), " ".join(words[1:])
    if words[0] not in COUNTED + NAMED or len(words) < (3 if words[0] in NAMED else 2):
        return None, None
    if not all(re.fullmatch(r"[^=\s]+=[^=\s]+", field) for field in fields):
        return None, None
    if words[0] == "tile" and not re.fullmatch(r"-?\d+,-?\d+", words[1]):
        return None, None
    value = dict(field.split("=") for field in fields)
    if "sha256" in value and not SHA.match(value["sha256"]):
        return None, None
    return tuple(words[:2] if words[0] in NAMED else words[:1]), value


def read_digest(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the digest {path}: {error}")
    header = []
    entries = {}
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                header.append(text)
                continue
            key, value = parse_line(text)
            if key is None:
                fail(f"{path} line {number}: cannot parse {text[:120]!r}")
            if key in entries:
                fail(f"{path} line {number}: {' '.join(key)} is given twice")
            entries[key] = value
    for kind in PLAIN + COUNTED:
        if (kind,) not in entries:
            fail(f"{path} has no {kind} line")
    return header, entries


def write_digest(arguments, layer_map):
    layout = read_gds(arguments.gds)
    lines = make_digest(layout, layer_map, arguments.gds)
    header = [
        "# Base layers below M1, generated by scripts/base_layers_check.py --write-digest",
        f"# from {arguments.source or arguments.gds}",
        "# Check a layout against it with scripts/base_layers_check.py --digest FILE --gds GDS --layers LYP",
    ]
    text = "\n".join(header + lines) + "\n"
    try:
        with open(arguments.write_digest, "w") as handle:
            handle.write(text)
    except OSError as error:
        fail(f"cannot write {arguments.write_digest}: {error}")
    print(f"base layers: wrote {arguments.write_digest}, {len(lines)} lines, {len(text)} bytes")


# Describe how one digest line differs from the line of the layout
def describe(key, stored, found, layer_map):
    def layer_name(field):
        match = re.fullmatch(r"(\d+)/(\d+)", field)
        name = layer_map.get((int(match.group(1)), int(match.group(2)))) if match else None
        return f"{field} ({name})" if name else field

    kind = key[0]
    where = {
        "layer": lambda: f"the top cell's own shapes on {layer_name(key[1])}",
        "cell": lambda: f"cell {key[1]}",
        "placed": lambda: f"top instances of {key[1]}",
        "tile": lambda: "top instances in the tile at x = {0[0]} um, y = {0[1]} um".format(tile_span(key[1])),
        "top-instances": lambda: "top instances of cells with base layers",
    }[kind]()
    holds = " holds base layers" if kind == "cell" else ":"
    if stored is None:
        return f"{where}{holds} only in the layout"
    if found is None:
        return f"{where}{holds} only in the digest"
    # Name every count that differs, then every layer whose hash alone differs
    changes = []
    for field in list(stored) + [field for field in found if field not in stored]:
        before = stored.get(field, "0")
        after = found.get(field, "0")
        if field == "sha256" or before == after:
            continue
        before_count = before.split(",")[0]
        after_count = after.split(",")[0]
        if before_count != after_count:
            changes.append(f"{layer_name(field)} {before_count} in the digest, {after_count} in the layout")
        else:
            changes.append(f"{layer_name(field)} differs in shape or text, {before_count} polygons in both")
    if changes:
        return f"{where}: " + ", ".join(changes)
    if kind in ("placed", "tile", "top-instances"):
        return f"{where}: {stored.get('count')} in both, placed differently"
    return f"{where}: same counts, different geometry"


def check_digest(arguments, layer_map):
    header, stored = read_digest(arguments.digest)
    source = next((line[len("# from "):] for line in header if line.startswith("# from ")), "an unnamed layout")
    print(f"base layers: read {arguments.digest}, {len(stored)} lines, made from {source}")
    layout = read_gds(arguments.gds)

    # Stop at a different database unit or top cell, since every line would then differ
    if f"{layout.dbu!r}" != stored[("dbu",)]:
        fail(f"database unit {layout.dbu!r} in {arguments.gds}, {stored[('dbu',)]} in the digest")
    if layout.top_cells()[0].name != stored[("top",)]:
        fail(f"top cell {layout.top_cells()[0].name} in {arguments.gds}, {stored[('top',)]} in the digest")

    found = {}
    for line in make_digest(layout, layer_map, arguments.gds):
        key, value = parse_line(line)
        found[key] = value
    faults = 0

    # Compare the lists of base layers
    stored_layers = stored[("base-layers",)].split()
    found_layers = found[("base-layers",)].split()
    print(f"base layers: comparing {len(stored_layers)} base layers of the digest "
          f"with {len(found_layers)} of the layout")
    for field in [layer for layer in found_layers if layer not in stored_layers][:LISTED]:
        print(f"base layers: layer {field} holds shapes only in the layout")
    for field in [layer for layer in stored_layers if layer not in found_layers][:LISTED]:
        print(f"base layers: layer {field} holds shapes only in the digest")
    if stored_layers != found_layers:
        faults += 1

    # Show the change on M1 and above, which is allowed
    print(f"base layers: M1 and above in the top cell: {stored[('upper',)].get('shapes')} shapes and "
          f"{stored[('upper',)].get('instances')} other instances in the digest, "
          f"{found[('upper',)].get('shapes')} and {found[('upper',)].get('instances')} in the layout")

    # Compare every other line, kind by kind
    titles = {
        "top-instances": "top instance list",
        "layer": "top-cell layers",
        "cell": "cells with base layers",
        "placed": "cells placed in the top",
        "tile": f"tiles of {TILE} um with top instances",
    }
    for kind in ("top-instances", "layer", "cell", "placed", "tile"):
        keys = sorted(key for key in stored.keys() | found.keys() if key[0] == kind)
        differing = [key for key in keys if stored.get(key) != found.get(key)]
        if kind == "placed":
            differing.sort(key=lambda key: (bool(FILL.match(key[1])), key[1]))
        if kind == "tile":
            differing.sort(key=lambda key: tuple(reversed([int(corner) for corner in key[1].split(",")])))
        for key in differing[:LISTED]:
            print(f"base layers: {describe(key, stored.get(key), found.get(key), layer_map)}")
        if len(differing) > LISTED:
            print(f"base layers: ... and {len(differing) - LISTED} more")
        print(f"base layers: {titles[kind]}: {len(keys)} compared, {len(differing)} differ")
        faults += len(differing)

    if faults:
        fail(f"{faults} digest lines differ below M1")
    print("base layers: PASS, the layout matches the digest below M1 "
          "and can differ only in M1 and above and their vias")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True)
    parser.add_argument("--gds", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write-digest", metavar="FILE")
    mode.add_argument("--digest", metavar="FILE")
    parser.add_argument("--source", metavar="TEXT")
    arguments = parser.parse_args()

    layer_map = read_layer_map(arguments.layers)
    print(f"base layers: {len(layer_map)} layers in {arguments.layers}")
    if arguments.write_digest:
        write_digest(arguments, layer_map)
    else:
        check_digest(arguments, layer_map)


if __name__ == "__main__":
    main()
