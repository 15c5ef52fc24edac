#!/usr/bin/env python3
"""Extraction margins by net class"""

import argparse
import math
import os
import sys

CORNERS = (("slow", "SS", "setup"), ("fast", "FF", "hold"))
STAGE_CLASSES = {"below_gate": "GATED_CLOCK", "other": "CLOCK", "signal": "SIGNAL", "port": "PORT"}
CLASS_ORDER = ("GATED_CLOCK", "CLOCK", "SIGNAL", "PORT")
LABELS = {
    "GATED_CLOCK": "clock nets below clock gates, branch per register",
    "CLOCK": "other clock nets, branch per register",
    "SIGNAL": "signal nets, data per path",
    "PORT": "port nets, data per port path",
}
COLUMNS = {
    "stages": ("class", "net", "load", "stage_max", "stage_min"),
    "clocks": ("pin", "gate", "arrival_max", "arrival_min", "gate_max", "gate_min"),
    "paths": ("start", "end", "slack", "launch", "capture", "data"),
}
NUMBERS = {
    "stages": ("stage_max", "stage_min"),
    "clocks": ("arrival_max", "arrival_min"),
    "paths": ("slack", "launch", "data"),
}


class DumpError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise DumpError(f"{where}: not a number '{text}'")
    if not math.isfinite(value):
        raise DumpError(f"{where}: not a finite number '{text}'")
    return value


def read_dump(folder, extraction, corner, kind):
    path = os.path.join(folder, f"{extraction}_{corner}.{kind}")
    if not os.path.exists(path):
        raise DumpError(f"no dump {path}")
    columns = COLUMNS[kind]
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if tuple(header.split("\t")) != columns:
            raise DumpError(f"{path}:1: unparsed header '{header}'")
        for number_of_line, line in enumerate(stream, start=2):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not all(fields):
                raise DumpError(f"{where}: unparsed line '{line.rstrip()}'")
            row = dict(zip(columns, fields))
            for name in NUMBERS[kind]:
                row[name] = number(row[name], where)
            if kind == "stages" and row["class"] not in STAGE_CLASSES:
                raise DumpError(f"{where}: unknown net class '{row['class']}'")
            if kind == "clocks":
                if row["gate"] == "-":
                    if row["gate_max"] != "-" or row["gate_min"] != "-":
                        raise DumpError(f"{where}: unparsed line '{line.rstrip()}'")
                else:
                    row["gate_max"] = number(row["gate_max"], where)
                    row["gate_min"] = number(row["gate_min"], where)
            if kind == "paths" and row["capture"] != "-":
                row["capture"] = number(row["capture"], where)
            rows.append(row)
    if not rows:
        raise DumpError(f"{path}: empty dump")
    print(f"extraction_margins: read {len(rows)} lines of {path}")
    return rows


def difference(signoff, flow):
    """Sign-off minus flow, at the dumps' resolution of 1 fs."""
    return round(signoff - flow, 3)


def rank(values, fraction):
    """Nearest-rank percentile of a list."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def keyed(rows, key, where):
    table = {}
    for row in rows:
        if key(row) in table:
            raise DumpError(f"{where}: {key(row)} appears twice")
        table[key(row)] = row
    return table


def stage_means(flow, signoff, side, where):
    signoff_by_load = keyed(signoff, lambda row: (row["net"], row["load"]), where)
    differences = {name: [] for name in CLASS_ORDER}
    for row in flow:
        other = signoff_by_load.get((row["net"], row["load"]))
        if other is None or other["class"] != row["class"]:
            raise DumpError(f"{where}: stage {row['net']} to {row['load']} differs between the extractions")
        differences[STAGE_CLASSES[row["class"]]].append(difference(other[f"stage_{side}"], row[f"stage_{side}"]))
    for name, values in differences.items():
        if not values:
            raise DumpError(f"{where}: no stage of class {name}")
    return {name: sum(values) / len(values) for name, values in differences.items()}


def clock_branches(flow, signoff, side, where):
    """Sign-off minus flow arrival per register clock pin, split at the clock gate above it."""
    signoff_by_pin = keyed(signoff, lambda row: row["pin"], where)
    branches = {"GATED_CLOCK": [], "CLOCK": []}
    for row in flow:
        other = signoff_by_pin.get(row["pin"])
        if other is None or other["gate"] != row["gate"]:
            raise DumpError(f"{where}: clock pin {row['pin']} differs between the extractions")
        arrival = f"arrival_{side}"
        if row["gate"] == "-":
            branches["CLOCK"].append(difference(other[arrival], row[arrival]))
            continue
        gate = f"gate_{side}"
        branches["GATED_CLOCK"].append(difference(other[arrival] - other[gate], row[arrival] - row[gate]))
        branches["CLOCK"].append(difference(other[gate], row[gate]))
    for name, values in branches.items():
        if not values:
            raise DumpError(f"{where}: no register clock pin of class {name}")
    return branches


def path_data(flow, signoff, count, where):
    """Sign-off minus flow data delay of the sign-off's worst paths, each against the flow's path to its endpoint."""
    flow_by_end = keyed(flow, lambda row: row["end"], where)
    data = {"SIGNAL": [], "PORT": []}
    for row in signoff[:count]:
        other = flow_by_end.get(row["end"])
        if other is None:
            continue
        port = "/" not in row["start"] or "/" not in row["end"]
        data["PORT" if port else "SIGNAL"].append(difference(row["data"], other["data"]))
    for name, values in data.items():
        if not values:
            raise DumpError(f"{where}: no path of class {name} among the sign-off's {count} worst")
    return data


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def margin_of(cost):
    """Round a cost up to 0.5 ps, and to nothing where the sign-off reads the class faster."""
    return max(0.0, math.ceil(cost * 2 - 1e-6) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True, help="folder of the stage, clock and path dumps")
    parser.add_argument("--paths", type=int, default=2000, help="the sign-off's worst paths compared at each corner")
    parser.add_argument("--percentile", type=float, default=99.0)
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=PS",
                        help="a margin to hold the table to, such as GATED_CLOCK_FAST=5.0")
    args = parser.parse_args()

    tail = args.percentile / 100
    figures = {}
    try:
        for corner, label, check in CORNERS:
            dumps = {(extraction, kind): read_dump(args.dumps, extraction, corner, kind)
                     for extraction in ("flow", "signoff") for kind in ("stages", "clocks", "paths")}
            where = f"{args.dumps} {corner}"

            # A setup check at the slow corner loses on a late data path and an early capture clock, a hold check at
            # the fast corner on an early data path and a late capture clock.
            side = "min" if check == "setup" else "max"
            means = stage_means(dumps["flow", "stages"], dumps["signoff", "stages"],
                                "max" if check == "setup" else "min", where)
            samples = clock_branches(dumps["flow", "clocks"], dumps["signoff", "clocks"], side, where)
            samples.update(path_data(dumps["flow", "paths"], dumps["signoff", "paths"], args.paths, where))

            for name in CLASS_ORDER:
                values = samples[name]
                clock = name.endswith("CLOCK")
                late_loses = clock == (check == "hold")
                percentile = rank(values, tail) if late_loses else rank(values, 1 - tail)
                worst = max(values) if late_loses else min(values)
                cost = percentile if late_loses else -percentile
                figures[name, label] = {
                    "stage": means[name],
                    "mean": sum(values) / len(values),
                    "count": len(values),
                    "percentile": percentile,
                    "worst": worst,
                    "side": ("late" if late_loses else "early") if clock else "",
                    "margin": margin_of(cost),
                }
    except DumpError as error:
        print(f"extraction_margins: FAIL {error}")
        return 1

    # Print the table, positive where the sign-off reads later
    print(f"extraction_margins: sign-off against flow extraction in ps, {args.percentile:g}th percentile of the cost, "
          f"the sign-off's {args.paths} worst paths at each corner")
    header = ("net class", "stage mean SS / FF", "mean SS / FF", "percentile SS", "percentile FF", "worst SS / FF",
              "margin SS / FF")
    lines = [header]
    for name in CLASS_ORDER:
        slow = figures[name, "SS"]
        fast = figures[name, "FF"]
        lines.append((
            LABELS[name],
            f"{signed(slow['stage'])} / {signed(fast['stage'])}",
            f"{signed(slow['mean'])} / {signed(fast['mean'])}",
            f"{slow['side']} {signed(slow['percentile'])}".strip(),
            f"{fast['side']} {signed(fast['percentile'])}".strip(),
            f"{signed(slow['worst'])} / {signed(fast['worst'])}",
            f"{slow['margin']:.1f} / {fast['margin']:.1f}",
        ))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
    for name in CLASS_ORDER:
        print(f"extraction_margins: {name} counted {figures[name, 'SS']['count']} at SS, "
              f"{figures[name, 'FF']['count']} at FF")

    # Compare with the margins in use
    failed = False
    for item in args.expect:
        name, _, text = item.partition("=")
        base, _, suffix = name.rpartition("_")
        label = {"SLOW": "SS", "FAST": "FF"}.get(suffix)
        try:
            expected = float(text)
        except ValueError:
            expected = None
        if (base, label) not in figures or expected is None:
            print(f"extraction_margins: FAIL cannot compare '{item}'")
            failed = True
            continue
        margin = figures[base, label]["margin"]
        verdict = "agrees" if abs(margin - expected) < 1e-6 else "DIFFERS"
        failed |= verdict == "DIFFERS"
        print(f"extraction_margins: SIGNOFF_MARGIN_{name} {verdict}, table {margin:.1f} ps, in use {expected:g} ps")
    if args.expect and not failed:
        print("extraction_margins: PASS, every margin agrees")
    elif failed:
        print("extraction_margins: FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
