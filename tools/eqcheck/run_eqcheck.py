#!/usr/bin/env python3
# ============================================================================
# run_eqcheck.py
# Equivalence of a level's layout netlist with its RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
            4: "job, library or reference refused", 5: "tool could not run"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def run(command, log_path, cwd=None, env=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            return 127, time.monotonic() - start
    return result.returncode, time.monotonic() - start


def fail(message):
    print(f"eqcheck FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

def remove_ports(text, top, ports):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"module {top} not found in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist of {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + text[match.end():]

    # The port becomes a wire, so the cells that drive it stay connected
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def tie_box_pins(text, ties):
    # Each tie is {cell, pin, width}: the pin of every instance of the cell
    # is driven by zeros in the copy, as the RTL drives it.
    for tie in ties:
        instance = re.compile(rf"^(\s*{re.escape(tie['cell'])}\s+\S+\s*\()(.*?)(\);)", re.S | re.M)
        pin = re.compile(rf"\.{re.escape(tie['pin'])}\s*\((?:[^()]|\([^()]*\))*\)", re.S)
        count = 0

        def rewire(match):
            nonlocal count
            body, found = pin.subn(f".{tie['pin']}({tie['width']}'b0)", match.group(2))
            count += found
            return match.group(1) + body + match.group(3)

        text = instance.sub(rewire, text)
        if count == 0:
            fail(f"no pin {tie['pin']} of a {tie['cell']} instance in the netlist")
    return text


# Cells swapped for the bad case, each with the same pins as its partner
SWAPS = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2",
         "nand3": "nor3", "nor3": "nand3", "and3": "or3", "or3": "and3",
         "a21oi": "o21ai", "o21ai": "a21oi", "nand2b": "nor2b", "nor2b": "nand2b"}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def change_gate(text, port, cells):
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if not cell.startswith("sg13g2_"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (match, cell, name, pins)

    # Back from the port through buffers and one register to the first gate
    # that has a partner, so the change shows at the port within a cycle
    # and the search ends quickly.
    net = port
    for _ in range(12):
        if net not in drivers:
            fail(f"no cell drives {net} on the way back from {port}")
        match, cell, name, pins = drivers[net]
        kind = re.sub(r"^sg13g2_|_\d+$", "", cell)
        if kind.startswith("buf"):
            net = pins["A"]
        elif "dfr" in kind:
            net = pins["D"]
        elif kind in SWAPS:
            strength = cell.rsplit("_", 1)[1]
            new_cell = f"sg13g2_{SWAPS[kind]}_{strength}"
            if new_cell not in cells:
                new_cell = f"sg13g2_{SWAPS[kind]}_1"
            start = match.start(1)
            changed = f"instance {name} before {port} changed from {cell} to {new_cell}"
            return text[:start] + new_cell + text[start + len(cell):], changed
        else:
            fail(f"{cell} {name} on the way back from {port} has no partner cell")
    fail(f"no gate with a partner cell within reach of {port}")


def liberty_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))
    return cells


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

def job_text(args, common, level):
    clocks = level["clocks"]
    lines = [
        "input_paths:",
        f"  - {quoted(['in/ref.v', 'in/ref.v.boxes'])}",
        f"  - {quoted(['in/net.v', 'in/ref.v.boxes'])}",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in args.liberty)}",
        f"mode: {common['mode']}",
        f"golden_x: {common['golden_x']}",
        f"coarse_cells: {str(common['coarse_cells']).lower()}",
        f"clock: {quoted(clocks)}",
    ]

    # The pulse guards take one clock only, so with two they are turned off
    # and glitches and clock crossings stay unchecked by this job.
    if len(clocks) > 1:
        lines.append("control_rule: off")

    constants = level.get("constants", {})
    if constants:
        pairs = ", ".join(f"{name}: {value}" for name, value in constants.items())
        lines.append(f"constants: {{{pairs}}}")

    lines += [
        f"hints: {quoted(['in/stages'])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {common['budget_wall_s']}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--odb", required=True, help="layout database whose netlist is checked")
    parser.add_argument("--stages", required=True, help="stage folder of the synthesis run")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells first")
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--pnr-exe", default="laypnr")
    parser.add_argument("--eqcheck-exe", default="eqcheck")
    parser.add_argument("--bad-case", action="store_true",
                        help="change the gate named by the settings and expect exit 1")
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    if args.level not in settings:
        fail(f"no settings for {args.level} in {args.settings}")
    common = settings["common"]
    level = settings[args.level]
    removed = level.get("removed_ports", [])

    for path in [args.odb, args.stages] + args.sources + args.liberty:
        if not os.path.exists(path):
            fail(f"input missing: {path}")

    # The checker refuses paths through a link and inputs in its own folder,
    # so it runs in the resolved folder with every input in in/ below it.
    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("job.yaml", "report.json", "eqcheck.log", "result.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    times = {}

    # Netlist of the database
    env = dict(os.environ, ODB_FILE=os.path.realpath(args.odb), NETLIST_FILE=os.path.join(inputs, "layout.v"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    status, times["netlist"] = run([args.pnr_exe, "-threads", str(args.threads), "-no_splash", "-exit", script],
                                   os.path.join(work, "netlist.log"), env=env)
    if status != 0 or not os.path.isfile(os.path.join(inputs, "layout.v")):
        fail(f"the netlist was not written from {args.odb} (exit {status}, {work}/netlist.log)")

    with open(os.path.join(inputs, "layout.v")) as handle:
        text = handle.read()
    if removed:
        text = remove_ports(text, args.level, removed)
    ties = level.get("tied_box_pins", [])
    if ties:
        text = tie_box_pins(text, ties)
    case = "layout netlist"
    if args.bad_case:
        text, case = change_gate(text, level["bad_case_port"], liberty_cells(args.liberty))
        case = "bad, " + case
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    # Reference
    command = [args.synth_exe, "ref", "--top", args.level, "--threads", str(args.threads),
               "-o", "in/ref.v", "--findings", "in/ref.findings"]
    for liberty in args.liberty:
        command += ["--lib", os.path.realpath(liberty)]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in removed:
        command += ["--remove-port", port]
    command += [os.path.realpath(source) for source in args.sources]
    status, times["reference"] = run(command, os.path.join(work, "reference.log"), cwd=work)
    if status != 0 or not os.path.isfile(os.path.join(inputs, "ref.v")):
        fail(f"the reference was not written (exit {status}, {work}/reference.log)")

    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job_text(args, common, level))

    # Proof
    status, times["check"] = run([args.eqcheck_exe, "--config", "job.yaml"],
                                 os.path.join(work, "run.log"), cwd=work)
    verdict = VERDICTS.get(status, f"exit {status}")
    claim = ""
    try:
        with open(os.path.join(work, "report.json")) as handle:
            claim = json.load(handle).get("claim", "")
    except (OSError, ValueError):
        pass

    expected = 1 if args.bad_case else 0
    passed = status == expected
    summary = [
        f"level        {args.level}",
        f"database     {os.path.realpath(args.odb)}",
        f"case         {case}",
        f"exit         {status} ({verdict})",
        f"threads      {args.threads}",
        f"netlist_s    {times['netlist']:.1f}",
        f"reference_s  {times['reference']:.1f}",
        f"check_s      {times['check']:.1f}",
        f"claim        {claim}",
        f"result       {'PASS' if passed else 'FAIL'}",
    ]
    with open(os.path.join(work, "result.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"logs in {work}")
    if not passed:
        if args.bad_case:
            fail(f"the bad case of {args.level} ended with exit {status} ({verdict}), not 1")
        fail(f"{args.level} ended with exit {status} ({verdict})")


if __name__ == "__main__":
    main()
