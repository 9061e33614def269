# ----------------------------------------------------------------------------
# gds_layers.py    Mask layers changed between two GDS files
# ----------------------------------------------------------------------------
# Run as: $PYTHON_EXE scripts/gds_layers.py OLD.gds NEW.gds --out REPORT.rst
# Exit status 1 means a base layer, instance or cell changed, 2 that an
# input could not be read or compared.

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"gds_layers: {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
for path in (arguments.old, arguments.new):
    if not os.path.isfile(path):
        fail(f"no such file {path}")

# ----------------------------------------------------------------------------
# Layer names and classes
# ----------------------------------------------------------------------------

flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
properties_file = flow_home / "platforms/asap7/KLayout/asap7.lyp"
try:
    properties = ElementTree.parse(properties_file)
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read layer properties {properties_file}: {error}")

# Entries are named like "30   / 0     M3 drawing" with the source "30/0@1"
names = {}
for entry in properties.iter("properties"):
    source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
    if source:
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        names[(int(source[1]), int(source[2]))] = " ".join(label.split())
if not names:
    fail(f"no layer entries in {properties_file}")

# A layer is a metal mask when its level in the layer properties is M1 to M9
# or V0 to V9, whatever its purpose. Everything else (FEOL, LIG, LISD, SDT,
# threshold implants, boundary, unnamed numbers) belongs to the base.
METAL_LEVEL = re.compile(r"(M[1-9]|V[0-9])\b")


def layer_name(layer):
    return names.get(layer) or f"{layer[0]}/{layer[1]}"


def is_metal(layer):
    return bool(METAL_LEVEL.match(names.get(layer, "")))


# ----------------------------------------------------------------------------
# Read one file
# ----------------------------------------------------------------------------
# Shapes are matched exactly as polygon multisets (Region turns boxes and
# paths into normalised polygons), so a duplicate shape counts as one more.
# The router places vias as instances of VIA_* cells. An instance of a cell
# whose every shape is on a metal layer is therefore counted as shapes on
# those layers, keyed by the cell geometry and its transformation, and only
# the other instances form the base instance list.


def own_content(layout, cell, recursive=False):
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = (info.layer, info.datatype)
        if recursive:
            iterator = cell.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
            polygons = db.Region(iterator)
            iterator.shape_flags = db.Shapes.STexts
            texts = db.Texts(iterator)
        else:
            polygons = db.Region(cell.shapes(index))
            texts = db.Texts(cell.shapes(index))
        polygons.merged_semantics = False
        shapes = collections.Counter(polygons.each())
        shapes.update((text.string, text.trans) for text in texts.each())
        if shapes:
            content[layer] = shapes
    return content


# Via cell geometry, numbered across both files
signature_ids = {}
signature_layers = []


def placement(instance):
    array = instance.cell_inst
    if array.is_regular_array():
        return (array.cplx_trans, array.a, array.b, array.na, array.nb)
    return (array.cplx_trans,)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}".strip())
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    top = tops[0]

    # Child cells
    cells = {}
    metal_cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        cells[cell.name] = own_content(layout, cell)
        flat = own_content(layout, cell, recursive=True)
        if flat and all(is_metal(layer) for layer in flat):
            signature = tuple(sorted((layer, str(shape), count)
                                     for layer, shapes in flat.items()
                                     for shape, count in shapes.items()))
            if signature not in signature_ids:
                signature_ids[signature] = len(signature_layers)
                signature_layers.append({layer: sum(shapes.values()) for layer, shapes in flat.items()})
            metal_cells[cell.cell_index()] = signature_ids[signature]

    # Top instances
    metal_instances = collections.Counter()
    base_instances = collections.Counter()
    for instance in top.each_inst():
        signature = metal_cells.get(instance.cell_index)
        if signature is None:
            base_instances[(instance.cell.name,) + placement(instance)] += 1
        else:
            metal_instances[(signature, instance.cell_inst.size()) + placement(instance)] += 1

    return {
        "name":        top.name,
        "dbu":         layout.dbu,
        "shapes":      own_content(layout, top),
        "metal":       metal_instances,
        "base":        base_instances,
        "cells":       cells,
        "metal_cells": {layout.cell(index).name for index in metal_cells},
    }


old = read(arguments.old)
new = read(arguments.new)
if old["name"] != new["name"]:
    fail(f"top cells differ: {old['name']} and {new['name']}")
if old["dbu"] != new["dbu"]:
    fail(f"database units differ: {old['dbu']} and {new['dbu']}")

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------


def layer_counts(instances):
    counts = collections.Counter()
    for (signature, size, *_), number in instances.items():
        for layer, count in signature_layers[signature].items():
            counts[layer] += number * size * count
    return counts


via_old = layer_counts(old["metal"])
via_new = layer_counts(new["metal"])
via_only_old = layer_counts(old["metal"] - new["metal"])
via_only_new = layer_counts(new["metal"] - old["metal"])

rows = []
geometry_changed = set()
for layer in sorted(set(old["shapes"]) | set(new["shapes"]) | set(via_old) | set(via_new)):
    old_shapes = old["shapes"].get(layer, collections.Counter())
    new_shapes = new["shapes"].get(layer, collections.Counter())
    only_old = old_shapes - new_shapes
    only_new = new_shapes - old_shapes
    rows.append([layer, [sum(old_shapes.values()) + via_old[layer],
                         sum(new_shapes.values()) + via_new[layer],
                         sum(only_old.values()) + via_only_old[layer],
                         sum(only_new.values()) + via_only_new[layer]]])

    # Texts are kept as (string, transformation) tuples and carry no mask
    # geometry, so a level whose only change is a label costs no mask.
    polygons_changed = any(not isinstance(shape, tuple) for shape in list(only_old) + list(only_new))
    if polygons_changed or via_only_old[layer] or via_only_new[layer]:
        geometry_changed.add(layer)

changed_layers = [layer for layer, row in rows if row[2] or row[3]]
base_layers = [layer for layer in changed_layers if not is_metal(layer)]
metal_masks = sorted({METAL_LEVEL.match(names[layer])[1] for layer in geometry_changed if is_metal(layer)},
                     key=lambda level: 2 * int(level[1:]) + (level[0] == "V"))

instance_row = [sum(old["base"].values()), sum(new["base"].values()),
                sum((old["base"] - new["base"]).values()),
                sum((new["base"] - old["base"]).values())]
instances_changed = bool(instance_row[2] or instance_row[3])

# Child cells by name
# A via cell that is added, dropped or redrawn changes no base layer, because
# its instances are compared by geometry above.
cell_changes = []
for name in sorted(set(old["cells"]) | set(new["cells"])):
    if name not in new["cells"]:
        cell_changes.append((name, "only in old", name in old["metal_cells"]))
    elif name not in old["cells"]:
        cell_changes.append((name, "only in new", name in new["metal_cells"]))
    elif old["cells"][name] != new["cells"][name]:
        metal = name in old["metal_cells"] and name in new["metal_cells"]
        cell_changes.append((name, "differs", metal))
base_cells = [change for change in cell_changes if not change[2]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

header = ["Layer", "Class", "Shapes old", "Shapes new", "Only old", "Only new"]
table = [[layer_name(layer), "metal" if is_metal(layer) else "base"] + [str(value) for value in row]
         for layer, row in rows]
table.append(["instances", "base"] + [str(value) for value in instance_row])
widths = [max(len(entry[column]) for entry in [header] + table) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def table_line(cells):
    text = []
    for column, cell in enumerate(cells):
        text.append(cell.ljust(widths[column]) if column < 2 else cell.rjust(widths[column]))
    return "  ".join(text).rstrip()


if base_layers or instances_changed or base_cells:
    causes = [layer_name(layer) for layer in base_layers]
    causes += ["instances"] if instances_changed else []
    causes += [f"cell {name}" for name, _, _ in base_cells]
    verdict = f"base changed ({', '.join(causes)}), {len(metal_masks)} metal masks differ."
elif metal_masks or changed_layers:
    verdict = f"metal-only change, base unchanged, {len(metal_masks)} metal masks differ."
else:
    verdict = "no layer, instance or cell differs."

report = [
    f"GDS layers of {old['name']}",
    "=" * len(f"GDS layers of {old['name']}"),
    "",
    f"Old file: ``{arguments.old}``",
    "",
    f"New file: ``{arguments.new}``",
    "",
    "Each layer row counts the shapes of the top cell and of its via instances. "
    "The other top-level instances are counted in the last row, and the "
    "standard cells are compared by their definitions.",
    "",
    rule, table_line(header), rule, *[table_line(cells) for cells in table], rule,
    "",
    f"Metal masks that differ: {len(metal_masks)} ({', '.join(metal_masks) or 'none'}).",
    "",
    "Child cells that differ: "
    + (", ".join(f"{name} ({what}, {'metal' if metal else 'base'})" for name, what, metal in cell_changes)
       or "none") + ".",
    "",
    f"Result: {verdict}",
]
text = "\n".join(report) + "\n"
print(text, end="")
Path(arguments.out).write_text(text)
sys.exit(1 if base_layers or instances_changed or base_cells else 0)
