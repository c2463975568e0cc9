#!/usr/bin/env python3
# ============================================================================
# route_gate.py
# Decides whether a global route may go on to detailed routing
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="figures of the global-route stage")
    parser.add_argument("--log", help="log of the global-route stage")
    parser.add_argument("--stage", default="grt", help="grt, or cts, which has no overflow to judge")
    parser.add_argument("--corner", default="slow", help="corner whose setup is judged")
    parser.add_argument("--setup-floor", type=float, required=True,
                        help="worst setup slack allowed, ns")
    args = parser.parse_args()

    # Overflow
    overflow = 0
    if args.stage == "grt":
        if args.log is None:
            sys.exit("route_gate: FAIL, global routing is judged with its log")
        log = Path(args.log)
        if not log.is_file():
            sys.exit(f"route_gate: FAIL, no global-route log {log}")
        # The last row of the last congestion table gives the overflow in H,
        # V and in total
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$",
                            log.read_text(errors="replace"), re.MULTILINE)
        if not totals:
            sys.exit(f"route_gate: FAIL, no congestion table in {log}")
        overflow = int(totals[-1][2])
    elif args.stage != "cts":
        sys.exit(f"route_gate: FAIL, unknown stage {args.stage}")

    # Setup
    figures_file = Path(args.figures)
    if not figures_file.is_file():
        sys.exit(f"route_gate: FAIL, no figures {figures_file}")
    figures = json.loads(figures_file.read_text())
    key = f"setup_worst_{args.corner}_ns"
    if key not in figures:
        sys.exit(f"route_gate: FAIL, {key} missing from {figures_file}")
    setup = figures[key]

    faults = []
    if overflow != 0:
        faults.append(f"overflow {overflow}")
    if setup < args.setup_floor:
        faults.append(f"setup {setup:.3f} ns below {args.setup_floor:.3f} ns")
    print(f"route_gate: {args.stage} overflow {overflow}, {args.corner} setup {setup:.3f} ns, "
          f"hold {figures.get('hold_wns_slow_ns', float('nan')):.3f} / "
          f"{figures.get('hold_wns_fast_ns', float('nan')):.3f} ns (slow / fast)")
    if faults:
        print("route_gate: FAIL, " + ", ".join(faults))
        return 1
    print("route_gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
