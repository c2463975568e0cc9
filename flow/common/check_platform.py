#!/usr/bin/env python3
# ============================================================================
# check_platform.py
# Generated technology set-up held against the installed kit
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

KIT_NAME = "ihp-sg13g2"
STDCELL_LIB = "sg13g2_stdcell"
VIEW_FOLDERS = ("lib", "lef", "gds", "cdl", "verilog")
CELL_LISTS = ("latch.txt", "flop_plain.txt", "delay.txt", "clock.txt", "scan_map.txt")
CHANGE_LISTS = ("liberty_changes.txt", "cells/liberty_changes.txt")
CORNER_LIBERTY = ("sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_stdcell_typ_1p20V_25C.lib",
                  "sg13g2_stdcell_fast_1p32V_m40C.lib")

# Variables that the generated config.mk may set beyond the kit's
ADDED_SETTINGS = {"LATCH_CELLS", "FLOP_PLAIN_CELLS", "DELAY_CELLS", "CLOCK_CELLS", "CTS_BUF_LIST"}

# Settings judged by a rule of their own. Every other kit setting keeps its value.
RULED_SETTINGS = {"DONT_USE_CELLS", "FILL_CELLS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                  "TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT", "MIN_BUF_CELL_AND_PORTS",
                  "ABC_DRIVER_CELL", "IO_PLACER_H", "IO_PLACER_V"} | ADDED_SETTINGS

MAKE_SETTINGS = {"MAKEFILE_LIST", "CHECK_CONFIGS", "PLATFORM_DIR"}

LOWER_IS_TIGHTER = {"max_capacitance", "max_transition", "max_fanout", "default_max_capacitance",
                    "default_max_transition", "default_max_fanout"}
HIGHER_IS_TIGHTER = {"min_capacitance", "min_fanout", "min_transition", "min_period",
                     "min_pulse_width_high", "min_pulse_width_low"}
GROUP_KEYS = ("related_pin", "related_pg_pin", "timing_type", "timing_sense", "when",
              "related_output_pin", "sdf_cond")


class Unreadable(Exception):
    pass


class Findings:
    def __init__(self):
        self.faults = []
        self.notes = []
        self.figures = []

    def fail(self, code, subject, text):
        self.faults.append((code, subject, text))

    def note(self, text):
        self.notes.append(text)

    def figure(self, name, value):
        self.figures.append((name, value))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def attribute(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.strip()


def parse_liberty(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n") + " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def need(position):
        if position >= count:
            raise Unreadable(f"{path}: ends inside a statement")
        return tokens[position]

    def skip_lines(position):
        while position < count and tokens[position] == "\n":
            position += 1
        return position

    # A simple attribute may end at the line's end without its ';', as the
    # kit's SRAM views do
    while index < count:
        index = skip_lines(index)
        if index >= count:
            break
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced closing brace")
            stack.pop()
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if token in "(){}:;,":
            raise Unreadable(f"{path}: unexpected '{token}' near token {index}")
        following = need(skip_lines(index + 1))
        if following == ":":
            index = skip_lines(index + 1) + 1
            words = []
            while need(index) not in (";", "\n"):
                if tokens[index] in "{}":
                    raise Unreadable(f"{path}: attribute {token} has no closing ';'")
                words.append(tokens[index])
                index += 1
            index += 1
            if not words:
                raise Unreadable(f"{path}: attribute {token} has no value")
            stack[-1].attributes.append((token, unquote(" ".join(words))))
        elif following == "(":
            index = skip_lines(index + 1) + 1
            args = []
            words = []
            while need(index) != ")":
                if tokens[index] == ",":
                    args.append(unquote(" ".join(words)))
                    words = []
                elif tokens[index] in "{};":
                    raise Unreadable(f"{path}: '{token}(' has no closing ')'")
                elif tokens[index] != "\n":
                    words.append(tokens[index])
                index += 1
            if words or args:
                args.append(unquote(" ".join(words)))
            index += 1
            ahead = skip_lines(index)
            if ahead < count and tokens[ahead] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = ahead + 1
            else:
                stack[-1].attributes.append((token, ", ".join(args)))
                if ahead < count and tokens[ahead] == ";":
                    index = ahead + 1
        else:
            raise Unreadable(f"{path}: cannot read '{token} {following}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, 1 expected")
    return libraries[0]


def flatten(group, prefix="", values=None):
    if values is None:
        values = {}
    seen = {}
    for name, value in group.attributes:
        key = name
        seen[name] = seen.get(name, 0) + 1
        if seen[name] > 1:
            key = f"{name}#{seen[name]}"
        values[prefix + key] = value
    taken = {}
    for child in group.groups:
        if child.args and child.args != [""]:
            segment = f"{child.kind}({','.join(child.args)})"
        else:
            marks = [f"{name}={child.attribute(name)}" for name in GROUP_KEYS if child.attribute(name)]
            segment = f"{child.kind}[{','.join(marks)}]"
        taken[segment] = taken.get(segment, 0) + 1
        if taken[segment] > 1:
            segment = f"{segment}#{taken[segment]}"
        flatten(child, prefix + segment + "/", values)
    return values


def as_number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def same_value(first, second):
    if first == second:
        return True
    one, two = as_number(first), as_number(second)
    if one is None or two is None:
        return " ".join(first.split()) == " ".join(second.split())
    return math.isclose(one, two, rel_tol=1e-9, abs_tol=0.0)


def attribute_name(key):
    return re.sub(r"#\d+$", "", key.rsplit("/", 1)[-1])


def judge_change(key, before, after):
    name = attribute_name(key)
    if name == "dont_use":
        if (after or "").lower() == "true" and (before or "false").lower() != "true":
            return "tightened"
        return "loosened"
    if name in LOWER_IS_TIGHTER or name in HIGHER_IS_TIGHTER:
        if after is None:
            return "loosened"
        new = as_number(after)
        if before is None:
            return "tightened" if new is not None else "changed"
        old = as_number(before)
        if old is None or new is None:
            return "changed"
        tighter = new < old if name in LOWER_IS_TIGHTER else new > old
        return "tightened" if tighter else "loosened"
    return "changed"


def cell_table(library):
    cells = {}
    for cell in library.children("cell"):
        name = cell.args[0] if cell.args else ""
        pins = {}
        for holder in [cell] + cell.children("bus") + cell.children("bundle"):
            for pin in holder.children("pin"):
                for pin_name in pin.args:
                    pins[pin_name] = {"direction": pin.attribute("direction", holder.attribute("direction", "")),
                                      "function": pin.attribute("function", "")}
        kinds = {group.kind for group in cell.groups}
        cells[name] = {
            "pins": pins,
            "ff": "ff" in kinds,
            "latch": "latch" in kinds,
            "scan": "test_cell" in kinds,
            "gate": cell.attribute("clock_gating_integrated_cell") is not None,
            "filler": (cell.attribute("is_filler_cell", "") or "").lower() == "true",
            "decap": (cell.attribute("is_decap_cell", "") or "").lower() == "true",
        }
    return cells


def cell_kind(cell, name=""):
    if cell["gate"]:
        return "clock gate"
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [(name, pin) for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return "other"
    source = inputs[0]
    function = re.sub(r"[\s()]", "", outputs[0][1]["function"])
    if function == source and re.match(r"sg13g2_dlygate", name):
        return "delay cell"
    if function == source:
        return "buffer"
    if function in (f"!{source}", f"{source}'", f"(!{source})"):
        return "inverter"
    return "other"


# ----------------------------------------------------------------------------
# LEF, tracks and DEF
# ----------------------------------------------------------------------------

def read_tech_lef(path):
    layers = []
    vias = {}
    block = None
    current = None
    table = False
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0].upper()
        if block is None:
            if key == "LAYER" and len(words) >= 2:
                block = ("LAYER", words[1])
                current = {"name": words[1], "type": "", "direction": "", "pitch": None,
                           "width": None, "spacing": []}
                table = False
            elif key == "VIA" and len(words) >= 2:
                block = ("VIA", words[1])
                vias[words[1]] = []
            elif key in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block = ("SKIP", words[1])
            elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block = ("SKIP", key)
            continue
        if key == "END" and len(words) >= 2 and words[1] == block[1]:
            if block[0] == "LAYER":
                layers.append(current)
            block = None
            continue
        if block[0] == "VIA":
            if key == "LAYER" and len(words) >= 2:
                vias[block[1]].append(words[1].rstrip(";"))
            continue
        if block[0] != "LAYER":
            continue
        value = words[1].rstrip(";") if len(words) > 1 else ""
        if key == "TYPE":
            current["type"] = value.upper()
        elif key == "DIRECTION":
            current["direction"] = value.upper()
        elif key == "PITCH":
            current["pitch"] = float(value)
        elif key == "SPACINGTABLE":
            table = True
        elif key == "WIDTH" and table and len(words) >= 3:
            current["spacing"].append(float(words[2].rstrip(";")))
            if line.rstrip().endswith(";"):
                table = False
        elif key == "WIDTH" and current["width"] is None:
            current["width"] = float(value)
        elif key == "SPACING" and len(words) == 3:
            current["spacing"].append(float(value))
        elif table and line.rstrip().endswith(";"):
            table = False
    if block is not None:
        raise Unreadable(f"{path}: {block[0]} {block[1]} is not closed")
    routing = [layer for layer in layers if layer["type"] == "ROUTING"]
    if not routing:
        raise Unreadable(f"{path}: no routing layers")
    return routing, vias


def read_make_tracks(path):
    tracks = {}
    pattern = re.compile(r"^\s*make_tracks\s+(\S+)\s+(.*)$")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.strip().startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: not a make_tracks line: {line.strip()}")
        options = dict(zip(match.group(2).split()[0::2], match.group(2).split()[1::2]))
        try:
            tracks[match.group(1)] = {axis: float(options[f"-{axis}_pitch"]) for axis in ("x", "y")}
        except (KeyError, ValueError):
            raise Unreadable(f"{path}:{number}: no x and y pitch: {line.strip()}")
    if not tracks:
        raise Unreadable(f"{path}: no tracks")
    return tracks


def read_track_hook(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    found = {}
    for name in ("tracks_layers", "tracks_x_pitch", "tracks_y_pitch"):
        match = re.search(rf"^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no 'set {name}'")
        found[name] = match.group(1).strip("{}").split()
    if not re.search(r"make_tracks\s+\$tracks_layer\s+.*-x_pitch\s+\$tracks_x_pitch.*-y_pitch\s+\$tracks_y_pitch", text):
        raise Unreadable(f"{path}: make_tracks is not called with the pitches set above")
    pitch_x, pitch_y = float(found["tracks_x_pitch"][0]), float(found["tracks_y_pitch"][0])
    return {layer: {"x": pitch_x, "y": pitch_y} for layer in found["tracks_layers"]}


def read_def_layers(path, lef_vias):
    wires = {}
    vias = {}
    pins = {}
    def_vias = {}
    section = None
    via_name = None
    net_use = "SIGNAL"
    pin_use = "SIGNAL"
    route = re.compile(r"(?:\+\s*ROUTED|\bNEW|\+\s*FIXED|\+\s*COVER)\s+(\S+)\s+(.*?)(?=(?:\bNEW\b|\+|;|$))")
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "PINS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                    def_vias[via_name] = []
                match = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match and via_name:
                    def_vias[via_name] = list(match.groups())
                for rect in re.finditer(r"\+\s*RECT\s+(\S+)", line):
                    if via_name:
                        def_vias[via_name].append(rect.group(1))
            elif section == "PINS":
                if words[0] == "-":
                    pin_use = "SIGNAL"
                match = re.search(r"\+\s*USE\s+(\S+)", line)
                if match:
                    pin_use = match.group(1)
                for layer in re.findall(r"\+\s*LAYER\s+(\S+)", line):
                    if pin_use not in ("POWER", "GROUND"):
                        pins[layer] = pins.get(layer, 0) + 1
            elif section == "NETS":
                if words[0] == "-":
                    net_use = "SIGNAL"
                match = re.search(r"\+\s*USE\s+(\S+)", line)
                if match:
                    net_use = match.group(1)
                if net_use in ("POWER", "GROUND"):
                    continue
                for layer, rest in route.findall(line):
                    points = rest.count("(")
                    if points >= 2 or "RECT" in rest:
                        wires[layer] = wires.get(layer, 0) + 1
                    rest = re.sub(r"\b(?:TAPERRULE|STYLE|MASK)\s+\S+", " ", rest)
                    rest = re.sub(r"\bRECT\s*\([^)]*\)", " ", rest)
                    names = [word for word in rest.replace("(", " ").replace(")", " ").split()
                             if not re.match(r"^[-\d*]+$", word) and word not in ("TAPER", "VIRTUAL")]
                    for name in names:
                        vias[name] = vias.get(name, 0) + 1
    if section is not None:
        raise Unreadable(f"{path}: section {section} is not closed")
    via_layers = {}
    for name, uses in vias.items():
        layers = def_vias.get(name) or lef_vias.get(name)
        if not layers:
            raise Unreadable(f"{path}: via {name} is defined neither in the DEF nor in the technology LEF")
        via_layers[name] = (layers, uses)
    return wires, via_layers, pins


# ----------------------------------------------------------------------------
# Make settings
# ----------------------------------------------------------------------------

EVALUATE = r"""
$(foreach file,$(CHECK_CONFIGS),$(eval include $(file)))
include $(PLATFORM_DIR)/config.mk
$(foreach name,$(sort $(.VARIABLES)),$(if $(filter file override,$(origin $(name))),$(if $(findstring $$(1),$(value $(name))),,$(info @@$(name)@@$($(name))))))
all: ; @:
"""


def evaluate_config(platform_dir, configs, defines):
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(EVALUATE)
        script = handle.name
    try:
        command = ["make", "--no-print-directory", "-s", "-r", "-R", "-f", script,
                   f"PLATFORM_DIR={platform_dir}", f"CHECK_CONFIGS={' '.join(str(c) for c in configs)}"]
        command += [f"{name}={value}" for name, value in defines.items()]
        # A bare environment, so that no exported variable of the calling
        # make reaches a ?= of the set-up
        environment = {key: os.environ[key] for key in ("PATH", "HOME", "LANG") if key in os.environ}
        result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"make could not evaluate {platform_dir}/config.mk: {error}")
    finally:
        os.unlink(script)
    if result.returncode != 0:
        raise Unreadable(f"make failed on {platform_dir}/config.mk: {result.stderr.strip()[:300]}")
    settings = {}
    for line in result.stdout.splitlines():
        if line.startswith("@@"):
            name, _, value = line[2:].partition("@@")
            settings[name] = " ".join(value.replace(str(platform_dir), "$(PLATFORM_DIR)").split())
    return settings, result.stderr.strip()


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Kit:
    def __init__(self, flow_home, pdk_root):
        self.platform = Path(flow_home) / "platforms" / KIT_NAME
        self.pdk = Path(pdk_root) / KIT_NAME
        for folder in (self.platform, self.pdk / "libs.ref"):
            if not folder.is_dir():
                raise Unreadable(f"kit folder missing: {folder}")
        liberty = f"{STDCELL_LIB}_slow_1p08V_125C.lib"
        self.pdk_cells = cell_table(parse_liberty(self.pdk / "libs.ref" / STDCELL_LIB / "lib" / liberty))
        self.platform_cells = cell_table(parse_liberty(self.platform / "lib" / liberty))
        macros = []
        for lef in (self.pdk / "libs.ref" / STDCELL_LIB / "lef" / f"{STDCELL_LIB}.lef",
                    self.platform / "lef" / f"{STDCELL_LIB}.lef"):
            try:
                macros.append(set(re.findall(r"^MACRO\s+(\S+)", lef.read_text(errors="replace"), re.M)))
            except OSError as error:
                raise Unreadable(f"{lef}: {error}")
        self.names = set(self.pdk_cells) & set(self.platform_cells) & macros[0] & macros[1]
        if not self.names:
            raise Unreadable("the kit's Liberty and LEF share no cell")
        self.all_names = set(self.names)
        for lef in (self.pdk / "libs.ref" / "sg13g2_io" / "lef" / "sg13g2_io.lef",
                    self.platform / "lef" / "sg13g2_io.lef"):
            if lef.exists():
                self.all_names |= set(re.findall(r"^MACRO\s+(\S+)", lef.read_text(errors="replace"), re.M))

    def source_of(self, folder, name):
        candidate = self.platform / folder / name
        if candidate.exists():
            return candidate
        for library in sorted((self.pdk / "libs.ref").iterdir()):
            candidate = library / folder / name
            if candidate.exists():
                return candidate
        return None

    def owns(self, path):
        resolved = Path(os.path.realpath(path))
        return any(resolved.is_relative_to(Path(os.path.realpath(root))) for root in (self.platform, self.pdk))


def read_cell_list(path):
    entries = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        if line.strip() and not line.lstrip().startswith("#"):
            entries.append(line.split())
    return entries


def read_changes(paths, findings):
    changes = []
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            findings.fail("missing", Path(path).name, f"change list cannot be read: {error}")
            continue
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split(None, 2)
            if len(words) < 3 or len(words[2].split()) < 3:
                findings.fail("unparsed", f"{Path(path).name}:{number}",
                              "a change needs a file pattern, a key pattern and a reason of three words or more")
                continue
            changes.append({"file": words[0], "key": words[1], "reason": words[2].strip(), "used": 0,
                            "where": f"{Path(path).name}:{number}"})
    return changes


def check_lists(platform, kit, findings):
    lists = {}
    cells_dir = platform / "cells"
    for name in CELL_LISTS:
        path = cells_dir / name
        if not path.exists():
            findings.fail("missing", f"cells/{name}", "cell list of the generated set-up is missing")
            lists[name] = []
            continue
        lists[name] = read_cell_list(path)

    for name in ("latch.txt", "flop_plain.txt", "delay.txt", "clock.txt"):
        for entry in lists[name]:
            if entry[0] not in kit.names:
                findings.fail("cell_not_in_kit", f"{name} {entry[0]}", "not a cell of the kit's Liberty and LEF")
    for entry in lists["scan_map.txt"]:
        if len(entry) != 2:
            findings.fail("unparsed", f"scan_map.txt {' '.join(entry)}", "a line needs a flop and its scan twin")
            continue
        for cell in entry:
            if cell not in kit.names:
                findings.fail("cell_not_in_kit", f"scan_map.txt {cell}", "not a cell of the kit's Liberty and LEF")
        if entry[1] in kit.pdk_cells and not kit.pdk_cells[entry[1]]["scan"]:
            findings.fail("scan_twin", f"scan_map.txt {entry[1]}", "the twin has no test_cell in the kit's Liberty")

    clock = []
    for entry in lists["clock.txt"]:
        cell = kit.pdk_cells.get(entry[0])
        if cell is None:
            continue
        kind = cell_kind(cell, entry[0])
        clock.append((entry[0], kind))
        if kind not in ("buffer", "inverter", "clock gate"):
            findings.fail("clock_cell_kind", f"clock.txt {entry[0]}",
                          "the kit's Liberty makes it no buffer, inverter or clock gate")
    findings.figure("clock.txt", ", ".join(f"{name} ({kind})" for name, kind in clock))
    for name in CELL_LISTS:
        findings.figure(f"cells/{name} entries", len(lists[name]))
    return {name: [entry[0] for entry in entries] for name, entries in lists.items()}


def layer_index(layers, name):
    names = [layer["name"] for layer in layers]
    return names.index(name) if name in names else None


def check_cells_named(settings, source, kit, findings):
    for name, value in sorted(settings.items()):
        if name in RULED_SETTINGS:
            continue
        for token in value.split():
            if not re.fullmatch(r"sg13g2_[A-Za-z0-9_*?]+", token):
                continue
            if any(mark in token for mark in "*?"):
                if not fnmatch.filter(kit.all_names, token):
                    findings.fail("cell_not_in_kit", f"{source} {name} {token}", "the pattern matches no kit cell")
            elif token not in kit.all_names:
                findings.fail("cell_not_in_kit", f"{source} {name} {token}", "not a cell of the kit")


def check_rules(settings, kit_settings, source, kit, lists, layers, ceiling, findings):
    def words(name, table=settings):
        return table.get(name, "").split()

    # Dont-use list, whose entries may be patterns
    patterns = words("DONT_USE_CELLS")

    def barred(cell):
        return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)

    for entry in words("DONT_USE_CELLS", kit_settings):
        cells = fnmatch.filter(kit.all_names, entry) if any(mark in entry for mark in "*?") else [entry]
        if entry not in patterns and not all(barred(cell) for cell in cells):
            findings.fail("dont_use_missing", f"{source} {entry}", "the kit bars this cell and the set-up does not")
    for name, cell in sorted(kit.pdk_cells.items()):
        reason = None
        if cell["latch"]:
            reason = "latch"
        elif cell["ff"] and not cell["scan"]:
            reason = "non-scan flop"
        elif name.startswith("sg13g2_dlygate"):
            reason = "delay cell"
        if reason and not barred(name):
            findings.fail("class_not_barred", f"{source} {name}", f"a {reason} of the kit is not in DONT_USE_CELLS")

    # Fill, tie and buffer cells
    for cell in words("FILL_CELLS"):
        entry = kit.pdk_cells.get(cell)
        if cell not in kit.names:
            findings.fail("cell_not_in_kit", f"{source} FILL_CELLS {cell}", "not a cell of the kit")
        elif not (entry["filler"] or entry["decap"]):
            findings.fail("fill_cell_kind", f"{source} FILL_CELLS {cell}", "the kit's Liberty marks it no filler or decap")
    for name, level in (("TIEHI_CELL_AND_PORT", "1"), ("TIELO_CELL_AND_PORT", "0")):
        value = words(name)
        if len(value) != 2 or value[0] not in kit.names:
            findings.fail("cell_not_in_kit", f"{source} {name} {' '.join(value)}", "no kit cell and port")
            continue
        pin = kit.pdk_cells[value[0]]["pins"].get(value[1])
        if pin is None or pin["function"].strip('"() ') != level:
            findings.fail("tie_cell_kind", f"{source} {name} {' '.join(value)}", f"the port does not drive {level}")
    for name in ("MIN_BUF_CELL_AND_PORTS", "ABC_DRIVER_CELL"):
        value = words(name)
        if value and (value[0] not in kit.names or cell_kind(kit.pdk_cells[value[0]], value[0]) != "buffer"):
            findings.fail("cell_not_in_kit", f"{source} {name} {value[0]}", "not a buffer of the kit")

    # Clock-net cells
    for cell in words("CTS_BUF_LIST"):
        if cell not in kit.names:
            findings.fail("cell_not_in_kit", f"{source} CTS_BUF_LIST {cell}", "not a cell of the kit")
        elif cell not in lists["clock.txt"]:
            findings.fail("clock_cell_kind", f"{source} CTS_BUF_LIST {cell}", "not in the clock-net cell list")
    for name, value in settings.items():
        if re.search(r"CLOCK(_ROOT)?_CELL$", name) and value and value not in lists["clock.txt"]:
            findings.fail("clock_cell_kind", f"{source} {name} {value}", "not in the clock-net cell list")
    if "CLOCK_CELLS" in settings and words("CLOCK_CELLS") != lists["clock.txt"]:
        findings.fail("clock_cell_kind", f"{source} CLOCK_CELLS", "differs from cells/clock.txt")

    # Routing layers
    kit_low = layer_index(layers, kit_settings.get("MIN_ROUTING_LAYER", ""))
    kit_high = layer_index(layers, kit_settings.get("MAX_ROUTING_LAYER", ""))
    low = layer_index(layers, settings.get("MIN_ROUTING_LAYER", ""))
    high = layer_index(layers, settings.get("MAX_ROUTING_LAYER", ""))
    top = layer_index(layers, ceiling)
    if None in (kit_low, kit_high, low, high, top):
        findings.fail("unparsed", f"{source} routing layers",
                      "MIN_ROUTING_LAYER, MAX_ROUTING_LAYER or the ceiling is no routing layer of the technology LEF")
        return
    if low < kit_low:
        findings.fail("layer_range", f"{source} MIN_ROUTING_LAYER", f"{settings['MIN_ROUTING_LAYER']} is below the kit's")
    if high > kit_high:
        findings.fail("layer_range", f"{source} MAX_ROUTING_LAYER", f"{settings['MAX_ROUTING_LAYER']} is above the kit's")
    if high > top:
        findings.fail("signal_ceiling", f"{source} MAX_ROUTING_LAYER",
                      f"{settings['MAX_ROUTING_LAYER']} is above {ceiling}")
    for name in ("IO_PLACER_H", "IO_PLACER_V", "PIN_LAYER"):
        if settings.get(name):
            index = layer_index(layers, settings[name])
            if index is None or not low <= index <= high:
                findings.fail("layer_range", f"{source} {name}", f"{settings[name]} is outside the signal layers")
    for layer in words("ROUTING_UPPER_LAYERS"):
        index = layer_index(layers, layer)
        if index is None or not low <= index <= high:
            findings.fail("layer_range", f"{source} ROUTING_UPPER_LAYERS {layer}", "outside the signal layers")


def check_settings(platform, kit, findings):
    kit_settings, kit_errors = evaluate_config(kit.platform, [], {})
    settings, errors = evaluate_config(platform, [], {})
    if kit_errors:
        findings.fail("config_eval", "kit config.mk", kit_errors.splitlines()[0])
    if errors:
        findings.fail("config_eval", "config.mk", errors.splitlines()[0])
    for name in sorted(set(kit_settings) | set(settings)):
        if name in RULED_SETTINGS or name in MAKE_SETTINGS:
            continue
        if name not in kit_settings:
            findings.fail("setting_added", name, "set by the generated config.mk and not by the kit")
        elif name not in settings:
            findings.fail("setting_changed", name, "set by the kit and lost in the generated config.mk")
        elif settings[name] != kit_settings[name]:
            findings.fail("setting_changed", name, f"'{kit_settings[name]}' in the kit, '{settings[name]}' here")
    findings.figure("kit DONT_USE_CELLS", len(kit_settings.get("DONT_USE_CELLS", "").split()))
    findings.figure("generated DONT_USE_CELLS", len(set(settings.get("DONT_USE_CELLS", "").split())))
    for name in ("FILL_CELLS", "TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT", "CTS_BUF_LIST",
                 "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        findings.figure(f"generated {name}", settings.get(name, "(unset)"))
    return kit_settings, settings


def check_level_configs(platform, kit, kit_settings, lists, layers, ceiling, configs, defines, findings):
    for config in configs:
        source = Path(config).parent.name + "/" + Path(config).name
        settings, errors = evaluate_config(platform, [config], defines)
        if errors:
            findings.fail("config_eval", source, errors.splitlines()[0])
        check_rules(settings, kit_settings, source, kit, lists, layers, ceiling, findings)
        check_cells_named(settings, source, kit, findings)
        for name in ("FILL_CELLS", "CTS_BUF_LIST", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            findings.figure(f"{source} {name}", settings.get(name, "(unset)"))
        tap = settings.get("TAPCELL_TCL", "").replace("$(PLATFORM_DIR)", str(platform))
        if tap:
            try:
                names = re.findall(r"\bsg13g2_\w+", Path(tap).read_text())
            except OSError as error:
                findings.fail("missing", f"{source} TAPCELL_TCL", str(error))
                continue
            for cell in names:
                if cell not in kit.names:
                    findings.fail("cell_not_in_kit", f"{source} TAPCELL_TCL {cell}", "not a cell of the kit")
            findings.figure(f"{source} tap cells", ", ".join(names) or "none (the kit has no tap cells)")


def check_files(platform, kit, findings, skip):
    liberty_pairs = []
    links = 0
    relinked = 0
    for path in sorted(platform.rglob("*")):
        relative = path.relative_to(platform)
        parts = relative.parts
        if path.is_dir() and not path.is_symlink():
            continue
        if str(relative) in skip or parts[0] == "cells" or str(relative) in ("config.mk", "make_tracks.tcl"):
            continue
        if parts[0] in VIEW_FOLDERS and len(parts) == 2:
            if path.is_symlink():
                target = Path(os.path.realpath(path))
                if not target.exists():
                    findings.fail("view_source", str(relative), "the link leads to no file")
                elif not kit.owns(path):
                    findings.fail("view_source", str(relative), f"links outside the kit, to {target}")
                elif target.name != path.name:
                    findings.fail("view_source", str(relative), f"links to the kit's {target.name}")
                else:
                    links += 1
                    own = kit.platform / parts[0] / path.name
                    if own.exists() and Path(os.path.realpath(own)) != target:
                        relinked += 1
                        if path.suffix == ".lib":
                            liberty_pairs.append((relative, target, own))
                        elif target.read_bytes() != own.read_bytes():
                            findings.fail("view_changed", str(relative),
                                          f"links to {target}, which differs from the platform's own view")
                continue
            source = kit.source_of(parts[0], path.name)
            if source is None:
                findings.fail("view_source", str(relative), "no view of this name in the kit")
            elif path.suffix == ".lib":
                liberty_pairs.append((relative, path, source))
            elif path.read_bytes() != source.read_bytes():
                findings.fail("view_changed", str(relative), f"differs from {source}, and only Liberty values may")
            continue
        source = kit.platform / relative
        if not source.exists():
            findings.fail("file_extra", str(relative), "the kit's platform has no such file")
        elif path.read_bytes() != source.read_bytes():
            findings.fail("file_changed", str(relative), "differs from the kit's platform")
    for required in ["lef/sg13g2_tech.lef", f"lef/{STDCELL_LIB}.lef", "config.mk"] + [f"lib/{name}" for name in CORNER_LIBERTY]:
        if not (platform / required).exists():
            findings.fail("missing", required, "the flow reads this file")
    findings.figure("views linked to the kit", links)
    findings.figure("views linked past the platform's own", relinked)
    findings.figure("Liberty views compared value by value", len(liberty_pairs))
    return liberty_pairs


def short(value):
    if value is None:
        return "(none)"
    return value if len(value) <= 40 else value[:37] + "..."


def check_liberty(pairs, kit, changes, findings):
    counts = {"tightened": 0, "listed": 0}
    for relative, path, source in pairs:
        new = flatten(parse_liberty(path))
        old = flatten(parse_liberty(source))
        pdk_source = None
        for library in sorted((kit.pdk / "libs.ref").iterdir()):
            pdk_file = library / "lib" / path.name
            if pdk_file.exists() and pdk_file.resolve() != Path(source).resolve():
                pdk_source = flatten(parse_liberty(pdk_file))
        for key in sorted(set(new) | set(old)):
            before, after = old.get(key), new.get(key)
            if before is not None and after is not None and same_value(before, after):
                continue
            verdict = judge_change(key, before, after)
            shown = f"{short(before)} -> {short(after)}"
            if verdict == "tightened":
                counts["tightened"] += 1
                findings.note(f"tightened {relative} {key}: {shown}")
                continue
            listed = [change for change in changes
                      if fnmatch.fnmatchcase(path.name, change["file"]) and fnmatch.fnmatchcase(key, change["key"])]
            kit_value = ""
            if pdk_source is not None and key in pdk_source:
                kit_value = f", the PDK's own Liberty gives {short(pdk_source[key])}"
            if listed:
                listed[0]["used"] += 1
                counts["listed"] += 1
                findings.note(f"listed {relative} {key}: {shown}{kit_value} ({listed[0]['reason']})")
                continue
            code = "liberty_loosened" if verdict == "loosened" else "liberty_changed"
            findings.fail(code, f"{relative} {key}", f"{shown}{kit_value}, and no reason is listed")
    for change in changes:
        if not change["used"]:
            findings.fail("listed_unused", change["where"], f"{change['file']} {change['key']} matches no change")
    findings.figure("Liberty values tightened", counts["tightened"])
    findings.figure("Liberty values changed with a listed reason", counts["listed"])


def check_tracks(platform, kit, layers, ceiling, hooks, findings, hooks_only=False):
    kit_tracks = read_make_tracks(kit.platform / "make_tracks.tcl")
    tracks = {} if hooks_only else read_make_tracks(platform / "make_tracks.tcl")
    for layer, pitch in tracks.items():
        if layer not in kit_tracks:
            findings.fail("track_layer", layer, "the kit lays no tracks on this layer")
            continue
        for axis in ("x", "y"):
            if pitch[axis] < kit_tracks[layer][axis] - 1e-9:
                findings.fail("track_pitch", layer,
                              f"{axis} pitch {pitch[axis]} um is finer than the kit's {kit_tracks[layer][axis]} um")
    for layer in kit_tracks:
        if layer not in tracks and not hooks_only:
            findings.fail("track_layer", layer, "the kit's tracks on this layer are missing")
    top = layer_index(layers, ceiling)
    by_name = {layer["name"]: layer for layer in layers}
    for hook in hooks:
        for layer, pitch in read_track_hook(hook).items():
            subject = f"{Path(hook).name} {layer}"
            lef = by_name.get(layer)
            if lef is None:
                findings.fail("track_layer", subject, "no routing layer of the technology LEF")
                continue
            if layer_index(layers, layer) > top:
                findings.fail("signal_ceiling", subject, f"signal tracks above {ceiling}")
            preferred = "x" if lef["direction"] == "VERTICAL" else "y"
            least = (lef["width"] or 0.0) + min(lef["spacing"] or [0.0])
            if lef["pitch"] and pitch[preferred] < lef["pitch"] - 1e-9:
                findings.fail("track_pitch", subject,
                              f"{preferred} pitch {pitch[preferred]} um is finer than the LEF's {lef['pitch']} um")
            for axis in ("x", "y"):
                if pitch[axis] < least - 1e-9:
                    findings.fail("track_pitch", subject,
                                  f"{axis} pitch {pitch[axis]} um is below width and spacing, {least:.2f} um")
                if layer in kit_tracks and abs(pitch[axis] - kit_tracks[layer][axis]) > 1e-9:
                    findings.note(f"{subject}: {axis} pitch {pitch[axis]} um, the platform's "
                                  f"{kit_tracks[layer][axis]} um (LEF pitch {lef['pitch']} um {lef['direction'].lower()})")
    if tracks:
        findings.figure("track pitches x/y (um)", ", ".join(f"{layer} {pitch['x']}/{pitch['y']}"
                                                             for layer, pitch in tracks.items()))


def check_defs(defs, layers, lef_vias, ceiling, findings):
    top = layer_index(layers, ceiling)
    for path in defs:
        name = Path(path).parent.name + "/" + Path(path).name if Path(path).parent.name else Path(path).name
        wires, vias, pins = read_def_layers(path, lef_vias)
        if not wires:
            findings.fail("unparsed", name, "no routed signal wire found")
            continue
        over = {layer: count for layer, count in wires.items()
                if layer_index(layers, layer) is None or layer_index(layers, layer) > top}
        for layer, count in over.items():
            findings.fail("signal_ceiling", f"{name} {layer}", f"{count} signal wire segments above {ceiling}")
        for via, (via_layers, uses) in vias.items():
            high = max((layer_index(layers, layer) for layer in via_layers
                        if layer_index(layers, layer) is not None), default=None)
            if high is None or high > top:
                findings.fail("signal_ceiling", f"{name} {via}", f"{uses} signal vias reach {via_layers[-1]}")
        for layer, count in pins.items():
            if layer_index(layers, layer) is None or layer_index(layers, layer) > top:
                findings.fail("signal_ceiling", f"{name} pin {layer}", f"{count} signal pins above {ceiling}")
        findings.figure(f"{name} signal wire segments",
                        ", ".join(f"{layer['name']} {wires.get(layer['name'], 0)}" for layer in layers))
        reach = {}
        for via, (via_layers, uses) in vias.items():
            upper = max(via_layers, key=lambda layer: layer_index(layers, layer) if layer_index(layers, layer) is not None else -1)
            reach[upper] = reach.get(upper, 0) + uses
        findings.figure(f"{name} signal vias by upper layer",
                        ", ".join(f"{layer['name']} {reach[layer['name']]}" for layer in layers if layer["name"] in reach))
        findings.figure(f"{name} signal pins", ", ".join(f"{layer} {count}" for layer, count in sorted(pins.items())))


def run_checks(arguments):
    findings = Findings()
    platform = Path(arguments.platform)

    def stage(name, action):
        try:
            return action()
        except Unreadable as error:
            findings.fail("unreadable", name, str(error))
        except (OSError, ValueError, KeyError, IndexError) as error:
            findings.fail("unreadable", name, f"{type(error).__name__}: {error}")
        return None

    if not (platform / "config.mk").exists():
        findings.fail("unreadable", "config.mk", f"{platform}: no generated set-up")
        return findings
    kit = stage("kit", lambda: Kit(arguments.flow_home, arguments.pdk_root))
    lef = stage("lef/sg13g2_tech.lef", lambda: read_tech_lef(platform / "lef" / "sg13g2_tech.lef"))
    if kit is None or lef is None:
        return findings
    layers, lef_vias = lef
    if layer_index(layers, arguments.ceiling) is None:
        findings.fail("unreadable", "ceiling", f"{arguments.ceiling} is no routing layer")
        return findings
    findings.figure("kit cells (PDK and platform Liberty and LEF)", len(kit.names))
    for name in CORNER_LIBERTY:
        revisions = []
        for folder in (kit.platform / "lib", kit.pdk / "libs.ref" / STDCELL_LIB / "lib"):
            text = stage(name, lambda: (folder / name).read_text(errors="replace")) or ""
            match = re.search(r'revision\s*:\s*"?([^";]*)', text)
            revisions.append(match.group(1).strip() if match else "none")
        findings.figure(f"{name} revision, platform and PDK", " and ".join(revisions))

    changes_paths = list(arguments.changes or [])
    given = {str(Path(path).resolve()) for path in changes_paths}
    skip = {name for name in CHANGE_LISTS if (platform / name).exists()}
    for name in sorted(skip):
        if str((platform / name).resolve()) not in given:
            findings.fail("unparsed", name, "a change list lies in the set-up but was not given to the check")
    changes = read_changes(changes_paths, findings)

    lists = stage("cells", lambda: check_lists(platform, kit, findings))
    settings_pair = stage("config.mk", lambda: check_settings(platform, kit, findings))
    if lists is not None and settings_pair is not None:
        kit_settings, settings = settings_pair
        stage("config.mk", lambda: check_rules(settings, kit_settings, "config.mk", kit, lists, layers,
                                               arguments.ceiling, findings))
        stage("config.mk", lambda: check_cells_named(settings, "config.mk", kit, findings))
        defines = dict(item.split("=", 1) for item in arguments.define or [])
        for config in arguments.config or []:
            stage(Path(config).name, lambda: check_level_configs(platform, kit, kit_settings, lists, layers,
                                                                 arguments.ceiling, [config], defines, findings))
    pairs = stage("views", lambda: check_files(platform, kit, findings, skip))
    if pairs is not None:
        stage("lib", lambda: check_liberty(pairs, kit, changes, findings))
    stage("make_tracks.tcl", lambda: check_tracks(platform, kit, layers, arguments.ceiling, [], findings))
    for hook in arguments.tracks or []:
        stage(Path(hook).name, lambda: check_tracks(platform, kit, layers, arguments.ceiling, [hook], findings,
                                                    hooks_only=True))
    for path in arguments.defs or []:
        stage(Path(path).name, lambda: check_defs([path], layers, lef_vias, arguments.ceiling, findings))
    return findings


def write_report(findings, report, title, show=True):
    lines = [f"{title}", ""]
    lines += [f"{name:48s} {value}" for name, value in findings.figures]
    lines += [""] + [f"note  {text}" for text in findings.notes]
    lines += [""] + [f"FAIL  {code} {subject}: {text}" for code, subject, text in findings.faults]
    verdict = "PASS" if not findings.faults else f"FAIL, {len(findings.faults)} faults"
    lines += ["", f"platform-check: {verdict}"]
    text = "\n".join(lines) + "\n"
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text(text)
    if show:
        print(text, end="")


# ----------------------------------------------------------------------------
# Known bad set-ups
# ----------------------------------------------------------------------------

def apply_edits(case, copy):
    for number, line in enumerate((case / "edits.txt").read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = shlex.split(line)
        operation, target = words[0], copy / words[1]
        where = f"{case.name}/edits.txt:{number}"
        if operation == "materialize":
            source = Path(os.path.realpath(target))
            target.unlink()
            shutil.copyfile(source, target)
        elif operation == "replace":
            text = target.read_text()
            if words[2] not in text:
                raise Unreadable(f"{where}: '{words[2]}' is not in {words[1]}")
            target.write_text(text.replace(words[2], words[3], 1))
        elif operation == "delete":
            lines = target.read_text().splitlines(keepends=True)
            kept = [kept_line for kept_line in lines if kept_line.strip() != words[2]]
            if len(kept) == len(lines):
                raise Unreadable(f"{where}: no line '{words[2]}' in {words[1]}")
            target.write_text("".join(kept))
        elif operation == "append":
            with open(target, "a") as handle:
                handle.write(words[2] + "\n")
        elif operation == "link":
            target.symlink_to((case / words[2]).resolve())
        elif operation == "remove":
            target.unlink()
        else:
            raise Unreadable(f"{where}: unknown edit {operation}")


def selftest(arguments):
    work = Path(arguments.work)
    results = []

    # Faults of the unedited copy are platform-check's to report, so each
    # case is judged on the faults that its edits add
    base_arguments = argparse.Namespace(**vars(arguments))
    base_arguments.changes = [str(Path(arguments.platform) / name) for name in CHANGE_LISTS
                              if (Path(arguments.platform) / name).exists()]
    base_arguments.defs = base_arguments.tracks = base_arguments.config = base_arguments.define = []
    base = run_checks(base_arguments)
    base_faults = {f"{code} {subject}" for code, subject, _ in base.faults}
    if base_faults:
        print(f"platform-selftest: the unedited set-up has {len(base_faults)} faults of its own, "
              "which platform-check reports; they are left out of every case")
    for case in sorted(Path(arguments.selftest).iterdir()):
        if not (case / "edits.txt").exists():
            continue
        copy = work / case.name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(arguments.platform, copy, symlinks=True)
        try:
            apply_edits(case, copy)
        except (Unreadable, OSError) as error:
            print(f"platform-selftest: case {case.name} cannot be set up: {error}")
            results.append(False)
            continue
        case_arguments = argparse.Namespace(**vars(arguments))
        case_arguments.platform = str(copy)
        case_arguments.changes = [str(copy / name) for name in CHANGE_LISTS if (copy / name).exists()]
        if (case / "liberty_changes.txt").exists():
            case_arguments.changes.append(str(case / "liberty_changes.txt"))
        case_arguments.defs = [str(path) for path in sorted(case.glob("*.def"))]
        case_arguments.tracks = [str(path) for path in sorted(case.glob("*.tcl"))]
        case_arguments.config = [str(path) for path in sorted(case.glob("*.mk"))]
        case_arguments.define = []
        findings = run_checks(case_arguments)
        write_report(findings, work / f"{case.name}.txt", f"platform-check of the bad case {case.name}", show=False)
        found = sorted({f"{code} {subject}" for code, subject, _ in findings.faults} - base_faults)
        expected = sorted(line.strip() for line in (case / "expected.txt").read_text().splitlines()
                          if line.strip() and not line.lstrip().startswith("#"))
        for line in sorted(set(expected) - set(found)):
            print(f"platform-selftest: {case.name}: expected fault not reported: {line}")
        for line in sorted(set(found) - set(expected)):
            print(f"platform-selftest: {case.name}: fault not expected: {line}")
        good = bool(found) and found == expected
        print(f"platform-selftest: case {case.name} {'failed as expected' if good else 'did NOT fail as expected'}"
              f" ({len(found)} faults, {len(expected)} expected)")
        results.append(good)
    if not results:
        print("platform-selftest: no case found")
        return False
    return all(results)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="generated set-up")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--ceiling", default="Metal5", help="highest signal layer")
    parser.add_argument("--changes", nargs="*", help="listed Liberty changes with their reasons")
    parser.add_argument("--config", nargs="*", help="level settings read ahead of the set-up, as the flow does")
    parser.add_argument("--define", nargs="*", help="NAME=VALUE given to make with the level settings")
    parser.add_argument("--tracks", nargs="*", help="track hooks of the flow")
    parser.add_argument("--defs", nargs="*", help="routed layouts whose signal wiring is held to the ceiling")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--selftest", help="folder of bad cases")
    parser.add_argument("--work", help="work folder of the bad cases")
    arguments = parser.parse_args()

    if arguments.selftest:
        if not arguments.work:
            parser.error("--selftest needs --work")
        sys.exit(0 if selftest(arguments) else 1)

    findings = run_checks(arguments)
    write_report(findings, arguments.report, f"platform-check of {arguments.platform}")
    sys.exit(1 if findings.faults else 0)


if __name__ == "__main__":
    main()
