# ==========================================================================
# base_netlist_cell_changed.py
# Base netlist with its first NAND2 cell drawn as a NOR2
# ==========================================================================
import re
import sys

changed = False
with open(sys.argv[1]) as handle:
    for line in handle:
        if not changed and re.match(r'\s*NAND2x\S*_ASAP7_75t_\w+\s', line):
            line = line.replace('NAND2', 'NOR2', 1)
            changed = True
        sys.stdout.write(line)
if not changed:
    sys.exit('base_netlist_cell_changed: no NAND2 cell found')
