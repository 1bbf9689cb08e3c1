#!/usr/bin/env python3
# ============================================================================
# gds_compare.py    Two GDS files record by record, dates set aside
# ============================================================================
#
# The merge step writes the date of the run into the BGNLIB record and into
# each BGNSTR record, so two builds of one database differ in sha256. This
# compares every record of two GDS files in order and counts the records
# that differ; differences in the dates of BGNLIB and BGNSTR are counted
# apart and allowed. It exits 1 when any other record differs, when the
# record counts differ, or when a file ends inside a record.
#
#     python3 scripts/gds_compare.py A.gds B.gds

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def records(path):
    with open(path, "rb") as f:
        data = f.read()
    i, n = 0, len(data)
    while i < n:
        if i + 4 > n:
            raise SystemExit(f"{path}: ends inside a record header at byte {i}")
        length, kind = struct.unpack(">HH", data[i:i + 4])
        if length == 0:
            break          # padding after ENDLIB
        if length < 4 or i + length > n:
            raise SystemExit(f"{path}: record of length {length} at byte {i} runs past the file")
        yield kind, data[i + 4:i + length]
        i += length


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_compare.py A.gds B.gds")
    first, second = sys.argv[1:]
    a, b = list(records(first)), list(records(second))
    dated = other = 0
    first_other = None
    for index, ((kind_a, data_a), (kind_b, data_b)) in enumerate(zip(a, b)):
        if kind_a == kind_b and data_a == data_b:
            continue
        if kind_a == kind_b and kind_a in (BGNLIB, BGNSTR):
            dated += 1
        else:
            other += 1
            if first_other is None:
                first_other = (index, kind_a, kind_b)
    print(f"{len(a)} and {len(b)} records; {dated} BGNLIB/BGNSTR date records differ; "
          f"{other} other records differ")
    if first_other is not None:
        index, kind_a, kind_b = first_other
        print(f"first other difference: record {index}, types 0x{kind_a:04x} and 0x{kind_b:04x}")
    if len(a) != len(b) or other:
        print("FAIL: the files differ beyond their dates")
        sys.exit(1)
    print("PASS: the files are equal but for their dates")


if __name__ == "__main__":
    main()
