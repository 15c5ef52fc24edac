#!/usr/bin/env python3
"""Skew between the clk and axi_clk pins that the paths between the two clocks leave."""

import re
import sys

LINE = re.compile(r"^clock_pin_skew: (slow|fast) (setup|hold) from (clk|axi_clk) to (clk|axi_clk), "
                  r"worst slack (-?\d+\.\d) ps, start (\S+), end (\S+)$")


def read(paths):
    slacks = {}
    for path in paths:
        with open(path) as log:
            for line in log:
                if not line.startswith("clock_pin_skew:"):
                    continue
                match = LINE.match(line.rstrip("\n"))
                if not match:
                    sys.exit(f"clock_pin_skew: FAIL, unread line in {path}: {line.rstrip()}")
                corner, check, source, target, slack, start, end = match.groups()
                slacks[(check, source, target)] = (float(slack), corner, start, end)
    wanted = [("setup", "clk", "axi_clk"), ("setup", "axi_clk", "clk"),
              ("hold", "clk", "axi_clk"), ("hold", "axi_clk", "clk")]
    missing = [key for key in wanted if key not in slacks]
    if missing:
        sys.exit(f"clock_pin_skew: FAIL, no slack for {missing}")
    return slacks


def main():
    slacks = read(sys.argv[1:])
    for (check, source, target), (slack, corner, start, end) in sorted(slacks.items()):
        print(f"clock_pin_skew: {check} at the {corner} corner from {source} to {target}: {slack:.1f} ps ({start} to {end})")

    # A later axi_clk pin gives the clk-to-axi_clk paths setup and takes their hold, and the other way round.
    later = min(slacks[("hold", "clk", "axi_clk")][0], slacks[("setup", "axi_clk", "clk")][0])
    earlier = min(slacks[("hold", "axi_clk", "clk")][0], slacks[("setup", "clk", "axi_clk")][0])
    print(f"clock_pin_skew: axi_clk may reach its pin up to {later:.1f} ps after clk and {earlier:.1f} ps before it")
    if later < 0 or earlier < 0:
        print("clock_pin_skew: FAIL, the paths between the clocks miss with the pins aligned")
        sys.exit(1)


if __name__ == "__main__":
    main()
