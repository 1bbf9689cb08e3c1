#!/usr/bin/env python3
# ============================================================================
# cell_origin.py    Buffers and inverters by the stage that added them
# ============================================================================

"""Buffers and inverters of the final database by the stage that added them.

    cell_origin.py FINAL.tsv STAGE=LIST.tsv ... --census CENSUS.tsv
                   [--power instances.tsv]

Each LIST.tsv is scripts/cell_list.tcl's list of one stage's database, in
flow order. A buffer or inverter of the final list belongs to the first
stage whose list holds its name. At the clock tree stage, cells of the clock
network (the census, scripts/clock_census.tcl) are the tree's, the others
the repair's that follows it. Port buffers are told by their names.
"""

import argparse
import collections
import csv
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")


def read_list(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"cell_origin: unparsed line in {path}: {line!r}")
            cells[fields[0].replace("\\", "")] = (fields[1], float(fields[2]))
    if not cells:
        raise SystemExit(f"cell_origin: {path} is empty")
    return cells


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = [name.lower() for name in next(reader)]
        name_col = header.index("instance") if "instance" in header else 0
        if "total_mw" in header:
            total_col, scale = header.index("total_mw"), 1.0
        elif "total_w" in header:
            total_col, scale = header.index("total_w"), 1e3
        else:
            raise SystemExit(f"cell_origin: {path} has no total_mw or total_w column")
        for row in reader:
            power[row[name_col].replace("\\", "")] = float(row[total_col]) * scale
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("stages", nargs="+", help="NAME=LIST.tsv in flow order")
    parser.add_argument("--census", required=True)
    parser.add_argument("--tree-stage", default="clock tree")
    parser.add_argument("--power")
    args = parser.parse_args()

    final = read_list(args.final)
    stages = []
    for entry in args.stages:
        name, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"cell_origin: '{entry}' is not NAME=LIST.tsv")
        stages.append((name, read_list(path)))
    with open(args.census) as handle:
        network = {row["instance"].replace("\\", "") for row in csv.DictReader(handle, delimiter="\t")
                   if row["kind"] == "buffer"}
    power = read_power(args.power) if args.power else None

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    missing = 0
    for name, (master, area) in final.items():
        if not BUFFER.match(master):
            continue
        origin = "after the last stage"
        for stage, cells in stages:
            if name in cells:
                origin = stage
                break
        if re.search(r"(^|/)(input|output)\d+$", name):
            origin = "ports"
        elif origin == args.tree_stage and name not in network:
            origin = "hold repair" if re.search(r"(^|/)hold\d+$", name) else "repair after the tree"
        if name in network:
            origin = f"{origin} (clock network)" if origin != args.tree_stage else origin
        group = groups[origin]
        group[0] += 1
        group[1] += area
        if power is not None:
            if name in power:
                group[2] += power[name]
            else:
                missing += 1

    print(f"{'origin':40} {'cells':>7} {'area_um2':>11} {'power_mw':>9}")
    for origin, (count, area, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
        shown = f"{watts:9.3f}" if power is not None else f"{'-':>9}"
        print(f"{origin:40} {count:>7} {area:>11.0f} {shown}")
    total = [sum(group[i] for group in groups.values()) for i in range(3)]
    shown = f"{total[2]:9.3f}" if power is not None else f"{'-':>9}"
    print(f"{'total':40} {total[0]:>7} {total[1]:>11.0f} {shown}")
    if missing:
        print(f"cell_origin: {missing} buffers have no power row")
        sys.exit(1)


if __name__ == "__main__":
    main()
