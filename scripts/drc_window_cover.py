#!/usr/bin/env python3
"""How much of an ECO's rerouted wire lies in the windows that DRC draws judged.

The sign-off DRC check judges a sample of windows of a layout and leaves each
window's clip as a GDS file (window*.gds) in the check's folder.  This script
finds the nets whose wiring differs between two DEF files (the ECO's start and
its result) and the wire segments of the result that the start does not have, takes each window as the box of the clip's active shapes
(layer 1/0), and gives, for every changed net and for each draw, the length of
that new wire which lies inside a window.  Window boxes are estimates:
a cell that touches a window's edge is kept whole in its clip, so the box can be
up to a cell wider than the window.

Usage:
    drc_window_cover.py START.def FINAL.def DRAW_DIR [DRAW_DIR ...]

Each DRAW_DIR is a DRC check folder, or a run folder holding drc/.  The script
fails on a missing file, a folder without windows, a window without active
shapes, a wiring statement it can't read, or when no net changed.
"""

import glob
import os
import re
import sys

ACTIVE = (1, 0)


class Unreadable(Exception):
    pass


def read_nets(path):
    """Return {net: [statement text]} of the NETS section's wiring."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    nets = {}
    units = None
    in_nets = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if not in_nets:
                if re.match(r"NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                text = [stripped]
                nets[current] = text
            elif current is None:
                raise Unreadable(f"{path}: wiring before any net: {stripped[:60]}")
            else:
                text.append(stripped)
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    if in_nets or not nets:
        raise Unreadable(f"{path}: no complete NETS section")
    return units, nets


def segments(name, lines, units):
    """Routed segments of one net as (layer, x1, y1, x2, y2) in um."""
    body = " ".join(lines)
    if "+ ROUTED" not in body:
        return []
    wiring = body.split("+ ROUTED", 1)[1]
    for end in (" + USE", " + SOURCE", " + WEIGHT", " + PROPERTY"):
        if end in wiring:
            raise Unreadable(f"{name}: wiring followed by '{end.strip()}', not read")
    wiring = wiring.rstrip().rstrip(";")
    result = []
    for statement in wiring.split(" NEW "):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            raise Unreadable(f"{name}: empty wiring statement")
        layer = tokens[0]
        position = 1
        if position < len(tokens) and tokens[position] == "TAPER":
            position += 1
        if position + 1 < len(tokens) and tokens[position] == "TAPERRULE":
            position += 2
        previous = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) not in (2, 3):
                    raise Unreadable(f"{name}: point '{' '.join(values)}' not read")
                if previous is None and "*" in values[:2]:
                    raise Unreadable(f"{name}: first point has '*'")
                try:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                except ValueError as error:
                    raise Unreadable(f"{name}: point '{' '.join(values)}' not read") from error
                if previous is not None:
                    result.append((layer, previous[0] / units, previous[1] / units, x / units, y / units))
                previous = (x, y)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                if close - position != 6:
                    raise Unreadable(f"{name}: RECT not read")
                position = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", position + 1)
                position = close + 1
                previous = None
            elif re.match(r"^[A-Za-z_][\w\[\]/.$-]*$", token):
                position += 1  # a via at the last point
            else:
                raise Unreadable(f"{name}: token '{token}' not read")
        if previous is None and layer not in ("",):
            raise Unreadable(f"{name}: statement without a point: {statement[:60]}")
    return result


def windows(folder):
    import klayout.db as db

    drc = os.path.join(folder, "drc")
    if os.path.isdir(drc):
        folder = drc
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise Unreadable(f"{folder}: no window*.gds")
    boxes = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(*ACTIVE)
        if index is None:
            raise Unreadable(f"{path}: no layer {ACTIVE[0]}/{ACTIVE[1]}")
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
        if region.is_empty():
            raise Unreadable(f"{path}: no active shapes")
        box = region.bbox().to_dtype(layout.dbu)
        boxes.append((box.left, box.bottom, box.right, box.top))
    return boxes


def inside(length_segment, box):
    """Length of an axis-parallel segment inside a box."""
    _, x1, y1, x2, y2 = length_segment
    left, bottom, right, top = box
    if x1 == x2:
        if not left <= x1 <= right:
            return 0.0
        low, high = sorted((y1, y2))
        return max(0.0, min(high, top) - max(low, bottom))
    if y1 == y2:
        if not bottom <= y1 <= top:
            return 0.0
        low, high = sorted((x1, x2))
        return max(0.0, min(high, right) - max(low, left))
    raise Unreadable(f"diagonal segment {length_segment}")


def covered(segment, boxes):
    """Length of a segment inside the union of boxes, on a 1 nm grid of cuts."""
    _, x1, y1, x2, y2 = segment
    vertical = x1 == x2
    low, high = sorted((y1, y2) if vertical else (x1, x2))
    spans = []
    for box in boxes:
        part = inside(segment, box)
        if part > 0:
            left, bottom, right, top = box
            spans.append((max(low, bottom if vertical else left), min(high, top if vertical else right)))
    spans.sort()
    total = 0.0
    end = None
    for start, stop in spans:
        if end is None or start > end:
            total += stop - start
            end = stop
        elif stop > end:
            total += stop - end
            end = stop
    return total


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    start_def, final_def, draws = argv[1], argv[2], argv[3:]
    try:
        _, start = read_nets(start_def)
        units, final = read_nets(final_def)
        changed = sorted(net for net in final if final[net] != start.get(net))
        gone = sorted(net for net in start if net not in final)
        if not changed:
            raise Unreadable("no net differs between the two DEF files")
        wires = {}
        for net in changed:
            old = set(segments(net, start.get(net, []), units))
            wires[net] = [s for s in segments(net, final[net], units) if s not in old]
        draw_boxes = [(draw, windows(draw)) for draw in draws]
    except Unreadable as error:
        print(f"drc_window_cover: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"changed nets: {len(changed)} ({len(gone)} removed)")
    header = "net\tnew_wire_um\t" + "\t".join(os.path.basename(os.path.normpath(d)) for d, _ in draw_boxes) + "\tall"
    print(header)
    totals = [0.0] * (len(draw_boxes) + 2)
    nets_touched = [0] * (len(draw_boxes) + 1)
    every = [box for _, boxes in draw_boxes for box in boxes]
    for net in changed:
        wire = sum(abs(s[3] - s[1]) + abs(s[4] - s[2]) for s in wires[net])
        parts = [sum(covered(s, boxes) for s in wires[net]) for _, boxes in draw_boxes]
        parts.append(sum(covered(s, every) for s in wires[net]))
        totals[0] += wire
        for index, part in enumerate(parts):
            totals[index + 1] += part
            if part > 0:
                nets_touched[index] += 1
        print(f"{net}\t{wire:.2f}\t" + "\t".join(f"{p:.2f}" for p in parts))
    print("total\t" + "\t".join(f"{t:.2f}" for t in totals[: len(draw_boxes) + 2]))
    print("nets with wire in a window\t\t" + "\t".join(str(n) for n in nets_touched))
    for draw, boxes in draw_boxes:
        print(f"windows\t{os.path.basename(os.path.normpath(draw))}\t{len(boxes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
