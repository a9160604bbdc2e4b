#!/usr/bin/env python3
"""Floorplan and scan check of the placed partition"""

import argparse
import glob
import json
import os
import re
import sys

SUPPLY = {"VDD", "VSS"}
PIN_GROUPS = [("key bus and reset", r"key_|rst_n$"), ("result bus", r"res_"), ("clock", r"clk$"),
              ("configuration", r"cfg_"), ("scan", r"scan_")]
SRAM = "fakeram_256x64"
# Outline of release 1.1, kept by every later release
OUTLINE = (217.935, 145.297)
ROW_LEAST = 14.0
SPARE = re.compile(r"(?:^|\.)spare_(\w+)_([a-z0-9]+)_\d+$")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def lef_sizes(folders):
    sizes = {}
    for folder in folders:
        for name in glob.glob(os.path.join(folder, "*.lef")):
            master = None
            with open(name) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        master = words[1]
                    elif master and len(words) >= 4 and words[0] == "SIZE":
                        sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def lef_pins(folders):
    """Direction of every signal pin, by master"""
    pins = {}
    for folder in folders:
        for name in glob.glob(os.path.join(folder, "*.lef")):
            master = pin = None
            with open(name) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        master, pin = words[1], None
                        pins[master] = {}
                    elif master and len(words) >= 2 and words[0] == "PIN":
                        pin = words[1]
                    elif master and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] != "INOUT":
                        pins[master][pin] = words[1]
    return pins


def read_spares(path, pins, taken=None):
    """Spare cells of a DEF with their clusters, kinds and connections.

    A spare is an instance named spare_CLUSTER_KIND_N, also below a hierarchy.
    Returns the spares as name: (master, cluster, kind) and the faults found:
    a spare input that no spare tie cell drives, a gate output on a net, a tie
    cell that drives logic, or a scan flip-flop whose clock or scan pins are open.
    The gates in taken were connected by an ECO, and each must instead drive a
    net and take at least one input from logic.
    """
    with open(path) as handle:
        text = handle.read()
    parts = sections(text)
    for needed in ("COMPONENTS", "NETS"):
        if needed not in parts:
            sys.exit(f"spare cells: {path} has no {needed} section")
    spares = {}
    for words in parts["COMPONENTS"]:
        name = words[1].replace("\\", "")
        match = SPARE.search(name)
        if match:
            spares[name] = (words[2], match.group(1), match.group(2))
    net_of = {}
    members = {}
    for words in parts["NETS"]:
        net = words[1]
        head = words[2:words.index("+")] if "+" in words else words[2:]
        found = [(head[i + 1].replace("\\", ""), head[i + 2]) for i in range(len(head) - 3) if head[i] == "("
                 and head[i + 3] == ")"]
        members[net] = found
        for instance, pin in found:
            net_of[(instance, pin)] = net

    faults = []
    ties = {net for net, found in members.items()
            if any(i in spares and spares[i][0].startswith("TIE") and pins.get(spares[i][0], {}).get(p) == "OUTPUT"
                   for i, p in found)}
    for name in sorted(set(taken or ()) - set(spares)):
        faults.append(f"{name} is taken by the ECO but is no spare cell of the layout")
    for name, (master, cluster, kind) in sorted(spares.items()):
        directions = pins.get(master)
        if directions is None:
            sys.exit(f"spare cells: no LEF pins for {master}")
        if taken is not None and name in taken:
            output = next((net_of.get((name, p)) for p, d in directions.items() if d == "OUTPUT"), None)
            logic = [net_of.get((name, p)) for p, d in directions.items()
                     if d == "INPUT" and net_of.get((name, p)) not in ties | {None}]
            if master.startswith(("TIE", "SDF")) or output is None or not logic:
                faults.append(f"{name} is taken by the ECO but drives {output or 'nothing'} from "
                              f"{len(logic)} inputs of logic")
            continue
        if master.startswith("TIE"):
            net = next((net_of.get((name, p)) for p, d in directions.items() if d == "OUTPUT"), None)
            outsiders = [i for i, p in members.get(net, []) if i not in spares]
            if net is None or outsiders:
                faults.append(f"tie cell {name} drives {outsiders[0] if outsiders else 'nothing'}")
            continue
        flop = master.startswith("SDF")
        for pin, direction in sorted(directions.items()):
            net = net_of.get((name, pin))
            if flop and pin in ("CLK", "SE", "SI"):
                if net is None:
                    faults.append(f"{name}/{pin} is open")
            elif direction == "INPUT" and net not in ties:
                faults.append(f"{name}/{pin} is not tied ({net or 'open'})")
            elif direction == "OUTPUT" and not flop and net is not None:
                faults.append(f"{name}/{pin} drives {net}")
    return spares, faults


def report_spares(spares, faults, stitched, cells, check, taken=None):
    """Report the spare cells by kind and cluster, and hold them to their ties and chains"""
    kinds = {}
    for master, cluster, kind in spares.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    clusters = {cluster for _, cluster, _ in spares.values()}
    share = 100 * len(spares) / cells if cells else 0.0
    check(bool(spares), f"{len(spares)} spare cells in {len(clusters)} clusters, {share:.1f}% of {cells} cells: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if taken is not None:
        used = sorted({spares[name][1] for name in taken if name in spares})
        check(bool(taken), f"{len(taken)} spare gates taken by the ECO, in the clusters {', '.join(used) or 'none'}")
    check(not faults, "spare gates have their inputs tied and their outputs open, spare flip-flops their D tied"
          + (", and the ECO's gates drive logic" if taken is not None else "")
          + (f" ({len(faults)} faults, such as {faults[0]})" if faults else ""))
    flops = [name for name, (master, _, _) in spares.items() if master.startswith("SDF")]
    loose = [name for name in flops if name not in stitched]
    check(bool(flops) and not loose, f"{len(flops) - len(loose)} of {len(flops)} spare flip-flops stitched into the chains"
          + (f" ({loose[0]} is not)" if loose else ""))


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [part.split() for part in match.group(2).split(";") if part.strip()]
    return found


def points(words, start):
    """Coordinates of the '( x y )' groups from words[start], with '*' repeating."""
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        x, y = words[index + 1], words[index + 2]
        last = found[-1] if found else (0, 0)
        found.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        index += 4
    return found, index


def blockages(parts, dbu):
    found = []
    for words in parts.get("BLOCKAGES", []):
        if "LAYER" in words and "RECT" in words:
            layer = words[words.index("LAYER") + 1]
            corners, _ = points(words, words.index("RECT") + 1)
            found.append((layer, [c / dbu for corner in corners for c in corner]))
    return found


def read_taken(path):
    """Spare gates that an ECO connected, from the spare column of its gate list"""
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"check floorplan: cannot read the ECO's gate list {path} ({error.strerror})")
    if not rows or "spare" not in rows[0]:
        sys.exit(f"check floorplan: {path} has no spare column")
    column = rows[0].index("spare")
    return {row[column] for row in rows[1:]}


class Design:
    def __init__(self, path, sizes, macros=(SRAM,)):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count_x * step_x / self.dbu))
        tracks = re.search(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M6 ;", text, re.M)
        if not tracks:
            sys.exit("check floorplan: the DEF has no horizontal M6 tracks")
        start, count, step = (int(v) for v in tracks.groups())
        self.m6_tracks = [(start + i * step) / self.dbu for i in range(count)]
        self.m6_pitch = step / self.dbu

        parts = sections(text)
        for needed in ("COMPONENTS", "PINS", "SPECIALNETS"):
            if needed not in parts:
                sys.exit(f"check floorplan: the DEF has no {needed} section")
        self.cells, self.macros = [], []
        for words in parts["COMPONENTS"]:
            name, master = words[1].replace("\\", ""), words[2]
            if master not in sizes:
                sys.exit(f"check floorplan: no LEF size for {master}")
            if "(" not in words:
                sys.exit(f"check floorplan: {name} is not placed")
            at = words.index("(")
            x, y = int(words[at + 1]) / self.dbu, int(words[at + 2]) / self.dbu
            width, height = sizes[master]
            if words[at + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            entry = {"name": name, "master": master, "orient": words[at + 4],
                     "box": (x, y, x + width, y + height)}
            (self.macros if master in macros else self.cells).append(entry)

        self.pins = []
        for words in parts["PINS"]:
            name = words[1]
            supply = "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")
            shapes, placed = [], []
            index = 0
            while index < len(words):
                if words[index] == "LAYER":
                    layer = words[index + 1]
                    index += 2
                    while words[index] != "(":
                        index += 1
                    (low, high), index = points(words, index)
                    shapes.append((layer, low, high))
                    continue
                if words[index] in ("PLACED", "FIXED", "COVER"):
                    placed.append((int(words[index + 2]), int(words[index + 3])))
                index += 1
            self.pins.append({"name": name, "supply": supply, "shapes": shapes, "placed": placed})

        self.m6_metal = []
        for words in parts["SPECIALNETS"]:
            index = 0
            while index < len(words):
                if words[index] in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words):
                    layer, width = words[index + 1], int(words[index + 2]) / self.dbu
                    index += 3
                    while index < len(words) and words[index] == "+":
                        index += 3
                    found, index = points(words, index)
                    via = words[index] if index < len(words) and words[index] not in ("NEW", "+") else None
                    self.add_wire(layer, width, found, via)
                    continue
                index += 1
        self.blockages = blockages(parts, self.dbu)

    def add_wire(self, layer, width, found, via):
        scaled = [(x / self.dbu, y / self.dbu) for x, y in found]
        if layer == "M6" and len(scaled) >= 2:
            for (x0, y0), (x1, y1) in zip(scaled, scaled[1:]):
                half = width / 2
                self.m6_metal.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        # A via that touches M6 covers at most 0.2 um around its centre
        if via and re.match(r"^VIA(56|67)", via) and scaled:
            x, y = scaled[-1]
            self.m6_metal.append((x - 0.2, y - 0.2, x + 0.2, y + 0.2))


def check_layout(design, config, chains_path, lef, check, eco_spares=None):
    """Keep-outs, rows, pins, routing layers, the M6 reservation, scan chains and spare cells"""
    x0, y0, x1, y1 = design.die
    height = y1 - y0
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "nan"))

    print("keep-outs and rows")
    short = [row for row in design.rows if row[2] < ROW_LEAST - 1e-6]
    check(not short, f"{len(design.rows)} rows, {len(short)} shorter than {ROW_LEAST:g} um")
    crowded = []
    for cell in design.cells:
        cx0, cy0, cx1, cy1 = cell["box"]
        for macro in design.macros:
            mx0, my0, mx1, my1 = macro["box"]
            if cx0 < mx1 + halo_x and mx0 - halo_x < cx1 and cy0 < my1 + halo_y and my0 - halo_y < cy1:
                crowded.append(cell["name"])
                break
    check(not crowded, f"no cell within the {halo_x:g} x {halo_y:g} um keep-out of an SRAM"
          + (f" ({len(crowded)} are, such as {crowded[0]})" if crowded else ""))

    print("pins")
    bands = sorted((b[1], b[3]) for layer, b in design.blockages
                   if layer == "M6" and b[0] <= x0 and b[2] >= x1)
    signal = [p for p in design.pins if not p["supply"]]
    problems = []
    for pin in signal:
        if not pin["shapes"] or not pin["placed"]:
            problems.append(f"{pin['name']} has no placed shape")
            continue
        layer = pin["shapes"][0][0]
        px, py = (v / design.dbu for v in pin["placed"][0])
        pin["y"] = py
        where = f"{pin['name']} on {layer} at ({px:.3f}, {py:.3f})"
        if abs(px - x0) > 0.5:
            problems.append(where + " is off the west edge")
        elif layer not in ("M4", "M6"):
            problems.append(where + " is on neither M4 nor M6")
        elif layer == "M6" and any(low - 0.1 < py < high + 0.1 for low, high in bands):
            problems.append(where + " lies in a reserved M6 band")
    check(not problems, f"{len(signal)} signal pins on the west edge, on M4 or on M6 outside the bands"
          + (f" ({len(problems)} not: {problems[0]})" if problems else ""))
    placed = [p for p in signal if "y" in p]
    clock = [p for p in placed if p["name"] == "clk"]
    check(bool(clock) and abs(clock[0]["y"] - (y0 + height / 2)) <= 1.0,
          "clk at the middle of the west edge" + (f" ({clock[0]['y']:.2f} um)" if clock else ""))
    spans = []
    for title, pattern in PIN_GROUPS:
        members = [p["y"] for p in placed if re.match(pattern, p["name"])]
        spans.append((title, min(members, default=None), max(members, default=None)))
    ordered = all(a[1] is not None and b[2] is not None and a[1] > b[2] for a, b in zip(spans, spans[1:]))
    check(ordered, "pins ordered north to south: " + ", ".join(title for title, _, _ in spans))

    print("routing layers")
    check(config.get("MAX_ROUTING_LAYER") == "M6", f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}")
    check(config.get("MIN_ROUTING_LAYER") in ("M1", "M2"), f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    high = [p["name"] for p in design.pins for shape in p["shapes"] if shape[0] not in ("M1", "M2", "M3", "M4", "M5", "M6")]
    check(not high, "no pin above M6" + (f" ({high[0]} is)" if high else ""))

    print("M6 reservation")
    metal = list(design.m6_metal)
    for pin in design.pins:
        for layer, low, high in pin["shapes"]:
            if layer == "M6":
                for px, py in pin["placed"]:
                    metal.append(((px + low[0]) / design.dbu, (py + low[1]) / design.dbu,
                                  (px + high[0]) / design.dbu, (py + high[1]) / design.dbu))
    half = design.m6_pitch / 4
    free = [t for t in design.m6_tracks
            if not any(m[1] < t + half and t - half < m[3] for m in metal)]
    blocked = [t for t in design.m6_tracks if any(low <= t - half and t + half <= high for low, high in bands)]
    total = len(design.m6_tracks)
    check(3 * len(free) >= total, f"{len(free)} of {total} M6 tracks carry no partition metal across the full width")
    check(3 * len(blocked) >= total, f"{len(blocked)} of {total} M6 tracks lie under full-width routing blockages")
    check(len(metal) > 0, f"{len(metal)} M6 shapes of the power grid and pins were read")

    print("scan chains")
    with open(chains_path) as handle:
        chains = json.load(handle)["chains"]
    scan_ins = [p for p in signal if re.match(r"scan_in\[\d+\]$", p["name"])]
    check(len(chains) == len(scan_ins) == 8, f"{len(chains)} chains for {len(scan_ins)} scan_in ports, 8 planned")
    longest = max((c["length"] for c in chains), default=0)
    check(longest <= 500, f"longest chain {longest} flip-flops, at most 500")
    check(all(c["length"] == len(c["flops"]) and c["inverting"] == (c["length"] % 2 == 1) for c in chains),
          "every chain's length and polarity match its flip-flops")
    stitched = [name for c in chains for name in c["flops"]]
    flops = {c["name"] for c in design.cells if c["master"].startswith("SDFH")}
    plain = [c["name"] for c in design.cells if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    check(not plain, f"no flip-flop without scan" + (f" ({plain[0]} is one)" if plain else ""))
    check(len(stitched) == len(set(stitched)) and set(stitched) == flops,
          f"{len(set(stitched))} stitched flip-flops, {len(flops)} scan flip-flops placed")

    print("spare cells")
    taken = read_taken(eco_spares) if eco_spares else None
    spares, faults = read_spares(design.path, lef_pins(lef), taken)
    logic = [c for c in design.cells if not re.match(r"^(TAPCELL|FILLER|DECAP)", c["master"])]
    report_spares(spares, faults, set(stitched), len(logic), check, taken)


def partition_arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="design", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the layout flow's config.mk")
    parser.add_argument("--chains", required=True, help="scan chain record of the stitch step")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")])
    return parser


def check_utilization(design, sizes, netlist, check):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in design.macros)
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in design.cells
                    if not re.match(r"^(TAPCELL|FILLER|DECAP)", c["master"]))
    print(f"  placed utilization {100 * (cell_area + macro_area) / (width * height):.1f}% "
          f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of SRAMs)")
    if netlist:
        with open(netlist) as handle:
            masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", handle.read(), re.M)
        first = sum(sizes[m][0] * sizes[m][1] for m in masters if m in sizes)
        share = 100 * first / (width * height)
        check(abs(share - 52) <= 1.0, f"synthesized cells and SRAMs fill {share:.1f}% of the die (52% planned)")


def main():
    parser = partition_arguments("Hold a placed partition to its floorplan and scan targets.")
    parser.add_argument("--bands-def", help="placed DEF whose M6 blockages mark the bands, for a routed DEF, "
                        "which carries none")
    parser.add_argument("--eco-spares", help="an ECO's gate list, whose spare column names the spare gates it connected")
    args = parser.parse_args()

    failures = []

    def check(ok, message):
        print(("  ok    " if ok else "  FAIL  ") + message)
        if not ok:
            failures.append(message)

    config = read_config(args.config)
    sizes = lef_sizes(args.lef)
    design = Design(args.design, sizes)
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "nan"))
    print(f"check floorplan: {args.design}, die {width:.2f} x {height:.2f} um")

    # Take the bands from the placed DEF
    if args.bands_def:
        with open(args.bands_def) as handle:
            text = handle.read()
        dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
        if die != design.die:
            sys.exit(f"check floorplan: the die of {args.bands_def} differs from that of {args.design}")
        design.blockages = blockages(sections(text), dbu)
        print(f"check floorplan: bands from the blockages of {args.bands_def}")

    print("outline and utilization")
    check(abs(width / height - 1.5) < 0.01, f"outline {width / height:.3f}:1, 3:2 wide east to west")
    check((width, height) == OUTLINE, f"outline {width:.3f} x {height:.3f} um, {OUTLINE[0]:.3f} x {OUTLINE[1]:.3f} as released")
    check_utilization(design, sizes, args.netlist, check)

    print("macros")
    check(len(design.macros) == 22, f"{len(design.macros)} SRAMs, 22 planned")
    orients = {m["orient"] for m in design.macros}
    check(orients <= {"N", "FN"}, f"SRAM orientations {sorted(orients)} (R0 is N, MY is FN)")
    west = [m for m in design.macros if m["orient"] == "FN"]
    east = [m for m in design.macros if m["orient"] == "N"]
    check(len(west) == len(east) == 11, f"{len(west)} SRAMs in MY and {len(east)} in R0, 11 each")
    for macro in design.macros:
        mx0, my0, mx1, my1 = macro["box"]
        if not (x0 <= mx0 and mx1 <= x1 and y0 <= my0 and my1 <= y1):
            check(False, f"{macro['name']} lies outside the die")
        # The MY SRAM's pins face east and the R0 SRAM's west, across the channel
        if macro["orient"] == "FN":
            faced = [m for m in east if abs(m["box"][1] - my0) < 1e-6 and m["box"][0] >= mx1]
            gaps = [m["box"][0] - mx1 for m in faced]
        else:
            faced = [m for m in west if abs(m["box"][1] - my0) < 1e-6 and m["box"][2] <= mx0]
            gaps = [mx0 - m["box"][2] for m in faced]
        gap = min(gaps) if gaps else -1.0
        partner = faced[gaps.index(gap)]["name"] if gaps else "no SRAM"
        check(gaps and gap >= ROW_LEAST + 2 * halo_x,
              f"{macro['name']} ({'MY' if macro['orient'] == 'FN' else 'R0'}) faces {partner} across {gap:.2f} um")

    check_layout(design, config, args.chains, args.lef, check, args.eco_spares)

    if failures:
        print(f"check floorplan: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check floorplan: PASS")


if __name__ == "__main__":
    main()
