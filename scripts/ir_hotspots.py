#!/usr/bin/env python3
"""IR hot spots of the top in two sign-off runs"""

import argparse
import collections
import csv
import json
import math
import os
import re
import statistics
import sys

RAILS = ("VDD", "VSS")
WINDOWS_UM = (5.0, 10.0, 25.0, 50.0)
TILES_UM = (5.0, 25.0)
BACKGROUND_REACH_UM = 25.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ITEM = re.compile(r"^[\d.]+ % \(at most [\d.]+\), (?P<mv>[\d.]+) mV at (?P<where>\S+) ")

# Kinds of cell by instance name, first match wins
KINDS = (
    ("spare", re.compile(r"(^|\.)spare_")),
    ("clock", re.compile(r"^(clkbuf_|clkload|clk_)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length)\d+$")),
    ("flop", re.compile(r"\$_(S?DFF|DLATCH)")),
)
SHOWN = ("clock", "flop resized", "flop moved", "flop kept", "repair", "hold", "spare", "other")


class Unreadable(Exception):
    pass


def say(text):
    print(f"ir_hotspots: {text}", flush=True)


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return "other"


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def tcl_strings(text):
    return [token.replace("\\", "") for token in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_ir_script(path):
    """Supply voltage, instance powers and source boxes that one sign-off IR run used."""
    text = read_text(path)
    found = {}
    for key in ("volts", "watts", "sources"):
        match = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no ::so::{key} line")
        found[key] = match.group(1)
    try:
        volts = float(tcl_strings(found["volts"])[0])
        pairs = tcl_strings(found["watts"])
        if len(pairs) % 2 or not pairs:
            raise ValueError("odd or empty power list")
        watts = {name: float(value) for name, value in zip(pairs[::2], pairs[1::2])}
        boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found["sources"])
        if not boxes:
            raise ValueError("no source boxes")
        sources = [((int(x0) + int(x1)) / 2, (int(y0) + int(y1)) / 2) for _, x0, y0, x1, y1 in boxes]
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{path}: unparsed power or source list ({error})")
    return volts, watts, sources


def read_cells(path):
    rows = list(csv.reader(read_text(path).splitlines(), delimiter="\t"))
    if not rows or rows[0][:2] != ["instance", "cell"]:
        raise Unreadable(f"{path}: no instance and cell header")
    cells = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 6:
            raise Unreadable(f"{path}:{number}: unparsed row {row!r}")
        cells[row[0]] = row[1]
    return cells


def read_drops(path, volts, ground):
    """Drop at each instance's node in volts, and the node's place in um."""
    rows = list(csv.reader(read_text(path).splitlines()))
    if not rows or rows[0] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise Unreadable(f"{path}: not a voltage table")
    nodes = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            name, x, y, voltage = row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: unparsed row {row!r}")
        nodes[name] = (x, y, voltage if ground else volts - voltage)
    if not nodes:
        raise Unreadable(f"{path}: no nodes")
    return nodes


def read_reported(path):
    """The worst drop of each rail in mV and its instance, as the sign-off report gives them."""
    try:
        check = json.loads(read_text(path))["checks"]["ir"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Unreadable(f"{path}: no ir check")
    reported = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        match = ITEM.match(item.get("text", ""))
        if rail in RAILS:
            if not match:
                raise Unreadable(f"{path}: unparsed ir item {item.get('text')!r}")
            reported[rail] = (float(match.group("mv")), match.group("where"))
    if set(reported) != set(RAILS):
        raise Unreadable(f"{path}: ir items for {sorted(reported)}, not for both rails")
    return reported


def read_grid(path):
    """Units, supply nets, straps and via arrays of a DEF's special nets."""
    units = None
    vias = {}
    uses = {}
    straps = []
    arrays = []
    section = None
    net = None
    via = None
    shape = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    placed = re.compile(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)\s*$")
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "SPECIALNETS"):
                if words[1] == "SPECIALNETS":
                    break
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    vias[via] = {"cut": None, "cuts": 0}
                if "ROWCOL" in words:
                    at = words.index("ROWCOL")
                    vias[via]["cuts"] = int(words[at + 1]) * int(words[at + 2])
                if "LAYERS" in words:
                    vias[via]["cut"] = words[words.index("LAYERS") + 2]
                for layer in re.findall(r"\+ RECT (V\d+) ", line):
                    vias[via]["cut"] = layer
                    vias[via]["cuts"] += 1
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if "USE" in words:
                    uses[net] = words[words.index("USE") + 1]
                match = shape.search(line)
                if match:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps.append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
                    continue
                match = placed.search(line)
                if match:
                    layer, x, y, name = match.groups()
                    arrays.append((net, name, int(x), int(y)))
    if units is None or not straps:
        raise Unreadable(f"{path}: no UNITS line or no special-net straps")
    undefined = {name for _, name, _, _ in arrays} - set(vias)
    if undefined:
        raise Unreadable(f"{path}: via arrays of undefined vias, {sorted(undefined)[0]} first")
    for rail in RAILS:
        if uses.get(rail) not in ("POWER", "GROUND"):
            raise Unreadable(f"{path}: no special net {rail} of use POWER or GROUND")
    return {"units": units, "vias": vias, "uses": uses, "straps": straps, "arrays": arrays}


def read_run(folder, grid, block):
    """Power, cell and node of every instance of one sign-off run."""
    cells = read_cells(os.path.join(folder, "power", "instances.tsv"))
    reported = read_reported(os.path.join(folder, "report.json"))
    run = {"folder": folder, "cells": cells, "rails": {}, "watts": None}
    for rail in RAILS:
        volts, watts, sources = read_ir_script(os.path.join(folder, "ir", f"{rail}.tcl"))
        nodes = read_drops(os.path.join(folder, "ir", f"{rail}.voltage.csv"), volts,
                           grid["uses"][rail] == "GROUND")
        for what, names in (("nodes", nodes), ("powers", watts)):
            unknown = [name for name in names if name not in cells]
            if unknown:
                raise Unreadable(f"{folder}: {len(unknown)} {what} of {rail} name no instance, {unknown[0]} first")
        if run["watts"] is not None and run["watts"] != watts:
            raise Unreadable(f"{folder}: the power lists of the two rails differ")
        run["watts"] = watts
        run["rails"][rail] = {
            "volts": volts,
            "sources": [(x / grid["units"], y / grid["units"]) for x, y in sources],
            "nodes": nodes,
        }
    run["blocks"] = {name: run["watts"].get(name, 0.0) for name, cell in cells.items() if cell == block}
    if not run["blocks"]:
        raise Unreadable(f"{folder}: no instance of the block {block}")

    # Hold the nodes to the report's own worst drops
    for rail in RAILS:
        name, _, _, drop = worst_in(run, rail, None)
        mv, where = reported[rail]
        if abs(drop * 1e3 - mv) > 0.006:
            raise Unreadable(f"{folder}: worst {rail} node {drop * 1e3:.3f} mV, "
                             f"but the report gives {mv} mV at {where}")
    return run


def inside(point, area):
    return area is None or (area[0] <= point[0] <= area[1] and area[2] <= point[1] <= area[3])


def loads(run, rail, area):
    """Cells with power in an area, by their node on one rail."""
    found = {}
    for name, node in run["rails"][rail]["nodes"].items():
        if inside(node, area) and name not in run["blocks"] and not PHYSICAL.match(run["cells"][name]):
            found[name] = (kind_of(name), run["cells"][name], run["watts"].get(name, 0.0))
    return found


def worst_in(run, rail, area):
    best = None
    for name, (x, y, drop) in run["rails"][rail]["nodes"].items():
        if inside((x, y), area) and not PHYSICAL.match(run["cells"][name]) and (best is None or drop > best[3]):
            best = (name, x, y, drop)
    if best is None:
        raise Unreadable(f"no node of {rail} in {area}")
    return best


def band_of(grid, rail, x, y):
    """The M6 straps of a rail just below and above a point, among those that cross it."""
    scale = grid["units"]
    heights = sorted({y0 / scale for net, layer, _, x0, y0, x1, y1 in grid["straps"]
                      if net == rail and layer == "M6" and y0 == y1
                      and min(x0, x1) / scale <= x <= max(x0, x1) / scale})
    below = [height for height in heights if height <= y]
    above = [height for height in heights if height > y]
    if not below or not above:
        raise Unreadable(f"no M6 strap of {rail} on both sides of ({x:.3f}, {y:.3f})")
    return below[-1], above[0]


def profile(run, grid, rail, worst, band):
    """Drops at the band's edges and at the M5 straps on the worst node's rail."""
    _, x, y, _ = worst
    low, high = band
    nodes = run["rails"][rail]["nodes"].values()
    edges = []
    for edge in (low, high):
        near = [node_drop for nx, ny, node_drop in nodes if abs(ny - edge) <= 0.4 and abs(nx - x) <= 5.4]
        if not near:
            raise Unreadable(f"no node of {rail} within 0.4 um of the M6 strap at {edge:.3f} um")
        edges.append(statistics.mean(near))
    level = edges[0] + (edges[1] - edges[0]) * (y - low) / (high - low)
    scale = grid["units"]
    columns = sorted({x0 / scale for net, layer, width, x0, y0, x1, y1 in grid["straps"]
                      if net == rail and layer == "M5" and x0 == x1 and width > 0
                      and min(y0, y1) / scale <= y <= max(y0, y1) / scale})
    straps = [column for column in columns if column <= x][-1:] + [column for column in columns if column > x][:1]
    if not straps:
        raise Unreadable(f"no M5 strap of {rail} crosses y {y:.3f}")
    found = []
    for column in straps:
        near = [(abs(nx - column), node_drop) for nx, ny, node_drop in nodes
                if abs(ny - y) < 0.005 and abs(nx - column) <= 0.3]
        found.append((column, min(near)[1] if near else None))
    rail_loads = sorted(((run["watts"].get(name, 0.0), name, run["cells"][name])
                         for name, (nx, ny, _) in run["rails"][rail]["nodes"].items()
                         if abs(ny - y) < 0.005 and straps[0] <= nx <= straps[-1] and name not in run["blocks"]),
                        reverse=True)
    return edges, level, found, rail_loads


def grid_summary(grid, rail, area):
    """Straps by layer and via cuts by layer of one rail in an area."""
    scale = grid["units"]
    x0, x1, y0, y1 = (value * scale for value in area)
    straps = collections.Counter()
    for net, layer, width, sx0, sy0, sx1, sy1 in grid["straps"]:
        if net == rail and width > 0 and min(sx0, sx1) <= x1 and max(sx0, sx1) >= x0 \
                and min(sy0, sy1) <= y1 and max(sy0, sy1) >= y0:
            straps[(layer, width / scale)] += 1
    cuts = collections.Counter()
    for net, name, x, y in grid["arrays"]:
        if net == rail and x0 <= x <= x1 and y0 <= y <= y1:
            cuts[grid["vias"][name]["cut"]] += grid["vias"][name]["cuts"]
    return straps, cuts


def split_change(before, after, rail, area):
    """Change of load power in an area by kind, with the flip-flops split by how they changed."""
    found = {"before": loads(before, rail, area), "after": loads(after, rail, area)}
    change = collections.defaultdict(float)
    flops = {"resized": collections.Counter(), "groups": collections.Counter(), "in": [], "out": 0}
    for key, sign in (("before", -1.0), ("after", 1.0)):
        other = found["after" if key == "before" else "before"]
        for name, (kind, cell, watts) in found[key].items():
            if kind == "flop":
                if name not in other:
                    kind = "flop moved"
                    if key == "after":
                        flops["in"].append(name)
                    else:
                        flops["out"] += 1
                else:
                    kind = "flop kept" if other[name][1] == cell else "flop resized"
                    if key == "after" and kind == "flop resized":
                        flops["resized"][cell] += 1
                        flops["groups"][(cell, re.sub(r"\[\d+\]\$.*$", "", name))] += 1
            change[kind] += sign * watts
    totals = {key: sum(watts for _, _, watts in cells.values()) for key, cells in found.items()}
    kinds = {key: collections.Counter() for key in found}
    counts = {key: collections.Counter() for key in found}
    clocks = {key: collections.Counter() for key in found}
    for key, cells in found.items():
        for kind, cell, watts in cells.values():
            kinds[key][kind] += watts
            counts[key][kind] += 1
            if kind == "clock":
                clocks[key][cell] += 1
    return totals, change, kinds, counts, flops, clocks


def background(run, rail, spine, y):
    drops = [drop for x, node_y, drop in run["rails"][rail]["nodes"].values()
             if spine[0] <= x <= spine[1] and abs(node_y - y) <= BACKGROUND_REACH_UM]
    if not drops:
        raise Unreadable(f"no spine node of {rail} within {BACKGROUND_REACH_UM:g} um of y {y:.2f}")
    return min(drops)


def tiles(run, rail, spine, size):
    """Load power and worst drop of the spine's tiles, on a grid from the spine's west edge."""
    power = collections.defaultdict(float)
    drop = collections.defaultdict(float)
    for name, (x, y, node_drop) in run["rails"][rail]["nodes"].items():
        if not spine[0] <= x <= spine[1]:
            continue
        key = tile_of(spine, size, x, y)
        drop[key] = max(drop[key], node_drop)
        if name not in run["blocks"] and not PHYSICAL.match(run["cells"][name]):
            power[key] += run["watts"].get(name, 0.0)
    return power, drop


def tile_of(spine, size, x, y):
    return (round(spine[0] + size * math.floor((x - spine[0]) / size), 3), size * math.floor(y / size))


def report_spot(name, area, runs, grids, spine):
    before, after = runs["before"], runs["after"]
    for rail in RAILS:
        volts = after["rails"][rail]["volts"]

        # Find the worst node, the background and the M6 straps about it
        worst = {key: worst_in(run, rail, area) for key, run in runs.items()}
        local = {}
        far = {}
        for key, run in runs.items():
            node, x, y, drop = worst[key]
            nearest = min(math.hypot(sx - x, sy - y) for sx, sy in run["rails"][rail]["sources"])
            far[key] = background(run, rail, spine, y)
            local[key] = drop - far[key]
            low, high = band_of(grids[key], rail, x, y)
            say(f"{name} {rail} {key}: worst {drop * 1e3:.3f} mV at {node} ({x:.3f}, {y:.3f}; {run['cells'][node]}, "
                f"{run['watts'].get(node, 0.0) * 1e6:.1f} uW), "
                f"nearest source {nearest:.1f} um; M6 straps at {low:.3f} and {high:.3f} um, "
                f"{high - low:.1f} um apart; spine background {far[key] * 1e3:.3f} mV, "
                f"local {local[key] * 1e3:.3f} mV")
        _, xw, yw, _ = worst["after"]

        # Split the worst drop along the grid
        for key, run in runs.items():
            band = band_of(grids[key], rail, worst[key][1], worst[key][2])
            edges, level, straps, rail_loads = profile(run, grids[key], rail, worst[key], band)
            say(f"{name} {rail} {key}: {edges[0] * 1e3:.2f} and {edges[1] * 1e3:.2f} mV at the band's edges, "
                f"{level * 1e3:.2f} mV between them at the worst node's height; on its rail "
                + ", ".join(f"{drop * 1e3:.2f} mV at the M5 strap at {column:.3f}" if drop is not None
                            else f"no node at the M5 strap at {column:.3f}" for column, drop in straps))
            say(f"{name} {rail} {key}: the rail between these straps feeds "
                f"{sum(watts for watts, _, _ in rail_loads) * 1e6:.1f} uW, most "
                + ", ".join(f"{load} ({cell}, {watts * 1e6:.1f} uW)" for watts, load, cell in rail_loads[:3]))

        # Sum the grid about the worst node
        box = (xw - 12.5, xw + 12.5, yw - 12.5, yw + 12.5)
        for key in runs:
            straps, cuts = grid_summary(grids[key], rail, box)
            say(f"{name} {rail} {key}: within 12.5 um, straps "
                + ", ".join(f"{layer} {width:g} um x{count}" for (layer, width), count in sorted(straps.items()))
                + "; via cuts " + ", ".join(f"{layer} {count}" for layer, count in sorted(cuts.items())))

        # Split the extra drop by the extra current in windows about the worst node
        held = []
        for size in WINDOWS_UM:
            half = size / 2
            totals, change, kinds, counts, flops, clocks = split_change(
                before, after, rail, (xw - half, xw + half, yw - half, yw + half))
            if min(totals.values()) <= 0:
                raise Unreadable(f"{name} {rail}: no load power in the {size:g} um window")
            ohms = {key: local[key] / (totals[key] / volts) for key in totals}
            mean = (ohms["before"] + ohms["after"]) / 2
            spread = (ohms["after"] - ohms["before"]) * (totals["before"] + totals["after"]) / 2 / volts
            held.append((abs(ohms["after"] / ohms["before"] - 1), size))
            say(f"{name} {rail} {size:g} um window: {totals['before'] * 1e6:.1f} -> {totals['after'] * 1e6:.1f} uW, "
                f"local drop over current {ohms['before']:.2f} -> {ohms['after']:.2f} ohm "
                f"({(ohms['after'] / ohms['before'] - 1) * 100:+.0f}%)")
            for key in runs:
                say(f"  {key}: " + ", ".join(f"{kind} {counts[key][kind]} cells {kinds[key][kind] * 1e6:.1f} uW"
                                            for kind in sorted(kinds[key])))
            moved_from = [before["rails"][rail]["nodes"][name][1] for name in flops["in"]
                          if name in before["rails"][rail]["nodes"]]
            moved_to = [after["rails"][rail]["nodes"][name][1] for name in flops["in"]]
            say("  clock cells " + "; ".join(f"{key} " + ", ".join(f"{cell} x{count}" for cell, count in
                                                             sorted(clocks[key].items())) for key in runs))
            cell, _ = flops["resized"].most_common(1)[0] if flops["resized"] else ("", 0)
            groups = [(group, count) for (new_cell, group), count in flops["groups"].most_common() if new_cell == cell]
            named = ", ".join(f"{group} x{count}" for group, count in groups[:3])
            say(f"  flip-flops: {sum(flops['resized'].values())} resized, to "
                + ", ".join(f"{cell} x{count}" for cell, count in flops["resized"].most_common(3))
                + (f" ({cell}: {named})" if groups else "")
                + f"; {len(flops['in'])} moved in"
                + (f" from y {statistics.mean(moved_from):.1f} to {statistics.mean(moved_to):.1f} um on average"
                   if moved_from else "")
                + f"; {flops['out']} moved out")
            say("  extra power " + ", ".join(f"{kind} {change.get(kind, 0.0) * 1e6:+.1f}" for kind in SHOWN)
                + " uW")
            say("  extra drop " + ", ".join(f"{kind} {mean * change.get(kind, 0.0) / volts * 1e3:+.3f}"
                                          for kind in SHOWN)
                + f", current shifted within the window {spread * 1e3:+.3f}, background "
                  f"{(far['after'] - far['before']) * 1e3:+.3f}, in all "
                  f"{(worst['after'][3] - worst['before'][3]) * 1e3:+.3f} mV")
        error, size = min(held)
        say(f"{name} {rail}: the drop follows the current best in the {size:g} um window, within {error * 100:.0f}%")

        # Show the tiles of the worst node
        for size in TILES_UM:
            key = tile_of(spine, size, xw, yw)
            line = []
            for run_key, run in runs.items():
                power, drop = tiles(run, rail, spine, size)
                line.append(f"{run_key} {power[key] * 1e6:.1f} uW, {drop[key] * 1e3:.2f} mV")
            say(f"{name} {rail} {size:g} um tile at ({key[0]:.1f}, {key[1]:.1f}): " + "; ".join(line))


def main():
    parser = argparse.ArgumentParser(description="Compare the top's IR hot spots between two sign-off runs.")
    parser.add_argument("--before", required=True, help="sign-off output folder of the older layout")
    parser.add_argument("--after", required=True, help="sign-off output folder of the newer layout")
    parser.add_argument("--before-def", required=True, help="final DEF of the older layout")
    parser.add_argument("--after-def", required=True, help="final DEF of the newer layout")
    parser.add_argument("--block", default="cls_pipe", help="cell of the hardened partitions")
    parser.add_argument("--spine", required=True, help="X0:X1, the spine's west and east edges in um")
    parser.add_argument("--spot", action="append", required=True, help="NAME:X0:X1:Y0:Y1 of a hot spot in um")
    args = parser.parse_args()

    try:
        spine = tuple(float(value) for value in args.spine.split(":"))
        spots = []
        for spot in args.spot:
            name, *edges = spot.split(":")
            spots.append((name, tuple(float(value) for value in edges)))
        if len(spine) != 2 or any(len(edges) != 4 for _, edges in spots):
            raise ValueError
    except ValueError:
        sys.exit("ir_hotspots: FAIL --spine takes X0:X1 and --spot NAME:X0:X1:Y0:Y1")

    try:
        # Read both layouts' grids
        grids = {}
        for key, path in (("before", args.before_def), ("after", args.after_def)):
            say(f"reading the special nets of {path}")
            grids[key] = read_grid(path)
            say(f"  {len(grids[key]['straps'])} straps, {len(grids[key]['arrays'])} via arrays")

        # Compare the two grids
        placed = {key: collections.Counter(grid["arrays"]) for key, grid in grids.items()}
        for key, other in (("before", "after"), ("after", "before")):
            groups = collections.defaultdict(list)
            for net, via, x, y in (placed[key] - placed[other]).elements():
                groups[(net, via)].append((x / grids[key]["units"], y / grids[key]["units"]))
            for (net, via), places in sorted(groups.items()):
                info = grids[key]["vias"][via]
                xs = sorted({x for x, _ in places})
                say(f"only {key}: {net} {via} x{len(places)}, {info['cuts']} {info['cut']} cuts each, "
                    f"at x {', '.join(f'{x:.3f}' for x in xs)}")
        say(f"straps that differ between the layouts: "
            f"{len(set(grids['before']['straps']) ^ set(grids['after']['straps']))}")

        # Read both runs
        runs = {}
        for key, folder in (("before", args.before), ("after", args.after)):
            say(f"reading the power and IR of {folder}")
            runs[key] = read_run(folder, grids[key], args.block)
        before, after = runs["before"], runs["after"]

        # Sum the power by kind
        for key, run in runs.items():
            totals = collections.defaultdict(float)
            spine_totals = collections.defaultdict(float)
            nodes = run["rails"]["VDD"]["nodes"]
            for name, watts in run["watts"].items():
                if name in run["blocks"]:
                    continue
                totals[kind_of(name)] += watts
                if name in nodes and spine[0] <= nodes[name][0] <= spine[1]:
                    spine_totals[kind_of(name)] += watts
            blocks = sorted({round(watts * 1e3, 2) for watts in run["blocks"].values()})
            say(f"{key}: {len(run['blocks'])} partitions at {', '.join(f'{mw:g}' for mw in blocks)} mW; top cells "
                + ", ".join(f"{kind} {totals[kind] * 1e6:.1f}" for kind in sorted(totals)) + " uW")
            say(f"{key}: of these in the spine "
                + ", ".join(f"{kind} {spine_totals[kind] * 1e6:.1f}" for kind in sorted(spine_totals)) + " uW")
            for rail in RAILS:
                if key == "after":
                    moved = [abs(after["rails"][rail]["nodes"][block][2] - before["rails"][rail]["nodes"][block][2])
                             for block in after["blocks"] if block in before["rails"][rail]["nodes"]]
                    say(f"after: the partitions' {rail} nodes moved by at most {max(moved) * 1e3:.3f} mV")
                name, x, y, drop = worst_in(run, rail, None)
                say(f"{key}: worst {rail} {drop * 1e3:.3f} mV "
                    f"({drop / run['rails'][rail]['volts'] * 100:.3f}%) at {name} ({x:.3f}, {y:.3f})")

        # Rank the spine's tiles
        for size in TILES_UM:
            for key, run in runs.items():
                power, drop = tiles(run, "VDD", spine, size)
                filled = sorted(watts for watts in power.values() if watts > 0)
                top = sorted(power.items(), key=lambda item: -item[1])[:6]
                parts = []
                for (x, y), watts in top:
                    low, high = band_of(grids[key], "VDD", x + size / 2, y + size / 2)
                    parts.append(f"({x:.1f}, {y:.1f}) {watts * 1e6:.1f} uW {drop[(x, y)] * 1e3:.2f} mV"
                                 + (f" M6 {high - low:.1f}" if size == min(TILES_UM) else ""))
                say(f"{key}: {size:g} um tiles of the spine, VDD: {len(filled)} with load, median "
                    f"{statistics.median(filled) * 1e6:.1f} uW; most " + "; ".join(parts))

        for name, area in spots:
            report_spot(name, area, runs, grids, spine)
    except Unreadable as error:
        sys.exit(f"ir_hotspots: FAIL {error}")
    say("done")


if __name__ == "__main__":
    main()
