#!/usr/bin/env python3
# ============================================================================
# clock_report.py
# Clock skew, insertion delay and pin slew per corner and mode
# ============================================================================

import argparse
import csv
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path


def measure(args, mode, corner, table):
    env = dict(os.environ,
               CLOCK_ODB=args.odb,
               CLOCK_SDC=str(Path(args.root) / "sdc" / f"{args.level}_{mode}.sdc"),
               CLOCK_CORNER=corner,
               CLOCK_SPEF=args.spef or "",
               CLOCK_OUT=str(table))
    script = Path(__file__).with_name("clock_pins.tcl")
    log = table.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.pnr) + [str(script)], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.is_file():
        sys.exit(f"clock_report: the session for {mode} {corner} failed, see {log}")


def summarize(table, clock_slew_limit):
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_report: no clock pins in {table}")
    figures = {}
    faults = []
    for clock in sorted({row["clock"] for row in rows}):
        pins = [row for row in rows if row["clock"] == clock]
        registers = [row for row in pins if row["kind"] == "register"]
        sinks = [row for row in pins if row["kind"] in ("register", "macro")]
        if not registers:
            faults.append(f"{clock}: no register clock pin")
            continue
        late = [float(row["late_ns"]) for row in registers]
        early = [float(row["early_ns"]) for row in registers]
        sink_late = [float(row["late_ns"]) for row in sinks]
        slews = [float(row["slew_ns"]) for row in pins]
        worst = max(pins, key=lambda row: float(row["slew_ns"]))
        figures[clock] = {
            "registers": len(registers),
            "macros": len(sinks) - len(registers),
            "tree_pins": len(pins),
            "insertion_min_ns": round(min(early), 4),
            "insertion_mean_ns": round(sum(late) / len(late), 4),
            "insertion_max_ns": round(max(late), 4),
            "register_skew_ns": round(max(late) - min(early), 4),
            "sink_skew_ns": round(max(sink_late) - min(sink_late), 4),
            "slew_max_ns": round(max(slews), 4),
            "slew_worst_pin": worst["pin"],
        }
        for row in pins:
            if row["broken_limit_ns"]:
                faults.append(f"{clock}: {row['pin']} slew {float(row['slew_ns']):.3f} ns over its "
                              f"limit of {float(row['broken_limit_ns']):.3f} ns")
            elif clock_slew_limit is not None and float(row["slew_ns"]) > clock_slew_limit:
                faults.append(f"{clock}: {row['pin']} slew {float(row['slew_ns']):.3f} ns over "
                              f"{clock_slew_limit:.3f} ns")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, help="name of the stage, for the report")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", help="extracted parasitics; without it, the placement estimate")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock-slew", nargs="*", default=[], metavar="CORNER=NS",
                        help="clock pin slew limit of a corner, on top of the constraints' own")
    parser.add_argument("--pnr", required=True, help="command line of the layout tool")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slew_limits = {}
    for item in args.clock_slew:
        corner, value = item.split("=")
        slew_limits[corner] = float(value)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = {"level": args.level, "stage": args.stage, "odb": args.odb,
              "parasitics": args.spef or "placement estimate", "runs": {}}
    fault_count = 0
    for mode in args.modes:
        for corner in args.corners:
            table = out / f"{mode}_{corner}.tsv"
            measure(args, mode, corner, table)
            figures, faults = summarize(table, slew_limits.get(corner))
            report["runs"][f"{mode}/{corner}"] = {"clocks": figures, "faults": len(faults)}
            for clock, values in figures.items():
                print(f"clock_report: {mode:5s} {corner:4s} {clock}: insertion "
                      f"{values['insertion_min_ns']:.3f} to {values['insertion_max_ns']:.3f} ns, "
                      f"register skew {values['register_skew_ns']:.3f} ns, "
                      f"slew up to {values['slew_max_ns']:.3f} ns")
            for fault in faults[:20]:
                print(f"clock_report: {mode} {corner} FAIL {fault}")
            if len(faults) > 20:
                print(f"clock_report: {mode} {corner} and {len(faults) - 20} more")
            (out / f"{mode}_{corner}_faults.txt").write_text("".join(f + "\n" for f in faults))
            fault_count += len(faults)

    (out / "clocks.json").write_text(json.dumps(report, indent=2) + "\n")
    if fault_count:
        print(f"clock_report: FAIL, {fault_count} faults, see {out}")
        return 1
    print(f"clock_report: PASS, see {out / 'clocks.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
