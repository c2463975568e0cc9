#!/usr/bin/env python3
# ============================================================================
# shift_sim.py
# Scan shift simulation of a stitched layout netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_chains(path):
    """Lengths by chain from a chain report."""
    lengths = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SystemExit(f"shift_sim: unreadable line in {path}: {line!r}")
        lengths[int(fields[0])] = int(fields[1])
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise SystemExit(f"shift_sim: {path} does not list chains 0 to N-1")
    return [lengths[chain] for chain in sorted(lengths)]


def read_order(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        chain, position, name = line.split(maxsplit=2)
        order.setdefault(int(chain), []).append(name)
    return order


def verilog_name(name):
    """Layout database name as the netlist writes it."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain


def run(command, log, cwd=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run([str(part) for part in command], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=cwd)
    elapsed = time.monotonic() - start
    print(f"shift_sim: {Path(command[0]).name} took {elapsed:.1f} s, log {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        raise SystemExit(f"shift_sim: {Path(command[0]).name} exited {result.returncode}")
    return elapsed


# ----------------------------------------------------------------------------
# Broken chains for the self-test
# ----------------------------------------------------------------------------

def mutate(netlist, order, cuts, output):
    """Cuts chains in a copy of a flat netlist.

    open:  the middle flop of the chain takes a constant 0 as scan input.
    skip:  the middle flop takes the scan input of the flop before it, so the
           chain is one flop short.
    """
    text = Path(netlist).read_text()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(CONNECTION.findall(match.group(3)))
        name = match.group(2).strip()
        instances[name] = (match.group(1), pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = name

    def flop_behind(net):
        for _ in range(64):
            name = drivers.get(net)
            if name is None:
                raise SystemExit(f"shift_sim: no driver for {net}")
            cell, pins, _ = instances[name]
            if "SCD" in pins:
                return name
            net = pins["A"].strip()
        raise SystemExit(f"shift_sim: no flop behind {net}")

    edits = []
    for chain, kind in cuts:
        flops = order[chain]
        target = verilog_name(flops[len(flops) // 2])
        if target not in instances:
            raise SystemExit(f"shift_sim: {target} is not in {netlist}")
        cell, pins, span = instances[target]
        if kind == "open":
            source = "1'b0"
        else:
            # An escaped name ends at a space
            source = instances[flop_behind(pins["SCD"].strip())][1]["SCD"].strip()
            if source.startswith("\\"):
                source += " "
        body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({source})", text[span[0]:span[1]])
        edits.append((span, body))
        print(f"shift_sim: chain {chain} cut ({kind}) at {target}, scan input now {source}")

    for span, body in sorted(edits, reverse=True):
        text = text[:span[0]] + body + text[span[1]:]
    Path(output).write_text(text)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched layout netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order")
    parser.add_argument("--partition", help="module name of the hard partitions")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", nargs="*", default=[], metavar="CHAIN:open|skip",
                        help="cut chains in a copy of the netlist; the run then passes only "
                             "if exactly these chains fail")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Expected lengths, top segment plus the partition's chain
    expected = read_chains(args.chains)
    if args.partition:
        partition = read_chains(args.partition_chains)
        expected = [length + partition[chain % len(partition)] for chain, length in enumerate(expected)]
    print(f"shift_sim: {len(expected)} chains of {min(expected)} to {max(expected)} flops expected")

    netlist = Path(args.netlist).resolve()
    cuts = []
    if args.cut:
        cuts = [(int(chain), kind) for chain, kind in (item.split(":") for item in args.cut)]
        if any(kind not in ("open", "skip") for _, kind in cuts) or not args.order:
            raise SystemExit("shift_sim: --cut takes CHAIN:open or CHAIN:skip and needs --order")
        mutated = work / f"{args.top}_cut.v"
        mutate(netlist, read_order(args.order), cuts, mutated)
        netlist = mutated

    # Cell models from the Liberty, macros as empty boxes
    cells = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], work / "cells.log")
    sources = [cells, HERE / "clock_gate_model.v"]
    for index, liberty in enumerate(args.macro_liberty):
        stub = work / f"macro_{index}.v"
        run(["yosys", "-q", "-p", f"read_liberty -lib {liberty}; write_verilog -noattr -blackboxes {stub}"],
            work / f"macro_{index}.log")
        sources.append(stub)
    if args.partition:
        sources.append(Path(args.partition_netlist).resolve())
    sources += [netlist, HERE / "scan_shift_tb.sv"]

    flush = max(expected) + 16
    cycles = flush + max(expected) + 2 + 64
    defines = [f"-DSCAN_DUT={args.top}", f"-DSCAN_CHAINS={len(expected)}",
               "-DSCAN_EXPECTED='{" + ",".join(str(length) for length in expected) + "}",
               f"-DSCAN_FLUSH={flush}", f"-DSCAN_CYCLES={cycles}"]
    if args.partition:
        defines.append("-DSCAN_AXI_CLOCK")

    # Flops start from random values, so only the shifted pattern is known
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_tb",
         "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "-O1", "--Mdir", build, "-o", "scan_shift",
         *defines, *sources], work / "build.log")
    run([build / "scan_shift", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        work / "sim.log")

    # Verdict
    results = {}
    for line in (work / "sim.log").read_text().splitlines():
        match = re.match(r"chain (\d+) expected (-?\d+) measured (-?\d+) mismatches (\d+) (PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)), match.group(5))
            print(f"shift_sim: {line}")
    if sorted(results) != list(range(len(expected))):
        raise SystemExit("shift_sim: the simulation did not report every chain")
    failed = sorted(chain for chain, result in results.items() if result[2] == "FAIL")
    print(f"shift_sim: total {time.monotonic() - start:.1f} s")

    if cuts:
        wanted = sorted(chain for chain, _ in cuts)
        skips_short = all(results[chain][0] == expected[chain] - 1 for chain, kind in cuts if kind == "skip")
        if failed == wanted and skips_short:
            print(f"shift_sim: cut chains {wanted} failed as they must, the others passed")
            return 0
        print(f"shift_sim: cut chains {wanted}, failing chains {failed}: the check missed a broken chain")
        return 1

    if failed:
        print(f"shift_sim: FAIL on chains {failed}")
        return 1
    print(f"shift_sim: PASS, {len(expected)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
