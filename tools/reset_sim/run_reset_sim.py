#!/usr/bin/env python3
# ============================================================================
# run_reset_sim.py
# Four-state reset simulation of one level in Poppy
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

MODELS = {
    "rim_beam": ["tb/models/sg13g2_slgcp_1.sv",
                 os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                 os.path.join(SRAM_DIR, "RM_IHPSG13_1P_256x64_c2_bm_bist.v")],
    "rim_top": ["tb/models/sg13g2_slgcp_1.sv",
                os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                os.path.join(SRAM_DIR, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
                os.path.join(SRAM_DIR, "RM_IHPSG13_1P_256x32_c2_bm_bist.v")],
}

RUNS = {
    "rim_beam": ["powerup", "running"],
    "rim_top": ["powerup", "running", "axi_alone", "core_alone"],
}


def fail(message):
    print(f"reset-sim FAIL: {message}")
    sys.exit(1)


def rtl_files(design):
    with open(os.path.join(ROOT, "designs", design + ".json")) as handle:
        return [os.path.join(ROOT, name) for name in json.load(handle)["files"]]


# The bad case: a copy of one RTL file with the line of one reset removed
def bad_copy(source, line, work):
    with open(source) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, text in enumerate(lines) if text == line]
    if len(hits) != 1:
        fail(f"the line to remove occurs {len(hits)} times in {source}, not once: {line.strip()}")
    copy_dir = os.path.join(work, "bad_rtl")
    os.makedirs(copy_dir, exist_ok=True)
    copy = os.path.join(copy_dir, os.path.basename(source))
    del lines[hits[0]]
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bad case: line {hits[0] + 1} of {os.path.relpath(source, ROOT)} removed "
          f"({line.strip()}), copy {copy}")
    return copy


def run_one(command, log_path, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = f"time-out after {timeout} s\n"
        status = -1
    except FileNotFoundError:
        output = f"{command[0]} not found\n"
        status = 127
    elapsed = time.monotonic() - start
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    return status, output, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(RUNS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", help="one run (repeatable); default: every run")
    parser.add_argument("--remove-line", nargs=2, metavar=("FILE", "LINE"),
                        help="bad case: remove LINE from a copy of FILE and expect every run to fail")
    parser.add_argument("--poppy-exe", default="poppy")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(ROOT, "tests", "reset", f"{args.design}_reset_tb.sv")
    sources = [os.path.join(ROOT, f) for f in MODELS[args.design]] + rtl_files(args.design) + [bench]
    if args.remove_line:
        original = os.path.join(ROOT, args.remove_line[0])
        copy = bad_copy(original, args.remove_line[1], args.work)
        if original not in sources:
            fail(f"{args.remove_line[0]} is not a source of {args.design}")
        sources = [copy if source == original else source for source in sources]
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # Every register and SRAM word starts unknown: four states, no initial values
    base = [args.poppy_exe, "sim", "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
            "--threads", str(args.threads), "--seed", str(args.seed),
            "--top", f"{args.design}_reset_tb"] + sources

    passed = 0
    total = 0.0
    runs = args.run or RUNS[args.design]
    for name in runs:
        log_path = os.path.join(args.work, f"{args.design}_{name}.log")
        status, output, elapsed = run_one(base + [f"+test={name}"], log_path, args.timeout)
        total += elapsed
        lines = output.splitlines()
        fails = [line for line in lines if "RESET FAIL" in line]
        clean = status == 0 and not fails and any(line.startswith(f"RESET PASS {name}:") for line in lines)
        if args.remove_line:
            # Only a fault the bench names counts as caught, not a crash,
            # a time-out or a run the bench does not know
            findings = [line for line in fails
                        if not re.search(rf"RESET FAIL ({name}:|unknown test)", line)]
            caught = status == 1 and bool(findings)
            ok = caught
            verdict = "PASS" if ok else "FAIL"
            detail = findings[0] if findings else f"exit {status}, no fault reported"
            print(f"{verdict} {args.design} {name:12s} {elapsed:6.2f} s  bad case "
                  f"{'caught' if caught else 'not caught'}: {detail.strip()}")
        else:
            ok = clean
            verdict = "PASS" if ok else "FAIL"
            detail = next((line for line in lines if "RESET PASS" in line), "")
            if not ok:
                detail = fails[0] if fails else f"exit {status}, no pass line"
            print(f"{verdict} {args.design} {name:12s} {elapsed:6.2f} s  {detail.strip()}")
        passed += ok

    print(f"{args.design}: {passed} of {len(runs)} runs as expected in {total:.2f} s, "
          f"{args.threads} thread(s), logs in {args.work}")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
