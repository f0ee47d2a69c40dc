# GDS merge

import os
import re
import sys

import klayout.db as db

# Arguments come as KLayout variables (-rd name=value), lists separated by spaces
design_def = globals()["def"]
output = globals()["out"]
technology_file = globals()["lyt"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
empty_allowed = re.compile(globals().get("allow_empty", "^$"))

# Read the DEF with the technology's layer map, taking every macro's layout from the cell GDS files
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(technology_file)), lefdef.map_file)
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds_files]
layout = db.Layout()
layout.read(design_def, options)
print(f"gds: {design_def} read with {len(gds_files)} cell libraries")

# Stop on a placed cell without layout, other than the placeholders that the SRAMs carry
top = layout.top_cells()
if len(top) != 1:
    print(f"gds: {len(top)} top cells in {design_def}, expected one", file=sys.stderr, flush=True)
    sys.exit(1)
top = top[0]
missing = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not empty_allowed.search(cell.name):
        missing.add(cell.name)
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index() and not empty_allowed.search(cell.name):
        missing.add(cell.name)
if missing:
    print(f"gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr, flush=True)
    sys.exit(1)

# Write without timestamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"gds: {output} written, top cell {top.name}, {layout.cells()} cells")
