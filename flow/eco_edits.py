#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_edits.py : netlist edits of the ECO on the routed layout
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ===========================================================================
# Readers
# ===========================================================================


def odb_name(verilog_name):
    """A flat Verilog name as the layout database holds it."""
    name = verilog_name.lstrip("\\").strip()
    return name.replace("[", "\\[").replace("]", "\\]")


def read_modules(path, wanted):
    """Cells and ports of the kept modules of a hierarchical netlist."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        if name not in wanted:
            continue
        ports = {}
        for decl in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
            direction, msb, lsb, port = decl.group(1), decl.group(3), decl.group(4), decl.group(5)
            if msb is None:
                ports[port] = direction
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{port}[{bit}]"] = direction
        cells = []
        for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            master, instance, pins = cell.group(1), cell.group(2), cell.group(3)
            if master in ("input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
                connections[pin.group(1)] = pin.group(2).strip()
            cells.append((master, instance.lstrip("\\").strip(), connections))
        assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
        modules[name] = {"ports": ports, "cells": cells, "assigns": assigns}
    missing = set(wanted) - set(modules)
    if missing:
        sys.exit(f"eco_edits: modules not in {path}: {' '.join(sorted(missing))}")
    return modules


def read_def(path):
    """Placed instances and net connections of a DEF."""
    instances = {}
    nets = {}
    section = None
    statement = ""
    dbu = 1000
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "components":
                name, master = words[1], words[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                x, y = (int(place.group(2)), int(place.group(3))) if place else (None, None)
                instances[name] = {"master": master, "x": x, "y": y}
            else:
                name = words[1]
                head = " ".join(words[2:]).split(" + ")[0]
                nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return instances, nets, dbu


def read_chains(path):
    """The chain report: index, clock, length, first and last flop."""
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                           "first": words[5], "last": words[7]})
    return chains


# ===========================================================================
# Edits
# ===========================================================================


class Edits:

    def __init__(self, instances, nets, dbu):
        self.instances = instances
        self.nets = nets
        self.dbu = dbu
        self.pins = defaultdict(dict)
        for net, terms in nets.items():
            for instance, pin in terms:
                self.pins[instance][pin] = net
        self.new_cells = []
        self.new_nets = []
        self.connects = []
        self.disconnects = []
        self.changed = set()
        self.hints = {}
        self.lines = []

    # lookups in the start layout
    def register(self, name):
        prefix = odb_name(name) + "$"
        found = [inst for inst in self.instances if inst.startswith(prefix)]
        if len(found) != 1:
            sys.exit(f"eco_edits: register {name}: {len(found)} instances in the start layout")
        return found[0]

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                continue
            if pin in ("Y", "QN", "GCLK", "CON", "SN"):
                return (instance, pin)
        return None

    def loads(self, net):
        driver = self.driver(net)
        return [term for term in self.nets.get(net, []) if term != driver]

    def place(self, instance):
        entry = self.instances.get(instance)
        if entry is None or entry["x"] is None:
            return None
        return (entry["x"], entry["y"])

    # true value of a register: the output of an inverter on its QN, or a new one
    def register_value(self, name, inverter_name):
        instance = self.register(name)
        qn = self.pins[instance]["QN"]
        for load, pin in self.loads(qn):
            if load != "PIN" and self.instances[load]["master"].startswith("INVx") and pin == "A":
                return self.pins[load]["Y"], None
        self.new_cell(inverter_name, "INVx1_ASAP7_75t_L")
        net = inverter_name + "_value"
        self.new_net(net)
        self.connect(inverter_name, "A", qn)
        self.connect(inverter_name, "Y", net)
        return net, inverter_name

    # recorders
    def new_cell(self, name, master):
        self.new_cells.append((name, master))

    def new_net(self, name):
        self.new_nets.append(name)
        self.changed.add(name)

    def connect(self, instance, pin, net):
        self.connects.append((instance, pin, net))
        self.changed.add(net)

    def disconnect(self, instance, pin):
        net = self.pins[instance][pin]
        self.disconnects.append((instance, pin))
        self.changed.add(net)
        return net


# ===========================================================================
# Main
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description="netlist edits of the ECO")
    parser.add_argument("--modules", required=True, help="hierarchical netlist of the patched synthesis")
    parser.add_argument("--hookup", required=True, help="table of the kept modules' ports")
    parser.add_argument("--def", dest="def_file", required=True, help="routed start DEF")
    parser.add_argument("--chains", required=True, help="chain report of the start layout")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--tcl", required=True, help="edits, sourced by the placement step")
    parser.add_argument("--chains-out", required=True, help="chain report of the ECO")
    parser.add_argument("--summary", required=True, help="new cells, hints and changed nets")
    args = parser.parse_args()

    # hook-up table: instance path, port, kind, object
    hookup = []
    for line in open(args.hookup):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"eco_edits: unreadable hook-up line: {line.rstrip()}")
        hookup.append(words)
    paths = {}
    for path, module in [(words[0], words[3]) for words in hookup if words[2] == "module"]:
        paths[path] = module
    modules = read_modules(args.modules, set(paths.values()))

    instances, nets, dbu = read_def(args.def_file)
    edits = Edits(instances, nets, dbu)
    print(f"start layout: {len(instances)} instances, {len(nets)} nets")

    # ports of each kept module to nets of the start layout
    port_nets = {}
    shared = {}
    clock_ports = set()
    for path, port, kind, target in hookup:
        if kind == "module":
            continue
        if path not in paths:
            sys.exit(f"eco_edits: {path} is not a kept module in the hook-up table")
        ports = modules[paths[path]]["ports"]
        if port not in ports:
            print(f"note: {path} has no port {port} after synthesis")
            continue
        key = (path, port)
        if kind == "value":
            plain = re.sub(r"\[(\d+)\]", r"_\1", port)
            net, inverter = edits.register_value(target, f"{path}.{plain}_inv")
            port_nets[key] = net
        elif kind == "enable":
            gate = odb_name(target) + ".u_icg"
            if gate not in instances:
                sys.exit(f"eco_edits: no clock gate {gate}")
            port_nets[key] = edits.pins[gate]["ENA"]
        elif kind == "d_input":
            port_nets[key] = edits.pins[edits.register(target)]["D"]
        elif kind == "d_pin":
            register = edits.register(target)
            edits.disconnect(register, "D")
            net = f"{path}.{odb_name(port)}"
            edits.new_net(net)
            edits.connect(register, "D", net)
            port_nets[key] = net
        elif kind == "shared":
            if target not in shared:
                shared[target] = f"{path}.{odb_name(port)}"
                edits.new_net(shared[target])
            port_nets[key] = shared[target]
        elif kind == "leaf":
            port_nets[key] = edits.pins[edits.register(target)]["CLK"]
            clock_ports.add(key)
        else:
            sys.exit(f"eco_edits: unknown hook-up kind {kind}")
        # every existing net that gains a load is rerouted
        if port_nets[key] in nets:
            edits.changed.add(port_nets[key])

    # a port of a kept module left out of the table is an error
    for path, module in paths.items():
        for port in modules[module]["ports"]:
            if (path, port) not in port_nets:
                sys.exit(f"eco_edits: {path}.{port} has no entry in the hook-up table")

    # -----------------------------------------------------------------------
    # Cells and nets of the kept modules
    # -----------------------------------------------------------------------

    new_flops = defaultdict(list)
    for path, module in paths.items():
        local = {port: port_nets[(path, port)] for port in modules[module]["ports"]}
        for left, right in modules[module]["assigns"]:
            sys.exit(f"eco_edits: {module} has an assign ({left} = {right}), which the edits do not take")
        for master, name, connections in modules[module]["cells"]:
            instance = f"{path}.{odb_name(name)}"
            is_flop = master.startswith("DFF")
            edits.new_cell(instance, args.scan_flop if is_flop else master)
            for pin, signal in connections.items():
                signal = signal.lstrip("\\").strip()
                if signal not in local:
                    net = f"{path}.{odb_name(signal)}"
                    edits.new_net(net)
                    local[signal] = net
                edits.connect(instance, pin, local[signal])
            if is_flop:
                clock = local[connections["CLK"].lstrip("\\").strip()]
                if not any(port_nets[key] == clock for key in clock_ports):
                    sys.exit(f"eco_edits: {instance} is clocked by {clock}, which is no leaf of the table")
                new_flops[clock].append(instance)

    # -----------------------------------------------------------------------
    # Scan: the new flops of each leaf go after a flop of that leaf
    # -----------------------------------------------------------------------

    def previous_stage(flop):
        net = edits.pins[flop].get("SI")
        while net is not None:
            driver = edits.driver(net)
            if driver is None:
                return None, net
            instance, pin = driver
            if pin == "QN" and instances[instance]["master"].startswith("SDF"):
                return instance, net
            net = edits.pins[instance].get("A")
        return None, None

    followers = {}
    links = {}
    for flop in instances:
        if instances[flop]["master"].startswith("SDF"):
            before, net = previous_stage(flop)
            if before is not None:
                followers[before] = flop
                links[flop] = net
    chains = read_chains(args.chains)
    by_last = {entry["last"]: entry for entry in chains}
    added = defaultdict(int)
    placements = []
    scan_nets = set()

    def flop_order(name):
        return [int(n) for n in re.findall(r"\d+", name)]

    for clock in sorted(new_flops):
        sinks = sorted(inst for inst, pin in edits.loads(clock)
                       if pin == "CLK" and instances[inst]["master"].startswith("SDF"))
        # prefer a link that stays on the leaf, so both new links stay on it
        pairs = [(flop, followers[flop]) for flop in sinks if flop in followers]
        same = [pair for pair in pairs if pair[1] in sinks]
        if not pairs:
            sys.exit(f"eco_edits: no flop of {clock} has a follower in a chain")
        anchor, follower = (same or pairs)[0]
        stage = anchor
        while stage in followers:
            stage = followers[stage]
        if stage not in by_last:
            sys.exit(f"eco_edits: the chain that ends on {stage} is not in {args.chains}")
        chain = by_last[stage]
        scan_en = edits.pins[anchor]["SE"]
        edits.changed.add(scan_en)
        scan_nets.add(scan_en)
        link = links[follower]
        edits.disconnect(follower, "SI")
        previous = link
        for flop in sorted(new_flops[clock], key=flop_order):
            edits.connect(flop, "SE", scan_en)
            edits.connect(flop, "SI", previous)
            previous = [net for inst, pin, net in edits.connects if inst == flop and pin == "QN"][0]
        edits.connect(follower, "SI", previous)
        added[chain["index"]] += len(new_flops[clock])
        placements.append((clock, chain["index"], anchor, follower, len(new_flops[clock]),
                           "same leaf" if follower in sinks else "follower on another leaf"))
        print(f"scan: {len(new_flops[clock])} flops of {clock} go into chain {chain['index']} "
              f"after {anchor}, before {follower} ({placements[-1][5]})")

    # -----------------------------------------------------------------------
    # Location hints: the mean of the cells on each net, a few rounds
    # -----------------------------------------------------------------------

    members = defaultdict(list)
    for instance, pin, net in edits.connects:
        members[net].append(instance)
    # Lists in the order of the edits, so that the hints repeat exactly
    new_names = [name for name, _ in edits.new_cells]
    new_set = set(new_names)
    fixed = {}
    for net, cells in members.items():
        for instance in cells:
            if instance not in new_set:
                fixed[instance] = edits.place(instance)
    for net in sorted(edits.changed):
        if net in nets and net not in new_flops and net not in scan_nets:
            source = edits.driver(net)
            if source:
                members[net].append(source[0])
                fixed[source[0]] = edits.place(source[0])
    for clock, flops in new_flops.items():
        driver = edits.driver(clock)[0]
        fixed[driver] = edits.place(driver)
        members[f"{clock}:hint"] = flops + [driver]
    for net in list(members):
        members[net] = [cell for cell in members[net] if cell in new_set or fixed.get(cell)]
    hint = {name: None for name in new_names}
    for _ in range(30):
        for name in new_names:
            points = []
            for net, cells in members.items():
                if name not in cells or (net in new_flops):
                    continue
                for other in cells:
                    if other == name:
                        continue
                    point = fixed.get(other) or hint.get(other)
                    if point:
                        points.append(point)
            if points:
                hint[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in new_names:
        if hint[name] is None:
            sys.exit(f"eco_edits: no location for {name}")

    # -----------------------------------------------------------------------
    # Outputs
    # -----------------------------------------------------------------------

    def tcl(name):
        return "{" + name + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco_edits.py from the patched synthesis and the start DEF\n\n")
        out.write("set eco_block [ord::get_db_block]\n")
        out.write("set ::eco_new_insts {}\nset ::eco_changed_nets {}\n\n")
        out.write("proc eco_net {name} {\n  set net [$::eco_block findNet $name]\n"
                  "  if {$net eq \"NULL\"} { error \"ECO: no net $name\" }\n  return $net\n}\n\n")
        out.write("proc eco_inst {name} {\n  set inst [$::eco_block findInst $name]\n"
                  "  if {$inst eq \"NULL\"} { error \"ECO: no instance $name\" }\n  return $inst\n}\n\n")
        out.write("# New nets\n")
        for net in edits.new_nets:
            out.write(f"odb::dbNet_create $eco_block {tcl(net)}\n")
        out.write("\n# New cells at their hints\n")
        for name, master in edits.new_cells:
            x, y = hint[name]
            out.write(f"set inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster {master}] {tcl(name)}]\n")
            out.write(f"$inst setLocation {int(x)} {int(y)}\n$inst setPlacementStatus PLACED\n")
            out.write(f"lappend ::eco_new_insts {tcl(name)}\n")
        out.write("\n# Pins taken off their release 1.0 nets\n")
        for instance, pin in edits.disconnects:
            out.write(f"[[eco_inst {tcl(instance)}] findITerm {pin}] disconnect\n")
        out.write("\n# Connections\n")
        for instance, pin, net in edits.connects:
            out.write(f"[[eco_inst {tcl(instance)}] findITerm {pin}] connect [eco_net {tcl(net)}]\n")
        out.write("\n# Nets whose wiring is made again\n")
        for net in sorted(edits.changed):
            out.write(f"lappend ::eco_changed_nets {tcl(net)}\n")

    with open(args.chains_out, "w") as out:
        for entry in chains:
            length = entry["length"] + added[entry["index"]]
            out.write(f"chain {entry['index']:2d}  {entry['clock']:<5s} {length:5d} flops  "
                      f"{entry['first']} .. {entry['last']}\n")

    flop_count = sum(len(flops) for flops in new_flops.values())
    with open(args.summary, "w") as out:
        for clock, chain, anchor, follower, count, kind in placements:
            out.write(f"scan\t{clock}\tchain {chain}\t{count} flops\tafter {anchor}\tbefore {follower}\t{kind}\n")
        out.write(f"cells_added\t{len(edits.new_cells)}\nflops_added\t{flop_count}\n"
                  f"nets_added\t{len(edits.new_nets)}\nnets_changed\t{len(edits.changed)}\n")
        for name, master in edits.new_cells:
            x, y = hint[name]
            out.write(f"cell\t{name}\t{master}\t{x / dbu:.3f}\t{y / dbu:.3f}\n")
        for net in sorted(edits.changed):
            out.write(f"net\t{net}\t{'new' if net in edits.new_nets else 'existing'}\n")
    print(f"{len(edits.new_cells)} cells ({flop_count} flops), {len(edits.new_nets)} new nets, "
          f"{len(edits.changed)} nets to route")


if __name__ == "__main__":
    main()
