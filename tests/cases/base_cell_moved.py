# ==========================================================================
# base_cell_moved.py
# Base DEF with its first standard cell moved one site east
# ==========================================================================
import re
import sys

SITE = 54

moved = False
with open(sys.argv[1]) as handle:
    for line in handle:
        if not moved:
            match = re.match(r'(\s*- \S+ \S+ .*\+ PLACED \( )(\d+)( \d+ \).*)', line, re.S)
            if match and 'FILLER' not in line and 'TAP' not in line:
                line = f'{match.group(1)}{int(match.group(2)) + SITE}{match.group(3)}'
                moved = True
        sys.stdout.write(line)
if not moved:
    sys.exit('base_cell_moved: no placed cell found')
