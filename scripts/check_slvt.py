#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slvt.py : SLVT share of the standard cells
# ---------------------------------------------------------------------------
"""Share of SLVT cells among the standard cells of a Verilog netlist or a DEF."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# Kit cell names end in the threshold flavour
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def netlist_components(path):
    """Instances of a flat netlist as the DEF reader gives them: name to (master, None)."""
    opener = gzip.open if path.endswith(".gz") else open
    components = {}
    with opener(path, "rt") as text:
        for line in text:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                components[found.group(2)] = (found.group(1), None)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v, .v.gz) or DEFs (.def)")
    args = parser.parse_args()

    passes = []
    misses = []
    for path in args.files:
        name = os.path.basename(path)
        if not os.path.isfile(path):
            misses.append("%s: no such file" % path)
            continue
        if path.endswith(".def"):
            design = floorplan.Def(path)
        else:
            design = SimpleNamespace(components=netlist_components(path))

        flavours = Counter()
        other = Counter()
        for master, _ in design.components.values():
            found = FLAVOUR.search(master)
            if found and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                flavours[found.group(1)] += 1
            else:
                other[master.split("_ASAP7")[0]] += 1
        print("read %s" % path)
        for label, flavour in (("LVT", "L"), ("SLVT", "SL"), ("RVT", "R"), ("SRAM", "SRAM")):
            print("  %-5s %8d" % (label, flavours[flavour]))
        print("  not counted: %s" % (", ".join("%s %d" % item for item in sorted(other.items())) or "none"))

        # the floorplan check holds the rule
        checks = floorplan.Checks()
        if flavours:
            floorplan.check_vt(checks, design)
        else:
            checks.expect(False, "no standard cells read")
        passes += ["%s: %s" % (name, text) for text in checks.passes]
        misses += ["%s: %s" % (name, text) for text in checks.misses]

    for text in passes:
        print("pass  " + text)
    for text in misses:
        print("MISS  " + text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
