#!/usr/bin/env python3
"""CI step times

Read the log of a make ci run and print each step's start and time as an rst table, in order of start.
"""
import re
import sys

STEP = re.compile(r"^== ci: (.+) (\S+) passed in (\d+) s, from (\d+) s$")
TOTAL = re.compile(r"^ci: (\d+) passed, (\d+) failed in (\d+) s$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ci_times.py CI_LOG")
    steps = []
    total = None
    with open(sys.argv[1], encoding="utf-8", errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = STEP.match(line)
            if match:
                chain, step, seconds, start = match.groups()
                steps.append((int(start), chain, step, int(seconds)))
            elif line.startswith("== ci: ") and " passed in " in line:
                sys.exit(f"ci_times: unparsed line: {line}")
            match = TOTAL.match(line)
            if match:
                total = match.groups()
    if not steps or total is None or total[1] != "0":
        sys.exit("ci_times: no passing make ci in the log")

    print(".. list-table:: Steps of make ci")
    print("   :header-rows: 1")
    print()
    print("   * - Start (s)")
    print("     - End (s)")
    print("     - Chain")
    print("     - Step")
    print("     - Time (s)")
    for start, chain, step, seconds in sorted(steps):
        print(f"   * - {start}")
        print(f"     - {start + seconds}")
        print(f"     - {chain}")
        print(f"     - ``{step}``")
        print(f"     - {seconds}")
    print()
    print(f"make ci: {total[0]} steps passed in {total[2]} s ({int(total[2]) / 60:.1f} min)")


if __name__ == "__main__":
    main()
