#!/usr/bin/env python3
# ==========================================================================
# drc_classes.py
# Sign-off DRC markers counted by rule class
# ==========================================================================
"""Read the window reports of one sign-off DRC run and print a
reStructuredText table with a row for each rule class: the markers of all
window reports, how many windows hold them, and how many of them sign-off
kept in violations.txt. Sign-off keeps only the markers that touch a
window itself, outside the macros' pins, so the last column is the smaller.

The deck leaves one rule name blank and runs several into their
description. A blank name takes its rule from the description, and a name
that repeats itself is cut to one copy. A report that does not parse, an
item of no declared rule, or a folder without reports fails."""

import collections
import re
import sys
from pathlib import Path
from xml.etree import ElementTree


def fail(text):
    sys.exit(f"FAIL drc_classes: {text}")


def rule_class(name, description):
    name = name.strip() or description.strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path} does not parse ({error})")
    if root.tag != "report-database" or root.find("items") is None:
        fail(f"{path} is no KLayout report database")

    rules = {}
    for category in root.iterfind(".//categories/category"):
        name = category.findtext("name") or ""
        rules[name] = rule_class(name, category.findtext("description") or "")

    counts = collections.Counter()
    for number, item in enumerate(root.iterfind("items/item"), 1):
        name = (item.findtext("category") or "").strip("'\"")
        if name not in rules:
            fail(f"{path}: item {number} names no declared rule ({name!r})")
        counts[rules[name]] += 1
    return counts


def read_listed(path):
    listed = collections.Counter()
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path} unreadable ({error})")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5 or not all(re.fullmatch(r"-?[\d.e+-]+", value) for value in fields[1:]):
            fail(f"{path}:{number}: not a rule and a box ({line!r})")
        listed[fields[0]] += 1
    return listed


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drc_classes.py DRC_DIR")
    folder = Path(sys.argv[1])
    if not any(folder.glob("window*.lyrdb")) and (folder / "drc").is_dir():
        folder = folder / "drc"
    reports = sorted(folder.glob("window*.lyrdb"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
    if not reports:
        fail(f"{folder} holds no window*.lyrdb")

    markers, windows = collections.Counter(), collections.Counter()
    for report in reports:
        counts = read_report(report)
        markers.update(counts)
        windows.update(counts.keys())
    listed = read_listed(folder / "violations.txt")

    # Table
    rows = [(rule, markers[rule], windows[rule], listed[rule]) for rule in sorted(set(markers) | set(listed))]
    rows.append(("Total", sum(markers.values()), len(reports), sum(listed.values())))
    header = ("Rule class", "Markers", "Windows", "Listed")
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(4)]
    rule_line = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    print(f"{len(reports)} window reports in {folder}, {len(markers)} rule classes with markers, "
          f"{len(listed)} of them listed in violations.txt")
    print()
    print(rule_line)
    print(line(header))
    print(rule_line)
    for row in rows:
        print(line(row))
    print(rule_line)


if __name__ == "__main__":
    main()
