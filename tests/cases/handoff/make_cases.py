#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Cuts the hand-off check's bad cases from good views
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow" / "common"))
from check_handoff import find_cell, liberty_tree, read_module_ports  # noqa: E402

CELL = "rim_beam"
KEPT = ["clk", "scan_mode", "bm_valid", "pk_ready", "seq_first", "pk_last", "sts_busy"]

# Each bad abstract has one fault, and the bad timing model one scaled arc
MOVED = "pk_ready"
MISSING = "seq_first"
TWICE = "sts_busy"
LAYER = "bm_valid"
SCALED = "bm_valid"
SCALE = 1.5
RAISE_UM = 40.0


def banner(comment, name, source, what):
    rule = "=" * 76
    return "\n".join(f"{comment} {line}" for line in (rule, name, f"{what}, made by make_cases.py from {source}", rule)) + "\n"


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------


def pin_blocks(text):
    return {found.group(1): found.group(0)
            for found in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M)}


def write_lefs(lef, out):
    text = Path(lef).read_text()
    head = text[:text.index("  PIN ")]
    head = "\n".join(line for line in head.splitlines() if not line.startswith("#")) + "\n"
    blocks = pin_blocks(text)
    missing = [name for name in KEPT if name not in blocks]
    if missing:
        sys.exit(f"make_cases: {lef} has no pins {missing}")
    tail = f"END {CELL}\n\nEND LIBRARY\n"

    def shifted(block):
        return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                      lambda m: f"RECT  {m.group(1)} {float(m.group(2)) + RAISE_UM:g} {m.group(3)} "
                                f"{float(m.group(4)) + RAISE_UM:g}", block)

    cases = {
        "good.lef": ("Seven pins as placed", {}),
        "moved.lef": (f"{MOVED} off its edge", {MOVED: shifted(blocks[MOVED])}),
        "missing.lef": (f"{MISSING} left out", {MISSING: ""}),
        "twice.lef": (f"{TWICE} stated twice", {TWICE: blocks[TWICE] + blocks[TWICE]}),
        "layer.lef": (f"{LAYER} on Metal3", {LAYER: blocks[LAYER].replace("LAYER Metal2 ;\n        RECT",
                                                                         "LAYER Metal3 ;\n        RECT")}),
    }
    for name, (what, changes) in cases.items():
        body = "".join(changes.get(pin, blocks[pin]) for pin in KEPT)
        if name != "good.lef" and body == "".join(blocks[pin] for pin in KEPT):
            sys.exit(f"make_cases: {name} came out equal to good.lef")
        Path(out, name).write_text(banner("#", name, Path(lef).name, what) + head + body + tail)


# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------


def write_libs(liberty, out):
    text = Path(liberty).read_text()
    tree = liberty_tree(text)
    library, cell = find_cell(text, tree, CELL)
    pins = {child.name: child for child in cell.children if child.kind == "pin"}
    missing = [name for name in KEPT if name not in pins]
    if missing:
        sys.exit(f"make_cases: {liberty} has no scalar pins {missing}")

    # The cell keeps its own attributes, supply pins and the kept pins
    parts = [text[cell.start:cell.body]]
    at = cell.body
    for child in cell.children:
        parts.append(text[at:child.start])
        if child.kind == "pg_pin" or (child.kind == "pin" and child.name in KEPT):
            parts.append(text[child.start:child.end])
        at = child.end
    parts.append(text[at:cell.end])
    cell_text = "".join(parts)
    used = set(re.findall(r"\((template_\d+)\)", cell_text))

    parts = [text[library.start:library.body]]
    at = library.body
    for child in library.children:
        parts.append(text[at:child.start])
        if child is cell:
            parts.append(cell_text)
        elif child.kind != "lu_table_template" or child.name in used:
            parts.append(text[child.start:child.end])
        at = child.end
    parts.append(text[at:library.end])
    good = "".join(parts)
    good = "\n".join(line for line in good.splitlines() if not line.startswith("/* generated-by")) + "\n"

    # One setup arc scaled: the rise constraint of SCALED against clk
    pin = re.search(r'pin\("%s"\) \{.*?\n    \}\n' % SCALED, good, re.S)
    arc = re.search(r"timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\((.*?)\);", pin.group(0), re.S)
    values = re.sub(r"-?\d+\.\d+|-?\d+", lambda m: f"{float(m.group(0)) * SCALE:.5f}", arc.group(1))
    start = pin.start() + arc.start(1)
    scaled = good[:start] + values + good[pin.start() + arc.end(1):]

    Path(out, "good.lib").write_text(banner("//", "good.lib", Path(liberty).name, "Seven pins as written") + good)
    Path(out, "scaled.lib").write_text(banner("//", "scaled.lib", Path(liberty).name,
                                              f"{SCALED} setup arc scaled") + scaled)


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------


def write_ports(netlist, out):
    declarations, _ = read_module_ports(netlist, CELL)
    kept = [item for item in declarations if item[3] in KEPT]
    lines = [f"module {CELL} ({', '.join(name for _, _, _, name in kept)});"]
    lines += [f"  {direction} {name};" for direction, _, _, name in kept]
    lines.append("endmodule")
    Path(out, "ports.v").write_text(banner("//", "ports.v", Path(netlist).name, "Ports of the cases") +
                                    "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    write_lefs(args.lef, args.out)
    write_libs(args.liberty, args.out)
    write_ports(args.netlist, args.out)
    print(f"make_cases: cases written to {args.out}")


if __name__ == "__main__":
    main()
