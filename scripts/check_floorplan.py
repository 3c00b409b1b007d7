#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : floorplan, placement and scan targets
# ---------------------------------------------------------------------------
"""Hold the floorplan, the placed design and the layout settings to their targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
MACRO_KEEP_OUT = 2.0
CHANNEL_LEAST = 4.0
M9_PITCH_MOST = 45.0
SLVT_SHARE_MOST = 0.28
SLICE_DISTANCE_MOST = 2.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_PIN_LAYER = "M9"

# Designed macro orientations (DEF names) and the edge that holds the pins
MACRO_ORIENT = [
    (r"g_bank\[[02]\]\.u_sample_bank\.u_macro", "FN"),
    (r"g_bank\[[13]\]\.u_sample_bank\.u_macro", "N"),
    (r"g_bank\[[01]\]\.u_decision_bank\.u_macro", "FN"),
    (r"g_bank\[[23]\]\.u_decision_bank\.u_macro", "N"),
    (r"u_coef_store\..*u_macro", "N"),
]
PIN_EDGE = {"N": "west", "FN": "east", "S": "east", "FS": "west"}

# Port prefixes by die edge
PORT_EDGE = [
    (r"pt_in_", "west"),
    (r"pt_out_", "east"),
    (r"cap_|tap_", "south"),
    (r"p|clk$|rst_n$|scan_", "north"),
]

MACRO_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}


class Def:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path, with_nets=False):
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special = defaultdict(list)
        self.nets = {}
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(w) / self.dbu for w in words if re.fullmatch(r"-?\d+", w)]
                        self.die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
                    elif words[0] == "ROW":
                        x, y = float(words[3]) / self.dbu, float(words[4]) / self.dbu
                        count, step = int(words[7]), float(words[11]) / self.dbu
                        self.rows.append((x, y, x + count * step))
                    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "NETS" and not with_nets:
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                self._statement(section, statement)
                statement = []

    def _statement(self, section, words):
        text = " ".join(words)
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            location = None
            if place:
                location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu,
                            place.group(4), place.group(1))
            self.components[words[1]] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            self.pins[words[1]] = (
                layer.group(1) if layer else None,
                (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None)
        elif section == "SPECIALNETS":
            name = words[1]
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) ((?:\( [-\d* ]+ \) ?)+)", text):
                coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points)
                self.special[name].append((layer, float(width) / self.dbu, coords))
        elif section == "NETS":
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            self.nets[words[1]] = pins


def core_box(design):
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)


def cell_sizes(platform):
    sizes = dict(MACRO_SIZES)
    for path in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def box_of(location, size):
    x, y, orient, _ = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def plain(name):
    return name.replace("\\", "")


class Checks:
    def __init__(self):
        self.misses = []
        self.passes = []

    def expect(self, condition, text):
        (self.passes if condition else self.misses).append(text)


SPARE_PREFIX = "spare_"


def spare_area(design, sizes):
    """Area and count of the spare cells, which a layout gains only after
    global placement, so that the floorplan DEF never shows them."""
    area, count = 0.0, 0
    for name, (master, _) in design.components.items():
        if plain(name).startswith(SPARE_PREFIX):
            area += sizes[master][0] * sizes[master][1]
            count += 1
    return area, count


def check_floorplan(checks, design, sizes, spares=None, target=UTILIZATION, ratio_of="core"):
    """Utilization at the floorplan, within UTILIZATION_TOLERANCE of the
    target (the specification's 54% unless a layout names its own band);
    with spares (a placed or routed DEF), their area is added to the
    floorplan's cells. The 2:1 ratio is the core's, or the die's where a
    layout's outline is drawn so."""
    x0, y0, x1, y1 = core_box(design)
    cells = 0.0
    for master, location in design.components.values():
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        cells += sizes[master][0] * sizes[master][1]
    added = ""
    if spares is not None:
        area, count = spare_area(spares, sizes)
        checks.expect(count > 0, "spare cells in the placed layout: %d (%.1f um2)" % (count, area))
        cells += area
        added = ", spares' %.1f um2 included" % area
    utilization = cells / ((x1 - x0) * (y1 - y0))
    checks.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  "utilization at the floorplan %.2f%% (target %.2f%% +/- %.0f%%%s)"
                  % (100 * utilization, 100 * target, 100 * UTILIZATION_TOLERANCE, added))
    label = "core"
    if ratio_of == "die":
        label = "die"
        x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    checks.expect(abs(width / height - 2.0) < 0.01, "%s %.2f x %.2f um, ratio %.3f" % (label, width, height, width / height))


def macros_of(design, sizes):
    found = {}
    for name, (master, location) in design.components.items():
        if master in MACRO_SIZES and location:
            found[plain(name)] = (master, location, box_of(location, sizes[master]))
    return found


def check_macros(checks, design, sizes):
    macros = macros_of(design, sizes)
    checks.expect(len(macros) == 9, "%d macros placed (9 expected)" % len(macros))
    for name, (master, location, box) in sorted(macros.items()):
        wanted = [orient for pattern, orient in MACRO_ORIENT if re.fullmatch(pattern, name)]
        checks.expect(len(wanted) == 1 and location[2] == wanted[0],
                      "%s orientation %s (designed %s)" % (name, location[2], wanted[0] if wanted else "none"))
        checks.expect(location[3] in ("FIXED", "FIRM"), "%s is fixed" % name)

        # the pin edge faces a channel: no macro and no core edge within reach
        x0, y0, x1, y1 = core_box(design)
        edge = PIN_EDGE.get(location[2])
        if edge == "west":
            front = (box[0] - CHANNEL_LEAST, box[1], box[0], box[3])
            room = box[0] - x0
        else:
            front = (box[2], box[1], box[2] + CHANNEL_LEAST, box[3])
            room = x1 - box[2]
        blocked = [other for other, (_, _, obox) in macros.items() if other != name
                   and obox[0] < front[2] and front[0] < obox[2] and obox[1] < front[3] and front[1] < obox[3]]
        checks.expect(not blocked and room >= CHANNEL_LEAST,
                      "%s pins face a channel on the %s (%s)" % (name, edge, ", ".join(blocked) or "clear"))

    # keep-outs: no standard cell inside a macro's halo
    crowded = defaultdict(int)
    for name, (master, location) in design.components.items():
        if master in MACRO_SIZES or not location or master not in sizes:
            continue
        cell = box_of(location, sizes[master])
        for macro, (_, _, box) in macros.items():
            halo = MACRO_KEEP_OUT - 0.01
            if (cell[0] < box[2] + halo and box[0] - halo < cell[2]
                    and cell[1] < box[3] + halo and box[1] - halo < cell[3]):
                crowded[macro] += 1
    checks.expect(not crowded, "no cell within %.1f um of a macro (%s)"
                  % (MACRO_KEEP_OUT, ", ".join("%s: %d" % item for item in sorted(crowded.items())) or "clear"))


BANK = re.compile(r"g_bank\[\d\]\.u_(sample|decision)_bank\.u_macro")


def check_strips(checks, design, sizes, least):
    """Rows south and north of the banks (found by name), outside their
    halos: the strips that hold the banks' read and write paths (south) and
    their address and control logic (north), at least the heights given."""
    banks = [box for name, (_, _, box) in macros_of(design, sizes).items() if BANK.fullmatch(name)]
    checks.expect(len(banks) == 8, "%d banks found by name (8 expected)" % len(banks))
    if not banks:
        return
    x0, y0, x1, y1 = core_box(design)
    south = min(b[1] for b in banks) - MACRO_KEEP_OUT - y0
    north = y1 - max(b[3] for b in banks) - MACRO_KEEP_OUT
    checks.expect(south >= least[0] - 0.005, "south strip %.2f um of rows (at least %.2f)" % (south, least[0]))
    checks.expect(north >= least[1] - 0.005, "north strip %.2f um of rows (at least %.2f)" % (north, least[1]))


def edge_of(design, point):
    x, y = point
    distances = {"west": x - design.die[0], "east": design.die[2] - x,
                 "south": y - design.die[1], "north": design.die[3] - y}
    return min(distances, key=distances.get)


def check_pins(checks, design):
    wrong = []
    for name, (layer, point) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if point is None:
            wrong.append(name + " unplaced")
            continue
        wanted = next(edge for pattern, edge in PORT_EDGE if re.match(pattern, name))
        found = edge_of(design, point)
        if found != wanted:
            wrong.append("%s on the %s edge (wanted %s)" % (name, found, wanted))
    checks.expect(not wrong, "every port on its edge (%s)" % ("; ".join(wrong[:5]) or "all"))

    # bit order: pass-through bit i shares its row on both edges, in order
    def crossing(side):
        bits = {}
        for name, (_, point) in design.pins.items():
            found = re.fullmatch(r"pt_%s_(data|valid)\[(\d+)\]" % side, name)
            if found and point:
                bits[int(found.group(2)) + (384 if found.group(1) == "valid" else 0)] = point[1]
        return bits
    west, east = crossing("in"), crossing("out")
    order = [west[i] for i in sorted(west)]
    checks.expect(len(west) == 388 and all(a < b for a, b in zip(order, order[1:])),
                  "pass-through pins in bit order, south to north")
    checks.expect(west.keys() == east.keys() and all(abs(west[i] - east[i]) < 0.27 for i in west),
                  "pass-through bit i in the same row on the west and east edges")
    capture = [design.pins["cap_data[%d]" % i][1][0] for i in range(160) if "cap_data[%d]" % i in design.pins]
    checks.expect(len(capture) == 160 and all(a < b for a, b in zip(capture, capture[1:])),
                  "capture data pins in bit order, west to east")


def check_layers(checks, design, config):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    checks.expect((low, high) == SIGNAL_LAYERS, "signal layers %s to %s" % (low, high))
    layers = sorted({layer for name, (layer, _) in design.pins.items() if name not in ("VDD", "VSS")})
    checks.expect(all(SIGNAL_LAYERS[0] <= layer <= SIGNAL_LAYERS[1] for layer in layers),
                  "signal pins on %s" % ", ".join(layers))
    for net in ("VDD", "VSS"):
        pin = design.pins.get(net)
        checks.expect(pin is not None and pin[0] == SUPPLY_PIN_LAYER,
                      "%s pins on %s" % (net, pin[0] if pin else "none"))
        straps = sorted({float(coords[0][0]) / design.dbu for layer, width, coords in design.special[net]
                         if layer == "M9" and coords and coords[0][0] != "*"})
        gaps = [b - a for a, b in zip(straps, straps[1:])]
        checks.expect(len(straps) >= 2 and max(gaps) <= M9_PITCH_MOST,
                      "%s M9 straps at most %.0f um apart (%s)" % (net, M9_PITCH_MOST,
                                                                  ", ".join("%.1f" % g for g in gaps)))
        layers = sorted({layer for layer, _, _ in design.special[net]})
        checks.expect({"M1", "M2", "M8", "M9"} <= set(layers), "%s grid layers %s" % (net, " ".join(layers)))


def check_vt(checks, design):
    logic = [master for master, _ in design.components.values()
             if master.endswith(("_L", "_SL", "_R", "_SRAM")) and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / max(len(logic), 1)
    checks.expect(share <= SLVT_SHARE_MOST, "SLVT share %.1f%% of %d cells (at most 28%%)" % (100 * share, len(logic)))


PASS_CELLS = ("BUF", "HB", "INV")


def trace_chains(design):
    """Each scan chain's flops from scan_in to scan_out, through repair
    buffers, delay cells and inverters (repair rebuffers a flop's output
    with inverter pairs on a routed layout; the scan shift simulation, not
    this trace, judges the polarity); returns the orders by chain and the
    chains that break or end wrongly."""
    drives = {}
    loads = defaultdict(list)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = design.components.get(inst, ("",))[0]
            if pin in ("QN", "Y", "Q"):
                drives[(inst, pin)] = net
            loads[net].append((inst, pin, master))
    port_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net

    def next_flop(net, depth=0):
        """The flop whose SI the net reaches, through repair buffers and delay cells."""
        for inst, pin, master in loads.get(net, []):
            if pin == "SI":
                return inst
        if depth < 6:
            for inst, pin, master in loads.get(net, []):
                if pin == "A" and master.startswith(PASS_CELLS):
                    found = next_flop(drives.get((inst, "Y")), depth + 1)
                    if found:
                        return found
        return None

    def reaches_port(net, port, depth=0):
        if any(inst == "PIN" and pin == port for inst, pin in design.nets.get(net, [])):
            return True
        return depth < 6 and any(
            reaches_port(drives.get((inst, "Y")), port, depth + 1)
            for inst, pin, master in loads.get(net, []) if pin == "A" and master.startswith(PASS_CELLS))

    orders = {}
    broken = []
    for chain in range(SCAN_CHAINS):
        net = port_net.get("scan_in[%d]" % chain)
        order = []
        flop = next_flop(net)
        while flop and flop not in order:
            order.append(flop)
            net = drives.get((flop, "QN"))
            flop = next_flop(net)
        if not order or not reaches_port(net, "scan_out[%d]" % chain):
            broken.append(chain)
            continue
        if "stage1_q" in plain(order[-1]) and not plain(order[-1]).startswith("u_passthru."):
            broken.append(chain)
        orders[chain] = order
    return orders, broken


def check_scan(checks, design):
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    orders, broken = trace_chains(design)
    seen = set()
    lengths = []
    for order in orders.values():
        seen.update(order)
        lengths.append(len(order))
    checks.expect(not broken, "scan chains 0..%d run from scan_in to scan_out (broken: %s)"
                  % (SCAN_CHAINS - 1, broken or "none"))
    checks.expect(seen == flops, "every scan flop on a chain (%d of %d)" % (len(seen & flops), len(flops)))
    if lengths:
        checks.expect(max(lengths) <= 1.5 * sum(lengths) / len(lengths),
                      "chain lengths %d to %d" % (min(lengths), max(lengths)))


def check_slices(checks, design, sites_path):
    far = []
    count = 0
    with open(sites_path) as sites:
        for line in sites:
            if line.startswith("#"):
                continue
            name, x, y = line.split("\t")
            count += 1
            location = design.components.get(name, (None, None))[1]
            if location is None or abs(location[0] - float(x)) + abs(location[1] - float(y)) > SLICE_DISTANCE_MOST:
                far.append(plain(name))
    checks.expect(count > 0 and not far, "%d slice registers within %.0f um of their sites (%d off: %s)"
                  % (count, SLICE_DISTANCE_MOST, len(far), ", ".join(far[:3])))


# Counts that the placement step writes, each on a line of its own
CI_COUNTS = ("unconstrained_endpoints", "illegal_macros", "unconnected_supply")


def check_ci(checks, report_path, unmatched):
    """Each count must be present once, as a number, and 0; a line of another
    form, a missing count or a value that is not a number fails."""
    counts = {}
    with open(report_path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in CI_COUNTS or words[0] in counts:
                checks.expect(False, "%s line %d unread: %s" % (report_path, number, line.strip()))
                continue
            counts[words[0]] = words[1]
    for key in CI_COUNTS:
        value = counts.get(key, "missing")
        checks.expect(value.isdigit() and int(value) == 0, "%s: %s" % (key.replace("_", " "), value))
    checks.expect(unmatched.isdigit() and int(unmatched) == 0, "constraints that match nothing: %s" % unmatched)


def read_config(path):
    config = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                config[found.group(1)] = found.group(2)
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF after the floorplan step")
    parser.add_argument("--placed", help="DEF after detailed placement")
    parser.add_argument("--config", help="the layout's config.mk")
    parser.add_argument("--sites", help="slice-placement sites")
    parser.add_argument("--ci-report", help="counts written by the placement step")
    parser.add_argument("--unmatched", default="missing",
                        help="count of constraint lines that named nothing, with --ci-report")
    parser.add_argument("--spares", help="placed or routed DEF whose spare cells add to the floorplan's utilization")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="centre of the utilization band, as a fraction (default %.2f)" % UTILIZATION)
    parser.add_argument("--ratio-of", choices=("core", "die"), default="core",
                        help="the rectangle that is 2:1 (default: the core)")
    parser.add_argument("--strips", type=float, nargs=2, metavar=("SOUTH", "NORTH"),
                        help="least heights (um) of the rows south and north of the banks")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()

    checks = Checks()
    sizes = cell_sizes(args.platform)
    if args.floorplan:
        check_floorplan(checks, Def(args.floorplan), sizes, Def(args.spares) if args.spares else None,
                        args.utilization, args.ratio_of)
    if args.placed:
        placed = Def(args.placed, with_nets=True)
        check_macros(checks, placed, sizes)
        if args.strips:
            check_strips(checks, placed, sizes, args.strips)
        check_pins(checks, placed)
        check_layers(checks, placed, read_config(args.config) if args.config else {})
        check_vt(checks, placed)
        check_scan(checks, placed)
        if args.sites:
            check_slices(checks, placed, args.sites)
    if args.ci_report:
        check_ci(checks, args.ci_report, args.unmatched)
    if not (args.floorplan or args.placed or args.ci_report):
        parser.error("nothing to check")

    for text in checks.passes:
        print("pass  " + text)
    for text in checks.misses:
        print("MISS  " + text)
    print("%d passed, %d failed" % (len(checks.passes), len(checks.misses)))
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
