#!/usr/bin/env python3
"""Bus plan of the routed top"""

import argparse
import collections
import hashlib
import os
import re
import sys

# Trace limits, in registers, nets and um
CONTROL_FANOUT = 64
CONE_LIMIT = 400
PIN_REACH = 0.1
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# Partition pins of each bus, and the way they run
BUSES = (
    ("key", "Key", "in", ("key_valid", "key_tag", "key_data")),
    ("result", "Result", "out", ("res_valid", "res_kind", "res_tag", "res_action")),
    ("request", "Configuration request", "in", ("cfg_req_valid", "cfg_req_data")),
    ("credit", "Credit", "out", ("cfg_credit",)),
    ("response", "Read response", "out", ("cfg_rsp_valid", "cfg_rsp_data")),
)
PER_INSTANCE = ("key", "result")
NOT_BUSES = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")


class TraceError(Exception):
    pass


def log(message):
    print(f"bus_plan: {message}", flush=True)


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def plain(name):
    """A DEF or Verilog name without its escapes."""
    return name.lstrip("\\").replace("\\", "")


# LEF

def read_lef(paths):
    """Masters of the LEF files: size, class and signal pins with direction, use and shapes."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                text_pin = pin.group(2)
                direction = re.search(r"DIRECTION (\w+)", text_pin)
                use = re.search(r"USE (\w+)", text_pin)
                shapes = []
                layer = None
                for line in text_pin.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(v) for v in words[1:5])))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": shapes,
                }
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


# DEF

def def_statements(handle, section):
    """The statements of one DEF section, each as a list of words."""
    words = []
    for line in handle:
        tokens = line.split()
        if tokens[:2] == ["END", section]:
            if words:
                raise TraceError(f"DEF section {section} ends inside a statement: {' '.join(words[:6])}")
            return
        for token in tokens:
            if token == ";":
                yield words
                words = []
            elif token.endswith(";") and token != ";":
                words.append(token[:-1])
                yield words
                words = []
            else:
                words.append(token)
    raise TraceError(f"DEF section {section} has no END")


def parse_route(words, net):
    """Wire length by layer (in DEF units) and the wire ends of one net's routing."""
    lengths = collections.Counter()
    ends = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            raise TraceError(f"net {net}: unparsed routing word {words[index]}")
        layer = words[index + 1]
        if layer not in LAYERS:
            raise TraceError(f"net {net}: unknown routing layer {layer}")
        index += 2
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if words[index] == "TAPER" else 2
        last = None
        via_seen = False
        while index < len(words) and words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3) or via_seen:
                    raise TraceError(f"net {net}: unparsed point {' '.join(words[index:close + 1])}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    if x != last[0] and y != last[1]:
                        raise TraceError(f"net {net}: diagonal wire on {layer}")
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                ends.append((layer, x, y))
                index = close + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise TraceError(f"net {net}: unparsed patch {' '.join(words[index:index + 7])}")
                index += 7
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                raise TraceError(f"net {net}: virtual wire, not read")
            elif re.fullmatch(r"[A-Za-z][\w\-]*", word) and last is not None:
                via_seen = True
                index += 1
            else:
                raise TraceError(f"net {net}: unparsed routing word {word}")
        if index < len(words) and words[index] == "+":
            raise TraceError(f"net {net}: unparsed net property after the routing: {' '.join(words[index:index + 3])}")
    return lengths, ends


def read_def(path):
    """Components, ports and nets of a routed DEF."""
    design = {"components": {}, "ports": {}, "nets": {}, "dbu": None, "die": None, "name": None}
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design["name"] is None:
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) for v in words if v.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "COMPONENTS":
                log(f"reading {words[1]} components")
                read_components(def_statements(handle, "COMPONENTS"), design["components"])
                seen.add("COMPONENTS")
            elif words[0] == "PINS":
                log(f"reading {words[1]} ports")
                read_ports(def_statements(handle, "PINS"), design["ports"])
                seen.add("PINS")
            elif words[0] == "NETS":
                log(f"reading {words[1]} nets")
                read_nets(def_statements(handle, "NETS"), design["nets"])
                seen.add("NETS")
            elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                              "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"):
                for _ in def_statements(handle, words[0]):
                    pass
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise TraceError(f"{path} has no {section} section")
    if design["dbu"] is None or design["die"] is None or design["name"] is None:
        raise TraceError(f"{path} has no DESIGN, UNITS or DIEAREA")
    return design


def read_components(statements, components):
    for words in statements:
        if words[0] != "-":
            raise TraceError(f"unparsed component statement: {' '.join(words[:6])}")
        name, master = plain(words[1]), words[2]
        place = None
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise TraceError(f"component {name}: unparsed word {words[index]}")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                index += 3
            elif key == "UNPLACED":
                index += 2
            else:
                raise TraceError(f"component {name}: unparsed property {key}")
        components[name] = {"master": master, "place": place}


def read_ports(statements, ports):
    for words in statements:
        if words[0] != "-":
            raise TraceError(f"unparsed port statement: {' '.join(words[:6])}")
        name = plain(words[1])
        text = " ".join(words)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        if not direction or not net:
            raise TraceError(f"port {name}: no direction or net")
        ports[name] = {"direction": direction.group(1), "net": plain(net.group(1))}


def read_nets(statements, nets):
    for words in statements:
        if words[0] != "-":
            raise TraceError(f"unparsed net statement: {' '.join(words[:6])}")
        name = plain(words[1])
        index = 2
        pins = []
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise TraceError(f"net {name}: unparsed connection {' '.join(words[index:index + 5])}")
            pins.append((plain(words[index + 1]), plain(words[index + 2])))
            index += 4
        route = []
        while index < len(words):
            if words[index] != "+":
                raise TraceError(f"net {name}: unparsed word {words[index]}")
            key = words[index + 1]
            if key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = index + 1
                while end < len(words) and not (words[end] == "+" and end + 1 < len(words)
                                                and words[end + 1] in ("USE", "NONDEFAULTRULE", "SOURCE",
                                                                       "WEIGHT", "PROPERTY", "SHAPE")):
                    end += 1
                route.extend(words[index + 1:end])
                index = end
            else:
                raise TraceError(f"net {name}: unparsed property {key}")
        lengths, ends = parse_route(route, name)
        nets[name] = {"pins": pins, "lengths": lengths, "ends": ends}


# Verilog

def read_verilog(path):
    """Cell instances of a flat netlist, each pin with its list of nets, and the assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|\d+|[(){}.,;=\[\]:]",
                        text)
    instances = {}
    assigns = {}
    index = 0

    def statement_end(start):
        return tokens.index(";", start)

    while index < len(tokens):
        token = tokens[index]
        if token in ("module", "input", "output", "inout", "wire", "endmodule"):
            index = index + 1 if token == "endmodule" else statement_end(index) + 1
        elif token == "assign":
            end = statement_end(index)
            left, right = tokens[index + 1], tokens[index + 3:end]
            if tokens[index + 2] != "=" or len(right) != 1:
                raise TraceError(f"netlist: unparsed assign {' '.join(tokens[index:end])}")
            assigns[plain(left)] = plain(right[0])
            index = end + 1
        else:
            master, name = token, plain(tokens[index + 1])
            if tokens[index + 2] != "(":
                raise TraceError(f"netlist: unparsed statement at {master} {name}")
            end = statement_end(index)
            body = tokens[index + 3:end - 1]
            pins = {}
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise TraceError(f"netlist: instance {name}: unparsed connection near {body[position:position + 4]}")
                pin = body[position + 1]
                close = position + 3
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(body[close], 0)
                    close += 1
                nets = [plain(word) for word in body[position + 3:close - 1] if word not in ("{", "}", ",")]
                pins[pin] = nets
                position = close
            instances[name] = {"master": master, "pins": pins}
            index = end + 1
    return instances, assigns


# Connectivity

class Design:
    def __init__(self, layout, masters, control_fanout=CONTROL_FANOUT):
        self.layout = layout
        self.masters = masters
        self.control_fanout = control_fanout
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.dbu = layout["dbu"]
        self.pin_net = {}
        for name, net in self.nets.items():
            for pin in net["pins"]:
                self.pin_net[pin] = name
        self.cache_up = {}
        self.cache_fanout = {}

    def master(self, component):
        if component == "PIN":
            return None
        master = self.masters.get(self.components[component]["master"])
        if master is None:
            raise TraceError(f"no LEF for {self.components[component]['master']} of {component}")
        return master

    def kind(self, component):
        name = self.components[component]["master"]
        master = self.master(component)
        if master["class"] == "BLOCK":
            return "partition"
        pins = master["pins"]
        if any(p["use"] == "CLOCK" for p in pins.values()) and ("QN" in pins or "Q" in pins):
            return "register"
        if name.startswith(("BUF", "HB")):
            return "buffer"
        if name.startswith("INV"):
            return "inverter"
        if name.startswith("TIE"):
            return "tie"
        return "logic"

    def direction(self, component, pin):
        if component == "PIN":
            port = self.layout["ports"][pin]
            return "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
        return self.master(component)["pins"][pin]["direction"]

    def driver(self, net):
        drivers = [p for p in self.nets[net]["pins"] if self.direction(*p) == "OUTPUT"]
        if len(drivers) != 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def net_of(self, component, pin):
        net = self.pin_net.get((component, pin))
        if net is None:
            raise TraceError(f"pin {component}/{pin} is on no net")
        return net

    def inputs(self, component):
        master = self.master(component)
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")
                and (component, pin) in self.pin_net]

    def outputs(self, component):
        master = self.master(component)
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "OUTPUT" and (component, pin) in self.pin_net]

    def output_net(self, component):
        outputs = self.outputs(component)
        if len(outputs) != 1:
            raise TraceError(f"{component} has {len(outputs)} connected outputs")
        return self.net_of(component, outputs[0])

    def data_inputs(self, register):
        pins = [pin for pin in self.inputs(register)
                if pin not in ("SI", "SE") and self.master(register)["pins"][pin]["use"] != "CLOCK"]
        if not pins:
            raise TraceError(f"register {register} has no data input")
        return pins

    def upstream_ends(self, net, depth=0):
        """Registers, ports and partition pins that drive a net through gates."""
        if net in self.cache_up:
            return self.cache_up[net]
        if depth > CONE_LIMIT:
            raise TraceError(f"net {net}: no register within {CONE_LIMIT} gates upstream")
        component, pin = self.driver(net)
        if component == "PIN":
            ends = frozenset([("port", pin)])
        else:
            kind = self.kind(component)
            if kind in ("register", "partition"):
                ends = frozenset([(kind, component if kind == "register" else f"{component}/{pin}")])
            elif kind == "tie":
                ends = frozenset()
            else:
                found = set()
                for source in self.inputs(component):
                    found |= self.upstream_ends(self.net_of(component, source), depth + 1)
                ends = frozenset(found)
        self.cache_up[net] = ends
        return ends

    def fanout(self, register):
        """Number of register data inputs that a register reaches through gates, capped."""
        if register in self.cache_fanout:
            return self.cache_fanout[register]
        count = 0
        seen = set()
        stack = [self.net_of(register, pin) for pin in self.outputs(register)]
        while stack and count <= self.control_fanout:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.nets[net]["pins"]:
                if component == "PIN" or self.direction(component, pin) != "INPUT":
                    continue
                kind = self.kind(component)
                if kind == "register" and pin not in ("SI", "SE"):
                    count += 1
                elif kind in ("buffer", "inverter", "logic"):
                    stack.extend(self.net_of(component, out) for out in self.outputs(component))
        self.cache_fanout[register] = count
        return count

    def is_control(self, end):
        return end[0] == "register" and self.fanout(end[1]) > self.control_fanout

    def cone_up(self, net):
        """The gates and nets between a net and the registers or ports that drive it.

        A gate input driven only by control registers (the reset, whose fanout is far
        above any bus bit's) is left out, so a valid bit's reset gating does not pull
        the reset tree into the bus."""
        cells, nets, ends = [], [], set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            if len(nets) > CONE_LIMIT:
                raise TraceError(f"net {net}: cone of more than {CONE_LIMIT} nets")
            component, pin = self.driver(current)
            if component == "PIN":
                ends.add(("port", pin))
                continue
            kind = self.kind(component)
            if kind == "register":
                ends.add(("register", component))
                continue
            if kind == "partition":
                ends.add(("partition", f"{component}/{pin}"))
                continue
            if kind == "tie":
                continue
            cells.append(component)
            for source in self.inputs(component):
                source_net = self.net_of(component, source)
                found = self.upstream_ends(source_net)
                if found and all(self.is_control(end) for end in found):
                    continue
                stack.append(source_net)
        return cells, nets, ends

    def cone_down(self, net):
        """The gates and nets between a net and the register data inputs, ports and
        partition pins that it reaches.

        Scan inputs and scan ports are not followed, and a branch that ends only at
        them (the buffered tail of a chain at the scan_out port) is left out."""
        ends = set()
        children = {}
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in children:
                continue
            children[current] = []
            if len(children) > CONE_LIMIT:
                raise TraceError(f"net {net}: cone of more than {CONE_LIMIT} nets")
            for component, pin in self.nets[current]["pins"]:
                if self.direction(component, pin) != "INPUT":
                    continue
                if component == "PIN":
                    if not pin.startswith("scan_out"):
                        ends.add(("port", pin))
                        reached.add(current)
                    continue
                kind = self.kind(component)
                if kind == "register":
                    if pin in self.data_inputs(component):
                        ends.add(("register", component))
                        reached.add(current)
                elif kind == "partition":
                    ends.add(("partition", f"{component}/{pin}"))
                    reached.add(current)
                elif kind != "tie":
                    outputs = [self.net_of(component, out) for out in self.outputs(component)]
                    children[current].append((component, outputs))
                    stack.extend(outputs)

        # Keep what leads to an end
        useful = {}

        def leads(current):
            if current not in useful:
                useful[current] = False
                below = [leads(output) for _, outputs in children[current] for output in outputs]
                useful[current] = current in reached or any(below)
            return useful[current]

        leads(net)
        nets = [current for current in children if useful.get(current)]
        cells = [component for current in nets for component, outputs in children[current]
                 if any(useful.get(output) for output in outputs)]
        return cells, nets, ends

    def location(self, component):
        place = self.components[component]["place"]
        if place is None:
            raise TraceError(f"{component} is not placed")
        width, height = self.master(component)["size"]
        return (place[0] / self.dbu + width / 2, place[1] / self.dbu + height / 2)


# Floorplan

def floorplan(design, partition):
    """Rows, spine and north zone from the placed partitions."""
    partitions = {}
    for name, data in design.components.items():
        if design.kind(name) == "partition":
            partitions[name] = data
    if len(partitions) != 8:
        raise TraceError(f"expected 8 partitions, found {len(partitions)}")
    others = sorted(name for name, data in partitions.items() if data["master"] != partition)
    if others:
        raise TraceError(f"partitions {', '.join(others)} are not {partition}")
    width, height = design.master(next(iter(partitions)))["size"]
    dbu = design.dbu
    places = {name: (data["place"][0] / dbu, data["place"][1] / dbu, data["place"][2])
              for name, data in partitions.items()}
    bottoms = sorted({place[1] for place in places.values()}, reverse=True)
    if len(bottoms) != 4:
        raise TraceError(f"expected four rows of partitions, found {len(bottoms)}")
    west = [place for place in places.values() if place[2] in ("FN", "MY")]
    east = [place for place in places.values() if place[2] in ("N", "R0")]
    if len(west) != 4 or len(east) != 4:
        raise TraceError("expected four MY copies west of the spine and four R0 copies east of it")
    spine = (max(place[0] for place in west) + width, min(place[0] for place in east))
    plan = {
        "partition": partition,
        "width": width,
        "height": height,
        "places": places,
        "rows": {name: bottoms.index(place[1]) for name, place in places.items()},
        "row_bottoms": bottoms,
        "north": bottoms[0] + height,
        "spine": spine,
        "die": tuple(v / dbu for v in design.layout["die"]),
    }
    return plan


def place_of(plan, point):
    """Where a cell stands: the north zone, the spine at a row, or elsewhere."""
    x, y = point
    if y >= plan["north"]:
        return "north zone"
    channel = plan["row_bottoms"][0] - (plan["row_bottoms"][1] + plan["height"]) if len(plan["row_bottoms"]) > 1 else 0
    if plan["spine"][0] <= x <= plan["spine"][1]:
        for row, bottom in enumerate(plan["row_bottoms"]):
            if bottom - channel <= y <= bottom + plan["height"] + channel:
                return f"spine, row {row}"
        return "spine"
    return "elsewhere"


def pin_box(plan, masters, instance, pin):
    """A partition pin's shapes in top coordinates, in microns."""
    x0, y0, orient = plan["places"][instance]
    shapes = []
    for layer, (left, bottom, right, top) in masters[plan["partition"]]["pins"][pin]["shapes"]:
        if orient in ("FN", "MY"):
            left, right = plan["width"] - right, plan["width"] - left
        elif orient not in ("N", "R0"):
            raise TraceError(f"{instance}: orientation {orient} not handled")
        shapes.append((layer, (x0 + left, y0 + bottom, x0 + right, y0 + top)))
    return shapes


def check_pin_reach(design, plan, masters, instance, pin, net):
    """The net's wire must end on the partition pin's shape, on the pin's layer."""
    dbu = design.dbu
    for layer, (left, bottom, right, top) in pin_box(plan, masters, instance, pin):
        for end_layer, x, y in design.nets[net]["ends"]:
            if end_layer == layer and left - PIN_REACH <= x / dbu <= right + PIN_REACH \
                    and bottom - PIN_REACH <= y / dbu <= top + PIN_REACH:
                return layer
    raise TraceError(f"net {net}: no wire ends on {instance}/{pin}")


# Tracing

def trace_bit(design, plan, instance, pin, direction):
    """Registers, gates and nets of one bus bit from the partition pin to the north zone."""
    stages = []
    net = design.net_of(instance, pin)
    frontier = [("pin", net)]
    for _ in range(8):
        cells, nets, ends = set(), set(), set()
        for _, start in frontier:
            if direction == "in":
                part = design.cone_up(start)
            else:
                part = design.cone_down(start)
            cells.update(part[0])
            nets.update(part[1])
            ends.update(part[2])
        registers = sorted(end[1] for end in ends if end[0] == "register")
        others = sorted(f"{end[0]} {end[1]}" for end in ends if end[0] != "register")
        if not registers or others:
            raise TraceError(f"{instance}/{pin}: reaches {', '.join(registers + others) or 'nothing'}, "
                             f"not registers alone")
        places = {register: place_of(plan, design.location(register)) for register in registers}
        stages.append({"cells": cells, "nets": nets, "registers": registers, "places": places})
        if all(place == "north zone" for place in places.values()):
            return stages
        if any(place == "north zone" for place in places.values()):
            raise TraceError(f"{instance}/{pin}: reaches the north zone and the rows in one step")
        frontier = []
        for register in registers:
            if direction == "in":
                frontier.extend(("register", design.net_of(register, d)) for d in design.data_inputs(register))
            else:
                frontier.extend(("register", design.net_of(register, q)) for q in design.outputs(register))
    raise TraceError(f"{instance}/{pin}: no north-zone register within 8 registers")


def register_group(name):
    """A register's name without its bit, for the table."""
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def collect(design, plan, masters):
    """Trace every bus bit of every partition and group the bits into buses."""
    pins = masters[plan["partition"]]["pins"]
    signal_pins = sorted(p for p, data in pins.items() if data["use"] not in ("POWER", "GROUND"))
    assigned = {}
    for pin in signal_pins:
        base, _ = split_bit(pin)
        for key, _, direction, bases in BUSES:
            if base in bases:
                assigned[pin] = (key, direction)
        if pin not in assigned and base not in NOT_BUSES:
            raise TraceError(f"partition pin {pin} belongs to no bus")
    groups = collections.OrderedDict()
    for key, title, direction, _ in BUSES:
        for instance in sorted(plan["places"], key=lambda name: int(name[len("u_pipe"):])):
            row = plan["rows"][instance]
            group = (key, f"u_pipe{instance[6:]}" if key in PER_INSTANCE else f"row {row}")
            groups.setdefault(group, {"key": key, "title": title, "direction": direction, "row": row,
                                      "instances": [], "bits": []})
            groups[group]["instances"].append(instance)
    total = len(assigned) * len(plan["places"])
    done = 0
    for group in groups.values():
        for instance in group["instances"]:
            for pin in signal_pins:
                if assigned.get(pin, (None,))[0] != group["key"]:
                    continue
                net = design.net_of(instance, pin)
                layer = check_pin_reach(design, plan, masters, instance, pin, net)
                stages = trace_bit(design, plan, instance, pin, assigned[pin][1])
                group["bits"].append({"instance": instance, "pin": pin, "layer": layer, "stages": stages})
                done += 1
                if done % 400 == 0:
                    log(f"traced {done} of {total} partition pins")
    log(f"traced {done} of {total} partition pins")
    return groups


def length_um(design, nets):
    counts = collections.Counter()
    for net in nets:
        counts.update(design.nets[net]["lengths"])
    return {layer: value / design.dbu for layer, value in counts.items()}


def summarize(design, groups, synthesized):
    """Stations, repeaters, layers and lengths of every bus, with nets shared between buses apart."""
    owners = collections.defaultdict(set)
    for name, group in groups.items():
        for bit in group["bits"]:
            for stage in bit["stages"]:
                for net in stage["nets"]:
                    owners[net].add(name)
    rows = []
    shared = {}
    for name, group in groups.items():
        if not group["bits"]:
            raise TraceError(f"bus {name[0]} {name[1]} has no bits")
        depths = {len(bit["stages"]) for bit in group["bits"]}
        if len(depths) != 1:
            raise TraceError(f"bus {name[0]} {name[1]}: its bits pass {sorted(depths)} registers")
        depth = depths.pop()
        if depth < 2:
            raise TraceError(f"bus {name[0]} {name[1]}: no station between the north zone and the pins")
        common = shared.setdefault(group["key"], {"nets": set(), "cells": set(), "groups": set()})
        stations, north, places, points = set(), set(), set(), []
        hop = {"nets": set(), "cells": set()}
        stub = {"nets": set(), "cells": set()}
        per_bit = []
        for bit in group["bits"]:
            own = set()
            for index, stage in enumerate(bit["stages"]):
                last = index == depth - 1
                for register in stage["registers"]:
                    if last:
                        north.add(register_group(register))
                    else:
                        stations.add(register_group(register))
                        places.add(stage["places"][register])
                        points.append(design.location(register))
                part = stub if index == 0 else hop
                for net in stage["nets"]:
                    if owners[net] == {name}:
                        part["nets"].add(net)
                        own.add(net)
                    else:
                        common["nets"].add(net)
                        common["groups"].add(name)
                for cell in stage["cells"]:
                    if owners[design.output_net(cell)] == {name}:
                        part["cells"].add(cell)
                    else:
                        common["cells"].add(cell)
            per_bit.append(sum(length_um(design, own).values()))
        if not stations:
            raise TraceError(f"bus {name[0]} {name[1]}: no stations found")
        rows.append({
            "name": name,
            "group": group,
            "bits": len(group["bits"]),
            "depth": depth,
            "stations": sorted(stations),
            "north": sorted(north),
            "places": sorted(places),
            "box": (min(p[0] for p in points), max(p[0] for p in points),
                    min(p[1] for p in points), max(p[1] for p in points)),
            "hop": figures(design, hop, synthesized),
            "stub": figures(design, stub, synthesized),
            "layers": length_um(design, hop["nets"] | stub["nets"]),
            "per_bit": (min(per_bit), max(per_bit)),
        })
    shared = {key: dict(figures(design, part, synthesized), groups=part["groups"])
              for key, part in shared.items() if part["nets"]}
    return rows, shared


def figures(design, part, synthesized):
    repeaters = {cell for cell in part["cells"]
                 if design.kind(cell) in ("buffer", "inverter") and cell not in synthesized}
    layers = length_um(design, part["nets"])
    return {
        "nets": len(part["nets"]),
        "repeaters": len(repeaters),
        "gates": len(part["cells"] - repeaters),
        "layers": layers,
        "length": sum(layers.values()),
    }


# Cross-check with the netlist

def cross_check(design, instances, assigns, nets):
    """Every traced net must join the same pins in the netlist as in the DEF."""
    netlist_pins = collections.defaultdict(set)
    for name, data in instances.items():
        for pin, wires in data["pins"].items():
            if len(wires) == 1:
                netlist_pins[wires[0]].add((name, pin))
            else:
                for bit, wire in enumerate(reversed(wires)):
                    netlist_pins[wire].add((name, f"{pin}[{bit}]"))
    for port, wire in assigns.items():
        netlist_pins[wire].add(("PIN", port))
    for net in nets:
        layout = {pin for pin in design.nets[net]["pins"]}
        layout_cells = {pin for pin in layout if pin[0] != "PIN"}
        ports = {pin for pin in layout if pin[0] == "PIN"}
        netlist = netlist_pins.get(net)
        if netlist is None:
            # A port's net carries the port's name in the netlist
            names = [pin[1] for pin in ports]
            netlist = set()
            for name in names:
                netlist |= netlist_pins.get(name, set())
            if not netlist:
                raise TraceError(f"net {net} is not in the netlist")
        netlist_cells = {pin for pin in netlist if pin[0] != "PIN"}
        if netlist_cells != layout_cells:
            missing = sorted(layout_cells ^ netlist_cells)[:3]
            raise TraceError(f"net {net} differs between the DEF and the netlist: {missing}")


# Partition edge

def pin_order(masters, partition):
    """Signal pins of the partition's x = 0 edge from north to south, in runs."""
    master = masters[partition]
    entries = []
    for pin, data in master["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        if len(data["shapes"]) != 1:
            raise TraceError(f"partition pin {pin} has {len(data['shapes'])} shapes")
        layer, (left, bottom, right, top) = data["shapes"][0]
        if left != 0.0:
            raise TraceError(f"partition pin {pin} is not on the x = 0 edge (x = {left})")
        entries.append(((bottom + top) / 2, pin, layer))
    entries.sort(key=lambda entry: -entry[0])
    runs = []
    for y, pin, layer in entries:
        base, bit = split_bit(pin)
        last = runs[-1] if runs else None
        if last and last["base"] == base and bit is not None and last["bits"][-1] is not None \
                and abs(bit - last["bits"][-1]) == 1 and (len(last["bits"]) < 2 or
                                                         bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2]):
            last["bits"].append(bit)
            last["ys"].append(y)
            last["layers"].append(layer)
        else:
            runs.append({"base": base, "bits": [bit], "ys": [y], "layers": [layer]})
    return entries, split_layers(runs)


def split_layers(runs):
    """Split each run where its layers change from alternating to a single layer."""
    result = []
    for run in runs:
        layers = run["layers"]
        start = 0
        while start < len(layers):
            end = start + 1
            if end < len(layers) and layers[end] == layers[start]:
                while end < len(layers) and layers[end] == layers[start]:
                    end += 1
            else:
                while end < len(layers) and layers[end] != layers[end - 1]:
                    end += 1
                if end < len(layers) and end - start > 2:
                    end -= 1
            result.append({key: run[key][start:end] for key in ("bits", "ys", "layers")} | {"base": run["base"]})
            start = end
    return result


def pin_range(run):
    bits = run["bits"]
    if bits[0] is None:
        return run["base"]
    if len(bits) == 1:
        return f"{run['base']}[{bits[0]}]"
    return f"{run['base']}[{bits[0]}:{bits[-1]}]"


# Document

def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines


def layer_text(layers):
    total = sum(layers.values())
    if total <= 0:
        return "none"
    parts = sorted(((value, layer) for layer, value in layers.items() if value > 0), reverse=True)
    return ", ".join(f"{layer} {100 * value / total:.0f}%" for value, layer in parts if 100 * value / total >= 0.5)


def collapse(names):
    """Register groups that differ only in an instance index, written once with N."""
    names = set(names)
    patterns = {re.sub(r"\[\d+\]", "[N]", name, count=1) for name in names}
    result = []
    for pattern in sorted(patterns):
        members = [name for name in names if re.sub(r"\[\d+\]", "[N]", name, count=1) == pattern]
        result.extend([pattern] if len(members) > 1 else members)
    return result


def split_station(names):
    """The station instance and its registers, from register groups such as g_row[0].u_station.key_word."""
    prefixes = sorted({name.rsplit(".", 1)[0] for name in names})
    registers = sorted({name.rsplit(".", 1)[-1] for name in names})
    return prefixes, registers


def write_document(path, args, digest, plan, rows, shared, entries, runs):
    die = plan["die"]
    lines = [
        f".. Generated by scripts/bus_plan.py from {args.build} (run {args.run}, {os.path.basename(args.def_file)}"
        f" sha256 {digest[:16]}).",
        f"   Do not edit. Regenerate it with make {args.target}.",
        "",
        args.title,
        "=" * len(args.title),
        "",
    ]
    lines += wrap(
        f"Every key, result and configuration bus of ``{plan['top']}`` runs between a register in the north "
        f"zone and the spine-facing pins of a partition, and passes one station in the spine at the row "
        f"of that partition. The figures below are read from the routed top of run ``{args.run}``, "
        f"whose die is {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um. In it the north zone starts at "
        f"y = {plan['north']:.3f} um and the spine runs from x = {plan['spine'][0]:.3f} to "
        f"{plan['spine'][1]:.3f} um. Rows are numbered from the north, and each row holds an MY copy west "
        f"of the spine and an R0 copy east of it. You can regenerate this document from the routed top "
        f"with ``make {args.target}``.")
    lines.append("")
    place_rows = []
    for row in range(4):
        members = sorted((n for n, r in plan["rows"].items() if r == row), key=lambda n: plan["places"][n][0])
        bottom = plan["row_bottoms"][row]
        place_rows.append([str(row)] + [f"``{n}``" for n in members]
                          + [f"{bottom:.3f} to {bottom + plan['height']:.3f}"])
    lines += table(["Row", "West (MY)", "East (R0)", "Partition y (um)"], place_rows)
    lines.append("")

    lines += ["Reading the tables", "------------------", ""]
    lines += wrap(
        "Each bus is traced bit by bit from every partition pin, through buffers, inverters and gates, "
        "to the registers behind it, and on from register to register until it reaches one in the north "
        "zone. The registers passed outside the north zone are the stations. The hop runs from the "
        "north-zone register to the station, and the stub from the station to the partition pins.")
    lines.append("")
    lines += wrap(
        "Repeaters are the buffers and inverters that the layout flow inserted on the bus's nets, found "
        "as those that the synthesized netlist does not contain. Hold buffers are among them. Gates are "
        "the other "
        "cells on those nets, such as the inverters that synthesis put behind a register's QN output, "
        "the reset gating of a valid bit and the merge of the read response. The route length is the "
        "routed wire of those nets, and layers give each layer's share of it. A net that serves several "
        "buses of one kind is counted once, in a line of its own. The bit column gives the shortest and "
        "longest bit over the nets of that bus alone. A station's output net also carries its scan "
        "connection to the next register of the chain.")
    lines.append("")
    lines += wrap(
        "The top ports and the wires between them and the north-zone registers are not included, and "
        "neither are the clock, the reset (which passes the key's stations) and the scan wires.")
    lines.append("")

    headers = ["Bus", "Bits", "Station", "Station y (um)", "Repeaters, hop and stub", "Gates", "Layers",
               "Hop (um)", "Stub (um)", "Bit (um)"]
    for key, title, direction, _ in BUSES:
        selected = [row for row in rows if row["group"]["key"] == key]
        lines += [title, "-" * len(title), ""]
        _, registers = split_station([n for row in selected for n in row["stations"]])
        north = collapse(n for row in selected for n in row["north"])
        toward = "from" if direction == "in" else "to"
        lines += wrap(
            f"In the station the bus passes {' and '.join(f'``{r}``' for r in registers)}. It runs "
            f"{toward} {' and '.join(f'``{n}``' for n in north)} in the north zone"
            f"{', where N is the instance' if any('[N]' in n for n in north) else ''}.")
        lines.append("")
        body = []
        for row in selected:
            box = row["box"]
            station, _ = split_station(row["stations"])
            body.append([
                row["name"][1],
                str(row["bits"]),
                f"{', '.join(f'``{s}``' for s in station)}, {', '.join(row['places'])}",
                f"{box[2]:.1f} to {box[3]:.1f}",
                f"{row['hop']['repeaters']} and {row['stub']['repeaters']}",
                str(row["hop"]["gates"] + row["stub"]["gates"]),
                layer_text(row["layers"]),
                f"{row['hop']['length']:.0f}",
                f"{row['stub']['length']:.0f}",
                f"{row['per_bit'][0]:.0f} to {row['per_bit'][1]:.0f}",
            ])
        part = shared.get(key)
        if part:
            body.append([f"Shared, {len(part['groups'])} rows", f"{part['nets']} nets", "", "",
                         str(part["repeaters"]), str(part["gates"]), layer_text(part["layers"]),
                         f"{part['length']:.0f}", "", ""])
        lines += table(headers, body)
        lines.append("")

    lines += ["Against the plan", "----------------", ""]
    departures = plan_departures(rows)
    if departures:
        lines += wrap(f"The routed top departs from the Ermera-CLS plan, section Bus plan, as follows. "
                      f"{'. '.join(departures)}.")
    else:
        lines += wrap(
            "Each bus passes one station between the north zone and the partition pins, and that "
            "station stands in the spine at the row of its partitions, as the Ermera-CLS plan gives in "
            "its section Bus plan. The count is the same on all four rows, so the near rows match the "
            "far rows cycle for cycle.")
    lines.append("")

    hops = collections.Counter()
    stubs = collections.Counter()
    for row in rows:
        hops.update(row["hop"]["layers"])
        stubs.update(row["stub"]["layers"])
    for part in shared.values():
        hops.update(part["layers"])
    hop_total, stub_total = sum(hops.values()), sum(stubs.values())
    lines += wrap(
        f"Over all buses, the hops take {hop_total / 1000:.1f} mm of wire, of which M5 and M7 carry "
        f"{100 * (hops['M5'] + hops['M7']) / hop_total:.0f}% and M3 {100 * hops['M3'] / hop_total:.0f}%. "
        f"The stubs take {stub_total / 1000:.1f} mm, of which M4 and M6 carry "
        f"{100 * (stubs['M4'] + stubs['M6']) / stub_total:.0f}%. The plan gives M5 and M7 for the spine, "
        f"and M6 and M4 for the wires from a station to the partition pins.")
    lines.append("")

    lines += ["Pin order of the spine edge", "---------------------------", ""]
    layers = collections.Counter(entry[2] for entry in entries)
    lines += wrap(
        f"Every signal pin of ``{plan['partition']}`` lies on its x = 0 edge, which faces the spine in both "
        f"orientations. In the R0 copies that edge is at x = {plan['spine'][1]:.3f} um of the top, and in "
        f"the MY copies at x = {plan['spine'][0]:.3f} um. MY keeps y, so one order serves both copies of "
        f"a row, offset by the row's y. The edge holds {len(entries)} signal pins, "
        f"{' and '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}. The table "
        f"lists them from the north end of the edge, with y in the partition's own coordinates "
        f"(the centre of each pin). A bit range is written in edge order, so ``key_tag[0:11]`` starts "
        f"with bit 0 at the north.")
    lines.append("")
    body = []
    for run in runs:
        layer_set = sorted(set(run["layers"]))
        layer = layer_set[0] if len(layer_set) == 1 else f"{layer_set[0]} and {layer_set[1]} alternating"
        ys = run["ys"]
        pitch = None
        for layer_name in layer_set:
            same = [y for y, pin_layer in zip(ys, run["layers"]) if pin_layer == layer_name]
            steps = [same[i] - same[i + 1] for i in range(len(same) - 1)]
            if steps:
                pitch = min(steps) if pitch is None else min(pitch, min(steps))
        body.append([f"``{pin_range(run)}``", str(len(ys)), layer, f"{ys[0]:.3f}", f"{ys[-1]:.3f}",
                     f"{pitch:.3f}" if pitch is not None else ""])
    lines += table(["Pins", "Count", "Layer", "First y (um)", "Last y (um)", "Least pitch on a layer (um)"], body)
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return departures


def plan_departures(rows):
    departures = []
    for row in rows:
        own_row = f"spine, row {row['group']['row']}"
        if row["depth"] != 2:
            departures.append(f"{row['group']['title']} {row['name'][1]} passes {row['depth'] - 1} stations")
        elif row["places"] != [own_row]:
            departures.append(f"{row['group']['title']} {row['name'][1]} has its station at {', '.join(row['places'])}")
    return departures


def wrap(text, width=100):
    """Fill a paragraph, keeping each inline literal on one line."""
    text = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return [line.replace("\0", " ") for line in lines]


def main():
    parser = argparse.ArgumentParser(description="Write the bus plan from the routed top.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist of the top")
    parser.add_argument("--partition-lef", required=True, help="abstract of the partition")
    parser.add_argument("--partition", default="cls_pipe", help="module of the partition")
    parser.add_argument("--title", default="Ermera-CLS bus plan", help="title of the document")
    parser.add_argument("--target", default="bus-plan", help="make target named in the document")
    parser.add_argument("--control-fanout", type=int, default=CONTROL_FANOUT,
                        help="registers reached above which a register is taken as control, such as the reset")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="standard cell LEF files")
    parser.add_argument("--build", required=True, help="build folder named in the document")
    parser.add_argument("--run", required=True, help="run named in the document")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        log(f"reading {args.partition_lef} and {len(args.cell_lef)} cell LEF files")
        masters = read_lef(args.cell_lef)
        partition = read_lef([args.partition_lef])
        if args.partition not in partition:
            raise TraceError(f"{args.partition_lef} has no MACRO {args.partition}")
        masters.update(partition)
        entries, runs = pin_order(masters, args.partition)
        log(f"partition edge: {len(entries)} signal pins in {len(runs)} runs")

        log(f"reading {args.def_file}")
        layout = read_def(args.def_file)
        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        log(f"reading {args.synthesized}")
        synthesized, _ = read_verilog(args.synthesized)
        log(f"reading {args.netlist}")
        instances, assigns = read_verilog(args.netlist)

        design = Design(layout, masters, args.control_fanout)
        total = sum(sum(net["lengths"].values()) for net in layout["nets"].values()) / layout["dbu"]
        log(f"{len(layout['nets'])} nets with {total:.3f} um of routed wire")
        plan = floorplan(design, args.partition)
        plan["top"] = layout["name"]
        log(f"spine x {plan['spine'][0]:.3f} to {plan['spine'][1]:.3f} um, north zone from y {plan['north']:.3f} um")
        groups = collect(design, plan, masters)
        rows, shared = summarize(design, groups, set(synthesized))

        used = set()
        for group in groups.values():
            for bit in group["bits"]:
                for stage in bit["stages"]:
                    used |= stage["nets"]
        log(f"checking {len(used)} traced nets against the netlist")
        cross_check(design, instances, assigns, used)

        for row in rows:
            log(f"{row['group']['title'].lower()} {row['name'][1]}: {row['bits']} bits, "
                f"stations {', '.join(row['stations'])} at {', '.join(row['places'])}, "
                f"repeaters {row['hop']['repeaters']} + {row['stub']['repeaters']}, "
                f"hop {row['hop']['length']:.0f} um, stub {row['stub']['length']:.0f} um")
        departures = write_document(args.output, args, digest, plan, rows, shared, entries, runs)
    except (TraceError, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"bus_plan: FAIL {type(error).__name__}: {error}")
    for departure in departures:
        log(f"departs from the plan: {departure}")
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
