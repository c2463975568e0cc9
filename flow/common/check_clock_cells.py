#!/usr/bin/env python3
# ============================================================================
# check_clock_cells.py
# Clock nets held to the kit's clock cells
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_liberty_pins(paths):
    """Direction and clock flag of every pin, by cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                cells.setdefault(cell, {})
                pin = None
                continue
            found = re.match(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if found and cell:
                pin = re.sub(r"\[.*\]$", "", found.group(1))
                cells[cell].setdefault(pin, {"direction": None, "clock": False})
                continue
            if cell is None or pin is None:
                continue
            found = re.match(r"^\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found:
                cells[cell][pin]["direction"] = found.group(1)
            if re.match(r"^\s*clock\s*:\s*\"?true\"?", line):
                cells[cell][pin]["clock"] = True
    return cells


def read_def_nets(path):
    """Masters of the components and the connections of every net."""
    text = Path(path).read_text()
    masters = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if found:
            masters[found.group(1)] = found.group(2)
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        head = entry.split("+")[0]
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return masters, nets


def read_cell_list(path):
    return {line.split()[0] for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")}


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------


def check(def_path, liberty_paths, allowed, clock_ports):
    """Faults of the clock networks that start at the given ports."""
    pins = read_liberty_pins(liberty_paths)
    masters, nets = read_def_nets(def_path)

    # Net of each instance pin, and the pins of each net
    net_of = {}
    for net, members in nets.items():
        for instance, pin in members:
            net_of[(instance, pin)] = net

    faults = []
    visited = set()
    pending = []
    for port in clock_ports:
        start = [net for net, members in nets.items() if ("PIN", port) in members]
        if not start:
            faults.append(f"clock port {port} drives no net")
        pending.extend(start)

    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                faults.append(f"{net}: {instance} is not a component")
                continue
            pin_base = re.sub(r"\[.*\]$", "", pin.replace("\\", ""))
            info = pins.get(master, {}).get(pin_base)
            if info is None:
                faults.append(f"{net}: {instance} ({master}) pin {pin} has no Liberty view")
                continue
            if info["direction"] == "output":
                continue
            if master in allowed:
                clock_pins = [name for name, details in pins[master].items() if details["clock"]]
                if clock_pins and not info["clock"]:
                    faults.append(f"{net}: {instance} ({master}) takes the clock on {pin}, not its clock pin")
                    continue
                for output, details in pins[master].items():
                    if details["direction"] == "output" and (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])
                continue
            if not info["clock"]:
                faults.append(f"{net}: {instance} ({master}) takes the clock on {pin}, not a clock pin")
    return faults, len(visited)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="cells allowed on clock nets")
    parser.add_argument("--clock-ports", nargs="+", default=["clk"])
    parser.add_argument("--selftest", help="folder with bad.def and expected.txt, which must fail")
    args = parser.parse_args()

    allowed = read_cell_list(args.cells)
    if not allowed:
        sys.exit(f"check_clock_cells: no cells in {args.cells}")

    if args.selftest:
        folder = Path(args.selftest)
        faults, _ = check(folder / "bad.def", args.liberty, allowed, args.clock_ports)
        expected = read_cell_list(folder / "expected.txt")
        found = {fault.split(": ", 1)[1].split()[0] for fault in faults if ": " in fault}
        for fault in faults:
            print(f"FAIL  {fault}")
        missing = sorted(expected - found)
        if missing:
            sys.exit(f"selftest: FAIL, the check missed faults at {missing}")
        print(f"selftest: PASS, the bad case failed at all {len(expected)} expected instances")
        return

    if not args.def_path:
        sys.exit("check_clock_cells: --def or --selftest is required")
    faults, count = check(args.def_path, args.liberty, allowed, args.clock_ports)
    for fault in faults:
        print(f"FAIL  {fault}")
    if count == 0:
        sys.exit("check_clock_cells: no clock net found")
    if faults:
        sys.exit(f"check_clock_cells: {len(faults)} faults on {count} clock nets")
    print(f"pass  {count} clock nets carry only cells of {args.cells} and clock pins")


if __name__ == "__main__":
    main()
