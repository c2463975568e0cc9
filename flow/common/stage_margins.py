#!/usr/bin/env python3
# ============================================================================
# stage_margins.py
# Setup and hold slack lost from each stage to sign-off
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
NEAR_FAILING_HOLD = 0.5

# Where no endpoint lies that near, this many nearest failing are judged
NEAREST = 10

# Stage, database option, wires, clock tree built
STAGES = (
    ("place", "place_db", "placement", 0),
    ("cts", "cts_db", "placement", 1),
    ("grt", "grt_db", "global_routing", 1),
)

# Hold means little on ideal clocks, so it is measured from the tree on.
# A stage may leave hold to a later one (a hold margin of none), but the
# last stage before routing must repair it.
HOLD_STAGES = ("cts", "grt")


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


def read_signoff(path, delay="max"):
    """Endpoint to (check, slack) of the max or min checks in sign-off's sta.tsv."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != delay:
                continue
            try:
                slacks[fields[5]] = (fields[2], float(fields[4]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed slack line") from None
    if not slacks:
        raise InputError(f"{path}: no {delay} slack lines")
    return slacks


# ----------------------------------------------------------------------------
# Loss
# ----------------------------------------------------------------------------

def judge(stage, signoff, margin, near=NEAR_FAILING, nearest=NEAREST):
    """Loss (stage slack less sign-off slack) at the endpoints near failing."""
    near_ends = sorted(end for end, (_, slack) in signoff.items() if slack < near)

    # A corner whose every endpoint stands clear of the window is still
    # measured, at the endpoints nearest failing, so that a check never
    # passes for want of endpoints
    widened = not near_ends
    if widened:
        near_ends = sorted(sorted(signoff, key=lambda end: signoff[end][1])[:nearest])
    missing = [end for end in near_ends if end not in stage]
    losses = np.array([stage[end][1] - signoff[end][1] for end in near_ends if end in stage])
    every = np.array([stage[end][1] - signoff[end][1] for end in signoff if end in stage])
    result = {"near": len(near_ends), "widened": widened, "matched": int(losses.size), "missing": missing,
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
        result["result"] = "UNJUDGED, no endpoint"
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


def table_rows(rows, columns, widths, cells_of):
    lines = ["".join(f"{title:<{width}}" if width else title for title, width in zip(columns, widths))]
    for row in rows:
        cells = cells_of(row)
        lines.append("".join(f"{cell:<{width}}" if width else cell for cell, width in zip(cells, widths)))
    return lines


def common_cells(row):
    return (number(row["margin"], 2), number(row["gate"], 2) if row["gate"] is not None else "none",
            f"{row['near']}{'*' if row.get('widened') else ''}", number(row["worst"]), number(row["p50"]), number(row["p95"]),
            number(row["p99"]), str(row["over"]), number(row["all_p95"]),
            number(row["stage_worst"]), row["result"])


def table_text(rows):
    setup = [row for row in rows if row["check"] == "setup"]
    hold = [row for row in rows if row["check"] == "hold"]
    lines = ["Slack in ns at the slow corner. Loss is stage slack less sign-off slack, over the "
             f"endpoints that sign-off finds within {NEAR_FAILING:.1f} ns of failing (near). "
             "Over counts those whose loss exceeds the margin, and all p95 is taken over every "
             f"endpoint. A near count marked * is the {NEAREST} endpoints nearest failing, where "
             "none lies within the window.", ""]
    lines += table_rows(setup, ("stage", "mode", "margin", "gate", "near", "worst loss", "p50", "p95",
                                "p99", "over", "all p95", "stage WNS", "result"),
                        (8, 7, 8, 8, 7, 11, 8, 8, 8, 6, 9, 10, 0),
                        lambda row: (row["stage"], row["mode"]) + common_cells(row))
    lines.append("")
    for row in setup:
        if row["worst_end"]:
            lines.append(f"worst loss {row['stage']} {row['mode']}: {row['worst_end']}")
    if hold:
        lines += ["", "Hold slack in ns from the clock tree on. Loss is taken as for setup, over the "
                  f"endpoints that sign-off finds within {NEAR_FAILING_HOLD:.1f} ns of failing hold "
                  "at that corner.", ""]
        lines += table_rows(hold, ("stage", "mode", "corner", "margin", "gate", "near", "worst loss",
                                   "p50", "p95", "p99", "over", "all p95", "stage WHS", "result"),
                            (8, 7, 17, 8, 8, 7, 11, 8, 8, 8, 6, 9, 10, 0),
                            lambda row: (row["stage"], row["mode"], row["corner"]) + common_cells(row))
        lines.append("")
        for row in hold:
            if row["worst_end"]:
                lines.append(f"worst hold loss {row['stage']} {row['mode']} {row['corner']}: "
                             f"{row['worst_end']}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Timing runs
# ----------------------------------------------------------------------------

def run_stage(args, name, database, wires, tree, mode, liberty, corner, setup=True, hold=False,
              spef=None):
    """Time one stage at one corner, giving its setup and hold tables."""
    out = Path(args.out)
    tag = f"{name}_{mode}" if corner == args.corner else f"{name}_{mode}_{corner}"
    setup_file = out / f"{name}_{mode}.tsv"
    hold_file = out / f"{name}_{mode}_hold_{corner}.tsv"
    environment = dict(os.environ, STAGE_LIBERTY=" ".join(liberty), STAGE_DATABASE=database,
                       STAGE_SDC=str(Path(args.sdc_dir) / f"{args.level}_{mode}.sdc"),
                       STAGE_WIRES=wires, STAGE_TREE=str(tree), FLOW_COMMON=args.flow_common)
    for key in ("STAGE_OUTPUT", "STAGE_HOLD_OUTPUT", "STAGE_SPEF"):
        environment.pop(key, None)
    if setup:
        environment["STAGE_OUTPUT"] = str(setup_file)
    if hold:
        environment["STAGE_HOLD_OUTPUT"] = str(hold_file)
    if spef:
        environment["STAGE_SPEF"] = spef
    command = shlex.split(args.pnr) + [str(Path(args.flow_common) / "stage_timing.tcl")]
    start = time.monotonic()
    with open(out / f"{tag}.log", "w") as log:
        finished = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    written = [path for path, wanted in ((setup_file, setup), (hold_file, hold)) if wanted]
    if finished.returncode != 0 or not all(path.is_file() for path in written):
        raise InputError(f"timing of {name} in {mode} at {corner} ended with {finished.returncode}, "
                         f"see {out / f'{tag}.log'}")
    print(f"stage_margins: {name} {mode} {corner} timed in {seconds:.1f} s")
    return (read_stage(setup_file) if setup else None, read_stage(hold_file) if hold else None)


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
        try:
            pairs[key] = None if value == "none" else float(value)
        except ValueError:
            raise InputError(f"{what}: {word} is no stage=ns") from None
    return pairs


def time_stages(args, hold_corners):
    """Every timing session of every mode and corner.

    Sign-off's tables are read only after the last session, so that a level's
    stage timing can be tried before its sign-off run exists.
    """
    tables = {}
    for mode in args.modes:
        for name, option, wires, tree in STAGES:
            liberty = args.place_liberty if name == "place" and args.place_liberty else args.liberty
            hold = name in HOLD_STAGES and args.corner in hold_corners
            setup_slacks, hold_slacks = run_stage(args, name, getattr(args, option), wires, tree, mode,
                                                  liberty, args.corner, hold=hold)
            tables[("setup", name, mode, args.corner)] = setup_slacks
            if hold:
                tables[("hold", name, mode, args.corner)] = hold_slacks
        for corner, liberty in hold_corners.items():
            if corner == args.corner:
                continue
            for name, option, wires, tree in STAGES:
                if name in HOLD_STAGES:
                    _, tables[("hold", name, mode, corner)] = run_stage(
                        args, name, getattr(args, option), wires, tree, mode, liberty, corner,
                        setup=False, hold=True)

        # The same tool on the final layout with sign-off's own parasitics
        # shows how much of each loss is the timer rather than the wires
        if args.final_db:
            for corner in dict.fromkeys([args.corner] + list(hold_corners)):
                spef = Path(args.spef_dir) / f"{corner}.spef"
                liberty = args.liberty if corner == args.corner else hold_corners[corner]
                setup = corner == args.corner
                setup_slacks, hold_slacks = run_stage(args, "final", args.final_db, "spef", 1, mode,
                                                      liberty, corner, setup=setup,
                                                      hold=corner in hold_corners, spef=str(spef))
                if setup:
                    tables[("setup", "final", mode, corner)] = setup_slacks
                if hold_slacks is not None:
                    tables[("hold", "final", mode, corner)] = hold_slacks
    return tables


def measure(args):
    margins = parse_pairs(args.margins, "--margins")
    gates = parse_pairs(args.gates, "--gates")
    hold_margins = parse_pairs(args.hold_margins, "--hold-margins")
    hold_gates = parse_pairs(args.hold_gates, "--hold-gates")
    for name, *_ in STAGES:
        if margins.get(name) is None:
            raise InputError(f"no setup margin given for {name}")
    for name in HOLD_STAGES:
        if name not in hold_margins:
            raise InputError(f"no hold margin given for {name}")
    if hold_margins[HOLD_STAGES[-1]] is None:
        raise InputError(f"{HOLD_STAGES[-1]} is the last stage before routing and must repair hold")
    unrepaired = {name for name in HOLD_STAGES if hold_margins[name] is None}
    hold_corners = {corner: liberty for corner, *liberty in args.hold_corner}
    if any(not liberty for liberty in hold_corners.values()):
        raise InputError("--hold-corner needs a corner and its libraries")
    if hold_corners.get(args.corner, args.liberty) != args.liberty:
        raise InputError(f"--hold-corner {args.corner} names other libraries than --liberty")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    tables = time_stages(args, hold_corners)

    rows = []
    signoff_tables = {}
    for (check, name, mode, corner), stage in tables.items():
        signoff_file = Path(args.signoff) / mode / corner / "sta.tsv"
        if not signoff_file.is_file():
            raise InputError(f"{signoff_file} not found")
        delay = "max" if check == "setup" else "min"
        if (signoff_file, delay) not in signoff_tables:
            signoff_tables[(signoff_file, delay)] = read_signoff(signoff_file, delay)
        signoff = signoff_tables[(signoff_file, delay)]
        if check == "setup":
            margin, gate, near = margins.get(name, 0.0), gates.get(name), NEAR_FAILING
            losses = out / f"loss_{name}_{mode}.tsv"
        else:
            margin, gate, near = hold_margins.get(name, 0.0), hold_gates.get(name), NEAR_FAILING_HOLD
            losses = out / f"loss_hold_{name}_{mode}_{corner}.tsv"
        row = judge(stage, signoff, math.inf if margin is None else margin, near=near)
        row.update(check=check, stage=name, mode=mode, corner=corner, gate=gate)
        if name == "final":
            row.update(gate=None, result="timer offset, not judged")
        elif check == "hold" and name in unrepaired:
            row.update(margin=None, gate=None, over=0,
                       result="no hold repair at this stage, reported, not judged")
        rows.append(row)
        write_losses(losses, stage, signoff)

    # Setup rows first, each check's rows by mode in stage order
    order = [name for name, *_ in STAGES] + ["final"]
    corners = list(dict.fromkeys([args.corner] + list(hold_corners)))
    rows.sort(key=lambda row: (row["check"] != "setup", args.modes.index(row["mode"]),
                               corners.index(row["corner"]), order.index(row["stage"])))
    text = table_text(rows)
    (out / "stage_margins.txt").write_text(text)
    print(text, end="")

    judged = [row for row in rows if row["stage"] != "final" and
              ((row["check"] == "setup" and row["mode"] == args.judged_mode) or
               (row["check"] == "hold" and row["mode"] in args.hold_judged_modes and
                row["stage"] not in unrepaired))]
    failed = [row for row in judged if row["result"] != "pass"]

    # A row that was never made is no pass either
    wanted = {("setup", name, args.judged_mode, args.corner) for name, *_ in STAGES}
    wanted |= {("hold", name, mode, corner) for name in HOLD_STAGES if name not in unrepaired
               for mode in args.hold_judged_modes for corner in hold_corners}
    absent = wanted - {(row["check"], row["stage"], row["mode"], row["corner"]) for row in judged}
    if failed or absent:
        print("stage_margins: FAIL" + "".join(
            f", {row['check']} {row['stage']} {row['mode']} {row['corner']}" for row in failed)
            + "".join(f", {' '.join(key)} not measured" for key in sorted(absent)))
        return 1
    print("stage_margins: PASS")
    return 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def whole_case(case, bad_hold, work, hold_margins=("cts=0.10", "grt=0.10")):
    """The whole measurement on the case tables, the timing sessions stood in for."""
    def tables(args, name, database, wires, tree, mode, liberty, corner, setup=True, hold=False,
               spef=None):
        hold_table = "hold_bad.tsv" if (name, corner) == bad_hold else "hold_good.tsv"
        return (read_stage(case / "stage_good.tsv") if setup else None,
                read_stage(case / hold_table) if hold else None)

    for corner in ("slow", "fast"):
        (work / "func" / corner).mkdir(parents=True, exist_ok=True)
        (work / "func" / corner / "sta.tsv").write_text((case / "signoff_sta.tsv").read_text())
    args = argparse.Namespace(
        level="case", pnr="", flow_common="", sdc_dir="", place_db="", cts_db="", grt_db="",
        final_db="", spef_dir="", signoff=str(work), out=str(work / "out"), liberty=["slow.lib"],
        place_liberty=None, corner="slow", hold_corner=[["slow", "slow.lib"], ["fast", "fast.lib"]],
        modes=["func"], judged_mode="func", hold_judged_modes=["func"],
        margins=["place=0.13", "cts=0.13", "grt=0.13"], gates=[],
        hold_margins=list(hold_margins), hold_gates=[])
    timer = globals()["run_stage"]
    globals()["run_stage"] = tables
    try:
        return measure(args)
    except InputError as error:
        print(f"stage_margins: FAIL, {error}")
        return 1
    finally:
        globals()["run_stage"] = timer


def selftest(case):
    case = Path(case)
    status = 0

    # Clean, and with too much hold lost at one stage and corner alone
    for bad_hold, expected in ((None, 0), (("grt", "fast"), 1), (("cts", "slow"), 1)):
        with tempfile.TemporaryDirectory() as work:
            seen = whole_case(case, bad_hold, Path(work))
        label = "clean case" if bad_hold is None else f"hold_bad.tsv at {' '.join(bad_hold)}"
        print(f"stage_margins selftest: whole measurement, {label}: exit {seen}")
        if seen != expected:
            print(f"stage_margins selftest: FAIL, {label} ended with {seen}, expected {expected}")
            status = 1

    # A stage that leaves hold to the next is reported, not judged; the last
    # stage must repair hold, and its loss is judged
    for hold_margins, bad_hold, expected in ((("cts=none", "grt=0.10"), ("cts", "fast"), 0),
                                             (("cts=none", "grt=0.10"), ("grt", "fast"), 1),
                                             (("cts=0.10", "grt=none"), None, 1)):
        with tempfile.TemporaryDirectory() as work:
            seen = whole_case(case, bad_hold, Path(work), hold_margins)
        label = (f"hold margins {' '.join(hold_margins)}, "
                 f"{'hold_bad.tsv at ' + ' '.join(bad_hold) if bad_hold else 'clean'}")
        print(f"stage_margins selftest: whole measurement, {label}: exit {seen}")
        if seen != expected:
            print(f"stage_margins selftest: FAIL, {label} ended with {seen}, expected {expected}")
            status = 1

    cases = (("stage_good.tsv", "max", NEAR_FAILING, "pass"),
             ("stage_bad.tsv", "max", NEAR_FAILING, "FAIL"),
             ("stage_missing.tsv", "max", NEAR_FAILING, "FAIL"),
             ("hold_good.tsv", "min", NEAR_FAILING_HOLD, "pass"),
             ("hold_bad.tsv", "min", NEAR_FAILING_HOLD, "FAIL"))
    # A window that holds no endpoint judges the three nearest failing
    # instead, b_reg among them
    cases = tuple(case_row + (NEAREST,) for case_row in cases)
    cases += (("hold_good.tsv", "min", 0.0, "pass", 3),
              ("hold_bad.tsv", "min", 0.0, "FAIL", 3))
    for name, delay, near, expected, nearest in cases:
        signoff = read_signoff(case / "signoff_sta.tsv", delay)
        row = judge(read_stage(case / name), signoff, 0.10, near=near, nearest=nearest)
        seen = row["result"].split(",")[0]
        print(f"stage_margins selftest: {name}: {row['near']} {'nearest' if row['widened'] else 'near'}, worst loss "
              f"{number(row['worst'])} ns against 0.10 ns, {row['result']}")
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

    # A sign-off table without hold lines cannot be judged for hold
    with tempfile.NamedTemporaryFile("w", suffix=".tsv") as handle:
        handle.writelines(line for line in (case / "signoff_sta.tsv").read_text().splitlines(True)
                          if not line.startswith("slack\tmin"))
        handle.flush()
        try:
            read_signoff(handle.name, "min")
            print("stage_margins selftest: FAIL, a table without hold lines was read")
            status = 1
        except InputError as error:
            print(f"stage_margins selftest: table without hold lines refused ({error})")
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
    parser.add_argument("--liberty", nargs="+", help="libraries of the setup corner")
    parser.add_argument("--place-liberty", nargs="+", help="libraries of placement, if others")
    parser.add_argument("--corner", default="slow_1p08V_125C", help="setup corner")
    parser.add_argument("--hold-corner", nargs="+", action="append", default=[],
                        metavar="CORNER LIBERTY", help="hold corner and its libraries")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--judged-mode", default="func", help="mode whose setup is judged")
    parser.add_argument("--hold-judged-modes", nargs="+", help="modes whose hold is judged, all by default")
    parser.add_argument("--margins", nargs="+", default=[], help="stage=ns, setup margin applied")
    parser.add_argument("--gates", nargs="+", default=[], help="stage=ns or none, setup gate")
    parser.add_argument("--hold-margins", nargs="+", default=[], help="stage=ns, hold margin applied")
    parser.add_argument("--hold-gates", nargs="+", default=[], help="stage=ns or none, hold gate")
    parser.add_argument("--out")
    parser.add_argument("--selftest", metavar="CASE")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.selftest)
        needed = ("pnr", "flow_common", "place_db", "cts_db", "grt_db", "signoff", "sdc_dir",
                  "liberty", "hold_corner", "out")
        absent = [name for name in needed if not getattr(args, name)]
        if args.final_db and not args.spef_dir:
            absent.append("spef_dir")
        if absent:
            parser.error("missing " + ", ".join("--" + name.replace("_", "-") for name in absent))
        if args.hold_judged_modes is None:
            args.hold_judged_modes = list(args.modes)
        unknown = set(args.hold_judged_modes) - set(args.modes)
        if args.judged_mode not in args.modes or unknown:
            raise InputError("a judged mode is not among --modes")
        libraries = [path for _, *liberty in args.hold_corner for path in liberty]
        databases = [args.place_db, args.cts_db, args.grt_db] + ([args.final_db] if args.final_db else [])
        for path in databases + args.liberty + (args.place_liberty or []) + libraries:
            if not Path(path).is_file():
                raise InputError(f"{path} not found")
        return measure(args)
    except (InputError, OSError) as error:
        print(f"stage_margins: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
