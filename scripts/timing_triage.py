#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_triage.py : worst timing paths grouped by design unit
# ---------------------------------------------------------------------------
"""Group the paths of report_checks reports by start and end unit."""

import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNOFF = os.path.join(ROOT, "build", "signoff", "genk_ae", "timing")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"setup": "max", "hold": "min"}
NO_NETS = "n/a (report has no net lines)"

KEY = re.compile(r"^([A-Z][\w ]*): (.*)$")
ROW = re.compile(r"^(?P<numbers>[-\d.\s]*?)\s+(?:(?P<edge>[\^v]) )?(?P<text>[^-\d\s.].*?)\s*$")
NUMBER = re.compile(r"-?\d+(?:\.(\d+))?")
PIN = re.compile(r"^(?P<pin>\S+)(?: \((?P<cell>[^()]+)\))?$")
NET = re.compile(r"^\S+ \(net\)$")
PORT = re.compile(r"\b(input|output|inout) port\b")
INDEX = re.compile(r"\[\d+\]")


class ParseError(Exception):
    pass


def split_point(text):
    name, _, description = text.partition(" ")
    return name, description.strip("() ")


def unit_of(name, is_port):
    if is_port:
        return "port"
    levels = name.split(".")
    if len(levels) == 1:
        return "top"
    unit, inner = levels[0], levels[1:-1]

    # An indexed first level is a generate scope (g_bank[2]), so the instance below names the unit
    if INDEX.search(unit) and inner:
        unit += "." + inner.pop(0)

    # Lanes and columns below a unit fold into one group
    if inner and INDEX.search(inner[0]):
        unit += "." + INDEX.sub("[*]", inner[0])
    return unit


def parse_path(block, first_line):
    info, rows, columns = {}, [], None
    arrival = slack = time = None
    last_key = None
    for number, line in enumerate(block, first_line):
        stripped = line.strip()
        # Path header
        if columns is None:
            key = KEY.match(line)
            if key:
                info[key[1]] = key[2].strip()
                last_key = key[1]
            elif stripped.startswith("(") and last_key in ("Startpoint", "Endpoint"):
                info[last_key] += " " + stripped
            elif "Description" in line and "Delay" in line and "Time" in line:
                heading = line[:line.index("Description")]
                columns = {word.end(): word.group() for word in re.finditer(r"\S+", heading)}
            elif stripped:
                raise ParseError(f"line {number}: unexpected path header line")
            continue
        if not stripped or set(stripped) == {"-"}:
            continue

        # Table line, numbers right aligned under their titles
        row = ROW.match(line)
        if not row:
            raise ParseError(f"line {number}: unparsed table line")

        # The required side may overflow its columns, and only its slack is needed
        if arrival is not None:
            if row["text"].startswith("slack ("):
                slack = float(row["numbers"].split()[-1])
            continue
        values, decimals = {}, 0
        for value in NUMBER.finditer(row["numbers"]):
            if value.end() not in columns:
                raise ParseError(f"line {number}: number off the columns")
            values[columns[value.end()]] = float(value.group())
            decimals = max(decimals, len(value[1] or ""))

        # Every increment must lead from the previous time, so a lost line shows.
        # STA keeps times in single precision, so large times get a relative margin.
        if "Time" in values and time is not None:
            margin = 1.5 * 10 ** -decimals + 1e-6 * abs(values["Time"])
            if abs(time + values.get("Delay", 0.0) - values["Time"]) > margin:
                raise ParseError(f"line {number}: time does not follow from the line above")
        time = values.get("Time", time)
        if row["text"] == "data arrival time":
            arrival, digits = values.get("Time"), decimals
        else:
            rows.append((row["edge"], row["text"], values))

    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in info:
            raise ParseError(f"line {first_line}: path has no {key} line")
    if columns is None or arrival is None or slack is None:
        raise ParseError(f"line {first_line}: path has no table, arrival or slack")
    start, start_text = split_point(info["Startpoint"])
    end, end_text = split_point(info["Endpoint"])
    start_port = bool(PORT.search(start_text))

    # Data path start and end
    pins = [(position, PIN.match(text)["pin"]) for position, (edge, text, values) in enumerate(rows)
            if edge and PIN.match(text)]
    if start_port:
        begin = next((position for position, (edge, text, values) in enumerate(rows)
                      if text == "input external delay"), None)
    else:
        begin = next((position for position, pin in pins if pin.rpartition("/")[0] == start), None)
    if begin is None or not pins or "Time" not in rows[begin][2]:
        raise ParseError(f"line {first_line}: data path start {start} not found")
    last_pin = pins[-1][1]
    if last_pin != end and last_pin.rpartition("/")[0] != end:
        raise ParseError(f"line {first_line}: data path does not end at {end}")
    data = rows[begin + 1:]
    launch = rows[begin][2]["Time"]
    if arrival <= launch:
        raise ParseError(f"line {first_line}: data path has no delay")

    # Load pins carry no cap, and with -fields nets a driver's cap moves to its net line
    cells, wire, inner_loads = set(), 0.0, 0
    known = "Cap" in columns.values() or any(NET.match(text) for edge, text, values in data)
    for position, (edge, text, values) in enumerate(data):
        pin = PIN.match(text) if edge else None
        if not pin:
            continue
        instance = pin["pin"].rpartition("/")[0]
        if instance and instance not in (start, end):
            cells.add(instance)
        following = data[position + 1][1] if position + 1 < len(data) else ""
        if "Cap" not in values and not NET.match(following):
            wire += values.get("Delay", 0.0)
            inner_loads += pin["pin"] != last_pin
    return {
        "start": unit_of(start, start_port),
        "end": unit_of(end, bool(PORT.search(end_text))),
        "group": info["Path Group"],
        "type": info["Path Type"],
        "corner": info.get("Corner", ""),
        "slack": slack,
        "digits": digits,
        "depth": len(cells),
        "wire": wire / (arrival - launch) if known else None,
        "inner_loads": inner_loads if known else 0,
    }


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read: {error.strerror}")
    paths, index = [], 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint:"):
            end = index + 1
            while end < len(lines) and not lines[end].startswith("Startpoint:") \
                    and not re.search(r"\sslack \(\w+\)$", lines[end]):
                end += 1
            if end == len(lines) or lines[end].startswith("Startpoint:"):
                raise ParseError(f"line {index + 1}: path has no slack line")
            paths.append(parse_path(lines[index:end + 1], index + 1))
            index = end
        elif line.strip() and not re.match(r"^\[(WARNING|INFO) ", line):
            raise ParseError(f"line {index + 1}: line outside any path")
        index += 1
    if not paths:
        raise ParseError("no paths in report")
    if sum(line.startswith("Startpoint:") for line in lines) != len(paths):
        raise ParseError("path count does not match the Startpoint lines")

    # Wire share needs the input pins of the cells, not just the endpoint pin
    if not any(path["inner_loads"] for path in paths):
        for path in paths:
            path["wire"] = None
    return paths


def print_table(title, paths):
    groups = defaultdict(list)
    for path in paths:
        groups[(path["start"], path["end"])].append(path)
    table = [("start unit", "end unit", "path group", "paths", "worst slack", "depth", "wire share")]
    ranked = sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1]))
    for (start, end), members in ranked:
        worst = min(members, key=lambda path: path["slack"])
        wire = NO_NETS if worst["wire"] is None else f"{100 * worst['wire']:.1f}%"
        table.append((start, end, worst["group"], str(len(members)),
                      f"{worst['slack']:.{worst['digits']}f}", str(worst["depth"]), wire))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]) - 1)]
    print(title)
    for row in table:
        cells = [text.ljust(width) if column < 3 else text.rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        print("  " + "  ".join(cells + [row[-1]]))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="*", default=[SIGNOFF],
                        help="sign-off timing folders (mode/corner/setup.rpt, hold.rpt) or single reports")
    options = parser.parse_args()

    # Report files
    reports = []
    for given in options.inputs:
        if not os.path.isdir(given):
            reports.append((os.path.basename(given), given, None))
            continue
        expected = [(f"{mode} {corner}", os.path.join(given, mode, corner, f"{check}.rpt"), check)
                     for mode in MODES for corner in CORNERS for check in CHECKS]
        missing = [path for label, path, check in expected if not os.path.isfile(path)]
        if missing:
            sys.exit("timing_triage: error: missing reports:\n  " + "\n  ".join(missing))
        reports += expected

    # Tables per check
    for label, path, check in reports:
        try:
            paths = read_report(path)
        except ParseError as error:
            sys.exit(f"timing_triage: error: {path}: {error}")
        sections = defaultdict(list)
        for path_info in paths:
            kind = next((name for name, path_type in CHECKS.items() if path_type == path_info["type"]), None)
            if kind is None or (check and kind != check):
                sys.exit(f"timing_triage: error: {path}: path type {path_info['type']} "
                         f"does not fit a {check or 'setup or hold'} report")
            sections[(path_info["corner"], kind)].append(path_info)
        for (corner, kind), members in sorted(sections.items()):
            title = " ".join(word for word in (label, corner, kind) if word)
            print_table(f"{title}: {len(members)} paths from {os.path.relpath(path)}", members)


if __name__ == "__main__":
    main()
