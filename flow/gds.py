import re
import sys

import pya

# inputs, passed with klayout -rd name=value
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
lefs = globals()["lefs"].split()
cell_gds = globals()["cell_gds"].split()
allow_empty = re.compile(globals()["allow_empty"])

tech = pya.Technology()
tech.load(globals()["lyt"])
options = tech.load_layout_options
# The technology names its LEF relative to the DEF's folder, which would drop
# every via of a DEF read from elsewhere, so the full list is given here.
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Cells come from their GDS alone, never from LEF geometry, and one without a
# GDS stays an empty ghost cell.
libraries = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
options.lefdef_config.macro_layouts = libraries
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = set(top.called_cells())

missing = []
allowed = []
for index in used:
    cell = layout.cell(index)
    if not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if allow_empty.fullmatch(cell.name):
        allowed.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

if len(layout.top_cells()) != 1:
    print(f"gds: {len(layout.top_cells())} top cells")
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_out, writer)
print(f"gds: wrote {gds_out}, top {top.name}, {len(used)} cells, left empty: {' '.join(sorted(set(allowed)))}")
