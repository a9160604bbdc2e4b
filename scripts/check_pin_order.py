#!/usr/bin/env python3
"""Pin order of the partition's spine edge against the bus plan"""

import argparse
import re
import sys

from check_views import ViewError, read_lef, read_text, signal_pins

SECTION = "Pin order of the spine edge"
COLUMNS = ["Pins", "Count", "Layer", "First y (um)", "Last y (um)", "Least pitch on a layer (um)"]
TOLERANCE = 0.0005


def say(message):
    print(f"check pin order: {message}", flush=True)


def read_table(path):
    """Rows of the pin order table, and the pin count that the text before it gives."""
    text = read_text(path)
    start = text.find(f"\n{SECTION}\n")
    if start < 0:
        raise ViewError(f"{path}: no section '{SECTION}'")
    section = text[start + len(SECTION) + 2:]
    following = re.search(r"\n\S[^\n]*\n[-=~^]{4,}\n", section)
    if following:
        section = section[:following.start()]
    total = re.search(r"The edge holds (\d+) signal pins", section.replace("\n", " "))
    rows = []
    for block in re.split(r"\n   \* - ", section)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ?", "\n     - " + block.strip("\n"))[1:]]
        rows.append(cells)
    if not rows or rows[0] != COLUMNS:
        raise ViewError(f"{path}: the table of '{SECTION}' does not have the columns {COLUMNS}")
    if not total:
        raise ViewError(f"{path}: the section gives no pin count")
    return rows[1:], int(total.group(1))


def expand(cell):
    """The pin names of one table row, in edge order."""
    match = re.fullmatch(r"``([^`\[]+)(?:\[(\d+)(?::(\d+))?\])?``", cell)
    if not match:
        raise ViewError(f"cannot read the pin range '{cell}'")
    base, first, last = match.groups()
    if first is None:
        return [base]
    if last is None:
        return [f"{base}[{first}]"]
    step = 1 if int(last) >= int(first) else -1
    return [f"{base}[{bit}]" for bit in range(int(first), int(last) + step, step)]


def number(cell, what):
    try:
        return float(cell)
    except ValueError:
        raise ViewError(f"cannot read the {what} '{cell}'")


def main():
    parser = argparse.ArgumentParser(description="Compare the bus plan's pin order with the partition abstract.")
    parser.add_argument("--doc", required=True, help="bus plan document")
    parser.add_argument("--lef", required=True, help="handed-over partition abstract")
    args = parser.parse_args()

    try:
        rows, total = read_table(args.doc)
        macro = read_lef(args.lef)
        planned = []
        for row in rows:
            if len(row) != len(COLUMNS):
                raise ViewError(f"{args.doc}: the row {row} has {len(row)} cells")
            planned.append((expand(row[0]), row))
    except ViewError as error:
        say(f"FAIL, {error}")
        sys.exit(1)

    faults = []
    edge = []
    for name, pin in signal_pins(macro).items():
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        if abs(box[0]) > TOLERANCE:
            faults.append(f"pin {name} is not on the x = 0 edge (x = {box[0]:.3f})")
            continue
        edge.append(((box[1] + box[3]) / 2, name, layer))
    edge.sort(key=lambda entry: -entry[0])
    names = [name for _, name, _ in edge]
    expected = [name for pins, _ in planned for name in pins]
    say(f"{len(edge)} pins on the edge of {macro['name']} in {args.lef}, {len(expected)} in {len(planned)} rows "
        f"of {args.doc}")
    if total != len(edge):
        faults.append(f"the document gives {total} signal pins on the edge, the abstract has {len(edge)}")

    # Compare the order pin by pin
    for index, (found, wanted) in enumerate(zip(names, expected)):
        if found != wanted:
            faults.append(f"edge position {index} (y = {edge[index][0]:.3f}) holds {found}, the table {wanted}")
    if len(names) != len(expected):
        faults.append(f"the abstract has {len(names)} edge pins, the table {len(expected)}")

    # Compare each row's count, layers and coordinates
    by_name = {name: (y, layer) for y, name, layer in edge}
    for pins, (cell, count, layer_text, first_y, last_y, pitch_text) in planned:
        if number(count, "count") != len(pins):
            faults.append(f"{cell}: count {count} for {len(pins)} pins")
        if any(name not in by_name for name in pins):
            continue
        ys = [by_name[name][0] for name in pins]
        layers = [by_name[name][1] for name in pins]
        alternating = re.fullmatch(r"(\S+) and (\S+) alternating", layer_text)
        if alternating:
            if set(layers) != set(alternating.groups()) or any(a == b for a, b in zip(layers, layers[1:])):
                faults.append(f"{cell}: layers {' '.join(layers)}, not {layer_text}")
        elif set(layers) != {layer_text}:
            faults.append(f"{cell}: layers {' '.join(sorted(set(layers)))}, not {layer_text}")
        for what, cell_text, value in (("first y", first_y, ys[0]), ("last y", last_y, ys[-1])):
            if abs(number(cell_text, what) - value) > TOLERANCE:
                faults.append(f"{cell}: {what} {value:.3f} in the abstract, {cell_text} in the table")
        pitch = None
        for layer in sorted(set(layers)):
            same = [y for y, pin_layer in zip(ys, layers) if pin_layer == layer]
            steps = [a - b for a, b in zip(same, same[1:])]
            if steps:
                pitch = min(steps) if pitch is None else min(pitch, min(steps))
        if (pitch is None) != (pitch_text == "") or (pitch is not None and
                                                   abs(number(pitch_text, "pitch") - pitch) > TOLERANCE):
            faults.append(f"{cell}: least pitch {'none' if pitch is None else f'{pitch:.3f}'} in the abstract, "
                          f"'{pitch_text}' in the table")

    for fault in faults[:20]:
        say(fault)
    if len(faults) > 20:
        say(f"and {len(faults) - 20} more")
    if faults:
        say(f"FAIL, {len(faults)} differences between {args.doc} and {args.lef}")
        sys.exit(1)
    say(f"PASS, {len(edge)} pins in the order, layers and places of the table")


if __name__ == "__main__":
    main()
