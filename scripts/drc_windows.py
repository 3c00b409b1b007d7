#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py : die windows that layout deck runs have seen
# ---------------------------------------------------------------------------
"""Count the 10 um windows of the die that one or more DRC runs cut out."""

import argparse
import glob
import os
import statistics
import sys

import klayout.db as db


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # The window file keeps the die's outline, so its centre is taken from
    # the layers that were cut to the window and its margin.
    # A window at the die's edge over a macro can have every such layer
    # clipped below 8 um or kept whole; then the layers between 4 and 16 um
    # serve (a 9.84 um window of the compact die's west edge over sample
    # bank 0).
    every = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    every = [box for box in every if not box.empty()]
    boxes = [box for box in every if 8 < box.width() < 16 and 8 < box.height() < 16]
    if not boxes:
        boxes = [box for box in every if 4 < box.width() < 16 and 4 < box.height() < 16]
    if not boxes:
        raise SystemExit(f"drc_windows: no cut layer in {path}")
    centre_x = statistics.median((box.left + box.right) / 2 for box in boxes)
    centre_y = statistics.median((box.bottom + box.top) / 2 for box in boxes)
    return int(centre_x // (width / columns)), int(centre_y // (height / rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(227.232, 114.75))
    parser.add_argument("--grid", nargs=2, type=int, default=(23, 12), help="windows across and up")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also count the windows that overlap this region (um), and list those not seen")
    arguments = parser.parse_args()

    width, height = arguments.die
    columns, rows = arguments.grid
    union = set()
    for folder in arguments.folders:
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            raise SystemExit(f"drc_windows: no window files in {folder}")
        windows = {window_of(path, width, height, columns, rows) for path in paths}
        new = len(windows - union)
        union |= windows
        print(f"{folder}: {len(windows)} windows, {new} not seen before")
    print(f"{len(union)} of {columns * rows} windows seen")

    if arguments.region:
        x0, y0, x1, y1 = arguments.region
        if x1 <= x0 or y1 <= y0:
            raise SystemExit("drc_windows: empty region")
        step_x, step_y = width / columns, height / rows
        inside = {(i, j) for i in range(columns) for j in range(rows)
                  if i * step_x < x1 and (i + 1) * step_x > x0 and j * step_y < y1 and (j + 1) * step_y > y0}
        unseen = sorted(inside - union)
        print(f"region {x0:g} {y0:g} {x1:g} {y1:g} um: {len(inside) - len(unseen)} of {len(inside)} windows seen"
              + (f"; not seen (column, row): {' '.join(f'{i},{j}' for i, j in unseen)}" if unseen else ""))
        return 1 if unseen else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
