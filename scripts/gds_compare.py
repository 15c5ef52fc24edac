#!/usr/bin/env python3
"""GDS comparison apart from dates

Compare two GDSII streams record by record, with the dates of the library and of each structure (BGNLIB, BGNSTR)
left out, and report the first record that differs.
"""
import struct
import sys

DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_compare: {path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_compare: {path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield offset, kind, b"" if kind in DATED else body
        offset += length
        if kind == 0x0400:
            return
    sys.exit(f"gds_compare: {path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    first, second = sys.argv[1:]
    count = 0
    for left, right in zip(records(first), records(second), strict=False):
        if left[1:] != right[1:]:
            print(f"gds_compare: FAIL, record {count} differs (byte {left[0]} of {first}, byte {right[0]} of {second})")
            return 1
        count += 1
    tail_left = sum(1 for _ in records(first))
    tail_right = sum(1 for _ in records(second))
    if tail_left != tail_right:
        print(f"gds_compare: FAIL, {tail_left} records against {tail_right}")
        return 1
    print(f"gds_compare: equal apart from dates, {count} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
