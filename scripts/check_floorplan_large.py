#!/usr/bin/env python3
"""Floorplan and scan check of the placed cls_pipe_large"""

import json
import re
import sys

from check_floorplan import ROW_LEAST, Design, check_layout, check_utilization, lef_sizes, partition_arguments, read_config

LEVEL_SRAM = "fakeram_256x128"
TABLE_SRAM = "fakeram_256x64"
LEVEL = re.compile(r"^u_pipe\.level\[(\d+)\]\.u_level\.u_sram_([ab])\.u_macro$")
TABLE = re.compile(r"^u_pipe\.u_(range|exact)_table\.u_macro$")
# Widest reserved band, the plan's third of the M6 tracks in four bands
BAND_MOST = 16.7
BANDS_PER_ROW = 2
ORIENT = {"N": "R0", "FN": "MY"}


def main():
    args = partition_arguments("Hold the placed cls_pipe_large to its floorplan and scan targets.").parse_args()

    failures = []

    def check(ok, message):
        print(("  ok    " if ok else "  FAIL  ") + message)
        if not ok:
            failures.append(message)

    config = read_config(args.config)
    sizes = lef_sizes(args.lef)
    design = Design(args.design, sizes, macros=(LEVEL_SRAM, TABLE_SRAM))
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "nan"))
    print(f"check floorplan: {args.design}, die {width:.2f} x {height:.2f} um")

    # Outline against the configuration and the first synthesis
    print("outline and utilization")
    check(abs(width / height - 1.5) < 0.01, f"outline {width / height:.3f}:1, 3:2 wide east to west")
    outline = [float(v) for v in config.get("DIE_AREA", "").split()] or [0, 0, 0, 0]
    check([x0, y0, x1, y1] == outline, f"outline {width:.3f} x {height:.3f} um, DIE_AREA {' '.join(f'{v:g}' for v in outline)}")
    check_utilization(design, sizes, args.netlist, check)

    # Level SRAMs in facing pairs, tables facing the strip
    print("macros")
    levels = [m for m in design.macros if m["master"] == LEVEL_SRAM]
    tables = [m for m in design.macros if m["master"] == TABLE_SRAM]
    check(len(levels) == 20 and len(tables) == 2,
          f"{len(levels)} {LEVEL_SRAM} and {len(tables)} {TABLE_SRAM}, 20 and 2 planned")
    orients = {m["orient"] for m in design.macros}
    check(orients <= {"N", "FN"}, f"SRAM orientations {sorted(orients)} (R0 is N, MY is FN)")
    for macro in design.macros:
        mx0, my0, mx1, my1 = macro["box"]
        if not (x0 - 1e-6 <= mx0 and mx1 <= x1 + 1e-6 and y0 - 1e-6 <= my0 and my1 <= y1 + 1e-6):
            check(False, f"{macro['name']} lies outside the die")

    slots = {}
    for macro in levels:
        match = LEVEL.match(macro["name"])
        if not match:
            check(False, f"{macro['name']} is a level SRAM of no level")
            continue
        level, bank = int(match.group(1)), match.group(2)
        wanted = "FN" if bank == "a" else "N"
        check(macro["orient"] == wanted, f"{macro['name']} is {ORIENT.get(macro['orient'], macro['orient'])}, "
              f"SRAM {bank.upper()} planned {'MY west' if bank == 'a' else 'R0 east'} of its channel")
        slots.setdefault(level, {})[bank] = macro
    for level in range(10):
        pair = slots.get(level, {})
        if set(pair) != {"a", "b"}:
            check(False, f"level {level} has SRAMs {sorted(pair)}, a and b planned")
            continue
        west, east = pair["a"], pair["b"]
        gap = east["box"][0] - west["box"][2]
        check(abs(west["box"][1] - east["box"][1]) < 1e-6 and gap >= ROW_LEAST + 2 * halo_x,
              f"level {level}: SRAM A (MY) faces SRAM B (R0) across {gap:.2f} um at y {west['box'][1]:.3f}")

    # Walk east along the north row and back west along the south row
    if len(slots) == 10 and all(len(pair) == 2 for pair in slots.values()):
        north = [slots[level]["a"] for level in range(5)]
        south = [slots[level]["a"] for level in range(5, 10)]
        rows_ok = (len({m["box"][1] for m in north}) == 1 and len({m["box"][1] for m in south}) == 1
                   and north[0]["box"][1] > south[0]["box"][1])
        east_ok = all(a["box"][0] < b["box"][0] for a, b in zip(north, north[1:]))
        west_ok = all(a["box"][0] > b["box"][0] for a, b in zip(south, south[1:]))
        check(rows_ok and east_ok and west_ok,
              "levels 0 to 4 run east along the north row and levels 5 to 9 back west along the south row")
        check(abs(slots[9]["a"]["box"][0] - slots[0]["a"]["box"][0]) < 1e-6,
              "level 9 ends in the column of level 0, next to the spine strip")

    first_column = min((m["box"][0] for m in levels), default=x1)
    for macro in tables:
        match = TABLE.match(macro["name"])
        strip = macro["box"][0] - x0
        check(bool(match) and macro["orient"] == "N" and macro["box"][2] <= first_column + 1e-6
              and strip >= ROW_LEAST + halo_x,
              f"{macro['name']} ({ORIENT.get(macro['orient'], macro['orient'])}) faces the pin edge across a strip of {strip:.2f} um, west of the level SRAMs")

    # Reserved bands, two over each SRAM row
    print("M6 bands")
    bands = sorted((b[1], b[3]) for layer, b in design.blockages
                   if layer == "M6" and b[0] <= x0 and b[2] >= x1)
    widest = max((high - low for low, high in bands), default=0.0)
    check(len(bands) >= 4, f"{len(bands)} full-width M6 bands, at least 4 planned")
    check(0 < widest <= BAND_MOST, f"widest band {widest:.3f} um, at most {BAND_MOST:g}")
    rows = sorted({m["box"][1] for m in levels})
    for row in rows:
        top = row + max(m["box"][3] - m["box"][1] for m in levels if m["box"][1] == row)
        over = [band for band in bands if row <= band[0] and band[1] <= top]
        check(len(over) == BANDS_PER_ROW, f"{len(over)} bands over the SRAM row at {row:.3f} to {top:.3f} um, "
              f"{BANDS_PER_ROW} planned")

    check_layout(design, config, args.chains, args.lef, check)

    # Balanced chains, as the scan plan asks
    with open(args.chains) as handle:
        lengths = [chain["length"] for chain in json.load(handle)["chains"]]
    check(bool(lengths) and max(lengths) - min(lengths) <= 1,
          f"chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops, balanced")

    if failures:
        print(f"check floorplan: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check floorplan: PASS")


if __name__ == "__main__":
    main()
