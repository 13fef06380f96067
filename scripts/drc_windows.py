#!/usr/bin/env python3
# Lists the windows that sign-off DRC runs drew, by the centre of each window's
# M2 shapes on a 26 x 16 grid over the die. Run with a Python that has klayout.

import glob
import sys

import klayout.db as db

DIE = (254.88, 158.76)
GRID = (26, 16)


def window_cells(run):
    cells = []
    for path in sorted(glob.glob(run + "/drc/window*.gds"), key=lambda p: int(p.split("window")[-1].split(".")[0])):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        layer = layout.find_layer(21, 0)
        box = top.dbbox_per_layer(layer) if layer is not None else top.dbbox()
        cells.append((int((box.left + box.right) / 2 / (DIE[0] / GRID[0])),
                      int((box.bottom + box.top) / 2 / (DIE[1] / GRID[1]))))
    return cells


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py RUN_FOLDER...")
    seen = set()
    for run in sys.argv[1:]:
        cells = window_cells(run)
        if not cells:
            print("%s: no windows found" % run)
            sys.exit(1)
        seen |= set(cells)
        print("%s: %d windows, %d grid cells: %s" % (run, len(cells), len(set(cells)),
                                                     " ".join("%d,%d" % c for c in sorted(set(cells)))))
    print("all runs: %d of %d grid cells" % (len(seen), GRID[0] * GRID[1]))


if __name__ == "__main__":
    main()
