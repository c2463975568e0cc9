#!/usr/bin/env python3
# ============================================================================
# save_image.py
# Picture of the placed rim_top from its DEF
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

WIDTH_PX = 1200

# Drawn layers, bottom first: name, fill, frame, dither pattern
STYLE = [
    ("CELLS",     0x8c8c8c, 0x8c8c8c, 0),
    ("REGIONS",   0xe0c020, 0xe0c020, 1),
    ("SRAMS",     0xb03030, 0xff6060, 0),
    ("BLOCKS",    0x2f5f4f, 0x60c090, 0),
    ("TopMetal2", 0x4070d0, 0x4070d0, 9),
]


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(
                r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(def_file, lefs):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_regions = True
    config.region_layer = "REGIONS"
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = False
    config.produce_routing = False
    config.produce_special_routing = True
    config.special_routing_suffix = ""
    config.produce_labels = False
    config.produce_lef_pins = False
    layout = kdb.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef)
    sizes = macro_sizes(args.lef)
    top = layout.top_cell()
    dbu = layout.dbu

    # Outlines by kind from the LEF sizes, standard cells merged into placed
    # areas; vias of the grid are left out
    kinds = {"BLOCKS": kdb.Region(), "SRAMS": kdb.Region(), "CELLS": kdb.Region()}
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes:
            continue
        width, height = sizes[name]
        box = kdb.Box(0, 0, int(round(width / dbu)), int(round(height / dbu))).transformed(instance.trans)
        if name == "rim_beam":
            kinds["BLOCKS"].insert(box)
        elif name.startswith("RM_IHPSG13"):
            kinds["SRAMS"].insert(box)
        else:
            kinds["CELLS"].insert(box)
    if kinds["BLOCKS"].count() != 4:
        sys.exit("save_image: %d partitions found in the DEF, 4 expected" % kinds["BLOCKS"].count())
    top.clear_insts()
    for name, region in kinds.items():
        top.shapes(layout.layer(kdb.LayerInfo(name))).insert(region.merged())

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name
    shown = view.cellview(index).layout()
    for name, fill, frame, dither in STYLE:
        layer = shown.find_layer(kdb.LayerInfo(name))
        if layer is None:
            sys.exit("save_image: layer %s is missing from the layout" % name)
        props = klay.LayerPropertiesNode()
        props.source_layer_index = layer
        props.source_cellview = index
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = int(round(WIDTH_PX * box.height() / box.width()))
    view.save_image(args.output, WIDTH_PX, height)
    print("save_image: wrote %s, %d x %d pixels, %d bytes" % (
        args.output, WIDTH_PX, height, os.path.getsize(args.output)))


if __name__ == "__main__":
    main()
