#!/usr/bin/env python3
# ============================================================================
# route_image.py
# Picture of a routed layout from its GDS
# ============================================================================

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

WIDTH_PX = 1000

# Routing layers of IHP SG13G2, bottom first: name, GDS layer, colour.
# Datatype 0 alone, so that metal fill (datatype 22) stays out of the picture.
LAYERS = [
    ("Metal2", 10, 0x3070e0),
    ("Metal3", 30, 0x30b050),
    ("Metal4", 50, 0xd09020),
    ("Metal5", 67, 0xc03060),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    view = klay.LayoutView()
    view.load_layout(args.gds, False)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    for name, number, colour in LAYERS:
        if layout.find_layer(kdb.LayerInfo(number, 0)) is None:
            sys.exit(f"route_image: {name} ({number}/0) is not in {args.gds}")
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

    box = top.dbbox()
    height_px = int(WIDTH_PX * box.height() / box.width())
    view.set_config("background-color", "#000000")
    view.zoom_box(box)
    view.save_image(args.output, WIDTH_PX, height_px)
    print(f"route_image: wrote {args.output} ({WIDTH_PX} x {height_px})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
