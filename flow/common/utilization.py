#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Cell, SRAM and partition areas and utilization
# ============================================================================

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            if not found or not kind:
                sys.exit(f"utilization: macro {name} in {path} has no SIZE or CLASS")
            sizes[name] = (float(found.group(1)), float(found.group(2)), kind.group(1))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit(f"utilization: {path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        sys.exit(f"utilization: {path} has no rows")
    row_lx = min(int(row[1]) for row in rows) / dbu
    row_ly = min(int(row[2]) for row in rows) / dbu
    row_ux = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / dbu
    row_uy = max(int(row[2]) for row in rows) / dbu

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"utilization: {path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"utilization: unparsed component in {path}: {entry.strip()[:80]}")
        components.append((fields[1], fields[2]))
    if len(components) != int(section.group(1)):
        sys.exit(f"utilization: {path} declares {section.group(1)} components, {len(components)} read")
    return die_box, (row_lx, row_ly, row_ux, row_uy), components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEFs")
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--exclude", nargs="*", default=["sg13g2_fill_*", "sg13g2_decap_*"],
                        help="cells left out of the standard-cell area")
    parser.add_argument("--target", type=float, required=True, help="utilization target, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--partition-report", help="the partition's own report, for a level that holds partitions")
    parser.add_argument("--measure-only", action="store_true", help="a level without a utilization target")
    parser.add_argument("--out", required=True, help="JSON report")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, core, components = read_def(args.def_file)

    # Areas by kind
    cell_area = 0.0
    left_out = 0.0
    sram_area = 0.0
    partition_area = 0.0
    partitions = 0
    for name, master in components:
        if master not in sizes:
            sys.exit(f"utilization: no LEF size for {master} ({name})")
        width, height, kind = sizes[master]
        area = width * height
        if kind == "BLOCK" and master.startswith("RM_"):
            sram_area += area
        elif kind == "BLOCK":
            partition_area += area
            partitions += 1
        elif any(fnmatch.fnmatch(master, pattern) for pattern in args.exclude):
            left_out += area
        else:
            cell_area += area

    # Core is the rows' extent, one row height above the last row's origin
    core_w = core[2] - core[0]
    core_h = core[3] + args.row_height - core[1]
    core_area = core_w * core_h
    free_area = core_area - sram_area - partition_area
    utilization = 100.0 * cell_area / free_area
    die_w = die[2] - die[0]
    die_h = die[3] - die[1]

    # Outline that the target gives: the free area the cells need at the
    # target plus the SRAMs, at the same aspect and core margins, and the
    # partitions at their own outline at the target
    target = args.target / 100.0
    core_needed = cell_area / target + sram_area
    scale = math.sqrt(core_needed / max(core_w * core_h - partition_area, 1e-9))
    margin_x = die_w - core_w
    margin_y = die_h - core_h
    if partitions:
        if not args.partition_report:
            sys.exit("utilization: a level with partitions needs --partition-report")
        partition_die = json.loads(Path(args.partition_report).read_text())["die_at_target_mm2"] * 1e6
        target_die = partitions * partition_die + core_needed + margin_x * die_h + margin_y * die_w
    else:
        target_die = (core_w * scale + margin_x) * (core_h * scale + margin_y)

    report = {
        "level": args.level,
        "def": str(args.def_file),
        "standard_cell_area_um2": round(cell_area, 1),
        "fill_and_decap_area_um2": round(left_out, 1),
        "sram_area_um2": round(sram_area, 1),
        "partition_area_um2": round(partition_area, 1),
        "partitions": partitions,
        "core_um": [round(core_w, 2), round(core_h, 2)],
        "core_area_um2": round(core_area, 1),
        "free_area_um2": round(free_area, 1),
        "die_um": [round(die_w, 2), round(die_h, 2)],
        "die_mm2": round(die_w * die_h / 1e6, 3),
        "utilization_pct": round(utilization, 2),
        "target_pct": args.target,
        "tolerance_pct": args.tolerance,
        "die_at_target_mm2": round(target_die / 1e6, 3),
        "die_side_at_target_um": round(math.sqrt(target_die), 1),
    }
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(report, indent=2) + "\n")
    for key, value in report.items():
        print(f"{key:26s} {value}")

    if args.measure_only:
        print(f"utilization: {args.level} at {utilization:.2f}%, measured only")
        return 0
    if abs(utilization - args.target) > args.tolerance:
        print(f"utilization: FAIL, {args.level} at {utilization:.2f}% against {args.target:.0f}% "
              f"+- {args.tolerance}")
        return 1
    print(f"utilization: PASS, {args.level} at {utilization:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
