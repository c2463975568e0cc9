#!/usr/bin/env python3
# ============================================================================
# antenna_cases.py
# Single-gate GDS cases for the antenna check
# ============================================================================

import argparse
from pathlib import Path

import klayout.db as kdb

# GDS layers as the PDK's antenna deck reads them
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
RECOG_DIODE = (99, 31)

# One n-channel gate of 0.13 um x 1.00 um (0.13 um2) without pSD, so both
# sides of the gate are n-type active. Neither side has a contact, so only
# the poly reaches the gate's net.
GATE_SHAPES = [
    (ACTIV, (-0.50, 0.00, 0.63, 1.00)),
    (GATPOLY, (0.00, -0.18, 0.13, 1.30)),
    (GATPOLY, (-0.20, 1.30, 0.33, 1.80)),
    (CONT, (-0.015, 1.47, 0.145, 1.63)),
]

# Metal1 on the poly pad (0.27 um2), or a plate of 400 um2, about 3000
# times the gate area where the limit without a diode is 200
PAD = (METAL1, (-0.20, 1.30, 0.33, 1.80))
PLATE = (METAL1, (-0.20, 1.30, 19.80, 21.30))


# n-diode of 0.61 um2 at (x, y), drawn as in sg13g2_antennanp
def diode(x, y):
    return [
        (ACTIV, (x, y, x + 0.78, y + 0.78)),
        (RECOG_DIODE, (x - 0.02, y - 0.02, x + 0.80, y + 0.80)),
        (CONT, (x + 0.31, y + 0.31, x + 0.47, y + 0.47)),
    ]


# A diode outside the plate, joined to it only on Metal2, so the gate
# meets the plate's charge on Metal1 unprotected
DIODE_ON_METAL2 = diode(25.00, 5.00) + [
    (METAL1, (24.90, 4.90, 25.88, 5.88)),
    (VIA1, (25.30, 5.30, 25.49, 5.49)),
    (VIA1, (19.00, 5.30, 19.19, 5.49)),
    (METAL2, (18.90, 5.20, 25.59, 5.59)),
]

# Cases by name
CASES = {
    "plate": GATE_SHAPES + [PLATE],
    "pad": GATE_SHAPES + [PAD],
    "plate_diode": GATE_SHAPES + [PLATE] + diode(5.00, 5.00),
    "plate_diode_metal2": GATE_SHAPES + [PLATE] + DIODE_ON_METAL2,
}


def write_case(name, shapes, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    for (layer, datatype), (left, bottom, right, top) in shapes:
        index = layout.layer(layer, datatype)
        cell.shapes(index).insert(kdb.DBox(left, bottom, right, top))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for NAME.gds")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, shapes in CASES.items():
        write_case(name, shapes, out / f"{name}.gds")
    print(f"antenna_cases: {len(CASES)} cases in {out}")


if __name__ == "__main__":
    main()
