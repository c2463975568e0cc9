#!/usr/bin/env python3
# ============================================================================
# make_platform.py
# Tightened IHP SG13G2 platform from the installed kit
# ============================================================================

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

KIT_NAME = "ihp-sg13g2"
STDCELL_LIB = "sg13g2_stdcell"
SRAM_LIB = "sg13g2_sram"
CORNER_FILES = {
    "slow": "slow_1p08V_125C",
    "fast": "fast_1p32V_m40C",
    "typ": "typ_1p20V_25C",
}
SRAM_CORNER_FILES = {
    "slow": "slow_1p08V_125C",
    "fast": "fast_1p32V_m55C",
    "typ": "typ_1p20V_25C",
}
CELL_LIST_FILES = ["latch.txt", "flop_plain.txt", "delay.txt", "clock.txt", "scan_map.txt"]

# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------


def read_liberty_cells(path):
    """Return {cell: {"groups": set, "pins": set}} for every cell of a Liberty file."""
    cells = {}
    cell_name = None
    depth = 0
    cell_depth = 0
    test_depth = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    group_pattern = re.compile(r'^\s*(ff|latch|statetable|test_cell|clock_gating_integrated_cell)\b')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    with open(path) as handle:
        for line in handle:
            match = cell_pattern.match(line)
            if match and cell_name is None:
                cell_name = match.group(1)
                cell_depth = depth
                cells[cell_name] = {"groups": set(), "pins": set()}
            elif cell_name is not None:
                group = group_pattern.match(line)
                if group:
                    if group.group(1) == "test_cell":
                        test_depth = depth
                    if test_depth is None or group.group(1) == "test_cell":
                        cells[cell_name]["groups"].add(group.group(1))
                pin = pin_pattern.match(line)
                if pin and test_depth is None and depth == cell_depth + 1:
                    cells[cell_name]["pins"].add(pin.group(1))
            depth += line.count("{") - line.count("}")
            if test_depth is not None and depth <= test_depth:
                test_depth = None
            if cell_name is not None and depth <= cell_depth:
                cell_name = None
    return cells


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------


def classify(cells):
    names = sorted(cells)
    is_flop = {name for name in names if "ff" in cells[name]["groups"]}
    is_scan = {name for name in is_flop if "test_cell" in cells[name]["groups"]}
    is_latch = {name for name in names if "latch" in cells[name]["groups"]}
    is_gate = {name for name in names if "clock_gating_integrated_cell" in cells[name]["groups"]}

    latch = [name for name in names if name.startswith("sg13g2_dl") and not name.startswith("sg13g2_dlygate")]
    flop_plain = [name for name in names if re.match(r"sg13g2_dfrbpq?_\d+$", name)]
    delay = [name for name in names if name.startswith("sg13g2_dlygate")]
    clock = [name for name in names
             if re.match(r"sg13g2_(buf|inv)_\d+$", name) or name in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")]

    # A kit cell that the name rules miss would slip into synthesis.
    problems = []
    for name in sorted(is_latch - set(latch)):
        problems.append(f"latch {name} is not covered by the latch rule")
    for name in sorted(is_flop - is_scan - set(flop_plain)):
        problems.append(f"non-scan flop {name} is not covered by the flop rule")
    for name in sorted(set(flop_plain) - is_flop):
        problems.append(f"{name} matches the flop rule but is no flop")
    for name in sorted(set(latch) - is_latch):
        problems.append(f"{name} matches the latch rule but is no latch")
    for name in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        if name not in is_gate:
            problems.append(f"clock gate {name} is missing or has no gating group")

    scan_map = []
    for name in flop_plain:
        scan_name = name.replace("sg13g2_d", "sg13g2_sd", 1)
        if scan_name not in is_scan:
            problems.append(f"{name} has no scan twin {scan_name}")
            continue
        extra = cells[scan_name]["pins"] - cells[name]["pins"]
        missing = cells[name]["pins"] - cells[scan_name]["pins"]
        if extra != {"SCD", "SCE"} or missing:
            problems.append(f"{scan_name} pins differ from {name} by more than SCD and SCE")
            continue
        scan_map.append(f"{name} {scan_name}")

    lists = {
        "latch.txt": (latch, "Latches, barred from synthesis and every later step"),
        "flop_plain.txt": (flop_plain, "Non-scan flops, swapped for scan twins after the floorplan"),
        "delay.txt": (delay, "Delay cells, released only for hold repair"),
        "clock.txt": (clock, "Cells allowed on clock nets"),
        "scan_map.txt": (scan_map, "Non-scan flop and its scan twin"),
    }
    return lists, problems


def list_text(name, description, entries):
    rule = "# " + "=" * 76
    head = [rule, f"# {name}", f"# {description}",
            "# Generated by flow/common/make_platform.py from the kit's Liberty", rule, ""]
    return "\n".join(head + entries) + "\n"


# ----------------------------------------------------------------------------
# Platform copy
# ----------------------------------------------------------------------------


def copy_platform(flow_home, kit_root, out_dir, cell_dir, sram_names):
    source = flow_home / "platforms" / KIT_NAME
    if out_dir.exists():
        shutil.rmtree(out_dir)
    view_folders = ("lib", "lef", "gds", "cdl", "verilog")
    shutil.copytree(source, out_dir, ignore=shutil.ignore_patterns(*view_folders))

    # The platform's own views, which sign-off reads too, and the kit's views
    # of the SRAMs that the platform lacks
    for folder in view_folders:
        (out_dir / folder).mkdir()
        for path in sorted((source / folder).iterdir()):
            link(path, out_dir / folder)
    sram = kit_root / "libs.ref" / SRAM_LIB
    for name in sram_names:
        if (out_dir / "lef" / f"{name}.lef").exists():
            # The platform's copies of the SRAM Liberty give the read-data
            # pins a max_capacitance of 6.4e-14 pF, which the kit's own
            # files give as 0.064 pF, so the kit's are taken
            for corner in SRAM_CORNER_FILES.values():
                liberty = out_dir / "lib" / f"{name}_{corner}.lib"
                liberty.unlink()
                link(sram / "lib" / liberty.name, out_dir / "lib")
            continue
        for corner in SRAM_CORNER_FILES.values():
            link(sram / "lib" / f"{name}_{corner}.lib", out_dir / "lib")
        link(sram / "lef" / f"{name}.lef", out_dir / "lef")
        link(sram / "gds" / f"{name}.gds", out_dir / "gds")
        cdl = sram / "cdl" / f"{name}.cdl"
        if cdl.exists():
            link(cdl, out_dir / "cdl")

    # Cell lists beside the platform
    shutil.copytree(cell_dir, out_dir / "cells")
    with open(out_dir / "config.mk", "a") as handle:
        handle.write(config_overrides())


def link(path, folder):
    if not path.exists():
        raise FileNotFoundError(f"kit file missing: {path}")
    (folder / path.name).symlink_to(path)


def config_overrides():
    return """
# ============================================================================
# Palembango-RIM tightening, appended by flow/common/make_platform.py
# ============================================================================

cell_list = $(strip $(shell grep -v '^\\#' $(PLATFORM_DIR)/cells/$(1) | awk '{print $$1}'))

# Barred cells
export LATCH_CELLS      := $(call cell_list,latch.txt)
export FLOP_PLAIN_CELLS := $(call cell_list,flop_plain.txt)
export DELAY_CELLS      := $(call cell_list,delay.txt)
export DONT_USE_CELLS   += $(LATCH_CELLS) $(FLOP_PLAIN_CELLS) $(DELAY_CELLS)

# Clock nets
export CLOCK_CELLS  := $(call cell_list,clock.txt)
export CTS_BUF_LIST ?= $(filter sg13g2_buf_%,$(CLOCK_CELLS))

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
"""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="platform folder to write")
    parser.add_argument("--cells", required=True, help="committed cell lists")
    parser.add_argument("--sram", nargs="*", default=[], help="SRAM macros to take from the kit")
    parser.add_argument("--update", action="store_true", help="rewrite the committed lists")
    args = parser.parse_args()

    kit_root = Path(os.environ["PDK_ROOT"]) / KIT_NAME
    flow_home = Path(os.environ["FLOW_HOME"])
    liberty = kit_root / "libs.ref" / STDCELL_LIB / "lib" / f"sg13g2_stdcell_{CORNER_FILES['slow']}.lib"

    cells = read_liberty_cells(liberty)
    if not cells:
        sys.exit(f"error: no cells read from {liberty}")
    lists, problems = classify(cells)

    # The platform's Liberty, which the flow reads, must give the same lists
    platform_liberty = flow_home / "platforms" / KIT_NAME / "lib" / liberty.name
    platform_lists, platform_problems = classify(read_liberty_cells(platform_liberty))
    problems += [f"platform: {problem}" for problem in platform_problems]
    for name, (entries, _) in lists.items():
        if platform_lists[name][0] != entries:
            problems.append(f"{name} differs between the kit and the platform Liberty")
    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)

    # Generated lists against the committed ones
    cell_dir = Path(args.cells)
    stale = []
    texts = {name: list_text(name, description, entries)
             for name, (entries, description) in lists.items()}
    for name, text in texts.items():
        path = cell_dir / name
        if args.update:
            cell_dir.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        elif not path.exists() or path.read_text() != text:
            stale.append(name)
    if stale:
        print(f"error: cell lists differ from the kit: {', '.join(stale)}", file=sys.stderr)
        print("error: rerun with --update and review the change", file=sys.stderr)
        sys.exit(1)

    copy_platform(flow_home, kit_root, Path(args.out), cell_dir, args.sram)
    for name, (entries, _) in lists.items():
        print(f"{name:16s} {len(entries):3d} cells")
    print(f"platform written to {args.out}")


if __name__ == "__main__":
    main()
