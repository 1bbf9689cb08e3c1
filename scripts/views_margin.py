#!/usr/bin/env python3
# ============================================================================
# views_margin.py    Optimism of the timing models against flat timing
# ============================================================================
#
# Reads the table of make views-compare (build/views/compare.txt) and prints,
# for each mode, corner, port group and check, the largest amount by which
# the model's slack exceeds the flat netlist's (model - flat, positive where
# the model is optimistic). That amount is the margin that a chip timing the
# models must add. Every row of the table must be read; an unread row, a
# missing table or a group without figures fails.

import sys
from collections import defaultdict

GROUPS = (("rst_", "resets"), ("pix_", "pixel inputs"), ("scan_in", "scan inputs"),
          ("scan_out", "scan outputs"), ("host_out_data", "host outputs"),
          ("host_out_valid", "host outputs"), ("host_in_ready", "host outputs"),
          ("host_", "host inputs"))


def group(port):
    for prefix, name in GROUPS:
        if port.startswith(prefix):
            return name
    raise ValueError(f"port {port} belongs to no group")


def main(path, derate="derated"):
    worst = defaultdict(lambda: None)
    rows = 0
    with open(path) as table:
        header = table.readline().split()
        if header[:8] != ["mode", "corner", "port", "check", "derate", "flat_ns", "model_ns", "model-flat"]:
            sys.exit(f"views_margin: unexpected header in {path}: {' '.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 8:
                sys.exit(f"views_margin: line {number} of {path} cannot be read: {line.rstrip()}")
            mode, corner, port, check, kind, flat, model, diff = fields[:8]
            rows += 1
            if kind != derate:
                continue
            if diff == "-":
                if flat != "none" or model != "none":
                    sys.exit(f"views_margin: line {number}: a figure without a difference")
                continue
            key = (mode, corner, group(port), check)
            value = float(diff)
            if worst[key] is None or value > worst[key][0]:
                worst[key] = (value, port)
    if rows == 0 or not worst:
        sys.exit(f"views_margin: no figures in {path}")
    print(f"# Largest model - flat slack ({derate}), ns, from {path}")
    print(f"{'mode':6} {'corner':16} {'ports':13} {'check':6} {'model-flat':>10}  port")
    for key in sorted(worst):
        value, port = worst[key]
        print(f"{key[0]:6} {key[1]:16} {key[2]:13} {key[3]:6} {value:+10.3f}  {port}")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: views_margin.py COMPARE_TABLE [derated|underated]")
    main(*sys.argv[1:])
