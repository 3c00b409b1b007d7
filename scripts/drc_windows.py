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
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty() and 8 < box.width() < 16 and 8 < box.height() < 16]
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
