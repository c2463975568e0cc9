#!/usr/bin/env python3
# ============================================================================
# antenna_summary.py
# Antenna markers per rule from a KLayout report
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Exit status: 0 without markers, 1 with markers, 2 when the report
# cannot be read, so that a self-test can tell a caught case from a crash
MARKERS = 1
UNREADABLE = 2


def unreadable(message):
    print(f"antenna_summary: FAIL, {message}")
    sys.exit(UNREADABLE)


def category_names(parent, prefix=""):
    names = []
    for category in parent.findall("category"):
        name = (category.findtext("name") or "").strip()
        if not name:
            unreadable("a rule category has no name")
        names.append(prefix + name)
        nested = category.find("categories")
        if nested is not None:
            names += category_names(nested, prefix + name + ".")
    return names


# Items name their category quoted where it holds a dot ('Ant.b_Metal1')
def item_category(text):
    parts = [part.strip("'") for part in text.strip().split("'.'")]
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="KLayout .lyrdb")
    parser.add_argument("--top", help="top cell the report must name")
    parser.add_argument("--out", help="copy of the summary")
    args = parser.parse_args()

    report = Path(args.report)
    if not report.is_file():
        unreadable(f"{report} not found")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        unreadable(f"{report} cannot be parsed: {error}")
    if root.tag != "report-database":
        unreadable(f"{report} is not a KLayout report")

    top = (root.findtext("top-cell") or "").strip()
    if args.top and top != args.top:
        unreadable(f"{report} is for top cell '{top}', not '{args.top}'")

    categories = root.find("categories")
    names = category_names(categories) if categories is not None else []
    if not names:
        unreadable(f"{report} lists no rule categories")
    if len(set(names)) != len(names):
        unreadable(f"{report} lists a rule category twice")

    counts = dict.fromkeys(names, 0)
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        name = item_category(item.findtext("category") or "")
        if name not in counts:
            unreadable(f"{report} has a marker of unlisted category '{name}'")
        counts[name] += 1

    # Summary
    total = sum(counts.values())
    width = max(len(name) for name in names) + 2
    lines = [f"report {report}, top cell {top}", f"{'Rule':<{width}}Markers"]
    lines += [f"{name:<{width}}{count}" for name, count in counts.items()]
    lines.append(f"{'Total':<{width}}{total}")
    failing = sum(1 for count in counts.values() if count)
    verdict = "FAIL" if total else "PASS"
    lines.append(f"antenna_summary: {verdict}, {total} markers in {failing} of {len(names)} rules")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    sys.exit(MARKERS if total else 0)


if __name__ == "__main__":
    main()
