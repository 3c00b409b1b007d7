#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py : hand-off views against the RTL, pins and layout
# ---------------------------------------------------------------------------
"""Check the hand-off views of a block: LEF, Liberty, netlist, SPEF, SDC and GDS."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
SCAN_PORTS = {"scan_en": ("input", 0, 0, False), "scan_in": ("input", 15, 0, True),
              "scan_out": ("output", 15, 0, True)}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")
SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL|ICG)")
BLACK_BOX_SHAPES = 16
NET_COUNT_TOLERANCE = 0.01
SIZE_TOLERANCE = 0.0005
EXAMPLES = 4


class ReadError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def section(self, title):
        print()
        print("=" * 75)
        print(title)
        print("=" * 75)

    def expect(self, condition, text):
        if condition:
            self.passed += 1
            print("pass  " + text)
        else:
            self.failed += 1
            print("MISS  " + text)
        return condition

    def miss(self, text):
        return self.expect(False, text)

    def note(self, text):
        print("note  " + text)

    def detail(self, text):
        print("      " + text)


def examples(names):
    names = list(names)
    shown = ", ".join(names[:EXAMPLES])
    return shown + (", ..." if len(names) > EXAMPLES else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ---------------------------------------------------------------------------
# Ports of the RTL top
# ---------------------------------------------------------------------------

class Port:
    def __init__(self, name, direction, msb, lsb, is_bus):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb
        self.is_bus = is_bus

    @property
    def width(self):
        return abs(self.msb - self.lsb) + 1

    def bits(self):
        if not self.is_bus:
            return [self.name]
        return ["%s[%d]" % (self.name, i) for i in range(min(self.msb, self.lsb), max(self.msb, self.lsb) + 1)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_rtl_ports(path, top):
    text = strip_comments(open(path).read())
    found = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not found:
        raise ReadError("no module %s in %s" % (top, path))
    rest = text[found.end():].lstrip()
    if rest.startswith("#"):
        rest = rest[rest.index("("):]
        rest = rest[balanced_end(rest):].lstrip()
    if not rest.startswith("("):
        raise ReadError("no port list after module %s" % top)
    header = rest[1:balanced_end(rest) - 1]
    ports = {}
    direction = msb = lsb = None
    is_bus = False
    for piece in header.split(","):
        words = piece.strip()
        declared = re.match(r"(input|output|inout)\b\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?"
                            r"(\[\s*([^:\]]+)\s*:\s*([^\]]+)\s*\])?\s*(\w+)\s*$", words)
        if declared:
            direction = declared.group(1)
            is_bus = declared.group(2) is not None
            try:
                msb, lsb = (int(declared.group(3)), int(declared.group(4))) if is_bus else (0, 0)
            except ValueError:
                raise ReadError("port %s: range [%s:%s] is not numeric"
                                % (declared.group(5), declared.group(3), declared.group(4)))
            name = declared.group(5)
        elif re.fullmatch(r"\w+", words) and direction:
            name = words
        else:
            raise ReadError("port declaration not understood: %r" % words)
        ports[name] = Port(name, direction, msb, lsb, is_bus)
    return ports


def balanced_end(text):
    depth = 0
    for index, char in enumerate(text):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ReadError("unbalanced parentheses")


def expected_ports(report, rtl_ports):
    ports = dict(rtl_ports)
    for name, (direction, msb, lsb, is_bus) in SCAN_PORTS.items():
        if name not in ports:
            report.note("%s is not a port of the RTL; expected as %s [%d:%d]" % (name, direction, msb, lsb))
            ports[name] = Port(name, direction, msb, lsb, is_bus)
        else:
            port = ports[name]
            report.expect((port.direction, port.width) == (direction, msb - lsb + 1),
                          "RTL scan port %s is %s, width %d" % (name, port.direction, port.width))
    return ports


def port_bits(ports):
    bits = {}
    for port in ports.values():
        for bit in port.bits():
            bits[bit] = port
    return bits


# ---------------------------------------------------------------------------
# Layout settings and the pin script
# ---------------------------------------------------------------------------

def read_config(path):
    config = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found:
                config[found.group(1)] = found.group(2)
    return config


def outline_of(config):
    try:
        width = float(config["CORE_WIDTH"])
        height = float(config["CORE_HEIGHT"])
        margin = float(config["CORE_MARGIN"])
    except (KeyError, ValueError) as error:
        raise ReadError("CORE_WIDTH, CORE_HEIGHT or CORE_MARGIN missing: %s" % error)
    die = (0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4))
    core = (margin, margin, round(width + margin, 4), round(height + margin, 4))
    return die, core


def read_pin_plan(path, die, core):
    """Run the pin script in tclsh against a stub database and record every place_pin."""
    units = 1000
    box = "xMin %d yMin %d xMax %d yMax %d"
    stubs = "\n".join([
        "proc place_pin {args} {",
        "  puts PIN",
        "  for {set i 0} {$i < [llength $args]} {incr i} {",
        "    set word [lindex $args $i]",
        "    if {$word eq \"-force_to_die_boundary\"} { puts \"OPT $word 1\"; continue }",
        "    incr i",
        "    puts \"OPT $word [lindex $args $i]\"",
        "  }",
        "}",
        "namespace eval ord {}",
        "proc ord::get_db_block {} { return stub_block }",
        "proc stub_block {method} { return [dict get {getDefUnits %d getDieArea stub_die "
        "getCoreArea stub_core} $method] }" % units,
        "proc stub_die {method} { return [dict get {%s} $method] }" % box % tuple(round(v * units) for v in die),
        "proc stub_core {method} { return [dict get {%s} $method] }" % box % tuple(round(v * units) for v in core),
        "source {%s}" % os.path.abspath(path),
        "puts DONE",
    ])
    # A script file, not standard input, so that an unfinished command is an error
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(stubs + "\n")
    try:
        result = subprocess.run(["tclsh", script.name], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReadError("no Tcl interpreter for the pin script (tclsh): %s" % error)
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not lines or lines[-1] != "DONE":
        raise ReadError("pin script %s stopped: %s" % (path, result.stderr.strip()[-300:] or "no end"))
    placed = []
    for line in lines[:-1]:
        if line == "PIN":
            placed.append({})
        elif line.startswith("OPT ") and placed:
            _, key, value = (line.split(" ", 2) + [""])[:3]
            placed[-1][key] = True if key == "-force_to_die_boundary" else value
        else:
            raise ReadError("pin script %s printed an unread line: %s" % (path, line))

    if not placed:
        raise ReadError("pin script %s placed no pin" % path)
    plan = {}
    for options in placed:
        name = options.get("-pin_name")
        layer = options.get("-layer")
        location = options.get("-location", "").split()
        if not name or not layer or len(location) != 2:
            raise ReadError("place_pin without name, layer or location: %s" % options)
        x, y = float(location[0]), float(location[1])
        plan[name] = (layer, x, y, nearest_edge(die, x, y))
    return plan


def nearest_edge(die, x, y):
    gaps = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]),
            "north": abs(die[3] - y)}
    return min(gaps, key=gaps.get)


def along(edge, x, y):
    return y if edge in ("west", "east") else x


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.macro_class = ""
        self.pins = {}
        self.obstructions = defaultdict(list)


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def lef_tokens(path):
    text = open(path).read()
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|;|[^\s;"]+', text)


def read_lef(path):
    tokens = lef_tokens(path)
    macros = {}
    index = 0

    def statement(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return tokens[start:end], end + 1

    while index < len(tokens):
        word = tokens[index]
        if word in ("PROPERTYDEFINITIONS", "UNITS"):
            index = tokens.index(word, index + 1) + 1
            continue
        if word != "MACRO":
            index += 1
            continue
        macro = Macro(tokens[index + 1])
        index += 2
        while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
            word = tokens[index]
            if word == "PIN":
                pin = LefPin(tokens[index + 1])
                index += 2
                while not (tokens[index] == "END" and tokens[index + 1] == pin.name):
                    word = tokens[index]
                    if word == "PORT":
                        index += 1
                        layer = None
                        while tokens[index] != "END":
                            words, index = statement(index)
                            if words[0] == "LAYER":
                                layer = words[1]
                            elif words[0] in ("RECT", "POLYGON"):
                                if words[1] == "MASK":
                                    words = words[:1] + words[3:]
                                numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                                xs, ys = numbers[0::2], numbers[1::2]
                                pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                        index += 1
                    else:
                        words, index = statement(index)
                        if words[0] == "DIRECTION":
                            pin.direction = words[1]
                        elif words[0] == "USE":
                            pin.use = words[1]
                macro.pins[pin.name] = pin
                index += 2
            elif word == "OBS":
                index += 1
                layer = None
                while tokens[index] != "END":
                    words, index = statement(index)
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                        macro.obstructions[layer].append(tuple(numbers[-4:]))
                index += 1
            else:
                words, index = statement(index)
                if words[0] == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    macro.macro_class = " ".join(words[1:])
        macros[macro.name] = macro
        index += 2
    return macros


def compare_lef(report, path, reference, top):
    report.section("LEF %s against %s" % (path, reference))
    macro = read_lef(path).get(top)
    earlier = read_lef(reference).get(top)
    if macro is None or earlier is None:
        report.miss("macro %s in both LEF files" % top)
        return
    report.expect(macro.size == earlier.size, "SIZE %s, earlier %s" % (macro.size, earlier.size))
    report.expect(set(macro.pins) == set(earlier.pins), "%d pins, earlier %d, %d names in one only" % (
        len(macro.pins), len(earlier.pins), len(set(macro.pins) ^ set(earlier.pins))))
    changed = [name for name in sorted(set(macro.pins) & set(earlier.pins))
               if (macro.pins[name].direction, macro.pins[name].use, sorted(macro.pins[name].shapes))
               != (earlier.pins[name].direction, earlier.pins[name].use, sorted(earlier.pins[name].shapes))]
    report.expect(not changed, "pin direction, use and shapes equal: %s" % (
        "all %d" % len(macro.pins) if not changed else "%d differ, %s" % (len(changed), examples(changed))))


def pin_sides(macro):
    """Each signal pin's side, position along it and layers, from its shapes
    at the edges of the macro's SIZE."""
    width, height = macro.size
    tolerance = 1e-6
    sides = {}
    for name, pin in macro.pins.items():
        if pin.use in ("POWER", "GROUND") or not pin.shapes:
            continue
        layer, x1, y1, x2, y2 = pin.shapes[0]
        found = [side for side, edge in (("west", x1 <= tolerance), ("east", x2 >= width - tolerance),
                                         ("south", y1 <= tolerance), ("north", y2 >= height - tolerance)) if edge]
        along = (y1 + y2) / 2 if found and found[0] in ("west", "east") else (x1 + x2) / 2
        sides[name] = (found[0] if len(found) == 1 else "/".join(found) or "inside", along,
                       tuple(sorted({shape[0] for shape in pin.shapes})))
    return sides


def compare_pin_order(report, path, reference, top):
    """A slot of another size: every signal pin on the earlier LEF's side and
    layers, and in its order along each side."""
    report.section("LEF %s: pin sides, order and layers against %s" % (path, reference))
    macro = read_lef(path).get(top)
    earlier = read_lef(reference).get(top)
    if macro is None or earlier is None:
        report.miss("macro %s in both LEF files" % top)
        return
    report.expect(True, "SIZE %.3f x %.3f um, earlier %.3f x %.3f um" % (macro.size + earlier.size))
    now, before = pin_sides(macro), pin_sides(earlier)
    report.expect(set(now) == set(before), "%d signal pins, earlier %d, %d names in one only" % (
        len(now), len(before), len(set(now) ^ set(before))))
    common = sorted(set(now) & set(before))
    moved = [name for name in common if now[name][0] != before[name][0]]
    report.expect(not moved, "every pin on the earlier side: %s" % (
        "all %d" % len(common) if not moved else "%d moved, %s" % (len(moved), examples(moved))))
    relayered = [name for name in common if now[name][2] != before[name][2]]
    report.expect(not relayered, "every pin on the earlier layers: %s" % (
        "all %d" % len(common) if not relayered else "%d differ, %s" % (len(relayered), examples(relayered))))
    for side in ("west", "east", "south", "north"):
        names = [name for name in common if before[name][0] == side and now[name][0] == side]
        order_now = sorted(names, key=lambda name: (now[name][1], name))
        order_before = sorted(names, key=lambda name: (before[name][1], name))
        report.expect(bool(names) and order_now == order_before, "%s side: %d pins in the earlier order%s" % (
            side, len(names), "" if order_now == order_before else
            ", first difference at %s" % next(a for a, b in zip(order_now, order_before) if a != b)))


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def touches(edge, die, shape):
    _, x1, y1, x2, y2 = shape
    tolerance = 1e-6
    return {"west": x1 <= die[0] + tolerance, "east": x2 >= die[2] - tolerance,
            "south": y1 <= die[1] + tolerance, "north": y2 >= die[3] - tolerance}[edge]


def check_lef(report, path, top, ports, plan, die, config, supply_layer):
    report.section("LEF abstract %s" % path)
    macros = read_lef(path)
    if top not in macros:
        report.miss("macro %s in the LEF (found %s)" % (top, examples(macros)))
        return None
    macro = macros[top]
    width, height = die[2] - die[0], die[3] - die[1]
    report.expect(macro.size is not None and abs(macro.size[0] - width) <= SIZE_TOLERANCE
                  and abs(macro.size[1] - height) <= SIZE_TOLERANCE,
                  "SIZE %s equals the die %.3f x %.3f um" % (
                      "%.3f x %.3f um" % macro.size if macro.size else "missing", width, height))

    # Ports and directions
    bits = port_bits(ports)
    missing = [bit for bit in bits if bit not in macro.pins]
    wrong = [bit for bit in bits if bit in macro.pins
             and (macro.pins[bit].direction or "").lower() != bits[bit].direction]
    extra = [name for name, pin in macro.pins.items() if name not in bits and pin.use not in ("POWER", "GROUND")]
    report.expect(not missing, "every port bit of the RTL has a pin: %d bits%s"
                  % (len(bits), ", missing " + examples(missing) if missing else ""))
    report.expect(not wrong, "pin directions follow the RTL%s" % (": wrong " + examples(wrong) if wrong else ""))
    report.expect(not extra, "no signal pin outside the RTL%s" % (": " + examples(extra) if extra else ""))
    scan = [bit for bit in bits if bits[bit].name in SCAN_PORTS]
    report.expect(all(bit in macro.pins for bit in scan), "scan pins present: %d (scan_en, scan_in, scan_out)"
                  % sum(bit in macro.pins for bit in scan))

    # Edges, layers and order
    unplanned = [bit for bit in bits if bit not in plan]
    report.expect(not unplanned, "the pin script places every port bit%s"
                  % (": not placed " + examples(unplanned) if unplanned else ""))
    off_layer, off_edge = [], []
    deviation = defaultdict(float)
    by_edge = defaultdict(list)
    for bit, pin in macro.pins.items():
        if bit not in plan:
            continue
        if not pin.shapes:
            off_edge.append(bit + " (no shape)")
            continue
        layer, x, y, edge = plan[bit]
        if any(shape[0] != layer for shape in pin.shapes):
            off_layer.append("%s on %s" % (bit, "/".join(sorted({s[0] for s in pin.shapes}))))
        edge_shapes = [shape for shape in pin.shapes if touches(edge, die, shape)]
        if not edge_shapes:
            off_edge.append(bit)
            continue
        shape = edge_shapes[0]
        centre = along(edge, (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        deviation[edge] = max(deviation[edge], abs(centre - along(edge, x, y)))
        by_edge[edge].append((along(edge, x, y), centre, bit))
    report.expect(not off_layer, "every signal pin on the layer of the pin script%s"
                  % (": " + examples(off_layer) if off_layer else ""))
    report.expect(not off_edge, "every signal pin on the die edge of the pin script%s"
                  % (": " + examples(off_edge) if off_edge else ""))
    for edge in ("west", "east", "south", "north"):
        pins = by_edge.get(edge, [])
        if not pins:
            continue
        planned = [bit for _, _, bit in sorted(pins)]
        placed = [bit for _, _, bit in sorted(pins, key=lambda p: (p[1], p[0]))]
        swapped = next((i for i, (a, b) in enumerate(zip(planned, placed)) if a != b), None)
        layers = "/".join(sorted({plan[bit][0] for bit in planned}))
        report.expect(swapped is None, "%-5s edge, %s: %4d pins in the order of the pin script%s"
                      % (edge, layers, len(pins), "" if swapped is None else
                         ", first out of order at %s (planned %s)" % (placed[swapped], planned[swapped])))
        report.detail("largest offset from the planned position along the edge: %.3f um" % deviation[edge])
    for port in ports.values():
        if not port.is_bus or not all(bit in plan for bit in port.bits()):
            continue
        first, last = port.bits()[0], port.bits()[-1]
        edge = plan[first][3]
        rising = along(edge, *plan[last][1:3]) > along(edge, *plan[first][1:3])
        ends = {"west": ("south", "north"), "east": ("south", "north"),
                "south": ("west", "east"), "north": ("west", "east")}[edge]
        report.detail("%-13s %-5s %s, %s at the %s end" % (port.name, edge, plan[first][0], first,
                                                          ends[0] if rising else ends[1]))

    # Obstructions
    die_area = width * height
    signal_layers = ["M%d" % n for n in range(1, int(config.get("MAX_ROUTING_LAYER", "M7").lstrip("M")) + 1)]
    for layer in signal_layers:
        covered = union_area(macro.obstructions.get(layer, []))
        report.expect(abs(covered - die_area) <= 1e-3 * die_area,
                      "obstruction on %s covers the die (%.1f of %.1f um2)" % (layer, covered, die_area))
    others = [layer for layer in macro.obstructions if layer not in signal_layers]
    for layer in others:
        covered = union_area(macro.obstructions[layer])
        report.note("obstruction on %s covers %.0f%% of the die" % (layer, 100 * covered / die_area))

    # Supply pins
    for name, use in SUPPLY_PINS.items():
        pin = macro.pins.get(name)
        if not pin:
            report.miss("supply pin %s present" % name)
            continue
        layers = sorted({shape[0] for shape in pin.shapes})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin.shapes})
        report.expect(pin.use == use and layers == [supply_layer],
                      "supply pin %s: USE %s, %d shapes on %s, %s um wide"
                      % (name, pin.use, len(pin.shapes), "/".join(layers), "/".join("%g" % w for w in widths)))
        if supply_layer in macro.obstructions:
            report.note("%s shapes lie under the %s obstruction" % (name, supply_layer))
    return macro


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return
            name = word
            position += 1
            follow = tokens[position] if position < len(tokens) else ""
            if follow == ":":
                value = []
                position += 1
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = unquote(" ".join(value))
            elif follow == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    parse_body(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex[name].append(args)
            else:
                raise ReadError("%s: statement %r not understood near token %d" % (path, name, position))
        if group.kind != "file":
            raise ReadError("%s: group %s(%s) not closed" % (path, group.kind, group.name()))

    root = Group("file", [])
    try:
        parse_body(root)
    except IndexError:
        raise ReadError("%s ends inside a statement" % path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ReadError("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        self.indices = []
        for number in (1, 2):
            index = group.complex.get("index_%d" % number)
            variable = template.attributes.get("variable_%d" % number) if template else None
            if index is None and template is not None:
                index = template.complex.get("index_%d" % number)
            if variable:
                self.variables.append(variable)
                self.indices.append([float(v) for v in index[0][0].split(",")])
        rows = group.complex.get("values")
        if not rows:
            raise ReadError("table %s without values" % group.kind)
        self.values = [[float(v) for v in row.split(",")] for row in rows[0]]
        if group.name() != "scalar" and template is None:
            raise ReadError("table template %s not defined" % group.name())

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            values = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], values, point[self.variables[0]])
        first, second = self.indices
        x, y = point[self.variables[0]], point[self.variables[1]]
        column = [interpolate(second, row, y) for row in self.values]
        return interpolate(first, column, x)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = next((i for i in range(1, len(index)) if index[i] >= x), len(index) - 1)
    lower = upper - 1
    share = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Arc:
    def __init__(self, group, templates):
        self.related = group.attributes.get("related_pin", "")
        self.kind = group.attributes.get("timing_type", "combinational")
        self.tables = {child.kind: Table(child, templates) for child in group.groups}


class LibertyView:
    def __init__(self, path, top):
        library = read_liberty(path)
        self.name = library.name()
        self.voltage = library.attributes.get("nom_voltage")
        self.temperature = library.attributes.get("nom_temperature")
        self.templates = {group.name(): group for group in library.children("lu_table_template")}
        types = {group.name(): group for group in library.children("type")}
        cells = [group for group in library.children("cell") if group.name() == top]
        if not cells:
            raise ReadError("%s: no cell %s" % (path, top))
        cell = cells[0]
        self.area = cell.attributes.get("area")
        self.pins = {}
        self.capacitance = {}
        self.buses = {}
        self.arcs = defaultdict(list)
        self.clock_pins = set()
        for pin in cell.children("pin"):
            self.add_pin(pin)
        for bus in cell.children("bus"):
            kind = types.get(bus.attributes.get("bus_type", ""))
            if kind is None:
                raise ReadError("%s: bus %s has no type" % (path, bus.name()))
            self.buses[bus.name()] = (int(kind.attributes.get("bit_from", -1)), int(kind.attributes.get("bit_to", -1)),
                                      int(kind.attributes.get("bit_width", 0)), bus.attributes.get("direction"))
            for pin in bus.children("pin"):
                self.add_pin(pin, bus.attributes.get("direction"))

    def add_pin(self, pin, direction=None):
        for name in pin.args:
            self.pins[name] = pin.attributes.get("direction", direction)
            self.capacitance[name] = float(pin.attributes.get("capacitance", 0.0))
            if pin.attributes.get("clock") == "true":
                self.clock_pins.add(name)
            for group in pin.children("timing"):
                self.arcs[name].append(Arc(group, self.templates))

    def tree_path(self, clock, kind, point):
        values = [table.at(point) for arc in self.arcs.get(clock, []) if arc.kind == kind
                  for table in arc.tables.values()]
        if not values:
            raise ReadError("%s: no %s on %s" % (self.name, kind, clock))
        return min(values) if kind.startswith("min") else max(values)

    def constraint(self, pin, kind, point):
        values = [(table.at(point), arc.related) for arc in self.arcs.get(pin, []) if arc.kind == kind
                  for name, table in arc.tables.items() if name.endswith("_constraint")]
        return max(values) if values else None

    def clock_to_output(self, pin, point, early):
        """Arcs at an external load of point's total_output_net_capacitance plus the pin's own."""
        point = dict(point)
        point["total_output_net_capacitance"] += self.capacitance.get(pin, 0.0)
        values = [(table.at(point), arc.related) for arc in self.arcs.get(pin, [])
                  if arc.kind in ("rising_edge", "falling_edge")
                  for name, table in arc.tables.items() if name in ("cell_rise", "cell_fall")]
        if not values:
            return None
        return min(values) if early else max(values)


def check_liberty_ports(report, view, corner, ports):
    bits = port_bits(ports)
    missing = [bit for bit in bits if bit not in view.pins]
    wrong = [bit for bit in bits if bit in view.pins and view.pins[bit] != bits[bit].direction]
    extra = [name for name in view.pins if name not in bits]
    report.expect(not missing, "%s: every port bit present (%d)%s"
                  % (corner, len(bits), ", missing " + examples(missing) if missing else ""))
    report.expect(not wrong, "%s: directions follow the RTL%s"
                  % (corner, ": wrong " + examples(wrong) if wrong else ""))
    report.expect(not extra, "%s: no pin outside the RTL%s" % (corner, ": " + examples(extra) if extra else ""))
    bad_buses = []
    for port in ports.values():
        if not port.is_bus:
            continue
        bus = view.buses.get(port.name)
        if bus is None or bus[:3] != (port.msb, port.lsb, port.width) or bus[3] != port.direction:
            bad_buses.append("%s %s" % (port.name, "missing" if bus is None else "[%d:%d] width %d" % bus[:3]))
    report.expect(not bad_buses, "%s: buses with the RTL's range and width (%d buses)%s"
                  % (corner, sum(p.is_bus for p in ports.values()), ": " + examples(bad_buses) if bad_buses else ""))


# ---------------------------------------------------------------------------
# SDC
# ---------------------------------------------------------------------------

SDC_IGNORED = {"source", "set_driving_cell", "set_timing_derate", "set_max_delay", "set_propagated_clock",
               "set_min_delay", "set_multicycle_path"}


class Constraints:
    def __init__(self):
        self.periods = {}
        self.uncertainty = {}
        self.delays = defaultdict(dict)
        self.clock_of = {}
        self.load = None
        self.cases = {}
        self.clock_ports = set()
        self.hold_false = set()


def tcl_words(line):
    words, word, open_marks = [], "", []
    for char in line:
        if char.isspace() and not open_marks:
            if word:
                words.append(word)
            word = ""
            continue
        word += char
        if char in "[{":
            open_marks.append(char)
        elif open_marks and (char, open_marks[-1]) in (("]", "["), ("}", "{")):
            open_marks.pop()
    if open_marks:
        raise ReadError("unbalanced brackets in %r" % line.strip())
    return words + ([word] if word else [])


def glob_ports(pattern, bits):
    expression = re.escape(pattern).replace(r"\*", ".*")
    return [bit for bit in bits if re.fullmatch(expression, bit)]


def read_sdc(path, bits):
    lines = []
    pending = ""
    for raw in open(path):
        line = raw.split("#", 1)[0] if raw.lstrip().startswith("#") else raw
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""

    sdc = Constraints()
    variables = {}

    def targets(word):
        found = re.fullmatch(r"\[get_ports\s+\{?(.*?)\}?\]", word)
        if found:
            names = []
            for pattern in found.group(1).split():
                matched = glob_ports(pattern, bits)
                if not matched:
                    raise ReadError("%s: get_ports %s matches no port" % (path, pattern))
                names += matched
            return names
        if word == "[all_outputs]":
            return [bit for bit in bits if bits[bit].direction == "output"]
        if word == "[all_inputs]":
            return [bit for bit in bits if bits[bit].direction == "input"]
        if word.startswith("$") and isinstance(variables.get(word[1:]), list):
            return variables[word[1:]]
        raise ReadError("%s: target %s not understood" % (path, word))

    numbers = {}
    for line in lines:
        words = tcl_words(line)
        if not words:
            continue
        # A variable that holds a number, such as the core period, stands
        # for that number wherever it is read
        words = [numbers.get(word[1:], word) if word.startswith("$") else word for word in words]
        command = words[0]
        if command in SDC_IGNORED:
            continue
        if command == "set" and len(words) == 3 and re.fullmatch(r"-?\d+(\.\d*)?", words[2]):
            numbers[words[1]] = words[2]
        elif command == "set" and len(words) == 3:
            found = re.fullmatch(r"\[at_mean_arrival (\w+)\]", words[2])
            variables[words[1]] = ("clock", found.group(1)) if found else targets(words[2])
        elif command == "create_clock":
            options = dict(zip(words[1:-1:2], words[2:-1:2]))
            sdc.periods[options["-name"]] = float(options["-period"])
            sdc.clock_ports.update(targets(words[-1]))
        elif command == "set_clock_uncertainty":
            sdc.uncertainty[words[1].lstrip("-")] = float(words[2])
        elif command == "set_load":
            sdc.load = float(words[1])
        elif command == "set_false_path":
            options = dict(zip(words[1:], words[2:]))
            source = options.get("-from", "")
            if "-hold" in words and not source.startswith("[get_clocks"):
                sdc.hold_false.update(targets(source))
        elif command == "set_case_analysis":
            for bit in targets(words[2]):
                sdc.cases[bit] = words[1]
        elif command in ("set_input_delay", "set_output_delay"):
            clock = None
            sides = ("max", "min")
            value = None
            for word in words[1:-1]:
                if word.startswith("{*}$"):
                    reference = variables.get(word[4:])
                    if not (isinstance(reference, tuple) and reference[0] == "clock"):
                        raise ReadError("%s: %s is no clock edge" % (path, word))
                    clock = reference[1]
                elif word in ("-max", "-min"):
                    sides = (word[1:],)
                elif re.fullmatch(r"-?[\d.]+", word):
                    value = float(word)
                else:
                    raise ReadError("%s: option %s of %s not understood" % (path, word, command))
            if clock is None or value is None:
                raise ReadError("%s: %s without clock or value" % (path, line.strip()))
            kind = command.split("_")[1]
            for bit in targets(words[-1]):
                sdc.clock_of[bit] = clock
                for side in sides:
                    sdc.delays[bit][(kind, side)] = value
        else:
            raise ReadError("%s: command %s not understood" % (path, command))
    return sdc


# ---------------------------------------------------------------------------
# Liberty timing against the port budgets
# ---------------------------------------------------------------------------

def read_arrivals(path):
    """Mean clock arrival at the registers, by clock, written beside a model."""
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                raise ReadError("%s, line %d: unparsed" % (path, number))
            arrivals[words[0]] = float(words[1])
    if not arrivals:
        raise ReadError("%s: no arrivals" % path)
    return arrivals


def check_liberty_timing(report, views, sdc, ports, slew, reached, unloaded):
    bits = port_bits(ports)
    setup_view, hold_view = views[SETUP_CORNER], views[HOLD_CORNER]
    load = sdc.load if sdc.load is not None else 0.0
    setup_margin = sdc.uncertainty.get("setup", 0.0)
    hold_margin = sdc.uncertainty.get("hold", 0.0)
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}

    print("Rules. The budgets count from the mean clock arrival at the registers (A),")
    print("which the views give beside each model. Tables are read at %g ps slew on clock and data pins" % slew)
    print("and at the constraints' load of %g fF on top of each output's own. Times in ps." % load)
    print("  setup at %s, input:  A + input delay + setup <= period - %g" % (SETUP_CORNER, setup_margin))
    print("  setup at %s, output: clock to output - A + output delay <= period - %g" % (SETUP_CORNER, setup_margin))
    print("  hold at %s, input:   hold <= A + min input delay - %g" % (HOLD_CORNER, hold_margin))
    print("  hold at %s, output:  early clock to output - A + min output delay >= %g" % (HOLD_CORNER, hold_margin))
    print("The TT view is held to the ports only.")
    print()

    arrival = {}
    for corner, view in ((SETUP_CORNER, setup_view), (HOLD_CORNER, hold_view)):
        for clock in sorted(sdc.periods):
            lowest = view.tree_path(clock, "min_clock_tree_path", point)
            highest = view.tree_path(clock, "max_clock_tree_path", point)
            arrival[corner, clock] = view.mean_arrival[clock]
            report.detail("%s %-5s clock tree path %6.1f to %6.1f, A = %6.1f" % (
                corner, clock, lowest, highest, arrival[corner, clock]))

    # Setup and hold of every port bit
    groups = defaultdict(list)
    unjudged, wrong_clock, no_hold = [], [], []
    for bit, port in bits.items():
        if bit in setup_view.clock_pins:
            continue
        clock = sdc.clock_of.get(bit)
        if port.direction == "input":
            setup = setup_view.constraint(bit, "setup_rising", point)
            hold = hold_view.constraint(bit, "hold_rising", point)
        else:
            setup = setup_view.clock_to_output(bit, point, early=False)
            hold = hold_view.clock_to_output(bit, point, early=True)
        if clock is None or setup is None:
            unjudged.append(bit)
            continue
        related = {setup[1]} | ({hold[1]} if hold else set())
        if related != {clock}:
            wrong_clock.append("%s on %s, model %s" % (bit, clock, "/".join(sorted(related))))
        kind = port.direction
        delay_max = sdc.delays[bit].get((kind, "max"), 0.0)
        delay_min = sdc.delays[bit].get((kind, "min"), 0.0)
        late, early = arrival[SETUP_CORNER, clock], arrival[HOLD_CORNER, clock]
        if kind == "input":
            need = late + delay_max + setup[0]
            hold_row = (hold[0], early + delay_min - hold_margin) if hold else None
        else:
            need = setup[0] - late + delay_max
            hold_row = (hold_margin, hold[0] - early + delay_min) if hold else None
        if hold is None:
            no_hold.append(bit)
        groups[kind, clock, delay_max, delay_min].append((bit, need, hold_row))
    report.expect(not wrong_clock, "arcs relate to the clock of the constraints%s"
                  % (": " + examples(wrong_clock) if wrong_clock else ""))
    judged = {"setup_rising", "hold_rising", "rising_edge"}
    other_arcs = sorted({"%s %s" % (bit, arc.kind) for bit in bits if bit not in setup_view.clock_pins
                         for view in (setup_view, hold_view) for arc in view.arcs.get(bit, [])
                         if arc.kind not in judged})
    report.expect(not other_arcs, "port arcs are all setup_rising, hold_rising or rising_edge%s"
                  % (": also " + examples(other_arcs) if other_arcs else ""))

    # Worst bit of each interface
    print("%-6s %-5s %9s %5s  %-18s %7s %7s  %-18s %7s %7s" % (
        "Dir", "Clock", "Max/min", "Bits", "Worst setup", "Need", "Allowed", "Worst hold", "Hold", "Room"))
    for (kind, clock, delay_max, delay_min), rows in sorted(groups.items()):
        allowed = sdc.periods[clock] - setup_margin
        setup_bit, need, _ = max(rows, key=lambda row: row[1])
        held = [row for row in rows if row[2]]
        hold_text = "%-18s %7s %7s" % ("none", "-", "-")
        if held:
            hold_bit, _, (required, room) = max(held, key=lambda row: row[2][0] - row[2][1])
            hold_text = "%-18s %7.1f %7.1f" % (hold_bit, required, room)
        estimate = sum(row[0] in reached for row in rows)
        print("%-6s %-5s %4.0f/%-4.0f %5d  %-18s %7.1f %7.1f  %s%s" % (
            kind, clock, delay_max, delay_min, len(rows), setup_bit, need, allowed, hold_text,
            "  SRAM arcs (estimates): %d" % estimate if estimate else ""))
    for (kind, clock, delay_max, delay_min), rows in sorted(groups.items()):
        allowed = sdc.periods[clock] - setup_margin
        setup_bit, need, _ = max(rows, key=lambda row: row[1])
        report.expect(need <= allowed, "%s %s, %g ps budget, %d bits: setup at %s, %s needs %.1f of %.1f"
                      % (kind, clock, delay_max, len(rows), SETUP_CORNER, setup_bit, need, allowed))
        held = [row for row in rows if row[2]]
        if held:
            hold_bit, _, (required, room) = max(held, key=lambda row: row[2][0] - row[2][1])
            report.expect(required <= room, "%s %s, %g ps min delay: hold at %s, %s %s %.1f against %.1f"
                          % (kind, clock, delay_min, HOLD_CORNER, hold_bit,
                             "hold" if kind == "input" else "room", required if kind == "input" else room,
                             room if kind == "input" else required))

    # Bits without arcs
    excused = [bit for bit in no_hold if bit in sdc.hold_false]
    report.expect(len(excused) == len(no_hold), "every judged bit has a hold arc%s" % (
        "" if not no_hold else ", except %s, whose hold the constraints declare false" % examples(excused)
        if len(excused) == len(no_hold) else ": none on " + examples(sorted(set(no_hold) - set(excused)))))
    reasons = {}
    for bit in unjudged:
        if bit in sdc.cases:
            reasons[bit] = "case analysis %s" % sdc.cases[bit]
        elif bits[bit].direction == "input" and bit in unloaded:
            reasons[bit] = "no load in the netlist"
    unexplained = [bit for bit in unjudged if bit not in reasons]
    for reason in sorted(set(reasons.values())):
        named = [bit for bit in unjudged if reasons.get(bit) == reason]
        report.note("no arc in the model, %s: %s" % (reason, ", ".join(named)))
    report.expect(not unexplained, "every other port bit has a constraint and its arcs%s"
                  % (": not on " + examples(unexplained) if unexplained else ""))
    if reached:
        report.note("arcs through an SRAM, estimates from its typical model: %s" % examples(sorted(reached)))
    else:
        report.note("no port reaches an SRAM without a register between, so no port arc rests on the SRAM models")


def check_corner_spread(report, views, ports, slew, load):
    point = {"input_net_transition": slew, "total_output_net_capacitance": load,
             "related_pin_transition": slew, "constrained_pin_transition": slew}
    slower = []
    outputs = [bit for bit, port in port_bits(ports).items() if port.direction == "output"]
    for bit in outputs:
        fast = views["FF"].clock_to_output(bit, point, early=False)
        slow = views["SS"].clock_to_output(bit, point, early=False)
        if fast is None or slow is None or fast[0] >= slow[0]:
            slower.append(bit)
    report.expect(not slower, "clock to output at FF below SS on every output (%d)%s"
                  % (len(outputs), ": not on " + examples(slower) if slower else ""))
    for bit in ("tap_valid", "pt_out_data[0]", "prdata[0]"):
        if bit not in outputs:
            continue
        figures = []
        for corner in CORNERS:
            late = views[corner].clock_to_output(bit, point, early=False)
            early = views[corner].clock_to_output(bit, point, early=True)
            if late and early:
                figures.append("%s %.1f/%.1f" % (corner, early[0], late[0]))
        report.detail("%-15s clock to output, early/late ps: %s" % (bit, ", ".join(figures)))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        text = strip_comments(open(path).read())
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
        self.modules = modules
        self.top = top
        if top not in modules:
            raise ReadError("%s: no module %s" % (path, top))
        body = text[text.index("module " + top):]
        body = body[:re.search(r"\bendmodule\b", body).start()]
        self.ports = {}
        self.wires = 0
        self.instances = {}
        self.connections = {}
        self.aliases = []
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                found = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
                if not found:
                    raise ReadError("%s: declaration %r not understood" % (path, statement[:60]))
                msb = int(found.group(2)) if found.group(2) else 0
                lsb = int(found.group(3)) if found.group(3) else 0
                self.ports[plain_name(found.group(4))] = Port(plain_name(found.group(4)), found.group(1),
                                                              msb, lsb, found.group(2) is not None)
            elif keyword == "wire":
                found = re.fullmatch(r"wire\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
                if not found:
                    raise ReadError("%s: declaration %r not understood" % (path, statement[:60]))
                self.wires += abs(int(found.group(1)) - int(found.group(2))) + 1 if found.group(1) else 1
            elif keyword == "assign":
                found = re.fullmatch(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)", statement)
                if not found:
                    raise ReadError("%s: assign %r not understood" % (path, statement[:60]))
                self.aliases.append((net_name(found.group(1)), net_name(found.group(2))))
            else:
                found = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    raise ReadError("%s: statement %r not understood" % (path, statement[:60]))
                name = plain_name(found.group(2))
                self.instances[name] = plain_name(found.group(1))
                self.connections[name] = pin_connections(found.group(3))

    def nets(self):
        port_bits_count = sum(port.width for port in self.ports.values())
        return self.wires + port_bits_count - len(self.aliases)


def plain_name(word):
    return word[1:] if word.startswith("\\") else word


def net_name(word):
    word = word.strip()
    if word.startswith("\\"):
        return word[1:].strip()
    return re.sub(r"\s+", "", word)


def pin_connections(text):
    connections = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", text):
        nets = []
        for word in re.findall(r"\\\S+\s|[^\s{},]+(?:\s*\[\d+\])?", expression):
            word = net_name(word)
            if word and not re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", word):
                nets.append(word)
        connections[pin] = nets
    return connections


def check_netlist(report, netlist, ports, kit, sram_names, sram_count):
    report.expect(netlist.modules == [netlist.top], "top module %s, flat (modules in the file: %s)"
                  % (netlist.top, examples(netlist.modules)))
    missing = [name for name in ports if name not in netlist.ports]
    wrong = [name for name in ports if name in netlist.ports and (
        netlist.ports[name].direction, netlist.ports[name].width) != (ports[name].direction, ports[name].width)]
    extra = [name for name in netlist.ports if name not in ports]
    report.expect(not missing and not wrong and not extra,
                  "ports follow the RTL: %d ports%s%s%s" % (
                      len(netlist.ports), ", missing " + examples(missing) if missing else "",
                      ", direction or width differs on " + examples(wrong) if wrong else "",
                      ", extra " + examples(extra) if extra else ""))
    report.expect(all(name in netlist.ports for name in SCAN_PORTS), "scan ports present: %s"
                  % ", ".join(name for name in SCAN_PORTS if name in netlist.ports))
    counts = defaultdict(int)
    for cell in netlist.instances.values():
        counts[cell] += 1
    unknown = sorted(cell for cell in counts if cell not in kit and cell not in sram_names)
    report.expect(not unknown, "every instance is a kit cell or one of %s%s"
                  % (" and ".join(sram_names), ": unknown " + examples(unknown) if unknown else ""))
    srams = sum(counts[name] for name in sram_names)
    report.expect(srams == sram_count, "SRAM macros: %d (%s)" % (
        srams, ", ".join("%d %s" % (counts[name], name) for name in sram_names)))
    report.detail("instances: %d, nets: %d (%d wires, %d port bits, %d assigns)" % (
        len(netlist.instances), netlist.nets(), netlist.wires,
        sum(port.width for port in netlist.ports.values()), len(netlist.aliases)))


def sram_reach(netlist, kit_pins, sram_names, clocks):
    """Ports whose path reaches an SRAM pin through logic alone."""
    same = {}

    def root(net):
        while same.get(net, net) != net:
            net = same[net]
        return net

    for left, right in netlist.aliases:
        same[root(left)] = root(right)
    drivers = {}
    loads = defaultdict(list)
    for instance, cell in netlist.instances.items():
        directions = kit_pins.get(cell, {})
        for pin, nets in netlist.connections[instance].items():
            direction = directions.get(pin)
            if direction is None:
                raise ReadError("pin %s of %s has no direction in the kit's LEF" % (pin, cell))
            for net in nets:
                if direction == "OUTPUT":
                    drivers[root(net)] = instance
                else:
                    loads[root(net)].append(instance)

    def sequential(cell):
        return SEQUENTIAL.match(cell) is not None

    def cone(start, forward):
        seen = {start}
        todo = [start]
        while todo:
            net = todo.pop()
            cells = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
            for instance in cells:
                cell = netlist.instances[instance]
                if cell in sram_names:
                    return True
                if sequential(cell):
                    continue
                directions = kit_pins[cell]
                for pin, nets in netlist.connections[instance].items():
                    if (directions[pin] == "OUTPUT") == forward:
                        for other in nets:
                            other = root(other)
                            if other not in seen:
                                seen.add(other)
                                todo.append(other)
        return False

    reached, unloaded = set(), set()
    for port in netlist.ports.values():
        for bit in port.bits():
            if bit in clocks:
                continue
            net = root(bit)
            if port.direction == "input" and not loads.get(net):
                unloaded.add(bit)
            if cone(net, port.direction == "input"):
                reached.add(bit)
    return reached, unloaded


def read_kit(platform):
    lef_dir = os.path.join(platform, "lef")
    if not os.path.isdir(lef_dir):
        raise ReadError("no kit LEF folder %s" % lef_dir)
    macros = {}
    for name in sorted(os.listdir(lef_dir)):
        if name.endswith(".lef") and "tech" not in name:
            macros.update(read_lef(os.path.join(lef_dir, name)))
    return macros


# ---------------------------------------------------------------------------
# DEF, SPEF and GDS
# ---------------------------------------------------------------------------

def check_def(report, design, netlist, kit, die):
    report.expect(all(abs(a - b) <= SIZE_TOLERANCE for a, b in zip(design.die, die)),
                  "DEF die %s equals the outline of the settings"
                  % ("%.3f %.3f %.3f %.3f" % design.die))
    names = {floorplan.plain(name): master for name, (master, _) in design.components.items()}
    missing = [name for name in netlist.instances if name not in names]
    other = [name for name in names if name not in netlist.instances]

    def physical(master):
        return master in kit and any(kind in kit[master].macro_class for kind in PHYSICAL_CLASSES)

    wrong = [name for name in other if not physical(names[name])]
    report.expect(not missing, "every netlist instance is a DEF component (%d of %d)%s"
                  % (len(netlist.instances) - len(missing), len(netlist.instances),
                     ": missing " + examples(missing) if missing else ""))
    report.expect(not wrong, "DEF components: %d = %d netlist instances + %d fill, decap and tap cells%s"
                  % (len(names), len(names) - len(other), len(other) - len(wrong),
                     "; %d others: %s" % (len(wrong), examples(wrong)) if wrong else ""))
    changed = [name for name in netlist.instances if name in names and names[name] != netlist.instances[name]]
    report.expect(not changed, "every instance has the same cell in the netlist and the DEF%s"
                  % (": differs on " + examples(changed) if changed else ""))


def read_spef(path):
    design = None
    nets = 0
    names = {}
    ports = {}
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif keyword == "*D_NET":
                nets += 1
                section = None
            elif keyword == "*DESIGN":
                design = words[1].strip('"')
            elif section == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", keyword):
                names[keyword] = words[1].replace("\\", "")
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports[names.get(keyword, keyword).replace("\\", "")] = words[1]
            elif keyword.startswith("*"):
                section = None
    return design, nets, ports


def check_spef(report, handoff, top, netlist_nets, bits):
    per_corner = {corner: os.path.join(handoff, "%s_%s.spef" % (top, corner)) for corner in CORNERS}
    common = os.path.join(handoff, "%s.spef" % top)
    if all(os.path.isfile(path) for path in per_corner.values()):
        files = per_corner
    elif os.path.isfile(common):
        files = {"all corners": common}
        report.note("one SPEF serves SS, TT and FF: the kit gives one extraction rule set")
    else:
        report.miss("SPEF: neither %s nor one file per corner" % common)
        return
    for corner, path in files.items():
        design, nets, ports = read_spef(path)
        report.expect(design == top, "%s (%s): *DESIGN %s" % (os.path.basename(path), corner, design))
        share = abs(nets - netlist_nets) / float(max(netlist_nets, 1))
        report.expect(share <= NET_COUNT_TOLERANCE, "*D_NET %d against %d netlist nets (%.2f%% apart, at most %g%%)"
                      % (nets, netlist_nets, 100 * share, 100 * NET_COUNT_TOLERANCE))
        missing = [bit for bit in bits if bit not in ports]
        extra = [name for name in ports if name not in bits]
        wrong = [bit for bit in bits if bit in ports and ports[bit] != bits[bit].direction[0].upper()]
        report.expect(not missing and not extra and not wrong, "*PORTS holds every port bit (%d)%s%s%s" % (
            len(ports), ", missing " + examples(missing) if missing else "",
            ", extra " + examples(extra) if extra else "",
            ", direction differs on " + examples(wrong) if wrong else ""))


GDS_SCRIPT = r"""
import json, sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
result = {"tops": tops, "cells": layout.cells(), "dbu": layout.dbu, "cell_names": {}}
for info in layout.each_meta_info():
    result[info.name] = str(info.value)
if len(tops) == 1:
    top = layout.top_cells()[0]
    box = top.dbbox()
    result["bbox"] = [box.left, box.bottom, box.right, box.top]
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    result["placed"] = placed
for name in sys.argv[2:]:
    cell = layout.cell(name)
    if cell is None:
        continue
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    result["cell_names"][name] = {"shapes": shapes, "children": cell.child_cells()}
print("GDS-JSON " + json.dumps(result))
"""


def read_gds(path, python, cell_names):
    try:
        run = subprocess.run([python, "-c", GDS_SCRIPT, path] + list(cell_names), capture_output=True,
                             text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReadError("GDS reader %s failed: %s" % (python, error))
    found = re.search(r"^GDS-JSON (.*)$", run.stdout, re.M)
    if run.returncode != 0 or not found:
        raise ReadError("GDS reader exit %d: %s" % (run.returncode, (run.stderr or run.stdout).strip()[-300:]))
    return json.loads(found.group(1))


def check_gds(report, gds, top, die, sram_names, sram_counts):
    report.expect(gds["tops"] == [top], "top cell %s (top cells: %s), %d cells" % (
        top, ", ".join(gds["tops"]), gds["cells"]))
    box = gds.get("bbox")
    report.expect(box is not None and all(abs(a - b) <= SIZE_TOLERANCE for a, b in zip(box, die)),
                  "bounding box %s equals the die" % ("(%.3f %.3f) (%.3f %.3f)" % tuple(box) if box else "none"))
    for name in sram_names:
        cell = gds["cell_names"].get(name)
        placed = gds.get("placed", {}).get(name, 0)
        if cell is None:
            report.miss("SRAM cell %s present" % name)
            continue
        report.expect(cell["shapes"] <= BLACK_BOX_SHAPES and not cell["children"] and placed == sram_counts[name],
                      "SRAM cell %s: black box with %d shapes, placed %d times in %s (netlist %d)"
                      % (name, cell["shapes"], placed, top, sram_counts[name]))
    report.detail("written %s (GDS library time)" % gds.get("mod_time", "unknown"))


# ---------------------------------------------------------------------------
# Origin of the views
# ---------------------------------------------------------------------------

def check_logs(report, handoff, results):
    for corner in CORNERS:
        path = os.path.join(handoff, "view_%s.log" % corner)
        if not os.path.isfile(path):
            report.miss("view log %s present" % path)
            continue
        read = re.findall(r"^read (\S+)", open(path).read(), re.M)
        libraries = [os.path.basename(p) for p in read if re.search(r"\.lib(\.gz)?$", p)]
        kit = [name for name in libraries if name.startswith("asap7sc7p5t_")]
        others = [name for name in kit if "_%s_" % corner not in name]
        srams = [name for name in libraries if not name.startswith("asap7sc7p5t_")]
        databases = [p for p in read if p.endswith(".odb")]
        report.expect(kit and not others, "%s view: one session with %d kit libraries, all %s%s; SRAM views %s"
                      % (corner, len(kit), corner, ": also " + examples(others) if others else "",
                         ", ".join(srams) or "none"))
        expected = os.path.realpath(os.path.join(results, "6_final.odb"))
        report.expect(len(databases) == 1 and os.path.realpath(databases[0]) == expected,
                      "%s view written from %s" % (corner, ", ".join(databases) or "no database"))


def check_copies(report, handoff, results, top):
    for view, source in (("%s.gds" % top, "6_final.gds"), ("%s.v" % top, "6_final.v"),
                         ("%s.spef" % top, "6_final.spef")):
        here, there = os.path.join(handoff, view), os.path.join(results, source)
        if not os.path.isfile(here):
            continue
        if not os.path.isfile(there):
            report.miss("%s: no %s to compare with" % (view, there))
            continue
        report.expect(digest(here) == digest(there), "%s is a copy of the layout's %s" % (view, source))


def file_time(path):
    return time.strftime("%m/%d/%Y %H:%M:%S", time.gmtime(os.path.getmtime(path)))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder with the hand-off views")
    parser.add_argument("--rtl", required=True, help="RTL file with the top module")
    parser.add_argument("--pins", required=True, help="pin script of the floorplan")
    parser.add_argument("--top", default="genk_ae")
    parser.add_argument("--def", dest="def_path", help="final DEF of the layout (default: beside the handoff folder)")
    parser.add_argument("--config", action="append",
                        help="layout settings with the outline; given more than once, a later file's value of a "
                             "setting wins (default: flow/config.mk)")
    parser.add_argument("--constraints", default="constraints", help="folder with the mode SDC files")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", "/opt/eda/bin/python"),
                        help="Python with the klayout module")
    parser.add_argument("--slew", type=float, default=20.0, help="slew in ps for the Liberty tables")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--srams", type=int, default=9, help="SRAM macros in the block")
    parser.add_argument("--same-lef", help="LEF of an earlier release whose size and pins must stay")
    parser.add_argument("--pins-as-lef", help="LEF of an earlier release whose pins' sides, order along each "
                        "side and layers must stay, in a slot of another size")
    parser.add_argument("--sdc-stem", help="name of the mode SDC files before _MODE.sdc (default: the top's)")
    args = parser.parse_args()

    report = Report()
    top = args.top
    stem = args.sdc_stem or top
    handoff = args.handoff
    def_path = args.def_path or os.path.join(handoff, "..", "results", "asap7", top, "base", "6_final.def")
    results = os.path.dirname(def_path)
    modes = args.modes.split(",")

    def guarded(step, *values):
        try:
            return step(*values)
        except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
            report.miss("could not finish %s: %s" % (step.__name__, error))
            return None

    # Files
    report.section("Files in %s" % handoff)
    names = ["%s.gds" % top, "%s.lef" % top] + ["%s_%s.lib" % (top, c) for c in CORNERS] + \
        ["%s_%s.arrival" % (top, c) for c in CORNERS] + \
        ["%s.v" % top] + ["%s_%s.sdc" % (stem, m) for m in modes]
    for name in names:
        path = os.path.join(handoff, name)
        report.expect(os.path.isfile(path) and os.path.getsize(path) > 0, "%-22s %s" % (
            name, "%d bytes" % os.path.getsize(path) if os.path.isfile(path) else "missing"))

    # Reference: RTL, settings, pin plan, kit
    report.section("Reference: RTL ports, outline, pin script, kit")
    rtl_ports = guarded(read_rtl_ports, args.rtl, top)
    ports = expected_ports(report, rtl_ports) if rtl_ports else None
    if ports:
        report.expect(True, "%s: %d ports, %d bits (%d in, %d out)" % (
            args.rtl, len(ports), len(port_bits(ports)),
            sum(p.width for p in ports.values() if p.direction == "input"),
            sum(p.width for p in ports.values() if p.direction == "output")))
    configs = args.config or ["flow/config.mk"]
    config = {}
    for path in configs:
        config.update(guarded(read_config, path) or {})
    args.config = " + ".join(configs)
    outline = guarded(outline_of, config)
    die = core = None
    if outline:
        die, core = outline
        report.expect(True, "outline from %s: die %.3f x %.3f um, core %.3f x %.3f um at %.3f um margin" % (
            args.config, die[2], die[3], core[2] - core[0], core[3] - core[1], core[0]))
    plan = guarded(read_pin_plan, args.pins, die, core) if outline else None
    if plan:
        report.expect(True, "%s places %d pins" % (args.pins, len(plan)))
    kit = guarded(read_kit, args.platform)
    sram_names = config.get("MACRO_NAMES", "").split()
    report.expect(bool(sram_names), "SRAM macros of the settings: %s" % (", ".join(sram_names) or "none"))
    kit_cells = {name: macro for name, macro in (kit or {}).items() if name not in sram_names}
    kit_pins = defaultdict(dict)
    for name, macro in (kit or {}).items():
        for pin, item in macro.pins.items():
            kit_pins[name][pin] = item.direction
            kit_pins[name][re.sub(r"\[\d+\]$", "", pin)] = item.direction

    # LEF
    lef_path = os.path.join(handoff, "%s.lef" % top)
    macro = None
    if ports and plan and die and os.path.isfile(lef_path):
        macro = guarded(check_lef, report, lef_path, top, ports, plan, die, config, args.supply_layer)
    else:
        report.miss("LEF not checked: no LEF, ports, outline or pin plan")
    if args.same_lef:
        guarded(compare_lef, report, lef_path, args.same_lef, top)
    if args.pins_as_lef:
        guarded(compare_pin_order, report, lef_path, args.pins_as_lef, top)

    # Constraints of the timing views
    sdc_path = os.path.join(handoff, "%s_func.sdc" % stem)
    sdc = guarded(read_sdc, sdc_path, port_bits(ports)) if ports and os.path.isfile(sdc_path) else None

    # Netlist
    report.section("Netlist %s" % os.path.join(handoff, "%s.v" % top))
    netlist = guarded(Netlist, os.path.join(handoff, "%s.v" % top), top)
    reached, unloaded = set(), set()
    if netlist and ports and kit:
        guarded(check_netlist, report, netlist, ports, kit_cells, sram_names, args.srams)
    if netlist and kit and sdc:
        reach = guarded(sram_reach, netlist, kit_pins, sram_names, sdc.clock_ports)
        if reach:
            reached, unloaded = reach
            report.detail("ports that reach an SRAM through logic alone: %s"
                          % (examples(sorted(reached)) if reached else "none"))
            report.detail("inputs without a load: %s" % (examples(sorted(unloaded)) if unloaded else "none"))

    # DEF
    report.section("Layout %s" % def_path)
    design = guarded(floorplan.Def, def_path)
    if design and netlist and kit and die:
        guarded(check_def, report, design, netlist, kit, die)

    # Liberty
    report.section("Liberty views")
    views = {}
    for corner in CORNERS:
        path = os.path.join(handoff, "%s_%s.lib" % (top, corner))
        if not os.path.isfile(path):
            report.miss("%s: no %s" % (corner, path))
            continue
        view = guarded(LibertyView, path, top)
        if view is None:
            continue
        view.mean_arrival = guarded(read_arrivals, os.path.join(handoff, "%s_%s.arrival" % (top, corner)))
        if view.mean_arrival is None:
            continue
        views[corner] = view
        report.expect(view.name == "%s_%s" % (top, corner), "%s: parsed library %s, nominal %s V, %s C, area %s um2"
                      % (corner, view.name, view.voltage, view.temperature, view.area))
        if ports:
            check_liberty_ports(report, view, corner, ports)

    # Liberty timing
    report.section("Liberty timing against the port budgets of %s" % os.path.basename(sdc_path))
    if sdc and ports and all(corner in views for corner in CORNERS):
        missing_clocks = [c for c in sdc.periods if c not in views[SETUP_CORNER].clock_pins]
        report.expect(not missing_clocks, "clock pins of the model: %s (periods %s)" % (
            ", ".join(sorted(views[SETUP_CORNER].clock_pins)),
            ", ".join("%s %g ps" % item for item in sorted(sdc.periods.items()))))
        guarded(check_liberty_timing, report, views, sdc, ports, args.slew, reached, unloaded)
    else:
        report.miss("timing not judged: needs %s and the views of %s" % (sdc_path, ", ".join(CORNERS)))

    # Corners
    report.section("Corners of the timing views")
    if sdc and ports and "SS" in views and "FF" in views:
        guarded(check_corner_spread, report, views, ports, args.slew, sdc.load or 0.0)
    else:
        report.miss("corners not compared: needs the SS and FF views")
    guarded(check_logs, report, handoff, results)

    # SPEF
    report.section("Parasitics")
    if netlist and ports:
        guarded(check_spef, report, handoff, top, netlist.nets(), port_bits(ports))
    else:
        report.miss("SPEF not checked: no netlist or ports")

    # SDC
    report.section("Constraints")
    for mode in modes:
        name = "%s_%s.sdc" % (stem, mode)
        here, there = os.path.join(handoff, name), os.path.join(args.constraints, name)
        if not (os.path.isfile(here) and os.path.isfile(there)):
            report.miss("%s mode: %s and %s present" % (mode, here, there))
            continue
        report.expect(digest(here) == digest(there), "%s mode: %s equals %s" % (mode, name, there))

    # GDS
    report.section("GDS")
    gds = None
    gds_path = os.path.join(handoff, "%s.gds" % top)
    if os.path.isfile(gds_path) and netlist and die:
        gds = guarded(read_gds, gds_path, args.python, sram_names)
        if gds:
            counts = defaultdict(int)
            for cell in netlist.instances.values():
                counts[cell] += 1
            check_gds(report, gds, top, die, sram_names, counts)
    else:
        report.miss("GDS not checked: no GDS, netlist or outline")

    # One layout
    report.section("One layout behind every view")
    sizes = []
    if macro and macro.size:
        sizes.append(("LEF", macro.size))
    if design:
        sizes.append(("DEF", (design.die[2] - design.die[0], design.die[3] - design.die[1])))
    if gds and gds.get("bbox"):
        sizes.append(("GDS", (gds["bbox"][2] - gds["bbox"][0], gds["bbox"][3] - gds["bbox"][1])))
    report.expect(len(sizes) == 3 and all(abs(s[1][0] - sizes[0][1][0]) <= SIZE_TOLERANCE and
                                          abs(s[1][1] - sizes[0][1][1]) <= SIZE_TOLERANCE for s in sizes),
                  "outline: %s" % ", ".join("%s %.3f x %.3f" % (n, s[0], s[1]) for n, s in sizes))
    if design and netlist:
        logic = sum(1 for name in design.components if floorplan.plain(name) in netlist.instances)
        report.expect(logic == len(netlist.instances), "netlist instances %d, of them in the DEF %d (%d components)"
                      % (len(netlist.instances), logic, len(design.components)))
    guarded(check_copies, report, handoff, results, top)
    if os.path.isfile(def_path):
        report.detail("DEF %s modified %s" % (def_path, file_time(def_path)))
    if gds:
        report.detail("GDS library time %s" % gds.get("mod_time", "unknown"))

    print()
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
