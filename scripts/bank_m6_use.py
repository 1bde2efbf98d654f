#!/usr/bin/env python3
# ==========================================================================
# bank_m6_use.py
# Signal wires on M6 over the paired tap banks
# ==========================================================================
# bank_m6_use.py DEF
#
# M6 is the only horizontal signal layer over the macros. For each macro of
# the master given, counts the nets with an M6 wire over it, those that
# cross its whole width, and the M6 tracks that they take against the
# tracks over its height. Fails on a DEF without the macros or without a
# routed NETS section.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('--master', default='fakeram_256x128')
parser.add_argument('--size', default='16.72x84.0', help='macro width x height in um')
parser.add_argument('--pitch', type=float, default=0.064, help='M6 track pitch in um')
args = parser.parse_args()

width_um, height_um = (float(value) for value in args.size.split('x'))
text = open(args.def_file).read()
units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))

banks = []
for match in re.finditer(r'^\s*- (\S+) ' + re.escape(args.master) + r' \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)',
                         text, re.M):
    name, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    w, h = round(width_um * units), round(height_um * units)
    if orient in ('E', 'W', 'FE', 'FW'):
        w, h = h, w
    banks.append((name, x, y, x + w, y + h))
if not banks:
    print(f'FAIL bank_m6_use: no {args.master} in {args.def_file}')
    sys.exit(1)

nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
if not nets:
    print(f'FAIL bank_m6_use: no NETS section in {args.def_file}')
    sys.exit(1)

over = {bank[0]: set() for bank in banks}
across = {bank[0]: set() for bank in banks}
tracks = {bank[0]: set() for bank in banks}
segments = 0
net = None
point = r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)'
for line in nets.group(1).splitlines():
    head = re.match(r'^\s*- (\S+)', line)
    if head:
        net = head.group(1)
    found = re.search(r'(?:ROUTED|NEW) M6 ' + point + r' ' + point, line)
    if not found or net is None:
        continue
    x1, y1, x2, y2 = found.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == '*' else int(x2)
    y2 = y1 if y2 == '*' else int(y2)
    if y1 != y2:
        continue
    segments += 1
    low, high = min(x1, x2), max(x1, x2)
    for name, bx0, by0, bx1, by1 in banks:
        if by0 <= y1 <= by1 and low < bx1 and high > bx0:
            over[name].add(net)
            tracks[name].add(y1)
            if low <= bx0 and high >= bx1:
                across[name].add(net)
if not segments:
    print(f'FAIL bank_m6_use: no M6 wire in {args.def_file}')
    sys.exit(1)

for name, bx0, by0, bx1, by1 in banks:
    available = int((by1 - by0) / units / args.pitch)
    print(f'pass bank_m6_use: {name} at ({bx0 / units:.3f}, {by0 / units:.3f}) um: {len(over[name])} nets on M6 over it, '
          f'{len(across[name])} across its whole width, {len(tracks[name])} of {available} M6 tracks '
          f'({100.0 * len(tracks[name]) / available:.1f}%)')
