#!/usr/bin/env python3
"""Integration tables of the routed top"""

import argparse
import collections
import concurrent.futures
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_sum import Missing, read_drops  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "scripts/integration_tables.py"
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}
KNOWN_WARNINGS = ("Warning 1212:",)
REPORT_LEVELS = {"top": "ermera_cls", "partition": "cls_pipe"}

# Spare cells are named spare_CLUSTER_KIND_N, below the station's hierarchy at the stations
SPARE_NAME = re.compile(r"^(?P<cluster>(?:\S*\.)?spare_\w+)_(?P<kind>[a-z]+\d*)_(?P<index>\d+)$")
SPARE_KINDS = (("inv", "Inverter"), ("buf", "Buffer"), ("nand2", "Two-input NAND"), ("nor2", "Two-input NOR"),
               ("aoi21", "AND-OR-invert, 2-1"), ("aoi22", "AND-OR-invert, 2-2"),
               ("mux", "Two-input mux, as an AND-OR"), ("flop", "Scan flip-flop"), ("tie", "Tie-low cell"))
SPARE_PLACES = ((r"spare_channel_(\d+)_(\d+)", "SRAM channel of SRAM row {0}, column {1}"),
                (r"spare_strip_(\d+)", "pin strip, beside SRAM row {0}"),
                (r"spare_north_zone_(\d+)", "north zone fence"),
                (r"spare_row(\d+)_(west|east)_(\d+)", "row {0}'s {1} station fence"))

# Partition pins and the bus each belongs to
PARTITION_GROUPS = (
    ("Key", ("key_valid", "key_data", "key_tag")),
    ("Reset", ("rst_n",)),
    ("Configuration request", ("cfg_req_valid", "cfg_req_data")),
    ("Scan enable", ("scan_en",)),
    ("Scan in", ("scan_in",)),
    ("Clock", ("clk",)),
    ("Result", ("res_valid", "res_kind", "res_tag", "res_action")),
    ("Credit", ("cfg_credit",)),
    ("Read response", ("cfg_rsp_valid", "cfg_rsp_data")),
    ("Scan out", ("scan_out",)),
)
BUDGET_COLUMNS = (("input", "max"), ("input", "min"), ("output", "max"), ("output", "min"), ("load", ""),
                  ("transition", "slow"), ("transition", "typical"), ("transition", "fast"))
BUDGET_TITLES = {("input", "max"): "Input max", ("input", "min"): "Input min", ("output", "max"): "Output max",
                 ("output", "min"): "Output min", ("load", ""): "Load", ("transition", "slow"): "Transition SS",
                 ("transition", "typical"): "Transition TT", ("transition", "fast"): "Transition FF"}


class Failure(Exception):
    pass


def say(text):
    print(f"integration: {text}", flush=True)


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing input {path}")
    return path


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def digest(path, length=16):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()[:length]


def commit():
    try:
        found = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                               check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"no commit to name: {error}")
    return found.stdout.strip()


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def um(number):
    return f"{number:.3f}"


def ps(number):
    return f"{number:.1f}"


def value(number):
    return f"{number:g}"


def signed(number):
    return f"{number:+.1f}"


def join_words(words):
    words = list(dict.fromkeys(words))
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


def runs_text(*names):
    return f"run{'s' if len(set(names)) > 1 else ''} {join_words(names)}"


def grade_words(grades):
    return "both grades" if len(grades) == 2 else f"the grades {join_words(grades)}" if grades[1:] else grades[0]


def merge_texts(texts):
    """One text for every grade, with each number that differs given for each grade."""
    values = list(texts.values())
    if len(set(values)) == 1:
        return values[0]
    parts = {grade: re.split(r"(-?\d+(?:\.\d+)?)", text) for grade, text in texts.items()}
    if len({tuple(found[0::2]) for found in parts.values()}) != 1:
        return "; ".join(f"{text} at {grade}" for grade, text in texts.items())
    first = next(iter(parts.values()))
    merged = []
    for index, part in enumerate(first):
        numbers = [found[index] for found in parts.values()]
        if index % 2 == 0 or len(set(numbers)) == 1:
            merged.append(part)
        else:
            merged.append(" or ".join(f"{number} ({grade})" for number, grade in zip(numbers, parts)))
    return "".join(merged)


# Documents

def list_table(headers, rows, title=None, widths=None, stub=False):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1"]
    if stub:
        lines.append("   :stub-columns: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        if len(row) != len(headers):
            raise Failure(f"table row {row[:2]} has {len(row)} cells, not {len(headers)}")
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def csv_table(headers, rows, title=None):
    lines = [f".. csv-table::{' ' + title if title else ''}", f"   :header: {', '.join(headers)}", ""]
    for row in rows:
        lines.append("   " + ", ".join(str(cell) for cell in row))
    return lines + [""]


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def paragraph(text):
    return wrap(text) + [""]


def header(sources, what):
    return [f".. Generated by {GENERATOR} from {sources} at commit {what['commit']}.",
            "   Do not edit. Regenerate it with make integration-tables.", ""]


# Tokens of LEF and DEF

def statements(handle, section):
    """The statements of one DEF section, each as a list of words."""
    words = []
    for line in handle:
        tokens = line.split()
        if tokens[:2] == ["END", section]:
            if words:
                raise Failure(f"DEF section {section} ends inside a statement: {' '.join(words[:6])}")
            return
        for token in tokens:
            if token == ";":
                yield words
                words = []
            elif token.endswith(";"):
                words.append(token[:-1])
                yield words
                words = []
            else:
                words.append(token)
    raise Failure(f"DEF section {section} has no END")


def skip_section(handle, section):
    for line in handle:
        if line.split()[:2] == ["END", section]:
            return
    raise Failure(f"DEF section {section} has no END")


def transform(point, place, orientation):
    x, y = point
    moved = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in moved:
        raise Failure(f"unknown orientation {orientation}")
    return moved[orientation][0] + place[0], moved[orientation][1] + place[1]


def read_def(path, master):
    """Die, tracks, partition copies, pins and blockages of a DEF."""
    design = {"dbu": None, "die": None, "tracks": {}, "rows": set(), "sites": set(), "blocks": {}, "pins": {},
              "blockages": [], "spares": []}
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise Failure(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                design["die"] = tuple(numbers)
            elif words[0] == "ROW":
                found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO \d+ BY \d+ STEP (\d+) (\d+)", line.strip())
                if not found:
                    raise Failure(f"{path}: unparsed row {line.strip()}")
                design["rows"].add(int(found.group(2)))
                design["sites"].add(int(found.group(3)))
            elif words[0] == "TRACKS":
                found = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.+?) ;", line.strip())
                if not found:
                    raise Failure(f"{path}: unparsed tracks {line.strip()}")
                for layer in found.group(5).split():
                    design["tracks"].setdefault((layer, found.group(1)), set()).add(
                        (int(found.group(2)), int(found.group(3)), int(found.group(4))))
            elif words[0] == "COMPONENTS":
                say(f"reading {words[1]} components of {relative(path)}")
                for statement in statements(handle, "COMPONENTS"):
                    if len(statement) < 3:
                        continue
                    name = statement[1].replace("\\", "")
                    spare = SPARE_NAME.match(name)
                    if statement[2] != master and not spare:
                        continue
                    found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
                    if not found:
                        raise Failure(f"{path}: {name} is not placed")
                    place = (int(found.group(1)), int(found.group(2)), found.group(3))
                    if statement[2] == master:
                        design["blocks"][statement[1]] = place
                    else:
                        design["spares"].append({"name": name, "cluster": spare.group("cluster"),
                                                 "kind": spare.group("kind"), "master": statement[2],
                                                 "x": place[0], "y": place[1]})
                seen.add("COMPONENTS")
            elif words[0] == "PINS":
                say(f"reading {words[1]} pins of {relative(path)}")
                for statement in statements(handle, "PINS"):
                    name, pin = read_pin(statement)
                    design["pins"][name] = pin
                if len(design["pins"]) != int(words[1]):
                    raise Failure(f"{path}: PINS announces {words[1]} pins and holds {len(design['pins'])}")
                seen.add("PINS")
            elif words[0] == "BLOCKAGES":
                for statement in statements(handle, "BLOCKAGES"):
                    text = " ".join(statement)
                    found = re.fullmatch(r"- LAYER (\S+)(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    if found:
                        design["blockages"].append((found.group(1), *(int(found.group(i)) for i in range(2, 6))))
                    elif not text.startswith("- PLACEMENT"):
                        raise Failure(f"{path}: unparsed blockage {text[:80]}")
            elif words[0] in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                              "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
                skip_section(handle, words[0])
    for section in ("COMPONENTS", "PINS"):
        if section not in seen:
            raise Failure(f"{path} has no {section} section")
    if design["dbu"] is None or design["die"] is None:
        raise Failure(f"{path} has no UNITS or DIEAREA")
    return design


def read_pin(words):
    """One pin of the PINS section: net, direction, use and its shapes in DEF units."""
    if words[:1] != ["-"] or len(words) < 2:
        raise Failure(f"unparsed pin statement {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Failure(f"pin {name}: unparsed word {words[index]}")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 2
        elif key == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = words[index + 2]
            index += 3
            while words[index] != "(":
                index += 2
            corners = words[index:index + 8]
            if len(corners) != 8 or corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                raise Failure(f"pin {name}: unparsed shape {' '.join(corners)}")
            ports[-1]["shapes"].append((layer, int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if not ports:
                raise Failure(f"pin {name} is placed without a shape")
            ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        else:
            raise Failure(f"pin {name}: unparsed property {key}")
    for port in ports:
        if port["place"] is None:
            raise Failure(f"pin {name} has a shape that is not placed")
        x, y, orientation = port["place"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            a = transform((x0, y0), (x, y), orientation)
            b = transform((x1, y1), (x, y), orientation)
            pin["shapes"].append((layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
    if not pin["shapes"]:
        raise Failure(f"pin {name} has no shape")
    if pin["direction"] is None:
        raise Failure(f"pin {name} has no direction")
    return name, pin


def read_partition_lef(path, master):
    """Size of the partition and the y spans of every M6 shape of its abstract, pins and obstructions alike."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^\s*MACRO {re.escape(master)}\s*$(.*?)^\s*END {re.escape(master)}\s*$", text, re.M | re.S)
    if not found:
        raise Failure(f"{path} has no MACRO {master}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Failure(f"{path}: {master} has no SIZE")
    used = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["PIN"], ["OBS"]):
            layer = None
        elif words[:1] == ["RECT"] and layer == "M6":
            numbers = words[3:7] if words[1] == "MASK" else words[1:5]
            try:
                used.append((float(numbers[1]), float(numbers[3])))
            except (ValueError, IndexError):
                raise Failure(f"{path}: unparsed M6 shape {line.strip()}")
        elif words[:1] == ["POLYGON"] and layer == "M6":
            raise Failure(f"{path}: M6 polygon shapes are not read: {line.strip()}")
    if not used:
        raise Failure(f"{path}: {master} has no M6 shape")
    return (float(size.group(1)), float(size.group(2))), used


def layer_directions(path):
    with open(path) as handle:
        text = handle.read()
    found = dict(re.findall(r"^LAYER (M\d)\s*$.*?^\s*DIRECTION (\w+) ;", text, re.M | re.S))
    if not found:
        raise Failure(f"{path} gives no routing directions")
    return {layer: direction.lower() for layer, direction in found.items()}


def layer_width(path, layer):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", found.group(1), re.M) if found else None
    if not width:
        raise Failure(f"{path} gives no WIDTH for {layer}")
    return float(width.group(1))


# Outline and pins

def floorplan(design, size):
    """Partition copies by row, north first, with the die's spine and north zone."""
    dbu = design["dbu"]
    x0, y0, x1, y1 = (corner / dbu for corner in design["die"])
    width, height = size
    if len(design["blocks"]) != 8:
        raise Failure(f"the top holds {len(design['blocks'])} partition copies, not 8")
    rows = collections.defaultdict(list)
    for name, (x, y, orientation) in design["blocks"].items():
        rows[y].append((x / dbu, name, orientation))
    if len(rows) != 4 or any(len(copies) != 2 for copies in rows.values()):
        raise Failure(f"the partition copies do not stand in four rows of two: {dict(rows)}")
    plan = {"die": (x0, y0, x1, y1), "size": size, "rows": []}
    for number, y in enumerate(sorted(rows, reverse=True)):
        west, east = sorted(rows[y])
        plan["rows"].append({"row": number, "y": y / dbu, "west": west, "east": east,
                             "spine": (west[0] + width, east[0])})
    plan["north_zone"] = y1 - (plan["rows"][0]["y"] + height)
    plan["channels"] = [upper["y"] - (lower["y"] + height) for upper, lower in zip(plan["rows"], plan["rows"][1:])]
    return plan


def signal_pins(design):
    """Every signal pin with its single shape, in microns, sorted along the north edge."""
    dbu = design["dbu"]
    die_top = design["die"][3]
    pins = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Failure(f"pin {name} has {len(pin['shapes'])} shapes")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if y1 != die_top:
            raise Failure(f"pin {name} is not on the north edge (top at {y1 / dbu:.3f} um)")
        pins.append({"name": name, "direction": pin["direction"].lower(), "layer": layer,
                     "x": (x0 + x1) / 2 / dbu, "y": (y0 + y1) / 2 / dbu,
                     "size": ((x1 - x0) / dbu, (y1 - y0) / dbu), "bottom": y0 / dbu, "top": y1 / dbu})
    if not pins:
        raise Failure("the top has no signal pins")
    return sorted(pins, key=lambda pin: pin["x"])


def bus_of(name):
    base, bit = split_bit(name)
    found = re.fullmatch(r"(key|res)(\d)_(valid|data|tag|action|kind)", base)
    if found:
        return ("Key " if found.group(1) == "key" else "Result ") + found.group(2)
    if base in ("cfg_in_valid", "cfg_in_ready", "cfg_in_data"):
        return "Configuration in"
    if base in ("cfg_out_valid", "cfg_out_ready", "cfg_out_data"):
        return "Configuration out"
    if base in ("scan_in", "scan_out") and bit is not None:
        first = bit // 8 * 8
        return f"Scan, chains {first} to {first + 7}"
    labels = {"clk": "Clock", "rst_n": "Reset", "scan_en": "Scan enable"}
    if base in labels and bit is None:
        return labels[base]
    raise Failure(f"top port {name} belongs to no known bus")


def collapse(names):
    """Pin names in edge order, with runs of bits written as ranges."""
    runs = []
    for name in names:
        base, bit = split_bit(name)
        last = runs[-1] if runs else None
        if last and last[0] == base and bit is not None and last[2] is not None and abs(bit - last[2]) == 1 \
                and (last[1] == last[2] or bit - last[2] == (1 if last[2] > last[1] else -1)):
            last[2] = bit
        else:
            runs.append([base, bit, bit])
    pairs = len(runs) >= 4 and len(runs) % 2 == 0 and all(run[1] == run[2] for run in runs)
    if pairs:
        first, second = runs[0][0], runs[1][0]
        bits = [run[1] for run in runs[::2]]
        pairs = all(runs[index][0] == (first if index % 2 == 0 else second) and runs[index][1] == bits[index // 2]
                    for index in range(len(runs))) and bits == list(range(bits[0], bits[0] + len(bits)))
    if pairs:
        return f"``{first}[k]``, ``{second}[k]`` in turn, k = {bits[0]} to {bits[-1]}"
    texts = []
    for base, low, high in runs:
        if low is None:
            texts.append(f"``{base}``")
        elif low == high:
            texts.append(f"``{base}[{low}]``")
        else:
            texts.append(f"``{base}[{low}:{high}]``")
    return ", ".join(texts)


def pin_groups(pins):
    groups = []
    for pin in pins:
        bus = bus_of(pin["name"])
        if groups and groups[-1]["bus"] == bus:
            groups[-1]["pins"].append(pin)
        else:
            groups.append({"bus": bus, "pins": [pin]})
    buses = [group["bus"] for group in groups]
    split = sorted({bus for bus in buses if buses.count(bus) > 1})
    if split:
        raise Failure(f"the pins of {', '.join(split)} are not contiguous along the edge")
    return groups


# M6 bands

def reserved_bands(used, height):
    bands = []
    free_from = 0.0
    for low, high in sorted(used):
        if low > free_from + 1e-6:
            bands.append((free_from, low))
        free_from = max(free_from, high)
    if free_from < height - 1e-6:
        bands.append((free_from, height))
    if not bands:
        raise Failure("the partition abstract leaves no M6 band free")
    return bands


def band_rows(design, plan, bands, half_width):
    """Each band at each row in die coordinates, with the top's M6 tracks inside it."""
    dbu = design["dbu"]
    grids = design["tracks"].get(("M6", "Y"))
    if not grids or len(grids) != 1:
        raise Failure(f"the top DEF gives {len(grids or [])} horizontal M6 track grids, not one")
    start, count, step = next(iter(grids))
    tracks = [(start + step * index) / dbu for index in range(count)]
    height = plan["size"][1]
    rows = []
    for row in plan["rows"]:
        spans = set()
        for x, name, orientation in (row["west"], row["east"]):
            if orientation in ("N", "FN"):
                spans.add(tuple((row["y"] + low, row["y"] + high) for low, high in bands))
            elif orientation in ("S", "FS"):
                spans.add(tuple(sorted((row["y"] + height - high, row["y"] + height - low) for low, high in bands)))
            else:
                raise Failure(f"{name} stands in {orientation}, which turns its M6 bands")
        if len(spans) != 1:
            raise Failure(f"the two copies of row {row['row']} put their bands at different heights")
        over = [y for y in tracks if row["y"] + half_width <= y <= row["y"] + height - half_width]
        entries = []
        for low, high in spans.pop():
            inside = [y for y in tracks if y - half_width >= low - 1e-9 and y + half_width <= high + 1e-9]
            if not inside:
                raise Failure(f"band {low:.3f} to {high:.3f} um holds no M6 track")
            entries.append({"low": low, "high": high, "tracks": inside})
        rows.append({"row": row["row"], "names": (row["west"][1], row["east"][1]), "bands": entries,
                     "over": len(over)})
    return rows, step / dbu


def check_blockages(design, rows):
    """The placed top's M6 blockages must be exactly the bands, across the die."""
    dbu = design["dbu"]
    die = design["die"]
    found = sorted((y0, y1) for layer, x0, y0, x1, y1 in design["blockages"]
                   if layer == "M6" and x0 <= die[0] and x1 >= die[2])
    wanted = sorted((round(band["low"] * dbu), round(band["high"] * dbu)) for row in rows for band in row["bands"])
    if found != wanted:
        extra = sorted(set(found) ^ set(wanted))
        raise Failure(f"the placed top's M6 blockages differ from the bands at {len(extra)} spans, first "
                      f"{extra[0][0] / dbu:.3f} to {extra[0][1] / dbu:.3f} um")


# Clock

def read_clock_lines(paths):
    """The last 'port clocks' and 'clock trunk' figures of each corner, later files winning."""
    found = {}
    trunk = {}
    pattern = re.compile(r"^port clocks: (\w+) (\d+) port registers, insertion (-?[\d.]+) to (-?[\d.]+) "
                         r"mean (-?[\d.]+)")
    trunk_pattern = re.compile(r"^clock trunk: (\w+) port registers mean (-?[\d.]+) ps from the clk pin"
                               r"(?:, \d+ north-zone port registers)?;((?: \w+ [-+][\d.]+ to [-+][\d.]+)+)$")
    for path in paths:
        with open(need(path)) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("port clocks:"):
                    match = pattern.match(line)
                    if not match or match.group(1) not in CORNERS:
                        raise Failure(f"{path}: unparsed line {line}")
                    found[match.group(1)] = {"registers": int(match.group(2)), "low": float(match.group(3)),
                                             "high": float(match.group(4)), "mean": float(match.group(5)),
                                             "file": path}
                elif line.startswith("clock trunk:") and " port registers " in line:
                    match = trunk_pattern.match(line)
                    if not match or match.group(1) not in CORNERS:
                        raise Failure(f"{path}: unparsed line {line}")
                    mean = float(match.group(2))
                    sets = re.findall(r" (\w+) ([-+][\d.]+) to ([-+][\d.]+)", match.group(3))
                    trunk[match.group(1)] = {"mean": mean, "file": path, "sets": [name for name, _, _ in sets],
                                             "low": mean + min(float(low) for _, low, _ in sets),
                                             "high": mean + max(float(high) for _, _, high in sets)}
    for corner in ("slow", "fast"):
        if corner not in found:
            raise Failure(f"no 'port clocks: {corner}' line in {', '.join(paths)}")
    return found, trunk


def read_insertion(path):
    rows = read_tsv(path, ("bus", "side", "register", "early_ps", "late_ps"))
    registers = {}
    buses = collections.defaultdict(dict)
    for row in rows:
        try:
            arrival = (float(row["early_ps"]) + float(row["late_ps"])) / 2
        except ValueError:
            raise Failure(f"{path}: unparsed arrival at {row['register']}")
        registers[row["register"]] = arrival
        buses[row["bus"]][row["register"]] = arrival
    for bus in ("key", "result", "configuration"):
        if not buses.get(bus):
            raise Failure(f"{path}: no port register of the {bus} buses")
    return registers, buses


def spread(values):
    values = list(values)
    return min(values), sum(values) / len(values), max(values)


# Timer sessions

SESSION_TCL = r"""# Integration figures of the routed top

fconfigure stdout -buffering line
set job $::env(INTEGRATION_JOB)
set out $::env(INTEGRATION_OUT)

# Read the libraries and link the top
foreach library $::env(INTEGRATION_LIBS) {
  if {![file isfile $library]} {
    error "missing Liberty file $library"
  }
  read_liberty $library
}
with_output_to_variable units { report_units }
if {![regexp {time 1ps\M} $units] || ![regexp {capacitance 1fF\M} $units]} {
  error "the libraries give the units {[string trim $units]}, not ps and fF"
}
read_verilog $::env(INTEGRATION_NETLIST)
if {![link_design ermera_cls]} {
  error "ermera_cls does not link"
}
unset -nocomplain ::env(CLS_SCAN_EN_FREE)

# Write the constraints as the timer reads them
# Before the tree the port budgets count from the clock itself, so every delay
# is written against the clock alone.
if {$job eq "constraints"} {
  source $::env(INTEGRATION_SDC)
  write_sdc -no_timestamp $out
  puts "integration: [file tail $::env(INTEGRATION_SDC)] written to $out"
  exit 0
}

# Time the routed top on its wires
read_spef $::env(INTEGRATION_SPEF)
set ::clock_tree_built 1
source $::env(INTEGRATION_SDC)
set_propagated_clock [all_clocks]

# Check that every loaded net has parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set split [string first "partially unannotated" $text]
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated] || $split < 0} {
  error "report_parasitic_annotation gave no counts"
}
set loaded {}
foreach driver [lmap line [regexp -all -inline -line {^ \S+$} [string range $text 0 $split]] { string trim $line }] {
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} {
    set pin [get_ports -quiet $driver]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    # An open output, as a spare gate's, loads nothing
    continue
  }
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [get_property $other direction] eq "input"} {
      lappend loaded $driver
      break
    }
  }
  $connected finish
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]"
}

# Find the port registers of each bus
# A port register is a register that a path from the bus's input ports ends at,
# or that a path to its output ports starts from.
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set file [open $out w]
puts $file [join {bus side register early_ps late_ps} "\t"]
foreach {bus side patterns} {
  key input {key*}
  result output {res*}
  configuration input {cfg_in_valid cfg_in_data[*] cfg_out_ready}
  configuration output {cfg_in_ready cfg_out_valid cfg_out_data[*]}
} {
  set ports [get_ports $patterns]
  if {$side eq "input"} {
    set pins [sta::get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [sta::get_fanin -to $ports -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $name]} {
      lappend registers $name
    }
  }
  set registers [lsort -unique $registers]
  foreach name $registers {
    set pin [dict get $clock_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no rising clock arrival at [get_full_name $pin]: {$early} {$late}"
    }
    puts $file [join [list $bus $side $name $early $late] "\t"]
  }
  puts "integration: $bus $side, [llength $registers] port registers"
}
close $file
"""


def run_sessions(args, folder, jobs):
    """Run the timer sessions side by side, and fail on any error or warning."""
    script = os.path.join(folder, "sessions.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION_TCL)

    def run(key):
        environment, log = jobs[key]
        start = time.time()
        command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", script]
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, env=dict(os.environ, **environment),
                                        stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, cwd=ROOT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"session {relative(log)} timed out after {args.timeout} s"
        with open(log) as handle:
            problems = [line.strip() for line in handle
                        if line.startswith(("Error", "Warning")) and not line.startswith(KNOWN_WARNINGS)]
        if status or problems:
            return f"session {relative(log)}: exit {status}; " + "; ".join(problems[:3])
        if not os.path.isfile(environment["INTEGRATION_OUT"]):
            return f"session {relative(log)} wrote no {relative(environment['INTEGRATION_OUT'])}"
        say(f"{key} done in {time.time() - start:.0f} s")
        return None

    say(f"{len(jobs)} timer sessions, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        problems = [problem for problem in pool.map(run, jobs) if problem]
    if problems:
        raise Failure(problems[0])


def read_tsv(path, columns):
    with open(need(path)) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
        fields = tuple(rows[0].keys()) if rows else ()
    if not rows or fields != columns:
        raise Failure(f"{path} has the columns {list(fields)} and {len(rows)} rows, not {list(columns)}")
    return rows


# Constraints as written by the timer

def port_names(text):
    names = re.findall(r"get_ports \{([^}]+)\}", text)
    if not names:
        raise Failure(f"no port in {text[:80]}")
    return names


def read_constraints(path):
    """Period, uncertainty and every port's delays, driver, load, case value and exceptions."""
    with open(need(path)) as handle:
        text = handle.read().replace("\\\n", " ")
    setting = {"ports": collections.defaultdict(dict)}
    ports = setting["ports"]
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        found = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", line)
        if found:
            setting["period"] = float(found.group(2))
            setting["clock_port"] = found.group(3)
            continue
        found = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \S+", line)
        if found:
            setting[f"uncertainty_{found.group(1)}"] = float(found.group(2))
            continue
        found = re.fullmatch(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{clk\}\] ((?:-\w+ )*)"
                             r"\[get_ports \{([^}]+)\}\]", line)
        if found:
            flags = found.group(3).split()
            if "-rise" in flags or "-fall" in flags or "-reference_pin" in flags:
                raise Failure(f"{path}: unread delay {line}")
            for side in [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]:
                ports[found.group(4)][f"{found.group(1)}_{side}"] = float(found.group(2))
            continue
        found = re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", line)
        if found:
            ports[found.group(2)]["load"] = float(found.group(1))
            continue
        found = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise [\d.]+ "
                             r"-input_transition_fall [\d.]+ \[get_ports \{([^}]+)\}\]", line)
        if found:
            ports[found.group(3)]["driver"] = found.group(1)
            continue
        found = re.fullmatch(r"set_case_analysis ([01]) \[get_ports \{([^}]+)\}\]", line)
        if found:
            ports[found.group(2)]["case"] = int(found.group(1))
            continue
        found = re.fullmatch(r"set_max_delay( -ignore_clock_latency)? -from (.+) ([\d.]+)", line)
        if found:
            for name in port_names(found.group(2)):
                ports[name]["max_delay"] = float(found.group(3))
            continue
        found = re.fullmatch(r"set_false_path( -setup| -hold)? -(from|to) (.+)", line)
        if found:
            check = (found.group(1) or " all").strip(" -")
            for name in port_names(found.group(3)):
                ports[name].setdefault("false", set()).add(check)
            continue
        if re.match(r"set_(timing_derate|propagated_clock) ", line):
            continue
        raise Failure(f"{path}: unread line {line[:100]}")
    for key in ("period", "uncertainty_setup", "uncertainty_hold"):
        if key not in setting:
            raise Failure(f"{path} sets no {key}")
    return setting


def delay_text(entry, kind):
    if f"{kind}_max" not in entry and f"{kind}_min" not in entry:
        return None
    if f"{kind}_max" not in entry or f"{kind}_min" not in entry:
        raise Failure(f"a port has only one side of its {kind} delay: {entry}")
    if entry[f"{kind}_max"] == entry[f"{kind}_min"]:
        return f"{kind} {value(entry[f'{kind}_max'])} ps"
    return f"{kind} {value(entry[f'{kind}_max'])} ps max, {value(entry[f'{kind}_min'])} ps min"


def budget_text(setting, name):
    if name == setting.get("clock_port"):
        return f"clock, {value(setting['period'])} ps"
    return mode_text(setting["ports"].get(name, {}))


def mode_text(entry):
    if "case" in entry:
        return f"held at {entry['case']}"
    parts = [text for text in (delay_text(entry, "input"), delay_text(entry, "output")) if text]
    if "max_delay" in entry:
        parts.append(f"at most {value(entry['max_delay'])} ps to its register, clock latency ignored")
    checks = entry.get("false", set())
    if "all" in checks or {"setup", "hold"} <= checks:
        parts.append("not timed")
    elif "hold" in checks:
        parts.append("no hold check")
    elif "setup" in checks:
        parts.append("no setup check")
    return ", ".join(parts) or "none"


def port_family(name, direction):
    base, _ = split_bit(name)
    found = re.fullmatch(r"(key|res)\d_(\w+)", base)
    if found:
        return ("keyN" if found.group(1) == "key" else "resN"), f"{found.group(1)}N_{found.group(2)}"
    if base.startswith("cfg_"):
        return f"cfg {direction}", base
    return base, base


def port_budget_rows(settings, pins):
    """Rows of the top's port budgets, one for each bus and direction whose ports share them."""
    groups = collections.OrderedDict()
    for pin in pins:
        name = pin["name"]
        electricals = {}
        for grade, modes in settings.items():
            entry = modes["func"]["ports"].get(name, {})
            if "driver" in entry:
                electricals[grade] = f"``{entry['driver']}``"
            elif "load" in entry:
                electricals[grade] = f"{value(entry['load'])} fF"
            else:
                raise Failure(f"top port {name} has neither a driver nor a load at {grade}")
        family, base = port_family(name, pin["direction"])
        texts = [merge_texts({grade: budget_text(modes[mode], name) for grade, modes in settings.items()})
                 for mode in MODES]
        key = (family, pin["direction"], *texts, merge_texts(electricals))
        groups.setdefault(key, []).append(base)
    order = ("clk", "rst_n", "keyN", "resN", "cfg input", "cfg output", "scan_en", "scan_in", "scan_out")
    rows = []
    for key, bases in sorted(groups.items(), key=lambda item: order.index(item[0][0]) if item[0][0] in order else 99):
        rows.append([", ".join(f"``{base}``" for base in dict.fromkeys(bases)), *key[1:]])
    return rows


def signoff_entries(path):
    """The [[timing.port]] entries of a sign-off configuration and the files it includes."""
    entries = []
    seen = set()

    def read(file):
        file = os.path.normpath(os.path.join(ROOT, file))
        if file in seen:
            return
        seen.add(file)
        try:
            with open(need(file), "rb") as handle:
                data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{file}: {error}")
        includes = data.get("include", [])
        for included in [includes] if isinstance(includes, str) else includes:
            read(included)
        for entry in data.get("timing", {}).get("port", []):
            entries.append(dict(entry, file=relative(file)))

    read(path)
    if not entries:
        raise Failure(f"{path} and its includes give no [[timing.port]] entry")
    return entries


# Partition budgets

def read_budget_report(folder, grade):
    """Reference transitions, the input files and the verdict from one grade's port-budgets table."""
    path = need(os.path.join(folder, "port_budgets.txt"))
    with open(path) as handle:
        text = handle.read()
    references = {}
    for match in re.finditer(r"^Reference driver (\S+) into ([\d.]+) fF at the (\w+) corner: ([\d.]+) ps rising, "
                             r"([\d.]+) ps falling$", text, re.M):
        references[match.group(3)] = {"driver": match.group(1), "load": float(match.group(2)),
                                      "rise": float(match.group(4)), "fall": float(match.group(5))}
    for corner in CORNERS:
        if corner not in references:
            raise Failure(f"{path} gives no reference transition at the {corner} corner")
    verdict = re.search(r"^port budgets (\S+): (PASS|FAIL)$", text, re.M)
    if not verdict:
        raise Failure(f"{path} has no verdict")
    if verdict.group(1) != grade:
        raise Failure(f"{path} holds the budgets of the grade {verdict.group(1)}, not {grade}")
    misses = re.findall(r"^MISS (.+)$", text, re.M)
    layout = re.search(r"^Top (\S+) of ([\d-]+ [\d:]+) UTC, partition (\S+) of ([\d-]+ [\d:]+) UTC$", text, re.M)
    if not layout:
        raise Failure(f"{path} names no top and partition netlist")
    unchecked = re.findall(r"^(\w+): (\d+) ports (\S+) on (\d+) instances have no timed path", text, re.M)
    digests = dict(re.findall(r"^  (top_netlist|top_spef) +\S+ of [\d-]+ [\d:]+ UTC, sha256 ([0-9a-f]+)", text, re.M))
    if set(digests) != {"top_netlist", "top_spef"}:
        raise Failure(f"{path} gives no digest of the top's netlist and parasitics")
    return {"references": references, "verdict": verdict.group(2), "misses": misses, "layout": layout.groups(),
            "unchecked": unchecked, "digests": digests}


def partition_group(port):
    base, _ = split_bit(port)
    for label, bases in PARTITION_GROUPS:
        if base in bases:
            return label
    raise Failure(f"partition port {port} belongs to no known bus")


def read_margins(folder):
    path = os.path.join(folder, "port_budgets.tsv")
    rows = read_tsv(path, ("mode", "instance", "port", "budget", "side", "margin"))
    worst = {}
    for row in rows:
        try:
            margin = float(row["margin"])
        except ValueError:
            raise Failure(f"{path}: unparsed margin {row['margin']} at {row['instance']}/{row['port']}")
        budget = (row["budget"], row["side"])
        if budget not in BUDGET_COLUMNS or row["mode"] not in MODES:
            raise Failure(f"{path}: unknown budget {row['mode']} {row['budget']} {row['side']}")
        for key in ((row["mode"], budget, row["instance"]), (row["mode"], budget, row["instance"],
                                                               partition_group(row["port"]))):
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, row["port"])
    return worst


def partition_budget_rows(budgets, references):
    """Rows of the partition's budgets, with each number that differs between the grades given for each."""
    rows = []
    for label, bases in PARTITION_GROUPS:
        texts = {}
        for mode in MODES:
            found = {}
            for grade, modes in budgets.items():
                entries = {name: entry for name, entry in modes[mode]["ports"].items() if split_bit(name)[0] in bases}
                if not entries:
                    raise Failure(f"the partition's {mode} constraints at {grade} hold no port of the "
                                  f"{label.lower()} bus")
                values = {budget_text(modes[mode], name) for name in entries}
                if len(values) != 1:
                    raise Failure(f"the {label.lower()} ports take {len(values)} budgets in {mode} at {grade}: "
                                  f"{sorted(values)}")
                found[grade] = values.pop()
            texts[mode] = merge_texts(found)
        electricals = {}
        for grade, modes in budgets.items():
            entries = [entry for name, entry in modes["func"]["ports"].items() if split_bit(name)[0] in bases]
            if "load" in entries[0]:
                electricals[grade] = f"{value(entries[0]['load'])} fF"
            else:
                reference = references["slow"]
                electricals[grade] = (f"``{entries[0].get('driver', reference['driver'])}`` into "
                                      f"{value(reference['load'])} fF")
        rows.append([label, ", ".join(f"``{base}``" for base in bases), texts["func"], texts["shift"],
                     merge_texts(electricals)])
    return rows


# Power

def read_pdn(path, config):
    """Straps of the top's own grid from the power grid script, with variables from the layout settings."""
    settings = {}
    with open(need(config)) as handle:
        for line in handle:
            found = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    with open(need(path)) as handle:
        text = handle.read().replace("\\\n", " ")
    straps = []
    for line in text.splitlines():
        if not line.startswith("add_pdn_stripe") or "-followpins" in line:
            continue
        words = dict(re.findall(r"-(\w+) (\S+)", line))
        fields = {}
        for key in ("layer", "width", "spacing", "pitch", "offset"):
            field = words.get(key)
            variable = re.fullmatch(r"\$::env\((\w+)\)", field or "")
            if variable:
                if variable.group(1) not in settings:
                    raise Failure(f"{path}: {variable.group(1)} is not set in {config}")
                field = settings[variable.group(1)]
            fields[key] = field
        try:
            straps.append({"layer": fields["layer"],
                           **{key: float(fields[key]) for key in ("width", "spacing", "pitch", "offset")}})
        except (TypeError, ValueError):
            raise Failure(f"{path}: unparsed strap {' '.join(line.split())}")
    if not any(strap["layer"] == "M9" for strap in straps):
        raise Failure(f"{path} adds no M9 straps")
    return straps


def read_sources(path):
    with open(need(path), "rb") as handle:
        try:
            data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path}: {error}")
    sources = data.get("power", {}).get("sources", {})
    result = {}
    for rail in ("VDD", "VSS"):
        points = sources.get(rail)
        if not points:
            raise Failure(f"{path} has no sources of {rail}")
        layers = {point[0] for point in points}
        coordinates = [(float(point[1]), float(point[2])) for point in points]
        result[rail] = {"layers": layers, "points": coordinates, "bumps": clusters(coordinates)}
    return result


def clusters(points, reach=10.0):
    """Group source points that lie within reach of each other, one group for each bump."""
    groups = []
    for x, y in sorted(points):
        for group in groups:
            if any(abs(x - other_x) <= reach and abs(y - other_y) <= reach for other_x, other_y in group):
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    merged = True
    while merged:
        merged = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if any(abs(a[0] - b[0]) <= reach and abs(a[1] - b[1]) <= reach
                       for a in groups[first] for b in groups[second]):
                    groups[first].extend(groups.pop(second))
                    merged = True
                    break
            if merged:
                break
    return groups


def supply_pins(design):
    dbu = design["dbu"]
    result = []
    for rail in ("VDD", "VSS"):
        pin = design["pins"].get(rail)
        if not pin:
            raise Failure(f"the top DEF has no {rail} pin")
        by_layer = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer[layer].append((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
        for layer in sorted(by_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            shapes = by_layer[layer]
            vertical = sum(y1 - y0 for x0, y0, x1, y1 in shapes)
            horizontal = sum(x1 - x0 for x0, y0, x1, y1 in shapes)
            result.append({"rail": rail, "layer": layer, "shapes": shapes,
                           "direction": "vertical" if vertical > horizontal else "horizontal"})
    return result


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="top_def", required=True, help="the routed top")
    parser.add_argument("--netlist", required=True, help="the routed top's netlist")
    parser.add_argument("--spef", required=True, help="the routed top's parasitics")
    parser.add_argument("--placed-def", required=True, help="the placed top, whose M6 blockages mark the bands")
    parser.add_argument("--partition-def", required=True, help="the routed partition, for its spare cells")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--clock-log", nargs="+", required=True, help="logs or reports with 'port clocks' lines")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--sources", required=True, help="the top's supply sources")
    parser.add_argument("--pdn", default="flow/ermera_cls/pdn.tcl")
    parser.add_argument("--config", default="flow/ermera_cls/config.mk")
    parser.add_argument("--top-report", nargs="+", required=True, metavar="GRADE=PATH",
                        help="sign-off report of the top at each speed grade")
    parser.add_argument("--partition-report", nargs="+", required=True, metavar="GRADE=PATH",
                        help="sign-off report of the partition at each speed grade")
    parser.add_argument("--budgets", nargs="+", required=True, metavar="GRADE=FOLDER",
                        help="the port-budgets folder of each speed grade")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="GRADE=PATH",
                        help="the top's sign-off configuration at each speed grade")
    parser.add_argument("--sdc-func", default="constraints/ermera_cls_func.sdc")
    parser.add_argument("--sdc-shift", default="constraints/ermera_cls_shift.sdc")
    for corner in CORNERS:
        parser.add_argument(f"--cells-{corner}", required=True)
        parser.add_argument(f"--view-{corner}", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--top-run", required=True, help="the run that routed the top")
    parser.add_argument("--partition-run", required=True, help="the run that routed the partition")
    parser.add_argument("--budget-run", required=True)
    parser.add_argument("--top-signoff-run", required=True)
    parser.add_argument("--partition-signoff-run", required=True)
    parser.add_argument("--build", required=True, help="the sessions' folder")
    parser.add_argument("--out", default="doc", help="folder of the generated documents")
    parser.add_argument("--keep-partial", action="store_true",
                        help="write the documents that could be made even when others fail, for a preview")
    args = parser.parse_args()
    try:
        generate(args)
    except Failure as error:
        say(f"FAIL {error}")
        say("no document was written")
        sys.exit(1)


def grade_pairs(args):
    """The GRADE=PATH arguments, each giving the same grades in the same order."""
    pairs = {}
    for option in ("top_report", "partition_report", "budgets", "signoff"):
        found = {}
        for entry in getattr(args, option):
            grade, sign, path = entry.partition("=")
            if not sign or not re.fullmatch(r"\w+", grade) or not path:
                raise Failure(f"--{option.replace('_', '-')} {entry} is not GRADE=PATH")
            if grade in found:
                raise Failure(f"--{option.replace('_', '-')} names the grade {grade} twice")
            found[grade] = path
        pairs[option] = found
    grades = list(pairs["top_report"])
    for option, found in pairs.items():
        if list(found) != grades:
            raise Failure(f"--{option.replace('_', '-')} gives the grades {', '.join(found)}, not "
                          f"{', '.join(grades)}")
    return grades, pairs


def generate(args):
    grades, pairs = grade_pairs(args)
    budget_files = [os.path.join(folder, name) for folder in pairs["budgets"].values()
                    for name in ("port_budgets.txt", "port_budgets.tsv", "cls_pipe_func.sdc", "cls_pipe_shift.sdc")]
    inputs = [args.top_def, args.netlist, args.spef, args.placed_def, args.partition_def, args.partition_lef,
              args.tech_lef, args.top_chains, args.partition_chains, args.sources, args.pdn, args.config,
              args.sdc_func, args.sdc_shift, *args.clock_log, *pairs["top_report"].values(),
              *pairs["partition_report"].values(), *pairs["signoff"].values(), *budget_files] + \
        [getattr(args, f"view_{corner}") for corner in CORNERS]
    missing = [relative(path) for path in inputs if not path or not os.path.isfile(path) or not os.path.getsize(path)]
    if missing:
        raise Failure(f"{len(missing)} missing inputs: {', '.join(missing)}")
    folder = os.path.abspath(args.build)
    os.makedirs(folder, exist_ok=True)
    what = {"commit": commit()}
    top_build = relative(os.path.dirname(os.path.abspath(args.top_def)))
    say(f"commit {what['commit']}, top {relative(args.top_def)} (run {args.top_run}), grades {', '.join(grades)}")

    # Read the routed top and the partition abstract
    master = "cls_pipe"
    size, used = read_partition_lef(args.partition_lef, master)
    design = read_def(args.top_def, master)
    plan = floorplan(design, size)
    pins = signal_pins(design)
    groups = pin_groups(pins)
    say(f"die {um(plan['die'][2])} x {um(plan['die'][3])} um, {len(pins)} signal pins in {len(groups)} groups")
    def_digest = digest(args.top_def)
    partition = read_def(args.partition_def, None)
    partition_digest = digest(args.partition_def)
    say(f"{len(design['spares'])} spare cells in the top, {len(partition['spares'])} in the partition")

    # Find the M6 bands at every row
    bands = reserved_bands(used, size[1])
    half_width = layer_width(args.tech_lef, "M6") / 2
    band_table, track_pitch = band_rows(design, plan, bands, half_width)
    placed = read_def(args.placed_def, master)
    check_blockages(placed, band_table)
    say(f"{len(bands)} M6 bands at each of {len(band_table)} rows, matching the placed top's blockages")

    # Read the flow's clock figures
    clock_lines, trunk_lines = read_clock_lines(args.clock_log)
    for corner, line in clock_lines.items():
        say(f"flow clock {corner}: {line['registers']} port registers, {line['low']} to {line['high']} mean "
            f"{line['mean']} ps")

    # Read the scan chains, the supplies, the sign-off reports and the budgets
    chains = read_chains(args.top_chains, args.partition_chains)
    sources = read_sources(args.sources)
    straps = read_pdn(args.pdn, args.config)
    supplies = supply_pins(design)
    reports = {level: read_reports(pairs[f"{key}_report"], level) for key, level in REPORT_LEVELS.items()}
    for level, found in reports.items():
        for grade, report in found.items():
            say(f"sign-off report of {level} at {grade}: {relative(report['path'])}, {report['verdict']}, "
                f"checks {', '.join(sorted(report['checks'])) or 'none'}")
    budget_reports = {grade: read_budget_report(folder_path, grade) for grade, folder_path in pairs["budgets"].items()}
    budgets = {grade: {mode: read_constraints(os.path.join(folder_path, f"cls_pipe_{mode}.sdc")) for mode in MODES}
               for grade, folder_path in pairs["budgets"].items()}
    margins = {grade: read_margins(folder_path) for grade, folder_path in pairs["budgets"].items()}
    entries = {grade: signoff_entries(path) for grade, path in pairs["signoff"].items()}

    # Run the timer on the routed top
    # The kit's fast RVT SIMPLE library is linked under two names; read it once.
    # The clock arrival does not depend on the period, so the clock sessions run
    # at the first grade alone.
    libraries = {}
    for corner in CORNERS:
        cells = list(dict.fromkeys(os.path.realpath(path) for path in getattr(args, f"cells_{corner}").split()))
        if not cells:
            raise Failure(f"no cell libraries for the {corner} corner")
        libraries[corner] = cells + [os.path.abspath(getattr(args, f"view_{corner}"))]
    jobs = {}
    for grade in grades:
        for mode in MODES:
            jobs[f"constraints {grade} {mode}"] = ({
                "CLS_GRADE": grade, "INTEGRATION_JOB": "constraints",
                "INTEGRATION_OUT": os.path.join(folder, f"ermera_cls_{grade}_{mode}.sdc"),
                "INTEGRATION_LIBS": " ".join(libraries["slow"]), "INTEGRATION_NETLIST": os.path.abspath(args.netlist),
                "INTEGRATION_SDC": os.path.abspath(getattr(args, f"sdc_{mode}"))},
                os.path.join(folder, f"constraints_{grade}_{mode}.log"))
    for corner in CORNERS:
        jobs[f"clock {corner}"] = ({
            "CLS_GRADE": grades[0], "INTEGRATION_JOB": "clock",
            "INTEGRATION_OUT": os.path.join(folder, f"clock_{corner}.tsv"),
            "INTEGRATION_LIBS": " ".join(libraries[corner]), "INTEGRATION_NETLIST": os.path.abspath(args.netlist),
            "INTEGRATION_SPEF": os.path.abspath(args.spef), "INTEGRATION_SDC": os.path.abspath(args.sdc_func)},
            os.path.join(folder, f"clock_{corner}.log"))
    for environment, _ in jobs.values():
        if os.path.exists(environment["INTEGRATION_OUT"]):
            os.remove(environment["INTEGRATION_OUT"])
    run_sessions(args, folder, jobs)
    settings = {grade: {mode: read_constraints(os.path.join(folder, f"ermera_cls_{grade}_{mode}.sdc"))
                        for mode in MODES} for grade in grades}
    for grade in grades:
        say(f"constraints at {grade}: functional period {ps(settings[grade]['func']['period'])} ps")
    for level, found in reports.items():
        for grade, report in found.items():
            period = report["figures"].get("period_ns")
            if isinstance(period, (int, float)) and abs(period * 1000 - settings[grade]["func"]["period"]) > 0.05:
                raise Failure(f"{report['path']} signs {level} off at {period} ns, not at the period of {grade}")
    insertion = {corner: read_insertion(os.path.join(folder, f"clock_{corner}.tsv")) for corner in CORNERS}
    for corner in CORNERS:
        low, mean, high = spread(insertion[corner][0].values())
        say(f"routed clock {corner}: {len(insertion[corner][0])} port registers, {low:.1f} to {high:.1f} "
            f"mean {mean:.1f} ps")
    if digest(args.top_def) != def_digest or digest(args.partition_def) != partition_digest:
        raise Failure(f"{args.top_def} or {args.partition_def} changed while it was read")

    # Write the documents
    # Every document is tried, so that one run names every missing part, and
    # none is written unless all are made.
    source_top = f"{top_build} (run {args.top_run}, final.def sha256 {def_digest})"
    source_partition = (f"{relative(args.partition_def)} (run {args.partition_run}, sha256 {partition_digest}) and "
                        f"{source_top}")
    makers = {
        "integration_outline.rst": lambda: outline_document(what, source_top, plan, design,
                                                            layer_directions(args.tech_lef)),
        "integration_pins.rst": lambda: pins_document(what, source_top, groups),
        "integration_pin_list.rst": lambda: pin_list_document(what, source_top, pins),
        "integration_clock.rst": lambda: clock_document(what, source_top, args, plan, pins, clock_lines, trunk_lines,
                                                        insertion, reports["ermera_cls"]),
        "integration_ports.rst": lambda: ports_document(what, args, source_top, settings, pins, entries,
                                                        pairs["signoff"]),
        "integration_scan.rst": lambda: scan_document(what, args, chains, settings),
        "integration_power.rst": lambda: power_document(what, args, source_top, straps, sources, supplies, reports),
        "integration_bands.rst": lambda: bands_document(what, args, source_top, design, plan, bands, band_table,
                                                        track_pitch),
        "integration_spares.rst": lambda: spares_document(
            what, f"{source_partition}, with the chain records {relative(args.partition_chains)} and "
                  f"{relative(args.top_chains)}", partition, design, chains),
        "integration_views.rst": lambda: views_document(what, args, reports),
        "integration_budgets.rst": lambda: budgets_document(what, args, plan, budget_reports, budgets, margins,
                                                             pairs["budgets"]),
    }
    documents = {}
    problems = []
    for name, maker in makers.items():
        try:
            documents[name] = maker()
        except Failure as error:
            problems.append(f"{name}: {error}")
            say(f"FAIL {name}: {error}")
    if problems and not args.keep_partial:
        raise Failure(f"{len(problems)} of {len(makers)} documents could not be made; first {problems[0]}")
    os.makedirs(args.out, exist_ok=True)
    for name, lines in documents.items():
        path = os.path.join(args.out, name)
        with open(path + ".tmp", "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
    for name in documents:
        path = os.path.join(args.out, name)
        os.replace(path + ".tmp", path)
        say(f"wrote {relative(path)}")
    if problems:
        say(f"FAIL {len(problems)} of {len(makers)} documents could not be made, and the others were written "
            "for a preview only")
        sys.exit(1)


# Scan and sign-off notes

def read_chains(top_path, partition_path):
    records = {}
    for level, path in (("ermera_cls", top_path), ("cls_pipe", partition_path)):
        with open(need(path)) as handle:
            try:
                data = json.load(handle)
            except json.JSONDecodeError as error:
                raise Failure(f"{path}: {error}")
        if data.get("design") != level:
            raise Failure(f"{path} records the chains of {data.get('design')}, not {level}")
        chains = {}
        for chain in data.get("chains", []):
            try:
                index, length, inverting = int(chain["index"]), int(chain["length"]), chain["inverting"]
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: unparsed chain {str(chain)[:80]}")
            if not isinstance(inverting, bool) or length != len(chain.get("flops", [])):
                raise Failure(f"{path}: chain {index} gives length {length} for {len(chain.get('flops', []))} "
                              f"flip-flops, polarity {inverting!r}")
            if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
                raise Failure(f"{path}: chain {index} runs from {chain.get('scan_in')} to {chain.get('scan_out')}")
            chains[index] = {"length": length, "inverting": inverting,
                             "flops": {str(flop).replace("\\", "") for flop in chain["flops"]}}
        records[level] = chains
    if sorted(records["cls_pipe"]) != list(range(8)):
        raise Failure(f"{partition_path} holds the chains {sorted(records['cls_pipe'])}, not 0 to 7")
    if sorted(records["ermera_cls"]) != list(range(64, 72)):
        raise Failure(f"{top_path} holds the chains {sorted(records['ermera_cls'])}, not 64 to 71")
    return records


def read_reports(pairs, level):
    """The sign-off report of one level at each grade: verdict, figures, checks and notes."""
    reports = {}
    for grade, path in pairs.items():
        with open(need(path)) as handle:
            try:
                report = json.load(handle)
            except json.JSONDecodeError as error:
                raise Failure(f"{path}: {error}")
        if report.get("verdict") not in ("PASS", "OPEN", "PARTIAL", "FAIL"):
            raise Failure(f"{path} gives no verdict")
        # A grade's configuration has a name of its own, and the level is its top
        if report.get("top") != level or report.get("name") not in (level, f"{level}_{grade}"):
            raise Failure(f"{path} is the report of {report.get('name')} ({report.get('top')}), not of {level} at "
                          f"{grade}")
        checks = {name: check for name, check in report.get("checks", {}).items()
                  if name not in report.get("not_run", [])}
        reports[grade] = {"path": path, "grade": grade, "level": level, "verdict": report["verdict"],
                          "figures": report.get("figures", {}), "checks": checks,
                          "notes": {name: check.get("notes", []) for name, check in checks.items()}}
    return reports


def require(reports, names, use):
    """Fail, naming every report and check, where a report lacks a check that a table needs."""
    gaps = []
    for report in reports:
        absent = [name for name in names if name not in report["checks"]]
        if absent:
            gaps.append(f"{relative(report['path'])} ({report['level']} at {report['grade']}, {report['verdict']}) "
                        f"has no {', '.join(absent)}")
    if gaps:
        raise Failure(f"for {use}, " + "; ".join(gaps) + ", which a whole sign-off run gives")


# Document writers

def outline_document(what, source, plan, design, directions):
    x0, y0, x1, y1 = plan["die"]
    if (x0, y0) != (0, 0):
        raise Failure(f"the die starts at ({x0}, {y0}), not at the origin")
    width, height = plan["size"]
    channels = sorted({round(channel, 3) for channel in plan["channels"]})
    lines = header(source, what)
    lines += paragraph(f"The die is {um(x1 - x0)} x {um(y1 - y0)} um ({(x1 - x0) * (y1 - y0):,.0f} um2), with its "
                       f"origin at the lower left corner ({um(x0)}, {um(y0)}). Each partition copy is {um(width)} x "
                       f"{um(height)} um. The north zone is {um(plan['north_zone'])} um deep, the channels between "
                       f"stacked copies are {' to '.join(um(channel) for channel in channels)} um, and the spine runs from x = "
                       f"{um(plan['rows'][0]['spine'][0])} to {um(plan['rows'][0]['spine'][1])} um.")
    rows = []
    for row in plan["rows"]:
        for side, (x, name, orientation) in (("west", row["west"]), ("east", row["east"])):
            rows.append([f"``{name}``", str(row["row"]), side, ORIENTATIONS.get(orientation, orientation),
                         f"{um(x)}, {um(row['y'])}"])
    lines += list_table(["Copy", "Row", "Side", "Orientation", "Lower left (um)"], rows,
                        title="Partition copies in the top")
    tracks = []
    dbu = design["dbu"]
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        if layer not in directions:
            raise Failure(f"the technology LEF gives no direction for {layer}")
        axis = "X" if directions[layer] == "vertical" else "Y"
        for start, count, step in sorted(design["tracks"].get((layer, axis), [])):
            tracks.append([layer, directions[layer], um(start / dbu), um(step / dbu), f"{count:,}"])
    if not tracks:
        raise Failure("the top DEF gives no tracks on M5 to M9")
    lines += list_table(["Layer", "Direction", "First (um)", "Pitch (um)", "Count"], tracks,
                        title="Routing tracks of the top")
    rows = sorted(design["rows"])
    gaps = {b - a for a, b in zip(rows, rows[1:])}
    heights = {min(gaps)} if gaps else set()
    if not heights or any(gap % min(gaps) for gap in gaps) or len(design["sites"]) != 1:
        raise Failure(f"the top's rows stand {sorted(gaps)[:4]} apart, with the sites {sorted(design['sites'])}")
    steps = {step for (layer, axis), grids in design["tracks"].items() if re.fullmatch(r"M\d", layer)
             for start, count, step in grids}
    common = math.lcm(*steps, *heights, *design["sites"])
    lines += paragraph(f"The rows are {um(heights.pop() / dbu)} um high and the sites {um(design['sites'].pop() / dbu)} "
                       f"um wide. Together with the track pitches of M1 to M9 they repeat every {um(common / dbu)} um.")
    return lines


def pins_document(what, source, groups):
    lines = header(source, what)
    sizes = {(pin["layer"], pin["size"], pin["bottom"], pin["top"]) for group in groups for pin in group["pins"]}
    texts = [f"a {um(size[0])} x {um(size[1])} um shape on {layer} from y = {um(bottom)} to {um(top)} um"
             for layer, size, bottom, top in sorted(sizes)]
    count = sum(len(group["pins"]) for group in groups)
    lines += paragraph(f"The {count:,} signal pins lie on the north edge. Each is {' or '.join(texts)}. The table "
                       "gives them from west to east, with x at the centre of each pin.")
    rows = []
    for group in groups:
        members = group["pins"]
        steps = [b["x"] - a["x"] for a, b in zip(members, members[1:])]
        layers = sorted({pin["layer"] for pin in members})
        rows.append([group["bus"], str(len(members)), collapse([pin["name"] for pin in members]), ", ".join(layers),
                     um(members[0]["x"]), um(members[-1]["x"]), um(min(steps)) if steps else ""])
    lines += list_table(["Bus", "Pins", "Order, west to east", "Layer", "First x (um)", "Last x (um)",
                         "Least pitch (um)"], rows, title="North-edge pin order", widths=[14, 6, 38, 7, 11, 11, 13])
    return lines


def pin_list_document(what, source, pins):
    lines = header(source, what)
    rows = [[f"``{pin['name']}``", pin["direction"], pin["layer"], um(pin["x"]), um(pin["y"])] for pin in pins]
    lines += csv_table(["Pin", "Direction", "Layer", "x (um)", "y (um)"], rows, title="Signal pins, west to east")
    return lines


def clock_document(what, source, args, plan, pins, lines_found, trunk, insertion, reports):
    clock = [pin for pin in pins if pin["name"] == "clk"]
    if len(clock) != 1:
        raise Failure("the top has no single clk pin")
    clock = clock[0]
    centre = (plan["die"][0] + plan["die"][2]) / 2
    logs = ", ".join(f"``{os.path.basename(path)}``" for path in args.clock_log)
    grades = list(reports)
    lines = header(f"{source}, its logs {logs} and the sign-off reports of run {args.top_signoff_run}", what)
    lines += paragraph(f"``clk`` enters on {clock['layer']} at x = {um(clock['x'])} um, {um(abs(clock['x'] - centre))} "
                       f"um {'west' if clock['x'] < centre else 'east'} of the centre of the north edge. The "
                       "insertion is the clock arrival at each port register from the ``clk`` pin, driven by the "
                       "constraints' ``BUFx4_ASAP7_75t_R``, midway between its early and late arrival with 5% OCV. "
                       + (f"It belongs to the layout and is the same at {grade_words(grades)}, so the timer "
                          "measured it once, " if grades[1:] else "The timer measured it ")
                       + f"with the functional constraints of {grades[0]}.")
    rows = []
    for corner in CORNERS:
        name = CORNER_NAMES[corner]
        found = lines_found.get(corner)
        if found:
            rows.append([name, f"clock tree, ``{os.path.basename(found['file'])}``", f"{found['registers']:,}",
                         ps(found["low"]), ps(found["mean"]), ps(found["high"])])
        else:
            rows.append([name, "clock tree", "not measured", "", "", ""])
        if corner in trunk:
            entry = trunk[corner]
            rows.append([name, f"clock tree, trunk report ``{os.path.basename(entry['file'])}``",
                         ", ".join(entry["sets"]), ps(entry["low"]), ps(entry["mean"]), ps(entry["high"])])
        registers, _ = insertion[corner]
        low, mean, high = spread(registers.values())
        rows.append([name, "routed top, extracted wires", f"{len(registers):,}", ps(low), ps(mean), ps(high)])
    lines += list_table(["Corner", "Measured on", "Port registers", "Least (ps)", "Mean (ps)", "Most (ps)"], rows,
                        title=f"Clock insertion at the port registers, run {args.top_run}")
    missing = [CORNER_NAMES[corner] for corner in CORNERS if corner not in lines_found]
    counts = sorted({found["registers"] for found in lines_found.values()})
    routed = len(insertion["slow"][0])
    text = (f"The flow's clock tree stage counts {' and '.join(f'{count:,}' for count in counts)} port registers, "
            f"and the routed measurement counts {routed:,}, every register that a timed path from or to a key, "
            "result or configuration port starts or ends at.")
    if missing:
        text += (f" From the clock tree on the flow loads only {' and '.join(CORNER_NAMES[corner] for corner in CORNERS if corner in lines_found)}, "
                 f"so its log gives no {' or '.join(missing)} figure.")
    lines += paragraph(text)
    bus_rows = []
    for bus, label in (("key", "Key"), ("result", "Result"), ("configuration", "Configuration")):
        cells = []
        for corner in CORNERS:
            low, mean, high = spread(insertion[corner][1][bus].values())
            cells.append(f"{ps(low)} to {ps(high)}, mean {ps(mean)}")
        bus_rows.append([label, f"{len(insertion['slow'][1][bus]):,}", *cells])
    lines += list_table(["Buses", "Port registers", "SS (ps)", "TT (ps)", "FF (ps)"], bus_rows,
                        title="Routed insertion by bus")

    # Sign-off's own reference for the port delays, at each grade
    require(reports.values(), ["slack"], "the sign-off clock arrival")
    arrivals = {}
    for grade, report in reports.items():
        for corner in CORNERS:
            figure = report["figures"].get(f"clock_arrival_clk_func_{CORNER_NAMES[corner]}_ns")
            if not isinstance(figure, (int, float)):
                raise Failure(f"{report['path']} gives no clock_arrival_clk_func_{CORNER_NAMES[corner]}_ns")
            arrivals[grade, corner] = figure * 1000
    rows = [[CORNER_NAMES[corner], *(ps(arrivals[grade, corner]) for grade in grades)] for corner in CORNERS]
    lines += list_table(["Corner", *(f"{grade} (ps)" for grade in grades)], rows,
                        title=f"Mean clock arrival at the top's registers in sign-off, run {args.top_signoff_run}")
    differences = [abs(arrivals[grade, corner] - arrivals[grades[0], corner]) for grade in grades for corner in CORNERS]
    if not grades[1:]:
        lines += paragraph("Sign-off counts the port delays from this arrival.")
    elif max(differences) < 0.05:
        lines += paragraph(f"Sign-off counts the port delays from this arrival, and it is the same at "
                           f"{grade_words(grades)}.")
    else:
        lines += paragraph(f"Sign-off counts the port delays from this arrival, which differs between the grades by "
                           f"up to {max(differences):.1f} ps.")
    return lines


def ports_document(what, args, source, settings, pins, entries, configurations):
    grades = list(settings)
    lines = header(f"{relative(args.sdc_func)}, {relative(args.sdc_shift)}, "
                   f"{join_words([relative(path) for path in configurations.values()])}, as the timer reads them at "
                   f"{join_words(grades)} on {source}", what)
    periods = join_words([f"{ps(settings[grade]['func']['period'])} ps at {grade}" for grade in grades])
    shift = {ps(settings[grade]["shift"]["period"] / 1000) for grade in grades}
    uncertainty = {(settings[grade]["func"]["uncertainty_setup"], settings[grade]["func"]["uncertainty_hold"])
                   for grade in grades}
    if len(shift) != 1 or len(uncertainty) != 1:
        raise Failure(f"the grades differ in the shift period {sorted(shift)} or the uncertainty {sorted(uncertainty)}")
    setup, hold = uncertainty.pop()
    lines += paragraph(f"Delays count from the mean clock arrival at the top's registers. The functional mode runs at "
                       f"{periods}, and the shift mode at {shift.pop()} ns, all with {ps(setup)} ps of setup and "
                       f"{ps(hold)} ps of hold uncertainty."
                       + (" Where a budget differs between the grades, the table gives the value of each."
                          if grades[1:] else ""))
    lines += list_table(["Ports", "Direction", "Functional mode", "Shift mode", "Driver or load"],
                        port_budget_rows(settings, pins), title="Top port budgets", widths=[24, 9, 27, 27, 13])
    rows = collections.OrderedDict()
    for grade, found in entries.items():
        for entry in found:
            delays = []
            for kind in ("input", "output"):
                if f"{kind}_ns" in entry:
                    low, high = entry[f"{kind}_ns"]
                    delays.append(f"{kind} {low * 1000:g} to {high * 1000:g} ps")
            load = f"{entry['load_ff']:g} fF" if "load_ff" in entry else ""
            key = (f"``{entry['name']}``", ", ".join(entry.get("modes", ["all"])), ", ".join(delays),
                   f"``{entry['driver']}``" if "driver" in entry else "", load)
            rows.setdefault(key, {})[grade] = entry["file"]
    table = []
    for key, files in rows.items():
        where = ", ".join(f"``{file}``" for file in dict.fromkeys(files.values()))
        table.append([*key, where if len(files) == len(grades) else f"{where}, at {', '.join(files)} only"])
    lines += paragraph("The sign-off configurations state the bounds below. Their entries for ``key*``, ``res*`` "
                       "and ``cfg_*`` are the specification's budgets.")
    lines += list_table(["Name", "Modes", "Delays", "Driver", "Load", "Files"], table,
                        title="Port entries of the sign-off configurations")
    return lines


def scan_document(what, args, chains, settings):
    lines = header(f"{relative(args.top_chains)} (run {args.top_run}) and {relative(args.partition_chains)} "
                   f"(run {args.partition_run})", what)
    shift = next(iter(settings.values()))["shift"]
    scan_enable = shift["ports"].get("scan_en", {}).get("case")
    if scan_enable is None:
        raise Failure("the shift mode does not hold scan_en")
    lines += paragraph(f"Chains 8N to 8N+7 run from the top's scan ports through partition copy N, whose own chains 0 "
                       f"to 7 they are, and chains 64 to 71 run through the top's own flip-flops. The shift mode "
                       f"period is {ps(shift['period'] / 1000)} ns ({1e6 / shift['period']:g} MHz), with "
                       f"``scan_en`` held at {scan_enable}.")
    rows = []
    for index, chain in sorted(chains["cls_pipe"].items()):
        rows.append([f"{index}, {index + 8}, ... {index + 56}", f"chain {index} of each copy", str(chain["length"]),
                     "inverted" if chain["inverting"] else "as shifted in"])
    for index, chain in sorted(chains["ermera_cls"].items()):
        rows.append([str(index), "the top's own flip-flops", str(chain["length"]),
                     "inverted" if chain["inverting"] else "as shifted in"])
    total = 8 * sum(chain["length"] for chain in chains["cls_pipe"].values()) + \
        sum(chain["length"] for chain in chains["ermera_cls"].values())
    lines += list_table(["Chains", "Through", "Flip-flops", "Data at scan_out"], rows, title="Scan chains")
    odd = all(chain["inverting"] == (chain["length"] % 2 == 1) for level in chains for chain in chains[level].values())
    longest = max(max(chain["length"] for chain in chains[level].values()) for level in chains)
    lines += paragraph(f"The 72 chains hold {total:,} flip-flops, and the longest has {longest}, so a full load takes "
                       f"{longest} shift cycles ({longest * shift['period'] / 1e6:.2f} us)."
                       + (" Every chain inverts exactly when its length is odd, because the scan flip-flops give "
                          "only QN." if odd else " The polarities come from the stitching record, not from the "
                          "lengths alone."))
    return lines


def power_document(what, args, source, straps, sources, supplies, reports):
    everything = [report for found in reports.values() for report in found.values()]
    require(everything, ["power", "ir"], "the power and IR tables")
    grades = list(reports["ermera_cls"])
    drops = {}
    for report in everything:
        try:
            drops[report["level"], report["grade"]], faults = read_drops(report["path"], report["level"])
        except Missing as error:
            raise Failure(str(error))
        if faults:
            raise Failure(faults[0])
    lines = header(f"{source}, {relative(args.pdn)}, {relative(args.sources)} and the sign-off reports of "
                   f"{runs_text(args.top_signoff_run, args.partition_signoff_run)}", what)
    rows = []
    for strap in straps:
        if strap["layer"] in ("M7", "M8", "M9"):
            rows.append([strap["layer"], um(strap["width"]), um(strap["spacing"]), um(strap["pitch"]),
                         um(strap["offset"])])
    lines += list_table(["Layer", "Width (um)", "Spacing (um)", "Pitch of each rail (um)", "Offset (um)"], rows,
                        title="Upper straps of the top's grid")
    rows = []
    stubs = collections.Counter()
    for entry in supplies:
        vertical = entry["direction"] == "vertical"
        runs = [(x0, x1, y0, y1) if vertical else (y0, y1, x0, x1) for x0, y0, x1, y1 in entry["shapes"]]
        straps = [run for run in runs if run[3] - run[2] > 10.0]
        stubs[entry["layer"]] += len(runs) - len(straps)
        if not straps:
            continue
        centres = sorted((run[0] + run[1]) / 2 for run in straps)
        widths = sorted({round(run[1] - run[0], 3) for run in straps})
        steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        rows.append([entry["rail"], entry["layer"], f"{len(straps):,}", entry["direction"],
                     ", ".join(um(width) for width in widths), f"{um(centres[0])} to {um(centres[-1])}",
                     um(steps.most_common(1)[0][0]) if steps else "",
                     f"{um(min(run[2] for run in straps))} to {um(max(run[3] for run in straps))}"])
    if not any(row[1] == "M9" for row in rows):
        raise Failure("the top DEF gives no M9 supply straps as pins")
    lines += list_table(["Rail", "Layer", "Straps", "Runs", "Width (um)", "Centres (um)", "Pitch (um)",
                         "Extent (um)"], rows, title="Supply straps given as pins of the top")
    if stubs:
        lines += paragraph("The rails and straps also end in short pin shapes at the die edges: "
                           + ", ".join(f"{count:,} on {layer}" for layer, count in sorted(stubs.items()) if count)
                           + ".")
    rows = []
    for rail in ("VDD", "VSS"):
        entry = sources[rail]
        bumps = entry["bumps"]
        centres = sorted((sum(x for x, _ in bump) / len(bump), sum(y for _, y in bump) / len(bump)) for bump in bumps)
        xs = sorted({round(x, 3) for x, _ in centres})
        ys = sorted({round(y, 3) for _, y in centres})
        pitch = min([b - a for a, b in zip(xs, xs[1:])] + [b - a for a, b in zip(ys, ys[1:])])
        rows.append([rail, ", ".join(sorted(entry["layers"])), f"{len(bumps):,}", f"{len(entry['points']):,}",
                     um(pitch)])
    lines += list_table(["Rail", "Layer", "Bumps", "Source points", "Bump pitch (um)"], rows,
                        title="Supply sources of the IR check")
    rows = []
    for grade in grades:
        for rail in ("VDD", "VSS"):
            top, partition = drops["ermera_cls", grade][rail], drops["cls_pipe", grade][rail]
            rows.append([grade, rail, f"{top['pct']:.3f}% ({top['mv']:.2f} mV), at most {top['limit']:g}%",
                         f"{partition['pct']:.3f}% ({partition['mv']:.2f} mV), at most {partition['limit']:g}%",
                         f"{top['pct'] + partition['pct']:.3f}%"])
    lines += list_table(["Grade", "Rail", f"Top, run {args.top_signoff_run}",
                         f"Partition, run {args.partition_signoff_run}", "Sum"], rows,
                        title="Static IR drop at each grade's power")
    power = {}
    for report in everything:
        figure = report["figures"].get("power_mw")
        if not isinstance(figure, (int, float)):
            raise Failure(f"{report['path']} gives no power_mw")
        power[report["level"], report["grade"]] = figure
    rows = [[grade, f"{power['ermera_cls', grade]:.1f}", f"{power['cls_pipe', grade]:.1f}"] for grade in grades]
    lines += list_table(["Grade", f"Block (mW), run {args.top_signoff_run}",
                         f"Each partition copy (mW), run {args.partition_signoff_run}"], rows,
                        title="Power in the testbench's sustained workload, run at each grade's period")
    return lines


def bands_document(what, args, source, design, plan, bands, table, pitch):
    lines = header(f"{source} and {relative(args.partition_lef)}, checked against the M6 blockages of "
                   f"{relative(args.placed_def)}", what)
    die_width = plan["die"][2] - plan["die"][0]
    count = sum(len(band["tracks"]) for band in table[0]["bands"])
    lines += paragraph(f"The partition's abstract leaves {len(bands)} horizontal M6 bands free of metal, each across "
                       f"its whole width. The top keeps them free from x = {um(plan['die'][0])} to {um(die_width)} "
                       f"um, spine included, so each row offers {count} M6 tracks of {um(pitch)} um pitch out of "
                       f"the {table[0]['over']:,} over a partition ({100 * count / table[0]['over']:.1f}%).")
    rows = []
    for row in table:
        for band in row["bands"]:
            rows.append([str(row["row"]), um(band["low"]), um(band["high"]),
                         um(band["high"] - band["low"]), str(len(band["tracks"])), um(band["tracks"][0]),
                         um(band["tracks"][-1])])
    lines += list_table(["Row", "From y (um)", "To y (um)", "Height (um)", "Tracks", "First track y (um)",
                         "Last track y (um)"], rows, title="Free M6 bands in die coordinates")
    dbu = design["dbu"]
    spans = {(round(band["low"] * dbu), round(band["high"] * dbu)) for row in table for band in row["bands"]}
    carried = {(y0, y1) for layer, x0, y0, x1, y1 in design["blockages"] if layer == "M6"} & spans
    lines += paragraph(f"The routed DEF carries {'none' if not carried else len(carried)} of the "
                       f"{len(spans)} band blockages, and the placed DEF all of them.")
    return lines


def spare_place(cluster):
    base = cluster.rsplit(".", 1)[-1]
    for pattern, text in SPARE_PLACES:
        found = re.fullmatch(pattern, base)
        if found:
            return text.format(*found.groups())
    raise Failure(f"spare cluster {cluster} has a name of no known place")


def spare_span(numbers, dbu):
    low, high = min(numbers) / dbu, max(numbers) / dbu
    return um(low) if high - low < 0.0005 else f"{um(low)} to {um(high)}"


def pin_edge(design):
    clock = design["pins"].get("clk")
    if not clock:
        raise Failure("the partition DEF has no clk pin")
    x = sum(shape[1] + shape[3] for shape in clock["shapes"]) / 2 / len(clock["shapes"])
    return "west" if x < (design["die"][0] + design["die"][2]) / 2 else "east"


def spares_document(what, source, partition, design, chains):
    lines = header(source, what)
    levels = (("cls_pipe", "Partition", partition), ("ermera_cls", "Top", design))
    kinds = dict(SPARE_KINDS)
    counts = {}
    clusters = {}
    for level, _, found in levels:
        if not found["spares"]:
            raise Failure(f"the {level} DEF holds no spare cell")
        clusters[level] = collections.OrderedDict()
        for spare in sorted(found["spares"], key=lambda spare: spare["name"]):
            if spare["kind"] not in kinds:
                raise Failure(f"spare cell {spare['name']} is of no known kind")
            clusters[level].setdefault(spare["cluster"], []).append(spare)
            counts.setdefault((level, spare["kind"]), collections.Counter())[spare["master"]] += 1

        # Check that every spare flip-flop is in a chain of its level
        stitched = set().union(*(chain["flops"] for chain in chains[level].values()))
        flops = [spare["name"] for spare in found["spares"] if spare["kind"] == "flop"]
        loose = [name for name in flops if name not in stitched]
        if not flops or loose:
            raise Failure(f"{len(loose)} of the {len(flops)} spare flip-flops of {level} are in no scan chain, "
                          f"first {(loose or ['none'])[0]}")
    totals = {level: len(found["spares"]) for level, _, found in levels}
    flops = {level: sum(counts.get((level, "flop"), {}).values()) for level, _, _ in levels}
    lines += paragraph(f"The partition holds {totals['cls_pipe']:,} spare cells in {len(clusters['cls_pipe'])} "
                       f"clusters, {flops['cls_pipe']} of them flip-flops, and the top {totals['ermera_cls']:,} in "
                       f"{len(clusters['ermera_cls'])} clusters, {flops['ermera_cls']} of them flip-flops. With "
                       f"eight partition copies the block holds {8 * totals['cls_pipe'] + totals['ermera_cls']:,}. "
                       "Every spare flip-flop is in a scan chain of its level.")
    rows = []
    for kind, label in SPARE_KINDS:
        sizes = sorted({sum(1 for spare in members if spare["kind"] == kind)
                        for level, _, _ in levels for members in clusters[level].values()})
        cells = []
        for level, _, _ in levels:
            masters = counts.get((level, kind), collections.Counter())
            cells.append(", ".join(f"{count} ``{master}``" for master, count in sorted(masters.items())) or "none")
        rows.append([label, f"``{kind}``", str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]}",
                     *cells])
    sizes = sorted({len(members) for level, _, _ in levels for members in clusters[level].values()})
    rows.append(["All", "", str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]}",
                 f"{totals['cls_pipe']:,}", f"{totals['ermera_cls']:,}"])
    lines += list_table(["Kind", "Name part", "In a cluster", "Partition", "Top"], rows,
                        title="Spare cells by kind", widths=[22, 10, 10, 29, 29])
    rows = []
    for level, title, found in levels:
        dbu = found["dbu"]
        for cluster, members in clusters[level].items():
            rows.append([title, f"``{cluster}``", spare_place(cluster),
                         spare_span([spare["x"] for spare in members], dbu),
                         spare_span([spare["y"] for spare in members], dbu), str(len(members))])
    lines += paragraph("The places below are the lower left corners of the cluster's cells, in the partition's own "
                       "coordinates for the partition and in the block's for the top. SRAM rows count from the north "
                       f"and columns from the west, and the pin strip lies along the partition's {pin_edge(partition)} "
                       "edge.")
    lines += list_table(["Level", "Cluster", "Place", "x (um)", "y (um)", "Cells"], rows,
                        title="Spare clusters", widths=[10, 34, 26, 12, 12, 6])
    return lines


def views_document(what, args, reports):
    wanted = (("drc", r"deck ran on"), ("drc", r"stock blocks"), ("slack", r"typical only|not flat"),
              ("power", r"fakeram|activity"), ("lvs", r"no LVS deck|not checked inside|black boxes"),
              ("corners", r"RC rules"), ("ir", r"ideal supplies"), ("antenna", r"antenna"))
    require([report for found in reports.values() for report in found.values()],
            sorted({check for check, _ in wanted}), "the table of what sign-off left out")
    lines = header(f"the sign-off reports of {runs_text(args.top_signoff_run, args.partition_signoff_run)}", what)
    rows = []
    for level in ("ermera_cls", "cls_pipe"):
        found = collections.OrderedDict()
        for grade, report in reports[level].items():
            for check, pattern in wanted:
                for note in report["notes"].get(check, []):
                    if re.search(pattern, note):
                        found.setdefault((check, note), []).append(grade)
        for (check, note), grades in found.items():
            text = re.sub(r"(\w)_(?=\W|$)", r"\1\\_", note.replace("*", r"\*").replace("`", "'"))
            rows.append([f"``{level}``", ", ".join(grades), check, text])
    if not rows:
        raise Failure("the sign-off reports hold none of the notes looked for")
    lines += list_table(["Level", "Grades", "Check", "Note of the sign-off run"], rows,
                        title="What sign-off left out or estimated", widths=[14, 10, 10, 66])
    return lines


def title_of(budget):
    return BUDGET_TITLES[budget] + (" (fF)" if budget[0] == "load" else " (ps)")


def budgets_document(what, args, plan, reports, budgets, margins, folders):
    grades = list(reports)
    first = reports[grades[0]]
    for grade, report in reports.items():
        if report["layout"] != first["layout"] or report["references"] != first["references"]:
            raise Failure(f"the budgets of {grade} and {grades[0]} were measured on other layouts or reference "
                          "transitions")
    folders = join_words([relative(folder) for folder in folders.values()])
    top, top_time, partition, partition_time = first["layout"]
    lines = header(f"{folders} (run {args.budget_run}), on the top {relative(top)} of {top_time} UTC and the "
                   f"partition {relative(partition)} of {partition_time} UTC", what)
    references = first["references"]
    lines += paragraph("Every partition port has one budget, which holds for both orientations and all four rows. "
                       "Input and output delays count from the mean clock arrival at the copy's own registers. An "
                       "input is held to the edges of the reference driver "
                       f"``{references['slow']['driver']}`` into {value(references['slow']['load'])} fF at its pin, "
                       "and an output to its load, the top's wire and pins beyond the partition pin. The margins were "
                       "measured at " + join_words([f"{grade} ({ps(budgets[grade]['func']['period'])} ps)"
                                                     for grade in grades]) + ".")
    rows = partition_budget_rows(budgets, references)
    lines += list_table(["Bus", "Ports", "Functional mode", "Shift mode", "Driver or load"], rows,
                        title="Partition port budgets", widths=[14, 24, 26, 26, 10])
    differ = [row[0].lower() for row in rows if row[0] != "Clock" and any(f"({grades[-1]})" in cell for cell in row)]
    if len(grades) > 1:
        if differ:
            lines += paragraph(f"The budgets of the {', '.join(differ)} ports differ between the grades, and the "
                               "table gives each grade's value.")
        else:
            lines += paragraph(f"The budgets are the same at {grade_words(grades)}, and only the clock's period "
                               "differs.")
    rows = [[CORNER_NAMES[corner], ps(references[corner]["rise"]), ps(references[corner]["fall"])]
            for corner in CORNERS]
    lines += list_table(["Corner", "Rising (ps)", "Falling (ps)"], rows, title="Input transition budget")

    # Take the worse margin of the grades
    worst = {}
    for grade, found in margins.items():
        for key, (margin, port) in found.items():
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, port, grade)
    differences = [abs(found[key][0] - margins[grades[0]][key][0]) for found in margins.values() for key in found
                   if key in margins[grades[0]]]
    copies = []
    for row in plan["rows"]:
        for x, name, orientation in (row["west"], row["east"]):
            copies.append((name, row["row"], ORIENTATIONS.get(orientation, orientation)))
    copies.sort()
    if len(grades) > 1 and max(differences) < 0.05:
        lines += paragraph(f"The margins below are the worse of {join_words(grades)}, which agree within 0.1 ps "
                           "(fF for the load) at every copy and bus.")
    elif len(grades) > 1:
        lines += paragraph(f"The margins below are the worse of {join_words(grades)}, which differ by up to "
                           f"{max(differences):.1f} ps (fF for the load) at a copy or bus.")
    columns = [budget for budget in BUDGET_COLUMNS if any(key[:2] == ("func", budget) for key in worst)]
    rows = []
    for name, row, orientation in copies:
        cells = []
        for budget in columns:
            found = worst.get(("func", budget, name))
            cells.append(f"{signed(found[0])} ``{found[1]}``" if found else "")
        rows.append([f"``{name}``", f"{row}, {orientation}", *cells])
    lines += list_table(["Copy", "Row, orientation", *(title_of(budget) for budget in columns)], rows,
                        title="Worst margin at each copy, functional mode")
    rows = []
    for label, _ in PARTITION_GROUPS:
        cells = []
        for budget in BUDGET_COLUMNS:
            found = [(worst[key][0], key[2]) for key in worst
                     if len(key) == 4 and key[0] == "func" and key[1] == budget and key[3] == label]
            cells.append(f"{signed(min(found)[0])} ``{min(found)[1]}``" if found else "")
        rows.append([label, *cells])
    lines += list_table(["Bus", *(title_of(budget) for budget in BUDGET_COLUMNS)], rows,
                        title="Worst functional margin of each bus over the eight copies")

    # Shift mode differs in the scan ports' delays alone
    scan_budgets = (("Scan in", ("input", "max")), ("Scan in", ("input", "min")), ("Scan out", ("output", "max")),
                    ("Scan out", ("output", "min")))
    rows = []
    for name, row, orientation in copies:
        cells = []
        for label, budget in scan_budgets:
            found = worst.get(("shift", budget, name, label))
            cells.append(f"{signed(found[0])} ``{found[1]}``" if found else "")
        rows.append([f"``{name}``", f"{row}, {orientation}", *cells])
    if not any(cell for row in rows for cell in row[2:]):
        raise Failure("no scan port margin in shift mode")
    lines += list_table(["Copy", "Row, orientation", *(f"{label}, {title_of(budget)[0].lower()}{title_of(budget)[1:]}"
                                                        for label, budget in scan_budgets)], rows,
                        title="Worst margin of the scan ports at each copy, shift mode")
    differences = [abs(worst[key][0] - worst[("func", *key[1:])][0]) for key in worst
                   if len(key) == 4 and key[0] == "shift" and ("func", *key[1:]) in worst
                   and key[3] not in ("Scan in", "Scan out")]
    if not differences:
        raise Failure("no margin of the functional ports in shift mode")
    if max(differences) < 0.05:
        lines += paragraph("In shift mode every other margin of every bus is the same as in the functional mode.")
    else:
        lines += paragraph(f"In shift mode every other margin of every bus is within {max(differences):.1f} ps of "
                           "the functional one.")
    measured = {(report["digests"]["top_netlist"], report["digests"]["top_spef"]) for report in reports.values()}
    if len(measured) != 1:
        raise Failure("the grades' budgets were measured on different netlists or parasitics of the top")
    netlist, spef = measured.pop()
    if digest(args.netlist, len(netlist)) == netlist and digest(args.spef, len(spef)) == spef:
        lines += paragraph("The runs measured the same netlist and parasitics of the top as the other tables of these "
                           f"notes (sha256 {netlist} and {spef}).")
    else:
        lines += paragraph(f"The runs measured a netlist and parasitics of the top (sha256 {netlist} and {spef}) "
                           f"other than those of the other tables, {relative(args.netlist)} and "
                           f"{relative(args.spef)}.")
    modes = {"func": "functional", "shift": "shift"}
    verdicts = [f"{report['verdict']} at {grade}" for grade, report in reports.items()]
    texts = [f"The verdict is {join_words(verdicts)}."]
    for grade, report in reports.items():
        if report["misses"]:
            texts.append(f"At {grade} it lists {len(report['misses'])} misses, first {report['misses'][0]}.")
    unchecked = list(dict.fromkeys(f"{count} ``{group}`` ports in {modes.get(mode, mode)} mode"
                                   for report in reports.values() for mode, count, group, _ in report["unchecked"]))
    if unchecked:
        texts.append("No timed path, and so no delay margin, was found for " + " and ".join(unchecked) + ".")
    lines += paragraph(" ".join(texts))
    return lines


if __name__ == "__main__":
    main()
