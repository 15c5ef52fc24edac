#!/usr/bin/env python3
"""Routed track use over the macro columns"""

# A report: it fails only when the DEF holds no columns or no routed wires.

import argparse
import collections
import re
import sys

import layout
import region_report

SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")
STRAP = re.compile(r"(?:ROUTED|NEW|FIXED) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")


def read_layers(tech_lef):
    """Return each routing layer's preferred direction and track pitch in um."""
    layers = {}
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words and words[0] == "DIRECTION":
                layers.setdefault(name, {})["direction"] = words[1]
            elif name and words and words[0] == "PITCH":
                layers.setdefault(name, {})["pitch"] = float(words[1])
            elif name and words and words[0] == "END" and words[1:2] == [name]:
                name = None
    return layers


def clipped_length(x0, y0, x1, y1, box):
    """Length of an axis-parallel segment inside a box."""
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if not left <= x0 <= right:
        return 0.0
    return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"column_usage: FAIL, no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=["M5", "M6", "M7"])
    args = parser.parse_args()

    # columns from the placed macros
    print(f"column_usage: reading {args.def_file}", flush=True)
    macros = layout.read_lef(args.lef)
    design = layout.read_def(args.def_file)
    columns = region_report.columns_of(design, macros)
    if len(columns) != 4:
        print(f"column_usage: FAIL, expected 4 macro columns, found {len(columns)}")
        return 1
    bottom = layout.core_box(design)[1]
    boxes = [(left, bottom, right, top) for left, right, top in columns]
    layers = read_layers(args.tech_lef)
    scale = 1.0 / design.dbu
    with open(args.def_file) as handle:
        text = handle.read()

    # Sum signal wire length over each column by layer.
    signal = collections.Counter()
    segments = 0
    for match in SEGMENT.finditer(section(text, "NETS")):
        layer = match.group(1)
        if layer not in args.layers:
            continue
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        segments += 1
        for index, box in enumerate(boxes):
            signal[index, layer] += clipped_length(x0 * scale, y0 * scale, x1 * scale, y1 * scale, box)
    if segments == 0:
        print("column_usage: FAIL, the DEF holds no routed segment on " + " ".join(args.layers))
        return 1

    # Take the supply straps' width out of the tracks.
    straps = collections.Counter()
    for match in STRAP.finditer(section(text, "SPECIALNETS")):
        layer = match.group(1)
        if layer not in args.layers:
            continue
        width = int(match.group(2)) * scale
        x0, y0 = int(match.group(3)), int(match.group(4))
        x1 = x0 if match.group(5) == "*" else int(match.group(5))
        y1 = y0 if match.group(6) == "*" else int(match.group(6))
        for index, box in enumerate(boxes):
            straps[index, layer] += width * clipped_length(x0 * scale, y0 * scale, x1 * scale, y1 * scale, box)

    # Print use by column and layer against the tracks left beside the straps.
    print("column  box (um)                          layer  direction   tracks um  straps  signal um  of tracks  of free tracks")
    worst = (0.0, 0, "")
    for index, box in enumerate(boxes):
        area = (box[2] - box[0]) * (box[3] - box[1])
        for layer in args.layers:
            pitch = layers[layer]["pitch"]
            strap_share = straps[index, layer] / area
            free = area / pitch * (1.0 - strap_share)
            use = 100.0 * signal[index, layer] / free
            worst = max(worst, (use, index + 1, layer))
            print(f"{index + 1:6d}  ({box[0]:6.1f} {box[1]:6.1f} {box[2]:6.1f} {box[3]:6.1f})  {layer:5s}  "
                  f"{layers[layer]['direction'].lower():10s}  {area / pitch:9.0f}  {100 * strap_share:5.1f}%  "
                  f"{signal[index, layer]:9.0f}  {100.0 * signal[index, layer] * pitch / area:8.1f}%  {use:13.1f}%")
    print(f"column_usage: highest use {worst[0]:.1f}% of the free tracks, column {worst[1]} on {worst[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
