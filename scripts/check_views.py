#!/usr/bin/env python3
"""Read-back checks of the hand-off views"""

import argparse
import os
import re
import subprocess
import sys

SUPPLY_USES = ("POWER", "GROUND")
BAND_LAYER = "M6"


class ViewError(Exception):
    pass


def say(message):
    print(f"check views: {message}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


# LEF

def lef_tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def read_lef(path):
    """The first macro of a LEF file: size, pins with their shapes, and obstructions."""
    tokens = lef_tokens(read_text(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def number(word):
        try:
            return float(word)
        except ValueError:
            raise ViewError(f"{path}: '{word}' is not a number")

    def shapes(owner):
        found = []
        layer = None
        while True:
            word = take()
            if word == "END":
                return found
            words = statement()
            if word == "LAYER":
                layer = words[0]
            elif word == "RECT":
                if words and words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) != 4:
                    raise ViewError(f"{path}: bad RECT in {owner}")
                x0, y0, x1, y1 = (number(value) for value in words)
                found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif word == "POLYGON":
                raise ViewError(f"{path}: {owner} has a polygon, which the checks do not read")

    macro = None
    while position < len(tokens):
        word = take()
        if word == "MACRO":
            macro = {"name": take(), "size": None, "pins": {}, "order": [], "obs": {}}
            break
        if word in ("UNITS", "PROPERTYDEFINITIONS", "SITE"):
            name = tokens[position] if word == "SITE" else word
            while not (take() == "END" and tokens[position] == name):
                pass
            take()
        elif word == "END":
            take()
        else:
            statement()
    if macro is None:
        raise ViewError(f"{path}: no MACRO")

    while True:
        word = take()
        if word == "END":
            if take() != macro["name"]:
                raise ViewError(f"{path}: macro {macro['name']} ends with another name")
            break
        if word == "PIN":
            name = take()
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise ViewError(f"{path}: pin {name} ends with another name")
                    break
                if word == "PORT":
                    pin["shapes"] += shapes(f"pin {name}")
                    continue
                words = statement()
                if word == "DIRECTION":
                    pin["direction"] = words[0]
                elif word == "USE":
                    pin["use"] = words[0]
            if name in macro["pins"]:
                raise ViewError(f"{path}: pin {name} is written twice")
            macro["pins"][name] = pin
            macro["order"].append(name)
        elif word == "OBS":
            for layer, box in shapes("OBS"):
                macro["obs"].setdefault(layer, []).append(box)
        else:
            words = statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise ViewError(f"{path}: bad SIZE")
                macro["size"] = (number(words[0]), number(words[2]))
    if macro["size"] is None:
        raise ViewError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}


# Verilog

def read_ports(path, module):
    """Bit-level ports of one module of a netlist, as {name: direction}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(2)):
        for name in (part.strip() for part in names.split(",")):
            if not re.fullmatch(r"\\?\S+", name):
                raise ViewError(f"{path}: cannot read the port declaration '{name}'")
            declared.add(name)
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise ViewError(f"{path}: module {module} declares no ports")
    undeclared = [name for name in header if name not in declared]
    if undeclared:
        raise ViewError(f"{path}: ports without a declaration: {' '.join(undeclared[:5])}")
    return ports


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"\\]+|\\')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return [token for token in LIBERTY_TOKEN.findall(text) if token != "\\"]


def read_liberty(path):
    """The library group of a Liberty file, as nested (kind, arguments, attributes, groups)."""
    tokens = liberty_tokens(read_text(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def group(kind):
        nonlocal position
        arguments = []
        word = take()
        while word != ")":
            if word != ",":
                arguments.append(word.strip('"'))
            word = take()
        attributes = {}
        groups = []
        if take() != "{":
            raise ViewError(f"{path}: group {kind} has no body")
        while True:
            name = take()
            if name == "}":
                return (kind, arguments, attributes, groups)
            mark = take()
            if mark == ":":
                value = []
                word = take()
                while word not in (";", "}"):
                    value.append(word.strip('"'))
                    word = take()
                if word == "}":
                    position -= 1
                attributes[name] = " ".join(value)
            elif mark == "(":
                start = position
                depth = 1
                while depth:
                    word = take()
                    depth += {"(": 1, ")": -1}.get(word, 0)
                if position < len(tokens) and tokens[position] == "{":
                    position = start
                    groups.append(group(name))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(
                        [word.strip('"') for word in tokens[start:position - 1] if word not in (",", ")", ";")])
            else:
                raise ViewError(f"{path}: unexpected '{mark}' after '{name}'")

    if take() != "library" or take() != "(":
        raise ViewError(f"{path}: does not start with a library group")
    library = group("library")
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def children(node, kind):
    return [child for child in node[3] if child[0] == kind]


def liberty_cell(path, name):
    library = read_liberty(path)
    cells = children(library, "cell")
    if [cell[1][0] for cell in cells] != [name]:
        raise ViewError(f"{path}: holds cells {[cell[1][0] for cell in cells]}, not {name} alone")
    return library, cells[0]


def liberty_pins(path, library, cell):
    """{pin: (direction, [(related pin, timing type)], [delays])} of a cell, buses expanded."""
    widths = {}
    for bus_type in children(library, "type"):
        attributes = bus_type[2]
        try:
            widths[bus_type[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        except (KeyError, ValueError):
            raise ViewError(f"{path}: type {bus_type[1][0]} has no bit range")

    def arcs(node):
        found = []
        delays = []
        for timing in children(node, "timing"):
            related = timing[2].get("related_pin")
            kind = timing[2].get("timing_type", "combinational")
            if related is None and kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise ViewError(f"{path}: pin {node[1][0]} has a timing group without related_pin")
            found.append((related, kind))
            for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
                for row in table[2].get("values", [[]])[0]:
                    try:
                        delays += [float(value) for value in row.split(",")]
                    except ValueError:
                        raise ViewError(f"{path}: unreadable delay table at pin {node[1][0]}")
        return found, delays

    pins = {}
    for pin in children(cell, "pin"):
        found, delays = arcs(pin)
        pins[pin[1][0]] = (pin[2].get("direction"), found, delays)
    for bus in children(cell, "bus"):
        name = bus[1][0]
        members = children(bus, "pin")
        if members:
            for pin in members:
                found, delays = arcs(pin)
                pins[pin[1][0]] = (pin[2].get("direction", bus[2].get("direction")), found, delays)
            continue
        if bus[2].get("bus_type") not in widths:
            raise ViewError(f"{path}: bus {name} has no known bus_type")
        first, last = widths[bus[2]["bus_type"]]
        found, delays = arcs(bus)
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{name}[{bit}]"] = (bus[2].get("direction"), found, delays)
    if not pins:
        raise ViewError(f"{path}: cell {cell[1][0]} has no pins")
    return pins


# Checks

def matches(name, pattern):
    """A pin name against a pattern whose only wildcard is '*', so that brackets stay literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def check_ports(args):
    macro = read_lef(args.lef)
    ports = read_ports(args.netlist, macro["name"])
    pins = signal_pins(macro)
    say(f"{macro['name']}: {len(pins)} signal pins in {args.lef}, {len(ports)} port bits in {args.netlist}")
    faults = []
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"port {name} has no pin in the abstract")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"pin {name} of the abstract is no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name]["direction"] != ports[name]:
            faults.append(f"pin {name} is {pins[name]['direction']} in the abstract, {ports[name]} in the netlist")
        if not pins[name]["shapes"]:
            faults.append(f"pin {name} has no shape")
    buses = {}
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    for base, bits in sorted(buses.items()):
        if sorted(bits) != list(range(min(bits), max(bits) + 1)) or base in pins:
            faults.append(f"bus {base} has bits {min(bits)} to {max(bits)} with gaps or a scalar of its name")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            faults.append(f"supply pin {supply} is missing, has no shape or is not USE {use}")
        else:
            layers = sorted({layer for layer, _ in pin["shapes"]})
            say(f"{macro['name']}: {supply} has {len(pin['shapes'])} shapes on {' '.join(layers)}")
            if args.supply_layers and set(layers) != set(args.supply_layers):
                faults.append(f"supply pin {supply} is on {' '.join(layers)}, not {' '.join(args.supply_layers)}")
    say(f"{macro['name']}: {len(buses)} buses, {len(pins) - sum(len(bits) for bits in buses.values())} scalar pins")
    return faults


def check_liberty(args):
    macro = read_lef(args.lef)
    pins = signal_pins(macro)
    untimed = {}
    for entry in args.untimed:
        pattern, _, reason = entry.partition("=")
        if not reason.strip():
            raise ViewError(f"--untimed {entry} gives no reason")
        untimed[pattern] = reason.strip()
    faults = []
    mean_delays = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        library, cell = liberty_cell(path, macro["name"])
        timed = liberty_pins(path, library, cell)
        nominal = " ".join(f"{key} {library[2].get(key, '?')}" for key in ("nom_voltage", "nom_temperature"))
        say(f"{corner}: {len(timed)} pins in {path} ({nominal})")
        for name in sorted(set(pins) - set(timed)):
            faults.append(f"{corner}: pin {name} of the abstract is missing")
        for name in sorted(set(timed) - set(pins)):
            faults.append(f"{corner}: pin {name} is not in the abstract")
        clock = timed.get(args.clock)
        if clock is None or clock[0] != "input":
            faults.append(f"{corner}: no input clock pin {args.clock}")
        else:
            tree = {kind for _, kind in clock[1]} & {"min_clock_tree_path", "max_clock_tree_path"}
            if len(tree) != 2:
                faults.append(f"{corner}: {args.clock} has no clock tree delay, so the insertion is not inside the view")
        delays = []
        counts = {"setup and hold": 0, "clock to output": 0, "listed": 0}
        used = set()
        for name in sorted(set(pins) & set(timed)):
            direction, arcs, pin_delays = timed[name]
            if direction is None or direction.upper() != pins[name]["direction"]:
                faults.append(f"{corner}: pin {name} is {direction} here, {pins[name]['direction']} in the abstract")
                continue
            if name == args.clock:
                continue
            kinds = {kind for related, kind in arcs if related == args.clock}
            if direction == "input":
                missing = [check for check in ("setup", "hold")
                           if not kinds & {f"{check}_rising", f"{check}_falling"}]
            else:
                missing = [] if kinds & {"rising_edge", "falling_edge"} else ["clock to output"]
                delays += pin_delays
            listed = [pattern for pattern in untimed if matches(name, pattern)]
            if not missing:
                counts["clock to output" if direction == "output" else "setup and hold"] += 1
            elif listed:
                counts["listed"] += 1
                used.update(listed)
            else:
                faults.append(f"{corner}: {direction} {name} has no {' or '.join(missing)} arc to {args.clock}")
        for pattern in untimed:
            if pattern not in used:
                faults.append(f"{corner}: {pattern} is listed as untimed, but no pin of it lacks an arc")
        say(f"{corner}: {counts['setup and hold']} inputs with setup and hold, {counts['clock to output']} "
            f"outputs with clock to output, {counts['listed']} listed")
        if not delays:
            faults.append(f"{corner}: no clock to output delay table")
        else:
            mean_delays[corner] = sum(delays) / len(delays)
            say(f"{corner}: mean clock to output table entry {mean_delays[corner]:.1f} ps")
    for pattern, reason in untimed.items():
        say(f"untimed {pattern}: {reason}")
    order = [corner for corner in ("slow", "typical", "fast") if corner in mean_delays]
    for faster, slower in zip(order[1:], order):
        if mean_delays[faster] >= mean_delays[slower]:
            faults.append(f"the {faster} view's clock to output ({mean_delays[faster]:.1f} ps) is not below "
                          f"the {slower} view's ({mean_delays[slower]:.1f} ps)")
    return faults


def read_def_header(path, top_partitions=None):
    """Units, die, M6 tracks and the partitions' placements of a DEF."""
    found = {"partitions": []}
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    with handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                found["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                found["die"] = numbers[:4]
            elif line.startswith("TRACKS Y") and line.split()[-2] == BAND_LAYER:
                words = line.split()
                found["tracks"] = [int(words[2]) + index * int(words[6]) for index in range(int(words[4]))]
            elif line.startswith("COMPONENTS"):
                if top_partitions is None:
                    break
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and f" {top_partitions} " in line:
                match = re.search(rf"- (\S+) {top_partitions} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise ViewError(f"{path}: cannot read the placement '{line.strip()}'")
                found["partitions"].append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    for key in ("dbu", "die", "tracks"):
        if key not in found:
            raise ViewError(f"{path}: no {'M6 tracks' if key == 'tracks' else key} in the header")
    dbu = found["dbu"]
    found["die"] = [value / dbu for value in found["die"]]
    found["tracks"] = [value / dbu for value in found["tracks"]]
    found["partitions"] = [(name, x / dbu, y / dbu, orient) for name, x, y, orient in found["partitions"]]
    return found


def read_bands(path):
    lines = [line.split("\t") for line in read_text(path).splitlines() if line.strip()]
    if not lines or lines[0] != ["y_low_um", "y_high_um", "x_low_um", "x_high_um"]:
        raise ViewError(f"{path}: not a band list")
    try:
        bands = [tuple(float(value) for value in line) for line in lines[1:]]
    except ValueError:
        raise ViewError(f"{path}: unreadable band")
    if not bands or any(len(band) != 4 for band in bands):
        raise ViewError(f"{path}: no bands, or a band without four figures")
    return sorted(bands)


def overlaps(box, low, high):
    return box[3] > low + 1e-6 and box[1] < high - 1e-6


def check_bands(args):
    macro = read_lef(args.lef)
    bands = read_bands(args.bands)
    top = read_def_header(args.top_def, args.partition)
    own = top if args.def_file == args.top_def else read_def_header(args.def_file)
    width, height = macro["size"]
    die_width = top["die"][2] - top["die"][0]
    say(f"{macro['name']}: {len(bands)} M6 bands in {args.bands}, die {die_width:.3f} um wide")
    faults = []
    for low, high, left, right in bands:
        if left > top["die"][0] + 1e-6 or right < top["die"][2] - 1e-6:
            faults.append(f"band {low:.3f} to {high:.3f} runs from x = {left:.3f} to {right:.3f}, "
                          f"not across the die")

    # Put the bands into the abstract's own frame
    if not top["partitions"]:
        raise ViewError(f"{args.top_def}: no {args.partition} placed")
    if macro["name"] == args.partition:
        partition_height = height
    elif args.partition_lef:
        partition_height = read_lef(args.partition_lef)["size"][1]
        if abs(width - die_width) > 1e-3 or abs(height - (top["die"][3] - top["die"][1])) > 1e-3:
            faults.append(f"the abstract is {width:.3f} x {height:.3f} um, unlike the die")
    else:
        raise ViewError("the top's band check needs --partition-lef")
    rows = sorted({(y, orient) for _, _, y, orient in top["partitions"]})
    relative = {}
    for y, orient in rows:
        inside = [(low, high) for low, high, _, _ in bands
                  if low >= y - 1e-6 and high <= y + partition_height + 1e-6]
        if orient in ("N", "FN"):
            relative[y] = sorted((round(low - y, 3), round(high - y, 3)) for low, high in inside)
        elif orient in ("S", "FS"):
            relative[y] = sorted((round(y + partition_height - high, 3), round(y + partition_height - low, 3))
                                 for low, high in inside)
        else:
            raise ViewError(f"a partition is turned {orient}, which leaves no horizontal bands")
    first = rows[0][0]
    for y, _ in rows:
        if relative[y] != relative[first]:
            faults.append(f"the row at y = {y:.3f} has bands {relative[y]}, the row at {first:.3f} {relative[first]}")
    outside = [band for band in bands
               if not any(band[0] >= y - 1e-6 and band[1] <= y + partition_height + 1e-6 for y, _ in rows)]
    if outside:
        faults.append(f"{len(outside)} bands lie outside every partition row")
    if macro["name"] == args.partition:
        own_bands = relative[first]
        frames = [(0.0, own_bands)]
    else:
        own_bands = [(low, high) for low, high, _, _ in bands]
        frames = [(y, [(low - y, high - y) for low, high in own_bands
                       if low >= y - 1e-6 and high <= y + partition_height + 1e-6])
                  for y in sorted({y for y, _ in rows})]

    # Hold every M6 shape of the abstract off the bands
    shapes = [("obstruction", box) for box in macro["obs"].get(BAND_LAYER, [])]
    for name, pin in macro["pins"].items():
        shapes += [(f"pin {name}", box) for layer, box in pin["shapes"] if layer == BAND_LAYER]
    if not macro["obs"].get(BAND_LAYER):
        faults.append(f"the abstract has no {BAND_LAYER} obstruction")
    for low, high in own_bands:
        inside = [f"{kind} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"
                  for kind, box in shapes if overlaps(box, low, high)]
        for text in inside[:5]:
            faults.append(f"{BAND_LAYER} {text} lies in the band {low:.3f} to {high:.3f}")
        if len(inside) > 5:
            faults.append(f"and {len(inside) - 5} more {BAND_LAYER} shapes in the band {low:.3f} to {high:.3f}")

    # Count the M6 tracks of the bands over each partition
    half = args.track_width / 2
    for offset, frame_bands in frames:
        tracks = [y - offset for y in own["tracks"] if half <= y - offset <= partition_height - half]
        free = [y for y in tracks if any(y - half >= low - 1e-6 and y + half <= high + 1e-6 for low, high in frame_bands)]
        say(f"{macro['name']}: {len(frame_bands)} bands hold {len(free)} of the {len(tracks)} {BAND_LAYER} tracks "
            f"over the partition at y = {offset:.3f}")
        if not tracks or 3 * len(free) < len(tracks):
            faults.append(f"the bands at y = {offset:.3f} hold {len(free)} of {len(tracks)} {BAND_LAYER} tracks, "
                          f"less than a third")
    return faults


# Constraints

# Every command that is no Tcl command is recorded with its arguments. A query
# returns its own text, so that the commands that take its result record it.
# The view may source no file. The committed constraints source the sign-off
# command's helper, which is not read: its at_mean_arrival is answered with the
# reference pin that the view must name.
SDC_RECORDER = r"""
lassign $argv path role pin
set file [open $path]
set text [read $file]
close $file
interp create constraints
constraints eval [list set ::pin $pin]
constraints eval {
  set ::calls {}
  proc unknown {args} {
    lappend ::calls $args
    if {[string match get_* [lindex $args 0]] || [lindex $args 0] in {all_clocks all_inputs all_outputs}} {
      return "\[$args\]"
    }
    return ""
  }
}
if {$role eq "view"} {
  constraints eval {
    proc source {path} {
      error "sources $path, which a hand-off view may not need"
    }
  }
} else {
  constraints eval {
    proc source {path} {}
    proc at_mean_arrival {clock} {
      lappend ::calls [list get_pins $::pin]
      return [list -clock $clock -reference_pin "\[[list get_pins $::pin]\]"]
    }
  }
}
if {[catch {constraints eval $text} message]} {
  puts "error: $message"
  exit 2
}
foreach call [constraints eval {set ::calls}] {
  puts "call: $call"
}
"""


def sdc_calls(path, grade, role, pin):
    """The commands that an SDC gives with CLS_GRADE set to a grade, or unset where grade is None."""
    environment = {key: value for key, value in os.environ.items() if key not in ("CLS_GRADE", "CLS_SCAN_EN_FREE")}
    if grade is not None:
        environment["CLS_GRADE"] = grade
    read_text(path)
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path, role, pin], input=SDC_RECORDER, env=environment,
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"tclsh could not read {path}: {error}")
    lines = result.stdout.splitlines()
    errors = [line[len("error: "):] for line in lines if line.startswith("error: ")]
    if result.returncode or errors:
        where = f"with CLS_GRADE={grade}" if grade is not None else "without CLS_GRADE"
        raise ViewError(f"{path} fails {where}: {errors[0] if errors else result.stderr.strip()[:300]}")
    return [line[len("call: "):] for line in lines if line.startswith("call: ")]


def read_reference(path):
    """The reference pin that the port delays must name."""
    rows = [line.split("\t") for line in read_text(path).splitlines()]
    pins = [row[1] for row in rows if len(row) == 2 and row[0] == "pin"]
    if len(pins) != 1 or not pins[0]:
        raise ViewError(f"{path} names no single reference pin")
    return pins[0]


# A timer reads the view on the hand-off netlist in a session that can source
# no file, and writes back the port delays that it holds.
SDC_TIMER = r"""
proc source {args} {
  error "sources [lindex $args end], which a hand-off view may not need"
}
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
if {![link_design $::env(READBACK_TOP)]} {
  puts "error: $::env(READBACK_TOP) does not link"
  exit 2
}
if {[catch {read_sdc $::env(READBACK_VIEW)} message]} {
  puts "error: $message"
  exit 2
}
write_sdc -no_timestamp $::env(READBACK_OUT)
puts "read back"
"""
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def timed_readback(args, pin):
    """Faults of the view as a timer reads it on the netlist."""
    out = os.path.join(args.work, os.path.splitext(os.path.basename(args.view))[0])
    os.makedirs(out, exist_ok=True)
    written = os.path.join(out, "written.sdc")
    if os.path.exists(written):
        os.remove(written)
    environment = dict(os.environ, READBACK_LIBS=" ".join(args.liberty), READBACK_NETLIST=args.netlist,
                       READBACK_TOP=args.top, READBACK_VIEW=os.path.abspath(args.view), READBACK_OUT=written)
    environment.pop("CLS_GRADE", None)
    try:
        result = subprocess.run([args.sta, "-no_splash", "-exit", "/dev/stdin"], input=SDC_TIMER, env=environment,
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"the timer could not read {args.view}: {error}")
    with open(os.path.join(out, "timer.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    errors = [line[len("error: "):] for line in result.stdout.splitlines() if line.startswith("error: ")]
    if result.returncode or errors or "read back" not in result.stdout:
        detail = errors[0] if errors else (result.stdout + result.stderr).strip()[-300:]
        return [f"the timer stops in {args.view} on {args.netlist}: {detail}"]
    delays = [line for line in read_text(written).splitlines() if PORT_DELAY.match(line)]
    if not delays:
        return [f"the timer holds no port delay from {args.view}"]
    faults = []
    for line in delays:
        found = REFERENCE.search(line)
        if not found or found.group(1) != pin:
            faults.append(f"the timer holds a port delay against {found.group(1) if found else 'the clock alone'}, "
                          f"not {pin}: {line[:160]}")
            break
    if not faults:
        say(f"{args.view}: the timer holds {len(delays)} port delays, each against {pin}")
    return faults


def check_sdc(args):
    faults = []
    text = read_text(args.view)
    if not text.startswith("# Generated by make handoff"):
        faults.append(f"{args.view} does not begin with the line that marks it as built by make handoff")
    if "env(CLS_GRADE)" in text:
        faults.append(f"{args.view} reads CLS_GRADE, which the chip's own runs do not set")
    pin = read_reference(args.reference)
    try:
        view = sdc_calls(args.view, None, "view", pin)
    except ViewError as error:
        return faults + [str(error)]
    committed = sdc_calls(args.constraints, args.grade, "committed", pin)
    say(f"{args.view}: {len(view)} commands without CLS_GRADE, {args.constraints}: {len(committed)} at {args.grade}")
    for index, (built, wanted) in enumerate(zip(view, committed)):
        if built != wanted:
            faults.append(f"command {index + 1} differs from {args.constraints} at {args.grade}: "
                          f"'{built[:120]}' for '{wanted[:120]}'")
            break
    if len(view) != len(committed):
        faults.append(f"{args.view} gives {len(view)} commands, {args.constraints} {len(committed)} at {args.grade}")
    if args.period_ns is not None:
        clocks = [call.split() for call in view if call.startswith("create_clock ")]
        periods = [words[words.index("-period") + 1] for words in clocks if "-period" in words[:-1]]
        if len(periods) != 1:
            faults.append(f"{args.view} creates {len(periods)} clocks with a period, not one")
        elif abs(float(periods[0]) - args.period_ns * 1000) > 0.05:
            faults.append(f"{args.view} clocks clk at {periods[0]} ps, the grade {args.grade} at "
                          f"{args.period_ns * 1000:.1f} ps")
        else:
            say(f"{args.view}: clk at {periods[0]} ps, as the design file of {args.grade} gives")
    if args.netlist:
        faults += timed_readback(args, pin)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of one level.")
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="abstract pins against the netlist's ports")
    ports.add_argument("--lef", required=True)
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--supply-layers", nargs="*", default=[], help="layers that the supply pins must use")
    liberty = commands.add_parser("liberty", help="Liberty pins and arcs against the abstract")
    liberty.add_argument("--lef", required=True)
    liberty.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    liberty.add_argument("--clock", default="clk")
    liberty.add_argument("--untimed", action="append", default=[], metavar="PATTERN=REASON",
                         help="pins that may lack an arc, with the reason")
    bands = commands.add_parser("bands", help="reserved M6 bands against the abstract")
    bands.add_argument("--lef", required=True)
    bands.add_argument("--bands", required=True, help="the top's full-width M6 obstructions")
    bands.add_argument("--top-def", required=True, help="routed top, for the partitions' rows")
    bands.add_argument("--def", dest="def_file", required=True, help="routed DEF of this level, for its M6 tracks")
    bands.add_argument("--partition-lef", help="partition abstract, for the rows' height at the top")
    bands.add_argument("--partition", default="cls_pipe", help="the partition's master name")
    bands.add_argument("--track-width", type=float, default=0.032, help="M6 wire width, um")
    sdc = commands.add_parser("sdc", help="handed-over constraints against the committed ones at their grade")
    sdc.add_argument("--view", required=True, help="the handed-over SDC, which must not read CLS_GRADE")
    sdc.add_argument("--constraints", required=True, help="the committed SDC, which reads CLS_GRADE")
    sdc.add_argument("--grade", required=True)
    sdc.add_argument("--period-ns", type=float, help="the grade's functional period, which clk must have")
    sdc.add_argument("--reference", required=True, help="the reference pin of the port delays, as measured")
    sdc.add_argument("--netlist", help="the hand-off netlist, on which a timer reads the view")
    sdc.add_argument("--top", help="the netlist's top module")
    sdc.add_argument("--liberty", nargs="+", default=[], help="every Liberty file that the netlist needs")
    sdc.add_argument("--sta", default="sta", help="the timer")
    sdc.add_argument("--work", default="readback", help="folder of the timer's logs")
    args = parser.parse_args()
    if args.command == "sdc" and args.netlist and not (args.top and args.liberty):
        parser.error("--netlist needs --top and --liberty")

    check = {"ports": check_ports, "liberty": check_liberty, "bands": check_bands, "sdc": check_sdc}[args.command]
    try:
        faults = check(args)
    except ViewError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    for fault in faults[:40]:
        say(fault)
    if len(faults) > 40:
        say(f"and {len(faults) - 40} more")
    checked = args.view if args.command == "sdc" else args.lef
    if faults:
        say(f"FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'} in the {args.command} check of {checked}")
        sys.exit(1)
    say(f"PASS, {args.command} of {checked}")


if __name__ == "__main__":
    main()
