#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_splice.py : ECO routes spliced into the placed layout
# ---------------------------------------------------------------------------

import argparse
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
ENTRY_SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------

class Layout:
    """A DEF cut into plain statements and the entries of its sections."""

    def __init__(self, path):
        self.parts = []
        self.sections = {}
        with open(path) as text:
            lines = [line for line in text if not line.startswith("#")]
        index = 0
        while index < len(lines):
            line = lines[index]
            words = line.split()
            if words and words[0] in ENTRY_SECTIONS and not line.startswith(" "):
                index = self.read_section(words[0], lines, index)
            else:
                self.parts.append(("text", line))
                index += 1

    def read_section(self, name, lines, index):
        entries = {}
        self.sections[name] = entries
        header = lines[index]
        index += 1
        entry = None
        while not lines[index].startswith("END " + name):
            line = lines[index]
            if entry is None:
                entry = [line]
            else:
                entry.append(line)
            if line.rstrip().endswith(";"):
                entries[entry[0].split()[1]] = "".join(entry)
                entry = None
            index += 1
        self.parts.append(("section", name, header, lines[index]))
        return index + 1

    def text(self, name):
        """The whole of one section as it stands."""
        for part in self.parts:
            if part[0] == "section" and part[1] == name:
                return part[2] + "".join(self.sections[name].values()) + part[3]
        return ""

    def text_outside(self, names):
        """Everything but the given sections, one string."""
        kept = []
        for part in self.parts:
            if part[0] == "text":
                kept.append(part[1])
            elif part[1] not in names:
                kept.append(self.text(part[1]))
        return "".join(kept)

    def statement(self, keyword):
        """A plain multi-line statement such as VIAS, up to its END."""
        kept = []
        for part in self.parts:
            if part[0] != "text":
                continue
            if part[1].startswith(keyword + " ") or kept:
                kept.append(part[1])
                if part[1].startswith("END " + keyword):
                    break
        return "".join(kept)


def connections(entry):
    """A net entry without its wiring and without the closing semicolon."""
    head = []
    for line in entry.splitlines(keepends=True):
        if line.strip().startswith(WIRING):
            break
        head.append(line)
    text = "".join(head).rstrip()
    return text[:-1].rstrip() if text.endswith(";") else text


def routed(entry):
    return any(line.strip().startswith(WIRING) for line in entry.splitlines())


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def compare(start, placed, rerouted, removable, faults):
    """Everything but the rerouted nets, new cells and removed fillers must
    stay as in the start layout."""
    start_text = start.text_outside(("COMPONENTS", "NETS"))
    placed_text = placed.text_outside(("COMPONENTS", "NETS"))
    if start_text != placed_text:
        first = next(line for line, (old, new) in
                     enumerate(zip(start_text.splitlines() + [""], placed_text.splitlines() + [""])) if old != new)
        faults.append(f"statements outside COMPONENTS and NETS differ from their line {first + 1} on")
        start_special = start.sections.get("SPECIALNETS", {})
        placed_special = placed.sections.get("SPECIALNETS", {})
        for name in sorted(set(start_special) | set(placed_special)):
            if start_special.get(name) != placed_special.get(name):
                faults.append(f"special net {name} differs")

    start_cells = start.sections["COMPONENTS"]
    placed_cells = placed.sections["COMPONENTS"]
    for name, entry in start_cells.items():
        if name not in placed_cells:
            if entry.split()[2] not in removable:
                faults.append(f"start cell {name} is missing")
        elif placed_cells[name] != entry:
            faults.append(f"start cell {name} differs")

    start_nets = start.sections["NETS"]
    placed_nets = placed.sections["NETS"]
    for name, entry in start_nets.items():
        if name in rerouted:
            continue
        if name not in placed_nets:
            faults.append(f"net {name} is missing")
        elif placed_nets[name] != entry:
            faults.append(f"net {name} differs")
    for name in placed_nets:
        if name not in start_nets and name not in rerouted:
            faults.append(f"new net {name} is not on the rerouted list")


def splice(placed, routes, rerouted, faults):
    """Placed layout with the rerouted nets' entries taken from the routes."""
    if placed.statement("VIAS") != routes.statement("VIAS"):
        faults.append("the routed layout defines other vias")

    placed_nets = placed.sections["NETS"]
    routed_nets = routes.sections["NETS"]
    spliced = dict(placed_nets)
    for name in sorted(rerouted):
        if name not in placed_nets:
            faults.append(f"rerouted net {name} is not in the placed layout")
            continue
        if name not in routed_nets:
            faults.append(f"rerouted net {name} is not in the routed layout")
            continue
        entry = routed_nets[name]
        if connections(entry) != connections(placed_nets[name]):
            faults.append(f"rerouted net {name} has other connections in the routed layout")
        elif not routed(entry) and entry.count("(") > 1:
            faults.append(f"rerouted net {name} has no wiring in the routed layout")
        spliced[name] = entry
    placed.sections["NETS"] = spliced


def write(layout, path):
    with open(path, "w") as out:
        for part in layout.parts:
            out.write(layout.text(part[1]) if part[0] == "section" else part[1])


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Splice the rerouted nets' wiring into the placed DEF, after checking everything "
                    "else against the start DEF; without --routed, only check.")
    parser.add_argument("--start", required=True, help="routed start DEF")
    parser.add_argument("--placed", required=True, help="placed ECO DEF, rerouted nets unrouted")
    parser.add_argument("--routed", help="scratch DEF with the rerouted nets' wiring")
    parser.add_argument("--nets", required=True, help="rerouted nets, one a line")
    parser.add_argument("--removable", default="", help="masters of the start cells that may go (fillers)")
    parser.add_argument("--out", help="spliced DEF")
    args = parser.parse_args()
    if bool(args.routed) != bool(args.out):
        parser.error("--routed and --out go together")

    with open(args.nets) as text:
        rerouted = {line.strip() for line in text if line.strip()}
    removable = set(args.removable.split())

    start = Layout(args.start)
    placed = Layout(args.placed)
    faults = []
    compare(start, placed, rerouted, removable, faults)
    if args.routed:
        splice(placed, Layout(args.routed), rerouted, faults)

    for fault in faults[:20]:
        print(f"eco_splice: {fault}", file=sys.stderr)
    if faults:
        print(f"eco_splice: FAILED with {len(faults)} faults against {args.start}", file=sys.stderr)
        return 1

    if args.out:
        write(placed, args.out)
    print(f"eco_splice: {len(start.sections['NETS']) - len(rerouted & set(start.sections['NETS']))} nets, "
          f"{len(start.sections.get('SPECIALNETS', {}))} special nets and the other statements as in "
          f"{args.start}; {len(rerouted)} nets rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
