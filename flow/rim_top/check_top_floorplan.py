#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py
# Floorplan rules of rim_top held against a placed DEF
# ============================================================================

import argparse
import re
import sys

STAGE_REACH_UM = 200.0
CHANNEL_MIN_UM = 40.0
EDGE_GAP_UM    = 30.0
BAND_SLACK_UM  = 15.0
ORIENTS        = {0: "N", 1: "FN", 2: "FS", 3: "S"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro, pin, use = None, None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use in ("SIGNAL", "CLOCK"):
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[macro].setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / scale, float(y) / scale,
                     (float(x) + int(count_x) * float(step_x)) / scale))
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            components.append({"name": match.group(1).replace("\\", ""), "master": match.group(2),
                               "x": float(place.group(2)) / scale, "y": float(place.group(3)) / scale,
                               "orient": place.group(4)})
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET.*?;", section, re.M | re.S):
        block = match.group(0)
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        pins[match.group(1).replace("\\", "")] = None if not place else (
            float(place.group(1)) / scale, float(place.group(2)) / scale)
    return die, rows, components, pins


def transform(point, size, origin, orient):
    (px, py), (width, height), (x, y) = point, size, origin
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return x + px, y + py


class Result:
    def __init__(self):
        self.failed = []

    def expect(self, name, condition, message):
        print("%s  %-16s %s" % ("PASS" if condition else "FAIL", name, message))
        if not condition:
            self.failed.append(name)


def check(args):
    settings = read_settings(args.config)
    sizes, lef_pins = read_lef(args.lef)
    die, rows, components, pins = read_def(args.def_file)
    result = Result()
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + args.row_height)
    centre_x = (die[0] + die[2]) / 2

    # Partitions in the quadrants
    blocks = {}
    for item in components:
        if item["master"] != args.partition:
            continue
        match = re.search(r"(?:u_beam|g_beam\[)([0-3])", item["name"])
        if match:
            blocks[int(match.group(1))] = item
    result.expect("partitions", sorted(blocks) == [0, 1, 2, 3],
                  "copies %s of %s, 0 to 3 expected" % (sorted(blocks), args.partition))
    if sorted(blocks) != [0, 1, 2, 3]:
        return result
    width, height = sizes[args.partition]
    boxes = {index: (item["x"], item["y"], item["x"] + width, item["y"] + height) for index, item in blocks.items()}
    wrong = [index for index, item in blocks.items() if item["orient"] != ORIENTS[index]]
    result.expect("orientation", not wrong, "copies %s turned otherwise than R0, MY, MX, R180" % wrong)
    corners = {0: (boxes[0][0], boxes[0][3]), 1: (boxes[1][2], boxes[1][3]),
               2: (boxes[2][0], boxes[2][1]), 3: (boxes[3][2], boxes[3][1])}
    wanted = {0: (core[0], core[3]), 1: (core[2], core[3]), 2: (core[0], core[1]), 3: (core[2], core[1])}
    astray = [index for index in range(4)
              if max(abs(corners[index][0] - wanted[index][0]), abs(corners[index][1] - wanted[index][1])) > 1.0]
    result.expect("quadrants", not astray, "copies %s away from their core corners" % astray)
    gaps = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    result.expect("edge gaps", max(gaps) <= EDGE_GAP_UM,
                  "die to partition %.1f um at most, %.0f allowed" % (max(gaps), EDGE_GAP_UM))

    # Band and spine
    band = (max(boxes[2][3], boxes[3][3]), min(boxes[0][1], boxes[1][1]))
    spine = (max(boxes[0][2], boxes[2][2]), min(boxes[1][0], boxes[3][0]))
    band_plan = float(settings["RIM_TOP_BAND_HEIGHT"])
    result.expect("band", abs(band[1] - band[0] - band_plan) <= BAND_SLACK_UM,
                  "%.1f um high, %.0f planned" % (band[1] - band[0], band_plan))
    result.expect("spine", spine[1] - spine[0] >= float(settings["RIM_TOP_SPINE_WIDTH"]) - 1.0,
                  "%.1f um wide, %s at least" % (spine[1] - spine[0], settings["RIM_TOP_SPINE_WIDTH"]))

    # Partition pins face the band, clock pin toward the spine
    facing, clock = [], []
    for index, item in blocks.items():
        placed = {name: transform(point, (width, height), (item["x"], item["y"]), item["orient"])
                  for name, point in lef_pins[args.partition].items()}
        edge = band[0] if index >= 2 else band[1]
        if any(abs(y - edge) > 2.0 for _, y in placed.values()):
            facing.append(index)
        inner = (lambda x: -x) if index in (0, 2) else (lambda x: x)
        nearest = min(placed, key=lambda name: inner(placed[name][0]))
        if nearest != args.clock_pin:
            clock.append(index)
    result.expect("pin edge", not facing, "copies %s with pins off the band" % facing)
    result.expect("clock pin", not clock, "copies %s whose pin nearest the spine is not %s" % (clock, args.clock_pin))

    # SRAM stacks in the spine
    srams = [item for item in components if item["master"] == args.sram]
    sram_w, sram_h = sizes[args.sram] if srams else (0.0, 0.0)
    north = [item for item in srams if item["y"] >= band[1] - 0.01]
    south = [item for item in srams if item["y"] + sram_h <= band[0] + 0.01]
    result.expect("sram count", len(north) == args.srams_per_half and len(south) == args.srams_per_half,
                  "%d above and %d below the band, %d each expected" % (len(north), len(south), args.srams_per_half))
    turned = [item["name"] for item in srams if item["orient"] != "N"]
    result.expect("sram orient", not turned, "%d SRAMs not in R0 %s" % (len(turned), turned[:1]))
    outside = [item["name"] for item in srams if item["x"] < spine[0] - 0.01 or item["x"] + sram_w > spine[1] + 0.01]
    result.expect("sram spine", not outside, "%d SRAMs outside the spine %s" % (len(outside), outside[:1]))
    cramped = []
    for item in srams:
        floor = band[1] if item in north else core[1]
        below = [other["y"] + sram_h for other in srams if other["y"] + sram_h <= item["y"] + 0.01 and other is not item]
        channel = item["y"] - max(below + [floor])
        if channel < CHANNEL_MIN_UM:
            cramped.append(item["name"])
    result.expect("pin channel", not cramped,
                  "%d SRAMs with less than %.0f um below them %s" % (len(cramped), CHANNEL_MIN_UM, cramped[:1]))

    # Ports
    unplaced = [name for name, point in pins.items() if point is None]
    result.expect("ports placed", not unplaced, "%d ports unplaced %s" % (len(unplaced), unplaced[:1]))
    crossing, others = [], []
    for name, point in pins.items():
        if point is None:
            continue
        if name.startswith("smp_in_"):
            twin = pins.get("smp_out_" + name[len("smp_in_"):])
            ok = (abs(point[0] - die[0]) < 1.0 and band[0] <= point[1] <= band[1] and twin is not None
                  and abs(twin[0] - die[2]) < 1.0 and abs(twin[1] - point[1]) < 0.5)
            if not ok:
                crossing.append(name)
        elif not name.startswith("smp_out_"):
            if abs(point[1] - die[1]) > 1.0 or not spine[0] <= point[0] <= spine[1]:
                others.append(name)
    result.expect("sample ports", not crossing,
                  "%d input bits not facing their output bit across the band %s" % (len(crossing), crossing[:1]))
    result.expect("foot ports", not others, "%d other ports off the spine's foot %s" % (len(others), others[:1]))

    # Pass-through stages
    reach = {"west": lambda x: x - core[0] <= STAGE_REACH_UM,
             "centre": lambda x: abs(x - centre_x) <= STAGE_REACH_UM,
             "east": lambda x: core[2] - x <= STAGE_REACH_UM}
    for stage, near in reach.items():
        cells = [item for item in components if re.search(r"(^|[./])u_passthrough[./]%s_" % stage, item["name"])]
        astray = [item["name"] for item in cells if not near(item["x"]) or not band[0] <= item["y"] <= band[1]]
        result.expect("stage " + stage, cells and not astray,
                      "%d cells, %d beyond %.0f um of their place %s" % (len(cells), len(astray), STAGE_REACH_UM, astray[:1]))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--partition", default="rim_beam")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_256x32_c2_bm_bist")
    parser.add_argument("--srams-per-half", type=int, default=5)
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--row-height", type=float, default=3.78)
    args = parser.parse_args()

    result = check(args)
    print("check_top_floorplan: %s: %d failed%s" % (
        args.def_file, len(result.failed), (": " + ", ".join(result.failed)) if result.failed else ""))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
