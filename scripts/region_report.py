"""Region density and column crossings"""

import argparse
import collections

import layout


def columns_of(design, macros):
    """Return the macro columns as (left, right, top) in um, west to east."""
    by_left = collections.defaultdict(list)
    for component in design.components.values():
        macro = macros[component["master"]]
        if macro.cls.startswith("BLOCK"):
            by_left[round(component["x"], 2)].append(component["y"] + macro.height)
    return [(left, left + macros_width(design, macros), max(tops)) for left, tops in sorted(by_left.items())]


def macros_width(design, macros):
    for component in design.components.values():
        macro = macros[component["master"]]
        if macro.cls.startswith("BLOCK"):
            return macro.width
    raise SystemExit("region_report: no macro in the design")


def regions_of(design, columns):
    """Return the named regions of the plan as boxes in um."""
    left, bottom, right, top = layout.core_box(design)
    column_top = max(column[2] for column in columns)
    return {
        "west region": (left, bottom, columns[0][0], column_top),
        "channel A": (columns[0][1], bottom, columns[1][0], column_top),
        "channel B": (columns[2][1], bottom, columns[3][0], column_top),
        "north strip": (left, column_top, right, top),
    }


def unit_of(name):
    return name.split(".")[0].split("/")[0] if ("." in name or "/" in name) else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    # read the layout
    print(f"region_report: reading {arguments.def_file}", flush=True)
    macros = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.def_file)
    columns = columns_of(design, macros)
    if len(columns) != 4:
        raise SystemExit(f"region_report: expected 4 macro columns, found {len(columns)}")
    regions = regions_of(design, columns)

    # sum cell area by region and unit
    area = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    centres = {}
    for name, component in design.components.items():
        macro = macros[component["master"]]
        x = component["x"] + macro.width / 2
        y = component["y"] + macro.height / 2
        centres[name] = (x, y)
        if not layout.is_standard_cell(macro):
            continue
        for region, (x0, y0, x1, y1) in regions.items():
            if x0 <= x < x1 and y0 <= y < y1:
                area[region] += macro.width * macro.height
                units[region][unit_of(name)] += macro.width * macro.height
                break

    # print density per region
    print("region        box (um)                          free um2   cells um2  density  largest units (um2)")
    for region, (x0, y0, x1, y1) in regions.items():
        free = (x1 - x0) * (y1 - y0)
        largest = ", ".join(f"{unit} {value:.0f}" for unit, value in units[region].most_common(3))
        print(f"{region:13s} ({x0:6.1f} {y0:6.1f} {x1:6.1f} {y1:6.1f})  {free:9.0f}  {area[region]:9.0f}"
              f"  {100 * area[region] / free:6.1f}%  {largest}")

    # count nets with pins on both sides of each column, below its top
    crossings = collections.Counter()
    drivers = collections.defaultdict(collections.Counter)
    for net, members in design.nets.items():
        points = []
        for instance, pin in members:
            if instance == "PIN":
                port = design.pins.get(pin)
                if port and port["x"] is not None:
                    points.append((port["x"], port["y"]))
            elif instance in centres:
                points.append(centres[instance])
        if len(points) < 2:
            continue
        for index, (x0, x1, top) in enumerate(columns):
            west = [point for point in points if point[0] < x0 and point[1] < top]
            east = [point for point in points if point[0] > x1 and point[1] < top]
            if west and east:
                crossings[index] += 1
                drivers[index][unit_of(members[0][0])] += 1
    print("column  x (um)          nets crossing  by first member's unit")
    for index, (x0, x1, top) in enumerate(columns):
        largest = ", ".join(f"{unit} {count}" for unit, count in drivers[index].most_common(4))
        print(f"{index + 1:6d}  {x0:6.2f}-{x1:6.2f}  {crossings[index]:13d}  {largest}")


if __name__ == "__main__":
    main()
