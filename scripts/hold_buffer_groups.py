#!/usr/bin/env python3
# ==========================================================================
# hold_buffer_groups.py
# Hold buffers by register bus, before and after
# ==========================================================================
"""Groups the chains of hold_buffer_paths.tcl by the register bus (or macro
or port bus) at the end and at the start of their worst hold path.

Each layout is given as NAME=TSV[,TSV...], one TSV for each mode; a chain
counts in the mode where its path is worst. With two layouts, the groups
are compared. Each --clocks file times the start and end pairs of a
group's chains, from every layout, on one layout's tree without derates:
the mean of the capture clock's arrival less the launch clock's, where a
port launches at the registers' mean arrival. The scan neighbour pairs of
all registers are summed up the same way.
"""
import argparse
import collections
import csv
import re
import sys


def bus_of(pin):
    """Register, macro or port bus of a path's start or end pin."""
    if pin in ("", "-"):
        return "-"
    instance, _, port = pin.rpartition("/")
    if not instance:
        return re.sub(r"\[\d+\]$", "", port)
    instance = re.sub(r"\$.*$", "", instance).replace("\\", "")
    register = re.sub(r"(\[\d+\])+$", "", instance)
    if register != instance:
        return register + ("/SI" if port == "SI" else "")
    return instance + "/" + re.sub(r"\[\d+\]$", "", port)


def read_layout(files):
    chains = {}
    for name in files:
        with open(name) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["slack_ps"] in ("", "-"):
                    chains.setdefault(row["head"], dict(row, slack=None))
                    continue
                row["slack"] = float(row["slack_ps"])
                old = chains.get(row["head"])
                if old is None or old["slack"] is None or row["slack"] < old["slack"]:
                    chains[row["head"]] = row
    if not chains:
        raise SystemExit(f"no chains in {', '.join(files)}")
    return chains


def instance_of(pin):
    return pin.rpartition("/")[0].replace("\\", "")


def read_clocks(name):
    """Arrivals by instance, the registers' mean, and the scan neighbours."""
    arrivals, neighbours, registers, trees = {}, {}, [], {}
    with open(name) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                arrival = float(row["arrival_ps"])
            except ValueError:
                continue
            instance = row["instance"].replace("\\", "")
            arrivals[instance] = arrival
            if row["kind"] == "register":
                registers.append(arrival)
            if row["scan_source"]:
                neighbours[instance] = row["scan_source"].replace("\\", "")
            trees[instance] = [(cell.rpartition(":")[0].replace("\\", ""), float(cell.rpartition(":")[2]))
                               for cell in row.get("tree", "").split() if cell.rpartition(":")[2]]
    if not registers:
        raise SystemExit(f"no register arrivals in {name}")
    return {"arrivals": arrivals, "mean": sum(registers) / len(registers), "neighbours": neighbours,
            "trees": trees}


def uncommon(pair, clocks):
    """Clock latency of both registers below the last tree cell they share."""
    start, end = pair
    trees = clocks["trees"]
    if start not in trees or end not in trees:
        return None
    shared = {cell: arrival for cell, arrival in trees[end]}
    for cell, arrival in trees[start]:
        if cell in shared:
            return clocks["arrivals"][start] - arrival + clocks["arrivals"][end] - arrival, cell == trees[start][0][0]
    return None


def pair_skew(pair, clocks):
    """Capture clock less launch clock; a port launches at the mean."""
    start, end = pair
    arrivals = clocks["arrivals"]
    if end not in arrivals:
        return None
    if not start:
        return arrivals[end] - clocks["mean"]
    if start not in arrivals:
        return None
    return arrivals[end] - arrivals[start]


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def table(title, layouts, clocks, key, rows):
    names = list(layouts)
    buffers = {name: collections.Counter() for name in names}
    pairs = collections.defaultdict(set)
    for name, chains in layouts.items():
        for row in chains.values():
            k = key(row)
            buffers[name][k] += int(row["buffers"])
            if row["startpoint"] not in ("", "-"):
                pairs[k].add((instance_of(row["startpoint"]), instance_of(row["endpoint"])))
    first, last = names[0], names[-1]

    def change(k):
        return buffers[last][k] - buffers[first][k]

    order = sorted(pairs.keys() | set().union(*buffers.values()),
                   key=lambda k: (-abs(change(k)), -buffers[last][k], k))
    print(title)
    header = f"{'Group':<58}" + "".join(f" {name:>8}" for name in names)
    if len(names) > 1:
        header += f" {'change':>7}"
    header += "".join(f" {'skew ' + name:>12}" for name in clocks)
    print(header)
    for k in order[:rows]:
        line = f"{k:<58}" + "".join(f" {buffers[name][k]:>8d}" for name in names)
        if len(names) > 1:
            line += f" {change(k):>+7d}"
        for name, table_clocks in clocks.items():
            skews = [v for v in (pair_skew(pair, table_clocks) for pair in pairs[k]) if v is not None]
            line += f" {mean(skews):>12.1f}" if skews else f" {'-':>12}"
        print(line)
    totals = f"{'all':<58}" + "".join(f" {sum(buffers[name].values()):>8d}" for name in names)
    if len(names) > 1:
        totals += f" {sum(buffers[last].values()) - sum(buffers[first].values()):>+7d}"
    print(totals)
    print()


def buffer_split(layouts, clocks):
    """Each layout's hold buffers on functional paths and on scan paths whose
    two registers share a leaf or not, on its own tree."""
    print("Hold buffers by path: functional, scan on one leaf, scan on two leaves")
    print(f"{'Layout':<12} {'functional':>10} {'one leaf':>9} {'two leaves':>10}")
    for name, chains in layouts.items():
        if name not in clocks:
            continue
        counts = collections.Counter()
        for row in chains.values():
            if not row["endpoint"].endswith("/SI"):
                counts["functional"] += int(row["buffers"])
                continue
            split = uncommon((instance_of(row["startpoint"]), instance_of(row["endpoint"])), clocks[name])
            counts["one" if split and split[1] else "two"] += int(row["buffers"])
        print(f"{name:<12} {counts['functional']:>10d} {counts['one']:>9d} {counts['two']:>10d}")
    print()


def scan_pairs(clocks, limits, derate):
    """Every scan neighbour pair, timed on each layout's tree. The derated
    skew adds the early and late derates on the two registers' own parts of
    the tree, which the hold check keeps after common path removal."""
    names = list(clocks)
    pairs = set()
    for table_clocks in clocks.values():
        pairs |= {(source, instance) for instance, source in table_clocks["neighbours"].items()}
    print("Scan neighbour pairs: capture clock less launch clock, and with the derates on their own parts")
    header = f"{'Tree':<12} {'pairs':>7} {'one leaf':>8} {'own ps':>7} {'skew':>6}"
    header += "".join(f" {'> ' + str(limit):>6}" for limit in limits)
    header += f" {'derated':>8}" + "".join(f" {'> ' + str(limit):>6}" for limit in limits)
    print(header)
    for name in names:
        skews, derated, own, same_leaf = [], [], [], 0
        for pair in pairs:
            skew = pair_skew(pair, clocks[name])
            split = uncommon(pair, clocks[name])
            if skew is None or split is None:
                continue
            skews.append(skew)
            own.append(split[0])
            same_leaf += split[1]
            derated.append(skew + derate * split[0])
        line = f"{name:<12} {len(skews):>7d} {same_leaf:>8d} {mean(own):>7.1f} {mean(skews):>6.1f}"
        line += "".join(f" {sum(1 for v in skews if v > limit):>6d}" for limit in limits)
        line += f" {mean(derated):>8.1f}" + "".join(f" {sum(1 for v in derated if v > limit):>6d}" for limit in limits)
        print(line)
    print()


def unit_of(pin):
    bus = bus_of(pin)
    return bus.split(".")[0].split("/")[0] + ("/SI" if bus.endswith("/SI") else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layouts", nargs="+", help="NAME=TSV[,TSV...]")
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--derate", type=float, default=0.05, help="early and late clock derate of the SDC")
    parser.add_argument("--clocks", action="append", default=[],
                        help="NAME=TSV of register clock arrivals; the groups' start and end pairs are timed on each")
    args = parser.parse_intermixed_args()

    layouts = {}
    for entry in args.layouts:
        name, _, files = entry.partition("=")
        if not files:
            raise SystemExit(f"{entry}: NAME=TSV expected")
        layouts[name] = read_layout(files.split(","))

    clocks = {}
    for entry in args.clocks:
        name, _, file = entry.partition("=")
        if not file:
            raise SystemExit(f"{entry}: NAME=TSV expected")
        clocks[name] = read_clocks(file)

    if clocks:
        scan_pairs(clocks, [0, 5, 10, 15], args.derate)
        buffer_split(layouts, clocks)
    table("By endpoint unit", layouts, clocks, lambda row: unit_of(row["endpoint"]), args.rows)
    table("By endpoint", layouts, clocks, lambda row: bus_of(row["endpoint"]), args.rows)
    table("By startpoint", layouts, clocks, lambda row: bus_of(row["startpoint"]), args.rows)
    table("By startpoint and endpoint", layouts, clocks,
          lambda row: bus_of(row["startpoint"]) + " > " + bus_of(row["endpoint"]), args.rows)


if __name__ == "__main__":
    sys.exit(main())
