#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py
# Windows that sign-off's DRC draws covered
# ==========================================================================
"""Read the window clips of one or more sign-off DRC runs and print which
of the die's windows each run checked, the windows that the runs checked
together and the markers that each run judged.

A clip keeps every shape that reaches into its window, so a layer's extent
can run far past it. The window is placed on the die's grid of windows (the
die cut into 10 um steps, rounded up) by the median centre of the clip's
layers, the die's boundary layer left out."""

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
    centres = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        else:
            centres.append(box.center())
    if die is None or not centres:
        sys.exit(f"FAIL drc_windows: {clip_path} has no boundary or no shapes")
    xs = sorted(point.x for point in centres)
    ys = sorted(point.y for point in centres)
    return die, (xs[len(xs) // 2], ys[len(ys) // 2])


def main():
    runs = sys.argv[1:]
    if not runs:
        sys.exit("usage: drc_windows.py SIGNOFF_OUT_DIR ...")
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
            die, centre = window_of(clip)
            columns = math.ceil(die.width() / 10.0)
            rows = math.ceil(die.height() / 10.0)
            cells.add((min(int(centre[0] / die.width() * columns), columns - 1),
                       min(int(centre[1] / die.height() * rows), rows - 1)))
            total = columns * rows
        if len(cells) != len(clips) or len(clips) != int(match.group(1)):
            sys.exit(f"FAIL drc_windows: {run} has {len(clips)} clips on {len(cells)} windows, "
                     f"its note says {match.group(1)}")
        union |= cells
        figures = drc.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        print(f"{run}: {drc['status']}, {len(cells)} windows, {violations} violations, {stock} stock markers")
    print(f"together: {len(union)} distinct windows of the die's {total} ({100.0 * len(union) / total:.0f}%)")


if __name__ == "__main__":
    main()
