#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# damage.py : deliberate test bugs in built netlists and DEFs
# ---------------------------------------------------------------------------
"""Damages one built file in place, for the sign-off faults of the own checks."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
SCAN_INPUT = re.compile(r"\.SI\((\\\S+ |[^)]*)\)")
FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|R)(\s)")
PLACED = re.compile(r"(\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))")


def fail(text):
    raise SystemExit("damage.py: " + text)


def plain(name):
    return name.replace("\\", "")


def rewrite(path, lines):
    with open(path, "w") as text:
        text.writelines(lines)


# ---------------------------------------------------------------------------
# Crossed scan chains
# ---------------------------------------------------------------------------

def cross_scan(args):
    """Swap the SI nets of the last stages of two chains."""
    last = {}
    with open(args.report) as text:
        for line in text:
            words = line.split()
            if len(words) >= 8 and words[0] == "chain":
                last[int(words[1])] = plain(words[-1])
    wanted = {last.get(chain): chain for chain in args.chains}
    if None in wanted or len(wanted) != 2:
        fail("chains %s are not two distinct chains of %s" % (args.chains, args.report))

    with open(args.netlist) as text:
        lines = text.readlines()
    found = {}
    current = None
    for number, line in enumerate(lines):
        start = INSTANCE.match(line)
        if start:
            current = plain(start.group(2))
        scan_input = SCAN_INPUT.search(line)
        if scan_input and current in wanted:
            found[current] = (number, scan_input)
    if len(found) != 2:
        fail("scan inputs of %s not found in %s" % (", ".join(sorted(set(wanted) - set(found))), args.netlist))

    (first, (first_line, first_net)), (second, (second_line, second_net)) = sorted(found.items())
    lines[first_line] = lines[first_line].replace(first_net.group(0), ".SI(%s)" % second_net.group(1), 1)
    lines[second_line] = lines[second_line].replace(second_net.group(0), ".SI(%s)" % first_net.group(1), 1)
    rewrite(args.netlist, lines)
    print("swapped the SI nets of %s (chain %d) and %s (chain %d)"
          % (first, wanted[first], second, wanted[second]))


# ---------------------------------------------------------------------------
# Slice register off its site
# ---------------------------------------------------------------------------

def move_slice(args):
    """Move the first column register of the slice sites along x."""
    with open(args.sites) as text:
        names = [line.split("\t")[0] for line in text if line.startswith("u_corr.")]
    if not names:
        fail("no column register in %s" % args.sites)
    target = names[0]

    with open(args.def_path) as text:
        lines = text.readlines()
    units = next((float(line.split()[3]) for line in lines[:50] if line.startswith("UNITS")), None)
    if units is None:
        fail("no UNITS line in %s" % args.def_path)
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1] == target and PLACED.search(line):
            shift = round(args.um * units)
            lines[number] = PLACED.sub(lambda m: m.group(1) + str(int(m.group(2)) + shift) + m.group(3), line, count=1)
            break
    else:
        fail("%s is not placed in %s" % (target, args.def_path))
    rewrite(args.def_path, lines)
    print("moved %s by %.3f um in x" % (plain(target), args.um))


# ---------------------------------------------------------------------------
# SLVT cells
# ---------------------------------------------------------------------------

def slvt(args):
    """Give every second LVT or RVT instance its SLVT twin."""
    with open(args.netlist) as text:
        lines = text.readlines()
    seen = changed = 0
    for number, line in enumerate(lines):
        cell = FLAVOUR.match(line)
        if not cell or line.lstrip().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        seen += 1
        if seen % 2:
            lines[number] = FLAVOUR.sub(lambda m: m.group(1) + "SL" + m.group(3), line, count=1)
            changed += 1
    if not changed:
        fail("no LVT or RVT instance in %s" % args.netlist)
    rewrite(args.netlist, lines)
    print("%d of %d instances made SLVT" % (changed, seen))


# ---------------------------------------------------------------------------
# Floorplan without macros
# ---------------------------------------------------------------------------

def drop_macros(args):
    """Delete the SRAM macros from the COMPONENTS section."""
    with open(args.def_path) as text:
        lines = text.readlines()
    kept = []
    section = False
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section and len(words) > 2 and words[0] == "-" and words[2].startswith("fakeram"):
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        fail("no macro in %s" % args.def_path)
    kept = [re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - dropped), line)
            for line in kept]
    rewrite(args.def_path, kept)
    print("dropped %d macros" % dropped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cross-scan", help=cross_scan.__doc__)
    command.add_argument("netlist")
    command.add_argument("report", help="stitching report")
    command.add_argument("--chains", type=int, nargs=2, default=[3, 4])
    command.set_defaults(run=cross_scan)

    command = commands.add_parser("move-slice", help=move_slice.__doc__)
    command.add_argument("def_path")
    command.add_argument("sites")
    command.add_argument("--um", type=float, default=3.0)
    command.set_defaults(run=move_slice)

    command = commands.add_parser("slvt", help=slvt.__doc__)
    command.add_argument("netlist")
    command.set_defaults(run=slvt)

    command = commands.add_parser("drop-macros", help=drop_macros.__doc__)
    command.add_argument("def_path")
    command.set_defaults(run=drop_macros)

    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
