#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Abstract and timing views of a level held to its pin plan
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_abstract(text):
    """Size and the shapes of every pin of the one macro in a LEF."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE in the abstract")
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = found.group(1), found.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def check_abstract(text, edge, supply_layer, last_pin):
    faults = []
    width, height, pins = read_abstract(text)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not signals:
        faults.append("no signal pins")
    if not supplies:
        faults.append("no supply pins")

    tolerance = 1.0
    along = {}
    for name, pin in signals.items():
        if not pin["shapes"]:
            faults.append(f"{name}: no shape")
            continue
        _, x1, y1, x2, y2 = pin["shapes"][0]
        touches = {"south": y1 <= tolerance, "north": y2 >= height - tolerance,
                   "west": x1 <= tolerance, "east": x2 >= width - tolerance}[edge]
        if not touches:
            faults.append(f"{name}: off the {edge} edge at ({x1:.2f}, {y1:.2f})")
        along[name] = (x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2
    if last_pin and along:
        last = max(along, key=along.get)
        if last != last_pin:
            faults.append(f"{last} is last along the {edge} edge, {last_pin} required")

    for name, pin in supplies.items():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [supply_layer]:
            faults.append(f"{name}: supply shapes on {layers}, {supply_layer} alone required")
    return faults, len(signals), len(supplies)


def check_liberty(path, cell, ports):
    text = Path(path).read_text()
    faults = []
    if not re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text):
        faults.append(f"{path}: no cell {cell}")
    declared = set(re.findall(r"pin\s*\(\s*\"?([^\s\")\[]+)", text))
    declared |= set(re.findall(r"bus\s*\(\s*\"?([^\s\")]+)", text))
    missing = sorted(port for port in ports if port not in declared)
    if missing:
        faults.append(f"{path}: ports missing {missing[:5]}")
    return faults


def mutate(text):
    """A bad copy: the first signal pin lifted off the edge, supplies on Metal5."""
    lifted = re.sub(r"(PIN\s+(?!VDD|VSS)\S+.*?RECT\s+[\d.]+\s+)([\d.]+)", lambda m: m.group(1) + "50.0",
                    text, count=1, flags=re.S)
    return re.sub(r"(PIN\s+VDD.*?LAYER\s+)TopMetal1", r"\1Metal5", lifted, count=1, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--cell", required=True)
    parser.add_argument("--edge", default="south")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--last-pin")
    parser.add_argument("--selftest", action="store_true", help="check a bad copy of the LEF, which must fail")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    if args.selftest:
        faults, _, _ = check_abstract(mutate(text), args.edge, args.supply_layer, args.last_pin)
        for fault in faults:
            print(f"FAIL  {fault}")
        kinds = {"edge": any("off the" in fault for fault in faults),
                 "supply": any("supply shapes" in fault for fault in faults)}
        if not all(kinds.values()):
            sys.exit(f"selftest: FAIL, the bad copy passed the {[k for k, v in kinds.items() if not v]} checks")
        print("selftest: PASS, the bad copy failed on the pin edge and the supply layer")
        return

    faults, signals, supplies = check_abstract(text, args.edge, args.supply_layer, args.last_pin)
    _, _, pins = read_abstract(text)
    ports = {re.sub(r"\[\d+\]$", "", name) for name, pin in pins.items()
             if pin["use"] not in ("POWER", "GROUND")}
    if not args.liberty:
        faults.append("no Liberty view given")
    for path in args.liberty:
        faults.extend(check_liberty(path, args.cell, ports))
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(f"check_views: {len(faults)} faults")
    print(f"pass  {signals} signal pins on the {args.edge} edge, {supplies} supply pins on "
          f"{args.supply_layer}, {len(args.liberty)} Liberty views of {args.cell}")


if __name__ == "__main__":
    main()
