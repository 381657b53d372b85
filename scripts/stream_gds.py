# ------------------------------------------------------------------
# stream_gds.py : routed DEF and cell layouts merged into one GDS
# ------------------------------------------------------------------
#
# Run by KLayout in batch mode, with each setting given by -rd:
#   klayout -zz -r scripts/stream_gds.py -rd def_file=... -rd gds_file=...
#     -rd tech_file=.lyt -rd lef_files="a.lef b.lef" -rd cell_gds="a.gds b.gds"
#     -rd top=mcb -rd black_boxes="fakeregfile_.*"

import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Reader settings from the platform's technology
# ------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF files relative to the flow's folder, which
# would drop every via of the routing without an error. The list is given
# here in full instead.
lefdef.lef_files = lef_files.split()
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False

# Cells come from their own layouts, never from LEF shapes.
lefdef.macro_resolution_mode = 2
options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell

# ------------------------------------------------------------------
# Routed layout, then the cell layouts into its empty cells
# ------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
if layout.cell(top) is None:
    fail(f"{def_file} has no cell {top}")

for path in cell_gds.split():
    layout.read(path, options)

# Cells of the libraries that the design does not use are removed.
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)

# ------------------------------------------------------------------
# Every cell has a layout, but the black boxes
# ------------------------------------------------------------------

allowed = re.compile(black_boxes) if black_boxes else None
empty = []
boxes = []
for cell in layout.top_cell().each_child_cell():
    child = layout.cell(cell)
    if not child.is_empty() and not child.is_ghost_cell():
        continue
    if allowed is not None and allowed.fullmatch(child.name):
        boxes.append(child.name)
    else:
        empty.append(child.name)
if empty:
    fail(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")
for name in sorted(set(boxes)):
    print(f"stream_gds: {name} is a black box")

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file} with {layout.cells()} cells")
