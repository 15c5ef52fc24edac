#!/usr/bin/env python3
"""Spares used and nets routed again by a metal-only change"""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(\w+?)_(\d\d)_([a-z0-9]+)_\d+$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    """Connections and routing text of each net, and the components' lines"""
    nets = {}
    components = []
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                components.append(line)
            elif section == "nets":
                if line.startswith("    - "):
                    name = line.split()[1]
                    lines = [line]
                else:
                    lines.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(lines)
                    head, _, routing = text.partition("+ ROUTED")
                    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])))
                    nets[name] = (pins, routing)
    return nets, components


def wire_length(routing, dbu):
    """Wire length by layer, in um"""
    lengths = collections.Counter()
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(segment)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / dbu
            x, y = nx, ny
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--eco", required=True, help="routed DEF after the change")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    print(f"eco_report: reading {args.start} and {args.eco}")
    before, start_components = read_nets(args.start)
    after, eco_components = read_nets(args.eco)
    if start_components != eco_components:
        print("eco_report: FAIL, the components differ")
        return 1
    print(f"eco_report: {len(eco_components)} component lines, all the same")

    # nets whose pins changed, and nets only routed again
    changed = sorted(name for name in after if name not in before or after[name][0] != before[name][0])
    removed = sorted(name for name in before if name not in after)
    rerouted = sorted(name for name in after if name in before and after[name][0] == before[name][0]
                      and after[name][1] != before[name][1])
    print(f"eco_report: {len(changed)} nets with new pins, {len(rerouted)} nets routed again with the same pins,"
          f" {len(removed)} removed")
    for title, names in (("new pins", changed), ("same pins", rerouted)):
        for name in names:
            lengths = wire_length(after[name][1], args.dbu)
            old = wire_length(before[name][1], args.dbu) if name in before else collections.Counter()
            layers = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()) if length > 0)
            print(f"eco_report: net {name} ({title}) {sum(lengths.values()):.1f} um, was"
                  f" {sum(old.values()):.1f} um; {layers}")

    # spares used by cluster, and free spare gates left by region
    used = collections.Counter()
    pins_of = collections.defaultdict(list)
    for name, (pins, _) in after.items():
        for instance, pin in pins:
            pins_of[instance].append(name)
    free = collections.Counter()
    total = collections.Counter()
    for line in eco_components:
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        match = SPARE.match(words[1])
        if not match or match.group(3) in ("tie", "dffhqnx1"):
            continue
        region, cluster = match.group(1), match.group(2)
        tie = f"spare_{region}_{cluster}_low"
        total[region] += 1
        if all(net == tie for net in pins_of[words[1]]):
            free[region] += 1
        else:
            used[f"{region}_{cluster}"] += 1
    for cluster, count in sorted(used.items()):
        print(f"eco_report: cluster {cluster} gives {count} gates")
    for region in sorted(total):
        print(f"eco_report: region {region} has {free[region]} of {total[region]} spare gates free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
