#!/usr/bin/env python3
# ==========================================================================
# ir_offsets_table.py
# Table of static drop by bump grid offset
# ==========================================================================
"""Read sign-off's ir items of each offset's run and print one row per
offset, the worst of each rail marked. A run without both rails' items
fails the table."""

import json
import re
import sys


def main():
    folder, offsets = sys.argv[1], sys.argv[2:]
    rows = []
    for offset in offsets:
        report_path = f"{folder}/{offset}/out/report.json"
        try:
            with open(report_path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL ir_offsets: {report_path} unreadable ({error})")
        items = report.get("checks", {}).get("ir", {}).get("items", [])
        drops = {}
        for item in items:
            match = re.match(r"drop/(\S+)", item["name"])
            value = re.match(r"\s*([0-9.]+) %.*? at (\S+)", item["text"])
            if match and value:
                drops[match.group(1)] = (float(value.group(1)), value.group(2))
        if set(drops) != {"VDD", "VSS"}:
            sys.exit(f"FAIL ir_offsets: {report_path} lacks a rail's drop ({sorted(drops)})")
        dx, dy = re.match(r"x([0-9.]+)_y([0-9.]+)", offset).groups()
        rows.append((float(dx), float(dy), drops))

    worst = {rail: max(rows, key=lambda row: row[2][rail][0]) for rail in ("VDD", "VSS")}
    print(f"{'dx (um)':>8} {'dy (um)':>8} {'VDD (%)':>8} {'VSS (%)':>8}  worst point VDD / VSS")
    for dx, dy, drops in rows:
        marks = {rail: "*" if worst[rail][:2] == (dx, dy) else " " for rail in drops}
        print(f"{dx:8.1f} {dy:8.1f} {drops['VDD'][0]:7.2f}{marks['VDD']} {drops['VSS'][0]:7.2f}{marks['VSS']}"
              f"  {drops['VDD'][1]} / {drops['VSS'][1]}")
    for rail, (dx, dy, drops) in worst.items():
        print(f"worst {rail}: {drops[rail][0]:.2f}% at offset ({dx}, {dy}) um")


if __name__ == "__main__":
    main()
