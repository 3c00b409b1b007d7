#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slice_place.py : slice placement of correlator and pass-through registers
# ---------------------------------------------------------------------------
"""Write the slice placement of the correlator columns and pass-through stages."""

import argparse
import os
import re
import sys
from collections import defaultdict

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_HALO = 2.0

# Flattened register names, as the netlist spells them
COLUMN_FLOP = re.compile(
    r"^u_corr\.g_col\\?\[(\d+)\\?\]\.u_col\.(sum_q|acc_q|snap_q)\\?\[(\d+)\\?\]")
PASS_FLOP = re.compile(r"^u_passthru\.stage([12])_q\\?\[(\d+)\\?\]")
PASS_PIN = re.compile(r"^pt_(in|out)_(data|valid)\[(\d+)\]$")

# ---------------------------------------------------------------------------
# Array geometry (um)
# ---------------------------------------------------------------------------

# The reader and error generator take a strip east of the memory region;
# the update, timing and metric units a strip at the east edge; the
# capture side of the update unit and the register file take the south
# and north margins of the array. A layout may set each (um) by option.
READER_STRIP = 14.0
EAST_STRIP = 14.0
SOUTH_MARGIN = 20.0
NORTH_MARGIN = 14.0

# The memory region is the eight banks, found by their instance names
BANK = re.compile(r"^g_bank\\?\[\d\\?\]\.u_(sample|decision)_bank\.u_macro$")

# Stage 2 stands in the gap after this many lag columns.
STAGE2_AFTER = 18

# Rows taken by one bit of a column: acc_q, snap_q and sum_q stacked
COLUMN_REGISTERS = ("acc_q", "snap_q", "sum_q")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "pins": {}, "components": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = numbers[:2] + numbers[-2:]
                elif words[0] == "ROW":
                    design["rows"].append(
                        (int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                design["components"].append((words[1], words[2], location))
            elif section == "PINS":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if place:
                    design["pins"][words[1]] = (int(place.group(2)), int(place.group(3)))
    return design


class Rows:
    """Free sites by row, in database units, with fixed cells taken out."""

    def __init__(self, design, sizes):
        self.dbu = design["dbu"]
        self.site = round(SITE_WIDTH * self.dbu)
        self.height = round(ROW_HEIGHT * self.dbu)
        self.pieces = defaultdict(list)
        self.orient = {}
        for x, y, orient, count, step in design["rows"]:
            self.pieces[y].append((x, x + count * step))
            self.orient[y] = orient
        self.taken = defaultdict(list)
        for name, master, location in design["components"]:
            if location is None or master not in sizes:
                continue
            width, height = sizes[master]
            x, y, _ = location
            if height > ROW_HEIGHT:
                continue
            self.taken[y].append((x, x + round(width * self.dbu)))
        self.ys = sorted(self.pieces)

    def row_of(self, y_um):
        """The row whose span holds y."""
        y = round(y_um * self.dbu)
        best = min(self.ys, key=lambda row: abs(row + self.height / 2 - y))
        return best

    def claim(self, row_y, x_um, width_um):
        """Nearest free spot to x in the row; marks it taken."""
        width = round(width_um * self.dbu)
        target = round(x_um * self.dbu)
        for shift in range(0, 400):
            for sign in (1, -1):
                x = target + sign * shift * self.site
                x0 = min(p[0] for p in self.pieces[row_y])
                x = x0 + round((x - x0) / self.site) * self.site
                inside = any(a <= x and x + width <= b for a, b in self.pieces[row_y])
                clear = all(x + width <= a or b <= x for a, b in self.taken[row_y])
                if inside and clear:
                    self.taken[row_y].append((x, x + width))
                    return x
        raise SystemExit(f"slice_place: no room near x={x_um:.2f} in row y={row_y / self.dbu:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--reader-strip", type=float, default=READER_STRIP)
    parser.add_argument("--east-strip", type=float, default=EAST_STRIP)
    parser.add_argument("--south-margin", type=float, default=SOUTH_MARGIN)
    parser.add_argument("--north-margin", type=float, default=NORTH_MARGIN)
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                            if name.startswith(("asap7sc7p5t_28_", "fakeram"))])
    design = read_def(args.def_path)
    dbu = design["dbu"]
    rows = Rows(design, sizes)

    core_x0 = min(p[0] for pieces in rows.pieces.values() for p in pieces) / dbu
    core_x1 = max(p[1] for pieces in rows.pieces.values() for p in pieces) / dbu
    core_y0 = rows.ys[0] / dbu
    core_y1 = (rows.ys[-1] + rows.height) / dbu

    # memory region: the eight banks by name (not the core's middle, west
    # of which a narrower core's decision banks begin)
    memory_east = 0.0
    banks = 0
    for name, master, location in design["components"]:
        if master.startswith("fakeram") and location and BANK.match(name):
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                width = height
            memory_east = max(memory_east, location[0] / dbu + width)
            banks += 1
    if banks != 8:
        sys.exit("slice_place: %d bank macros found by name, 8 expected" % banks)

    # registers by pattern
    columns = defaultdict(dict)
    stages = {1: {}, 2: {}}
    flop_master = {}
    for name, master, _ in design["components"]:
        found = COLUMN_FLOP.match(name)
        if found:
            columns[int(found.group(1))][(found.group(2), int(found.group(3)))] = name
            flop_master[name] = master
            continue
        found = PASS_FLOP.match(name)
        if found:
            stages[int(found.group(1))][int(found.group(2))] = name
            flop_master[name] = master
    if not columns or not stages[1] or not stages[2]:
        sys.exit("slice_place: correlator or pass-through registers not found")

    pass_rows = {}
    for pin, (x, y) in design["pins"].items():
        found = PASS_PIN.match(pin)
        if found and found.group(1) == "in":
            bit = int(found.group(3)) + (384 if found.group(2) == "valid" else 0)
            pass_rows[bit] = rows.row_of(y / dbu)

    placements = []

    def put(name, row_y, x_um):
        width = sizes[flop_master[name]][0]
        x = rows.claim(row_y, x_um, width)
        orient = "R0" if rows.orient[row_y] == "N" else "MX"
        placements.append((name, x / dbu, row_y / dbu, orient))

    # ---------------------------------------------------------------------
    # Pass-through stages
    # ---------------------------------------------------------------------

    stage1_x = memory_east + MACRO_HALO + 0.5
    lags = sorted(columns)
    array_x0 = memory_east + args.reader_strip
    array_x1 = core_x1 - args.east_strip
    slots = len(lags) + 1
    pitch = (array_x1 - array_x0) / slots
    slot_x = [array_x0 + (k + 0.5) * pitch for k in range(slots)]
    stage2_x = slot_x[STAGE2_AFTER]
    column_x = slot_x[:STAGE2_AFTER] + slot_x[STAGE2_AFTER + 1:]

    for stage, x in ((1, stage1_x), (2, stage2_x)):
        for bit, name in sorted(stages[stage].items()):
            if bit not in pass_rows:
                sys.exit(f"slice_place: no pin row for pass-through bit {bit}")
            put(name, pass_rows[bit], x)

    # ---------------------------------------------------------------------
    # Correlator columns: lag order west to east, bits south to north
    # ---------------------------------------------------------------------

    width = max(bit for regs in columns.values() for _, bit in regs) + 1
    band_y0 = core_y0 + args.south_margin
    band_y1 = core_y1 - args.north_margin
    bit_pitch = (band_y1 - band_y0) / width
    for index, lag in enumerate(lags):
        for bit in range(width):
            base = rows.row_of(band_y0 + bit * bit_pitch + ROW_HEIGHT / 2)
            position = rows.ys.index(base)
            for offset, register in enumerate(COLUMN_REGISTERS):
                name = columns[lag].get((register, bit))
                if name:
                    put(name, rows.ys[position + offset], column_x[index])

    # ---------------------------------------------------------------------
    # Outputs
    # ---------------------------------------------------------------------

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by flow/slice_place.py from %s; do not edit\n" % os.path.basename(args.def_path))
        for name, x, y, orient in placements:
            tcl.write("place_inst -name {%s} -location {%.3f %.3f} -orientation %s -status FIRM\n"
                      % (name, x, y, orient))
    with open(args.sites, "w") as sites:
        sites.write("# Generated by flow/slice_place.py; instance, x and y of the lower left corner (um)\n")
        for name, x, y, _ in placements:
            sites.write("%s\t%.3f\t%.3f\n" % (name, x, y))
    print("slice_place: %d registers, %d columns, stage 1 at x %.1f, stage 2 at x %.1f"
          % (len(placements), len(lags), stage1_x, stage2_x))


if __name__ == "__main__":
    main()
