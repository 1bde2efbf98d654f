#!/usr/bin/env python3
# ==========================================================================
# path_classes.py
# Worst setup slack of each timing budget class
# ==========================================================================
"""Read sign-off's timer table of one mode and corner (sta.tsv) and print a
reStructuredText table with the worst setup slack of each path class of
the specification's timing budgets, the endpoints in it, and the worst
path's endpoint. Each endpoint's worst path goes to the first class that
matches its startpoint and endpoint, so a class whose paths are never an
endpoint's worst shows none. A missing or empty table, or a slack
row that does not parse, fails."""

import re
import sys
from pathlib import Path

LANE = r"^u_(fir|grad)\[\d\]\.u_lane\."
CLASSES = [
    ("Tap bank read into the lane's registers", r"u_tap_ram\.u_ram/", r""),
    ("Register to tap bank address, data and enable", r"", r"u_tap_ram\.u_ram/"),
    ("Accumulator read into the lane register", r"u_acc_ram\.u_ram/", r""),
    ("Accumulator add and write", r"", r"u_acc_ram\.u_ram/"),
    ("Overlap buffer read and write", r"u_overlap_ram\.u_ram/", r""),
    ("Register to overlap buffer", r"", r"u_overlap_ram\.u_ram/"),
    ("Register-file read port to a lane", r"^u_hrf\.", LANE),
    ("Multiplier and accumulate stages", LANE, LANE),
    ("Lane sums into the reduction", r"^u_fir\[", r"^u_red\."),
    ("Gradient lanes into the update engine", r"^u_grad\[", r"^u_upd\."),
    ("Sample input pin to its registers", r"^(in_valid|in_data|in_chan|in_pkt)(\[|$)", r""),
    ("Reference input pin to its registers", r"^ref_(valid|data)(\[|$)", r""),
    ("out_ready pin to its registers", r"^out_ready$", r""),
    ("rst_n and scan pins to their registers", r"^(rst_n|scan_en|scan_in)(\[|$)", r""),
    ("Registers to the out_* pins", r"", r"^out_(valid|data|chan|pkt)(\[|$)"),
    ("Registers to in_ready", r"", r"^in_ready$"),
    ("Registers to ref_ready", r"", r"^ref_ready$"),
    ("Registers to scan_out", r"", r"^scan_out(\[|$)"),
    ("Other register to register paths", r"", r""),
]


def fail(text):
    sys.exit(f"FAIL path_classes: {text}")


def main():
    if len(sys.argv) != 2:
        fail("usage: path_classes.py STA_TSV")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"no timer table at {path}")
    worst = {name: None for name, _, _ in CLASSES}
    counts = dict.fromkeys(worst, 0)
    rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: {len(fields)} fields in a slack row, 7 expected")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
        endpoint, startpoint = fields[5], fields[6]
        rows += 1
        for name, start, end in CLASSES:
            if re.search(start, startpoint) and re.search(end, endpoint):
                counts[name] += 1
                if worst[name] is None or slack < worst[name][0]:
                    worst[name] = (slack, endpoint)
                break
    if rows == 0:
        fail(f"no setup slack rows in {path}")

    width = max(len(name) for name in worst)
    rule = f"{'=' * width}  =========  ==========  {'=' * 50}"
    print(rule)
    print(f"{'Path class':<{width}}  {'Endpoints':>9}  {'Worst (ps)':>10}  Worst endpoint")
    print(rule)
    for name, _, _ in CLASSES:
        if worst[name] is None:
            print(f"{name:<{width}}  {0:>9}  {'-':>10}  -")
        else:
            slack, endpoint = worst[name]
            print(f"{name:<{width}}  {counts[name]:>9,}  {slack:>10.1f}  ``{endpoint}``")
    print(rule)
    print(f"pass path_classes: {rows} endpoints in {sum(1 for value in worst.values() if value)} classes, from {path}")


if __name__ == "__main__":
    main()
