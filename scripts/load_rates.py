#!/usr/bin/env python3
# ==========================================================================
# load_rates.py
# Load rate and power of each register group on the power workload
# ==========================================================================
# Reads sign-off's power run of a build: the activity that its workload gave
# each pin of the final netlist (activity/activity.tcl) and the power of each
# instance (power/instances.tsv). A register's load rate is the share of the
# workload's cycles in which its D differed from its Q, that is, the
# transitions of its output per cycle. Registers are grouped by unit and by
# RTL register name, with bit and array indices taken off.
#
#   load_rates.py SIGNOFF_DIR PERIOD_NS [--groups N]
#
# Prints a table by unit and one by register group, in reStructuredText.
# Fails on an activity line or an instance that it cannot read.

import argparse
import collections
import csv
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
IGNORED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{([-+.eE0-9]+) ([-+.eE0-9]+)\}$')


def unit_of(instance):
    head = instance.split(".")[0]
    if head.startswith("u_"):
        return head
    return "(top)"


def group_of(instance):
    # u_upd.g_slice[0].new_word_q[3][12]$_DFFE_PP_ -> u_upd.g_slice[*].new_word_q
    name = instance.split("$")[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("period_ns", type=float)
    parser.add_argument("--groups", type=int, default=40, help="groups to list, largest power first")
    args = parser.parse_args()

    toggles = {}
    with open(f"{args.signoff_dir}/activity/activity.tcl") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                sys.exit(f"load_rates: unread activity line: {line}")
            toggles[match.group(1).replace("\\", "")] = float(match.group(2))

    units = collections.defaultdict(lambda: {"regs": 0, "reg_w": 0.0, "rate": 0.0, "gates": 0, "gate_w": 0.0,
                                             "macros": 0, "macro_w": 0.0})
    groups = collections.defaultdict(lambda: {"regs": 0, "reg_w": 0.0, "rate": 0.0})
    other_w = 0.0
    other_cells = 0
    clock_per_ns = 1.0 / args.period_ns
    with open(f"{args.signoff_dir}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if IGNORED.match(cell):
                continue
            power = float(row["total_w"])
            name = row["instance"]
            unit = units[unit_of(name)]
            if SEQUENTIAL.match(cell):
                pins = [p for p in ("QN", "Q") if f"{name}.{p}" in toggles]
                if not pins:
                    sys.exit(f"load_rates: no output activity for register {name}")
                rate = toggles[f"{name}.{pins[0]}"] * 1e-9 / clock_per_ns
                unit["regs"] += 1
                unit["reg_w"] += power
                unit["rate"] += rate
                group = groups[group_of(name)]
                group["regs"] += 1
                group["reg_w"] += power
                group["rate"] += rate
            elif GATE.match(cell):
                unit["gates"] += 1
                unit["gate_w"] += power
            elif MACRO.match(cell):
                unit["macros"] += 1
                unit["macro_w"] += power
            else:
                other_cells += 1
                other_w += power

    def table(header, rows):
        widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
        lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
        lines.append(rule)
        return "\n".join(lines)

    rows = []
    total = {"regs": 0, "reg_w": 0.0, "gates": 0, "gate_w": 0.0, "macro_w": 0.0}
    for name in sorted(units):
        u = units[name]
        for key in total:
            total[key] += u[key]
        rows.append([name, u["regs"], f"{u['reg_w'] * 1e3:.3f}",
                     f"{100 * u['rate'] / u['regs']:.2f}" if u["regs"] else "-",
                     u["gates"], f"{u['gate_w'] * 1e3:.3f}", u["macros"], f"{u['macro_w'] * 1e3:.3f}"])
    rows.append(["all", total["regs"], f"{total['reg_w'] * 1e3:.3f}",
                 f"{100 * sum(u['rate'] for u in units.values()) / total['regs']:.2f}",
                 total["gates"], f"{total['gate_w'] * 1e3:.3f}", "", f"{total['macro_w'] * 1e3:.3f}"])
    print(table(["unit", "registers", "register mW", "D/=Q %", "clock gates", "gate mW", "macros",
                 "macro cell mW"], rows))
    print()
    print(f"Other cells (logic, buffers and clock tree, not named by unit): {other_cells}, "
          f"{other_w * 1e3:.3f} mW")
    print()

    ranked = sorted(groups.items(), key=lambda item: -item[1]["reg_w"])
    rows = []
    for name, g in ranked[:args.groups]:
        rows.append([f"``{name}``", g["regs"], f"{g['reg_w'] * 1e3:.3f}", f"{100 * g['rate'] / g['regs']:.2f}"])
    rest = ranked[args.groups:]
    if rest:
        rows.append([f"{len(rest)} further groups", sum(g["regs"] for _, g in rest),
                     f"{sum(g['reg_w'] for _, g in rest) * 1e3:.3f}",
                     f"{100 * sum(g['rate'] for _, g in rest) / sum(g['regs'] for _, g in rest):.2f}"])
    print(table(["register group", "registers", "mW", "D/=Q %"], rows))


if __name__ == "__main__":
    main()
