#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_utilization.py : cell and macro utilization at the floorplan
# ---------------------------------------------------------------------------
"""Utilization of the standard cells and macros over the core of a floorplan DEF."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF written after the floorplan step")
    parser.add_argument("--spares", help="placed or routed DEF whose spare cells, created after global "
                        "placement, add to the floorplan's figure")
    parser.add_argument("--utilization", type=float, default=floorplan.UTILIZATION,
                        help="centre of the utilization band, as a fraction (default %.2f)" % floorplan.UTILIZATION)
    parser.add_argument("--ratio-of", choices=("core", "die"), default="core",
                        help="the rectangle that is 2:1 (default: the core)")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    if not os.path.isfile(args.def_path):
        print("MISS  no DEF at %s" % args.def_path)
        return 1
    design = floorplan.Def(args.def_path)
    sizes = floorplan.cell_sizes(args.platform)
    if not design.rows or not design.components:
        print("MISS  %s has no rows or no components" % args.def_path)
        return 1

    # what the DEF holds
    area = Counter()
    count = Counter()
    unknown = Counter()
    for master, _ in design.components.values():
        if master.startswith(PHYSICAL_ONLY):
            kind = "physical"
        elif master in floorplan.MACRO_SIZES:
            kind = "macro"
        else:
            kind = "standard"
        if master not in sizes:
            unknown[master] += 1
            continue
        count[kind] += 1
        area[kind] += sizes[master][0] * sizes[master][1]
    x0, y0, x1, y1 = floorplan.core_box(design)
    core = (x1 - x0) * (y1 - y0)

    print("read %s" % args.def_path)
    print("  core            %9.3f x %.3f um  %10.1f um2  %d rows"
          % (x1 - x0, y1 - y0, core, len({row[1] for row in design.rows})))
    print("  standard cells  %9d             %10.1f um2" % (count["standard"], area["standard"]))
    print("  macros          %9d             %10.1f um2" % (count["macro"], area["macro"]))
    print("  taps and fill   %9d             %10.1f um2  (not counted)"
          % (count["physical"], area["physical"]))

    # the floorplan check holds the rule; every master must have a size for it to count
    checks = floorplan.Checks()
    checks.expect(not unknown, "every master has a LEF size (%s)"
                  % (", ".join("%s: %d" % item for item in sorted(unknown.items())[:5]) or "all"))
    spares = None
    if args.spares:
        if not os.path.isfile(args.spares):
            print("MISS  no DEF at %s" % args.spares)
            return 1
        spares = floorplan.Def(args.spares)
        area, count = floorplan.spare_area(spares, sizes)
        print("  spare cells     %9d             %10.1f um2  (from %s)" % (count, area, args.spares))
    floorplan.check_floorplan(checks, design, sizes, spares, args.utilization, args.ratio_of)

    for text in checks.passes:
        print("pass  " + text)
    for text in checks.misses:
        print("MISS  " + text)
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
