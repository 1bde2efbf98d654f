#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py
# Windows that sign-off's DRC draws covered
# ==========================================================================
"""Read the window clips of one or more sign-off DRC runs and print which
of the die's windows each run checked, the windows that the runs checked
together and the markers that each run judged.

A clip keeps every shape that reaches into its window, so a layer's extent
can run far past it, and a layer with only a fragment of a cell can stay
far inside it. The die is cut into a grid of windows (10 um steps, rounded
up), and the clip is placed on the window that the most layers' extents
cover by half or more, the die's boundary layer left out. A tie fails."""

import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (235, 0)


def window_of(clip_path):
    layout = db.Layout()
    layout.read(str(clip_path))
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        else:
            boxes.append(box)
    if die is None or not boxes:
        sys.exit(f"FAIL drc_windows: {clip_path} has no boundary or no shapes")
    columns = math.ceil(die.width() / 10.0)
    rows = math.ceil(die.height() / 10.0)
    step_x = die.width() / columns
    step_y = die.height() / rows
    scores = {}
    for column in range(columns):
        for row in range(rows):
            window = db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
            scores[(column, row)] = sum(1 for box in boxes
                                        if (box & window).area() >= 0.5 * window.area())
    best = max(scores.values())
    cells = [cell for cell, score in scores.items() if score == best]
    if len(cells) != 1:
        sys.exit(f"FAIL drc_windows: {clip_path} fits {len(cells)} windows equally")
    return cells[0], columns * rows


def read_targets(path):
    targets = set()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"window (\d+) (\d+):", line)
        if match:
            targets.add((int(match.group(1)), int(match.group(2))))
    if not targets:
        sys.exit(f"FAIL drc_windows: {path} lists no window")
    return targets


def main():
    runs = sys.argv[1:]
    targets = None
    if runs[:1] == ["--targets"]:
        targets = read_targets(runs[1])
        runs = runs[2:]
    if not runs:
        sys.exit("usage: drc_windows.py [--targets WINDOW_LIST] SIGNOFF_OUT_DIR ...")
    union = set()
    total = None
    for run in runs:
        report_path = Path(run) / "report.json"
        try:
            report = json.loads(report_path.read_text())
            drc = report["checks"]["drc"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"FAIL drc_windows: {report_path} has no drc check ({error})")
        clips = sorted(Path(run, "drc").glob("window*.gds"))
        note = next((text for text in drc.get("notes", []) if "windows" in text), "")
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if not clips or not match:
            sys.exit(f"FAIL drc_windows: {run} lists no window clips or no window note")
        cells = set()
        for clip in clips:
            cell, total = window_of(clip)
            cells.add(cell)
        if len(cells) != len(clips) or len(clips) != int(match.group(1)):
            sys.exit(f"FAIL drc_windows: {run} has {len(clips)} clips on {len(cells)} windows, "
                     f"its note says {match.group(1)}")
        union |= cells
        figures = drc.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        print(f"{run}: {drc['status']}, {len(cells)} windows, {violations} violations, {stock} stock markers")
    print(f"together: {len(union)} distinct windows of the die's {total} ({100.0 * len(union) / total:.0f}%)")
    if targets is not None:
        missed = sorted(targets - union)
        print(f"targets: {len(targets) - len(missed)} of the {len(targets)} listed windows checked"
              + (f"; not checked: {' '.join(f'({c}, {r})' for c, r in missed)}" if missed else ""))


if __name__ == "__main__":
    main()
