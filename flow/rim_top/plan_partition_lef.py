#!/usr/bin/env python3
# ============================================================================
# plan_partition_lef.py
# Planning LEF of the rim_beam outline
# ============================================================================

import argparse
import re
import sys

PIN_LAYER    = "Metal2"
PIN_WIDTH    = 0.20
PIN_DEPTH    = 0.80
PIN_PITCH    = 2.88
SITE_X       = 0.48
SUPPLY_LAYER = "TopMetal1"
SUPPLY_WIDTH = 2.20
SUPPLY_PITCH = 75.60
EDGE_KEEP    = 2.00
OBS_LAYERS   = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

PORT = re.compile(
    r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")


def read_ports(path, module):
    text = open(path).read()
    found = re.search(r"\bmodule\s+%s\b(.*?)\);" % module, text, re.S)
    if not found:
        sys.exit("plan_partition_lef: module %s not found in %s" % (module, path))
    ports = []
    for line in found.group(1).splitlines():
        match = PORT.match(line.split("//")[0])
        if not match:
            continue
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, direction))
            continue
        step = -1 if int(msb) >= int(lsb) else 1
        for bit in range(int(msb), int(lsb) + step, step):
            ports.append(("%s[%d]" % (name, bit), direction))
    if not ports:
        sys.exit("plan_partition_lef: no ports read for %s" % module)
    return ports


def snap(value):
    return round(round(value / SITE_X) * SITE_X, 3)


def rect(x0, y0, x1, y1):
    return "RECT %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1)


def write_lef(out, module, width, height, ports):
    # Pins along the south edge, clock pin at the east end
    ports = sorted(ports, key=lambda port: port[0].split("[")[0] == "clk")
    span = PIN_PITCH * (len(ports) - 1)
    if span > width - 2 * EDGE_KEEP:
        sys.exit("plan_partition_lef: %d pins need %.1f um of edge" % (len(ports), span))
    start = snap(width - EDGE_KEEP - span - PIN_PITCH)

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO %s" % module,
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             "  FOREIGN %s 0 0 ;" % module,
             "  SIZE %.3f BY %.3f ;" % (width, height),
             "  SYMMETRY X Y ;"]

    for index, (name, direction) in enumerate(ports):
        x = start + index * PIN_PITCH
        lines += ["  PIN %s" % name,
                  "    DIRECTION %s ;" % direction.upper(),
                  "    USE %s ;" % ("CLOCK" if name == "clk" else "SIGNAL"),
                  "    PORT",
                  "      LAYER %s ;" % PIN_LAYER,
                  "        " + rect(x - PIN_WIDTH / 2, 0, x + PIN_WIDTH / 2, PIN_DEPTH),
                  "    END",
                  "  END %s" % name]

    for net, use, offset in (("VDD", "POWER", SUPPLY_PITCH / 4),
                             ("VSS", "GROUND", 3 * SUPPLY_PITCH / 4)):
        lines += ["  PIN %s" % net,
                  "    DIRECTION INOUT ;",
                  "    USE %s ;" % use,
                  "    PORT"]
        x = offset
        while x + SUPPLY_WIDTH / 2 < width - EDGE_KEEP:
            lines += ["      LAYER %s ;" % SUPPLY_LAYER,
                      "        " + rect(x - SUPPLY_WIDTH / 2, EDGE_KEEP,
                                        x + SUPPLY_WIDTH / 2, height - EDGE_KEEP)]
            x += SUPPLY_PITCH
        lines += ["    END", "  END %s" % net]

    # Obstructions stop short of the pin edge
    lines.append("  OBS")
    for layer in OBS_LAYERS:
        lines += ["    LAYER %s ;" % layer,
                  "      " + rect(0, PIN_DEPTH + EDGE_KEEP, width, height)]
    lines += ["  END", "END %s" % module, "", "END LIBRARY"]
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--module", default="rim_beam")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.rtl, args.module)
    with open(args.output, "w") as out:
        write_lef(out, args.module, args.width, args.height, ports)
    print("plan_partition_lef: %s %.2f x %.2f um, %d pins"
          % (args.module, args.width, args.height, len(ports)))


if __name__ == "__main__":
    main()
