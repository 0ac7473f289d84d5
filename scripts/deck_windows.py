"""Lists the windows that sign-off's deck ran on, from the window clips in its drc folders.

Usage: $PYTHON_EXE scripts/deck_windows.py OUT DRC_FOLDER...

Each clip holds the whole die's cells, so a window is placed by the extent of its cell-level
layer (1/0) and counted on the die's window grid (COLUMNS by ROWS).
"""
import glob
import os
import sys
from multiprocessing import Pool

import klayout.db as db

COLUMNS = 69
ROWS = 14


def centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.dbbox_per_layer(layout.find_layer(1, 0))
    if box.empty():
        raise SystemExit(f"ERROR deck windows: {path} has no shape on layer 1/0")
    die = top.dbbox()
    return ((box.left + box.right) / 2, (box.bottom + box.top) / 2, die.width(), die.height())


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    draws = {}
    with Pool(3) as pool, open(sys.argv[1], "w") as out:
        for folder in sys.argv[2:]:
            paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
            if not paths:
                raise SystemExit(f"ERROR deck windows: no window clip in {folder}")
            cells = set()
            for path, (x, y, width, height) in zip(paths, pool.map(centre, paths)):
                cell = (int(x // (width / COLUMNS)), int(y // (height / ROWS)))
                cells.add(cell)
                out.write(f"{folder} {os.path.basename(path)} {cell[0]} {cell[1]}\n")
            draws[folder] = cells
            print(f"{folder}: {len(paths)} windows, {len(cells)} grid cells")
    union = set().union(*draws.values())
    print(f"all draws: {len(union)} of {COLUMNS * ROWS} grid cells")
    for row in range(ROWS):
        print(f"  row {row}: {sum(1 for cell in union if cell[1] == row)} of {COLUMNS}")


if __name__ == "__main__":
    main()
