#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_triage.py : sign-off power by kind, unit, register and tree level
# ---------------------------------------------------------------------------
"""Break a sign-off run's power at TT on the workload into its parts.

Reads the run's power/instances.tsv, its clock groups (power/clocks.log),
the workload's activity (activity/activity.tcl), the macros' Liberty
(power/macro*.lib), the report's figures, the routed DEF of the layout and
the macro estimates of the limits file. Every part must add up to the
report's power_mw, else the script fails."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan as floorplan  # noqa: E402
import units  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ENERGY = re.compile(r'(rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([-\d., ]+)"')
SUM_TOLERANCE_MW = 1e-4
SELDOM = 0.10


class TriageError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise TriageError(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise TriageError(f"{path}:{number}: {len(fields)} fields")
            rows[plain(fields[0])] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    if not rows:
        raise TriageError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            if line.startswith("foreach "):
                break
            found = ACTIVITY.match(line.strip())
            if not found:
                raise TriageError(f"{path}:{number}: unparsed line")
            activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_clock_groups(path):
    sequential, clocked, clocks = set(), set(), {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["GROUP", "sequential"]:
                sequential.add(plain(words[2]))
            elif words[:2] == ["GROUP", "clock"]:
                clocked.add(plain(words[2]))
            elif words[:1] == ["CLOCK"]:
                clocks[words[1]] = float(words[2])
    if "clk" not in clocks:
        raise TriageError(f"{path}: no CLOCK line for clk")
    return sequential, clocked, clocks


def clock_energy_pj(liberty_dir):
    """Energy of each edge at the clock pin of each macro, from its Liberty."""
    energy = {}
    for path in sorted(glob.glob(os.path.join(liberty_dir, "macro*.lib"))):
        text = open(path).read()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*(?:pin|bus)\s*\(", text, re.S)
        if not cell or not pin:
            raise TriageError(f"{path}: no cell or clk pin")
        edges = dict(ENERGY.findall(pin.group(1)))
        if set(edges) != {"rise", "fall"}:
            raise TriageError(f"{path}: clk pin without rise and fall energy")
        values = {float(v) for edge in edges.values() for v in edge.split(",")}
        if len(values) != 1:
            raise TriageError(f"{path}: clk energy depends on slew ({sorted(values)})")
        energy[cell.group(1)] = values.pop()
    if not energy:
        raise TriageError(f"{liberty_dir}: no macro Liberty")
    return energy


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def tree_levels(design, masters, clocked):
    """Levels of the clk tree from the port: the cells of each level, the
    sinks that its nets reach and the cells' names."""
    driver_of, loads_of = {}, defaultdict(list)
    for net, pins in design.nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                continue
            loads_of[net].append((plain(cell), pin))
    out_pins = {"Y", "GCLK"}
    net_of_output = {}
    for net, pins in design.nets.items():
        for cell, pin in pins:
            if cell != "PIN" and pin in out_pins:
                net_of_output[plain(cell)] = net
    start = [net for net, pins in design.nets.items() if ("PIN", "clk") in pins]
    if len(start) != 1:
        raise TriageError("no single net on the clk port")
    levels, seen, nets = [], set(), start
    while nets:
        cells, sinks, following = [], Counter(), []
        for net in nets:
            for cell, pin in loads_of[net]:
                master = masters.get(cell, "")
                if cell in clocked and (TREE_CELL.match(master) or CLOCK_GATE.match(master)) and cell not in seen:
                    seen.add(cell)
                    cells.append(cell)
                    if cell in net_of_output:
                        following.append(net_of_output[cell])
                elif pin in ("CLK", "clk") and not TREE_CELL.match(master):
                    sinks["macro" if master.startswith("fakeram") else "register"] += 1
        levels.append((cells, sinks))
        nets = following
    return levels, loads_of, net_of_output


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title, file=out)
    print(file=out)
    print(rule, file=out)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)), file=out)
    print(rule, file=out)
    for row in rows:
        print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)), file=out)
    print(rule, file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="build/signoff/NAME of a whole sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that run read")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    try:
        report = json.load(open(os.path.join(args.signoff, "report.json")))
        figures = report["figures"]
        power_mw = figures["power_mw"]
        rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
        sequential, clocked, clocks = read_clock_groups(os.path.join(args.signoff, "power", "clocks.log"))
        energy = clock_energy_pj(os.path.join(args.signoff, "power"))
        estimates = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
        design = floorplan.Def(args.def_path, with_nets=True)
    except (OSError, KeyError, ValueError, TriageError) as error:
        print(f"POWER TRIAGE FAIL: {error}")
        return 1

    period_s = clocks["clk"]
    frequency = 1.0 / period_s

    def edges_per_cycle(pin):
        if pin not in activity:
            raise TriageError(f"no activity for {pin}")
        return activity[pin][0] / 2 / frequency

    def toggles_per_cycle(pin):
        if pin not in activity:
            raise TriageError(f"no activity for {pin}")
        return activity[pin][0] / frequency

    masters = {plain(name): master for name, (master, _) in design.components.items()}
    try:
        kinds = defaultdict(float)
        macros = []
        for name, (cell, internal, switching, leakage, total) in rows.items():
            if PHYSICAL.match(cell):
                kinds["physical cells"] += total
            elif cell in energy:
                edges = activity.get(name + ".clk")
                if edges is None:
                    raise TriageError(f"no activity for {name}.clk")
                clock_mw = energy[cell] * 1e-12 * edges[0] * 1e3
                ce = activity.get(name + ".ce_in")
                if ce is None:
                    raise TriageError(f"no activity for {name}.ce_in")
                kinds["macro clock energy"] += clock_mw
                kinds["macro other Liberty power"] += total - clock_mw
                kinds["macro estimates (added)"] += estimates[cell]
                macros.append((name, cell, edges_per_cycle(name + ".clk"), ce[1], clock_mw, total - clock_mw))
            elif CLOCK_GATE.match(cell):
                kinds["clock gates"] += total
            elif name in sequential or REGISTER.match(cell):
                kinds["registers"] += total
            elif name in clocked:
                kinds["clock tree"] += total
            else:
                kinds["combinational"] += total

        summed = sum(kinds.values())
        if abs(summed - power_mw) > SUM_TOLERANCE_MW:
            raise TriageError(f"parts add up to {summed:.3f} mW, the report's power_mw is {power_mw:.3f}")
        macro_mw = sum(kinds[k] for k in kinds if k.startswith("macro"))
        if abs(macro_mw - figures["macro_power_mw"]) > SUM_TOLERANCE_MW:
            raise TriageError(f"macro parts add up to {macro_mw:.3f} mW, macro_power_mw is {figures['macro_power_mw']:.3f}")

        cell_units, _, _ = units.assign_units(masters, design.nets.values(), set(floorplan.MACRO_SIZES))
        by_unit = defaultdict(lambda: defaultdict(float))
        for name, (cell, internal, switching, leakage, total) in rows.items():
            if PHYSICAL.match(cell) or cell in energy:
                continue
            kind = ("clock gates" if CLOCK_GATE.match(cell) else "registers" if name in sequential or REGISTER.match(cell)
                    else "clock tree" if name in clocked else "combinational")
            by_unit[cell_units.get(name, "other")][kind] += total

        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, leakage, total) in rows.items():
            if not (name in sequential or REGISTER.match(cell)) or CLOCK_GATE.match(cell) or cell in energy:
                continue
            output = name + (".QN" if name + ".QN" in activity else ".Q")
            group = groups[register_group(name)]
            group[0] += 1
            group[1] += total
            group[2] += edges_per_cycle(name + ".CLK")
            group[3] += toggles_per_cycle(output)

        levels, loads_of, net_of_output = tree_levels(design, masters, clocked)
    except TriageError as error:
        print(f"POWER TRIAGE FAIL: {error}")
        return 1

    out = open(args.out, "w") if args.out else sys.stdout
    print(f"Power of sign-off run {os.path.basename(os.path.normpath(args.signoff))} at TT on the workload, "
          f"clk at {period_s * 1e9:.3f} ns: {power_mw:.2f} mW, of it macros {figures['macro_power_mw']:.2f} mW "
          f"and standard cells {power_mw - figures['macro_power_mw']:.2f} mW.", file=out)
    print(file=out)

    order = ["macro clock energy", "macro other Liberty power", "macro estimates (added)", "clock tree",
             "registers", "clock gates", "combinational", "physical cells"]
    table("Power by kind.", ["kind", "mW", "share"],
          [[kind, f"{kinds[kind]:.3f}", f"{100 * kinds[kind] / power_mw:.1f}%"] for kind in order]
          + [["total", f"{summed:.3f}", "100.0%"]], out)

    table("Macro clock edges and access duty (chip enable high, share of cycles).",
          ["macro", "cell", "clk edges a cycle", "ce_in duty", "clock energy mW", "other Liberty mW"],
          [[name, cell, f"{edges:.3f}", f"{duty:.3f}", f"{clock:.3f}", f"{other:.3f}"]
           for name, cell, edges, duty, clock, other in sorted(macros)], out)

    unit_rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        parts = by_unit[unit]
        unit_rows.append([unit] + [f"{parts[k]:.3f}" for k in ("clock tree", "registers", "clock gates", "combinational")]
                         + [f"{sum(parts.values()):.3f}"])
    table("Standard-cell power by unit (mW). Tree and repair cells without a unit's name count as other.",
          ["unit", "clock tree", "registers", "clock gates", "combinational", "total"], unit_rows, out)

    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    seldom = [(name, g) for name, g in ranked if g[2] / g[0] > 0.9 and g[3] / g[0] < SELDOM]
    group_rows = []
    for name, (bits, total, clock, output) in ranked[:args.groups]:
        group_rows.append([name, bits, f"{total:.3f}", f"{clock / bits:.3f}", f"{output / bits:.3f}"])
    table(f"Register groups by power, the first {args.groups} of {len(groups)}: clock edges and output toggles "
          "a cycle, averaged over the group's bits.",
          ["register group", "bits", "mW", "clock", "output"], group_rows, out)
    seldom_mw = sum(g[1] for _, g in seldom)
    seldom_bits = sum(g[0] for _, g in seldom)
    table(f"Register groups clocked on more than 90% of cycles whose outputs toggle on fewer than {SELDOM:.0%}: "
          f"{len(seldom)} groups, {seldom_bits} bits, {seldom_mw:.3f} mW.",
          ["register group", "bits", "mW", "clock", "output"],
          [[name, g[0], f"{g[1]:.3f}", f"{g[2] / g[0]:.3f}", f"{g[3] / g[0]:.3f}"] for name, g in seldom[:args.groups]], out)

    level_rows = []
    fanouts = Counter()
    for number, (cells, sinks) in enumerate(levels):
        power = sum(rows[c][4] for c in cells if c in rows)
        gates = sum(1 for c in cells if CLOCK_GATE.match(masters.get(c, "")))
        level_rows.append([number, len(cells) - gates, gates, sinks["register"], sinks["macro"], f"{power:.3f}"])
        for cell in cells:
            if CLOCK_GATE.match(masters.get(cell, "")) or cell not in net_of_output:
                continue
            loads = len(loads_of[net_of_output[cell]])
            fanouts["1-4" if loads <= 4 else "5-8" if loads <= 8 else "9-16" if loads <= 16 else "17-32"
                    if loads <= 32 else "33+"] += 1
    table("The clk tree by level from the port: tree cells and clock gates on the level, the register and "
          "macro clock pins that the level's nets reach, and the level's cell power (mW).",
          ["level", "buffers", "gates", "register pins", "macro pins", "mW"], level_rows, out)
    table("Tree buffers by the pins that each drives.", ["pins", "buffers"],
          [[band, fanouts[band]] for band in ("1-4", "5-8", "9-16", "17-32", "33+")], out)
    if out is not sys.stdout:
        out.close()
        print(f"POWER TRIAGE: {power_mw:.2f} mW in {len(rows)} instances, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
