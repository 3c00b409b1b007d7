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


# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

SPARE = "spare_"


def def_sections(lines):
    """Line ranges of the COMPONENTS and NETS sections."""
    spans = {}
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            start = (words[0], number)
        elif start and words[:2] == ["END", start[0]]:
            spans[start[0]] = (start[1] + 1, number)
            start = None
    if "COMPONENTS" not in spans or "NETS" not in spans:
        fail("no COMPONENTS or NETS section")
    return spans


def net_statements(lines, span):
    """(first line, last line, name) of every net statement."""
    nets = []
    first = name = None
    for number in range(*span):
        words = lines[number].split()
        if words[:1] == ["-"] and first is None:
            first, name = number, words[1]
        if first is not None and lines[number].rstrip().endswith(";"):
            nets.append((first, number, name))
            first = None
    return nets


def masters_of(lines, span):
    masters = {}
    for number in range(*span):
        words = lines[number].split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = (words[2], number)
    return masters


def detach(lines, nets, inst, pin):
    """Take one connection off its net; returns the net's name."""
    pattern = re.compile(r"\( %s %s \) ?" % (re.escape(inst), re.escape(pin)))
    for first, last, name in nets:
        for number in range(first, last + 1):
            if pattern.search(lines[number]):
                lines[number] = pattern.sub("", lines[number], count=1)
                return name
    fail("no connection %s %s" % (inst, pin))


def attach(lines, nets, net, inst, pin):
    for first, last, name in nets:
        if name == net:
            lines[first] = lines[first].replace("- %s" % name, "- %s ( %s %s )" % (name, inst, pin), 1)
            return
    fail("no net %s" % net)


def signal_net(lines, nets, masters):
    """A net of the design's own logic, driven by a cell's Y pin."""
    for first, last, name in nets:
        text = " ".join(lines[first:last + 1]).split("+")[0]
        if name.startswith(SPARE) or "clk" in name:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", text)
        if any(pin == "Y" and not inst.startswith(SPARE) for inst, pin in pins) and len(pins) >= 2:
            return name
    fail("no signal net")


def spare_damage(args):
    """Damage the spare groups of a DEF in one of several ways."""
    with open(args.def_path) as text:
        lines = text.readlines()
    spans = def_sections(lines)
    masters = masters_of(lines, spans["COMPONENTS"])
    nets = net_statements(lines, spans["NETS"])
    spares = sorted(name for name in masters if name.startswith(SPARE))
    if not spares:
        fail("no spare cell in %s" % args.def_path)
    first_group = spares[0].rsplit("_", 1)[0]
    units = next((float(line.split()[3]) for line in lines[:50] if line.startswith("UNITS")), None)

    if args.how == "drop-region":
        # every cell of every group in one region, with their connections
        prefix = "%s%s_" % (SPARE, args.region)
        dropped = {name for name in spares if name.startswith(prefix)}
        if not dropped:
            fail("no group in region %s" % args.region)
        lines = [line for number, line in enumerate(lines)
                 if not (spans["COMPONENTS"][0] <= number < spans["COMPONENTS"][1]
                         and len(line.split()) > 1 and line.split()[1] in dropped)]
        count = len(dropped)
        text = "".join(lines)
        text = re.sub(r"\( (%s\S*) \S+ \) ?" % re.escape(prefix), "", text)
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - count), text, flags=re.M)
        lines = text.splitlines(True)
        print("dropped %d spare cells of region %s" % (count, args.region))
    elif args.how == "input-on-signal":
        inst = first_group + "_nand0"
        old = detach(lines, nets, inst, "A")
        new = signal_net(lines, nets, masters)
        attach(lines, nets, new, inst, "A")
        print("%s/A moved from %s to %s" % (inst, old, new))
    elif args.how == "output-on-signal":
        inst = first_group + "_inv0"
        new = signal_net(lines, nets, masters)
        attach(lines, nets, new, inst, "Y")
        print("%s/Y joined to %s" % (inst, new))
    elif args.how == "gated-clock":
        inst = first_group + "_flop0"
        gate = next((name for name, (master, _) in masters.items() if master.startswith("ICG")), None)
        if gate is None:
            fail("no clock gate")
        gated = next((name for first, last, name in nets
                      if "( %s GCLK )" % gate in " ".join(lines[first:last + 1])), None)
        if gated is None:
            fail("no net on %s GCLK" % gate)
        old = detach(lines, nets, inst, "CLK")
        attach(lines, nets, gated, inst, "CLK")
        print("%s/CLK moved from %s to %s, behind %s" % (inst, old, gated, gate))
    elif args.how == "off-chain":
        inst = first_group + "_flop0"
        old = detach(lines, nets, inst, "SI")
        print("%s/SI taken off %s" % (inst, old))
    elif args.how == "onto-slice-site":
        with open(args.sites) as text:
            site = next((line.split("\t") for line in text if line.startswith("u_corr.")), None)
        if site is None or units is None:
            fail("no column register in %s or no UNITS" % args.sites)
        x, y = round(float(site[1]) * units), round(float(site[2]) * units)
        place = re.compile(r"(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
        members = [name for name in spares if name.startswith(first_group + "_")]
        origin = None
        for name in members:
            number = masters[name][1]
            found = place.search(lines[number])
            if origin is None:
                origin = (int(found.group(2)), int(found.group(3)))
            origin = (min(origin[0], int(found.group(2))), min(origin[1], int(found.group(3))))
        for name in members:
            number = masters[name][1]
            lines[number] = place.sub(lambda m: "%s%d %d%s" % (m.group(1), int(m.group(2)) - origin[0] + x,
                                                                int(m.group(3)) - origin[1] + y, m.group(4)),
                                      lines[number], count=1)
        print("moved group %s (%d cells) onto the site of %s" % (first_group, len(members), plain(site[0])))
    elif args.how == "resize":
        # one spare to a larger size of the same function
        inst = first_group + "_nand0"
        master, number = masters[inst]
        bigger = master.replace("NAND2x1_", "NAND2x2_")
        if bigger == master:
            fail("%s is not a NAND2x1" % inst)
        lines[number] = lines[number].replace(" %s " % master, " %s " % bigger, 1)
        print("%s resized from %s to %s" % (inst, master, bigger))
    elif args.how == "unfix":
        # one spare left movable
        inst = first_group + "_xor"
        number = masters[inst][1]
        if "+ FIXED" not in lines[number]:
            fail("%s is not FIXED" % inst)
        lines[number] = lines[number].replace("+ FIXED", "+ PLACED", 1)
        print("%s placed, no longer fixed" % inst)
    elif args.how == "inflate":
        # copies of every spare cell, as if the groups were several times larger
        extra = []
        for copy in range(1, args.copies + 1):
            for name in spares:
                line = lines[masters[name][1]]
                extra.append(line.replace("- %s " % name, "- %s_copy%d " % (name, copy), 1))
        end = spans["COMPONENTS"][1]
        lines[end:end] = extra
        lines = [re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) + len(extra)), line)
                 for line in lines]
        print("added %d copies of spare cells" % len(extra))
    rewrite(args.def_path, lines)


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

    command = commands.add_parser("spares", help=spare_damage.__doc__)
    command.add_argument("how", choices=["drop-region", "input-on-signal", "output-on-signal", "gated-clock",
                                         "off-chain", "onto-slice-site", "resize", "unfix", "inflate"])
    command.add_argument("def_path")
    command.add_argument("--region", default="chB", help="for drop-region: chA, chB, chC, capture, read, analysis")
    command.add_argument("--sites", help="for onto-slice-site: slice-placement sites")
    command.add_argument("--copies", type=int, default=3, help="for inflate")
    command.set_defaults(run=spare_damage)

    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
