# ------------------------------------------------------------------------------
# compare_gds_layers.py : layers that differ between two GDS files
# ------------------------------------------------------------------------------
import re

import pya

# ---------------------------------------------------------------- layer names
# Run by klayout -zz -r with base, revised, layer_file and out as globals.
names = {}
with open(layer_file) as properties:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", properties.read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)

layouts = []
for path in (base, revised):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# ---------------------------------------------------------------- comparison
# Each layer of the top cell, flattened, in both files; the XOR gives the area
# that changed.
rows = []
changed = []
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(key[0], key[1])
        region = pya.Region()
        if index is not None:
            region = pya.Region(layout.top_cell().begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    name = names.get(key, "")
    status = "changed" if not difference.is_empty() else "same"
    rows.append(f"{key[0]:4d}/{key[1]:<4d} {name:<22s} {status:8s} {area:12.4f}")
    if status == "changed":
        changed.append(name or f"{key[0]}/{key[1]}")

with open(out, "w") as report:
    report.write(f"# layers of {revised} against {base}: layer/datatype name status xor_area_um2\n")
    report.write("\n".join(rows) + "\n")
    report.write(f"# {len(changed)} of {len(rows)} layers changed: {', '.join(changed)}\n")
print(f"{len(changed)} of {len(rows)} layers changed: {', '.join(changed)}")
