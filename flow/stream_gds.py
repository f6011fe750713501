# ------------------------------------------------------------------------------
# stream_gds.py : block GDS with the kit's cell layouts
# ------------------------------------------------------------------------------
import re
import sys

import pya

# ---------------------------------------------------------------- inputs
# Run by klayout -zz -r, which hands these over as global strings.
lef_paths = lef_files.split()
gds_paths = gds_files.split()
empty_pattern = re.compile(allow_empty)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths

# ---------------------------------------------------------------- design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macro_names = set()
for path in lef_paths:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro_names.add(words[1])

# ---------------------------------------------------------------- cell layouts
library = pya.Layout()
for path in gds_paths:
    library.read(path)

# Each placed cell takes the kit's layout in place of its LEF abstract. The
# memories have no layout in the kit and stay empty, with their pins traced
# from the LEF by the checks.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macro_names:
        continue
    cell.clear()
    if library.has_cell(cell.name):
        cell.copy_tree(library.cell(cell.name))
    elif not empty_pattern.fullmatch(cell.name):
        missing.append(cell.name)

if missing:
    print("no layout for cells: " + " ".join(sorted(missing)))
    sys.exit(1)

# Without dates in its header the stream repeats byte for byte, so that its
# checksum names the layout.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print("wrote %s with %d cells" % (gds_out, layout.cells()))
