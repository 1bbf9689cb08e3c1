#!/usr/bin/env python3
# ============================================================================
# clock_census.py    Clock census summaries by level and gate
# ============================================================================

"""Summaries of a clock census (scripts/clock_census.tcl).

    clock_census.py CENSUS.tsv [--power instances.tsv] [--gates gates.tsv]
                    [--ungated registers.tsv]

Prints, for each clock, one line per tree level (cells by master, mean and
largest fanout, net span, worst input slew, power), the totals by
master, and the clock gates with the registers that each holds. With
--power, each cell's power is taken from that table (columns instance and
total_mw, or sign-off's power/instances.tsv with total_w) instead of the
census's own.
With --gates (scripts/activity_count.sh), the dynamic power of every cell
behind a clock gate is scaled by the share of cycles in which that gate is
open, since the tool gives a gated clock the full clock activity. With
--ungated, the registers that no gate holds are written to that file
(clock, instance, cell), for scripts/register_enables.sh.
"""

import argparse
import collections
import csv
import sys


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        lower = [name.lower() for name in header]
        name_col = lower.index("instance") if "instance" in lower else 0
        total_col = None
        scale = 1.0
        for key, factor in (("total_mw", 1.0), ("power_mw", 1.0), ("total_w", 1e3)):
            if key in lower:
                total_col = lower.index(key)
                scale = factor
                break
        if total_col is None:
            raise SystemExit(f"clock_census: {path} has no total_mw, power_mw or total_w column")
        for row in reader:
            if len(row) <= max(name_col, total_col):
                raise SystemExit(f"clock_census: unparsed line in {path}: {row}")
            power[row[name_col].replace("\\", "")] = float(row[total_col]) * scale
    return power


def read_shares(path):
    shares = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            shares[row["gate"]] = float(row["open_share_pct"]) / 100.0
    if not shares:
        raise SystemExit(f"clock_census: no gates in {path}")
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census")
    parser.add_argument("--power")
    parser.add_argument("--gates")
    parser.add_argument("--ungated")
    args = parser.parse_args()

    with open(args.census) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit("clock_census: the census is empty")
    outside = read_power(args.power) if args.power else None
    shares = read_shares(args.gates) if args.gates else None
    missing = 0
    unmatched = set()
    for row in rows:
        row["power"] = float(row["total_mw"])
        gate = row["gate"].replace("\\", "")
        if shares is not None and gate != "-":
            if gate not in shares:
                unmatched.add(gate)
            else:
                dynamic = float(row["internal_mw"]) + float(row["switching_mw"])
                row["power"] = dynamic * shares[gate] + float(row["leakage_mw"])
        if outside is not None:
            name = row["instance"].replace("\\", "")
            if name in outside:
                row["power"] = outside[name]
            else:
                missing += 1

    for clock in sorted({row["clock"] for row in rows}):
        mine = [row for row in rows if row["clock"] == clock]
        print(f"== {clock}")
        print(f"{'level':>5} {'kind':15} {'cells':>6} {'masters':40} {'fanout':>7} {'max':>4} "
              f"{'span_um':>10} {'slew_ns':>8} {'power_mw':>9}")
        levels = collections.defaultdict(list)
        for row in mine:
            side = "gated" if row["gate"] != "-" else "free"
            levels[(side, int(row["level"]), row["kind"])].append(row)
        for (side, level, kind), group in sorted(levels.items()):
            kind = f"{kind}/{side}"
            masters = collections.Counter(row["master"].replace("sg13g2_", "") for row in group)
            names = " ".join(f"{m}:{n}" for m, n in masters.most_common(4))
            fanouts = [int(row["fanout"]) for row in group]
            print(f"{level:>5} {kind:15} {len(group):>6} {names:40} "
                  f"{sum(fanouts) / len(fanouts):>7.2f} {max(fanouts):>4} "
                  f"{sum(float(row['span_um']) for row in group):>10.0f} "
                  f"{max(float(row['slew_ns']) for row in group):>8.4f} "
                  f"{sum(row['power'] for row in group):>9.3f}")
        sinks = [row for row in mine if row["kind"] == "register"]
        if sinks:
            arrivals = [float(row["arrival_ns"]) for row in sinks]
            print(f"registers {len(sinks)}: arrival {min(arrivals):.3f} / "
                  f"{sum(arrivals) / len(arrivals):.3f} / {max(arrivals):.3f} ns (min / mean / max), "
                  f"worst clock-pin slew {max(float(row['slew_ns']) for row in sinks):.4f} ns")

    print("== network cells by master")
    by_master = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["kind"] in ("buffer", "gate"):
            by_master[row["master"]][0] += 1
            by_master[row["master"]][1] += row["power"]
    for master, (count, power) in sorted(by_master.items()):
        print(f"{master:24} {count:>6} {power:>9.3f} mW")
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        kinds[row["kind"]][0] += 1
        kinds[row["kind"]][1] += row["power"]
    print("== by kind")
    for kind, (count, power) in sorted(kinds.items()):
        print(f"{kind:10} {count:>6} {power:>9.3f} mW")
    sides = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["kind"] == "buffer":
            side = "gated" if row["gate"] != "-" else "free"
            sides[(row["clock"], side)][0] += 1
            sides[(row["clock"], side)][1] += row["power"]
    print("== tree buffers by clock and side of the gates")
    for (clock, side), (count, power) in sorted(sides.items()):
        print(f"{clock:9} {side:6} {count:>6} {power:>9.3f} mW")

    gates = collections.Counter(row["gate"] for row in rows if row["kind"] == "register")
    held = sum(count for gate, count in gates.items() if gate != "-")
    print(f"== registers behind a gate: {held}; behind none: {gates.get('-', 0)}; gates: "
          f"{sum(1 for row in rows if row['kind'] == 'gate')}")
    if args.ungated:
        with open(args.ungated, "w") as handle:
            handle.write("clock\tinstance\tmaster\n")
            for row in rows:
                if row["kind"] == "register" and row["gate"] == "-":
                    handle.write(f"{row['clock']}\t{row['instance'].replace(chr(92), '')}\t{row['master']}\n")
    if shares is not None:
        print(f"gates without an open share in {args.gates}: {len(unmatched)}")
        if unmatched:
            sys.exit(1)
    if outside is not None:
        print(f"cells without a row in {args.power}: {missing}")
        if missing:
            sys.exit(1)


if __name__ == "__main__":
    main()
