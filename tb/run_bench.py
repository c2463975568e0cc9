#!/usr/bin/env python3
# ============================================================================
# run_bench.py
# Builds and runs the testbenches in Verilator
# ============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

# ----------------------------------------------------------------------------
# Benches and their runs
# ----------------------------------------------------------------------------

BENCHES = {
    "beam": {
        "top": "rim_beam_tb",
        "design": "rim_beam",
        "files": ["tb/beam/rim_beam_tb.sv"],
        "rtl": ["rtl/common", "rtl/beam"],
        "runs": [
            "+test=single",
            "+test=multi",
            "+test=edge",
            "+test=window1",
            "+test=sat_shift0",
            "+test=sat_shift3",
            "+test=window1024",
            "+test=abort",
            "+test=reset",
            "+test=clock_stop",
            "+test=workload",
            "+test=sat_lanes",
        ],
    },
    "top": {
        "top": "rim_top_tb",
        "design": "rim_top",
        "files": ["tb/top/rim_top_tb.sv"],
        "rtl": ["rtl/common", "rtl/beam", "rtl/top"],
        "runs": [
            "+test=basic",
            "+test=workload +case=offset3",
            "+test=offset1",
            "+test=beams",
            "+test=ssb_period",
            "+test=last_bin",
            "+test=lowsnr",
            "+test=axi",
            "+test=config",
            "+test=resets",
            "+test=random +case=phase90 +seed=7",
            "+test=fine_offset",
        ],
    },
}

MODELS = [
    "tb/models/sg13g2_slgcp_1.sv",
    os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(SRAM_DIR, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
    os.path.join(SRAM_DIR, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
]


def rtl_files(bench):
    # The design description lists the RTL in compile order; without one,
    # every file of the RTL folders is taken, packages first.
    description = os.path.join(ROOT, "designs", bench["design"] + ".json")
    if os.path.isfile(description):
        with open(description) as handle:
            return [os.path.join(ROOT, f) for f in json.load(handle)["files"]]
    files = []
    for folder in bench["rtl"]:
        found = sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
        files += [f for f in found if f.endswith("_pkg.sv")]
        files += [f for f in found if not f.endswith("_pkg.sv")]
    return files


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def build(name, bench, work, jobs):
    sources = [os.path.join(ROOT, f) for f in MODELS + bench["files"]]
    sources += rtl_files(bench)
    missing = [f for f in sources if not os.path.isfile(f)]
    if missing:
        print(f"BUILD FAIL {name}: missing {' '.join(missing)}")
        return None
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--top-module", bench["top"], "-j", str(jobs),
               "--Mdir", os.path.join(work, "obj_dir"), "-o", "sim"] + sources
    log_path = os.path.join(work, "build.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(c) for c in command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    print(f"build {name}: {time.monotonic() - start:.1f} s, exit {result.returncode}, log {log_path}")
    if result.returncode != 0:
        print(f"BUILD FAIL {name}")
        return None
    return os.path.join(work, "obj_dir", "sim")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def judge(lines, returncode):
    if returncode != 0:
        return f"exit {returncode}"
    for line in lines:
        if "BENCH FAIL" in line:
            return line.strip()
        if "%Error" in line or "Assertion failed" in line or "$error" in line:
            return line.strip()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def run_one(binary, plusargs, period_ns, work, timeout):
    name = run_name(plusargs)
    command = [binary] + plusargs.split() + [f"+period_ns={period_ns}"]
    log_path = os.path.join(work, re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_") + ".log")
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntime-out after {timeout} s\n"
        returncode = -1
    elapsed = time.monotonic() - start
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(c) for c in command) + "\n" + output)
    # Verilator's closing report follows $finish, so judge the bench's own lines.
    lines = [l for l in output.splitlines() if l.strip() and not l.startswith("- ")]
    reason = judge(lines, returncode)
    figures = [l.strip() for l in lines if l.startswith("FIGURE ")]
    verdict = "PASS" if reason is None else "FAIL"
    print(f"{verdict} {name:34s} {elapsed:6.1f} s  {'  '.join(figures)}"
          + ("" if reason is None else f"\n     {reason}"))
    return reason is None, elapsed


def main():
    parser = argparse.ArgumentParser(description="Build and run a testbench in Verilator.")
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("--run", action="append", help="plusargs of one run (repeatable); default: every run")
    parser.add_argument("--period-ns", default="6.510")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tb"))
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--list", action="store_true", help="print the runs and stop")
    args = parser.parse_args()

    bench = BENCHES[args.bench]
    runs = args.run or bench["runs"]
    if args.list:
        for plusargs in runs:
            print(plusargs)
        return 0

    work = os.path.join(args.work, args.bench)
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "obj_dir", "sim")
    if not args.no_build:
        binary = build(args.bench, bench, work, args.jobs)
    if binary is None or not os.path.isfile(binary):
        print("0 passed, 1 failed")
        return 1

    passed = 0
    total_time = 0.0
    for plusargs in runs:
        ok, elapsed = run_one(binary, plusargs, args.period_ns, work, args.timeout)
        passed += ok
        total_time += elapsed
    print(f"{args.bench}: {len(runs)} runs in {total_time:.1f} s")
    print(f"{passed} passed, {len(runs) - passed} failed")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
