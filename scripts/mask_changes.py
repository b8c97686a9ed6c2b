"""Lists each GDS layer that differs between two layouts, with the area of the change.

Usage: mask_changes.py START_GDS ECO_GDS LAYER_PROPERTIES OUT [LAYER=CAUSE ...]

Every layer of either file is compared flat, by an XOR of its shapes. A layer below V1 that differs fails
unless it is named on the command line with its cause. The names come from the kit's layer properties.
"""
import re
import sys

import klayout.db as db

start_gds, eco_gds, properties, out = sys.argv[1:5]
allowed = dict(argument.split("=", 1) for argument in sys.argv[5:])

# LAYER NAMES
names = {}
text = open(properties).read()
for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\w+)[^<]*</name>\s*<source>(\d+)/(\d+)@1</source>", text):
    names[(int(layer), int(datatype))] = name
if not names:
    sys.exit(f"mask_changes: no layer names in {properties}")
METAL = {"V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}

layouts = []
for path in (start_gds, eco_gds):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"mask_changes: {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
start, eco = layouts
if abs(start.dbu - eco.dbu) > 1e-12:
    sys.exit("mask_changes: the two layouts have different database units")

layers = {}
for key, layout in (("start", start), ("eco", eco)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), {})[key] = index

# COMPARISON
rows = []
failed = []
for (layer, datatype), index in sorted(layers.items()):
    regions = []
    for key, layout in (("start", start), ("eco", eco)):
        if key in index:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index[key])))
        else:
            regions.append(db.Region())
    before, after = regions
    change = before ^ after
    if change.is_empty():
        continue
    name = names.get((layer, datatype))
    if name is None:
        failed.append(f"{layer}/{datatype} differs and has no name in {properties}")
        continue
    area = change.area() * start.dbu * start.dbu
    below = name not in METAL
    cause = allowed.get(name, "")
    rows.append((name, layer, datatype, before.count(), after.count(), area, "below V1" if below else "", cause))
    if below and not cause:
        failed.append(f"{name} ({layer}/{datatype}) is below V1 and differs by {area:.4f} um2")

with open(out, "w") as table:
    table.write("# layer\tgds\tshapes before\tshapes after\tarea changed (um2)\tbelow V1\tcause\n")
    for name, layer, datatype, count_before, count_after, area, below, cause in rows:
        table.write(f"{name}\t{layer}/{datatype}\t{count_before}\t{count_after}\t{area:.4f}\t{below}\t{cause}\n")
for name, layer, datatype, count_before, count_after, area, below, cause in rows:
    print(f"NOTE mask change: {name} {layer}/{datatype}: {area:.4f} um2 {below} {cause}".rstrip())
for message in failed:
    print(f"FAIL mask changes: {message}")
if failed:
    sys.exit(1)
below = sum(1 for row in rows if row[6])
named = f"{below} below V1, each with its cause" if below else "none below V1"
print(f"PASS mask changes: {len(rows)} of {len(layers)} layers differ, {named}")
