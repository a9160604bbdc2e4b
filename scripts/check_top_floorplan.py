#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

from check_floorplan import lef_pins, read_spares, report_spares

CHANNEL_MAX = 10.0
CHAIN_MAX = 500
NORTH_PREFIXES = ("g_port", "u_decoder.", "u_reset_sync.", "north_reset_n")
STATION = re.compile(r"^g_row\\\[(\d)\\\]\.u_station\.")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_bands(lef, height):
    """Return the M6 stretches that the abstract leaves free of pins and obstructions"""
    used = []
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer == "M6":
                used.append((float(words[2]), float(words[4])))
    bands = []
    free_from = 0.0
    for low, high in sorted(used):
        if low > free_from:
            bands.append((free_from, low))
        free_from = max(free_from, high)
    if free_from < height:
        bands.append((free_from, height))
    return bands


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": [], "pins": {}, "blockages": [], "special": []}
    section = None
    pin = None
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                design["components"].append((words[1], words[2], int(match.group(2)) / scale,
                                             int(match.group(3)) / scale, match.group(4)))
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
                design["pins"][pin] = {}
            match = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                design["pins"][pin]["layer"] = match.group(1)
                design["pins"][pin]["rect"] = [int(value) / scale for value in match.groups()[1:]]
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                design["pins"][pin]["at"] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
        elif section == "BLOCKAGES":
            match = re.search(r"- LAYER (\w+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                design["blockages"].append((match.group(1), [int(value) / scale for value in match.groups()[1:]]))
        elif section == "SPECIALNETS":
            match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
            if match:
                layer, width = match.group(1), int(match.group(2)) / scale
                x0, y0 = int(match.group(3)) / scale, int(match.group(4)) / scale
                x1 = x0 if match.group(5) == "*" else int(match.group(5)) / scale
                y1 = y0 if match.group(6) == "*" else int(match.group(6)) / scale
                half = width / 2
                design["special"].append((layer, [min(x0, x1) - half, min(y0, y1) - half,
                                                  max(x0, x1) + half, max(y0, y1) + half]))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_scan_enable_tree(path):
    """Follow scan_en through buffers; return the pins it reaches and each net's fanout"""
    loads = {}
    buffers = {}
    with open(path) as handle:
        text = handle.read()
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "GCLK", "L", "H"):
                loads.setdefault(net, []).append((master, pin))
        if master.startswith("BUF") and "Y" in pins:
            buffers.setdefault(pins["A"], []).append(pins["Y"])
    reached = []
    fanouts = []
    depth = 0
    front = ["scan_en"]
    while front:
        following = []
        for net in front:
            fanouts.append(len(loads.get(net, [])))
            reached += [load for load in loads.get(net, []) if not load[0].startswith("BUF")]
            following += buffers.get(net, [])
        depth += bool(following)
        front = following
    return reached, fanouts, depth


def main():
    parser = argparse.ArgumentParser(description="Check the placed top against its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of ermera_cls")
    parser.add_argument("--partition-lef", required=True, help="abstract of the partition")
    parser.add_argument("--partition", default="cls_pipe", help="module of the partition (default cls_pipe)")
    parser.add_argument("--config", required=True, help="layout settings of ermera_cls")
    parser.add_argument("--chains", required=True, help="scan chain record of the top's own chains")
    parser.add_argument("--netlist", required=True, help="placed netlist of ermera_cls")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    failures = []

    def check(ok, message):
        print(f"check_top_floorplan: {'ok  ' if ok else 'FAIL'} {message}")
        if not ok:
            failures.append(message)

    sizes = read_lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")) + [args.partition_lef])
    if args.partition not in sizes:
        sys.exit(f"check_top_floorplan: FAIL no size of {args.partition} in {args.partition_lef}")
    width, height = sizes[args.partition]
    bands = read_bands(args.partition_lef, height)
    config = read_config(args.config)
    design = read_def(args.def_file)
    die = design["die"]
    die_width, die_height = die[2], die[3]
    centre = die_width / 2

    # Partitions, their orientation and rows
    partitions = {name: (x, y, orient) for name, master, x, y, orient in design["components"]
                  if master == args.partition}
    check(sorted(partitions) == [f"u_pipe{index}" for index in range(8)],
          f"eight partitions u_pipe0 to u_pipe7 placed ({len(partitions)} found)")
    rows = []
    for row in range(4):
        west = partitions.get(f"u_pipe{2 * row}")
        east = partitions.get(f"u_pipe{2 * row + 1}")
        if not west or not east:
            continue
        check(west[2] == "FN" and abs(west[0]) < 0.001,
              f"u_pipe{2 * row} MY on the west edge (at {west[0]:.3f}, {west[2]})")
        check(east[2] == "N" and die_width - (east[0] + width) < 0.054,
              f"u_pipe{2 * row + 1} R0 on the east edge (right edge {east[0] + width:.3f} of {die_width:.3f}, {east[2]})")
        check(abs(west[1] - east[1]) < 0.001, f"row {row} copies level ({west[1]:.3f}, {east[1]:.3f})")
        rows.append(west[1])
    check(rows == sorted(rows, reverse=True) and len(rows) == 4, "rows 0 to 3 run from north to south")
    if len(rows) != 4:
        sys.exit(f"check_top_floorplan: {len(failures)} failures")
    spine = (width, die_width - width)
    north_y = rows[0] + height
    print(f"check_top_floorplan: die {die_width:.3f} x {die_height:.3f}, spine {spine[1] - spine[0]:.3f} um, "
          f"north zone {die_height - north_y:.3f} um")

    # Channels between stacked partitions
    channels = []
    for row in range(3):
        bottom = rows[row + 1] + height
        top = rows[row]
        check(0.0 < top - bottom <= CHANNEL_MAX,
              f"channel below row {row} is {top - bottom:.3f} um, at most {CHANNEL_MAX}")
        channels += [(0.0, bottom, spine[0], top), (spine[1], bottom, die_width, top)]

    # Where the top's cells stand
    in_channel = []
    misplaced = []
    stations_astray = []
    north_astray = []
    cell_area = 0.0
    for name, master, x, y, orient in design["components"]:
        if master == args.partition:
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        box = (x, y, x + cell_width, y + cell_height)
        if not master.startswith("TAPCELL"):
            cell_area += cell_width * cell_height
        if any(overlaps(box, channel) for channel in channels):
            in_channel.append(name)
        in_spine = spine[0] <= x and box[2] <= spine[1]
        if not (in_spine or y >= north_y):
            misplaced.append(name)
        match = STATION.match(name)
        if match:
            row = int(match.group(1))
            if not (in_spine and rows[row] <= y and box[3] <= rows[row] + height):
                stations_astray.append(name)
        elif name.startswith(NORTH_PREFIXES) and y < north_y:
            north_astray.append(name)
    check(not in_channel, f"no cell in a channel ({len(in_channel)} found{': ' + in_channel[0] if in_channel else ''})")
    check(not misplaced, f"every cell in the north zone or the spine ({len(misplaced)} outside)")
    check(not stations_astray, f"every station in the spine beside its row ({len(stations_astray)} astray)")
    check(not north_astray, f"every north-zone register in the north zone ({len(north_astray)} astray)")
    free_area = die_width * (die_height - north_y) + (spine[1] - spine[0]) * north_y
    print(f"check_top_floorplan: cells take {100 * cell_area / free_area:.1f}% of the north zone and spine")

    # Pins on the north edge, in the order of the partitions
    off_edge = [name for name, pin in design["pins"].items()
                if "at" in pin and "rect" in pin and abs(pin["at"][1] + pin["rect"][3] - die_height) > 0.001
                and name not in ("VDD", "VSS")]
    signal_pins = [name for name in design["pins"] if name not in ("VDD", "VSS")]
    check(not off_edge, f"all {len(signal_pins)} signal pins on the north edge ({len(off_edge)} elsewhere)")
    clk = design["pins"].get("clk", {}).get("at", (0.0, 0.0))
    check(abs(clk[0] - centre) <= 1.0, f"clk at the centre of the north edge ({clk[0]:.3f} for {centre:.3f})")
    wrong_side = []
    for name, pin in design["pins"].items():
        match = re.match(r"^(?:key|res)(\d)_", name)
        if match and "at" in pin:
            west = int(match.group(1)) % 2 == 0
            if west != (pin["at"][0] < centre):
                wrong_side.append(name)
    check(not wrong_side, f"key and result pins on their partitions' side ({len(wrong_side)} on the other)")

    # M6 reservation and layers
    m6_blockages = [rect for layer, rect in design["blockages"] if layer == "M6"]
    open_bands = []
    for y in rows:
        for low, high in bands:
            band = (0.0, y + low, die_width, y + high)
            if not any(rect[0] <= band[0] + 0.001 and rect[2] >= band[2] - 0.001 and
                       rect[1] <= band[1] + 0.001 and rect[3] >= band[3] - 0.001 for rect in m6_blockages):
                open_bands.append(f"{band[1]:.3f}-{band[3]:.3f}")
    band_tracks = sum(high - low for low, high in bands) / height
    print(f"check_top_floorplan: {len(bands)} M6 bands per partition, {100 * band_tracks:.1f}% of its height")
    check(len(bands) > 0 and band_tracks >= 1 / 3 - 0.005, "a third of M6 left free over each partition")
    check(not open_bands, f"every band blocked on M6 from the west edge to the east edge ({len(open_bands)} open)")
    band_boxes = [(0.0, y + low, die_width, y + high) for y in rows for low, high in bands]
    in_band = [rect for layer, rect in design["special"] if layer == "M6"
               and any(overlaps(rect, band) for band in band_boxes)]
    check(not in_band, f"no power metal of the top on M6 in a band ({len(in_band)} shapes)")
    check(config.get("MAX_ROUTING_LAYER") == "M7", f"signals route up to M7 ({config.get('MAX_ROUTING_LAYER')})")
    power_layers = sorted({layer for layer, rect in design["special"]})
    check("M8" in power_layers and "M9" in power_layers, f"power straps on M8 and M9 ({' '.join(power_layers)})")

    # Scan chains of the top's own flip-flops
    first = int(config.get("SCAN_FIRST_CHAIN", "0"))
    count = int(config.get("SCAN_CHAIN_COUNT", "0"))
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    indices = [chain["index"] for chain in chains]
    check(indices == list(range(first, first + count)) and count == 8,
          f"chains {indices[0] if indices else '-'} to {indices[-1] if indices else '-'} stitched, "
          f"{first} to {first + count - 1} planned")
    longest = max((chain["length"] for chain in chains), default=0)
    check(0 < longest <= CHAIN_MAX, f"longest chain {longest} flip-flops, at most {CHAIN_MAX}")
    check(all(chain["length"] == len(chain["flops"]) and chain["inverting"] == (chain["length"] % 2 == 1)
              for chain in chains), "every chain's length and polarity match its flip-flops")
    stitched = [name for chain in chains for name in chain["flops"]]
    flops = {name.replace("\\", "") for name, master, *_ in design["components"] if master.startswith("SDFH")}
    check(len(stitched) == len(set(stitched)) and set(stitched) == flops,
          f"{len(set(stitched))} stitched flip-flops, {len(flops)} scan flip-flops placed")
    no_tail = config.get("SCAN_NO_TAIL", "").split()
    bad_tails = [chain["flops"][-1] for chain in chains if chain["flops"] and
                 any(fnmatch.fnmatchcase(chain["flops"][-1], pattern) for pattern in no_tail)]
    check(bool(no_tail) and not bad_tails,
          f"no chain ends on a synchronizer's first stage ({', '.join(bad_tails) or 'none'})")

    # Spare cells
    spares, faults = read_spares(args.def_file, lef_pins([args.lef_dir]))
    logic = [name for name, master, *_ in design["components"]
             if master != args.partition and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)]
    report_spares(spares, faults, set(stitched), len(logic), check)

    # Buffer tree of scan_en
    reached, fanouts, depth = read_scan_enable_tree(args.netlist)
    scan_pins = sum(1 for master, pin in reached if master.startswith("SDFH") and pin == "SE")
    gate_pins = sum(1 for master, pin in reached if master.startswith("ICG") and pin == "SE")
    partition_pins = sum(1 for master, pin in reached if master == args.partition and pin == "scan_en")
    print(f"check_top_floorplan: scan_en tree of {len(fanouts) - 1} buffers, {depth} levels, "
          f"largest fanout {max(fanouts)}")
    check(fanouts[0] == 1 and depth > 0, f"scan_en port drives one buffer ({fanouts[0]} loads)")
    check(scan_pins == len(flops) and partition_pins == 8 and len(reached) == scan_pins + gate_pins + partition_pins,
          f"scan_en reaches {scan_pins} scan flip-flops, {gate_pins} clock gates and {partition_pins} partitions, "
          f"nothing else")

    print(f"check_top_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
