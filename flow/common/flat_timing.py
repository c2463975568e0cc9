#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing sessions of rim_top and their table
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

PENDING_KEY = "rim_top_flat_timing"


def pending_keys(path):
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    return keys


def parse_corner(text):
    name, _, libraries = text.partition("=")
    cells, _, macros = libraries.partition(",")
    if not name or not cells or not macros:
        raise argparse.ArgumentTypeError(f"corner '{text}' is not NAME=CELL_LIBRARY,MACRO_SUFFIX")
    return name, cells, macros


def session_inputs(args, mode, corner):
    name, cells, suffix = corner
    library_dir = os.path.join(args.platform, "lib")
    lef_dir = os.path.join(args.platform, "lef")
    liberty = [os.path.join(library_dir, cells + ".lib")]
    liberty += [os.path.join(library_dir, f"{macro}_{suffix}.lib") for macro in args.macros]
    lefs = [os.path.join(lef_dir, "sg13g2_tech.lef"), os.path.join(lef_dir, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(lef_dir, macro + ".lef") for macro in args.macros]
    sdc = os.path.join(args.sdc_dir, f"{args.top}_{mode}.sdc")
    return liberty, lefs, sdc


def parse_spef(text):
    name, _, path = text.partition("=")
    if not name or not path:
        raise argparse.ArgumentTypeError(f"SPEF '{text}' is not CORNER=FILE")
    return name, path


def levels(args):
    return ((args.top, args.top_db, args.top_spef), (args.partition, args.partition_db, args.partition_spef))


def netlist_files(args, level):
    return os.path.join(args.netlist_dir, level + ".v"), os.path.join(args.netlist_dir, level + ".json")


def spef_design(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*DESIGN"):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    return None


def input_faults(args):
    """Missing files, corners without a SPEF and SPEFs of another design."""
    faults = []
    files = [args.script]
    corners = [corner[0] for corner in args.corner]
    for level, database, spefs in levels(args):
        if args.reuse_netlists:
            files += netlist_files(args, level)
        else:
            files += [args.netlist_script, database]
        given = dict(spefs)
        if len(given) != len(spefs):
            faults.append(f"{level}: a corner is given more than one SPEF")
        if level == args.top and args.dev_no_top_spef:
            continue
        for corner in corners:
            if corner not in given:
                faults.append(f"corner {corner}: no SPEF of {level} given")
        for corner, path in given.items():
            if corner not in corners:
                faults.append(f"corner {corner}: SPEF {path} of {level} is for no corner being timed")
            elif not os.path.isfile(path):
                files.append(path)
            elif spef_design(path) != level:
                faults.append(f"corner {corner}: SPEF {path} is of design {spef_design(path)}, not {level}")
    for mode in args.modes:
        for corner in args.corner:
            liberty, lefs, sdc = session_inputs(args, mode, corner)
            files += liberty + lefs + [sdc]
    seen = []
    for path in files:
        if path is None or not os.path.isfile(path):
            if path not in seen:
                seen.append(path)
    return [f"missing input: {path}" for path in seen] + faults


# ----------------------------------------------------------------------------
# Netlists with the antenna diodes
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^ (?!(?:input|output|inout|wire|assign)\b)(\S+) (\\\S+ |\S+) ?\(")


def write_netlist(args, level, database):
    netlist, counts = netlist_files(args, level)
    os.makedirs(args.netlist_dir, exist_ok=True)
    for path in (netlist, counts):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ)
    environment.update({"FLAT_LEVEL": level, "FLAT_DB": database, "FLAT_NETLIST": netlist, "FLAT_COUNTS": counts})
    command = shlex.split(args.pnr) + [args.netlist_script]
    started = time.monotonic()
    with open(os.path.join(args.netlist_dir, level + ".log"), "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - started


def netlist_faults(args, level):
    """The written netlist against the database's own counts."""
    netlist, counts = netlist_files(args, level)
    try:
        with open(counts) as handle:
            database = json.load(handle)
        diode_masters = set(database["diode_masters"])
        removed_masters = set(database["removed_masters"])
        expected = int(database["instances"]) - int(database["removed_instances"])
        diodes = int(database["diodes"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"{level}: cannot read {counts}: {error!r}"], {}
    written = diode_count = removed_count = 0
    try:
        with open(netlist) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    written += 1
                    diode_count += match.group(1) in diode_masters
                    removed_count += match.group(1) in removed_masters
    except OSError as error:
        return [f"{level}: cannot read {netlist}: {error!r}"], {}
    figures = {"database_instances": database["instances"], "written_instances": written,
               "database_diodes": diodes, "netlist_diodes": diode_count,
               "removed_masters": sorted(removed_masters)}
    faults = []
    if diode_count != diodes:
        faults.append(f"{level}: {diode_count} antenna diodes in {netlist}, {diodes} in the database")
    if written != expected:
        faults.append(f"{level}: {written} instances in {netlist}, {expected} expected from the database")
    if removed_count:
        faults.append(f"{level}: {removed_count} instances of the left-out masters in {netlist}")
    return faults, figures


def run_session(args, mode, corner):
    liberty, lefs, sdc = session_inputs(args, mode, corner)
    stem = os.path.join(args.out, f"{mode}_{corner[0]}")
    environment = dict(os.environ)
    environment.update({
        "FLAT_TOP": args.top,
        "FLAT_PARTITION": args.partition,
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner[0],
        "FLAT_OUT": args.out,
        "FLAT_LIBERTY": " ".join(liberty),
        "FLAT_LEFS": " ".join(lefs),
        "FLAT_SDC": sdc,
        "FLAT_TOP_NETLIST": netlist_files(args, args.top)[0],
        "FLAT_PARTITION_NETLIST": netlist_files(args, args.partition)[0],
        "FLAT_PARTITION_SPEF": dict(args.partition_spef)[corner[0]],
        "FLAT_TOP_SPEF": "" if args.dev_no_top_spef else dict(args.top_spef)[corner[0]],
        "FLAT_DEV_NO_TOP_SPEF": "1" if args.dev_no_top_spef else "0",
    })
    command = shlex.split(args.pnr) + [args.script]
    started = time.monotonic()
    with open(stem + ".log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - started


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ValueError(f"{where} is not a number")
    return float(value)


def read_summary(path, mode, corner):
    with open(path) as handle:
        summary = json.load(handle)
    if summary.get("complete") is not True:
        raise ValueError("the session did not mark its summary complete")
    if summary.get("mode") != mode or summary.get("corner") != corner:
        raise ValueError(f"summary is of {summary.get('mode')} {summary.get('corner')}")
    figures = {}
    for check in ("setup", "hold"):
        entry = summary["timing"][check]
        figures[check] = number(entry["worst_slack_ns"], f"timing.{check}.worst_slack_ns")
        figures[check + "_tns"] = number(entry["tns_ns"], f"timing.{check}.tns_ns")
        figures[check + "_failing"] = int(number(entry["failing_endpoints"], f"timing.{check}.failing_endpoints"))
        rows = summary["regions"][check]
        if not rows:
            raise ValueError(f"no {check} endpoints in the regions table")
        region_worst = min(number(row["worst_slack_ns"], f"regions.{check}") for row in rows)
        if abs(region_worst - figures[check]) > 1e-3:
            raise ValueError(f"{check} worst slack {figures[check]} disagrees with its endpoints ({region_worst})")
        crossing = [entry[f"{check}_worst_ns"] for entry in summary["crossings"].values()]
        if any(value is None for value in crossing):
            raise ValueError(f"no {check} path crosses a partition boundary")
        figures[check + "_crossing"] = min(number(value, f"crossings.{check}") for value in crossing)
    offsets = []
    for row in summary["latency"].get("clk", []):
        if row["region"] != "top":
            offsets.append(number(row["late_mean_from_top_ns"], "latency.clk"))
    if not offsets:
        raise ValueError("no clock arrival at the partitions' registers")
    figures["latency_offset"] = max(offsets, key=abs)
    return summary, figures


def spef_faults(files, args, development):
    """Every warning while a SPEF is read fails, unmatched names first."""
    lines = []
    expected = len(args.instances) + (0 if development else 1)
    if len(files) != expected:
        lines.append(("FAIL", f"{len(files)} SPEF files read, {expected} expected"))
    for entry in files:
        where = entry["file"] + (f" at {entry['path']}" if entry["path"] else "")
        for kind, text in (("unmatched_nets", "nets not in the netlist"), ("unmatched_pins", "pins not in the netlist"),
                           ("unmatched_nodes", "nodes left without their pin"), ("other_warnings", "other warnings")):
            count = int(number(entry[kind], f"parasitics.files.{kind}"))
            if count:
                examples = ", ".join(entry["examples"].get(kind, []))
                lines.append(("FAIL", f"{where}: {count} {text}" + (f" ({examples})" if examples else "")))
        summed = int(number(entry.get("summed_port_nets", 0), "parasitics.files.summed_port_nets"))
        if summed:
            examples = ", ".join(entry["examples"].get("summed_port_nets", []))
            lines.append(("PASS", f"{where}: {summed} nets feed two or more ports of the partition, "
                                  f"their port nets summed ({examples})"))
    return lines


def judge(summary, figures, args, listed):
    """Lines of (status, text); FAIL beats OPEN beats PASS."""
    lines = []
    development = summary.get("development") is True
    for check in ("setup", "hold"):
        text = (f"{check} WNS {figures[check]:.4f} ns, TNS {figures[check + '_tns']:.4f} ns, "
                f"{figures[check + '_failing']} failing endpoints")
        if figures[check] >= 0.0:
            lines.append(("PASS", text))
        elif listed:
            lines.append(("OPEN", text + f" (listed as {PENDING_KEY})"))
        else:
            lines.append(("FAIL", text + f" (not listed as {PENDING_KEY} in {args.pending})"))

    for message in summary["sdc_messages"]:
        lines.append(("FAIL", f"constraints: {message}"))

    parasitics = summary["parasitics"]
    lines += spef_faults(parasitics["files"], args, development)
    for region, kinds in parasitics["drivers"].items():
        if development and region == "top":
            continue
        loose = kinds["unannotated_other"] + (0 if development else kinds["partial"])
        if loose > args.max_unannotated:
            lines.append(("FAIL", f"{region}: {kinds['unannotated_other']} unannotated and {kinds['partial']} "
                                  f"partly annotated drivers, more than {args.max_unannotated}"))
    if not development and parasitics["unjoined_loads"]:
        lines.append(("FAIL", f"{parasitics['unjoined_loads']} loads not joined to their drivers in the parasitics"))
    for probe in parasitics["probe_nets"]:
        if not probe["wire_capacitance"]:
            lines.append(("FAIL", f"{probe['instance']}: net {probe['net']} has no wire capacitance, "
                                  "so the partition's parasitics did not reach it"))
    return lines


def write_table(rows, args):
    header = (f"{'mode':6} {'corner':6} {'setup':>8} {'tns':>10} {'fail':>6} {'hold':>8} {'tns':>10} {'fail':>6} "
              f"{'x-setup':>8} {'x-hold':>8} {'lat-off':>8} {'time':>6}  status")
    text = [f"Flat timing of {args.top} with {len(args.instances)} copies of {args.partition} (ns, s)", "", header]
    for row in rows:
        figures = row.get("figures")
        if figures:
            text.append(f"{row['mode']:6} {row['corner']:6} {figures['setup']:8.4f} {figures['setup_tns']:10.3f} "
                        f"{figures['setup_failing']:6d} {figures['hold']:8.4f} {figures['hold_tns']:10.3f} "
                        f"{figures['hold_failing']:6d} {figures['setup_crossing']:8.3f} "
                        f"{figures['hold_crossing']:8.3f} {figures['latency_offset']:8.3f} "
                        f"{row['seconds']:6.1f}  {row['status']}")
        else:
            text.append(f"{row['mode']:6} {row['corner']:6} {'-':>8} {'-':>10} {'-':>6} {'-':>8} {'-':>10} "
                        f"{'-':>6} {'-':>8} {'-':>8} {'-':>8} {row['seconds']:6.1f}  {row['status']}")
    text += ["", "x-setup, x-hold: worst path through a partition boundary. lat-off: mean clk arrival at the",
             "registers of the copy furthest from the top's, less the top's.", ""]
    for row in rows:
        for status, line in row["lines"]:
            text.append(f"{status} {row['mode']} {row['corner']}: {line}")
    with open(os.path.join(args.out, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    table = [{key: value for key, value in row.items() if key != "summary"} for row in rows]
    with open(os.path.join(args.out, "flat_timing.json"), "w") as handle:
        json.dump({"top": args.top, "development": args.dev_no_top_spef, "sessions": table}, handle, indent=2)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--top", default="rim_top")
    parser.add_argument("--partition", default="rim_beam")
    parser.add_argument("--instances", nargs="+", default=["u_beam0", "u_beam1", "u_beam2", "u_beam3"])
    parser.add_argument("--top-db", help="final database of the top")
    parser.add_argument("--partition-db", help="final database of the partition")
    parser.add_argument("--top-spef", action="append", type=parse_spef, default=[],
                        help="CORNER=FILE, the top's extraction at that corner")
    parser.add_argument("--partition-spef", action="append", type=parse_spef, default=[],
                        help="CORNER=FILE, the partition's extraction at that corner")
    parser.add_argument("--dev-no-top-spef", action="store_true",
                        help="development only: time without the top's parasitics")
    parser.add_argument("--netlist-dir", help="netlists written from the databases; default OUT/netlists")
    parser.add_argument("--reuse-netlists", action="store_true",
                        help="take the netlists and counts in --netlist-dir as they are")
    parser.add_argument("--sdc-dir", default="sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", action="append", type=parse_corner, required=True,
                        help="NAME=CELL_LIBRARY,MACRO_SUFFIX, once a corner")
    parser.add_argument("--macros", nargs="+", default=[])
    parser.add_argument("--platform")
    parser.add_argument("--pnr", help="place-and-route command line, without the script")
    parser.add_argument("--script", default=os.path.join(here, "flat_timing.tcl"))
    parser.add_argument("--netlist-script", default=os.path.join(here, "flat_netlist.tcl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--max-unannotated", type=int, default=10,
                        help="unannotated or partly annotated drivers allowed per region, tie cells aside")
    parser.add_argument("--summaries-only", action="store_true",
                        help="judge the summaries already in --out without running a session")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    args.netlist_dir = args.netlist_dir or os.path.join(args.out, "netlists")

    # Inputs and netlists first, so that a fault there fails before any session
    if not args.summaries_only:
        faults = input_faults(args)
        if not args.pnr:
            faults.append("no place-and-route command given (--pnr)")
        if faults:
            for fault in faults:
                print(f"FAIL {fault}")
            return 1

        netlists = {}
        for level, database, _ in levels(args):
            if not args.reuse_netlists:
                status, seconds = write_netlist(args, level, database)
                print(f"{level}: netlist written ({status}) in {seconds:.1f} s")
                if status != 0:
                    faults.append(f"{level}: netlist session ended with {status}, see {args.netlist_dir}/{level}.log")
                    continue
            level_faults, netlists[level] = netlist_faults(args, level)
            faults += level_faults
            print(f"{level}: {json.dumps(netlists[level])}")
        with open(os.path.join(args.out, "netlists.json"), "w") as handle:
            json.dump(netlists, handle, indent=2)
        if faults:
            for fault in faults:
                print(f"FAIL {fault}")
            return 1

    listed = PENDING_KEY in pending_keys(args.pending)
    rows = []
    for mode in args.modes:
        for corner in args.corner:
            row = {"mode": mode, "corner": corner[0], "seconds": 0.0, "lines": []}
            path = os.path.join(args.out, f"{mode}_{corner[0]}.json")
            early = os.path.join(args.out, f"{mode}_{corner[0]}.spef.json")
            if not args.summaries_only:
                for stale in (path, early):
                    if os.path.exists(stale):
                        os.remove(stale)
                status, row["seconds"] = run_session(args, mode, corner)
                print(f"{mode} {corner[0]}: session ended ({status}) after {row['seconds']:.1f} s")
                if status != 0:
                    row["lines"].append(("FAIL", f"session ended with {status}, see {mode}_{corner[0]}.log"))
                    # The SPEF check is written before the timing, so it
                    # still tells why a session that stopped later failed
                    try:
                        with open(early) as handle:
                            row["lines"] += spef_faults(json.load(handle)["files"], args, args.dev_no_top_spef)
                    except (OSError, ValueError, KeyError, TypeError) as error:
                        row["lines"].append(("FAIL", f"no SPEF check {early}: {error!r}"))
            if not row["lines"]:
                try:
                    summary, figures = read_summary(path, mode, corner[0])
                    row["figures"] = figures
                    row["summary"] = summary
                    row["lines"] = judge(summary, figures, args, listed)
                    if args.summaries_only:
                        row["seconds"] = float(summary.get("seconds") or 0.0)
                except FileNotFoundError:
                    row["lines"].append(("FAIL", f"no summary {path}"))
                except (ValueError, KeyError, TypeError, AttributeError) as error:
                    row["lines"].append(("FAIL", f"cannot read {path}: {error!r}"))
            statuses = [status for status, _ in row["lines"]]
            row["status"] = "FAIL" if "FAIL" in statuses else "OPEN" if "OPEN" in statuses else "PASS"
            rows.append(row)

    print(write_table(rows, args))
    if args.dev_no_top_spef:
        print("NOTE development run without the top's parasitics: no sign-off figure")
    return 1 if any(row["status"] == "FAIL" for row in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
