#!/usr/bin/env python3
# ==========================================================================
# frame_def.py
# Outline, rows and pins of a layout as a DEF
# ==========================================================================
# frame_def.py DEF --drop-master NAME... > FRAME.def
#
# Keeps the header, die area, rows, tracks, pins and cells of a DEF, less
# the cells of the masters given, and drops its nets, vias, rules, regions
# and groups, so that a layout with other macros can be held to its outline
# and pin places. Fails if the die area, the rows, the pins or the cells are
# missing, or if no cell of a master given is found.

import argparse
import re
import sys

DROPPED = ('VIAS', 'NONDEFAULTRULES', 'REGIONS', 'SPECIALNETS', 'NETS', 'GROUPS', 'BLOCKAGES')

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('--drop-master', nargs='+', default=[])
args = parser.parse_args()

kept = []
section = None
seen = set()
components = []
dropped = {master: 0 for master in args.drop_master}
for line in open(args.def_file):
    words = line.split()
    if section == 'COMPONENTS':
        if words[:2] == ['END', 'COMPONENTS']:
            kept.append(f'COMPONENTS {len(components)} ;\n')
            kept.extend(components)
            kept.append(line)
            section = None
        elif words[:1] == ['-'] and len(words) > 2 and words[2] in dropped:
            dropped[words[2]] += 1
        else:
            components.append(line)
        continue
    if section:
        if words[:2] == ['END', section]:
            section = None
        continue
    if words and words[0] == 'COMPONENTS':
        section = 'COMPONENTS'
        seen.add('COMPONENTS')
        continue
    if words and words[0] in DROPPED and len(words) >= 2 and words[1] != 'DESIGN':
        section = words[0]
        continue
    if words:
        seen.add(words[0])
    kept.append(line)

missing = [key for key in ('DIEAREA', 'ROW', 'PINS', 'COMPONENTS') if key not in seen]
if missing or section:
    sys.exit(f'frame_def: {args.def_file}: ' + (f'no {", ".join(missing)}' if missing else f'{section} not closed'))
absent = [master for master, count in dropped.items() if not count]
if absent:
    sys.exit(f'frame_def: {args.def_file}: no cell of {", ".join(absent)}')
sys.stdout.write(''.join(kept))
