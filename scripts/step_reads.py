#!/usr/bin/env python3
# ==========================================================================
# step_reads.py
# Lines of the RTL that name the in-phase step
# ==========================================================================
"""The proof of the step mask mutant covers the new tap alone, so it holds
for the slice only while delta_i_q is declared, loaded and read exactly as
below. Usage: step_reads.py RTL_DIR"""

import pathlib
import re
import sys

EXPECTED = [
    "logic signed [13:0] delta_i_q;",
    "delta_i_q <= round_sum(acc_rdata[s][63:32], bias_q, step);",
    "assign new_i = sat12(15'(old_i) + 15'(delta_i_q));",
]


def main():
    if len(sys.argv) != 2:
        print("FAIL step_reads: usage: step_reads.py RTL_DIR")
        return 1
    sources = sorted(pathlib.Path(sys.argv[1]).glob("*.sv"))
    if not sources:
        print(f"FAIL step_reads: no RTL in {sys.argv[1]}")
        return 1

    found = []
    for path in sources:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("//")[0]
            if re.search(r"\bdelta_i_q\b", code):
                found.append((f"{path.name}:{number}", " ".join(code.split())))

    lines = sorted(text for _, text in found)
    if lines != sorted(EXPECTED):
        for place, text in found:
            mark = "  " if text in EXPECTED else "? "
            print(f"{mark}{place}: {text}")
        print(f"FAIL step_reads: delta_i_q is named on {len(found)} lines, "
              f"not on the {len(EXPECTED)} expected")
        return 1

    places = ", ".join(place for place, _ in found)
    print(f"pass step_reads: delta_i_q is declared, loaded and read by new_i alone ({places})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
