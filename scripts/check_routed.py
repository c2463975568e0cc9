#!/usr/bin/env python3
# ============================================================================
# check_routed.py
# Routed layout figures against the open-item list
# ============================================================================

import argparse
import json
import os
import sys

# Figure, its bound, and the open-item key it falls under
CHECKS = [
    ("setup_failing_slow",         "setup endpoints failing at the slow corner", "routed_setup"),
    ("setup_failing_fast",         "setup endpoints failing at the fast corner", "routed_setup"),
    ("hold_failing_slow",          "hold endpoints failing at the slow corner",  "routed_hold"),
    ("hold_failing_fast",          "hold endpoints failing at the fast corner",  "routed_hold"),
    ("max_slew_violations",        "slew faults",                                "routed_slew"),
    ("max_capacitance_violations", "capacitance faults",                         "routed_capacitance"),
    ("max_fanout_violations",      "fanout faults",                              "routed_fanout"),
]


def pending_keys(path):
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, help="figures_final.json of the back end")
    parser.add_argument("--drc", required=True, help="router rule-check report of the last routing")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Missing or unreadable inputs fail
    with open(args.figures) as handle:
        figures = json.load(handle)
    with open(args.drc) as handle:
        markers = sum(1 for line in handle if line.lstrip().startswith("violation type"))

    listed = pending_keys(args.pending)
    status = 0
    results = [(name, text, key, figures[name]) for name, text, key in CHECKS]
    results.append(("router_drc", "router rule-check markers", "routed_drc", markers))
    for name, text, key, value in results:
        item = f"{args.level}_{key}"
        line = f"{args.level}: {value} {text}"
        if value == 0:
            print("PASS " + line)
        elif item in listed:
            print("OPEN " + line + f" (listed as {item})")
        else:
            print("FAIL " + line + f" (not listed as {item} in {args.pending})")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
