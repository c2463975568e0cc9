#!/usr/bin/env python3
# ============================================================================
# run_flat_poppy.py
# Top bench on the flattened mutation netlist in Poppy
# ============================================================================

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def bench_runs():
    with open(os.path.join(ROOT, "designs", "rim_top.json")) as handle:
        bench = json.load(handle)["bench"]
    return bench["files"], bench["plusargs"]


def main():
    parser = argparse.ArgumentParser(description="Run the top bench in four states on the flattened "
                                                 "design that the mutant check simulates.")
    parser.add_argument("--mutants", required=True, help="mutants folder of a sign-off run")
    parser.add_argument("--mutant", type=int, help="simulate the check's own netlist with this mutant on")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant_probe"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--run", action="append", help="plusargs of one run (repeatable); default: every run")
    args = parser.parse_args()

    mutants = os.path.abspath(args.mutants)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    bench_files, runs = bench_runs()
    runs = args.run or runs

    # Netlist
    if args.mutant is None:
        netlist = os.path.join(work, "flat.v")
        script = (f"read_json {os.path.join(mutants, 'rtl.json')}; pmuxtree; bwmuxmap; "
                  f"write_verilog -noattr {netlist}")
        result = subprocess.run(["yosys", "-q", "-p", script], cwd=work)
        if result.returncode != 0 or not os.path.isfile(netlist):
            print(f"probe FAIL: the flattened netlist was not written (exit {result.returncode})")
            return 1
        extra = []
    else:
        netlist = os.path.join(mutants, "mutated.v")
        extra = [f"+signoff_mutant={args.mutant}"]

    # File list
    models = os.path.join(mutants, "bench0", "models.sv")
    sources = [models, netlist] + [os.path.join(ROOT, name) for name in bench_files]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        print(f"probe FAIL: missing {' '.join(missing)}")
        return 1
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(["-DFUNCTIONAL", "--timescale", "1ns/1ps"] + sources) + "\n")

    # Runs
    failed = 0
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log_path = os.path.join(work, name + ".log")
        command = ["poppy", "sim", "-f", file_list, "--top", "rim_top_tb", "--seed", str(args.seed),
                   "--threads", str(args.threads), "--cache", os.path.join(work, "cache")]
        command += plusargs.split() + extra + ["+period_ns=6.51"]
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        with open(log_path) as log:
            verdicts = [line.strip() for line in log if line.startswith("BENCH ")]
        passed = result.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS" \
            and not any(line.startswith("BENCH FAIL") for line in verdicts)
        failed += not passed
        reason = verdicts[-1] if verdicts else f"no verdict, exit {result.returncode}"
        print(f"{'PASS' if passed else 'FAIL'} {name:36s} {'' if passed else reason}  log {log_path}")

    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
