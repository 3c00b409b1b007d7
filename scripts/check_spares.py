#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_spares.py : the spare groups of a placed or routed layout
# ---------------------------------------------------------------------------
"""Hold the spare groups of a layout to the plan of the spare-cell base.

Reads the layout's DEF and the group report that the insertion step wrote
(each group's region and site), and checks:
  groups    every planned group at its site with its planned cells, fixed,
            and no spare cell outside a planned group
  sites     no group under a macro or its halo, on a slice register's site
            or in a placement blockage
  tied      every input of a combinational spare, and each spare flop's data
            input, on its own group's tie cells, which drive nothing else
  open      every combinational spare's output drives nothing
  clock     each spare flop's clock traced through buffers and inverters
            only (no clock gate) to the core clock port
  chain     each spare flop on a scan chain from scan_in to scan_out, and
            with --chains, the chain report counting every scan flop and
            every spare flop
  reach     every standard cell within REACH um of a group
  capacity  for every unit, the groups within CAPACITY_RANGE um of its
            placed cells hold at least the flops and gates of the example
            change
With --used, the list of spares that a metal-only change takes, each used
spare is held to its own planned site, master and fixed placement, is free
of the tied and open items (a used flop stays on its clock and chain), and
reach and capacity count only the flops and gates left unused.
Any item that can't be judged fails."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import units  # noqa: E402

SPARE_PREFIX = "spare_"
FLAVOUR = "_ASAP7_75t_L"

# The group's cells by role: master, inputs and output
GROUP = {
    "inv0": ("INVx1", ("A",), "Y"),
    "inv1": ("INVx1", ("A",), "Y"),
    "buf0": ("BUFx2", ("A",), "Y"),
    "buf1": ("BUFx2", ("A",), "Y"),
    "nand0": ("NAND2x1", ("A", "B"), "Y"),
    "nand1": ("NAND2x1", ("A", "B"), "Y"),
    "nor0": ("NOR2x1", ("A", "B"), "Y"),
    "nor1": ("NOR2x1", ("A", "B"), "Y"),
    "xor": ("XOR2x2", ("A", "B"), "Y"),
    "aoi": ("AOI22x1", ("A1", "A2", "B1", "B2"), "Y"),
    "oai": ("OAI22x1", ("A1", "A2", "B1", "B2"), "Y"),
    "flop0": ("SDFHx1", ("D",), "QN"),
    "flop1": ("SDFHx1", ("D",), "QN"),
    "tie_hi": ("TIEHIx1", (), "H"),
    "tie_lo": ("TIELOx1", (), "L"),
}
FLOPS = ("flop0", "flop1")
TIES = ("tie_hi", "tie_lo")
GROUP_ROWS = (("inv0", "inv1", "buf0", "buf1", "tie_hi", "nand0", "nand1", "nor0", "nor1", "aoi", "oai"),
              ("flop0", "tie_lo", "xor", "flop1"))
GROUP_AREA_PLAN = 1.85            # um2, the plan's figure for one group

# The plan's bars
REACH = 15.0                      # um from a standard cell to a group
CAPACITY_RANGE = 40.0             # um around a unit's placed cells
CAPACITY_FLOPS = 9                # release 1.1's change, as the example
CAPACITY_GATES = 71
MACRO_HALO = floorplan.MACRO_KEEP_OUT
CLOCK_PORT = "clk"
CLOCK_PASS = ("BUF", "INV", "CKINV", "HB")

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_plan(path):
    """Groups of the insertion report: name, region and lower-left site (um)."""
    plan = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "group":
                if len(words) < 5:
                    sys.exit("check_spares: %s:%d: unparsed group line" % (path, number))
                plan[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] not in ("dropped", "total", "found", "region", "macro"):
                sys.exit("check_spares: %s:%d: unparsed line: %s" % (path, number, line.strip()[:60]))
    return plan


def read_used(path):
    """Names of a used list, '#' comments and blank lines left out."""
    names = []
    with open(path) as listing:
        for line in listing:
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(name)
    return names


def planned_sites(plan, sizes):
    """Lower-left corner (um) of every planned cell, as the insertion step
    lays a group out: rows from the group's corner up, cells west to east."""
    sites = {}
    for group, (_, gx, gy) in plan.items():
        y = gy
        for roles in GROUP_ROWS:
            x = gx
            for role in roles:
                width, height = sizes[GROUP[role][0] + FLAVOUR]
                sites["%s_%s" % (group, role)] = (x, y)
                x += width
            y += height
    return sites


def box_around(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def box_distance(px, py, box):
    x0, y0, x1, y1 = box
    dx = max(x0 - px, 0.0, px - x1)
    dy = max(y0 - py, 0.0, py - y1)
    return math.hypot(dx, dy)


# Boxes that only touch do not overlap. Edges are sums of microns read from
# the DEF, so a shared edge can differ by a rounding error (62.64 + 0.27
# against 62.91 on the compact layout); edges within a nanometre's
# thousandth count as one.
EDGE_TOLERANCE = 1e-6


def overlaps(a, b):
    return (a[0] < b[2] - EDGE_TOLERANCE and b[0] < a[2] - EDGE_TOLERANCE
            and a[1] < b[3] - EDGE_TOLERANCE and b[1] < a[3] - EDGE_TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--groups", required=True, help="group report of the insertion step")
    parser.add_argument("--sites", required=True, help="slice-placement sites")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--chains", help="the stitching's chain report, which must count every scan flop and the "
                        "spare flops")
    parser.add_argument("--figures", help="file for the reach and capacity figures of every unit")
    parser.add_argument("--used", help="spare cells that a metal-only change uses, one name a line")
    args = parser.parse_args()

    for path in (args.def_path, args.groups, args.sites) + ((args.used,) if args.used else ()):
        if not os.path.isfile(path):
            print("MISS  no file %s" % path)
            return 1
    checks = floorplan.Checks()
    sizes = floorplan.cell_sizes(args.platform)
    design = floorplan.Def(args.def_path, with_nets=True)
    blockages = read_blockages(args.def_path)
    plan = read_plan(args.groups)
    print("read %s (%d components, %d nets), %s (%d groups)"
          % (args.def_path, len(design.components), len(design.nets), args.groups, len(plan)))

    # pins of every instance: (instance, pin) -> net
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    # ---- groups: cells, masters, sites ----------------------------------
    spares = {name for name in design.components if floorplan.plain(name).startswith(SPARE_PREFIX)}
    expected = {}
    for group in plan:
        for role in GROUP:
            expected["%s_%s" % (group, role)] = (group, role)
    plain_names = {floorplan.plain(name): name for name in spares}
    stray = sorted(set(plain_names) - set(expected))

    # ---- used list --------------------------------------------------------
    used = set()
    if args.used:
        listed = read_used(args.used)
        unknown = sorted({name for name in listed if name not in expected})
        repeated = sorted(name for name, count in Counter(listed).items() if count > 1)
        used = {name for name in listed if name in expected}
        used_groups = {expected[name][0] for name in used}
        print("read %s (%d used spares in %d groups)" % (args.used, len(used), len(used_groups)))
    missing, wrong_master, unfixed, off_site = [], [], [], []
    boxes = {}
    cell_boxes = defaultdict(list)
    area = 0.0
    for group, (region, gx, gy) in sorted(plan.items()):
        cells = []
        for role, (master, _, _) in GROUP.items():
            name = plain_names.get("%s_%s" % (group, role))
            if name is None:
                missing.append("%s_%s" % (group, role))
                continue
            placed_master, location = design.components[name]
            if placed_master != master + FLAVOUR:
                wrong_master.append("%s (%s)" % (floorplan.plain(name), placed_master))
                continue
            if location is None or location[3] != "FIXED":
                unfixed.append(floorplan.plain(name))
                continue
            cells.append(floorplan.box_of(location, sizes[placed_master]))
            cell_boxes[group].append((role, cells[-1]))
            area += sizes[placed_master][0] * sizes[placed_master][1]
        if not cells:
            continue
        box = box_around(cells)
        boxes[group] = box
        if abs(box[0] - gx) > 0.001 or abs(box[1] - gy) > 0.001 or box[3] - box[1] > 0.541:
            off_site.append("%s at (%.3f, %.3f), planned (%.3f, %.3f)" % (group, box[0], box[1], gx, gy))
    checks.expect(len(plan) > 0, "groups planned: %d" % len(plan))
    if args.used:
        checks.expect(not unknown and not repeated,
                      "used list names %d planned spare cells in %d groups (%d not planned: %s; %d repeated: %s)"
                      % (len(used), len(used_groups), len(unknown), ", ".join(unknown[:3]) or "none",
                         len(repeated), ", ".join(repeated[:3]) or "none"))
    checks.expect(not missing and not stray, "every planned cell present and no spare outside a group "
                  "(%d missing: %s; %d stray: %s)" % (len(missing), ", ".join(missing[:3]) or "none",
                                                       len(stray), ", ".join(stray[:3]) or "none"))
    checks.expect(not wrong_master, "every spare of its planned master (%d wrong: %s)"
                  % (len(wrong_master), ", ".join(wrong_master[:3]) or "none"))
    checks.expect(not unfixed, "every spare fixed (%d not: %s)" % (len(unfixed), ", ".join(unfixed[:3]) or "none"))
    checks.expect(not off_site, "every group at its planned site in two rows (%d off: %s)"
                  % (len(off_site), "; ".join(off_site[:3]) or "none"))

    # A used spare keeps exactly the corner that the insertion step gave it,
    # since a group's outline alone misses a cell moved inside it.
    if args.used:
        slots = planned_sites(plan, sizes)
        astray = []
        for spare in sorted(used):
            name = plain_names.get(spare)
            if name is None:
                astray.append("%s missing" % spare)
                continue
            placed_master, location = design.components[name]
            faults = []
            if placed_master != GROUP[expected[spare][1]][0] + FLAVOUR:
                faults.append(placed_master)
            if location is None:
                faults.append("unplaced")
            else:
                if location[3] != "FIXED":
                    faults.append(location[3])
                x, y = slots[spare]
                if abs(location[0] - x) > 0.0005 or abs(location[1] - y) > 0.0005:
                    faults.append("at (%.3f, %.3f), planned (%.3f, %.3f)" % (location[0], location[1], x, y))
            if faults:
                astray.append("%s %s" % (spare, ", ".join(faults)))
        checks.expect(not astray, "every used spare at its planned site, of its planned master and fixed "
                      "(%d used; %d not: %s)" % (len(used), len(astray), "; ".join(astray[:3]) or "none"))
    plan_area = len(plan) * GROUP_AREA_PLAN
    checks.expect(abs(area - plan_area) <= 0.01 * plan_area + 0.01,
                  "spare area %.3f um2 for %d groups (plan %.2f um2 a group)" % (area, len(plan), GROUP_AREA_PLAN))

    # ---- sites: clear of macros, halos, slice sites and keep-outs ---------
    obstacles = []
    for name, (master, location) in design.components.items():
        if master in floorplan.MACRO_SIZES and location:
            x0, y0, x1, y1 = floorplan.box_of(location, sizes[master])
            obstacles.append(("macro %s" % floorplan.plain(name),
                              (x0 - MACRO_HALO, y0 - MACRO_HALO, x1 + MACRO_HALO, y1 + MACRO_HALO)))
    slice_count = 0
    with open(args.sites) as sites:
        for line in sites:
            if line.startswith("#") or not line.strip():
                continue
            name = line.split("\t")[0]
            master, location = design.components.get(name, (None, None))
            if location is None:
                checks.expect(False, "slice register %s placed" % floorplan.plain(name))
                continue
            obstacles.append(("slice site %s" % floorplan.plain(name), floorplan.box_of(location, sizes[master])))
            slice_count += 1
    for box in blockages:
        obstacles.append(("placement blockage", box))
    on_obstacle = ["%s on %s" % (group, what) for group, box in sorted(boxes.items())
                   for what, other in obstacles if overlaps(box, other)]
    checks.expect(slice_count > 0 and not on_obstacle,
                  "no group under a macro or its %.0f um halo, on a slice site or in a keep-out "
                  "(%d macros, %d slice sites, %d blockages; %d on: %s)"
                  % (MACRO_HALO, sum(1 for w, _ in obstacles if w.startswith("macro")), slice_count,
                     len(blockages), len(on_obstacle), "; ".join(on_obstacle[:3]) or "none"))

    # ---- tied inputs and open outputs -----------------------------------
    untied, open_fail, tie_fail = [], [], []
    for group in plan:
        tie_net = {}
        for tie in TIES:
            name = plain_names.get("%s_%s" % (group, tie))
            net = net_of.get((name, GROUP[tie][2])) if name else None
            if net is None:
                tie_fail.append("%s_%s drives no net" % (group, tie))
                continue
            tie_net[tie] = net
            drivers = [(inst, pin) for inst, pin in design.nets[net] if inst != name
                       and (inst == "PIN" or pin in ("Y", "Q", "QN", "H", "L"))]
            loads = [floorplan.plain(inst) for inst, pin in design.nets[net] if inst != name]
            if "%s_%s" % (group, tie) in used:
                loads = []
            if drivers or any(not load.startswith(group + "_") for load in loads):
                tie_fail.append("%s net %s reaches beyond its group" % (tie, net))
        for role, (master, inputs, output) in GROUP.items():
            name = plain_names.get("%s_%s" % (group, role))
            if name is None or role in TIES or "%s_%s" % (group, role) in used:
                continue
            for pin in inputs:
                net = net_of.get((name, pin))
                if net is None or net not in tie_net.values():
                    untied.append("%s_%s/%s on %s" % (group, role, pin, net or "no net"))
            if role not in FLOPS:
                net = net_of.get((name, output))
                if net is not None and len(design.nets[net]) > 1:
                    open_fail.append("%s_%s/%s drives %s" % (group, role, output, net))
    if args.used:
        used_ties = sum(1 for name in used if expected[name][1] in TIES)
        checks.expect(not tie_fail, "each group's unused tie cells drive only its own spares, and no tie net has "
                      "another driver (tie cells used: %d; %d not: %s)"
                      % (used_ties, len(tie_fail), "; ".join(tie_fail[:3]) or "none"))
        checks.expect(not untied, "every unused spare input tied to its group's tie cells, flops' D included "
                      "(used and exempt: %d; %d not: %s)"
                      % (len(used) - used_ties, len(untied), "; ".join(untied[:3]) or "none"))
        checks.expect(not open_fail, "every unused combinational spare's output open (%d not: %s)"
                      % (len(open_fail), "; ".join(open_fail[:3]) or "none"))
    else:
        checks.expect(not tie_fail, "each group's tie cells drive only its own spares (%d not: %s)"
                      % (len(tie_fail), "; ".join(tie_fail[:3]) or "none"))
        checks.expect(not untied, "every spare input tied to its group's tie cells, flops' D included (%d not: %s)"
                      % (len(untied), "; ".join(untied[:3]) or "none"))
        checks.expect(not open_fail, "every combinational spare's output open (%d not: %s)"
                      % (len(open_fail), "; ".join(open_fail[:3]) or "none"))

    # ---- spare flops: core clock tree and scan chains ---------------------
    driver_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in ("Y", "GCLK", "Q", "QN"):
                driver_of[net] = (inst, pin)

    def clock_path(net):
        """Cells between the core clock port and a net, or None where the
        path meets anything but a buffer or an inverter."""
        path = []
        for _ in range(64):
            if any(inst == "PIN" and pin == CLOCK_PORT for inst, pin in design.nets.get(net, [])):
                return path
            inst, pin = driver_of.get(net, (None, None))
            if inst is None:
                return None
            master = design.components[inst][0]
            if not master.startswith(CLOCK_PASS) or pin != "Y":
                return None
            path.append(master)
            net = net_of.get((inst, "A"))
        return None

    orders, broken = floorplan.trace_chains(design)
    on_chain = {}
    for chain, order in orders.items():
        for flop in order:
            on_chain[flop] = chain
    flops = [plain_names["%s_%s" % (group, role)] for group in plan for role in FLOPS
             if "%s_%s" % (group, role) in plain_names]
    off_tree, depths = [], []
    for flop in flops:
        path = clock_path(net_of.get((flop, "CLK")))
        if path is None:
            off_tree.append(floorplan.plain(flop))
        else:
            depths.append(len(path))
    checks.expect(flops and not off_tree,
                  "every spare flop clocked from %s through buffers only (%d flops, %d to %d cells deep; %d not: %s)"
                  % (CLOCK_PORT, len(flops), min(depths, default=0), max(depths, default=0), len(off_tree),
                     ", ".join(off_tree[:3]) or "none"))
    off_chain = [floorplan.plain(flop) for flop in flops if flop not in on_chain]
    chains = Counter(on_chain[flop] for flop in flops if flop in on_chain)
    checks.expect(flops and not off_chain and not broken,
                  "every spare flop on a scan chain (%d of %d, on chains %s; broken chains: %s)"
                  % (len(flops) - len(off_chain), len(flops), ",".join(str(c) for c in sorted(chains)) or "none",
                     broken or "none"))

    if args.chains:
        total, reported, lines = 0, None, 0
        if not os.path.isfile(args.chains):
            checks.expect(False, "chain report %s exists" % args.chains)
        else:
            with open(args.chains) as report:
                for line in report:
                    words = line.split()
                    if words[:1] == ["chain"] and len(words) >= 5 and words[4] == "flops":
                        total += int(words[3])
                        lines += 1
                    elif words[:2] == ["spare", "flops"] and len(words) >= 3:
                        reported = int(words[2])
            scan_flops = sum(1 for master, _ in design.components.values() if master.startswith("SDFH"))
            checks.expect(lines == floorplan.SCAN_CHAINS and total == scan_flops and reported == len(flops),
                          "chain report counts %d chains, %d of the layout's %d scan flops and %s of its %d spare flops"
                          % (lines, total, scan_flops, reported, len(flops)))

    # ---- reach and capacity ---------------------------------------------
    masters = {name: master for name, (master, _) in design.components.items()}
    blocks = set(floorplan.MACRO_SIZES)
    cell_of_unit, _, _ = units.assign_units(masters, design.nets.values(), blocks)
    centres = {}
    for name, (master, location) in design.components.items():
        if name in spares or location is None or master in blocks or master.startswith(PHYSICAL):
            continue
        x0, y0, x1, y1 = floorplan.box_of(location, sizes[master])
        centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    # Without a used list every group counts whole. With one, a group counts
    # by the flops and gates it has left, and reaches from their outline.
    left = {group: (len(FLOPS), len(GROUP) - len(FLOPS) - len(TIES)) for group in boxes}
    reach_boxes = boxes
    if args.used:
        reach_boxes = {}
        for group, cells in cell_boxes.items():
            kept = [box for role, box in cells if role not in TIES and "%s_%s" % (group, role) not in used]
            if kept:
                reach_boxes[group] = box_around(kept)
            spent = Counter("flops" if expected[name][1] in FLOPS else "gates"
                            for name in used if expected[name][0] == group and expected[name][1] not in TIES)
            left[group] = (len(FLOPS) - spent["flops"], len(GROUP) - len(FLOPS) - len(TIES) - spent["gates"])
    group_boxes = sorted(reach_boxes.items())
    far = []
    worst = (0.0, None)
    for name, (cx, cy) in centres.items():
        nearest = min((box_distance(cx, cy, box) for _, box in group_boxes), default=float("inf"))
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > REACH:
            far.append((nearest, name))
    far.sort(reverse=True)
    checks.expect(centres and group_boxes and not far,
                  "every standard cell within %.0f um of a group%s (%d cells, farthest %.1f um: %s; %d beyond)"
                  % (REACH, "'s unused flops and gates" if args.used else "", len(centres), worst[0],
                     floorplan.plain(worst[1] or "none"), len(far)))

    by_unit = defaultdict(list)
    for name, point in centres.items():
        unit = cell_of_unit.get(name, "other")
        if unit != "other":
            by_unit[unit].append(point)
    short = []
    lines = []
    for unit, points in sorted(by_unit.items()):
        near, spare_flops, spare_gates = 0, 0, 0
        for group, box in group_boxes:
            if any(box_distance(x, y, box) <= CAPACITY_RANGE for x, y in points):
                near += 1
                spare_flops += left[group][0]
                spare_gates += left[group][1]
        lines.append("%-14s %6d cells  %3d groups  %4d flops  %4d gates" % (unit, len(points), near, spare_flops,
                                                                            spare_gates))
        if spare_flops < CAPACITY_FLOPS or spare_gates < CAPACITY_GATES:
            short.append("%s (%d flops, %d gates)" % (unit, spare_flops, spare_gates))
    left_over = ("spares left after the %d used in %s: groups with a flop or gate left, and their unused flops "
                 "and gates, within %.0f um of each unit" % (len(used), args.used, CAPACITY_RANGE))
    if args.used:
        print(left_over)
    for line in lines:
        print("  " + line)
    checks.expect(by_unit and not short,
                  "for all %d units, at least %d flops and %d gates%s within %.0f um (%d short: %s)"
                  % (len(by_unit), CAPACITY_FLOPS, CAPACITY_GATES, " left unused" if args.used else "",
                     CAPACITY_RANGE, len(short), "; ".join(short[:3]) or "none"))
    if args.figures:
        with open(args.figures, "w") as figures:
            figures.write("# Written by scripts/check_spares.py from %s\n" % args.def_path)
            if args.used:
                figures.write("# %s; reach to the outline of each group's unused flops and gates\n" % left_over)
            figures.write("reach: %d cells, farthest %.2f um (%s)\n" % (len(centres), worst[0],
                                                                        floorplan.plain(worst[1] or "none")))
            for line in lines:
                figures.write(line + "\n")

    for text in checks.passes:
        print("pass  " + text)
    for text in checks.misses:
        print("MISS  " + text)
    print("%d passed, %d failed" % (len(checks.passes), len(checks.misses)))
    return 1 if checks.misses else 0


def read_blockages(path):
    """Placement blockages of a DEF, in um."""
    boxes = []
    dbu = None
    section = False
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "BLOCKAGES":
                section = True
            elif section and words[:2] == ["END", "BLOCKAGES"]:
                section = False
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    if "PLACEMENT" in statement:
                        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                            boxes.append(tuple(float(v) / dbu for v in rect))
                    statement = ""
    return boxes


if __name__ == "__main__":
    sys.exit(main())
