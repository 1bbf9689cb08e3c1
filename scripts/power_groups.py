#!/usr/bin/env python3
# ============================================================================
# power_groups.py    Sign-off power by cell group
# ============================================================================

"""Sign-off's power of each instance, summed by cell group.

    power_groups.py POWER_DIR [--sram sram.tsv] [--macro-mw MW] [--cells LIST]

POWER_DIR is sign-off's power folder (instances.tsv, clocks.log). The
clocks.log GROUP lines mark the clock network and the sequential cells; the
rest is split by cell name. With --sram (scripts/activity_count.sh), the
SRAM row also gives the workload's access power, and with --macro-mw the
part of each macro's power that the configuration adds (power.macro_mw) is
shown apart from the instance table's (which leaves it out). With --cells
(scripts/cell_list.tcl on the same database), each group's cell area is
given too; every instance of the power table must be in the list.
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

FILLER = re.compile(r"^sg13g2_(fill|decap|tie|antenna)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")  # hold delay cells too
GATE = re.compile(r"^sg13g2_\w*lgcp")

ORDER = [
    "clock tree buffers and inverters",
    "clock gates",
    "registers",
    "SRAM macros",
    "logic",
    "data buffers and inverters",
    "fill, decap, tie and diode cells",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir")
    parser.add_argument("--sram")
    parser.add_argument("--macro-mw", type=float, default=0.0)
    parser.add_argument("--cells")
    args = parser.parse_args()

    areas = None
    if args.cells:
        areas = {}
        with open(args.cells) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"power_groups: unparsed line in {args.cells}: {line!r}")
                # The database escapes brackets in hierarchical names
                areas[fields[0].replace("\\", "")] = float(fields[2])

    folder = Path(args.power_dir)
    groups = {}
    with open(folder / "clocks.log") as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "GROUP":
                if len(fields) != 3:
                    sys.exit(f"power_groups: unparsed line in clocks.log: {line!r}")
                groups[fields[2]] = fields[1]
    if not groups:
        sys.exit("power_groups: clocks.log has no GROUP lines")

    totals = collections.defaultdict(lambda: [0, 0.0])
    area = collections.defaultdict(float)
    buffers = collections.defaultdict(lambda: [0, 0.0])
    with open(folder / "instances.tsv") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            name, cell = row["instance"], row["cell"]
            watts = float(row["total_w"])
            kind = groups.get(name)
            if kind == "clock":
                group = "clock gates" if GATE.match(cell) else "clock tree buffers and inverters"
                if group != "clock gates":
                    buffers[cell][0] += 1
                    buffers[cell][1] += watts
            elif kind == "sequential":
                group = "SRAM macros" if cell.startswith("RM_") else "registers"
            elif FILLER.match(cell):
                group = "fill, decap, tie and diode cells"
            elif BUFFER.match(cell):
                group = "data buffers and inverters"
            else:
                group = "logic"
            totals[group][0] += 1
            totals[group][1] += watts
            if areas is not None:
                if name not in areas:
                    sys.exit(f"power_groups: {name} is not in {args.cells}")
                area[group] += areas[name]
    total = sum(watts for _, watts in totals.values())

    area_head = f" {'area um2':>10}" if areas is not None else ""
    print(f"{'group':36} {'cells':>8} {'mW':>8} {'share':>7}{area_head}")
    for group in ORDER:
        count, watts = totals.get(group, [0, 0.0])
        area_text = f" {area[group]:>10.0f}" if areas is not None else ""
        print(f"{group:36} {count:>8} {watts * 1e3:>8.3f} {100 * watts / total:>6.1f}%{area_text}")
    area_text = f" {sum(area.values()):>18.0f}" if areas is not None else ""
    print(f"{'total':36} {sum(c for c, _ in totals.values()):>8} {total * 1e3:>8.3f}{area_text}")
    print()
    print("clock tree cells by master")
    for cell, (count, watts) in sorted(buffers.items(), key=lambda item: -item[1][1]):
        print(f"  {cell:24} {count:>6} {watts * 1e3:>8.3f} mW")

    macros = totals.get("SRAM macros", [0, 0.0])
    if args.macro_mw:
        print(f"\nSRAM macros: {macros[1] * 1e3:.3f} mW in the instance table, and "
              f"{args.macro_mw * macros[0]:.3f} mW that the configuration adds to power_mw")
    if args.sram:
        with open(args.sram) as handle:
            rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["bank"] != "total"]
        if len(rows) != 8:
            sys.exit(f"power_groups: {args.sram} has {len(rows)} banks, not 8")
        access = sum(float(row["power_mw"]) for row in rows)
        print(f"SRAM access power of the workload (reads and writes times the Liberty's energy): {access:.4f} mW")


if __name__ == "__main__":
    main()
