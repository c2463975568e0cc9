#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py
# TopMetal2 wide-line spacing check, rule TM2.bR
# ============================================================================

import argparse
import sys

import klayout.db as kdb

WIDE_UM    = 5.0
SPACE_UM   = 5.0
RUN_UM     = 50.0
GDS_LAYER  = (134, 0)
DEF_LAYER  = "TopMetal2"


def read_layout(path, lefs):
    options = kdb.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        config.produce_via_geometry = True
        config.routing_suffix = ""
        config.special_routing_suffix = ""
        config.pins_suffix = ""
        config.labels_suffix = ".LABEL"
    layout = kdb.Layout()
    layout.read(path, options)
    return layout


def top_metal2(layout, path):
    region = kdb.Region()
    found = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        is_def = info.name == DEF_LAYER
        is_gds = (info.layer, info.datatype) == GDS_LAYER
        if is_def or is_gds:
            found = True
            region += kdb.Region(layout.top_cell().begin_shapes_rec(index))
    if not found:
        sys.exit("check_tm2_spacing: no TopMetal2 layer in %s" % path)
    return region.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or GDS")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for a DEF")
    parser.add_argument("--report", help="text report of every violation")
    args = parser.parse_args()

    layout = read_layout(args.layout, args.lef)
    dbu = layout.dbu
    metal = top_metal2(layout, args.layout)

    # Lines wider than 5 um survive shrinking by half that width and growing back
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal

    # Facing edges closer than the space with more than the run in common,
    # kept where one of the two edges bounds a wide line
    pairs = metal.space_check(
        int(round(SPACE_UM / dbu)), False, kdb.Region.Projection,
        None, int(round(RUN_UM / dbu)) + 1, None)
    pairs = [pair for pair in pairs.each()
             if not kdb.Edges(pair.first).interacting(wide).is_empty()
             or not kdb.Edges(pair.second).interacting(wide).is_empty()]

    lines = []
    for pair in pairs:
        first, second = pair.first, pair.second
        gap = pair.distance() * dbu
        run = min(first.length(), second.length()) * dbu
        box = pair.bbox()
        lines.append("TM2.bR space %.3f um over %.1f um at (%.2f %.2f) - (%.2f %.2f)" % (
            gap, run, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

    summary = "check_tm2_spacing: %s: %d TopMetal2 shapes, %d wider than %.1f um, %d violations" % (
        args.layout, metal.count(), wide.count(), WIDE_UM, len(lines))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join([summary] + lines) + "\n")
    for line in lines:
        print(line)
    print(summary)
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
