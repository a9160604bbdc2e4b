#!/usr/bin/env python3
"""Reserved M6 bands of a routed layout"""

import argparse
import os
import re
import sys

from check_floorplan import points, sections

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lef/asap7_tech_1x_201209.lef")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def lef_via_shapes(path, layer):
    """The rectangle of each via of the technology LEF on one layer, in microns."""
    shapes = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^VIA (\w+).*?^END \1", text, re.M | re.S):
        body = re.search(rf"LAYER {layer} ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", match.group(0))
        if body:
            shapes[match.group(1)] = [float(v) for v in body.groups()]
    return shapes


def def_via_shapes(parts, dbu, layer):
    """The M6 extent of each via that the DEF defines, in microns."""
    shapes = {}
    for words in parts.get("VIAS", []):
        name = words[1]
        text = " ".join(words)
        for rect in re.finditer(rf"\+ RECT {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            box = [int(v) / dbu for v in rect.groups()]
            old = shapes.get(name, box)
            shapes[name] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
        if f"+ LAYERS M5 V5 {layer}" in text or f"+ LAYERS {layer} V6 M7" in text:
            shapes.setdefault(name, generated_via_shape(text, dbu, layer))
    return shapes


def generated_via_shape(text, dbu, layer):
    """The M6 extent of a generated via array, centred on its origin; None where it is offset."""
    numbers = {}
    for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
        match = re.search(rf"\+ {key}((?: -?\d+){{{count}}})", text)
        if not match:
            return None
        numbers[key] = [int(v) for v in match.group(1).split()]
    if "+ ORIGIN" in text or "+ OFFSET" in text:
        return None
    cut_x, cut_y = numbers["CUTSIZE"]
    space_x, space_y = numbers["CUTSPACING"]
    rows, columns = numbers["ROWCOL"]
    enclosure = numbers["ENCLOSURE"]
    side_x, side_y = enclosure[:2] if f"+ LAYERS {layer} " in text else enclosure[2:]
    half_x = (columns * cut_x + (columns - 1) * space_x + 2 * side_x) / 2 / dbu
    half_y = (rows * cut_y + (rows - 1) * space_y + 2 * side_y) / 2 / dbu
    return [-half_x, -half_y, half_x, half_y]


def route_shapes(words, dbu, widths, vias, layer):
    """M6 rectangles of one net's routing statements, in microns."""
    found = []
    text = " ".join(words)
    for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", text)[1:]:
        tokens = segment.split()
        if not tokens:
            continue
        wire_layer = tokens[0]
        width = widths.get(wire_layer, 0.0)
        if len(tokens) > 1 and tokens[1].isdigit():
            width = int(tokens[1]) / dbu
        coordinates = []
        last = (0, 0)
        for match in POINT.finditer(segment):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = (x, y)
            coordinates.append((x / dbu, y / dbu))
        if wire_layer == layer:
            half = width / 2
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                found.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", segment)
            if rect and coordinates:
                x, y = coordinates[-1]
                dx0, dy0, dx1, dy1 = (int(v) / dbu for v in rect.groups())
                found.append((x + dx0, y + dy0, x + dx1, y + dy1))
        names = [t for t in segment.replace("(", " ( ").replace(")", " ) ").split() if t in vias]
        if names and coordinates:
            x, y = coordinates[-1]
            for name in names:
                box = vias[name]
                if box is None:
                    found.append((x - 0.5, y - 0.5, x + 0.5, y + 0.5))
                else:
                    found.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold the routed layout's M6 metal out of the reserved bands.")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--bands", required=True, help="placed DEF, whose full-width M6 blockages mark the bands")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF, for the vias' M6 shapes")
    args = parser.parse_args()

    with open(args.bands) as handle:
        placed = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", placed).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", placed).groups()]
    bands = []
    for words in sections(placed).get("BLOCKAGES", []):
        if "LAYER" in words and words[words.index("LAYER") + 1] == "M6" and "RECT" in words:
            corners, _ = points(words, words.index("RECT") + 1)
            x0, y0, x1, y1 = (c / dbu for corner in corners for c in corner)
            if x0 <= die[0] and x1 >= die[2]:
                bands.append((y0, y1))
    bands.sort()
    print(f"check bands: {len(bands)} reserved M6 bands in {args.bands}")
    if not bands:
        sys.exit("check bands: FAIL, no full-width M6 blockage marks a band")

    with open(args.design) as handle:
        text = handle.read()
    routed_dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    parts = sections(text)
    for needed in ("NETS", "SPECIALNETS", "PINS"):
        if needed not in parts:
            sys.exit(f"check bands: FAIL, {args.design} has no {needed} section")
    vias = lef_via_shapes(args.lef, "M6")
    vias.update(def_via_shapes(parts, routed_dbu, "M6"))
    widths = {"M6": 0.032}

    shapes = []
    for kind in ("NETS", "SPECIALNETS"):
        for words in parts[kind]:
            net = words[1]
            for box in route_shapes(words, routed_dbu, widths, vias, "M6"):
                shapes.append((kind, net, box))
    for words in parts["PINS"]:
        text_pin = " ".join(words)
        at = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text_pin)
        for rect in re.finditer(r"LAYER M6 (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text_pin):
            if at:
                px, py = (int(v) / routed_dbu for v in at.groups())
                dx0, dy0, dx1, dy1 = (int(v) / routed_dbu for v in rect.groups())
                shapes.append(("PINS", words[1], (px + dx0, py + dy0, px + dx1, py + dy1)))
    print(f"check bands: {len(shapes)} M6 shapes of wires, vias and pins in {args.design}")
    if not shapes:
        sys.exit("check bands: FAIL, no M6 shape was read")

    faults = []
    for kind, net, (x0, y0, x1, y1) in shapes:
        for low, high in bands:
            if y1 > low and y0 < high:
                faults.append(f"{kind} {net} M6 ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) in band {low:.3f} {high:.3f}")
    for low, high in bands:
        print(f"check bands: band {low:.3f} to {high:.3f} um")
    if faults:
        for fault in faults[:20]:
            print("check bands: " + fault)
        sys.exit(f"check bands: FAIL, {len(faults)} M6 shapes lie in a reserved band")
    print("check bands: PASS, no signal or supply metal on M6 in a reserved band")


if __name__ == "__main__":
    main()
