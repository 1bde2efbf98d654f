#!/usr/bin/env python3
# ==========================================================================
# bump_sites.py
# Bump sites of the supply rails at one grid offset
# ==========================================================================
"""Write a copy of the sign-off configuration whose supply sources are the
bumps of the chip's grid at one offset over the slice.

The chip's grid carries a VDD and a VSS column every 50 um, 25 um apart, and
a row of both every 50 um. At offset (0, 0) a VDD column stands on the die's
centre line and a row on its middle. Every bump whose centre lies on the die
feeds its rail at the nearest M9 strap of that rail, within the strap's
length.
"""

import argparse
import re
import sys

GRID_PITCH = 50.0
RAIL_SPACING = 25.0


def read_straps(def_path):
    """M9 stripes of VDD and VSS from the DEF: (x, y_low, y_high) in um."""
    straps = {"VDD": [], "VSS": []}
    units = None
    die = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [float(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and net in straps:
                x_low, y_low = float(match.group(2)), float(match.group(3))
                x_high = x_low if match.group(4) == "*" else float(match.group(4))
                y_high = y_low if match.group(5) == "*" else float(match.group(5))
                if x_low != x_high:
                    sys.exit(f"bump_sites: M9 stripe of {net} is not vertical at ({x_low}, {y_low})")
                straps[net].append((x_low, min(y_low, y_high), max(y_low, y_high)))
    if units is None or die is None:
        sys.exit(f"bump_sites: no UNITS or DIEAREA in {def_path}")
    for net, found in straps.items():
        if not found:
            sys.exit(f"bump_sites: no M9 stripe of {net} in {def_path}")
        straps[net] = [(x / units, low / units, high / units) for x, low, high in found]
    return straps, [value / units for value in die]


def grid_positions(start, low, high):
    """Every position start + k * GRID_PITCH within [low, high]."""
    position = start - GRID_PITCH * int((start - low) // GRID_PITCH + 1)
    found = []
    while position <= high:
        if position >= low:
            found.append(position)
        position += GRID_PITCH
    return found


def sites(straps, die, offset_x, offset_y):
    x_low, y_low, x_high, y_high = die
    centre_x = (x_low + x_high) / 2
    centre_y = (y_low + y_high) / 2
    rows = grid_positions(centre_y + offset_y, y_low, y_high)
    columns = {
        "VDD": grid_positions(centre_x + offset_x, x_low, x_high),
        "VSS": grid_positions(centre_x + offset_x + RAIL_SPACING, x_low, x_high),
    }
    result = {}
    for net, xs in columns.items():
        points = []
        for x in xs:
            strap_x, strap_low, strap_high = min(straps[net], key=lambda strap: abs(strap[0] - x))
            for y in rows:
                points.append((strap_x, min(max(y, strap_low), strap_high)))
        result[net] = points
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration to copy")
    parser.add_argument("--dx", type=float, required=True)
    parser.add_argument("--dy", type=float, required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"],
                        help="rails whose sources are written; the others keep the configuration's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps, die = read_straps(args.def_path)
    points = sites(straps, die, args.dx, args.dy)

    with open(args.config) as handle:
        text = handle.read()
    match = re.search(r"^\[power\.sources\]\n(?:.*\n)*?(?=^\[|\Z)", text, re.MULTILINE)
    if not match:
        sys.exit(f"bump_sites: no [power.sources] table in {args.config}")
    table = ["[power.sources]"]
    for net, found in points.items():
        if net in args.rails:
            entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
            table.append(f"# {net}: generated by scripts/bump_sites.py at offset ({args.dx}, {args.dy}) um")
            table.append(f"{net} = [{entries}]")
            print(f"{net}: {len(found)} sites at offset ({args.dx}, {args.dy}) um")
        else:
            previous = [line for line in match.group(0).splitlines()
                        if line.startswith(f"# {net}:") or line.startswith(f"{net} = ")]
            if not any(line.startswith(f"{net} = ") for line in previous):
                sys.exit(f"bump_sites: {args.config} has no single-line {net} sources to keep")
            table.extend(previous)
    text = text[:match.start()] + "\n".join(table) + "\n" + text[match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
