#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Cell, flop and area counts of a synthesized netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def liberty_cells(path):
    """Return {cell: (area, is_sequential)} from a Liberty file."""
    cells = {}
    name = None
    depth = 0
    cell_depth = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match and name is None:
                name = match.group(1)
                cell_depth = depth
                cells[name] = [0.0, False]
            elif name is not None:
                area = re.match(r"^\s*area\s*:\s*([0-9.eE+-]+)", line)
                if area and depth == cell_depth + 1:
                    cells[name][0] = float(area.group(1))
                if re.match(r"^\s*(ff|latch)\s*\(", line):
                    cells[name][1] = True
            depth += line.count("{") - line.count("}")
            if name is not None and depth <= cell_depth:
                name = None
    return {cell: tuple(value) for cell, value in cells.items()}


def netlist_instances(path, top):
    """Return [(cell, instance)] of the module named top in a flat netlist."""
    instances = []
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if inside and re.match(r"^\s*endmodule", line):
                break
            if inside:
                match = pattern.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def hierarchy_of(instance):
    """First level of the instance path, or '' for gates named by synthesis."""
    if re.match(r"^_\d+_$", instance) or "." not in instance:
        return ""
    return instance.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--parameters", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    instances = netlist_instances(args.netlist, args.top)
    if not instances:
        sys.exit(f"cell_count: no instances of {args.top} in {args.netlist}")

    unknown = sorted({cell for cell, _ in instances if cell not in library and cell not in args.macros})
    if unknown:
        sys.exit(f"cell_count: cells missing from the Liberty file: {' '.join(unknown)}")

    by_cell = Counter()
    cells = 0
    flops = 0
    macros = 0
    area = 0.0
    hierarchy = defaultdict(lambda: [0, 0, 0.0])
    for cell, instance in instances:
        by_cell[cell] += 1
        if cell in args.macros:
            macros += 1
            continue
        cell_area, sequential = library[cell]
        cells += 1
        area += cell_area
        flops += sequential
        row = hierarchy[hierarchy_of(instance)]
        row[0] += 1
        row[1] += sequential
        row[2] += cell_area

    lines = [
        f"Cell counts of {args.top}",
        f"netlist     {args.netlist}",
        f"parameters  {args.parameters or 'RTL defaults'}",
        "",
        f"{'standard cells':28s} {cells:9d}",
        f"{'flops':28s} {flops:9d}",
        f"{'macros':28s} {macros:9d}",
        f"{'standard-cell area (um2)':28s} {area:11.1f}",
        "",
        "By first level of the instance path. Gates that synthesis named",
        "itself carry no path and are counted under (unnamed).",
        "",
        f"{'hierarchy':40s} {'cells':>8s} {'flops':>8s} {'area um2':>12s}",
    ]
    for name in sorted(hierarchy, key=lambda key: (key == "", key)):
        count, flop_count, cell_area = hierarchy[name]
        lines.append(f"{name or '(unnamed)':40s} {count:8d} {flop_count:8d} {cell_area:12.1f}")
    lines += ["", f"{'cell':28s} {'count':>8s}"]
    for cell, count in sorted(by_cell.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{cell:28s} {count:8d}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    main()
