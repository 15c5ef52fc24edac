#!/usr/bin/env python3
"""Failing endpoints by group"""

import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint table written by flow/endpoint_table.tcl")
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle))
    fields = ["slack_ps", "kind", "start_unit", "end_unit", "start", "end"]
    if rows and any(field not in rows[0] for field in fields):
        sys.exit(f"endpoint_groups: FAIL, {args.table} lacks a column of {', '.join(fields)}")

    # group by path kind and the units at both ends
    groups = collections.defaultdict(list)
    for number, row in enumerate(rows, start=2):
        try:
            slack = float(row["slack_ps"])
        except ValueError:
            sys.exit(f"endpoint_groups: FAIL, unparsed slack on line {number}: {row['slack_ps']!r}")
        groups[(row["kind"], row["start_unit"], row["end_unit"])].append(slack)

    print(f"{'endpoints':>9} {'worst ps':>9} {'total ps':>10}  kind, from, to")
    for (kind, start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{len(slacks):9d} {min(slacks):9.1f} {sum(slacks):10.1f}  {kind}, {start}, {end}")
    print(f"endpoint_groups: {len(rows)} endpoints in {len(groups)} groups")


if __name__ == "__main__":
    main()
