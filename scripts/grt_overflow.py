#!/usr/bin/env python3
"""Global route overflow gate"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--ceiling", type=int, required=True)
    args = parser.parse_args()
    text = open(args.log).read()

    # The router reports the edges over the reserved capacity after each routing; the last report is the end state.
    over = re.findall(r"GRT-9010\] (\d+) gcell edges exceed", text)
    if over:
        edges = int(over[-1])
    else:
        # Without such a report the last congestion table must show no overflow at all.
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", text, re.M)
        if not totals:
            sys.exit(f"grt_overflow: no overflow figure in {args.log}")
        edges = int(totals[-1])
    print(f"grt_overflow: {edges} gcell edges over the reserved capacity at global route, ceiling {args.ceiling}")
    if edges > args.ceiling:
        sys.exit("grt_overflow: FAIL, too many edges over to route in detail")


if __name__ == "__main__":
    main()
