#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slice.py : slice registers against their assigned sites
# ---------------------------------------------------------------------------
"""Distance of every slice-placed register in a DEF from its assigned site."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# Register sets as the slice placement names them
SETS = [
    ("correlator columns", re.compile(r"^u_corr\.")),
    ("pass-through stage 1", re.compile(r"^u_passthru\.stage1_q")),
    ("pass-through stage 2", re.compile(r"^u_passthru\.stage2_q")),
]


def set_of(name):
    return next((label for label, pattern in SETS if pattern.match(name)), "other")


def read_sites(path):
    sites = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise SystemExit("check_slice: %s line %d is not 'instance x y'" % (path, number))
            sites.append((words[0], float(words[1]), float(words[2])))
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--sites", required=True, help="sites written by the slice placement")
    args = parser.parse_args()

    for path in (args.def_path, args.sites):
        if not os.path.isfile(path):
            print("MISS  no file %s" % path)
            return 1
    sites = read_sites(args.sites)
    design = floorplan.Def(args.def_path)
    print("read %d sites from %s" % (len(sites), args.sites))
    print("read %d components from %s" % (len(design.components), args.def_path))

    # distance between the lower left corners, as the sites give them
    distances = defaultdict(list)
    missing = []
    far = []
    for name, x, y in sites:
        location = design.components.get(name, (None, None))[1]
        if location is None:
            missing.append(name)
            continue
        distance = math.hypot(location[0] - x, location[1] - y)
        distances[set_of(name)].append(distance)
        if distance > floorplan.SLICE_DISTANCE_MOST:
            far.append((distance, name, location[0], location[1], x, y))

    print("%-22s %9s %12s %12s" % ("set", "registers", "mean (um)", "most (um)"))
    for label in [label for label, _ in SETS] + ["other"]:
        values = distances.get(label)
        if values:
            print("%-22s %9d %12.3f %12.3f" % (label, len(values), sum(values) / len(values), max(values)))
    for distance, name, x, y, site_x, site_y in sorted(far, reverse=True)[:10]:
        print("  far      %s at (%.3f, %.3f), site (%.3f, %.3f), %.3f um"
              % (floorplan.plain(name), x, y, site_x, site_y, distance))
    for name in missing[:10]:
        print("  missing  %s" % floorplan.plain(name))

    checks = floorplan.Checks()
    checks.expect(bool(sites), "slice sites listed (%d)" % len(sites))
    checks.expect(not missing, "every slice register placed in the DEF (%d missing)" % len(missing))
    checks.expect(not far, "%d slice registers within %.1f um of their sites (%d farther)"
                  % (len(sites) - len(missing) - len(far), floorplan.SLICE_DISTANCE_MOST, len(far)))
    for text in checks.passes:
        print("pass  " + text)
    for text in checks.misses:
        print("MISS  " + text)
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
