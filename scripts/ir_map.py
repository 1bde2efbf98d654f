#!/usr/bin/env python3
# ==========================================================================
# ir_map.py
# Static drop by window and rail stacks by row span
# ==========================================================================
# Reads what sign-off's ir check leaves for each supply net (node voltages
# and segment currents), the layout's DEF and, with --config, the
# configuration's power sources. A missing file, a net without pins or a
# line that can't be read fails.
import argparse
import collections
import csv
import math
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument('--ir', required=True, help="sign-off's ir folder")
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--config', help='sign-off configuration whose power sources are read')
parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'])
parser.add_argument('--volts', type=float, default=0.7)
parser.add_argument('--height', type=float, default=50.0, help='rows from the south edge, um')
parser.add_argument('--window', type=float, default=3.0, help='window side, um')
parser.add_argument('--worst', type=int, default=5)
parser.add_argument('--name', default='ir_map')
args = parser.parse_args()


def fail(text):
    sys.exit(f'FAIL {args.name}: {text}')


# ==========================================================================
# Node voltages
# ==========================================================================
def read_drops(net):
    path = f'{args.ir}/{net}.voltage.csv'
    pins = []
    try:
        with open(path, newline='') as handle:
            reader = csv.DictReader(handle)
            for line, row in enumerate(reader, start=2):
                try:
                    x = float(row['X location'])
                    y = float(row['Y location'])
                    volts = float(row['Voltage'])
                except (KeyError, TypeError, ValueError):
                    fail(f'unread line {line} in {path}')
                drop = volts if net != 'VDD' else args.volts - volts
                pins.append((drop * 1000.0, x, y, row['Instance']))
    except OSError as error:
        fail(str(error))
    if not pins:
        fail(f'no pins in {path}')
    return pins


# ==========================================================================
# Current drawn from each source
# ==========================================================================
# A source feeds its strap over a square as wide as the strap, so a
# segment with one node in that square and one outside carries its current.
def read_sources(net, half_width):
    try:
        with open(args.config, 'rb') as handle:
            points = tomllib.load(handle)['power']['sources'][net]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f'no power sources of {net} in {args.config} ({error})')
    path = f'{args.ir}/{net}.current.csv'
    drawn = [0.0] * len(points)
    try:
        with open(path, newline='') as handle:
            reader = csv.reader(handle)
            next(reader, None)
            for line, row in enumerate(reader, start=2):
                try:
                    x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
                except (IndexError, ValueError):
                    fail(f'unread line {line} in {path}')
                for index, (_, x, y) in enumerate(points):
                    first = abs(x0 - x) <= half_width and abs(y0 - y) <= half_width
                    second = abs(x1 - x) <= half_width and abs(y1 - y) <= half_width
                    if first != second:
                        drawn[index] += amps
    except OSError as error:
        fail(str(error))
    if not any(drawn):
        fail(f'no current leaves the sources of {net} in {path}')
    return points, drawn


# ==========================================================================
# Rows and rail stacks from the DEF
# ==========================================================================
ROW = re.compile(r'ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;')
NET = re.compile(r'\s*- (\S+) ')
VIA = re.compile(r'(?:NEW|ROUTED) M2 0 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (VIA23\S*)')
STRAP = re.compile(r'M9 (\d+) \+ SHAPE STRIPE')


def read_def():
    units = None
    die = None
    spans = collections.defaultdict(list)
    stacks = collections.defaultdict(list)
    strap_width = 0
    net = None
    special = False
    try:
        with open(args.def_file) as handle:
            for line in handle:
                if units is None:
                    match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                    if match:
                        units = float(match.group(1))
                if die is None:
                    match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
                    if match:
                        die = [int(value) for value in match.groups()]
                if line.startswith('ROW '):
                    match = ROW.match(line)
                    if not match:
                        fail(f'unread row in {args.def_file}: {line.strip()}')
                    x, y, count, step = (int(value) for value in match.groups())
                    spans[(x, x + count * step)].append(y)
                    continue
                if line.startswith('SPECIALNETS'):
                    special = True
                    continue
                if line.startswith('END SPECIALNETS'):
                    break
                if not special:
                    continue
                match = NET.match(line)
                if match and not line.lstrip().startswith('+'):
                    net = match.group(1)
                match = VIA.search(line)
                if match and net in args.nets:
                    stacks[net].append((int(match.group(1)), int(match.group(2))))
                match = STRAP.search(line)
                if match:
                    strap_width = max(strap_width, int(match.group(1)))
    except OSError as error:
        fail(str(error))
    if units is None or die is None or not spans or not strap_width:
        fail(f'no UNITS, DIEAREA, ROW or M9 strap in {args.def_file}')
    for net in args.nets:
        if not stacks[net]:
            fail(f'no rail stack (VIA23) of {net} in {args.def_file}')
    return units, die, spans, stacks, strap_width / units


pins_of = {net: read_drops(net) for net in args.nets}
units, die, spans, stacks, strap_width = read_def()
die_width = (die[2] - die[0]) / units
widest = max(x1 - x0 for x0, x1 in spans)

# ==========================================================================
# Report
# ==========================================================================
columns = math.ceil(die_width / args.window)
windows = math.ceil(args.height / args.window)
worst_of = {}
for net, pins in pins_of.items():
    pins.sort(reverse=True)
    # Fill and edge cells draw nothing, so the list names the cells that do
    drawing = [pin for pin in pins if not re.match(r'(FILLER|PHY_EDGE|TAP)_', pin[3])]
    worst_of[net] = drawing[0] if drawing else pins[0]
    print(f'{net}: worst pins of cells that draw current, mV of drop')
    for drop, x, y, instance in drawing[:args.worst]:
        print(f'  {drop:6.2f}  ({x:7.3f}, {y:7.3f})  {instance}')

    if args.config:
        points, drawn = read_sources(net, strap_width / 2)
        print(f'{net}: current drawn from each source, mA')
        for (layer, x, y), amps in zip(points, drawn):
            print(f'  {amps * 1000:6.2f}  {100 * amps / sum(drawn):5.1f}%  {layer} ({x:.3f}, {y:.3f})')

    grid = [[None] * columns for _ in range(windows)]
    for drop, x, y, _ in pins:
        if 0 <= y < args.height and 0 <= x < die_width:
            row, column = int(y // args.window), min(columns - 1, int(x // args.window))
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
    print(f'{net}: highest drop by {args.window:g} um window, mV, up to {args.height:g} um')
    print('  y \\ x ' + ''.join(f'{column * args.window:>6.0f}' for column in range(columns)))
    for row in reversed(range(windows)):
        cells = ''.join(f'{value:>6.1f}' if value is not None else '     .' for value in grid[row])
        print(f'  {row * args.window:>5.0f} {cells}')

# A rail is drawn out to a strap that overlaps its row by a little, so a
# column up to a strap's half width outside the span is counted.
reach = round(strap_width / 2 * units)
print(f'rail stacks by span of rows up to {args.height:g} um (x of each column, um)')
for (x0, x1), ys in sorted(spans.items()):
    if x1 - x0 == widest or min(ys) / units >= args.height:
        continue
    ys = sorted(ys)
    low, high = ys[0], ys[-1]
    row_height = min((upper - lower for lower, upper in zip(ys, ys[1:])), default=0)
    text = []
    for net in args.nets:
        found = sorted({x for x, y in stacks[net]
                        if x0 - reach <= x <= x1 + reach and low <= y <= high + row_height})
        text.append(f'{net} {len(found)} [' + ' '.join(f'{x / units:.2f}' for x in found) + ']')
    print(f'  rows {x0 / units:7.3f} to {x1 / units:7.3f} um, y {low / units:.2f} to {high / units:.2f}: '
          + ', '.join(text))

print(f'{args.name}: ' + ', '.join(
    f'{net} {drop:.2f} mV ({100 * drop / 1000 / args.volts:.2f}%) at {instance} ({x:.3f}, {y:.3f})'
    for net, (drop, x, y, instance) in worst_of.items()))
