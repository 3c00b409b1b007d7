#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# damage.py : deliberate test bugs in built netlists and DEFs
# ---------------------------------------------------------------------------
"""Damages one built file in place, or the list of spares that a change
uses, for the sign-off faults of the own checks."""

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
    elif args.how.startswith("use"):
        used_damage(args, lines, spans, masters, spares)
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


# ---------------------------------------------------------------------------
# Spares that a metal-only change uses
# ---------------------------------------------------------------------------

USED_GROUPS = ("spare_analysis_25", "spare_analysis_26", "spare_analysis_31", "spare_analysis_32")
LOGIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "AO", "OA", "MAJ")
LOCATION = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
RESIZED = {"INVx1": "INVx2", "BUFx2": "BUFx3", "NAND2x1": "NAND2x2", "NOR2x1": "NOR2x2", "XOR2x2": "XOR2x1",
           "AOI22x1": "AOI22xp5", "OAI22x1": "OAI22xp5", "SDFHx1": "SDFHx2"}


def net_pins(lines, span):
    """Connections of every net by name, with the net's line range."""
    nets = {}
    name = pins = None
    reading = False
    for number in range(*span):
        line = lines[number]
        words = line.split()
        if name is None and words[:1] == ["-"]:
            name, first, pins, reading = words[1], number, [], True
        if reading:
            text = line.split(" + ")[0] if " + " in line else line
            pins.extend(re.findall(r"\( (\S+) (\S+) \)", text))
            reading = " + " not in line and not line.lstrip().startswith("+")
        if name is not None and line.rstrip().endswith(";"):
            nets[name] = (first, number, pins)
            name = None
    return nets


def take_off(lines, nets, net, inst, pin):
    pattern = re.compile(r"\( %s %s \) ?" % (re.escape(inst), re.escape(pin)))
    first, last, pins = nets[net]
    for number in range(first, last + 1):
        if pattern.search(lines[number]):
            lines[number] = pattern.sub("", lines[number], count=1)
            pins.remove((inst, pin))
            return
    fail("no connection %s %s on %s" % (inst, pin, net))


def put_on(lines, nets, net, inst, pin):
    first, last, pins = nets[net]
    lines[first] = lines[first].replace("- %s " % net, "- %s ( %s %s ) " % (net, inst, pin), 1)
    pins.append((inst, pin))


def read_list(path):
    with open(path) as text:
        names = [line.split("#", 1)[0].strip() for line in text]
    names = [name for name in names if name]
    if not names:
        fail("no spare named in %s" % path)
    return names


def use_spares(lines, spans, masters, list_path):
    """Wires spares of four analysis groups into the logic, as a metal-only
    change would, and writes the list of the spares it used."""
    nets = net_pins(lines, spans["NETS"])
    net_of = {(inst, pin): net for net, (_, _, pins) in nets.items() for inst, pin in pins}
    where = {}
    for name, (master, number) in masters.items():
        found = LOCATION.search(lines[number])
        if found:
            where[name] = (int(found.group(1)), int(found.group(2)))

    # Nets that a logic cell drives, and the register data inputs on them.
    # A spare output goes only to a register's D, so the change makes no loop.
    driven, inputs = [], []
    for net, (_, _, pins) in nets.items():
        drivers = [inst for inst, pin in pins if pin == "Y" and inst in where and not inst.startswith(SPARE)
                   and masters[inst][0].startswith(LOGIC)]
        if not drivers or len(pins) < 2:
            continue
        driven.append((net, drivers[0]))
        inputs.extend((net, inst, pin) for inst, pin in pins if pin == "D" and inst in where
                      and not inst.startswith(SPARE) and masters[inst][0].startswith("SDFH"))

    taken = set()

    def nearest(group, count, candidates):
        x, y = where[group + "_inv0"]
        chosen = []
        for candidate in sorted(candidates, key=lambda c: (abs(where[c[1]][0] - x) + abs(where[c[1]][1] - y), c)):
            if candidate[0] not in taken and candidate[1] not in taken:
                taken.update(candidate[:2])
                chosen.append(candidate)
                if len(chosen) == count:
                    return chosen
        fail("too few logic nets near %s" % group)

    def signals(group, count):
        return [net for net, _ in nearest(group, count, driven)]

    def loads(group, count):
        return [(inst, pin) for net, inst, pin in nearest(group, count, inputs)]

    new_nets = []

    def rewire(inst, pin, net):
        take_off(lines, nets, net_of[(inst, pin)], inst, pin)
        put_on(lines, nets, net, inst, pin)

    def drive(inst, pin, sinks):
        name = "eco_%s_%s" % (inst, pin)
        for sink, sink_pin in sinks:
            take_off(lines, nets, net_of[(sink, sink_pin)], sink, sink_pin)
        new_nets.append("    - %s ( %s %s ) %s+ USE SIGNAL ;\n"
                        % (name, inst, pin, "".join("( %s %s ) " % sink for sink in sinks)))

    # AOI22 as a NOR of two signals: A2 and B2 stay on the tie-high cell
    aoi = USED_GROUPS[0] + "_aoi"
    for pin, net in zip(("A1", "B1"), signals(USED_GROUPS[0], 2)):
        rewire(aoi, pin, net)
    drive(aoi, "Y", loads(USED_GROUPS[0], 1))

    # NAND2 and inverter as an AND2
    nand, inverter = USED_GROUPS[1] + "_nand0", USED_GROUPS[1] + "_inv0"
    for pin, net in zip(("A", "B"), signals(USED_GROUPS[1], 2)):
        rewire(nand, pin, net)
    drive(nand, "Y", [(inverter, "A")])
    drive(inverter, "Y", loads(USED_GROUPS[1], 1))

    # a flop with its D on logic and its output on a register beside the chain
    flop = USED_GROUPS[2] + "_flop0"
    rewire(flop, "D", signals(USED_GROUPS[2], 1)[0])
    for inst, pin in loads(USED_GROUPS[2], 1):
        rewire(inst, pin, net_of[(flop, "QN")])

    # an XOR of two signals, and a tie-low cell that holds one more input low
    xor, tie = USED_GROUPS[3] + "_xor", USED_GROUPS[3] + "_tie_lo"
    for pin, net in zip(("A", "B"), signals(USED_GROUPS[3], 2)):
        rewire(xor, pin, net)
    sinks = loads(USED_GROUPS[3], 2)
    drive(xor, "Y", sinks[:1])
    rewire(*sinks[1], net_of[(tie, "L")])

    end = spans["NETS"][1]
    lines[end:end] = new_nets
    lines[:] = [re.sub(r"^NETS (\d+) ;", lambda m: "NETS %d ;" % (int(m.group(1)) + len(new_nets)), line)
                for line in lines]
    used = [aoi, nand, inverter, flop, xor, tie]
    with open(list_path, "w") as listing:
        listing.write("# spares wired by damage.py spares use\n\n")
        listing.writelines(name + "\n" for name in used)
    print("wired %d spares of %s into the logic, %d new nets; list in %s"
          % (len(used), ", ".join(USED_GROUPS), len(new_nets), list_path))


def used_damage(args, lines, spans, masters, spares):
    """Damage a layout or a used list whose spares a change takes."""
    if args.list is None:
        fail("%s needs --list" % args.how)
    if args.how == "use":
        use_spares(lines, spans, masters, args.list)
        return
    names = read_list(args.list)
    first = names[0]
    if first not in masters:
        fail("%s of %s is not in the layout" % (first, args.list))
    master, number = masters[first]

    if args.how == "used-moved":
        # one placement site east
        step = next((int(line.split()[-3]) for line in lines[:spans["COMPONENTS"][0]] if line.startswith("ROW ")), None)
        if step is None:
            fail("no ROW line")
        lines[number] = LOCATION.sub(lambda m: m.group(0).replace(m.group(1), str(int(m.group(1)) + step), 1),
                                     lines[number], count=1)
        print("%s moved %d units east" % (first, step))
    elif args.how == "used-resized":
        size = master.split("_ASAP7")[0]
        if size not in RESIZED:
            fail("no other size for %s" % master)
        lines[number] = lines[number].replace(" %s " % master, " %s " % master.replace(size, RESIZED[size], 1), 1)
        print("%s resized from %s to %s" % (first, size, RESIZED[size]))
    elif args.how == "used-unfixed":
        if "+ FIXED" not in lines[number]:
            fail("%s is not FIXED" % first)
        lines[number] = lines[number].replace("+ FIXED", "+ PLACED", 1)
        print("%s placed, no longer fixed" % first)
    elif args.how == "used-whole-groups":
        prefix = "%s%s_" % (SPARE, args.region)
        taken = [name for name in spares if name.startswith(prefix) and name not in names]
        if not taken:
            fail("no spare of region %s left to take" % args.region)
        with open(args.list, "a") as listing:
            listing.writelines(name + "\n" for name in taken)
        print("%d spares of region %s added to %s" % (len(taken), args.region, args.list))
    elif args.how == "used-forgotten":
        with open(args.list, "w") as listing:
            listing.write(first + "\n")
        print("%s left out of %s" % (", ".join(names[1:]) or "nothing", args.list))
    elif args.how == "used-unplanned":
        # the first listed spare's role in a group a hundred past its own
        other = re.sub(r"_(\d+)_", lambda m: "_%d_" % (int(m.group(1)) + 100), first, count=1)
        with open(args.list, "a") as listing:
            listing.write(other + "\n")
        print("%s, in no planned group, added to %s" % (other, args.list))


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
                                         "off-chain", "onto-slice-site", "resize", "unfix", "inflate", "use",
                                         "used-moved", "used-resized", "used-unfixed", "used-whole-groups",
                                         "used-forgotten", "used-unplanned"])
    command.add_argument("def_path")
    command.add_argument("--region", default="chB",
                         help="for drop-region and used-whole-groups: chA, chB, chC, capture, read, analysis")
    command.add_argument("--sites", help="for onto-slice-site: slice-placement sites")
    command.add_argument("--copies", type=int, default=3, help="for inflate")
    command.add_argument("--list", help="for use and used-*: the list of used spares, written by use")
    command.set_defaults(run=spare_damage)

    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
