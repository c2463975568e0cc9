#!/usr/bin/env python3
# ============================================================================
# rc_correlate.py
# Per-layer wire RC fitted to extraction, against layer_rc.csv
# ============================================================================

import argparse
import csv
import json
import math
import random
import re
import sys
import tempfile
from pathlib import Path

import numpy as np

TOLERANCE_PCT = 5.0

TABLE_HEADER = "corner,kind,name,resistance,capacitance"
CORNERS = ("slow", "typ", "fast")

# Nets at least this long with this share on one layer check the fit
DOMINANT_SHARE = 0.9
DOMINANT_LENGTH = 20.0


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def plain_name(name):
    return name.replace("\\", "")


def value(word, where):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"{where}: '{word}' is not a number") from None


def read_spef(path):
    """Wire capacitance (pF) and resistance (ohm) per net of a SPEF file."""
    header_keys = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                   "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                   "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
    cap_scale = {"PF": 1.0, "FF": 1e-3}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    c_unit = r_unit = None
    pin_cap = None
    section = "header"
    record = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            words = text.split()
            key = words[0]
            where = f"{path}:{number}"

            if key == "*D_NET":
                if record is not None or len(words) != 3:
                    raise ParseError(f"{where}: unexpected *D_NET")
                if c_unit is None or r_unit is None:
                    raise ParseError(f"{where}: *D_NET before *C_UNIT and *R_UNIT")
                name = plain_name(names.get(words[1], words[1]))
                record = {"total": value(words[2], where) * c_unit, "ground": 0.0, "coupling": 0.0,
                          "res": 0.0, "resistors": 0}
                nets[name] = record
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES") and record is not None:
                section = key[1:].lower()
            elif key == "*END" and record is not None:
                record = None
                section = "body"
            elif section == "conn" and key in ("*P", "*I", "*N"):
                pass
            elif section == "cap" and len(words) == 3:
                record["ground"] += value(words[2], where) * c_unit
            elif section == "cap" and len(words) == 4:
                record["coupling"] += value(words[3], where) * c_unit
            elif section == "res" and len(words) == 4:
                record["res"] += value(words[3], where) * r_unit
                record["resistors"] += 1
            elif section in ("header", "map", "ports") and key in header_keys:
                if key == "*C_UNIT":
                    c_unit = value(words[1], where) * cap_scale[words[2].upper()]
                elif key == "*R_UNIT":
                    r_unit = value(words[1], where) * res_scale[words[2].upper()]
                elif key == "*DESIGN_FLOW":
                    flow = text.replace('"', " ").split()
                    if "PIN_CAP" in flow:
                        pin_cap = flow[flow.index("PIN_CAP") + 1]
            elif key == "*NAME_MAP" and section == "header":
                section = "map"
            elif key == "*PORTS" and section in ("header", "map"):
                section = "ports"
            elif section == "map" and len(words) == 2 and key.startswith("*"):
                names[key] = words[1]
            elif section == "ports" and len(words) >= 2:
                pass
            else:
                raise ParseError(f"{where}: unparsed line: {text[:80]}")
    if record is not None:
        raise ParseError(f"{path}: last net has no *END")
    if not nets:
        raise ParseError(f"{path}: no nets")

    # Pin capacitance in the totals would bias every layer by its pin count
    if pin_cap != "NONE":
        raise ParseError(f"{path}: PIN_CAP is {pin_cap}, the totals must hold wire alone")
    for record in nets.values():
        record["cap"] = record["ground"] + record["coupling"]
    return nets


def read_lengths(path):
    """Routed length per metal (um) and cuts per via layer, by net."""
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.reader(lines, delimiter="\t")
    header = next(reader)
    if header[:2] != ["net", "type"]:
        raise ParseError(f"{path}: header starts {header[:2]}")
    layers = header[2:]
    metals = [name for name in layers if name.startswith(("Metal", "TopMetal"))]
    cuts = [name for name in layers if name not in metals]
    rows = {}
    for row in reader:
        if len(row) != len(header):
            raise ParseError(f"{path}: {len(row)} fields in the line of {row[0]}")
        values = dict(zip(layers, map(float, row[2:])))
        rows[plain_name(row[0])] = {"type": row[1], "values": values}
    if not rows:
        raise ParseError(f"{path}: no nets")
    return metals, cuts, rows


def read_layer_rc(path):
    """Rows of a layer_rc.csv by corner: (kind, name) to (kohm, pF) per um or per cut."""
    table = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if header is None:
                header = line
                if header != TABLE_HEADER:
                    raise ParseError(f"{path}: unexpected header {header}")
                continue
            fields = line.split(",")
            if len(fields) != 5:
                raise ParseError(f"{path}:{number}: {len(fields)} fields, not 5")
            corner, kind, name, resistance, capacitance = fields
            rows = table.setdefault(corner, {})
            if (kind, name) in rows:
                raise ParseError(f"{path}:{number}: {corner} {kind} {name} given twice")
            rows[(kind, name)] = (value(resistance, f"{path}:{number}") if resistance else None,
                                  value(capacitance, f"{path}:{number}") if capacitance else None)
    if not table:
        raise ParseError(f"{path}: no rows")

    # Every corner must set the same entries, or some would keep the tool's default
    entries = {corner: set(rows) for corner, rows in table.items()}
    first = next(iter(entries.values()))
    for corner, names in entries.items():
        if names != first:
            missing = sorted(f"{kind} {name}" for kind, name in first ^ names)
            raise ParseError(f"{path}: corner {corner} differs in its entries: {', '.join(missing)}")
    return table


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def least_squares(matrix, target, weights):
    coefficients, *_ = np.linalg.lstsq(matrix * weights[:, None], target * weights, rcond=None)
    predicted = matrix @ coefficients
    scaled = (target - predicted) * weights
    spread = (target * weights - np.mean(target * weights))
    relative = (predicted - target) / np.where(target > 0, target, np.nan)
    relative = relative[np.isfinite(relative)]
    quality = {
        "r2": 1.0 - float(np.sum(scaled ** 2) / np.sum(spread ** 2)),
        "r2_net": 1.0 - float(np.sum((target - predicted) ** 2) / np.sum((target - target.mean()) ** 2)),
        "rms_pct": 100.0 * float(np.sqrt(np.mean(relative ** 2))),
        "p95_pct": 100.0 * float(np.percentile(np.abs(relative), 95)),
        "total_pct": 100.0 * float(predicted.sum() / target.sum() - 1.0),
    }
    return coefficients, quality


def fit_corner(metals, cuts, lengths, spef):
    """Capacitance and resistance per um of each metal, resistance per cut."""
    names = [name for name, row in lengths.items()
             if name in spef and sum(row["values"][m] for m in metals) > 0 and spef[name]["cap"] > 0]
    if len(names) < 2 * (len(metals) + len(cuts)):
        raise ParseError(f"only {len(names)} nets both routed and extracted")
    metal_lengths = np.array([[lengths[n]["values"][m] for m in metals] for n in names])
    cut_counts = np.array([[lengths[n]["values"][c] for c in cuts] for n in names])
    used_metals = [i for i in range(len(metals)) if metal_lengths[:, i].sum() > 0]
    used_cuts = [i for i in range(len(cuts)) if cut_counts[:, i].sum() > 0]
    total = metal_lengths.sum(axis=1)
    weights = 1.0 / total
    cap = np.array([spef[n]["cap"] for n in names])
    res = np.array([spef[n]["res"] for n in names])

    # Per-cut capacitance terms trade off against the metal that each cut
    # lands on and came out negative, so the cuts share one term.
    cap_matrix = np.column_stack([metal_lengths[:, used_metals], cut_counts.sum(axis=1)])
    cap_fit, cap_quality = least_squares(cap_matrix, cap, weights)
    res_matrix = np.column_stack([metal_lengths[:, used_metals], cut_counts[:, used_cuts]])
    res_fit, res_quality = least_squares(res_matrix, res, weights)

    result = {"nets": len(names), "cap_quality": cap_quality, "res_quality": res_quality,
              "cap_per_cut": float(cap_fit[-1]), "layers": {}}
    for position, index in enumerate(used_metals):
        share = metal_lengths[:, index] / total
        dominant = (share >= DOMINANT_SHARE) & (total >= DOMINANT_LENGTH)
        others = cap_matrix @ cap_fit - metal_lengths[:, index] * cap_fit[position]
        check = np.median((cap[dominant] - others[dominant]) / metal_lengths[dominant, index]) \
            if dominant.any() else math.nan
        result["layers"][metals[index]] = {
            "kind": "layer", "res": float(res_fit[position]), "cap": float(cap_fit[position]),
            "nets": int(np.count_nonzero(metal_lengths[:, index])),
            "dominant_nets": int(dominant.sum()), "dominant_cap": float(check)}
    for position, index in enumerate(used_cuts):
        result["layers"][cuts[index]] = {
            "kind": "via", "res": float(res_fit[len(used_metals) + position]), "cap": None,
            "nets": int(np.count_nonzero(cut_counts[:, index])),
            "dominant_nets": 0, "dominant_cap": math.nan}

    # The estimate before routing prices every um alike, so each net type
    # gets the sum of its extraction over the sum of its routed length
    for kind in ("signal", "clock"):
        chosen = np.array([lengths[n]["type"] == kind for n in names])
        if chosen.any():
            result["layers"][kind] = {
                "kind": "wire", "res": float(res[chosen].sum() / total[chosen].sum()),
                "cap": float(cap[chosen].sum() / total[chosen].sum()),
                "nets": int(chosen.sum()), "dominant_nets": 0, "dominant_cap": math.nan}
    return result


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def error_pct(flow, extracted):
    if flow is None or extracted is None or not extracted:
        return None
    return 100.0 * (flow - extracted) / extracted


def corner_order(names):
    return sorted(names, key=lambda name: (CORNERS.index(name) if name in CORNERS else len(CORNERS), name))


def compare(corner, flow_rows, fit, tolerance):
    """One row per entry of one corner of the flow's table and per fitted layer."""
    rows = []
    fitted_layers = fit["layers"] if fit else {}
    order = list(flow_rows) + [(v["kind"], k) for k, v in fitted_layers.items()
                               if (v["kind"], k) not in flow_rows]
    for kind, name in order:
        flow_res, flow_cap = flow_rows.get((kind, name), (None, None))
        fitted = fitted_layers.get(name)
        row = {"corner": corner, "kind": kind, "name": name,
               "flow_res": flow_res * 1e3 if flow_res is not None else None,
               "flow_cap": flow_cap * 1e3 if flow_cap is not None else None,
               "res": fitted["res"] if fitted else None,
               "cap": fitted["cap"] * 1e3 if fitted and fitted["cap"] is not None else None,
               "dominant_cap": fitted["dominant_cap"] * 1e3 if fitted else math.nan,
               "dominant_nets": fitted["dominant_nets"] if fitted else 0,
               "nets": fitted["nets"] if fitted else 0}
        row["res_error"] = error_pct(row["flow_res"], row["res"])
        row["cap_error"] = error_pct(row["flow_cap"], row["cap"])

        # A flow value without extraction to hold it against is unchecked
        faults = []
        unchecked = []
        for quantity, flow_value, error in (("resistance", row["flow_res"], row["res_error"]),
                                            ("capacitance", row["flow_cap"], row["cap_error"])):
            if flow_value is None:
                continue
            if error is None:
                unchecked.append(quantity)
            elif abs(error) > tolerance:
                faults.append(quantity)
        if (kind, name) not in flow_rows:
            row["result"] = "no flow value"
        elif faults:
            row["result"] = "FAIL " + ", ".join(faults)
        elif unchecked and not fit:
            row["result"] = "UNCHECKED, no extraction"
        elif unchecked:
            row["result"] = "UNCHECKED, not routed"
        else:
            row["result"] = "pass"
        row["faults"] = [f"{corner} {name} {quantity}" for quantity in faults]
        row["unchecked"] = [f"{corner} {name} {quantity}" for quantity in unchecked]
        rows.append(row)
    return rows


def number(value, digits):
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "-"
    return f"{value:.{digits}f}"


def table_text(rows, fits, tolerance):
    lines = [f"Wire R in ohm/um, via R in ohm per cut, C in fF/um. Error is flow less "
             f"extracted, over extracted. Limit {tolerance:.1f} %, each corner held "
             "against its own extraction.", ""]
    columns = ("corner", "entry", "flow R", "extr R", "err %", "flow C", "extr C", "err %",
               "C check", "nets", "result")
    widths = (8, 15, 9, 9, 8, 9, 9, 8, 15, 8, 0)
    lines.append("".join(f"{title:<{width}}" if width else title for title, width in zip(columns, widths)))
    for row in rows:
        check = (f"{number(row['dominant_cap'], 4)} ({row['dominant_nets']})"
                 if row["dominant_nets"] else "-")
        cells = (row["corner"], f"{row['kind']} {row['name']}", number(row["flow_res"], 4),
                 number(row["res"], 4), number(row["res_error"], 1), number(row["flow_cap"], 4),
                 number(row["cap"], 4), number(row["cap_error"], 1), check, str(row["nets"]),
                 row["result"])
        lines.append("".join(f"{cell:<{width}}" if width else cell for cell, width in zip(cells, widths)))
    lines.append("")
    for corner in corner_order(fits):
        fit = fits[corner]
        for quantity in ("cap", "res"):
            quality = fit[f"{quantity}_quality"]
            lines.append(
                f"fit {corner} {'C' if quantity == 'cap' else 'R'}: {fit['nets']} nets, "
                f"R2 {quality['r2_net']:.4f} per net, {quality['r2']:.4f} per um, residual per net rms {quality['rms_pct']:.1f} %, "
                f"95th percentile {quality['p95_pct']:.1f} %, sum of nets {quality['total_pct']:+.2f} %")
        lines.append(f"fit {corner} C per cut, all cut layers: {fit['cap_per_cut'] * 1e3:.4f} fF")
    lines.append("C check: median over nets with one layer at "
                 f"{DOMINANT_SHARE:.0%} or more of at least {DOMINANT_LENGTH:.0f} um (nets)")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Fitted table
# ----------------------------------------------------------------------------

def fitted_rows(flow_table, fits, refit=None):
    """The flow's entries per fitted corner, fitted where the layer is routed.
    With refit, only the entries named there are fitted and every other
    entry keeps the flow's value."""
    reference = flow_table.get("typ") or next(iter(flow_table.values()))
    rows = []
    kept = []
    for corner in corner_order(fits):
        flow_rows = flow_table.get(corner, reference)
        for (kind, name), (flow_res, flow_cap) in flow_rows.items():
            fitted = fits[corner]["layers"].get(name)
            if refit is not None and name not in refit:
                rows.append((corner, kind, name, flow_res, flow_cap))
                continue
            if fitted is None and name not in kept:
                kept.append(name)
            res = fitted["res"] * 1e-3 if fitted else flow_res
            cap = fitted["cap"] if fitted and fitted["cap"] is not None else flow_cap
            rows.append((corner, kind, name, res, cap))
    return rows, kept


def earlier_sources(layer_rc_path):
    """The runs that the rows of the table a partial refit replaces were
    fitted to, as (entries, run) pairs from its comment; entries None
    stands for every row not named before it."""
    text = " ".join(line.lstrip("#").strip() for line in Path(layer_rc_path).read_text().splitlines()
                    if line.startswith("#"))
    found = re.search(r"from the extraction of (.+?), one fit per corner", text)
    if not found:
        return []
    run = found.group(1)
    partial = re.search(r"Only the rows of (.+?) are fitted here", text)
    if not partial:
        return [(None, run)]
    sources = [(partial.group(1).split(", "), run)]
    kept = re.search(r"the rows of the table that this one replaced: (.+?)\. ", text)
    if kept:
        for part in kept.group(1).split("; "):
            named = re.fullmatch(r"(?:the rows of )?(.+?) (?:were fitted )?to the extraction of (.+)", part)
            if named and named.group(1) in ("every other row", "every other row was fitted"):
                sources.append((None, named.group(2)))
            elif named:
                sources.append((named.group(1).split(", "), named.group(2)))
        return sources
    older = re.search(r"the value of the table that this one replaced, which was fitted to the "
                      r"extraction of (.+?)\. ", text)
    if older:
        sources.append((None, older.group(1)))
    return sources


def kept_sources(layer_rc_path, refit):
    """The sentence naming the run of each row that a partial refit keeps."""
    parts = []
    for entries, run in earlier_sources(layer_rc_path):
        if entries is None:
            parts.append(f"every other row was fitted to the extraction of {run}" if parts
                         else f"every row was fitted to the extraction of {run}")
            break
        entries = [entry for entry in entries if entry not in refit]
        if entries:
            parts.append(f"the rows of {', '.join(entries)} were fitted to the extraction of {run}")
    if not parts:
        return "every other row keeps the value of the table that this one replaced. "
    if len(parts) == 1 and parts[0].startswith("every row"):
        return ("every other row keeps the value of the table that this one replaced, which was "
                f"fitted to the extraction of {parts[0].split('extraction of ', 1)[1]}. ")
    return ("every other row keeps the value of the rows of the table that this one replaced: "
            + "; ".join(parts) + ". ")


def write_table(path, flow_table, fits, spefs, run, refit=None, layer_rc_path=None):
    rows, kept = fitted_rows(flow_table, fits, refit)
    sources = ", ".join(f"{Path(spefs[corner]).name}" for corner in corner_order(fits))
    rule = "# " + "=" * 76
    if refit is None:
        scope = ""
    else:
        scope = (f"Only the rows of {', '.join(refit)} are fitted here; "
                 + (kept_sources(layer_rc_path, refit) if layer_rc_path else
                    "every other row keeps the value of the table that this one replaced. "))
    comment = (
        f"Written by rc_correlate.py from the extraction of {run}, one fit per "
        f"corner to its SPEF ({sources}), as in the record \"Run RC1: rim_beam wire RC "
        "against extraction\", section 2. " + scope +
        "Values are in kilohm and picofarad per micron "
        "or per cut. Layer and via rows are fitted per net, weighted by inverse length. "
        "Wire rows are extracted R or C over routed length of each kind of net, which is "
        "how the estimate before routing prices a micron. "
        + (f"{', '.join(kept)} carry no routing at this level and keep their earlier "
           "values." if kept else ""))
    words = comment.split()
    wrapped = []
    line = "#"
    for word in words:
        if len(line) + 1 + len(word) > 78:
            wrapped.append(line)
            line = "#"
        line += " " + word
    wrapped.append(line)
    lines = [rule, f"# {path.name}", "# Per-layer wire and via RC used before routing", rule, "#"]
    lines += wrapped
    lines.append(TABLE_HEADER)
    for corner, kind, name, res, cap in rows:
        lines.append(",".join([corner, kind, name, f"{res:.5E}" if res is not None else "",
                               f"{cap:.5E}" if cap is not None else ""]))
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def same_routing(metals, cuts, lengths, report_path):
    """The routed database must be the layout that sign-off extracted."""
    figures = json.loads(Path(report_path).read_text())["figures"]
    lines = []
    pairs = [(f"wire_length_{metal}_um", sum(row["values"][metal] for row in lengths.values()))
             for metal in metals if f"wire_length_{metal}_um" in figures]
    pairs.append(("vias", sum(row["values"][cut] for row in lengths.values() for cut in cuts)))
    for key, measured in pairs:
        if key not in figures:
            raise ParseError(f"{report_path}: no figure {key}")
        reported = figures[key]
        if abs(measured - reported) > 1e-3 * max(reported, 1.0):
            raise ParseError(f"{key}: {measured:.1f} in the database, {reported:.1f} at sign-off; "
                             "the routed database is not the layout that was extracted")
        lines.append(f"{key} {measured:.1f}")
    print("rc_correlate: routing matches sign-off's figures: " + ", ".join(lines))


def correlate(lengths_path, spefs, layer_rc_path, tolerance, report_path=None):
    metals, cuts, lengths = read_lengths(lengths_path)
    if report_path:
        same_routing(metals, cuts, lengths, report_path)
    flow_table = read_layer_rc(layer_rc_path)
    for corner in spefs:
        if corner not in flow_table:
            raise ParseError(f"{layer_rc_path}: no rows for corner {corner}, which has extraction")
    fits = {corner: fit_corner(metals, cuts, lengths, read_spef(spefs[corner]))
            for corner in corner_order(spefs)}
    rows = []
    for corner in corner_order(flow_table):
        rows += compare(corner, flow_table[corner], fits.get(corner), tolerance)
    return flow_table, fits, rows


# ----------------------------------------------------------------------------
# Self-test and its case
# ----------------------------------------------------------------------------

def case_spefs(case):
    return {corner: case / f"{corner}.spef" for corner in CORNERS}


def failures(rows):
    return {fault for row in rows for fault in row["faults"] + row["unchecked"]}


def selftest(case):
    case = Path(case)
    expected = {line.strip() for line in (case / "expected.txt").read_text().splitlines()
                if line.strip() and not line.startswith("#")}
    status = 0

    # The case's own fit passes at every corner
    _, fits, rows = correlate(case / "lengths.tsv", case_spefs(case), case / "layer_rc_good.csv",
                              TOLERANCE_PCT)
    failed = failures(rows)
    print(table_text(rows, fits, TOLERANCE_PCT))
    if failed:
        print(f"rc_correlate selftest: FAIL, the good table failed at {sorted(failed)}")
        status = 1

    # One value 20 % off at one corner fails at that entry alone
    _, fits, rows = correlate(case / "lengths.tsv", case_spefs(case), case / "layer_rc_bad.csv",
                              TOLERANCE_PCT)
    failed = failures(rows)
    print(table_text(rows, fits, TOLERANCE_PCT))
    if failed != expected:
        print(f"rc_correlate selftest: FAIL, the bad table failed at {sorted(failed)}, "
              f"expected {sorted(expected)}")
        status = 1
    else:
        print(f"rc_correlate selftest: the bad table failed at {sorted(failed)}, as expected")

    # Each corner is held against its own extraction, so the typical SPEF
    # given for every corner fails the slow and fast capacitances
    _, _, rows = correlate(case / "lengths.tsv", {corner: case / "typ.spef" for corner in CORNERS},
                           case / "layer_rc_good.csv", TOLERANCE_PCT)
    failed = failures(rows)
    wrong = sorted(fault for fault in failed
                   if fault.split()[0] == "typ" or not fault.endswith("capacitance"))
    if not failed or wrong:
        print(f"rc_correlate selftest: FAIL, the typical SPEF at every corner failed at {sorted(failed)}")
        status = 1
    else:
        print(f"rc_correlate selftest: the typical SPEF at every corner failed at {len(failed)} "
              "slow and fast capacitances, as expected")

    # A corner with extraction but no rows, and a table corner without
    # extraction, both stop the check
    good_lines = (case / "layer_rc_good.csv").read_text().splitlines(keepends=True)
    without_fast = "".join(line for line in good_lines if not line.startswith("fast,"))
    with tempfile.NamedTemporaryFile("w", suffix=".csv") as handle:
        handle.write(without_fast)
        handle.flush()
        try:
            correlate(case / "lengths.tsv", case_spefs(case), handle.name, TOLERANCE_PCT)
            print("rc_correlate selftest: FAIL, a table without fast rows was accepted")
            status = 1
        except ParseError as error:
            print(f"rc_correlate selftest: table without fast rows refused ({error})")
    spefs = case_spefs(case)
    del spefs["slow"]
    _, _, rows = correlate(case / "lengths.tsv", spefs, case / "layer_rc_good.csv", TOLERANCE_PCT)
    unchecked = {item for row in rows for item in row["unchecked"] if item.startswith("slow ")}
    if not unchecked:
        print("rc_correlate selftest: FAIL, slow rows without extraction were not reported")
        status = 1
    else:
        print(f"rc_correlate selftest: slow rows without extraction reported unchecked ({len(unchecked)})")

    # A line that the reader does not know stops it
    broken = (case / "typ.spef").read_text().replace("*CAP\n", "*CAP\nstray words here\n", 1)
    with tempfile.NamedTemporaryFile("w", suffix=".spef") as handle:
        handle.write(broken)
        handle.flush()
        try:
            read_spef(handle.name)
            print("rc_correlate selftest: FAIL, a stray line in the SPEF was read")
            status = 1
        except ParseError as error:
            print(f"rc_correlate selftest: stray line refused ({error})")

    print(f"rc_correlate selftest: {'PASS' if status == 0 else 'FAIL'}")
    return status


def banner(mark, name, title, note):
    rule = f"{mark} " + "=" * 76
    return f"{rule}\n{mark} {name}\n{mark} {title}\n{rule}\n{mark}\n{mark} {note}.\n"


def excerpt(lengths_path, spefs, case, per_layer, seed):
    """Writes a case of real nets, a table fitted to them and one 20 % off."""
    case = Path(case)
    case.mkdir(parents=True, exist_ok=True)
    metals, cuts, lengths = read_lengths(lengths_path)
    spef = read_spef(spefs["typ"])
    generator = random.Random(seed)
    chosen = []
    for metal in metals:
        pool = sorted(name for name, row in lengths.items()
                      if name in spef and spef[name]["resistors"] <= 30
                      and sum(row["values"][m] for m in metals) >= DOMINANT_LENGTH
                      and row["values"][metal] >= 0.7 * sum(row["values"][m] for m in metals))
        chosen += generator.sample(pool, min(per_layer, len(pool)))
    for kind in ("signal", "clock"):
        pool = sorted(name for name, row in lengths.items()
                      if row["type"] == kind and name in spef and name not in chosen
                      and spef[name]["resistors"] <= 30 and sum(row["values"][m] for m in metals) > 0)
        chosen += generator.sample(pool, min(per_layer, len(pool)))
    chosen = set(chosen)
    note = (f"Excerpt of {len(chosen)} nets written by rc_correlate.py --excerpt "
            f"from {Path(lengths_path).name} and "
            + ", ".join(Path(spefs[corner]).name for corner in CORNERS))

    # Lengths
    with open(lengths_path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    kept = [lines[0]] + [line for line in lines[1:] if plain_name(line.split("\t")[0]) in chosen]
    (case / "lengths.tsv").write_text(banner("#", "lengths.tsv", "Routed length per layer of the case's nets", note)
                                      + "".join(kept))

    # SPEF of each corner: the header, the names of the chosen nets and their sections
    titles = {"slow": "Slow", "typ": "Typical", "fast": "Fast"}
    for corner in CORNERS:
        out = [banner("//", f"{corner}.spef", f"{titles[corner]} extraction of the case's nets", note)]
        names = {}
        section = "header"
        keep = False
        with open(spefs[corner]) as handle:
            for line in handle:
                words = line.split()
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    out.append(line)
                    continue
                if line.startswith("*PORTS"):
                    section = "ports"
                    out.append(line)
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                    keep = plain_name(names.get(words[1], words[1])) in chosen
                if section == "map" and len(words) == 2:
                    names[words[0]] = words[1]
                    if plain_name(words[1]) in chosen:
                        out.append(line)
                    continue
                if section == "ports":
                    continue
                if section == "header" or keep:
                    out.append(line)
                if line.startswith("*END"):
                    keep = False
        (case / f"{corner}.spef").write_text("".join(out))

    # Tables: the case's own fit per corner, and the same with the fast
    # corner's Metal3 capacitance 20 % high
    case_lengths = read_lengths(case / "lengths.tsv")[2]
    good = []
    for corner in CORNERS:
        fit = fit_corner(metals, cuts, case_lengths, read_spef(case / f"{corner}.spef"))
        for name, layer in fit["layers"].items():
            cap = f"{layer['cap']:.6E}" if layer["cap"] is not None else ""
            good.append(f"{corner},{layer['kind']},{name},{layer['res'] * 1e-3:.6E},{cap}")
    bad = []
    for line in good:
        fields = line.split(",")
        if fields[:3] == ["fast", "layer", "Metal3"]:
            fields[4] = f"{1.2 * float(fields[4]):.6E}"
        bad.append(",".join(fields))
    for name, title, rows in (("layer_rc_good.csv", "Case table fitted to its own nets", good),
                              ("layer_rc_bad.csv", "Case table with fast Metal3 C 20 % high", bad)):
        (case / name).write_text(banner("#", name, title, note) + TABLE_HEADER + "\n" + "\n".join(rows) + "\n")
    (case / "expected.txt").write_text(banner("#", "expected.txt", "Faults the check must report on layer_rc_bad.csv",
                                              note) + "fast Metal3 capacitance\n")
    print(f"rc_correlate: case of {len(chosen)} nets written to {case}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def corner_files(pairs):
    spefs = {}
    for pair in pairs or []:
        corner, separator, path = pair.partition("=")
        if not separator or not corner or not path:
            raise ParseError(f"--spef takes CORNER=FILE, not '{pair}'")
        if corner in spefs:
            raise ParseError(f"--spef gives corner {corner} twice")
        spefs[corner] = path
    return spefs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", help="routed lengths per net from rc_correlate.tcl")
    parser.add_argument("--spef", action="append", metavar="CORNER=FILE",
                        help="extraction of one corner of the table; once per corner")
    parser.add_argument("--layer-rc", help="the flow's layer_rc.csv")
    parser.add_argument("--report", help="sign-off's report.json, whose wire lengths must match")
    parser.add_argument("--run", help="name of the sign-off run, for the fitted table's comment")
    parser.add_argument("--out", help="folder for the comparison and the fitted table")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT, help="percent")
    parser.add_argument("--unrouted", nargs="*", help="layers and cuts that carry no signal routing")
    parser.add_argument("--refit", nargs="+", metavar="ENTRY",
                        help="fit only these entries (a layer, a cut, signal or clock) in the "
                             "written table and keep the others from --layer-rc")
    parser.add_argument("--selftest", metavar="CASE")
    parser.add_argument("--excerpt", metavar="CASE", help="write a self-test case from the inputs")
    parser.add_argument("--excerpt-nets", type=int, default=12, help="nets per layer and kind")
    args = parser.parse_args()

    try:
        spefs = corner_files(args.spef)
        if args.selftest:
            return selftest(args.selftest)
        if args.excerpt:
            if set(spefs) != set(CORNERS):
                parser.error(f"--excerpt needs --spef for each of {', '.join(CORNERS)}")
            excerpt(args.lengths, spefs, args.excerpt, args.excerpt_nets, seed=1)
            return 0
        if not (args.lengths and spefs and args.layer_rc and args.out):
            parser.error("--lengths, --spef, --layer-rc and --out are required")
        flow_table, fits, rows = correlate(args.lengths, spefs, args.layer_rc, args.tolerance, args.report)
        names = {name for corner_rows in flow_table.values() for (_, name) in corner_rows}
        unknown = sorted(set(args.refit or []) - names)
        if unknown:
            raise ParseError(f"--refit names {', '.join(unknown)}, which {args.layer_rc} has no row for")
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"rc_correlate: FAIL, {error}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = table_text(rows, fits, args.tolerance)
    (out / "rc_table.txt").write_text(text)
    fields = ["corner", "kind", "name", "flow_res", "res", "res_error", "flow_cap", "cap", "cap_error",
              "dominant_cap", "dominant_nets", "nets", "result"]
    with open(out / "rc_table.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fields, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    write_table(out / "layer_rc.csv", flow_table, fits, spefs,
                args.run or Path(next(iter(spefs.values()))).resolve().parent.parent.name,
                args.refit, args.layer_rc)
    print(text, end="")

    # Rows of layers outside the signal routing range have no extraction
    # to hold them against by design, and stay listed as unchecked
    faults = [fault for row in rows for fault in row["faults"]]
    unrouted = [item for row in rows for item in row["unchecked"] if item.split()[1] in (args.unrouted or [])]
    unchecked = [item for row in rows for item in row["unchecked"] if item not in unrouted]
    if unrouted:
        print(f"rc_correlate: unchecked, no signal routing on the layer: {', '.join(unrouted)}")
    if faults or unchecked:
        print(f"rc_correlate: FAIL, {len(faults)} values beyond {args.tolerance:.1f} %"
              + (f", unchecked: {', '.join(unchecked)}" if unchecked else ""))
        print(f"rc_correlate: fitted table in {out / 'layer_rc.csv'}")
        return 1
    print("rc_correlate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
