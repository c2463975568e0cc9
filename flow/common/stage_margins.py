#!/usr/bin/env python3
# ============================================================================
# stage_margins.py
# Setup slack lost from each stage to sign-off
# ============================================================================

import argparse
import math
import os
import shlex
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

# Endpoints that sign-off finds this near failing are judged (ns)
NEAR_FAILING = 1.0

# Stage, database option, wires, clock tree built
STAGES = (
    ("place", "place_db", "placement", 0),
    ("cts", "cts_db", "placement", 1),
    ("grt", "grt_db", "global_routing", 1),
)


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------

def read_stage(path):
    """Endpoint to (check, slack) from stage_timing.tcl."""
    slacks = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if header is None:
                header = line.rstrip("\n").split("\t")
                if header[:3] != ["endpoint", "check", "slack_ns"]:
                    raise InputError(f"{path}: header {header}")
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = (fields[1], float(fields[2]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line") from None
    if not slacks:
        raise InputError(f"{path}: no endpoints")
    return slacks


def read_signoff(path):
    """Endpoint to (check, slack) of the max checks in sign-off's sta.tsv."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            try:
                slacks[fields[5]] = (fields[2], float(fields[4]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed slack line") from None
    if not slacks:
        raise InputError(f"{path}: no max slack lines")
    return slacks


# ----------------------------------------------------------------------------
# Loss
# ----------------------------------------------------------------------------

def judge(stage, signoff, margin, near=NEAR_FAILING):
    """Loss (stage slack less sign-off slack) at the endpoints near failing."""
    near_ends = sorted(end for end, (_, slack) in signoff.items() if slack < near)
    missing = [end for end in near_ends if end not in stage]
    losses = np.array([stage[end][1] - signoff[end][1] for end in near_ends if end in stage])
    every = np.array([stage[end][1] - signoff[end][1] for end in signoff if end in stage])
    result = {"near": len(near_ends), "matched": int(losses.size), "missing": missing,
              "margin": margin, "stage_worst": min(slack for _, slack in stage.values()),
              "signoff_worst": min(slack for _, slack in signoff.values()),
              "all_matched": int(every.size),
              "all_p95": float(np.percentile(every, 95)) if every.size else math.nan}
    if losses.size:
        worst_index = int(np.argmax(losses))
        matched = [end for end in near_ends if end in stage]
        result.update(worst=float(losses.max()), p50=float(np.percentile(losses, 50)),
                      p95=float(np.percentile(losses, 95)), p99=float(np.percentile(losses, 99)),
                      worst_end=matched[worst_index],
                      over=int(np.count_nonzero(losses > margin)))
    else:
        result.update(worst=math.nan, p50=math.nan, p95=math.nan, p99=math.nan,
                      worst_end="", over=0)

    # Nothing to judge, or an endpoint not found, is no pass
    if not near_ends:
        result["result"] = "UNJUDGED, no endpoint within 1 ns"
    elif missing:
        result["result"] = f"FAIL, {len(missing)} endpoints not found"
    elif result["worst"] > margin:
        result["result"] = "FAIL"
    else:
        result["result"] = "pass"
    return result


def number(value, digits=3):
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "-"
    return f"{value:+.{digits}f}"


def table_text(rows):
    columns = ("stage", "mode", "margin", "gate", "near", "worst loss", "p50", "p95", "p99",
               "over", "all p95", "stage WNS", "result")
    widths = (8, 7, 8, 8, 7, 11, 8, 8, 8, 6, 9, 10, 0)
    lines = ["Slack in ns at the slow corner. Loss is stage slack less sign-off slack, over the "
             f"endpoints that sign-off finds within {NEAR_FAILING:.1f} ns of failing (near). "
             "Over counts those whose loss exceeds the margin, and all p95 is taken over every "
             "endpoint.", ""]
    lines.append("".join(f"{title:<{width}}" if width else title for title, width in zip(columns, widths)))
    for row in rows:
        cells = (row["stage"], row["mode"], number(row["margin"], 2),
                 number(row["gate"], 2) if row["gate"] is not None else "none",
                 str(row["near"]), number(row["worst"]), number(row["p50"]), number(row["p95"]),
                 number(row["p99"]), str(row["over"]), number(row["all_p95"]),
                 number(row["stage_worst"]), row["result"])
        lines.append("".join(f"{cell:<{width}}" if width else cell for cell, width in zip(cells, widths)))
    lines.append("")
    for row in rows:
        if row["worst_end"]:
            lines.append(f"worst loss {row['stage']} {row['mode']}: {row['worst_end']}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Timing runs
# ----------------------------------------------------------------------------

def run_stage(args, name, database, wires, tree, mode, spef=None):
    out = Path(args.out)
    output = out / f"{name}_{mode}.tsv"
    environment = dict(os.environ, STAGE_LIBERTY=" ".join(args.liberty), STAGE_DATABASE=database,
                       STAGE_SDC=str(Path(args.sdc_dir) / f"{args.level}_{mode}.sdc"),
                       STAGE_WIRES=wires, STAGE_TREE=str(tree), STAGE_OUTPUT=str(output),
                       FLOW_COMMON=args.flow_common)
    if spef:
        environment["STAGE_SPEF"] = spef
    command = shlex.split(args.pnr) + [str(Path(args.flow_common) / "stage_timing.tcl")]
    start = time.monotonic()
    with open(out / f"{name}_{mode}.log", "w") as log:
        finished = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if finished.returncode != 0 or not output.is_file():
        raise InputError(f"timing of {name} in {mode} ended with {finished.returncode}, "
                         f"see {out / f'{name}_{mode}.log'}")
    print(f"stage_margins: {name} {mode} timed in {seconds:.1f} s")
    return read_stage(output)


def write_losses(path, stage, signoff):
    with open(path, "w") as handle:
        handle.write("endpoint\tcheck\tstage_ns\tsignoff_ns\tloss_ns\n")
        for end, (check, slack) in sorted(signoff.items(), key=lambda item: item[1][1]):
            if end in stage:
                handle.write(f"{end}\t{check}\t{stage[end][1]:.4f}\t{slack:.4f}\t"
                             f"{stage[end][1] - slack:.4f}\n")


def parse_pairs(words, what):
    pairs = {}
    for word in words:
        key, _, value = word.partition("=")
        if key not in {stage for stage, *_ in STAGES}:
            raise InputError(f"{what}: unknown stage {key}")
        pairs[key] = None if value == "none" else float(value)
    return pairs


def measure(args):
    margins = parse_pairs(args.margins, "--margins")
    gates = parse_pairs(args.gates, "--gates")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for mode in args.modes:
        signoff_file = Path(args.signoff) / mode / args.corner / "sta.tsv"
        signoff = read_signoff(signoff_file)
        for name, option, wires, tree in STAGES:
            if name not in margins:
                raise InputError(f"no margin given for {name}")
            stage = run_stage(args, name, getattr(args, option), wires, tree, mode)
            row = judge(stage, signoff, margins[name])
            row.update(stage=name, mode=mode, gate=gates.get(name))
            rows.append(row)
            write_losses(out / f"loss_{name}_{mode}.tsv", stage, signoff)

        # The same tool on the final layout with sign-off's own parasitics
        # shows how much of each loss is the timer rather than the wires
        if args.final_db:
            spef = Path(args.spef_dir) / f"{args.corner}.spef"
            stage = run_stage(args, "final", args.final_db, "spef", 1, mode, spef=str(spef))
            row = judge(stage, signoff, 0.0)
            row.update(stage="final", mode=mode, gate=None, result="timer offset, not judged")
            rows.append(row)
            write_losses(out / f"loss_final_{mode}.tsv", stage, signoff)

    text = table_text(rows)
    (out / "stage_margins.txt").write_text(text)
    print(text, end="")
    judged = [row for row in rows if row["stage"] != "final" and row["mode"] == args.judged_mode]
    if not judged or any(row["result"] != "pass" for row in judged):
        print(f"stage_margins: FAIL in mode {args.judged_mode}")
        return 1
    print("stage_margins: PASS")
    return 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest(case):
    case = Path(case)
    signoff = read_signoff(case / "signoff_sta.tsv")
    status = 0
    for name, expected in (("stage_good.tsv", "pass"), ("stage_bad.tsv", "FAIL"),
                           ("stage_missing.tsv", "FAIL")):
        row = judge(read_stage(case / name), signoff, 0.10)
        seen = row["result"].split(",")[0]
        print(f"stage_margins selftest: {name}: worst loss {number(row['worst'])} ns "
              f"against 0.10 ns, {row['result']}")
        if seen != expected:
            print(f"stage_margins selftest: FAIL, {name} gave {row['result']}, expected {expected}")
            status = 1

    # A line that the reader does not know stops it
    with tempfile.NamedTemporaryFile("w", suffix=".tsv") as handle:
        handle.write((case / "stage_good.tsv").read_text() + "stray\tline\n")
        handle.flush()
        try:
            read_stage(handle.name)
            print("stage_margins selftest: FAIL, a stray line was read")
            status = 1
        except InputError as error:
            print(f"stage_margins selftest: stray line refused ({error})")
    print(f"stage_margins selftest: {'PASS' if status == 0 else 'FAIL'}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="rim_beam")
    parser.add_argument("--pnr", help="command line of the place-and-route tool")
    parser.add_argument("--flow-common")
    parser.add_argument("--place-db")
    parser.add_argument("--cts-db")
    parser.add_argument("--grt-db")
    parser.add_argument("--final-db", help="final database, timed with sign-off's SPEF")
    parser.add_argument("--spef-dir", help="sign-off's parasitics folder")
    parser.add_argument("--signoff", help="sign-off's timing folder")
    parser.add_argument("--sdc-dir")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--judged-mode", default="func")
    parser.add_argument("--margins", nargs="+", default=[], help="stage=ns, setup margin applied")
    parser.add_argument("--gates", nargs="+", default=[], help="stage=ns or none, setup gate")
    parser.add_argument("--out")
    parser.add_argument("--selftest", metavar="CASE")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.selftest)
        needed = ("pnr", "flow_common", "place_db", "cts_db", "grt_db", "signoff", "sdc_dir",
                  "liberty", "out")
        absent = [name for name in needed if not getattr(args, name)]
        if absent:
            parser.error("missing " + ", ".join("--" + name.replace("_", "-") for name in absent))
        for path in [args.place_db, args.cts_db, args.grt_db] + args.liberty:
            if not Path(path).is_file():
                raise InputError(f"{path} not found")
        return measure(args)
    except (InputError, OSError) as error:
        print(f"stage_margins: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
