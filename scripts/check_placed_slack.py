#!/usr/bin/env python3
# ============================================================================
# check_placed_slack.py
# Placed setup slack against the open-item list
# ============================================================================

import argparse
import json
import os
import sys


def pending_keys(path):
    keys = {}
    if not os.path.isfile(path):
        return keys
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="timing_place_MODE.json")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--bound", type=float, default=None,
                        help="worst setup slack allowed even when listed, ns")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="setup slack that every clock must keep, the stage's margin, ns")
    args = parser.parse_args()

    # A missing or unreadable report fails
    with open(args.report) as handle:
        report = json.load(handle)
    mode = report["mode"]
    setups = [entry for entry in report["clocks"] if entry["check"] == "setup"]
    if not setups:
        print(f"FAIL {args.level} {mode}: no setup figures in {args.report}")
        return 1

    key = f"{args.level}_placed_setup_{mode}"
    listed = key in pending_keys(args.pending)
    status = 0
    for entry in setups:
        wns = entry["wns_ns"]
        worst = entry.get("worst_ns", wns)
        line = (f"{args.level} {mode} {entry['clock']}: setup worst {worst:.3f} ns against a margin of "
                f"{args.margin:.3f} ns, TNS {entry['tns_ns']:.3f} ns, "
                f"{entry['failing']} of {entry['endpoints']} failing")
        if wns >= 0.0 and worst >= args.margin:
            print("PASS " + line)
        elif not listed:
            print("FAIL " + line + f" (not listed as {key} in {args.pending})")
            status = 1
        elif args.bound is not None and wns < args.bound:
            print("FAIL " + line + f" (listed, but beyond the bound of {args.bound} ns)")
            status = 1
        else:
            print("OPEN " + line + f" (listed as {key})")
    return status


if __name__ == "__main__":
    sys.exit(main())
