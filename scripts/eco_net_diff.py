#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_net_diff.py : sort the nets that an ECO routed by what changed
# ---------------------------------------------------------------------------
"""Compare each net that the ECO's routing session routed with the same net
in the start DEF, and count the new nets, the nets whose pins changed, the
nets whose wiring changed with the same pins, and the nets that came back
with the same wiring. Every net outside the list must keep its wiring.

Exit status: 0 when the DEFs and the list were read in full and no net
outside the list changed its wiring; 1 otherwise."""

import argparse
import sys


def read_nets(path):
    """Net name -> (connection text, wiring text) of a DEF's NETS section."""
    nets = {}
    inside = False
    name = None
    ended = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                ended = True
                break
            if not inside:
                continue
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = [text]
            elif name is not None:
                nets[name].append(text)
    if not ended:
        sys.exit(f"{path}: no complete NETS section")
    split = {}
    for key, parts in nets.items():
        joined = " ".join(parts)
        cut = joined.find("+ ROUTED")
        if cut < 0:
            split[key] = (joined, "")
        else:
            split[key] = (joined[:cut], joined[cut:])
    return split


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--eco", required=True, help="ECO's final DEF")
    parser.add_argument("--routed", required=True,
                        help="nets routed by the ECO, one a line")
    args = parser.parse_args()

    start = read_nets(args.start)
    eco = read_nets(args.eco)
    with open(args.routed) as handle:
        routed = [line.split()[0] for line in handle if line.strip()]
    if not routed:
        sys.exit(f"{args.routed}: no nets")
    missing = [name for name in routed if name not in eco]
    if missing:
        sys.exit(f"routed nets absent from the ECO's DEF: {' '.join(missing)}")

    listed = set(routed)
    groups = {"new": [], "pins changed": [], "wiring changed": [],
              "wiring as before": []}
    for name in routed:
        if name not in start:
            groups["new"].append(name)
        elif start[name][0] != eco[name][0]:
            groups["pins changed"].append(name)
        elif start[name][1] != eco[name][1]:
            groups["wiring changed"].append(name)
        else:
            groups["wiring as before"].append(name)
    outside = [name for name in eco
               if name in start and name not in listed and start[name] != eco[name]]

    print(f"{len(routed)} nets routed by the ECO")
    for label, names in groups.items():
        shown = " ".join(names) if len(names) <= 10 else ""
        print(f"  {label:18s} {len(names):5d}  {shown}")
    changed = len(routed) - len(groups["wiring as before"])
    print(f"{changed} nets new or with new wiring or pins")
    print(f"{len(outside)} nets outside the list with other wiring or pins")
    if outside:
        print("  " + " ".join(outside[:20]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
