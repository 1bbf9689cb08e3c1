#!/usr/bin/env python3
# ============================================================================
# stage_times.py    Wall time of each flow stage from its log
# ============================================================================
"""Print the wall time of each stage of one sequential flow run.

The chain runs its stages one after another, so a stage took the time from
the end of the log before it to the end of its own. ORFS steps also print
their own elapsed time, which is given beside it where present.
"""

import re
import sys
from pathlib import Path

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec")


def elapsed(text):
    found = ELAPSED.findall(text)
    if not found:
        return None
    hours, minutes, seconds = found[-1]
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_times.py LOG_DIR")
    logs = sorted(Path(sys.argv[1]).glob("*.log"), key=lambda path: path.stat().st_mtime)
    if not logs:
        sys.exit(f"stage_times: no logs in {sys.argv[1]}")

    print(f"{'stage':<28} {'wall':>9} {'own':>9}")
    previous = None
    total = 0.0
    for log in logs:
        own = elapsed(log.read_text(errors="replace"))
        end = log.stat().st_mtime
        if previous is None:
            wall = own if own is not None else 0.0
        else:
            wall = end - previous
        previous = end
        total += wall
        own_text = f"{own:8.0f}s" if own is not None else "        -"
        print(f"{log.stem:<28} {wall:8.0f}s {own_text}")
    print(f"{'total':<28} {total:8.0f}s  ({total / 3600:.2f} h)")


if __name__ == "__main__":
    main()
