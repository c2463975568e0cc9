#!/usr/bin/env python3
# ============================================================================
# area_classes.py
# Standard-cell count and area of a layout by class
# ============================================================================

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import read_lef_sizes  # noqa: E402

# ----------------------------------------------------------------------------
# Class rules
# ----------------------------------------------------------------------------

# Each cell takes the first class whose rule it meets, in this order
CLASS_ORDER = [
    "antenna", "tie", "flop", "scan", "clock_gate", "clock_tree",
    "hold_sram", "hold_other", "repair", "logic", "rest",
]
CLASS_TITLES = {
    "antenna":    "Antenna diodes",
    "tie":        "Tie cells",
    "flop":       "Flops",
    "scan":       "Scan port buffers and lockups",
    "clock_gate": "Clock gates",
    "clock_tree": "Clock-tree buffers and inverters",
    "hold_sram":  "Hold repair, SRAM inputs",
    "hold_other": "Hold repair, other endpoints",
    "repair":     "Setup and design repair buffers",
    "logic":      "Logic",
    "rest":       "Rest",
}

ANTENNA    = re.compile(r"^sg13g2_antenna")
TIE        = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP       = re.compile(r"^sg13g2_s?df")
SCAN_FLOP  = re.compile(r"^sg13g2_sdf")
LATCH      = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER     = re.compile(r"^sg13g2_(buf|inv)_")
DELAY      = re.compile(r"^sg13g2_dlygate")

# Instance names of the repairs. The hold repair names its cells holdN. The
# design repair, the setup repair and the port buffering name theirs by
# move. The scan stitch names the chains' port buffers.
HOLD_NAME   = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|fanout|wire|input|output)\d+$")
SCAN_NAME   = re.compile(r"^scan_(in|out)_buffer_\d+$")
SYNTH_NAME  = re.compile(r"^_\d+_$")
REMAP_NAME  = re.compile(r"^remap\d+$")

CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "GATE_CLK"}


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    """Unit of a hierarchical instance name: its first level, or the first
    two where the first is a generate block (g_group[0].u_group)"""
    parts = re.split(r"\.(?![^\[]*\])", plain(name))
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_cells(path):
    instances = {}
    pins = defaultdict(list)
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "I" and len(fields) == 5:
            if fields[1] in instances:
                sys.exit(f"area_classes: {path}:{number} repeats instance {fields[1]}")
            instances[fields[1]] = {"master": fields[2], "x": float(fields[3]), "y": float(fields[4])}
        elif fields[0] == "P" and len(fields) == 7:
            pins[fields[1]].append((fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
        elif fields[0] == "B" and len(fields) == 4:
            ports[fields[1]] = (fields[2], fields[3])
        else:
            sys.exit(f"area_classes: unparsed line {path}:{number}: {line[:80]}")
    if not instances:
        sys.exit(f"area_classes: no instances in {path}")
    for name in pins:
        if name not in instances:
            sys.exit(f"area_classes: pins of unknown instance {name} in {path}")
    return instances, pins, ports


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, argument, body text, children)"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    opener = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    root = ["root", "", [], 0]
    stack = [root]
    position = 0
    while True:
        match = opener.search(text, position)
        close = text.find("}", position)
        if close < 0 and not match:
            break
        if match and (close < 0 or match.start() < close):
            group = [match.group(1), match.group(2).strip().strip('"'), [], match.end()]
            stack[-1][2].append(group)
            stack.append(group)
            position = match.end()
        else:
            if len(stack) == 1:
                sys.exit("area_classes: unbalanced braces in Liberty")
            group = stack.pop()
            group.append(text[group[3]:close])
            position = close + 1
    if len(stack) != 1:
        sys.exit("area_classes: unbalanced braces in Liberty")
    return root


def sram_hold(path):
    """Hold constraint range per input pin or bus of a macro's Liberty (ns)"""
    root = liberty_groups(Path(path).read_text())
    result = {}

    def walk(group, owner):
        kind, argument, children = group[0], group[1], group[2]
        if kind in ("pin", "bus") and owner is None:
            owner = re.sub(r"\[.*", "", argument)
        if kind == "timing" and owner:
            body = group[4]
            kind_match = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
            if kind_match and kind_match.group(1).startswith("hold"):
                values = []
                for table in children:
                    if table[0] in ("rise_constraint", "fall_constraint"):
                        for block in re.findall(r"values\s*\((.*?)\)\s*;", table[4], re.S):
                            values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", block)]
                if not values:
                    sys.exit(f"area_classes: hold timing of {owner} without values in {path}")
                low, high = result.get(owner, (math.inf, -math.inf))
                result[owner] = (min(low, min(values)), max(high, max(values)))
        for child in children:
            walk(child, owner)

    walk(root, None)
    if not result:
        sys.exit(f"area_classes: no hold constraints in {path}")
    return result


def read_timing(path):
    """SRAM pin table of area_classes.tcl, with the delay of each cell on the
    worst path"""
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "pin\tkind\tcheck\tslack_ns\tmargin_ns\tarrival_ns\tclock_ns\tcells":
        sys.exit(f"area_classes: {path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            sys.exit(f"area_classes: unparsed line in {path}: {line[:80]}")
        values = [None if value == "none" else float(value) for value in fields[3:7]]
        delays = {}
        if fields[7] != "-":
            for item in fields[7].split(","):
                inst, delay = item.rsplit(":", 1)
                delays[inst] = delays.get(inst, 0.0) + float(delay)
        row = dict(zip(["slack", "margin", "arrival", "clock"], values))
        row.update(kind=fields[1], check=fields[2], delays=delays)
        table[plain(fields[0])] = row
    if not table:
        sys.exit(f"area_classes: no pins in {path}")
    return table


def read_slack(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "inst\tslack_ns":
        sys.exit(f"area_classes: {path} has no header")
    slack = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"area_classes: unparsed line in {path}: {line[:80]}")
        slack[fields[0]] = None if fields[1] == "none" else float(fields[1])
    return slack


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, pins, ports):
        self.instances = instances
        self.pins = pins
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_nets = {}
        for inst, entries in pins.items():
            for pin, direction, net, x, y in entries:
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin, x, y))
        for port, (direction, net) in ports.items():
            self.port_nets[port] = (direction, net)
            if direction == "INPUT":
                self.drivers.setdefault(net, (None, port))
            else:
                self.loads[net].append((None, port, 0.0, 0.0))

    def master(self, inst):
        return self.instances[inst]["master"]

    def outputs(self, inst):
        return [net for pin, direction, net, x, y in self.pins.get(inst, []) if direction == "OUTPUT"]

    def inputs(self, inst):
        return [(pin, net) for pin, direction, net, x, y in self.pins.get(inst, []) if direction != "OUTPUT"]


def is_buffer(master):
    return bool(BUFFER.match(master) or DELAY.match(master))


def clock_network(netlist, clock_ports):
    """Buffers and inverters reached from the clock ports through buffers,
    inverters and clock gates, and the gates passed"""
    tree, gates, stray = set(), set(), Counter()
    seen = set()
    queue = [netlist.port_nets[port][1] for port in clock_ports if port in netlist.port_nets]
    if not queue:
        sys.exit(f"area_classes: no clock port among {' '.join(clock_ports)}")
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin, x, y in netlist.loads.get(net, []):
            if inst is None:
                continue
            master = netlist.master(inst)
            if BUFFER.match(master):
                tree.add(inst)
                queue += netlist.outputs(inst)
            elif CLOCK_GATE.match(master) and pin in CLOCK_PINS:
                gates.add(inst)
                queue += netlist.outputs(inst)
            elif pin not in CLOCK_PINS:
                stray[master] += 1
    return tree, gates, stray


def scan_trees(netlist, scan_inputs, scan_outputs):
    """Buffers and inverters fed by a scan input alone, and those that feed
    a scan output alone, each with its port"""
    cells = {}
    for port, (direction, net) in sorted(netlist.port_nets.items()):
        if direction != "INPUT" or not any(fnmatch.fnmatch(port, pattern) for pattern in scan_inputs):
            continue
        queue, seen = [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin, x, y in netlist.loads.get(current, []):
                if inst is not None and is_buffer(netlist.master(inst)):
                    cells.setdefault(inst, port)
                    queue += netlist.outputs(inst)
    for port, (direction, net) in sorted(netlist.port_nets.items()):
        if direction == "INPUT" or not any(fnmatch.fnmatch(port, pattern) for pattern in scan_outputs):
            continue
        while net in netlist.drivers:
            inst, pin = netlist.drivers[net]
            if inst is None or not is_buffer(netlist.master(inst)) or inst in cells:
                break
            if len(netlist.loads.get(net, [])) != 1:
                break
            cells[inst] = port
            net = netlist.inputs(inst)[0][1]
    return cells


def source_flop(netlist, inst):
    """Flop behind a buffer chain, or None"""
    while inst is not None and is_buffer(netlist.master(inst)):
        inputs = netlist.inputs(inst)
        if not inputs:
            return None
        inst = netlist.drivers.get(inputs[0][1], (None, None))[0]
    if inst is not None and FLOP.match(netlist.master(inst)):
        return inst
    return None


def clock_net_of(netlist, inst):
    if inst is None:
        return None
    for pin, net in netlist.inputs(inst):
        if pin in CLOCK_PINS:
            return net
    return None


def sram_chains(netlist, srams, hold_cells, tie_cells):
    """Hold cells in the buffer chain behind each SRAM input pin"""
    per_pin = {}
    for sram in srams:
        for pin, direction, net, x, y in netlist.pins.get(sram, []):
            if direction == "OUTPUT" or pin in CLOCK_PINS:
                continue
            chain = []
            current = net
            tied = False
            while current in netlist.drivers:
                inst, driver_pin = netlist.drivers[current]
                if inst is None:
                    break
                if inst in tie_cells:
                    tied = True
                    break
                if not is_buffer(netlist.master(inst)):
                    break
                if inst in hold_cells:
                    chain.append(inst)
                current = netlist.inputs(inst)[0][1]
            if not tied:
                per_pin[f"{plain(sram)}/{pin}"] = chain
    return per_pin


def logic_units(netlist, logic, flop_units, sram_units):
    """Unit of each logic cell by majority of its loads, voted back from
    the flops and SRAMs; cells whose loads carry no unit take the majority
    of their drivers"""
    label = {}
    pending = {}
    users = defaultdict(list)
    for inst in logic:
        count = 0
        for net in netlist.outputs(inst):
            for load, pin, x, y in netlist.loads.get(net, []):
                if load in logic:
                    count += 1
                    users[load].append(inst)
        pending[inst] = count
    ready = [inst for inst, count in pending.items() if count == 0]

    def vote(inst):
        votes = Counter()
        for net in netlist.outputs(inst):
            for load, pin, x, y in netlist.loads.get(net, []):
                if load is None:
                    continue
                unit = label.get(load) or flop_units.get(load) or sram_units.get(load)
                if unit:
                    votes[unit] += 1
        return votes

    while ready:
        inst = ready.pop()
        votes = vote(inst)
        if votes:
            label[inst] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        for driver in users.get(inst, []):
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    looped = [inst for inst, count in pending.items() if count > 0]

    # Cells behind the ports alone, voted forward from their drivers
    for _ in range(50):
        changed = False
        for inst in logic:
            if inst in label:
                continue
            votes = Counter()
            for pin, net in netlist.inputs(inst):
                driver = netlist.drivers.get(net, (None, None))[0]
                unit = label.get(driver) or flop_units.get(driver) or sram_units.get(driver)
                if unit:
                    votes[unit] += 1
            if votes:
                label[inst] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                changed = True
        if not changed:
            break
    return label, looped


# ----------------------------------------------------------------------------
# Ties and buffer chains
# ----------------------------------------------------------------------------

def tie_sharing(netlist, ties, fanout, distance):
    """Ties that can go when every load of theirs moves to another tie of
    the same kind within the distance (Manhattan, pin to pin) that has room
    under the fanout limit. Ties with fewest loads go first, and a tie that
    has taken loads stays."""
    entries = {}
    for inst in ties:
        output = [entry for entry in netlist.pins[inst] if entry[1] == "OUTPUT"]
        if len(output) != 1:
            sys.exit(f"area_classes: tie {inst} has {len(output)} outputs")
        pin, direction, net, x, y = output[0]
        loads = [(lx, ly) for load, load_pin, lx, ly in netlist.loads.get(net, []) if load is not None]
        entries[inst] = {"kind": netlist.master(inst), "x": x, "y": y, "loads": loads}
    loads_per_tie = Counter(len(entry["loads"]) for entry in entries.values())
    distances = sorted(abs(lx - entry["x"]) + abs(ly - entry["y"])
                       for entry in entries.values() for lx, ly in entry["loads"])

    grid = defaultdict(list)
    for inst, entry in entries.items():
        grid[(entry["kind"], math.floor(entry["x"] / distance), math.floor(entry["y"] / distance))].append(inst)
    room = {inst: fanout - len(entry["loads"]) for inst, entry in entries.items()}
    removed, receivers = set(), set()
    for inst in sorted(entries, key=lambda name: (len(entries[name]["loads"]), name)):
        entry = entries[inst]
        if inst in receivers or len(entry["loads"]) >= fanout:
            continue
        taken = Counter()
        placed = True
        for lx, ly in entry["loads"]:
            column, row = math.floor(lx / distance), math.floor(ly / distance)
            best = None
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for other in grid.get((entry["kind"], column + dx, row + dy), []):
                        if other == inst or other in removed or room[other] - taken[other] <= 0:
                            continue
                        gap = abs(lx - entries[other]["x"]) + abs(ly - entries[other]["y"])
                        if gap <= distance and (best is None or (gap, other) < best):
                            best = (gap, other)
            if best is None:
                placed = False
                break
            taken[best[1]] += 1
        if placed:
            removed.add(inst)
            for other, count in taken.items():
                room[other] -= count
                receivers.add(other)
    return loads_per_tie, removed, distances


def buffer_chains(netlist, members, minimum):
    """Trees of buffers in which every buffer but the last drives buffers
    alone, with the depth of each tree from its root"""
    edges = {}
    for inst in members:
        loads = [load for net in netlist.outputs(inst) for load, pin, x, y in netlist.loads.get(net, [])]
        if loads and all(load in members for load in loads):
            edges[inst] = loads
    fed = {load for loads in edges.values() for load in loads}
    chains = []
    for root in members:
        if root in fed or root not in edges:
            continue
        cells, depth, frontier = {root}, 1, [root]
        while frontier:
            following = [load for inst in frontier for load in edges.get(inst, [])]
            if not following:
                break
            depth += 1
            cells.update(following)
            frontier = following
        if depth >= minimum:
            interior = {inst for inst in cells if inst != root and inst in edges}
            chains.append({"root": root, "depth": depth, "cells": cells, "interior": interior})
    return chains


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def classify(args):
    sizes = read_lef_sizes(args.lef)
    instances, pins, ports = read_cells(args.cells)
    netlist = Netlist(instances, pins, ports)

    area = {}
    excluded = Counter()
    srams = []
    for name, entry in instances.items():
        master = entry["master"]
        if master not in sizes:
            sys.exit(f"area_classes: no LEF size for {master} ({name})")
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            srams.append(name)
        elif any(fnmatch.fnmatch(master, pattern) for pattern in args.exclude):
            excluded[master] += width * height
        else:
            area[name] = width * height
    cells = set(area)

    flop_units = {}
    for name in cells:
        if FLOP.match(instances[name]["master"]):
            flop_units[name] = unit_of(name) or "top"
    sram_units = {name: unit_of(name) or "top" for name in srams}

    tree, gates, stray = clock_network(netlist, args.clock_ports)
    scan_buffers = scan_trees(netlist, args.scan_inputs, args.scan_outputs)
    hold_cells = {name for name in cells
                  if HOLD_NAME.match(plain(name)) or DELAY.match(instances[name]["master"])}
    tie_cells = {name for name in cells if TIE.match(instances[name]["master"])}
    per_pin = sram_chains(netlist, srams, hold_cells, tie_cells)
    sram_hold_cells = {inst for chain in per_pin.values() for inst in chain}

    klass = {}
    group = {}
    for name in cells:
        master = instances[name]["master"]
        short = plain(name)
        if ANTENNA.match(master):
            klass[name] = "antenna"
        elif name in tie_cells:
            klass[name] = "tie"
            group[name] = master.replace("sg13g2_", "")
        elif FLOP.match(master):
            klass[name] = "flop"
            group[name] = ("scan " if SCAN_FLOP.match(master) else "non-scan ") + flop_units[name]
        elif LATCH.match(master) or SCAN_NAME.match(short) or (name in scan_buffers and name not in hold_cells):
            klass[name] = "scan"
            if LATCH.match(master):
                group[name] = "lockup latches"
            else:
                port = scan_buffers.get(name, "scan_in" if "_in_" in short else "scan_out")
                group[name] = "buffers of " + re.sub(r"(\[\d+\]|\d+)$", "", port)
        elif CLOCK_GATE.match(master):
            klass[name] = "clock_gate"
        elif name in tree:
            klass[name] = "clock_tree"
        elif name in sram_hold_cells:
            klass[name] = "hold_sram"
            group[name] = master.replace("sg13g2_", "")
        elif name in hold_cells:
            klass[name] = "hold_other"
        elif BUFFER.match(master) and REPAIR_NAME.match(short):
            klass[name] = "repair"
            group[name] = re.sub(r"\d+$", "", short)
        elif not BUFFER.match(master) or SYNTH_NAME.match(short) or REMAP_NAME.match(short):
            klass[name] = "logic"
        else:
            klass[name] = "rest"

    logic = {name for name, value in klass.items() if value == "logic"}
    units, looped = logic_units(netlist, logic, flop_units, sram_units)
    for name in logic:
        group[name] = units.get(name, "no unit")

    # Hold cells off the SRAMs by the first pin past their buffers
    for name in [inst for inst, value in klass.items() if value == "hold_other"]:
        ends = Counter()
        queue, seen = list(netlist.outputs(name)), set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin, x, y in netlist.loads.get(net, []):
                if load is None:
                    ends["output port"] += 1
                elif is_buffer(netlist.master(load)):
                    queue += netlist.outputs(load)
                elif FLOP.match(netlist.master(load)) and pin == "SCD":
                    launch = clock_net_of(netlist, source_flop(netlist, name))
                    same = launch is not None and launch == clock_net_of(netlist, load)
                    ends["flop SCD, " + ("same clock net" if same else "other clock net")] += 1
                elif FLOP.match(netlist.master(load)):
                    ends[f"flop {pin}"] += 1
                else:
                    ends["logic"] += 1
        group[name] = sorted(ends.items(), key=lambda item: (-item[1], item[0]))[0][0] if ends else "no load"

    # Clock gates by the unit of the flops they clock
    for gate in gates:
        if gate not in cells:
            continue
        votes = Counter()
        queue, seen = list(netlist.outputs(gate)), set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin, x, y in netlist.loads.get(net, []):
                if load in flop_units:
                    votes[flop_units[load]] += 1
                elif load in sram_units:
                    votes[sram_units[load]] += 1
                elif load in tree or load in gates:
                    queue += netlist.outputs(load)
        group[gate] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else "no flops"

    return {
        "instances": instances, "netlist": netlist, "area": area, "excluded": excluded,
        "srams": srams, "klass": klass, "group": group, "tree": tree, "gates": gates,
        "stray": stray, "per_pin": per_pin, "looped": looped, "sizes": sizes,
        "hold_cells": hold_cells, "tie_cells": tie_cells,
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def summarise(args, result):
    area, klass, group = result["area"], result["klass"], result["group"]
    instances, netlist = result["instances"], result["netlist"]
    total = sum(area.values())

    classes = {}
    for name in CLASS_ORDER:
        members = [inst for inst, value in klass.items() if value == name]
        groups = defaultdict(lambda: [0, 0.0])
        for inst in members:
            if inst in group:
                groups[group[inst]][0] += 1
                groups[group[inst]][1] += area[inst]
        classes[name] = {
            "title": CLASS_TITLES[name],
            "cells": len(members),
            "area_um2": round(sum(area[inst] for inst in members), 3),
            "groups": {key: {"cells": value[0], "area_um2": round(value[1], 3)}
                       for key, value in sorted(groups.items())},
        }
    class_sum = sum(entry["area_um2"] for entry in classes.values())
    class_cells = sum(entry["cells"] for entry in classes.values())

    # Ties
    ties = sorted(result["tie_cells"])
    loads_per_tie, removable, distances = tie_sharing(netlist, ties, args.tie_fanout, args.tie_distance)
    tie_area = sum(area[inst] for inst in ties)

    # SRAM inputs
    per_pin = result["per_pin"]
    hold_limits = sram_hold(args.sram_liberty) if args.sram_liberty else {}
    hold_names = {plain(inst) for inst in result["hold_cells"]}
    tables = {}
    for spec in args.sram_timing:
        corner, check, path = spec.split(":", 2)
        tables[(corner, check)] = read_timing(path)

    def bus_of(pin):
        return re.sub(r"\[.*", "", pin.split("/")[-1])

    sram_pins = {}
    for bus in sorted({bus_of(pin) for pin in per_pin}):
        counts = [len(chain) for pin, chain in per_pin.items() if bus_of(pin) == bus]
        entry = {
            "pins": len(counts),
            "delay_cells": sum(counts),
            "per_pin_mean": round(sum(counts) / len(counts), 2),
            "per_pin_max": max(counts),
            "pins_without": sum(1 for count in counts if count == 0),
        }
        if bus in hold_limits:
            entry["liberty_hold_ns"] = [round(value, 4) for value in hold_limits[bus]]
        for (corner, check), table in sorted(tables.items()):
            rows = [table[pin] for pin in per_pin if bus_of(pin) == bus and pin in table]
            if check == "min" and rows:
                entry[f"hold_time_{corner}_ns"] = [min(row["margin"] for row in rows),
                                                     max(row["margin"] for row in rows)]
        sram_pins[bus] = entry

    # Earlier SRAM clock in place of the delay cells: for each SRAM input the
    # hold slack without the delay cells of its worst path, and the shift of
    # the SRAM's clock that restores the flow's hold margin
    missing = []
    srams = defaultdict(lambda: {"cells": set()})
    for pin, chain in per_pin.items():
        sram = pin.rsplit("/", 1)[0]
        srams[sram]["cells"].update(chain)
        for (corner, check), table in tables.items():
            row = table.get(pin)
            if check == "min":
                if not row or row["slack"] is None:
                    missing.append(f"{pin} ({corner} {check})")
                    continue
                chain_delay = sum(delay for inst, delay in row["delays"].items() if inst in hold_names)
                natural = row["slack"] - chain_delay
                need = max(0.0, args.hold_margin - natural)
                key = f"shift_{corner}_ns"
                srams[sram][key] = max(srams[sram].get(key, 0.0), need)
                key = f"hold_slack_{corner}_ns"
                srams[sram][key] = min(srams[sram].get(key, math.inf), row["slack"])
                key = f"chain_delay_{corner}_max_ns"
                srams[sram][key] = max(srams[sram].get(key, 0.0), chain_delay)
            elif row and row["slack"] is not None:
                key = f"setup_slack_inputs_{corner}_ns"
                srams[sram][key] = min(srams[sram].get(key, math.inf), row["slack"])
    for (corner, check), table in tables.items():
        for pin, row in table.items():
            if row["kind"] != "output" or row["slack"] is None:
                continue
            sram = pin.rsplit("/", 1)[0]
            key = f"{'hold' if check == 'min' else 'setup'}_slack_outputs_{corner}_ns"
            srams[sram][key] = min(srams[sram].get(key, math.inf), row["slack"])

    # A delay cell that also drives a load off the SRAM's chain stays
    sram_cells = {inst for chain in per_pin.values() for inst in chain}
    shared = set()
    for inst in sram_cells:
        for net in netlist.outputs(inst):
            for load, pin, x, y in netlist.loads.get(net, []):
                if load is not None and load not in result["srams"] and not is_buffer(netlist.master(load)):
                    shared.add(inst)
    early = {}
    for sram, entry in sorted(srams.items()):
        cells = entry.pop("cells")
        figures = {key: round(value, 4) for key, value in entry.items()}
        fits = bool(tables)
        for key, value in entry.items():
            if key.startswith("shift_"):
                corner = key[len("shift_"):-len("_ns")]
                if entry.get(f"hold_slack_outputs_{corner}_ns", -math.inf) < value:
                    fits = False
                if corner in args.setup_corners and entry.get(f"setup_slack_inputs_{corner}_ns", -math.inf) < value:
                    fits = False
        kept = cells & shared
        figures["delay_cells"] = len(cells)
        figures["delay_area_um2"] = round(sum(area[inst] for inst in cells), 3)
        figures["shared_cells"] = len(kept)
        figures["fits"] = fits
        figures["removable_area_um2"] = round(sum(area[inst] for inst in cells - kept), 3) if fits else 0.0
        early[sram] = figures

    # Scan enable tree against the fewest buffers at the fanout limit
    scan_tree = {}
    for port in args.scan_inputs:
        members = {inst for inst in klass if klass[inst] == "scan" and group.get(inst) == f"buffers of {port}"}
        if not members:
            continue
        sinks = 0
        for inst in members:
            for net in netlist.outputs(inst):
                sinks += sum(1 for load, pin, x, y in netlist.loads.get(net, [])
                             if load is not None and load not in members)
        fewest, level = 0, sinks
        while level > 1:
            level = math.ceil(level / args.tie_fanout)
            fewest += level
        mean = sum(area[inst] for inst in members) / len(members)
        scan_tree[port] = {"buffers": len(members), "sinks": sinks, "fewest_at_fanout": fewest,
                           "excess_area_um2": round(max(0, len(members) - fewest) * mean, 1)}

    # Logic slack
    slack = read_slack(args.slack) if args.slack else {}
    logic_slack = defaultdict(lambda: [0, 0.0])
    slack_rich_upsized = 0.0
    for inst, value in klass.items():
        if value != "logic":
            continue
        worst = slack.get(inst)
        if not slack:
            band = "not timed"
        elif worst is None:
            band = "unconstrained"
        elif worst < args.slack_threshold:
            band = f"below {args.slack_threshold:g} ns"
        else:
            band = f"{args.slack_threshold:g} ns or more"
        logic_slack[band][0] += 1
        logic_slack[band][1] += area[inst]
        master = instances[inst]["master"]
        smallest = re.sub(r"_\d+$", "_1", master)
        if (worst is None or worst >= args.slack_threshold) and slack and smallest != master \
                and smallest in result["sizes"]:
            slack_rich_upsized += area[inst] - result["sizes"][smallest][0] * result["sizes"][smallest][1]

    # Repair buffer chains
    repair = {inst for inst, value in klass.items() if value == "repair"}
    chains = buffer_chains(netlist, repair, args.chain_length)
    chain_cells = set().union(*[chain["cells"] for chain in chains]) if chains else set()
    interior = set().union(*[chain["interior"] for chain in chains]) if chains else set()
    every_repair = repair | {inst for inst, value in klass.items() if value in ("hold_sram", "hold_other")}
    mixed = buffer_chains(netlist, every_repair, args.chain_length)
    mixed_cells = set().union(*[chain["cells"] for chain in mixed]) if mixed else set()

    # Logic drive strength
    logic = [inst for inst, value in klass.items() if value == "logic"]
    sizes = result["sizes"]
    upsized = 0.0
    upsized_cells = 0
    for inst in logic:
        master = instances[inst]["master"]
        smallest = re.sub(r"_\d+$", "_1", master)
        if smallest != master and smallest in sizes:
            upsized += area[inst] - sizes[smallest][0] * sizes[smallest][1]
            upsized_cells += 1

    report = {
        "cells_file": str(args.cells),
        "standard_cells": len(area),
        "standard_cell_area_um2": round(total, 3),
        "class_cells": class_cells,
        "class_area_um2": round(class_sum, 3),
        "excluded_area_um2": round(sum(result["excluded"].values()), 3),
        "srams": len(result["srams"]),
        "classes": classes,
        "clock_loads_off_clock_pins": dict(result["stray"]),
        "clock_tree_cells_not_named_clkbuf": sum(1 for inst in result["tree"] if not plain(inst).startswith("clkbuf")),
        "clkbuf_cells_off_tree": sum(1 for inst in area if plain(inst).startswith("clkbuf") and inst not in result["tree"]),
        "logic_cells_in_loops": len(result["looped"]),
        "logic_without_unit": classes["logic"]["groups"].get("no unit", {"cells": 0})["cells"],
        "ties": {
            "cells": len(ties),
            "area_um2": round(tie_area, 3),
            "loads_per_tie": {str(key): value for key, value in sorted(loads_per_tie.items())},
            "fanout_limit": args.tie_fanout,
            "distance_um": args.tie_distance,
            "load_distance_median_um": round(distances[len(distances) // 2], 1) if distances else None,
            "load_distance_p90_um": round(distances[int(len(distances) * 0.9)], 1) if distances else None,
            "removable": len(removable),
            "removable_by_kind": dict(Counter(instances[inst]["master"] for inst in removable)),
            "removable_area_um2": round(sum(area[inst] for inst in removable), 3),
        },
        "sram_inputs": sram_pins,
        "sram_timing": [f"{corner} {check}" for corner, check in sorted(tables)],
        "sram_pins_untimed": missing,
        "hold_margin_ns": args.hold_margin,
        "early_sram_clock": early,
        "repair_chains": {
            "minimum_length": args.chain_length,
            "chains": len(chains),
            "cells": len(chain_cells),
            "area_um2": round(sum(area[inst] for inst in chain_cells), 3),
            "longest": max((chain["depth"] for chain in chains), default=0),
            "interior_cells": len(interior),
            "interior_area_um2": round(sum(area[inst] for inst in interior), 3),
            "with_hold_chains": len(mixed),
            "with_hold_cells": len(mixed_cells),
            "with_hold_area_um2": round(sum(area[inst] for inst in mixed_cells), 3),
        },
        "logic_upsized": {"cells": upsized_cells, "area_above_drive_1_um2": round(upsized, 3),
                          "with_slack_area_above_drive_1_um2": round(slack_rich_upsized, 3)},
        "logic_slack": {key: {"cells": value[0], "area_um2": round(value[1], 1)}
                        for key, value in sorted(logic_slack.items())},
        "scan_trees": scan_tree,
    }
    return report


def write_text(report, path):
    lines = []
    total = report["standard_cell_area_um2"]
    lines.append(f"{'class':40s} {'cells':>7s} {'area_um2':>12s} {'share':>7s}")
    for name in CLASS_ORDER:
        entry = report["classes"][name]
        lines.append(f"{entry['title']:40s} {entry['cells']:7d} {entry['area_um2']:12.1f} "
                     f"{100 * entry['area_um2'] / total:6.2f}%")
        for key, value in entry["groups"].items():
            lines.append(f"  {key:38s} {value['cells']:7d} {value['area_um2']:12.1f}")
    lines.append(f"{'total':40s} {report['class_cells']:7d} {report['class_area_um2']:12.1f}")
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell list that area_classes.tcl writes")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--exclude", nargs="*", default=["sg13g2_fill_*", "sg13g2_decap_*"])
    parser.add_argument("--utilization", required=True, help="utilization.py's report of the same layout")
    parser.add_argument("--clock-ports", nargs="+", default=["clk"])
    parser.add_argument("--scan-inputs", nargs="+", default=["scan_en", "scan_mode", "scan_in*"])
    parser.add_argument("--scan-outputs", nargs="+", default=["scan_out*"])
    parser.add_argument("--sram-liberty", help="the SRAM's fast Liberty")
    parser.add_argument("--sram-timing", nargs="*", default=[],
                        help="corner:check:file, area_classes.tcl's SRAM tables (check min or max)")
    parser.add_argument("--setup-corners", nargs="*", default=["slow"], help="corners that bind setup")
    parser.add_argument("--hold-margin", type=float, default=0.1, help="hold margin of the flow, ns")
    parser.add_argument("--slack", help="area_classes.tcl's cell slack at the slow corner")
    parser.add_argument("--slack-threshold", type=float, default=1.0, help="setup slack of logic left to area, ns")
    parser.add_argument("--tie-fanout", type=int, default=8, help="fanout limit of ties and buffer trees")
    parser.add_argument("--tie-distance", type=float, default=30.0, help="tie to load, um")
    parser.add_argument("--chain-length", type=int, default=3)
    parser.add_argument("--tolerance", type=float, default=0.1, help="um2")
    parser.add_argument("--out", required=True, help="folder for the reports")
    args = parser.parse_args()

    result = classify(args)
    report = summarise(args, result)

    utilization = json.loads(Path(args.utilization).read_text())
    if "standard_cell_area_um2" not in utilization:
        sys.exit(f"area_classes: {args.utilization} has no standard_cell_area_um2")
    report["utilization_area_um2"] = utilization["standard_cell_area_um2"]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "area_classes.json").write_text(json.dumps(report, indent=2) + "\n")
    write_text(report, out / "area_classes.txt")
    with open(out / "sram_pins.tsv", "w") as handle:
        handle.write("pin\tdelay_cells\n")
        for pin, chain in sorted(result["per_pin"].items()):
            handle.write(f"{pin}\t{len(chain)}\n")

    failed = []
    if report["class_cells"] != report["standard_cells"]:
        failed.append(f"{report['class_cells']} cells in classes, {report['standard_cells']} standard cells")
    if abs(report["class_area_um2"] - report["standard_cell_area_um2"]) > args.tolerance:
        failed.append(f"classes sum to {report['class_area_um2']:.1f} um2, cells to "
                      f"{report['standard_cell_area_um2']:.1f} um2")
    if abs(report["class_area_um2"] - report["utilization_area_um2"]) > args.tolerance:
        failed.append(f"classes sum to {report['class_area_um2']:.1f} um2, utilization gives "
                      f"{report['utilization_area_um2']:.1f} um2")
    if report["sram_pins_untimed"]:
        failed.append(f"{len(report['sram_pins_untimed'])} SRAM inputs without a timed path, "
                      f"first {report['sram_pins_untimed'][0]}")
    for message in failed:
        print(f"area_classes: FAIL, {message}")
    if failed:
        return 1
    print(f"area_classes: PASS, {report['class_cells']} cells and {report['class_area_um2']:.1f} um2 "
          f"in {len(CLASS_ORDER)} classes match utilization")
    return 0


if __name__ == "__main__":
    sys.exit(main())
