# Partition GDS merge

import re
import sys

import klayout.db as db

# Arguments come as KLayout variables (-rd name=value)
top_file = globals()["top"]
partition_file = globals()["partition"]
partition_cell = globals()["cell"]
output = globals()["out"]
empty_allowed = re.compile(globals().get("allow_empty", "^$"))


def fail(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(1)


# Read the top, in which the partition is an empty cell
layout = db.Layout()
layout.read(top_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {top_file}, expected one")
top = tops[0]
if not layout.has_cell(partition_cell) or not layout.cell(partition_cell).is_empty():
    fail(f"{top_file} holds no empty cell {partition_cell} to fill")
instances = sum(1 for instance in top.each_inst() if instance.cell.name == partition_cell)
print(f"merge: {top_file} read, {instances} instances of {partition_cell}")

# Read the partition over it. Its cells of the kit's libraries replace the top's copies of the same name, which
# are the same layouts, so that no second copy with a renamed cell is left behind.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
layout.read(partition_file, options)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top.name:
    fail(f"the merge left top cells {', '.join(cell.name for cell in tops)}, expected {top.name} alone")

# Stop on any cell without layout, other than the placeholders that the SRAMs carry
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.cell_index() != top.cell_index() and not empty_allowed.search(cell.name))
if missing:
    fail(f"no layout for {', '.join(missing)}")

# Write without timestamps, so that the same layouts merge into the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"merge: {output} written, {partition_cell} from {partition_file}, {layout.cells()} cells")
