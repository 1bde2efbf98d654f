#!/usr/bin/env python3
# ==========================================================================
# area_by_unit.py
# Synthesized cell area by unit and by cause
# ==========================================================================
"""Usage: area_by_unit.py [--slack STA_TSV] [--margin PS] LABEL=NETLIST ...

Standard-cell area of each flat netlist by top-level unit and by cause.
A cell that synthesis named keeps its unit; a made-up cell (_123_) goes
to the units of the registers, macros and ports that its output reaches,
shared equally where it reaches several. With two netlists a third table
gives the second less the first. With sign-off's timer table, logic whose
every endpoint has more setup slack than the margin is listed by unit.
A netlist or table that does not parse fails."""

import glob
import gzip
import os
import re
import sys
from collections import defaultdict

CAUSES = ["registers", "clock gates", "buffers", "inverters", "arithmetic",
          "other logic", "sizing", "duplicated"]
SIZE = re.compile(r"^(.*?)x(\d+p?\d*f?|p\d+)_ASAP7_75t_(L|SL|R)$")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256")


def fail(text):
    sys.exit(f"FAIL area_by_unit: {text}")


# ==========================================================================
# Liberty
# ==========================================================================
def read_liberty():
    areas, outputs = {}, defaultdict(set)
    files = sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_*_SS_nldm_2*.lib*"))
    files += [f"{LIB_DIR}/{macro}.lib" for macro in MACROS]
    if len(files) < 10:
        fail(f"no Liberty files in {LIB_DIR}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*(\S+?)\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
    return areas, outputs


def family(cell):
    found = SIZE.match(cell)
    return found.group(1) if found else cell


def smallest_sizes(areas):
    # Drives with a p (xp33, x1p5) are barred in synthesis, so they do not
    # count as the smallest of a family.
    smallest = {}
    for cell, area in areas.items():
        found = SIZE.match(cell)
        if not found or "p" in found.group(2):
            continue
        name = found.group(1)
        smallest[name] = min(area, smallest.get(name, area))
    return smallest


def cause_of(cell):
    name = family(cell)
    if cell in MACROS:
        return None
    if name.startswith(("DFF", "SDF")):
        return "registers"
    if name.startswith("ICG"):
        return "clock gates"
    if name.startswith(("BUF", "HB")):
        return "buffers"
    if name.startswith("INV"):
        return "inverters"
    if name.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
        return "arithmetic"
    return "other logic"


# ==========================================================================
# Netlist
# ==========================================================================
def read_netlist(path, areas, outputs):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    for statement in text.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = found.groups()
        if master not in areas:
            fail(f"{path}: cell {master} of {name} is not in the Liberty files")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = [item.strip() for item in net.strip("{}").split(",")] if net.startswith("{") else [net]
            pins[pin] = [item for item in nets if item and not re.match(r"^\d+'[bh]", item)]
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instances")
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    drivers[net] = name
                else:
                    loads[net.lstrip("\\")].append((name, pin))
    ports = set()
    for high, low, port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        ports |= {port} if not high else {f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)}
    return cells, loads, ports


def unit_of(name):
    """The top-level unit of a cell that synthesis named, else None."""
    if "." in name:
        return name.split(".")[0]
    return None if re.match(r"^_\d+_$", name) else "(top)"


def is_sink(master):
    return cause_of(master) in ("registers", "clock gates") or master in MACROS


def reach(cells, loads, ports, endpoint_slack):
    """Units and worst endpoint slack that each cell's output reaches."""
    units, slacks = {}, {}

    def visit(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in units:
                continue
            master, pins = cells[name]
            out_nets = [net.lstrip("\\") for pin, nets in pins.items() for net in nets
                        if pin in OUTPUTS[master]]
            targets = [(load, pin) for net in out_nets for load, pin in loads.get(net, [])]
            if not expanded:
                stack.append((name, True))
                for load, _ in targets:
                    if load not in units and not is_sink(cells[load][0]) and unit_of(load) is None:
                        stack.append((load, False))
                continue
            reached, worst = set(), None
            for load, pin in targets:
                load_master = cells[load][0]
                if is_sink(load_master) or unit_of(load) is not None:
                    reached.add(unit_of(load))
                    slack = endpoint_slack.get(f"{load}/{pin}")
                else:
                    reached |= units.get(load, set())
                    slack = slacks.get(load)
                if slack is not None:
                    worst = slack if worst is None else min(worst, slack)
            for net in out_nets:
                if net in ports:
                    reached.add("(ports)")
                    slack = endpoint_slack.get(net)
                    if slack is not None:
                        worst = slack if worst is None else min(worst, slack)
            units[name] = reached or {"(unread)"}
            slacks[name] = worst

    for name in cells:
        if name not in units:
            visit(name)
    return units, slacks


# ==========================================================================
# Sign-off's timer table
# ==========================================================================
def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: {len(fields)} fields in a slack row, 7 expected")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"no setup slack rows in {path}")
    return slacks


# ==========================================================================
# Area by unit and cause
# ==========================================================================
def analyse(path, areas, smallest, endpoint_slack, margin):
    cells, loads, ports = read_netlist(path, areas, OUTPUTS)
    units, slacks = reach(cells, loads, ports, endpoint_slack)
    table = defaultdict(lambda: defaultdict(float))
    rich = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    seen = set()
    slvt = 0
    for name, (master, pins) in sorted(cells.items()):
        cause = cause_of(master)
        if cause is None:
            continue
        area = areas[master]
        owners = {unit_of(name)} if unit_of(name) else units[name]
        share = 1.0 / len(owners)
        base = smallest.get(family(master), area)
        key = (family(master), tuple(sorted((pin, tuple(nets)) for pin, nets in pins.items()
                                            if pin not in OUTPUTS[master])))
        duplicate = cause not in ("registers", "clock gates") and unit_of(name) is None and key in seen
        seen.add(key)
        slvt += master.endswith("_SL")
        for owner in owners:
            counts[owner] += share
            if duplicate:
                table[owner]["duplicated"] += share * area
            else:
                table[owner][cause] += share * min(base, area)
                if cause != "clock gates":
                    table[owner]["sizing"] += share * max(0.0, area - base)
            if (endpoint_slack and cause not in ("registers", "clock gates") and slacks.get(name) is not None
                    and slacks[name] > margin):
                rich[owner]["area"] += share * area
                rich[owner]["slvt"] += share * area * master.endswith("_SL")
                rich[owner]["sizing"] += share * max(0.0, area - base)
    return table, rich, counts, slvt


def print_table(title, table, counts=None):
    units = sorted(table, key=lambda unit: (unit.startswith("("), unit))
    columns = ["Unit"] + (["Cells"] if counts else []) + CAUSES + ["Total"]
    widths = [max(9, max(len(unit) for unit in units))] + [max(9, len(c)) for c in columns[1:]]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(f"{c:<{w}}" if i == 0 else f"{c:>{w}}" for i, (c, w) in enumerate(zip(columns, widths))))
    print(rule)
    totals = defaultdict(float)
    for unit in units + ["all"]:
        row = table[unit] if unit != "all" else totals
        values = [counts[unit] if unit != "all" else sum(counts.values())] if counts else []
        values += [row[cause] for cause in CAUSES] + [sum(row[cause] for cause in CAUSES)]
        if unit != "all":
            for cause in CAUSES:
                totals[cause] += row[cause]
        cells = [f"{unit:<{widths[0]}}"]
        for value, width, column in zip(values, widths[1:], columns[1:]):
            cells.append(f"{value:>{width},.0f}" if column == "Cells" else f"{value:>{width}.1f}")
        print("  ".join(cells))
    print(rule)
    print()


def main():
    global OUTPUTS
    args = sys.argv[1:]
    sta, margin = None, 40.0
    while args and args[0].startswith("--"):
        option = args.pop(0)
        if option == "--slack" and args:
            sta = args.pop(0)
        elif option == "--margin" and args:
            margin = float(args.pop(0))
        else:
            fail(f"unknown option {option}")
    if not args or any("=" not in arg for arg in args):
        fail("usage: area_by_unit.py [--slack STA_TSV] [--margin PS] LABEL=NETLIST ...")
    areas, OUTPUTS = read_liberty()
    smallest = smallest_sizes(areas)
    endpoint_slack = read_slacks(sta) if sta else {}

    results = []
    for arg in args:
        label, path = arg.split("=", 1)
        table, rich, counts, slvt = analyse(path, areas, smallest, endpoint_slack, margin)
        results.append((label, table, rich))
        total = sum(sum(row.values()) for row in table.values())
        print(f"{label}: {path}, {sum(counts.values()):,.0f} cells, {total:.1f} um2 of standard cells, "
              f"{slvt} SLVT cells")
        print()
        print_table(f"Area of {label} by unit and cause (um2)", table, counts)

    if len(results) == 2:
        (first, before, _), (second, after, _) = results
        change = defaultdict(lambda: defaultdict(float))
        for unit in set(before) | set(after):
            for cause in CAUSES:
                change[unit][cause] = after[unit][cause] - before[unit][cause]
        print_table(f"Area of {second} less {first} by unit and cause (um2)", change)

    if endpoint_slack:
        for label, _, rich in results:
            print(f"Logic of {label} whose every endpoint has over {margin:.0f} ps of setup slack (um2)")
            print()
            print("=========  ==========  ==========  ==========")
            print("Unit             Area  SLVT area   Sizing")
            print("=========  ==========  ==========  ==========")
            for unit in sorted(rich, key=lambda unit: (unit.startswith("("), unit)):
                row = rich[unit]
                print(f"{unit:<9}  {row['area']:>10.1f}  {row['slvt']:>10.1f}  {row['sizing']:>10.1f}")
            print(f"{'all':<9}  {sum(r['area'] for r in rich.values()):>10.1f}  "
                  f"{sum(r['slvt'] for r in rich.values()):>10.1f}  {sum(r['sizing'] for r in rich.values()):>10.1f}")
            print("=========  ==========  ==========  ==========")
            print()


if __name__ == "__main__":
    main()
