#!/usr/bin/env python3
"""Pin metal of the partition's GDS"""

import argparse
import sys

import klayout.db as db

# Metal layers of the ASAP7 layer map, M1 to M9
METALS = [19, 20, 30, 40, 50, 60, 70, 80, 90]


def main():
    parser = argparse.ArgumentParser(description="Draw each pin shape of the top cell as metal too.")
    parser.add_argument("source", help="GDS from the flow's merge")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--metal-datatype", type=int, default=0)
    args = parser.parse_args()

    # The merge writes port shapes on the pin datatype alone. KLayout's deck and
    # the top's router read only the drawing datatype, so a wire that ends on a
    # port would stop short of metal there.
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    copied = 0
    for number in METALS:
        pins = layout.find_layer(number, args.pin_datatype)
        if pins is None:
            continue
        metal = layout.layer(number, args.metal_datatype)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(metal).insert(shape)
                copied += 1
    print(f"gds pins: {copied} pin shapes of {top.name} drawn on datatype {args.metal_datatype}")
    if copied == 0:
        sys.exit(f"gds pins: FAIL, {args.source} has no pin shape on datatype {args.pin_datatype}")
    layout.write(args.target)
    print(f"gds pins: wrote {args.target}")


if __name__ == "__main__":
    main()
