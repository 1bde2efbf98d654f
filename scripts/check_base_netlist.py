# ==========================================================================
# check_base_netlist.py
# Committed base netlist held to a fresh synthesis
# ==========================================================================
# The committed base netlist and the synthesis that it stands for must be
# equal line for line after their leading comment lines: the base's two
# lines that name its release, and the synthesis's line that names the
# program that wrote it. Any other difference stops the run.
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--base', required=True, help='committed base netlist')
parser.add_argument('--synth', required=True, help='netlist of a fresh synthesis')
parser.add_argument('--name', default='base_netlist')
args = parser.parse_args()


def body(path):
    """Lines after the leading one-line comments, and the count skipped"""
    with open(path) as handle:
        lines = handle.read().split('\n')
    skipped = 0
    while skipped < len(lines):
        line = lines[skipped].strip()
        if line.startswith('//') or (line.startswith('/*') and line.endswith('*/')):
            skipped += 1
        else:
            break
    return lines[skipped:], skipped


try:
    base, base_header = body(args.base)
    synth, synth_header = body(args.synth)
except OSError as error:
    print(f'FAIL {args.name}: {error}')
    sys.exit(1)

if not any(line.strip().startswith('module ') for line in base):
    print(f'FAIL {args.name}: {args.base} holds no module')
    sys.exit(1)

for index, (left, right) in enumerate(zip(base, synth)):
    if left != right:
        print(f'FAIL {args.name}: {args.base} line {index + base_header + 1} differs from '
              f'{args.synth} line {index + synth_header + 1}:')
        print(f'  base:  {left.strip()[:160]}')
        print(f'  synth: {right.strip()[:160]}')
        sys.exit(1)
if len(base) != len(synth):
    print(f'FAIL {args.name}: {args.base} has {len(base)} lines after its header, '
          f'{args.synth} {len(synth)}')
    sys.exit(1)

print(f'pass {args.name}: {args.base} equals {args.synth} after the header '
      f'({base_header} and {synth_header} comment lines), {len(base)} lines')
