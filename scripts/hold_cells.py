#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_cells.py : hold repair cells of a netlist by the pins they serve
# ---------------------------------------------------------------------------
"""Count the hold cells of a flat netlist by the kind of pin that they delay."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
PASSING = re.compile(r"^(INV|BUF|HB)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                for index, bit in enumerate(net.strip("{}").split(",")):
                    pins[f"{pin}#{index}"] = bit.strip()
            elif net:
                pins[pin] = net
        cells[name] = (cell, pins)
    if not cells:
        raise SystemExit(f"hold_cells: no instances read from {path}")
    return cells


def unit_of(name):
    return name.lstrip("\\").split(".")[0]


def kind_of(cells, name, pin):
    cell = cells[name][0]
    bare = pin.split("#")[0]
    if bare == "SI":
        return "scan input"
    if "fakeram" in cell:
        return f"SRAM {bare}"
    if unit_of(name) == "u_passthru":
        return "pass-through register"
    if name.startswith("output") or name.startswith("scan_port_buffer_scan_out"):
        return "output port"
    return f"register or gate in {unit_of(name)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold cells")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin.split("#")[0] not in OUTPUT_PINS:
                loads[net].append((name, pin))

    def output_net(name):
        return cells[name][1].get("Y")

    # Each hold cell is followed through later hold cells, buffers and
    # inverters to the pins that it finally delays.
    kinds = collections.Counter()
    masters = collections.Counter()
    hold_cells = [name for name in cells if name.startswith(arguments.prefix)]
    for name in hold_cells:
        masters[cells[name][0]] += 1
        seen = {name}
        nets = [output_net(name)]
        served = set()
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, []):
                passing = PASSING.match(cells[load][0]) and not load.startswith(("scan_port", "output"))
                if (load.startswith(arguments.prefix) or passing) and output_net(load):
                    if load not in seen:
                        seen.add(load)
                        nets.append(output_net(load))
                else:
                    served.add(kind_of(cells, load, pin))
        kinds[" and ".join(sorted(served)) if served else "no load"] += 1

    print(f"{arguments.netlist}: {len(hold_cells)} hold cells")
    print(f"  {'count':>6}  pins delayed")
    for kind, count in kinds.most_common():
        print(f"  {count:6d}  {kind}")
    print(f"  {'count':>6}  cell")
    for master, count in masters.most_common():
        print(f"  {count:6d}  {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
