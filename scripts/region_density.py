#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# region_density.py : standard-cell density and unit areas by floorplan region
# ---------------------------------------------------------------------------
"""Standard-cell density by region of a placed or routed DEF.

The memory region is the bounding box of the eight banks, found by their
instance names; the strips south and north of it, the three channels between
the facing banks, and the analysis region east of it with the slice script's
reader strip, column band, south and north margins and east strip, as the
layout's settings give them. Density is standard-cell area (fill, taps and
decaps left out) over the free row area of the region, cells counted by
their centre. With --units, each region's area is also split by unit."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import units  # noqa: E402

HALO = 2.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)")
BANK = re.compile(r"^g_bank\[(\d)\]\.u_(sample|decision)_bank\.u_macro$")
STORE = re.compile(r"^u_coef_store\..*u_macro$")


def env_float(name, default):
    value = os.environ.get(name, "")
    return float(value) if value.strip() else default


def regions_of(design, sizes, strips):
    """Named boxes (x0, y0, x1, y1) in um, in the order of the report."""
    x0, y0, x1, y1 = floorplan.core_box(design)
    banks = {}
    store = None
    for name, (master, location) in design.components.items():
        plain = floorplan.plain(name)
        if location is None or master not in floorplan.MACRO_SIZES:
            continue
        box = floorplan.box_of(location, sizes[master])
        found = BANK.match(plain)
        if found:
            banks[(found.group(2), int(found.group(1)))] = box
        elif STORE.match(plain):
            store = box
    if len(banks) != 8 or store is None:
        sys.exit("region_density: %d banks and %s store found by name" % (len(banks), "a" if store else "no"))
    mem_x1 = max(b[2] for b in banks.values())
    mem_y0 = min(b[1] for b in banks.values())
    mem_y1 = max(b[3] for b in banks.values())
    sample = [banks[("sample", i)] for i in range(4)]
    decide = [banks[("decision", i)] for i in range(4)]
    regions = [
        ("south strip", (x0, y0, mem_x1 + HALO, mem_y0)),
        ("north strip", (x0, mem_y1, mem_x1 + HALO, y1)),
        ("channel A", (sample[0][2], mem_y0, sample[1][0], mem_y1)),
        ("channel B", (sample[2][2], mem_y0, sample[3][0], mem_y1)),
        ("channel C", (decide[0][2], mem_y0, decide[2][0], mem_y1)),
    ]
    reader, east, south, north = strips
    array_x0 = mem_x1 + reader
    array_x1 = x1 - east
    regions += [
        ("reader strip", (mem_x1 + HALO, y0, array_x0, y1)),
        ("analysis south margin", (array_x0, y0, array_x1, y0 + south)),
        ("columns", (array_x0, y0 + south, array_x1, y1 - north)),
        ("analysis north margin", (array_x0, y1 - north, array_x1, y1)),
        ("east strip", (array_x1, y0, x1, y1)),
    ]
    return regions, (mem_x1, store)


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reader-strip", type=float, default=env_float("SLICE_READER_STRIP", 14.0))
    parser.add_argument("--east-strip", type=float, default=env_float("SLICE_EAST_STRIP", 14.0))
    parser.add_argument("--south-margin", type=float, default=env_float("SLICE_SOUTH_MARGIN", 20.0))
    parser.add_argument("--north-margin", type=float, default=env_float("SLICE_NORTH_MARGIN", 14.0))
    parser.add_argument("--units", action="store_true", help="split each region's area by unit")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    if not os.path.isfile(args.def_path):
        print("MISS  no DEF at %s" % args.def_path)
        return 1
    design = floorplan.Def(args.def_path, with_nets=args.units)
    sizes = floorplan.cell_sizes(args.platform)
    regions, (mem_x1, store) = regions_of(
        design, sizes, (args.reader_strip, args.east_strip, args.south_margin, args.north_margin))

    # free row area by region, from the row segments in 0.054 um steps
    free = defaultdict(float)
    for rx0, ry, rx1 in design.rows:
        yc = ry + 0.135
        for label, box in regions:
            lo, hi = max(rx0, box[0]), min(rx1, box[2])
            if hi > lo and box[1] <= yc < box[3]:
                free[label] += (hi - lo) * 0.27

    area = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_of = {}
    if args.units:
        masters = {name: master for name, (master, _) in design.components.items()}
        unit_of, _, _ = units.assign_units(masters, design.nets.values(), set(floorplan.MACRO_SIZES))
    unknown = 0
    total = 0.0
    for name, (master, location) in design.components.items():
        if location is None or master in floorplan.MACRO_SIZES or PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown += 1
            continue
        width, height = sizes[master]
        cx, cy = location[0] + width / 2, location[1] + height / 2
        total += width * height
        for label, box in regions:
            if inside(box, cx, cy):
                area[label] += width * height
                if args.units:
                    by_unit[label][unit_of.get(name, "other")] += width * height
                break
        else:
            area["elsewhere"] += width * height
    if unknown:
        print("MISS  %d cells without a LEF size" % unknown)
        return 1

    x0, y0, x1, y1 = floorplan.core_box(design)
    print("read %s" % args.def_path)
    print("core %.3f x %.3f um; memory region ends at x %.2f; store at x %.2f to %.2f, y %.2f to %.2f"
          % (x1 - x0, y1 - y0, mem_x1, store[0], store[2], store[1], store[3]))
    print("slice geometry: reader strip %.2f, east strip %.2f, south margin %.2f, north margin %.2f um"
          % (args.reader_strip, args.east_strip, args.south_margin, args.north_margin))
    print("%-22s %-30s %10s %10s %8s" % ("region", "box (um)", "cells um2", "rows um2", "density"))
    for label, box in regions:
        density = area[label] / free[label] if free[label] else 0.0
        print("%-22s %-30s %10.1f %10.1f %7.1f%%" % (
            label, "%.1f %.1f %.1f %.1f" % box, area[label], free[label], 100 * density))
        if args.units:
            parts = sorted(by_unit[label].items(), key=lambda item: -item[1])
            print("    " + ", ".join("%s %.0f" % item for item in parts if item[1] >= 5.0))
    if area["elsewhere"]:
        print("%-22s %-30s %10.1f" % ("elsewhere", "", area["elsewhere"]))
    rows_total = sum((rx1 - rx0) * 0.27 for rx0, _, rx1 in design.rows)
    print("all standard cells %.1f um2 over %.1f um2 of rows: %.1f%%" % (total, rows_total, 100 * total / rows_total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
