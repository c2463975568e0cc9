#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Hand-off views read back and held to plan and timing
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
LEF_SCRIPT = HERE / "handoff_lef.tcl"
TIMING_SCRIPT = HERE / "handoff_timing.tcl"

# Shapes closer than this to the outline touch it (um)
EDGE_TOLERANCE = 0.005

# Constraints left out of both timing sessions: port delays and loads,
# which a timing model sets aside, driving cells, which the views are
# written without, and the design's name, which the wrapper does not have
SDC_DROPPED = ("set_driving_cell", "set_input_delay", "set_output_delay", "set_load", "current_design")

# Liberty timing types and the figure of handoff_timing.tcl that each one
# gives
ARC_CHECKS = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
    "rising_edge": "clock_out_max",
}
# Timing types that describe the clock pin alone
CLOCK_ONLY = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


def pending_ports(path, level):
    """Ports listed in the pending file as LEVEL_handoff_PORT."""
    ports = set()
    if not path or not Path(path).is_file():
        return ports
    prefix = f"{level}_handoff_"
    for line in Path(path).read_text().splitlines():
        key = line.split(" ", 1)[0]
        if key.startswith(prefix):
            ports.add(key[len(prefix):])
    return ports


class Fault:
    def __init__(self, key, text):
        self.key = key
        self.text = text

    def __str__(self):
        return f"{self.key}: {self.text}"


# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------


def read_module_ports(path, module):
    """Port declarations of one module, in order, and its bits."""
    text = Path(path).read_text()
    found = re.search(r"^\s*module\s+%s\s*\(.*?\);(.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no module {module}")
    declarations = []
    bits = []
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, found.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            declarations.append((direction, msb, lsb, name))
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits += [(f"{name}[{index}]", direction) for index in range(low, high + 1)]
            else:
                bits.append((name, direction))
    if not bits:
        raise ValueError(f"{path}: module {module} has no ports")
    return declarations, bits


def write_wrapper(path, module, declarations):
    names = [name for _, _, _, name in declarations]
    lines = [f"module handoff_wrapper ({', '.join(names)});"]
    for direction, msb, lsb, name in declarations:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    lines.append(f"  {module} u ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def sdc_commands(path):
    """Commands of an SDC file, with continued lines joined."""
    commands = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        commands.append(pending + line)
        pending = ""
    if pending:
        raise ValueError(f"{path}: the last command is continued past the end")
    return commands


def session_constraints(sdc, out):
    """Clocks, exceptions, modes and derates of the views' constraints, and
    the load of each output that they set."""
    kept = []
    loads = {}
    clocks = {}
    for command in sdc_commands(sdc):
        words = command.split()
        if not words or words[0].startswith("#"):
            kept.append(command)
            continue
        if words[0] == "set_load":
            found = re.match(r"set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]\s*$", command)
            if not found:
                raise ValueError(f"{sdc}: cannot read '{command}'")
            for port in (found.group(2) or found.group(3)).split():
                loads[port] = float(found.group(1))
        if words[0] == "create_clock":
            found = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+).*\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", command)
            if not found:
                raise ValueError(f"{sdc}: cannot read '{command}'")
            clocks[found.group(1)] = (float(found.group(2)), (found.group(3) or found.group(4)).strip())
        if words[0] in SDC_DROPPED:
            continue
        kept.append(command)
    if not clocks:
        raise ValueError(f"{sdc}: no clocks")
    Path(out).write_text("\n".join(kept) + "\n")
    return clocks, loads


def write_ports(path, bits, clock_ports, loads):
    with open(path, "w") as handle:
        for name, direction in bits:
            if name not in clock_ports:
                handle.write(f"{name}\t{direction}\t{loads.get(name, 0.0) if direction == 'output' else ''}\n")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------


def parse_plan(entries, config):
    plan = []
    if config:
        settings = dict(re.findall(r"^\s*export\s+(PIN_EDGE|PIN_LAYER)\s*=\s*(\S+)", Path(config).read_text(), re.M))
        if set(settings) != {"PIN_EDGE", "PIN_LAYER"}:
            raise ValueError(f"{config}: PIN_EDGE and PIN_LAYER are not both set")
        plan.append(("*", settings["PIN_EDGE"], settings["PIN_LAYER"]))
    for entry in entries or []:
        pattern, _, place = entry.partition("=")
        edge, _, layer = place.partition(",")
        if edge not in ("north", "south", "east", "west") or not layer:
            raise ValueError(f"plan entry '{entry}' is not PATTERN=EDGE,LAYER")
        plan.append((pattern, edge, layer))
    if not plan:
        raise ValueError("no pin plan given")
    return plan


def planned(plan, name):
    for pattern, edge, layer in plan:
        if fnmatch.fnmatchcase(name, pattern):
            return edge, layer
    return None


def read_back_abstract(path):
    """Outline and pin shapes as the tool wrote them."""
    size = None
    pins = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "size" and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin" and len(fields) == 9:
            name, direction, use, layer = fields[1:5]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if layer != "none":
                pin["shapes"].append((layer, *(float(value) for value in fields[5:9])))
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    if size is None:
        raise ValueError(f"{path}: no outline")
    return size, pins


def touches(shape, edge, width, height):
    _, x1, y1, x2, y2 = shape
    return {"south": abs(y1) <= EDGE_TOLERANCE, "north": abs(y2 - height) <= EDGE_TOLERANCE,
            "west": abs(x1) <= EDGE_TOLERANCE, "east": abs(x2 - width) <= EDGE_TOLERANCE}[edge]


def die_size(path):
    """Width and height of the die in a DEF (um), from its head."""
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                x1, y1, x2, y2 = (int(value) for value in found.groups())
                return (x2 - x1) / units, (y2 - y1) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA with its units ahead of the components")


def check_abstract(lef, table, bits, plan, die=None):
    faults = []
    statements = re.findall(r"^\s*PIN\s+(\S+)", Path(lef).read_text(), re.M)
    counts = {}
    for name in statements:
        counts[name] = counts.get(name, 0) + 1
    (width, height), pins = read_back_abstract(table)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(set(pins) - signals)
    ports = dict(bits)

    for name, direction in bits:
        if counts.get(name, 0) == 0:
            faults.append(Fault(f"{name} missing", "no PIN in the abstract"))
            continue
        if counts[name] > 1:
            faults.append(Fault(f"{name} duplicate", f"{counts[name]} PIN statements"))
        if name not in pins:
            faults.append(Fault(f"{name} not-read", "the tool read no such pin"))
            continue
        pin = pins[name]
        if pin["direction"].lower() != direction:
            faults.append(Fault(f"{name} direction", f"{pin['direction']} against the netlist's {direction}"))
        place = planned(plan, name)
        if place is None:
            faults.append(Fault(f"{name} unplanned", "no entry of the pin plan matches"))
            continue
        edge, layer = place
        if not pin["shapes"]:
            faults.append(Fault(f"{name} no-shape", "no shape"))
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [layer]:
            faults.append(Fault(f"{name} layer", f"shapes on {', '.join(layers)}, {layer} planned"))
        if not any(touches(shape, edge, width, height) for shape in pin["shapes"]):
            _, x1, y1, _, _ = pin["shapes"][0]
            faults.append(Fault(f"{name} off-edge", f"at ({x1:.3f}, {y1:.3f}), off the planned {edge} edge"))
        for _, x1, y1, x2, y2 in pin["shapes"]:
            if x1 < -EDGE_TOLERANCE or y1 < -EDGE_TOLERANCE or x2 > width + EDGE_TOLERANCE or y2 > height + EDGE_TOLERANCE:
                faults.append(Fault(f"{name} outside", f"shape ({x1}, {y1}) ({x2}, {y2}) leaves the outline"))
                break
    for name in sorted(signals - set(ports)):
        faults.append(Fault(f"{name} extra", "signal pin that the netlist lacks"))
    if die and (abs(die[0] - width) > EDGE_TOLERANCE or abs(die[1] - height) > EDGE_TOLERANCE):
        faults.append(Fault("outline size", f"{width} by {height} um, the die {die[0]} by {die[1]} um"))
    figures = {"pins_checked": len(bits), "signal_pins": len(signals), "supply_pins": supplies,
               "shapes": sum(len(pin["shapes"]) for pin in pins.values()), "width_um": width, "height_um": height}
    return faults, figures


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


class Group:
    def __init__(self, kind, name, start, body):
        self.kind = kind
        self.name = name
        self.start = start
        self.body = body
        self.end = None
        self.children = []


def liberty_tree(text):
    """Groups of a Liberty file, each with its span in the text."""
    root = Group("root", "", 0, 0)
    stack = [root]
    for found in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}", text):
        if found.group(0) == "}":
            if len(stack) == 1:
                raise ValueError(f"unbalanced brace at offset {found.start()}")
            group = stack.pop()
            group.end = found.end()
            stack[-1].children.append(group)
        else:
            stack.append(Group(found.group(1), found.group(2).strip().strip('"'), found.start(), found.end()))
    if len(stack) != 1:
        raise ValueError("unclosed group at the end")
    root.end = len(text)
    return root


def own_text(text, group):
    """A group's text without its child groups."""
    parts = []
    at = group.body
    for child in group.children:
        parts.append(text[at:child.start])
        at = child.end
    parts.append(text[at:group.end])
    return "".join(parts)


def find_cell(text, tree, cell):
    for library in tree.children:
        for child in library.children:
            if child.kind == "cell" and child.name == cell:
                return library, child
    raise ValueError(f"no cell {cell}")


def liberty_pins(cell_group):
    """Every pin of the cell, bus members included, as {name: group}, and
    the names stated more than once."""
    pins = {}
    repeated = set()
    members = []
    for child in cell_group.children:
        if child.kind == "pin":
            members.append(child)
        elif child.kind == "bus":
            members += [member for member in child.children if member.kind == "pin"]
    for member in members:
        if member.name in pins:
            repeated.add(member.name)
        pins[member.name] = member
    return pins, repeated


def liberty_arcs(text, pins):
    """{pin: [(related pin, timing type)]} and the pins' directions."""
    arcs = {}
    directions = {}
    for name, group in pins.items():
        direction = re.search(r"\bdirection\s*:\s*(\w+)", own_text(text, group))
        directions[name] = direction.group(1) if direction else None
        for timing in group.children:
            if timing.kind != "timing":
                continue
            own = own_text(text, timing)
            related = re.search(r"\brelated_pin\s*:\s*\"?([^\";\s]+)", own)
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", own)
            arcs.setdefault(name, []).append((related.group(1) if related else None,
                                              kind.group(1) if kind else "combinational"))
    return arcs, directions


def side_slews(text, pins, directions, clock_ports):
    """Each data input's max_transition, the largest slew of its tables."""
    slews = {}
    for name, group in pins.items():
        if directions[name] != "input" or name in clock_ports:
            continue
        found = re.search(r"\bmax_transition\s*:\s*([-0-9.eE+]+)", own_text(text, group))
        if not found:
            raise ValueError(f"input {name} has no max_transition")
        slews[name] = float(found.group(1))
    return slews


def write_side_slews(path, slews):
    Path(path).write_text("".join(f"{name}\t{slew}\n" for name, slew in sorted(slews.items())))


# ----------------------------------------------------------------------------
# Tool sessions
# ----------------------------------------------------------------------------


def run_tool(pnr, script, environment, log):
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(pnr) + [str(script)], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    if status != 0:
        raise RuntimeError(f"{script.name} exited with {status}, see {log}")
    errors = re.findall(r"^\[ERROR [^\]]*\].*$", text, re.M)
    if errors:
        raise RuntimeError(f"{script.name}: {errors[0]}, see {log}")
    return text, time.time() - started


def read_figures(path):
    figures = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "clock", "check", "edge", "ns"]:
        raise ValueError(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}: cannot read '{line}'")
        figures[tuple(fields[:4])] = None if fields[4] == "none" else float(fields[4])
    return figures


def timing_session(args, out, stem, environment):
    table = out / f"{stem}.tsv"
    environment["HANDOFF_OUT"] = str(table)
    text, seconds = run_tool(args.pnr, TIMING_SCRIPT, environment, out / f"{stem}.log")
    warnings = re.findall(r"^\[WARNING [^\]]*\].*$", text, re.M)
    return read_figures(table), warnings, seconds


def corner_libraries(args, corner):
    cells, suffix = args.corners[corner]
    library_dir = Path(args.platform) / "lib"
    return [str(library_dir / f"{cells}.lib")] + [str(library_dir / f"{macro}_{suffix}.lib") for macro in args.macros]


def platform_lefs(args):
    lef_dir = Path(args.platform) / "lef"
    return [str(lef_dir / "sg13g2_tech.lef"), str(lef_dir / "sg13g2_stdcell.lef")] + \
           [str(lef_dir / f"{macro}.lef") for macro in args.macros]


def flat_environment(args, corner, ports, sdc, clocks):
    views = Path(args.views)
    netlists = [str(views / f"{args.level}.v")]
    spef = [f"/={views / f'{args.level}_{corner}.spef'}"]
    if args.partition:
        partition = Path(args.partition_views)
        netlists.append(str(partition / f"{args.partition}.v"))
        spef += [f"{instance}={partition / f'{args.partition}_{corner}.spef'}" for instance in args.instances]
    return {"HANDOFF_TOP": args.level, "HANDOFF_CLOCKS": " ".join(clocks), "HANDOFF_PORTS": str(ports),
            "HANDOFF_LEFS": " ".join(platform_lefs(args)), "HANDOFF_LIBERTY": " ".join(corner_libraries(args, corner)),
            "HANDOFF_NETLISTS": " ".join(netlists), "HANDOFF_SPEF": " ".join(spef), "HANDOFF_SDC": str(sdc)}


def view_environment(args, lef, liberty, wrapper, ports, sdc, clocks):
    """The level as one cell of its LEF and Liberty views in a wrapper, as
    the next level up reads it."""
    return {"HANDOFF_TOP": "handoff_wrapper", "HANDOFF_CLOCKS": " ".join(clocks), "HANDOFF_PORTS": str(ports),
            "HANDOFF_LEFS": f"{args.tech_lef} {lef}", "HANDOFF_LIBERTY": str(liberty),
            "HANDOFF_NETLISTS": str(wrapper), "HANDOFF_SDC": str(sdc)}


# ----------------------------------------------------------------------------
# Timing comparison
# ----------------------------------------------------------------------------


def compare_timing(view, flat, arcs, directions, bits, clock_names, args):
    """Faults and figures of the view's port timing against flat timing.
    clock_names gives the clock of each clock port, which the arcs name."""
    faults = []
    rows = []
    ports = dict(bits)

    for name, direction in bits:
        if name not in directions:
            faults.append(Fault(f"{name} liberty-missing", "no pin in the Liberty view"))
        elif directions[name] != direction:
            faults.append(Fault(f"{name} liberty-direction", f"{directions[name]} against the netlist's {direction}"))
    for name in sorted(set(directions) - set(ports)):
        if directions[name] in ("input", "output"):
            faults.append(Fault(f"{name} liberty-extra", "pin that the netlist lacks"))

    # Every arc that the file states must have been read back and timed
    skipped = {}
    for name, pin_arcs in arcs.items():
        for related, kind in pin_arcs:
            check = ARC_CHECKS.get(kind)
            if kind in CLOCK_ONLY:
                continue
            if check is None or related not in clock_names:
                skipped[kind] = skipped.get(kind, 0) + 1
                continue
            clock = clock_names[related]
            timed = [view.get((name, clock, check, edge)) for edge in ("rise", "fall")]
            if all(value is None for value in timed):
                faults.append(Fault(f"{name} {clock} {check} not-read", f"{kind} arc in the file, none timed"))

    for key in sorted(set(view) | set(flat)):
        if key not in view or key not in flat:
            faults.append(Fault(" ".join(key), "timed on one side only"))
            continue
        ours, theirs = view[key], flat[key]
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            side = "flat timing" if ours is None else "the view"
            faults.append(Fault(" ".join(key), f"a path in {side} alone "
                                f"(view {ours}, flat {theirs})"))
            continue
        difference = ours - theirs
        allowed = max(args.tolerance_ps / 1000.0, args.tolerance_pct / 100.0 * abs(theirs))
        rows.append((key, ours, theirs, difference, allowed))
        if abs(difference) > allowed:
            faults.append(Fault(" ".join(key), f"view {ours:.5f} ns, flat {theirs:.5f} ns, "
                                f"{difference * 1000:+.1f} ps against {allowed * 1000:.1f} ps allowed"))

    by_check = {}
    for key, ours, theirs, difference, allowed in rows:
        entry = by_check.setdefault(key[2], {"compared": 0, "within": 0, "worst_ps": 0.0, "worst": None})
        entry["compared"] += 1
        entry["within"] += abs(difference) <= allowed
        if abs(difference) * 1000 >= abs(entry["worst_ps"]):
            entry["worst_ps"] = round(difference * 1000, 1)
            entry["worst"] = " ".join(key)
    worst = max(rows, key=lambda row: abs(row[3]), default=None)
    figures = {
        "compared": len(rows),
        "within": sum(abs(row[3]) <= row[4] for row in rows),
        "worst": None if worst is None else {"key": " ".join(worst[0]), "view_ns": worst[1], "flat_ns": worst[2],
                                             "difference_ps": round(worst[3] * 1000, 1)},
        "by_check": by_check,
        "arcs_not_compared": skipped,
    }
    return faults, figures


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------


def check_level(args):
    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    views = Path(args.views)
    lef = views / f"{args.level}.lef"
    netlist = views / f"{args.level}.v"
    needed = [lef, netlist, Path(args.sdc), Path(args.tech_lef)] + ([Path(args.die_def)] if args.die_def else [])
    needed += [views / f"{args.level}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    if args.partition:
        needed += [Path(args.partition_views) / f"{args.partition}.v"]
        needed += [Path(args.partition_views) / f"{args.partition}_{corner}.spef" for corner in args.corners]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise FileNotFoundError("missing " + ", ".join(missing))

    declarations, bits = read_module_ports(netlist, args.level)
    plan = parse_plan(args.plan, args.plan_config)
    faults = []
    report = {"level": args.level, "views": str(views), "tolerance": {"ps": args.tolerance_ps, "pct": args.tolerance_pct}}

    # Abstract, read back alone
    table = out / "lef_pins.tsv"
    run_tool(args.pnr, LEF_SCRIPT, {"HANDOFF_CELL": args.level, "HANDOFF_OUT": str(table),
                                    "HANDOFF_LEFS": f"{args.tech_lef} {lef}"}, out / "lef.log")
    die = die_size(args.die_def) if args.die_def else None
    lef_faults, report["lef"] = check_abstract(lef, table, bits, plan, die)
    faults += [Fault(f"lef {fault.key}", fault.text) for fault in lef_faults]

    sdc = out / f"{args.level}_check.sdc"
    clocks, loads = session_constraints(args.sdc, sdc)
    clock_names = {port: name for name, (_, port) in clocks.items()}
    ports = out / "ports.tsv"
    write_ports(ports, bits, set(clock_names), loads)
    wrapper = out / "wrapper.v"
    write_wrapper(wrapper, args.level, declarations)
    report["clocks"] = {name: period for name, (period, _) in clocks.items()}

    # Each corner's Liberty, read back alone, against flat timing
    report["liberty"] = {}
    for corner in args.corners:
        liberty = views / f"{args.level}_{corner}.lib"
        text = liberty.read_text()
        _, cell = find_cell(text, liberty_tree(text), args.level)
        pins, repeated = liberty_pins(cell)
        arcs, directions = liberty_arcs(text, pins)
        slews = out / f"{corner}_side_slews.tsv"
        write_side_slews(slews, side_slews(text, pins, directions, set(clock_names)))
        view, view_warnings, view_seconds = timing_session(
            args, out, f"{corner}_view",
            {**view_environment(args, lef, liberty, wrapper, ports, sdc, clocks), "HANDOFF_SIDE_SLEWS": str(slews)})
        flat, flat_warnings, flat_seconds = timing_session(
            args, out, f"{corner}_flat",
            {**flat_environment(args, corner, ports, sdc, clocks), "HANDOFF_SIDE_SLEWS": str(slews)})
        corner_faults, figures = compare_timing(view, flat, arcs, directions, bits, clock_names, args)
        corner_faults += [Fault(f"{name} liberty-duplicate", "pin stated twice") for name in sorted(repeated)]
        for line in view_warnings:
            corner_faults.append(Fault("read-back warning", line))
        figures.update({"arcs_in_file": sum(len(value) for value in arcs.values()),
                        "view_warnings": len(view_warnings), "flat_warnings": len(flat_warnings),
                        "view_seconds": round(view_seconds, 1), "flat_seconds": round(flat_seconds, 1)})
        report["liberty"][corner] = figures
        faults += [Fault(f"{corner} {fault.key}", fault.text) for fault in corner_faults]

    # Faults at a port listed in signoff/pending as LEVEL_handoff_PORT are
    # open items, reported but not failed
    listed = pending_ports(args.pending, args.level)
    open_items = [fault for fault in faults if len(fault.key.split()) > 1 and fault.key.split()[1] in listed]
    faults = [fault for fault in faults if fault not in open_items]

    report["faults"] = [str(fault) for fault in faults]
    report["open"] = [str(fault) for fault in open_items]
    report["seconds"] = round(time.time() - started, 1)
    (out / "summary.json").write_text(json.dumps(report, indent=2) + "\n")

    lines = []
    for fault in faults[:args.max_listed]:
        lines.append(f"FAIL  {fault}")
    for fault in open_items:
        lines.append(f"OPEN  {fault} (listed in {args.pending})")
    if len(faults) > args.max_listed:
        lines.append(f"FAIL  ... {len(faults) - args.max_listed} more in {out / 'summary.json'}")
    figures = report["lef"]
    lines.append(f"lef      {figures['pins_checked']} pins checked against the plan, "
                 f"{len(lef_faults)} faults, supply pins {' '.join(figures['supply_pins'])}")
    for corner, figures in report["liberty"].items():
        worst = figures["worst"]
        lines.append(f"{corner:8s} {figures['compared']} figures compared, {figures['within']} within tolerance, "
                     f"worst {worst['difference_ps']:+.1f} ps at {worst['key']}" if worst else
                     f"{corner:8s} no figures compared")
        for kind, count in sorted(figures["arcs_not_compared"].items()):
            lines.append(f"{corner:8s} {count} {kind} arcs of the file not compared")
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"check_handoff {args.level}: {verdict}, {len(faults)} faults and {len(open_items)} open "
                 f"in {report['seconds']} s")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not faults


# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------


def read_expected(path):
    """{case file: set of fault keys} from the case's expected list."""
    expected = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        case, _, key = line.partition(" ")
        expected.setdefault(case, set()).add(key.strip())
    return expected


def selftest(args):
    case = Path(args.selftest)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    expected = read_expected(case / "expected.txt")
    declarations, bits = read_module_ports(case / "ports.v", args.level)
    plan = parse_plan(args.plan, args.plan_config)
    problems = []

    # Abstracts: the good one passes, each bad one fails on exactly its faults
    lef_cases = sorted(path.name for path in case.glob("*.lef"))
    for name in lef_cases:
        table = out / f"{name}.tsv"
        run_tool(args.pnr, LEF_SCRIPT, {"HANDOFF_CELL": args.level, "HANDOFF_OUT": str(table),
                                        "HANDOFF_LEFS": f"{args.tech_lef} {case / name}"}, out / f"{name}.log")
        found, _ = check_abstract(case / name, table, bits, plan)
        keys = {fault.key for fault in found}
        for fault in found:
            print(f"{name:12s} FAIL  {fault}")
        if keys != expected.get(name, set()):
            problems.append(f"{name}: faults {sorted(keys)}, expected {sorted(expected.get(name, set()))}")

    # Timing views: the scaled one adds exactly its arc to what the good one
    # reports, so that a miss of the real view cannot hide the bad arc
    sdc = out / "case_check.sdc"
    clocks, loads = session_constraints(args.sdc, sdc)
    clock_names = {port: name for name, (_, port) in clocks.items()}
    ports = out / "ports.tsv"
    write_ports(ports, bits, set(clock_names), loads)
    wrapper = out / "wrapper.v"
    write_wrapper(wrapper, args.level, declarations)
    corner = args.case_corner
    flat, _, _ = timing_session(args, out, "flat", flat_environment(args, corner, ports, sdc, clocks))
    reported = {}
    for name in sorted(path.name for path in case.glob("*.lib")):
        text = (case / name).read_text()
        _, cell = find_cell(text, liberty_tree(text), args.level)
        pins, _ = liberty_pins(cell)
        arcs, directions = liberty_arcs(text, pins)
        view, _, _ = timing_session(args, out, Path(name).stem,
                                    view_environment(args, case / "good.lef", case / name, wrapper, ports, sdc, clocks))
        found, _ = compare_timing(view, flat, arcs, directions, bits, clock_names, args)
        reported[name] = {fault.key for fault in found}
        for fault in found:
            print(f"{name:12s} FAIL  {fault}")
    good = reported.get("good.lib")
    if good is None:
        problems.append("no good.lib in the case")
    for name, keys in reported.items():
        if name == "good.lib":
            continue
        wanted = expected.get(name, set())
        if wanted & good:
            problems.append(f"{name}: {sorted(wanted & good)} already fails on good.lib")
        if keys - good != wanted or not good <= keys:
            problems.append(f"{name}: faults beyond good.lib {sorted(keys - good)}, expected {sorted(wanted)}")
    for name in expected:
        if name not in lef_cases and name not in reported:
            problems.append(f"{name}: listed in expected.txt but not in the case")

    for problem in problems:
        print(f"selftest: {problem}")
    if problems:
        print("check_handoff selftest: FAIL, a bad case was not caught as expected")
        return False
    print(f"check_handoff selftest: PASS, {len(lef_cases) - 1} bad abstracts and {len(reported) - 1} bad "
          f"Liberty view failed on exactly their faults; good.lef passed and good.lib raised "
          f"{len(good)} faults of the real view, which the bad views repeat")
    return True


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def parse_corner(text):
    name, _, libraries = text.partition("=")
    cells, _, suffix = libraries.partition(",")
    if not name or not cells or not suffix:
        raise argparse.ArgumentTypeError(f"corner '{text}' is not NAME=CELL_LIBRARY,MACRO_SUFFIX")
    return name, cells, suffix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="hand-off folder of the level")
    parser.add_argument("--sdc", required=True, help="constraints that the views were written with")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--corner", type=parse_corner, action="append", required=True)
    parser.add_argument("--plan", nargs="*", help="PATTERN=EDGE,LAYER, first match wins")
    parser.add_argument("--plan-config", help="level settings with PIN_EDGE and PIN_LAYER")
    parser.add_argument("--die-def", help="final DEF, whose die the abstract's outline must equal")
    parser.add_argument("--partition")
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--partition-views")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--max-listed", type=int, default=40)
    parser.add_argument("--selftest", help="case folder whose bad views must fail")
    parser.add_argument("--pending", help="open items, LEVEL_handoff_PORT keys", default="signoff/pending")
    parser.add_argument("--case-corner", default="typ")
    args = parser.parse_args()
    args.corners = {name: (cells, suffix) for name, cells, suffix in args.corner}
    args.tech_lef = str(Path(args.platform) / "lef" / "sg13g2_tech.lef")
    if args.partition and not (args.partition_views and args.instances):
        parser.error("--partition needs --partition-views and --instances")

    try:
        passed = selftest(args) if args.selftest else check_level(args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  {error}")
        print(f"check_handoff {args.level}: FAIL, the check could not run")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
