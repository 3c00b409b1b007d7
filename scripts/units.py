# ---------------------------------------------------------------------------
# units.py : the unit of every placed cell, from names and connections
# ---------------------------------------------------------------------------
"""Unit of every standard cell of a flat layout.

Registers and the cells that keep a hierarchical name give their unit by
that name's first level. Synthesis names the rest of its logic cells _N_;
these take the unit most of their neighbours have, spreading out from the
named cells. Tree, repair and tap cells, and cells that connect to no named
cell, count as "other"."""

import re
from collections import Counter, defaultdict

ALIASES = {"u_core_reset": "reset", "u_apb_reset": "reset"}
SKIPPED_MASTER = re.compile(r"FILLER|DECAP|FILLCELL", re.IGNORECASE)

# Clock and scan pins join nearly every register and say nothing of a unit
IGNORED_PINS = {"CLK", "GCLK", "SE", "SI"}
FANOUT_LIMIT = 32


def first_level(name):
    """Unit of a hierarchical name, None for a name without hierarchy."""
    found = re.match(r"^([A-Za-z]\w*)(?:\\?\[[^.\/]*?\\?\])?[./]", name)
    if not found:
        return None
    return ALIASES.get(found.group(1), found.group(1))


def assign_units(masters, nets, blocks):
    """masters: instance name to master name; nets: lists of (instance, pin)
    connections, with "PIN" for a port; blocks: the macros' master names.
    Returns the unit of each cell, the count of cells named by synthesis, and
    the count of those that no neighbour placed."""
    unit = {}
    derived = set()
    for name, master in masters.items():
        if SKIPPED_MASTER.search(master) or master in blocks:
            continue
        level = first_level(name)
        if level:
            unit[name] = level
        elif re.fullmatch(r"_\d+_", name):
            derived.add(name)
        else:
            unit[name] = "other"

    neighbours = defaultdict(list)
    for connections in nets:
        members = sorted({cell for cell, pin in connections
                          if cell != "PIN" and pin not in IGNORED_PINS
                          and (cell in derived or unit.get(cell, "other") != "other")})
        if len(members) < 2 or len(members) > FANOUT_LIMIT:
            continue
        for cell in members:
            if cell in derived:
                neighbours[cell].extend(other for other in members if other != cell)

    waiting = sorted(derived)
    while waiting:
        found = {}
        for cell in waiting:
            votes = Counter(unit[other] for other in neighbours[cell] if other in unit)
            if votes:
                found[cell] = min(votes, key=lambda level: (-votes[level], level))
        if not found:
            break
        unit.update(found)
        waiting = [cell for cell in waiting if cell not in found]
    for cell in waiting:
        unit[cell] = "other"
    return unit, len(derived), len(waiting)
