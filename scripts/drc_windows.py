# ------------------------------------------------------------------
# drc_windows.py : grid cells that the DRC deck's windows cover
# ------------------------------------------------------------------

# Run with KLayout's Python: python3 scripts/drc_windows.py WINDOWS FOLDER...
#
# The sign-off DRC judges a sample of equal windows of the die and keeps
# each window's layout as drc/windowN.gds, without its box. Each window is
# placed here on the grid of WINDOWS cells whose pitch is nearest square:
# the cell, widened by the halo, that holds the bounding box of the most
# layers. A window that fits no cell, or two equally, is an error.

import glob
import os
import re
import sys

import klayout.db as db

HALO_UM = 1.0
BOUNDARY_LAYER = (235, 0)


def grid_shape(count, width, height):
    shapes = [(columns, count // columns) for columns in range(1, count + 1) if count % columns == 0]
    return min(shapes, key=lambda shape: abs((width / shape[0]) / (height / shape[1]) - 1.0))


def layer_boxes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            die = box
        else:
            boxes.append(box)
    if die is None or not boxes:
        sys.exit(f"drc_windows: no die boundary or no shapes in {path}")
    return die, boxes


def place_window(path, count):
    die, boxes = layer_boxes(path)
    columns, rows = grid_shape(count, die.width(), die.height())
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    scores = []
    for column in range(columns):
        for row in range(rows):
            cell = db.DBox(die.left + column * pitch_x - HALO_UM, die.bottom + row * pitch_y - HALO_UM,
                           die.left + (column + 1) * pitch_x + HALO_UM,
                           die.bottom + (row + 1) * pitch_y + HALO_UM)
            held = sum(1 for box in boxes if cell.contains(box.p1) and cell.contains(box.p2))
            scores.append((held, column, row))
    scores.sort(reverse=True)
    if scores[0][0] == 0 or scores[0][0] == scores[1][0]:
        sys.exit(f"drc_windows: {path} fits no single grid cell")
    return (columns, rows), (scores[0][1], scores[0][2])


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drc_windows.py WINDOWS FOLDER...")
    count = int(sys.argv[1])
    covered = set()
    grid = None
    for folder in sys.argv[2:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not paths:
            sys.exit(f"drc_windows: no window in {folder}")
        cells = set()
        for path in paths:
            shape, cell = place_window(path, count)
            if grid is not None and shape != grid:
                sys.exit(f"drc_windows: {path} is on another grid")
            grid = shape
            cells.add(cell)
        if len(cells) != len(paths):
            sys.exit(f"drc_windows: {folder} has {len(paths)} windows on {len(cells)} cells")
        new = len(cells - covered)
        covered |= cells
        print(f"{folder}: {len(paths)} windows, {new} not covered before, {len(covered)} of {count} so far")
    print(f"grid {grid[0]} x {grid[1]}, {len(covered)} of {count} windows covered "
          f"({100.0 * len(covered) / count:.1f}%)")


if __name__ == "__main__":
    main()
