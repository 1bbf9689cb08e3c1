#!/usr/bin/env python3
# =============================================================================
# spef_scale.py    SPEF capacitances scaled for a corner
# =============================================================================

import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0

with open(source) as spef, open(target, "w") as output:
    for line in spef:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            section = None
        elif line.startswith("*"):
            keyword = line.split()[0]
            if keyword in ("*CAP", "*RES", "*CONN", "*END"):
                section = keyword
            elif not re.match(r"^\*\d", line):
                section = None
        if section == "*CAP" and line[:1].isdigit():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        output.write(line)

if scaled == 0:
    sys.exit(f"spef_scale: no capacitance found in {source}")
print(f"spef_scale: {scaled} capacitances of {source} times {factor}")
