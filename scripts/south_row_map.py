# ==========================================================================
# south_row_map.py
# Global route overflow and router markers by window
# ==========================================================================
# Reads the route stage's congestion report (overflowing gcells of the first
# global route) and the detailed router's marker report, and prints both on
# the die's 10 um windows from the south edge up to --height, one line of
# windows per row, north at the top. An empty congestion report stands for
# no overflow; a missing one, or a line of either that can't be read, fails.
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--reports', required=True, help="route stage's reports folder")
parser.add_argument('--width', type=float, required=True, help='die width, um')
parser.add_argument('--height', type=float, default=50.0, help='rows from the south edge, um')
parser.add_argument('--name', default='south_row')
args = parser.parse_args()

BOX = re.compile(r'\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)')


def boxes(path):
    found = []
    with open(path) as handle:
        for line in handle:
            if 'bbox' not in line:
                continue
            match = BOX.match(line)
            if not match:
                sys.exit(f'FAIL {args.name}: unread line in {path}: {line.strip()}')
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            found.append(((x0 + x1) / 2, (y0 + y1) / 2, match.group(5)))
    return found


try:
    overflow = boxes(f'{args.reports}/congestion.rpt')
    markers = boxes(f'{args.reports}/route_drc.rpt')
except OSError as error:
    sys.exit(f'FAIL {args.name}: {error}')

columns = math.ceil(args.width / 10.0)
rows = math.ceil(args.height / 10.0)


def grid(points):
    counts = [[0] * columns for _ in range(rows)]
    for x, y, _ in points:
        if y < args.height and 0 <= x < args.width:
            counts[int(y // 10)][min(columns - 1, int(x // 10))] += 1
    return counts


for title, points in (('global route overflow, gcells', overflow), ('router markers', markers)):
    counts = grid(points)
    inside = sum(map(sum, counts))
    print(f'{title}: {inside} within {args.height:.0f} um of the south edge, {len(points)} on the die')
    print('  y \\ x ' + ''.join(f'{column * 10:>5d}' for column in range(columns)))
    for row in reversed(range(rows)):
        print(f'  {row * 10:>5d} ' + ''.join(f'{count:>5d}' if count else '    .' for count in counts[row]))
print(f'{args.name}: {sum(map(sum, grid(overflow)))} overflowing gcells and '
      f'{sum(map(sum, grid(markers)))} router markers in the south row')
