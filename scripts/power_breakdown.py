#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.005
GROUPS = ("clock", "sequential", "combinational", "macro")
KINDS = ("internal", "switching", "leakage")
FIGURES = ["power_mw", "workload_ns", "period_ns"] + [f"{name}_power_mw" for name in GROUPS + KINDS]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>(?:[^"\\]|\\.)+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
APPLIER_START = "foreach {objects setter}"
CLOCK_LINE = re.compile(r"^SIGNOFF clock (?P<clock>\S+) (?P<period>[\d.]+) (?P<edges>\d+)$")
TOTAL_ITEM = re.compile(r"^[\d.]+ mW on the run (?P<run>\S+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")
ANNOTATED_ITEM = re.compile(r"^(?P<pct>[\d.]+) % \(at least [\d.]+\), of (?P<pins>\d+) pins$")
LEVELS_ITEM = re.compile(r"^(?P<path>\S+) says PASS$")

# Cell classes by name or cell type
CLOCK_NAME = re.compile(r"^(clkbuf_|clknet|clkload|clk_)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_CELL = re.compile(r"^HB\d")
SPARE_NAME = re.compile(r"^spare_")
PHYSICAL_CELL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
FLOW_BUFFER = re.compile(r"^(hold|rebuffer|input|output|load_slew|remap|split|wire|max_cap|max_length|scan_input_|eco_port)\d+$")
CLASSES = ("SRAMs", "partitions", "clock buffers", "clock gates", "flip-flops", "hold buffers", "other logic",
           "spare cells", "fill and tap cells")

# Units of each level by hierarchical name, first match wins
UNITS = {
    "cls_pipe": (
        (r"^level\[(\d+)\]\.u_level\.u_sram_[ab]\.u_macro$", "level {} SRAMs"),
        (r"^(level\[\d+\]\.u_level\.u_sram_[ab]|u_range_table|u_exact_table)\.u_clock_gate\.", "SRAM clock gates"),
        (r"^level\[(\d+)\]\.", "level {} logic"),
        (r"^u_range_table\.", "range action table"),
        (r"^u_exact_table\.", "exact action table"),
        (r"^input_", "key input registers"),
        (r"^root_", "root register"),
        (r"^(action_|range_fetch|exact_fetch|range_readback|exact_readback)", "action stage registers (P21)"),
        (r"^(entry_|range_hit|exact_hit|range_entry|exact_entry)", "entry stage registers (P22)"),
        (r"^res_", "result registers (P23)"),
        (r"^port\[\d+\]\.", "port defaults"),
        (r"^u_update\.", "update sequencer (u_update)"),
        (r"^u_readback\.", "read-back (u_readback)"),
        (r"^reset_n\$", "reset register"),
        (r"^clkbuf_sram_", "clock buffers of the SRAMs"),
        (CLOCK_NAME.pattern, "register clock tree"),
        (SPARE_NAME.pattern, "spare cells"),
        (FLOW_BUFFER.pattern, "buffers of placement and repair"),
        (r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)", "fill and tap cells"),
        (r"", "gates of cls_pipe itself (table addressing, merge, decode)"),
    ),
    "ermera_cls": (
        (r"^g_row\[(\d+)\]\.", "row {} stations"),
        (r"^u_decoder\.", "north zone: configuration decoder"),
        (r"^g_port\[\d+\]\.", "north zone: key and result port registers"),
        (r"^(u_reset_sync\.|north_reset_n\$)", "north zone: reset synchronizer"),
        (r"^(clk_(root|trunk|tap|row|stub)_|clk_delay_row_)", "clock trunk"),
        (r"^(clk_north|clk_delay_north|clk_delay_gate_|clkbuf_.*_clk_north)", "north zone: clock tree"),
        (r"^(clk_stations_|clk_delay_stations_|clkbuf_.*_clk_stations_)", "clock trees of the row stations"),
        (CLOCK_NAME.pattern, "other clock buffers"),
        (SPARE_NAME.pattern, "spare cells"),
        (FLOW_BUFFER.pattern, "buffers of placement and repair"),
        (r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)", "fill and tap cells"),
        (r"", "gates of ermera_cls itself"),
    ),
}

# The derivative's partition holds cls_pipe as u_pipe, and its top is ermera_cls's
DESIGN_UNITS = 14
UNITS["cls_pipe_large"] = tuple(
    (pattern.replace("^", r"^u_pipe\.", 1), label) for pattern, label in UNITS["cls_pipe"][:DESIGN_UNITS]
) + UNITS["cls_pipe"][DESIGN_UNITS:-1] + ((r"", "gates of cls_pipe_large itself (table addressing, merge, decode)"),)
UNITS["ermera_cls_large"] = UNITS["ermera_cls"][:-1] + ((r"", "gates of ermera_cls_large itself"),)


class Unusable(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unusable(f"cannot read {path} ({error.strerror})")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unusable(f"{where}: {text!r} is not a finite number")
    return value


def close(value, reference, floor=1e-6):
    return abs(value - reference) <= max(TOLERANCE * abs(reference), floor)


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unusable(f"{path} is not JSON ({error})")

    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unusable(f"{path} lacks the figures {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Unusable(f"{path} has no power check")
    if power.get("status") != "pass":
        raise Unusable(f"the power check of {path} reads {power.get('status')}")
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    for name in ("annotated", "total"):
        if name not in items:
            raise Unusable(f"the power check of {path} has no item {name}")
    total = TOTAL_ITEM.match(items["total"].strip())
    annotated = ANNOTATED_ITEM.match(items["annotated"].strip())
    if not total or not annotated:
        raise Unusable(f"unread power item in {path}: {items['total']!r} / {items['annotated']!r}")
    return report, total.groupdict(), annotated.groupdict()


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise Unusable(f"{path}: the first line is not the header {' '.join(INSTANCE_HEADER)}")
    instances = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_HEADER) or not fields[0] or not fields[1]:
            raise Unusable(f"{path} line {index}: unparsed line {line!r}")
        where = f"{path} line {index}"
        watts = [number(field, where) for field in fields[2:]]
        if not close(sum(watts[:3]), watts[3], 1e-12):
            raise Unusable(f"{where}: internal, switching and leakage do not add up to the total")
        instances.append((fields[0], fields[1], *(watt * 1e3 for watt in watts)))
    if not instances:
        raise Unusable(f"{path} holds no instance")
    return instances


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    applier = None
    for index, line in enumerate(lines, start=1):
        if applier is not None:
            applier.append(line)
            continue
        if line.startswith(APPLIER_START):
            applier = [line]
            continue
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Unusable(f"{path} line {index}: unparsed line {line!r}")
        name = re.sub(r"\\(.)", r"\1", match.group("name"))
        where = f"{path} line {index}"
        density, duty = number(match.group("density"), where), number(match.group("duty"), where)
        if density < 0 or not 0 <= duty <= 1:
            raise Unusable(f"{where}: density {density:g} or duty {duty:g} out of range")
        activity[name] = (density, duty)

    # The last lines apply the table to every pin, and nothing may follow them
    if applier is None:
        raise Unusable(f"{path} never applies its activity (no line starting {APPLIER_START!r})")
    text = "\n".join(applier)
    if "set_power_pin_activity" not in text or text.count("{") != text.count("}"):
        raise Unusable(f"{path}: unparsed lines after line {len(lines) - len(applier)}")
    if not activity:
        raise Unusable(f"{path} sets no activity")
    return activity


def read_workload(folder):
    log = folder / "activity" / "run.log"
    clocks = set()
    for line in read_text(log).splitlines():
        match = CLOCK_LINE.match(line.strip())
        if match:
            clocks.add((match.group("clock"), float(match.group("period")), int(match.group("edges"))))
    if len(clocks) != 1:
        raise Unusable(f"{log} gives {len(clocks)} different clock lines, not one")
    clock, period, edges = clocks.pop()
    command = read_text(folder / "activity" / "run.log.cmd").split()
    arguments = [word for word in command if word.startswith("+") and not word.startswith(("+verilator", "+so_"))]
    if not arguments:
        raise Unusable(f"{folder / 'activity' / 'run.log.cmd'} names no bench argument")
    return {"clock": clock, "period_ns": period, "edges": edges, "arguments": " ".join(arguments)}


def liberty_groups(text, kind):
    """Name and body of every group of one kind, such as cell or pin."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\"()]*?)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise Unusable(f"the {kind} group {match.group(1)} is not closed")
        yield match.group(1), text[match.end():position - 1]


def read_macros(folder):
    """SRAM cells of the run's macro views, each with its clock pin and energy per clock edge."""
    memories = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        volts = re.search(r"voltage_unit\s*:\s*\"?1V\"?", text)
        try:
            cells = list(liberty_groups(text, "cell"))
        except Unusable as error:
            raise Unusable(f"{path}: {error}")
        for cell, body in cells:
            if not re.search(r"\bmemory\s*\(\s*\)", body):
                continue
            if not unit or unit.group(1).lower() not in ("pf", "ff") or not volts:
                raise Unusable(f"{path}: energy units other than pF and V are not read")
            scale = 1.0 if unit.group(1).lower() == "pf" else 1e-3
            clock_pins = [(pin, pin_body) for pin, pin_body in liberty_groups(body, "pin")
                          if re.search(r"\bclock\s*:\s*true", pin_body)]
            if len(clock_pins) != 1:
                raise Unusable(f"{path}: {cell} has {len(clock_pins)} clock pins, not one")
            pin, pin_body = clock_pins[0]
            if re.search(r"\bwhen\s*:", pin_body):
                raise Unusable(f"{path}: the clock pin energy of {cell} has conditions, which are not read")
            values = [float(value) for table in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"",
                                                           pin_body) for value in table.split(",")]
            if not values or max(values) != min(values):
                raise Unusable(f"{path}: the clock pin energy of {cell} is {values or 'not given'}, not one value")
            memories[cell] = {"pin": pin, "energy_pj": values[0] * scale, "view": path.name}
    return memories


def read_limits(path, memories):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Unusable(f"{path} is not TOML ({error})")
    adders = limits.get("power", {}).get("macro_mw", {})
    for cell in memories:
        if not isinstance(adders.get(cell), (int, float)):
            raise Unusable(f"{path} sets no power.macro_mw.{cell}")
    return {cell: float(adders[cell]) for cell in memories}


def read_blocks(report, folder, given):
    """Hardened blocks that the top counts, each with the power of the run that the levels check read."""
    blocks = {}
    check = report.get("checks", {}).get("levels", {})
    for item in check.get("items", []):
        match = LEVELS_ITEM.match(item.get("text", "").strip())
        if not match:
            raise Unusable(f"unread levels item {item.get('name')}: {item.get('text')!r}")
        run = Path(match.group("path")).parent.name
        run_folder = Path(given) if given else folder.parent / run
        say(f"the levels check counts {item['name']} from {match.group('path')}; reading {run_folder}")
        block_report, _, _ = read_report(run_folder)
        if block_report.get("top") != item["name"]:
            raise Unusable(f"{run_folder} signs off {block_report.get('top')}, not {item['name']}")
        blocks[item["name"]] = {"power_mw": block_report["figures"]["power_mw"], "run": run_folder}
    notes = " ".join(report["checks"]["power"].get("notes", []))
    for cell, block in blocks.items():
        match = re.search(rf"each {re.escape(cell)} counts with the ([\d.]+) mW of its own run", notes)
        if not match:
            raise Unusable(f"the power check names no count for {cell}")
        if not close(block["power_mw"], float(match.group(1)), 0.05):
            raise Unusable(f"the top counts {cell} with {match.group(1)} mW, but {block['run']} gives "
                           f"{block['power_mw']:.3f} mW")
    return blocks


def class_of(name, cell, memories, blocks):
    if cell in memories:
        return "SRAMs"
    if cell in blocks:
        return "partitions"
    if PHYSICAL_CELL.match(cell):
        return "fill and tap cells"
    if SPARE_NAME.match(name):
        return "spare cells"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if CLOCK_NAME.match(name):
        return "clock buffers"
    if FLOP_CELL.match(cell):
        return "flip-flops"
    if HOLD_NAME.match(name) or HOLD_CELL.match(cell):
        return "hold buffers"
    return "other logic"


def unit_of(name, rules):
    for index, (pattern, label) in enumerate(rules):
        match = pattern.search(name)
        if match:
            if "{}" in label:
                return (index, int(match.group(1))), label.format(match.group(1))
            return (index, 0), label
    raise Unusable(f"no unit for {name}")


def table(caption, header, rows, numbers=True):
    """An RST simple table, with numbers right aligned after the first column."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        text = [row[0].ljust(widths[0])]
        text += [value.rjust(width) if numbers else value.ljust(width) for value, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(text).rstrip()

    return "\n".join([f".. table:: {caption}", "", border, line(header), border] + [line(row) for row in rows]
                     + [border, ""])


def mw(value):
    return f"{value:,.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}%"


def breakdown(args):
    folder = Path(args.run)
    say(f"reading {folder}")
    report, total_item, annotated_item = read_report(folder)
    figures = report["figures"]
    design = report.get("top")
    if design not in UNITS:
        raise Unusable(f"{folder} signs off {design!r}, which has no unit rules")
    name = report.get("name", folder.name)
    total = figures["power_mw"]
    say(f"{name} ({design}), verdict {report.get('verdict')}, {total:.3f} mW on the run {total_item['run']}")

    instances = read_instances(folder / "power" / "instances.tsv")
    say(f"{len(instances)} instances in power/instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    say(f"{len(activity)} pins and ports in activity/activity.tcl")
    workload = read_workload(folder)
    memories = read_macros(folder)
    for cell, memory in memories.items():
        say(f"SRAM {cell}: clock pin {memory['pin']}, {memory['energy_pj']:g} pJ on every edge ({memory['view']})")
    blocks = read_blocks(report, folder, args.partition)

    # Hold the table to the report's own figures
    errors = []
    sums = {kind: sum(instance[2 + index] for instance in instances) for index, kind in enumerate(KINDS)}
    for kind in KINDS:
        figure = figures[f"{kind}_power_mw"]
        if not close(sums[kind], figure):
            errors.append(f"{kind} power of the instances adds to {sums[kind]:.4f} mW, the report gives {figure:.4f} mW")
    cell_total = sum(instance[5] for instance in instances)
    group_total = sum(figures[f"{group}_power_mw"] for group in GROUPS)
    if not close(group_total, total):
        errors.append(f"the groups add to {group_total:.4f} mW, the report's total is {total:.4f} mW")

    # Name what the run adds beyond its instances
    counts = collections.Counter(instance[1] for instance in instances)
    adders = {}
    if memories and any(counts[cell] for cell in memories):
        if not args.limits:
            raise Unusable(f"{name} holds SRAMs, so the limits that add their power must be given (--limits)")
        for cell, adder in read_limits(args.limits, memories).items():
            if counts[cell]:
                adders[cell] = (counts[cell], adder, f"SRAM adder of the limits ({counts[cell]} x {adder:g} mW)")
    for cell, block in blocks.items():
        if counts[cell]:
            adders[cell] = (counts[cell], block["power_mw"],
                            f"partitions as counted ({counts[cell]} x {block['power_mw']:.3f} mW)")
    added = sum(count * each for count, each, _ in adders.values())
    if not close(cell_total + added, total):
        errors.append(f"the instances ({cell_total:.4f} mW) and what the run adds ({added:.4f} mW) give "
                      f"{cell_total + added:.4f} mW, the report's total is {total:.4f} mW")

    # Sum by unit and by class
    rules = [(re.compile(pattern), label) for pattern, label in UNITS[design]]
    units = {}
    classes = collections.defaultdict(lambda: [0, 0.0])
    group_sums = collections.Counter()
    memory_rows = []
    for instance, cell, internal, switching, leakage, watts in instances:
        if cell in blocks:
            order, label = (len(rules), 0), f"{cell} copies (0 W here, counted below)"
        else:
            order, label = unit_of(instance, rules)
        unit = units.setdefault(label, [order, 0, 0.0, 0.0, 0.0, 0.0])
        unit[1] += 1
        for index, value in enumerate((internal, switching, leakage, watts)):
            unit[2 + index] += value
        kind = class_of(instance, cell, memories, blocks)
        classes[kind][0] += 1
        classes[kind][1] += watts
        if cell in memories or cell in blocks:
            group_sums["macro"] += watts
        elif kind in ("clock buffers", "clock gates"):
            group_sums["clock"] += watts
        elif FLOP_CELL.match(cell):
            group_sums["sequential"] += watts
        else:
            group_sums["combinational"] += watts
        if cell in memories:
            memory_rows.append((instance, cell, watts))

    # Hold the class rules to sign-off's groups
    group_sums["macro"] += added
    for group in GROUPS:
        figure = figures[f"{group}_power_mw"]
        if not close(group_sums[group], figure, 1e-3):
            errors.append(f"the cells of the {group} group add to {group_sums[group]:.4f} mW, the report gives "
                          f"{figure:.4f} mW")
        say(f"{group} group {figure:.3f} mW, by the cell classes {group_sums[group]:.3f} mW")

    # Rate of each SRAM's enable and clock pin in the workload
    cycles = figures["workload_ns"] / workload["period_ns"]
    clock_port = activity.get(workload["clock"])
    if clock_port is None:
        raise Unusable(f"activity.tcl gives no activity of the clock port {workload['clock']}")
    port_pulses = clock_port[0] * workload["period_ns"] * 1e-9 / 2
    if not close(port_pulses, 1.0):
        errors.append(f"the clock port {workload['clock']} pulses {port_pulses:.4f} times a cycle at "
                      f"{workload['period_ns']} ns, not once")
    sram_rows = []
    clock_pin_total = 0.0
    for instance, cell, watts in sorted(memory_rows, key=lambda row: natural(row[0])):
        memory = memories[cell]
        pins = {}
        for pin in (args.enable_pin, memory["pin"]):
            key = f"{instance}.{pin}"
            if key not in activity:
                raise Unusable(f"activity.tcl gives no activity of {key}")
            pins[pin] = activity[key]
        enable = pins[args.enable_pin][1]
        clock_density = pins[memory["pin"]][0]
        pulses = clock_density * workload["period_ns"] * 1e-9 / 2
        clock_mw = clock_density * memory["energy_pj"] * 1e-9
        clock_pin_total += clock_mw
        sram_rows.append([instance, f"{100 * enable:.1f}%", f"{100 * pulses:.1f}%", mw(clock_mw), mw(watts)])
    sram_cells = sum(row[2] for row in memory_rows)
    if memory_rows and clock_pin_total > sram_cells * (1 + TOLERANCE):
        errors.append(f"the SRAM clock pins give {clock_pin_total:.4f} mW, more than the SRAM cells' {sram_cells:.4f} mW")

    if errors:
        raise Unusable("; ".join(errors))
    say("every sum is within 0.5% of the report")

    # Write the tables
    out = [f"Sign-off run ``{name}`` of ``{design}``, verdict {report.get('verdict')}: {mw(total)} mW on the run "
           f"``{total_item['run']}``, mode ``{total_item['mode']}``, corner {total_item['corner']}.", ""]

    cycles_text = f"{round(cycles):,}" if abs(cycles - round(cycles)) < 0.01 else f"{cycles:,.2f}"
    out.append(table(f"{name}: workload", ["Item", "Value"], [
        ["Bench arguments", workload["arguments"]],
        ["Simulated clock", f"{workload['clock']} at {workload['period_ns']:g} ns"],
        ["Signed-off period", f"{figures['period_ns']:g} ns"],
        ["Length", f"{figures['workload_ns']:,.3f} ns, {cycles_text} cycles"],
        ["Annotated pins", f"{int(annotated_item['pins']):,} ({annotated_item['pct']}%)"],
        ["Activity entries", f"{len(activity):,}"],
    ], numbers=False))

    labels = {"clock": "Clock network", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
    rows = [[labels[group], mw(figures[f"{group}_power_mw"]), share(figures[f"{group}_power_mw"], total)]
            for group in GROUPS]
    out.append(table(f"{name}: power by group, mW", ["Group", "mW", "Share"], rows + [["Total", mw(total), ""]]))

    rows = [[kind.capitalize(), mw(figures[f"{kind}_power_mw"]), share(figures[f"{kind}_power_mw"], total)]
            for kind in KINDS]
    rows += [[label, mw(count * each), share(count * each, total)] for count, each, label in adders.values()]
    out.append(table(f"{name}: power by kind, mW", ["Kind", "mW", "Share"], rows + [["Total", mw(total), ""]]))

    if memory_rows or blocks:
        rows = []
        if memory_rows:
            energies = ", ".join(f"{memory['energy_pj']:g} pJ" for memory in memories.values())
            rows.append([f"SRAM clock pins ({energies} an edge)", mw(clock_pin_total), share(clock_pin_total, total)])
            rows.append(["SRAM cells, other pins and leakage", mw(sram_cells - clock_pin_total),
                         share(sram_cells - clock_pin_total, total)])
        rows += [[label, mw(count * each), share(count * each, total)] for count, each, label in adders.values()]
        out.append(table(f"{name}: macro group, mW", ["Part", "mW", "Share"],
                         rows + [["Macro", mw(figures["macro_power_mw"]), share(figures["macro_power_mw"], total)]]))

    rows = [[label, f"{unit[1]:,}", mw(unit[2]), mw(unit[3]), mw(unit[4]), mw(unit[5]), share(unit[5], total)]
            for label, unit in sorted(units.items(), key=lambda item: item[1][0])]
    rows += [[label, "", "", "", "", mw(count * each), share(count * each, total)] for count, each, label in adders.values()]
    rows.append(["Total", f"{len(instances):,}", mw(sums["internal"]), mw(sums["switching"]), mw(sums["leakage"]),
                 mw(total), ""])
    out.append(table(f"{name}: power by unit, mW",
                     ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], rows))

    rows = [[kind, f"{classes[kind][0]:,}", mw(classes[kind][1]), share(classes[kind][1], total)]
            for kind in CLASSES if classes[kind][0]]
    rows += [[label, "", mw(count * each), share(count * each, total)] for count, each, label in adders.values()]
    out.append(table(f"{name}: power by cell class, mW", ["Class", "Cells", "mW", "Share"],
                     rows + [["Total", f"{len(instances):,}", mw(total), ""]]))

    if sram_rows:
        caption = f"{name}: SRAMs in the workload, share of cycles with {args.enable_pin} high and with a clock pulse"
        out.append(table(caption,
                         ["SRAM", "Enabled", "Clocked", "Clock pin mW", "Cell mW"],
                         sram_rows + [["All", "", "", mw(clock_pin_total), mw(sram_cells)]]))

    for cell, block in blocks.items():
        rows = []
        for instance, instance_cell, *_ in sorted(instances, key=lambda row: natural(row[0])):
            if instance_cell != cell:
                continue
            toggles = sum(density for pin, (density, _) in activity.items() if pin.startswith(f"{instance}."))
            rows.append([instance, mw(block["power_mw"]), f"{toggles * workload['period_ns'] * 1e-9:,.1f}"])
        out.append(table(f"{name}: {cell} copies, each counted with the run {block['run'].name}",
                         ["Copy", "Counted mW", "Pin transitions a cycle"], rows))

    return "\n".join(out)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power by group, unit, cell class and SRAM.")
    parser.add_argument("run", help="sign-off run folder, holding report.json, power/ and activity/")
    parser.add_argument("-o", "--output", required=True, help="file for the breakdown (reStructuredText)")
    parser.add_argument("--limits", help="limits file that adds power to each SRAM (power.macro_mw)")
    parser.add_argument("--partition", help="run folder of the partition, if not the one beside the top's that its levels check names")
    parser.add_argument("--enable-pin", default="ce_in", help="the SRAM's enable pin (default ce_in)")
    args = parser.parse_args()

    try:
        text = breakdown(args)
    except Unusable as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    try:
        Path(args.output).write_text(text)
    except OSError as error:
        print(f"power_breakdown: FAIL cannot write {args.output} ({error.strerror})", file=sys.stderr)
        sys.exit(1)
    print(text)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
