#!/usr/bin/env python3
# ==========================================================================
# eco_windows.py
# DRC windows that an ECO's changed wiring reaches
# ==========================================================================
"""Compare the routing of every net between the base DEF and the final DEF,
and list the die's 10 um windows (sign-off DRC's grid, columns and rows
from the south-west corner) that the wires of the changed nets pass
through. Special nets are not compared."""

import argparse
import math
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    nets = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.M | re.S)
    if not units or not die or not nets:
        sys.exit(f'FAIL eco_windows: {path} has no UNITS, DIEAREA or NETS section')
    routing = {}
    for block in nets.group(1).split(';\n'):
        block = block.strip()
        if not block.startswith('- '):
            continue
        name = block.split()[1]
        routing[name] = block
    return int(units.group(1)), tuple(int(value) for value in die.groups()), routing


def segments(block):
    """Wire segments as pairs of points, in database units"""
    result = []
    for statement in re.split(r'\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b', block)[1:]:
        previous = None
        for match in POINT.finditer(statement):
            x, y = match.groups()
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
            result.append((previous or point, point))
            previous = point
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--final', required=True)
    args = parser.parse_args()

    units, die, base = read_def(args.base)
    _, final_die, final = read_def(args.final)
    if final_die != die:
        sys.exit('FAIL eco_windows: the two DEFs have different die areas')
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / units / 10.0)
    rows = math.ceil((y1 - y0) / units / 10.0)
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / rows

    changed = sorted(name for name in set(base) | set(final) if base.get(name) != final.get(name))
    if not changed:
        sys.exit('FAIL eco_windows: no net differs between the two DEFs')
    windows = {}
    for name in changed:
        for (ax, ay), (bx, by) in segments(final.get(name, '')) + segments(base.get(name, '')):
            first_column = int((min(ax, bx) - x0) // step_x)
            last_column = int((max(ax, bx) - x0) // step_x)
            first_row = int((min(ay, by) - y0) // step_y)
            last_row = int((max(ay, by) - y0) // step_y)
            for column in range(max(first_column, 0), min(last_column, columns - 1) + 1):
                for row in range(max(first_row, 0), min(last_row, rows - 1) + 1):
                    windows.setdefault((column, row), set()).add(name)
    for (column, row), names in sorted(windows.items()):
        print(f'window {column} {row}: {len(names)} nets, {" ".join(sorted(names))}')
    print(f'eco_windows: {len(changed)} nets changed, their wires reach {len(windows)} of the die\'s '
          f'{columns * rows} windows')


if __name__ == '__main__':
    main()
