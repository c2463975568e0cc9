#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed DEF held to the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGE_ORDER = {"south": 0, "north": 0, "west": 1, "east": 1}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_make_settings(paths):
    """Settings of 'export NAME = value' lines, later files winning."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?|:|\+)?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_macros(paths):
    """Return {macro: (class, width, height)} in microns."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = ["", 0.0, 0.0]
            elif name and words[:1] == ["CLASS"]:
                macros[name][0] = words[1].rstrip(";")
            elif name and words[:1] == ["SIZE"]:
                macros[name][1] = float(words[1])
                macros[name][2] = float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return {key: tuple(value) for key, value in macros.items()}


def read_cell_list(path):
    cells = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            cells.add(line.split()[0])
    return cells


def def_sections(text):
    """Split a DEF into its header statements and named sections."""
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|REGIONS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units,
                     (int(x) + int(count_x) * int(step_x)) / units, int(y) / units))
    design["rows"] = rows

    sections = def_sections(text)
    components = []
    for entry in sections.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            components.append({"name": name.group(1), "master": name.group(2), "status": "UNPLACED",
                               "x": 0.0, "y": 0.0, "orient": "N"})
    design["components"] = components

    pins = []
    for entry in sections.get("PINS", "").split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = re.search(r"\+\s+SPECIAL", entry) or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        pins.append({"name": name.group(1).replace("\\", ""),
                     "layer": layer.group(1) if layer else None,
                     "x": int(place.group(2)) / units if place else None,
                     "y": int(place.group(3)) / units if place else None,
                     "supply": bool(special)})
    design["pins"] = pins

    blockages = []
    for entry in sections.get("BLOCKAGES", "").split(";"):
        if "PLACEMENT" not in entry:
            continue
        partial = re.search(r"\+\s+PARTIAL\s+([0-9.]+)", entry)
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x1, y1, x2, y2 = (int(value) / units for value in rect.groups())
            blockages.append({"box": (x1, y1, x2, y2), "density": float(partial.group(1)) if partial else 0.0})
    design["blockages"] = blockages

    regions = []
    for entry in sections.get("REGIONS", "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for rect in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            regions.append({"name": name.group(1), "box": tuple(int(value) / units for value in rect.groups())})
    design["regions"] = regions

    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", sections.get("NETS", "")))
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", sections.get("SPECIALNETS", "")))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Checker:
    def __init__(self):
        self.faults = []
        self.passes = []

    def expect(self, key, condition, message):
        (self.passes if condition else self.faults).append((key, message))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(design, macros_lef, settings, args, flop_plain, latches):
    result = Checker()
    rows = design["rows"]
    if not rows:
        result.expect("rows", False, "the DEF has no rows")
        return result
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + args.row_height)

    components = design["components"]
    unknown = sorted({item["master"] for item in components if item["master"] not in macros_lef})
    result.expect("masters", not unknown, f"{len(unknown)} masters missing from the LEF {unknown[:5]}")
    unplaced = [item["name"] for item in components if item["status"] == "UNPLACED"]
    result.expect("placed", not unplaced, f"{len(unplaced)} of {len(components)} components unplaced {unplaced[:1]}")

    # Utilization
    blocks = [item for item in components if macros_lef.get(item["master"], ("",))[0] == "BLOCK"]
    cells = [item for item in components if macros_lef.get(item["master"], ("",))[0] == "CORE"]
    macro_area = sum(macros_lef[item["master"]][1] * macros_lef[item["master"]][2] for item in blocks)
    cell_area = sum(macros_lef[item["master"]][1] * macros_lef[item["master"]][2] for item in cells)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / max(core_area - macro_area, 1e-9)
    target = float(settings["FLOOR_UTILIZATION"])
    result.expect("utilization", abs(utilization - target) <= args.utilization_tolerance,
                  f"utilization {utilization:.2f}% against {target:.0f}% +- {args.utilization_tolerance}")

    # Macros
    result.expect("macro count", len(blocks) == args.macro_count,
                  f"{len(blocks)} macros, {args.macro_count} expected")
    boxes = {}
    for item in blocks:
        width, height = macros_lef[item["master"]][1:]
        boxes[item["name"]] = (item["x"], item["y"], item["x"] + width, item["y"] + height)
        result.expect("macro orientation", item["orient"] == "N",
                      f"{item['name']} {item['orient']}, N (R0) required")
        result.expect("macro fixed", item["status"] in ("FIXED", "FIRM"), f"{item['name']} {item['status']}")
    if blocks and args.macro_corner == "north-west":
        column = sorted(blocks, key=lambda item: item["y"])
        lefts = {round(boxes[item["name"]][0], 3) for item in column}
        result.expect("macro column", len(lefts) == 1, f"macro left edges {sorted(lefts)}, one column required")
        # The column stands the wiring strip's width (SRAM_WEST_GAP, on the
        # site grid) east of the core's west edge
        site = 0.48
        strip = math.ceil(float(settings.get("SRAM_WEST_GAP", 0)) / site - 1e-6) * site
        result.expect("macro corner", abs(min(lefts) - core[0] - strip) < 0.01 and
                      core[3] - boxes[column[-1]["name"]][3] < args.row_height,
                      f"column left edge {min(lefts):.2f} and top {boxes[column[-1]['name']][3]:.2f}, "
                      f"core left {core[0]:.2f} and top {core[3]:.2f}, strip {strip:.2f}")
        history = settings.get("SRAM_HISTORY_PATTERN")
        if history:
            result.expect("history lowest", fnmatch.fnmatchcase(column[0]["name"], history),
                          f"lowest macro {column[0]['name']}, history pattern {history}")

    # Keep-outs
    # A channel is kept either by a partial blockage or by a region that
    # holds the SRAM's own logic, across the SRAM's width.
    channel = float(settings.get("SRAM_CHANNEL_HEIGHT", 0))
    density = float(settings.get("SRAM_CHANNEL_DENSITY", 100))

    def within_channel(found, box):
        return (found[0] <= box[0] + 0.01 and found[2] >= box[2] - 0.01
                and box[1] - channel - args.row_height <= found[1] < box[1]
                and found[3] <= box[1] + 0.01)

    for name, box in boxes.items():
        fitting = [blockage for blockage in design["blockages"]
                   if within_channel(blockage["box"], box) and blockage["density"] <= density]
        regions = [region for region in design.get("regions", []) if within_channel(region["box"], box)]
        result.expect("pin channel", bool(fitting) or bool(regions),
                      f"{name}: {len(fitting)} blockages of {density:.0f}% or less and "
                      f"{len(regions)} regions within {channel} um below")
    crossing = [item["name"] for item in cells
                if any(overlap((item["x"], item["y"],
                                item["x"] + macros_lef[item["master"]][1],
                                item["y"] + macros_lef[item["master"]][2]), box) for box in boxes.values())]
    result.expect("macro overlap", not crossing, f"{len(crossing)} cells overlap a macro {crossing[:1]}")

    # Pins
    die = design["die"]
    signal_pins = [pin for pin in design["pins"] if not pin["supply"]]
    edge = settings["PIN_EDGE"]
    edge_value = {"south": die[1], "north": die[3], "west": die[0], "east": die[2]}[edge]
    off_edge = [pin["name"] for pin in signal_pins
                if pin["x"] is None or abs((pin["y"] if edge in ("south", "north") else pin["x"]) - edge_value) > 1.0]
    result.expect("pin edge", not off_edge, f"{len(off_edge)} of {len(signal_pins)} pins off the {edge} edge {off_edge[:1]}")
    along = (lambda pin: pin["x"]) if edge in ("south", "north") else (lambda pin: pin["y"])
    groups = settings["PIN_GROUPS"].split()
    ordered = sorted((pin for pin in signal_pins if pin["x"] is not None), key=along)
    sequence = []
    for pin in ordered:
        group = next((index for index, pattern in enumerate(groups)
                      if fnmatch.fnmatchcase(pin["name"], pattern)), None)
        if group is None:
            result.expect("pin group", False, f"pin {pin['name']} is in no group")
        elif not sequence or sequence[-1] != group:
            sequence.append(group)
    result.expect("pin order", sequence == sorted(set(sequence)) and len(sequence) == len(set(sequence)),
                  f"pin groups along the edge: {[groups[index] for index in sequence]}")
    if args.pin_last and ordered:
        result.expect("clock pin", ordered[-1]["name"] == args.pin_last,
                      f"last pin along the edge {ordered[-1]['name']}, {args.pin_last} required")

    # Routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    result.expect("routing layers", top_layer == args.max_layer and settings.get("MIN_ROUTING_LAYER") in LAYER_ORDER,
                  f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {top_layer}, up to {args.max_layer} allowed")
    allowed = set(LAYER_ORDER[:LAYER_ORDER.index(args.max_layer) + 1])
    high_pins = [pin["name"] for pin in signal_pins if pin["layer"] not in allowed]
    result.expect("pin layers", not high_pins, f"{len(high_pins)} signal pins above {args.max_layer}")
    high_nets = design["net_layers"] - allowed
    result.expect("net layers", not high_nets, f"signal wires on {sorted(design['net_layers'])}, up to {args.max_layer} allowed")
    supply_top = set(LAYER_ORDER[:LAYER_ORDER.index(args.max_supply_layer) + 1])
    result.expect("supply layers", not (design["supply_layers"] - supply_top),
                  f"supply wires on {sorted(design['supply_layers'])}, up to {args.max_supply_layer} allowed")

    # Scan
    plain = [item["name"] for item in components if item["master"] in flop_plain]
    latch = [item["name"] for item in components if item["master"] in latches]
    result.expect("scan flops", not plain, f"{len(plain)} non-scan flops {plain[:1]}")
    result.expect("latches", not latch, f"{len(latch)} latches {latch[:1]}")
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def run(args):
    settings = read_make_settings([Path(args.platform) / "config.mk", args.config])
    macros_lef = read_lef_macros(args.lef)
    flop_plain = read_cell_list(Path(args.platform) / "cells" / "flop_plain.txt")
    latches = read_cell_list(Path(args.platform) / "cells" / "latch.txt")
    design = read_def(args.def_file)
    result = check(design, macros_lef, settings, args, flop_plain, latches)
    for key, message in result.passes:
        print(f"pass  {key:18s} {message}")
    for key, message in result.faults:
        print(f"FAIL  {key:18s} {message}")
    print(f"{len(result.passes)} passed, {len(result.faults)} failed")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--config", help="the level's config.mk")
    parser.add_argument("--utilization-tolerance", type=float, default=4.0, help="percentage points")
    parser.add_argument("--macro-count", type=int, default=0)
    parser.add_argument("--macro-corner", default="")
    parser.add_argument("--pin-edge", default="")
    parser.add_argument("--pin-last", default="")
    parser.add_argument("--max-layer", default="Metal5")
    parser.add_argument("--max-supply-layer", default="TopMetal1")
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--selftest", help="folder of a bad case that must fail")
    args = parser.parse_args()

    if args.selftest:
        case = Path(args.selftest)
        expected = [line.strip() for line in (case / "expected.txt").read_text().splitlines()
                    if line.strip() and not line.startswith("#")]
        case_args = (case / "args.txt").read_text().split()
        args = parser.parse_args(case_args + ["--def", str(case / "bad.def"), "--config", str(case / "config.mk"),
                                              "--lef", *args.lef, "--platform", args.platform])
        result = run(args)
        found = {key for key, _ in result.faults}
        missed = [key for key in expected if key not in found]
        for key in missed:
            print(f"selftest: the bad case did not raise '{key}'")
        if missed or not result.faults:
            print("selftest: FAIL")
            return 1
        print(f"selftest: PASS, the bad case failed on all {len(expected)} expected faults")
        return 0

    if not args.def_file or not args.config:
        parser.error("--def and --config are needed")
    if args.pin_edge:
        settings = read_make_settings([args.config])
        if settings.get("PIN_EDGE") != args.pin_edge:
            print(f"FAIL  pin edge setting PIN_EDGE is {settings.get('PIN_EDGE')}, {args.pin_edge} expected")
            return 1
    result = run(args)
    return 1 if result.faults else 0


if __name__ == "__main__":
    sys.exit(main())
