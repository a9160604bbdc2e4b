#!/usr/bin/env python3
"""Partition port budgets against the routed top"""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import GATE_WARNING, KNOWN_WARNINGS  # noqa: E402

MODES = ("func", "shift")
DELAY_CORNERS = ("slow", "fast")
CORNERS = ("slow", "typical", "fast")
PIN_COLUMNS = ("instance", "port", "direction", "net", "drivers", "annotation", "constant", "slew_rise", "slew_fall",
               "wire_ff", "pins_ff", "own_ff", "outside_ff")

# Margins, in ps and fF, are positive where the top keeps within the budget. For an
# instance with mean register clock arrival M (midway between early and late, at
# the corner of the check), period T and uncertainty U:
#
#   input max   budget - (A - M)          A: latest arrival at the pin, SS
#   input min   (A - M) - budget          A: earliest arrival at the pin, FF
#   output max  R - (T + M - U - budget)  R: earliest setup required time at the pin, SS
#   output min  (M + U - budget) - R      R: latest hold required time at the pin, FF
#   load        budget - (wire + pins)    the top's wire and the cell pins on the net
#                                         beyond the partition's output pin, worst corner
#   transition  reference - S             S: slew at the partition's input pin, against
#                                         the budget driver into the budget load, each corner
#
# The delay budgets are read in the flat sessions, at the cells behind each pin,
# because only they see each copy's own registers. The transition and load budgets
# are read in sessions of the top on the partition's timing views, at the pins
# themselves, because the budgets end there and the partition's own wire is not
# part of them. The output budgets are output delays, so the top may take up to the
# budget after the pin for setup, and must hold data for no more than -budget after
# M for hold. The driving cell of an input adds its own delay in the partition's
# timing, which is not credited here.
BUDGETS = (("input", "max"), ("input", "min"), ("output", "max"), ("output", "min"),
           ("load", ""), ("transition", "slow"), ("transition", "typical"), ("transition", "fast"))


def say(text):
    print(f"budgets: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def describe(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    status = os.stat(path)
    return {"path": path, "modified": time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(status.st_mtime)),
            "sha256": digest(path)}


def read_table(path, columns=None):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if columns and tuple(header) != columns:
            fail(f"{path} has the columns {header}, not {list(columns)}")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text):
    """A measured value, or None where the timer found none."""
    if text in ("none", "INF", "-INF", "Inf", "-Inf"):
        return None
    value = float(text)
    return None if math.isinf(value) else value


def measured(text, where):
    """A value that every row must hold."""
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: unparsed value '{text}'")
    if not math.isfinite(value):
        fail(f"{where}: value {text}")
    return value


def read_gates(path):
    """The clock gate pins that a session held at 0, one a line."""
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def session(args, environment, log, gates=None):
    """Run one timer session; the problem, or None where it ran clean.

    A session that holds clock gates lists them in the file gates, and its
    warnings that a gate's value differs from scan_en are accepted for those pins only."""
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.abspath("scripts/port_budgets.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=dict(os.environ, CLS_GRADE=args.grade, BUDGET_TOP=args.top,
                                                      BUDGET_PARTITION=args.partition, **environment),
                                    stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return f"session {log} timed out after {args.timeout} s"
    listed = set()
    if gates:
        if not os.path.exists(gates):
            return f"session {log}: exit {status}; no list of clock gates {gates}"
        listed = read_gates(gates)
    with open(log) as handle:
        text = handle.read()
    problems = []
    for line in text.splitlines():
        found = GATE_WARNING.match(line.strip())
        if line.startswith(KNOWN_WARNINGS) or (found and found.group(1) in listed):
            continue
        if line.startswith(("Error", "Warning")):
            problems.append(line)
    if status or problems:
        return f"session {log}: exit {status}; " + "; ".join(problems[:3])
    return None


def run_sta(args, environment, log):
    problem = session(args, environment, log)
    if problem:
        fail(problem)


def parse_budgets(path):
    """Period, uncertainty and each port's delays, load, driver and case value from a written SDC."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    budgets = {"ports": {}, "constant": set()}
    ports = budgets["ports"]
    for line in text.splitlines():
        if line.startswith("#") or not line.strip() or line.startswith("current_design"):
            continue
        found = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if found:
            budgets["period"] = float(found.group(2))
            continue
        found = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \S+$", line)
        if found:
            budgets[f"uncertainty_{found.group(1)}"] = float(found.group(2))
            continue
        found = re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{clk\}\] ((?:-\w+ )*)"
                         r"\[get_ports \{([^}]+)\}\]$", line)
        if found:
            flags = found.group(3).split()
            if "-rise" in flags or "-fall" in flags or "-reference_pin" in flags:
                fail(f"{path}: unread delay {line}")
            sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
            for side in sides:
                ports.setdefault(found.group(4), {})[f"{found.group(1)}_{side}"] = float(found.group(2))
            continue
        found = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]$", line)
        if found:
            ports.setdefault(found.group(2), {})["load"] = float(found.group(1))
            continue
        found = re.match(r"set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise 0\.0+ "
                         r"-input_transition_fall 0\.0+ \[get_ports \{([^}]+)\}\]$", line)
        if found:
            ports.setdefault(found.group(3), {})["driver"] = (found.group(1), found.group(2))
            continue
        found = re.match(r"set_case_analysis [01] \[get_ports \{([^}]+)\}\]$", line)
        if found:
            budgets["constant"].add(found.group(1))
            continue
        if re.match(r"set_(timing_derate|propagated_clock) ", line):
            continue
        fail(f"{path}: unread line {line}")
    for key in ("period", "uncertainty_setup", "uncertainty_hold"):
        if key not in budgets:
            fail(f"{path} sets no {key}")
    return budgets


def spef_wires(path, instances):
    """Wire capacitance in fF of the top's net at every partition pin, summed over the SPEF's *CAP lines."""
    scale = None
    names = {}
    wires = {}
    with open(path) as handle:
        section = None
        pins = []
        total = 0.0
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                found = re.match(r"\*C_UNIT (\S+) (PF|FF)$", line.strip())
                if not found:
                    fail(f"{path} line {number}: unread unit {line.strip()}")
                scale = float(found.group(1)) * (1000 if found.group(2) == "PF" else 1)
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                found = re.match(r"\*(\d+) (\S+)$", line)
                if found:
                    names[found.group(1)] = found.group(2).replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                section = "net"
                pins = []
                total = 0.0
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*INDUC")):
                section = "rest"
            elif line.startswith("*END"):
                for pin in pins:
                    wires[pin] = total * scale
                section = None
            elif line.startswith("*I ") and section == "net":
                found = re.match(r"\*I \*(\d+):(\S+) ", line)
                if not found:
                    fail(f"{path} line {number}: unread connection {line.strip()}")
                if names.get(found.group(1)) in instances:
                    pins.append((names[found.group(1)], found.group(2).replace("\\", "")))
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    fail(f"{path} line {number}: unread capacitance {line.strip()}")
                total += float(fields[-1])
    if scale is None:
        fail(f"{path} gives no *C_UNIT")
    if not wires:
        fail(f"{path} has no net at a partition pin")
    return wires


def pin_sessions(args, folder, libraries, views, top):
    """Time the top on the partition's views in every mode at every corner, side by side.

    Each session's pins, and the clock gate pins it held at 0."""
    jobs = {}
    for mode in MODES:
        for corner in CORNERS:
            written = os.path.join(folder, f"pins_{mode}_{corner}.tsv")
            gates = os.path.join(folder, f"clock_gates_{mode}_{corner}.txt")
            for path in (written, gates):
                if os.path.exists(path):
                    os.remove(path)
            jobs[(mode, corner)] = (written, gates, {
                "BUDGET_JOB": "pins", "BUDGET_OUT": written, "BUDGET_GATES": gates, "BUDGET_MODE": mode,
                "BUDGET_LIBS": " ".join(libraries[corner] + [views[corner]]),
                "BUDGET_TOP_NETLIST": top["netlist"], "BUDGET_TOP_SPEF": top["spef"],
                "BUDGET_SDC": os.path.abspath(getattr(args, f"top_sdc_{mode}"))})

    def run(key):
        start = time.time()
        problem = session(args, jobs[key][2], os.path.join(folder, f"pins_{key[0]}_{key[1]}.log"), jobs[key][1])
        say(f"{key[0]} {key[1]} pins {'FAIL ' + problem if problem else 'done'} in {time.time() - start:.0f} s")
        return problem

    say(f"timing the top on the partition's views in {len(jobs)} sessions, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        problems = [problem for problem in pool.map(run, jobs) if problem]
    if problems:
        fail(f"{len(problems)} of the top's sessions failed: {problems[0]}")
    return ({key: read_table(written, PIN_COLUMNS) for key, (written, _, _) in jobs.items()},
            {key: read_gates(gates) for key, (_, gates, _) in jobs.items()})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the flat sessions")
    parser.add_argument("--out", required=True, help="the top's sessions and the table")
    parser.add_argument("--grade", required=True, help="speed grade of the flat sessions, and CLS_GRADE of these")
    parser.add_argument("--design", required=True, help="design file of the grade, whose period the budgets must have")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--sram", required=True, nargs="+", help="Liberty files of the partition's SRAMs")
    for corner in CORNERS:
        parser.add_argument(f"--cells-{corner}", required=True)
        parser.add_argument(f"--view-{corner}", required=True)
    parser.add_argument("--sdc-func", default="constraints/cls_pipe_func.sdc")
    parser.add_argument("--sdc-shift", default="constraints/cls_pipe_shift.sdc")
    parser.add_argument("--top-sdc-func", default="constraints/ermera_cls_func.sdc")
    parser.add_argument("--top-sdc-shift", default="constraints/ermera_cls_shift.sdc")
    parser.add_argument("--top", default="ermera_cls", help="module of the top")
    parser.add_argument("--partition", default="cls_pipe", help="module of the partition, placed as u_pipe0 to u_pipe7")
    parser.add_argument("--top-netlist", help="default: the flat sessions' copy")
    parser.add_argument("--top-spef", help="default: the flat sessions' copy")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    folder = os.path.abspath(args.out)

    # Check that the flat sessions are complete
    record_file = os.path.join(build, "inputs.json")
    if not os.path.exists(record_file):
        fail("the flat sessions have not completed")
    with open(record_file) as handle:
        record = json.load(handle)
    if not record.get("complete"):
        fail("the flat sessions have not completed")
    if record.get("settings", {}).get("grade") != args.grade:
        fail(f"the flat sessions in {build} are of the grade {record.get('settings', {}).get('grade')}, "
             f"not {args.grade}")
    try:
        with open(args.design) as handle:
            period = round(json.load(handle)["clocks"][0]["period_ns"] * 1000, 1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"no clock period in the design file {args.design} ({error})")
    say(f"speed grade {args.grade}, {period:.1f} ps in {args.design}")
    os.makedirs(folder, exist_ok=True)

    # Check the top's layout files and copy the partition's views
    # The top sessions read the flat sessions' copies of the top, so that both
    # sets of budgets are measured on one layout.
    top = {"netlist": os.path.abspath(args.top_netlist or os.path.join(build, "inputs", "top_netlist.v")),
           "spef": os.path.abspath(args.top_spef or os.path.join(build, "inputs", "top_spef.spef"))}
    files = {}
    for name, key in (("netlist", "top_netlist"), ("spef", "top_spef")):
        files[key] = describe(top[name])
        files[key]["same"] = files[key]["sha256"] == record["inputs"][key]["sha256"]
    copies = os.path.join(folder, "inputs")
    os.makedirs(copies, exist_ok=True)
    views = {}
    for corner in CORNERS:
        source = os.path.abspath(getattr(args, f"view_{corner}"))
        files[f"view_{corner}"] = describe(source)
        views[corner] = os.path.join(copies, os.path.basename(source))
        shutil.copy2(source, views[corner])
        if digest(views[corner]) != files[f"view_{corner}"]["sha256"]:
            fail(f"{source} changed while it was copied")
    for key, entry in files.items():
        say(f"{key} {entry['path']} of {entry['modified']} UTC, sha256 {entry['sha256'][:12]}"
            + ("" if entry.get("same", True) else ", not the flat sessions' copy"))

    # Read the partition's budgets in each mode
    # The kit's fast RVT SIMPLE library is linked under two names; read it once.
    cells = {corner: list(dict.fromkeys(os.path.realpath(path) for path in getattr(args, f"cells_{corner}").split()))
             for corner in CORNERS}
    for corner, found in cells.items():
        if not found:
            fail(f"no cell libraries for the {corner} corner")
    budgets = {}
    for mode in MODES:
        written = os.path.join(folder, f"{args.partition}_{mode}.sdc")
        run_sta(args, {"BUDGET_JOB": "budgets", "BUDGET_OUT": written,
                       "BUDGET_LIBS": " ".join(cells["slow"] + [os.path.abspath(path) for path in args.sram]),
                       "BUDGET_PIPE_NETLIST": os.path.join(build, "inputs", "pipe_netlist.v"),
                       "BUDGET_SDC": os.path.abspath(getattr(args, f"sdc_{mode}"))},
                os.path.join(folder, f"budgets_{mode}.log"))
        budgets[mode] = parse_budgets(written)
        say(f"{mode}: {len(budgets[mode]['ports'])} ports, period {budgets[mode]['period']:g} ps")
    if abs(budgets["func"]["period"] - period) > 0.05:
        fail(f"the partition's functional clock is {budgets['func']['period']:g} ps at {args.grade}, "
             f"the design file's {period:.1f} ps")

    # Time the reference driver into the budget load at each corner
    drivers = {entry["driver"] for mode in MODES for entry in budgets[mode]["ports"].values() if "driver" in entry}
    loads = {mode: {entry["load"] for entry in budgets[mode]["ports"].values() if "load" in entry} for mode in MODES}
    if len(drivers) != 1 or any(len(found) != 1 for found in loads.values()):
        fail(f"the budgets name the drivers {sorted(drivers)} and loads {loads}, not one of each in a mode")
    driver, driver_pin = drivers.pop()
    load = {mode: found.pop() for mode, found in loads.items()}
    reference = {}
    for corner in CORNERS:
        for value in sorted(set(load.values())):
            written = os.path.join(folder, f"reference_{corner}_{value:g}.tsv")
            run_sta(args, {"BUDGET_JOB": "reference", "BUDGET_OUT": written,
                           "BUDGET_LIBS": " ".join(cells[corner]), "BUDGET_DRIVER": driver,
                           "BUDGET_DRIVER_PIN": driver_pin, "BUDGET_LOAD": str(value)},
                    os.path.join(folder, f"reference_{corner}_{value:g}.log"))
            with open(written) as handle:
                reference[(corner, value)] = {key: measured(text, written)
                                              for key, text in (line.rstrip("\n").split("\t") for line in handle)}
            if set(reference[(corner, value)]) != {"slew_rise", "slew_fall"}:
                fail(f"{written} holds {sorted(reference[(corner, value)])}")
            say(f"{corner}: {driver} into {value:g} fF gives {reference[(corner, value)]['slew_rise']:.1f} ps rising, "
                f"{reference[(corner, value)]['slew_fall']:.1f} ps falling")

    # Read the measurements of the flat sessions
    instances = None
    flat = {}
    means = {}
    for mode in MODES:
        for corner in DELAY_CORNERS:
            session_folder = os.path.join(build, f"{mode}_{corner}")
            flat[(mode, corner)] = {(row["instance"], row["port"]): row
                                    for row in read_table(os.path.join(session_folder, "ports.tsv"))}
            means[(mode, corner)] = {row["owner"]: float(row["mean_ps"])
                                     for row in read_table(os.path.join(session_folder, "means.tsv"))}
            found = sorted({instance for instance, _ in flat[(mode, corner)]})
            if instances is None:
                instances = found
            elif found != instances:
                fail(f"{mode} {corner} measured the instances {found}, not {instances}")

    # Measure the partition pins on the top
    tables, gates = pin_sessions(args, folder, cells, views, top)
    pins = {key: {(row["instance"], row["port"]): row for row in rows} for key, rows in tables.items()}
    for (mode, corner), found in pins.items():
        if set(found) != set(flat[(mode, "slow")]):
            extra = sorted(set(found) ^ set(flat[(mode, "slow")]))
            fail(f"{mode} {corner}: the top session and the flat session differ in the pins {extra[:4]}")

    # Check that the top's sessions hold the flat sessions' clock gates of the top
    for (mode, corner), listed in sorted(gates.items()):
        listing = os.path.join(build, f"{mode}_slow", "clock_gates.txt")
        wanted = {name for name in read_gates(listing) if not re.match(r"u_pipe\d+/", name)}
        if listed != wanted:
            extra = sorted(listed ^ wanted)
            fail(f"{mode} {corner}: the top session holds {len(listed)} clock gates at 0 and {listing} "
                 f"{len(wanted)} of the top, differing in {extra[:4]}")
    wires = spef_wires(top["spef"], set(instances))
    say(f"read {len(wires)} partition pins on nets of the top's SPEF")

    # Check that every partition pin has an extracted net
    # The timer's wire must be the SPEF's own, or a net went unread.
    misses = []
    for (mode, corner), found in sorted(pins.items()):
        for (instance, port), row in sorted(found.items()):
            where = f"{mode} {corner} {instance}/{port}"
            if row["net"] == "none":
                misses.append(f"{where} has no net at the top")
            elif row["annotation"] == "undriven":
                misses.append(f"{where}: the top net {row['net']} has no driver")
            elif row["annotation"] != "yes":
                misses.append(f"{where}: the top net {row['net']} driven by {row['drivers']} has "
                              f"{'no' if row['annotation'] == 'no' else 'partial'} parasitics")
            elif (instance, port) not in wires:
                misses.append(f"{where}: the top net {row['net']} is not in {top['spef']}")
            elif abs(measured(row["wire_ff"], where) - wires[(instance, port)]) > 0.01:
                misses.append(f"{where}: the timer read {float(row['wire_ff']):.3f} fF of wire on {row['net']}, "
                              f"the SPEF holds {wires[(instance, port)]:.3f} fF")

    # Work out every margin
    worst = {}
    details = []
    unchecked = {}
    checked = {}
    held = {}
    for mode in MODES:
        setting = budgets[mode]
        for (instance, port), slow in sorted(flat[(mode, "slow")].items()):
            fast = flat[(mode, "fast")][(instance, port)]
            entry = setting["ports"].get(port, {})
            margins = []

            # Hold every pin to the transition or the load budget
            if slow["direction"] == "input":
                for corner in CORNERS:
                    row = pins[(mode, corner)][(instance, port)]
                    if row["net"] == "none":
                        continue
                    slews = reference[(corner, load[mode])]
                    margins.append((("transition", corner),
                                    min(slews[f"slew_{rf}"] - measured(row[f"slew_{rf}"], f"{mode} {corner} {instance}/{port}")
                                        for rf in ("rise", "fall"))))
            else:
                rows = [pins[(mode, corner)][(instance, port)] for corner in CORNERS]
                if "load" not in entry:
                    misses.append(f"{mode} {instance}/{port}: the partition's constraints give no load")
                elif all(row["net"] != "none" for row in rows):
                    outside = max(measured(row["wire_ff"], port) + measured(row["outside_ff"], port) for row in rows)
                    margins.append((("load", ""), entry["load"] - outside))
            if margins:
                held[mode] = held.get(mode, 0) + 1

            # Hold the ports with timed paths to the delay budgets
            if port != "clk" and port not in setting["constant"]:
                wanted = ("input_max", "input_min") if slow["direction"] == "input" else ("output_max", "output_min")
                delays = []
                if any(key not in entry for key in wanted):
                    misses.append(f"{mode} {instance}/{port}: the partition's constraints give no "
                                  + ", ".join(key for key in wanted if key not in entry))
                elif slow["direction"] == "input":
                    if any(number(slow[f"slack_{rf}"]) is not None for rf in ("rise", "fall")):
                        late = max(number(slow["arrival_rise"]), number(slow["arrival_fall"]))
                        delays.append((("input", "max"), entry["input_max"] - (late - means[(mode, "slow")][instance])))
                    if any(number(fast[f"slack_{rf}"]) is not None for rf in ("rise", "fall")):
                        early = min(number(fast["arrival_rise"]), number(fast["arrival_fall"]))
                        delays.append((("input", "min"), (early - means[(mode, "fast")][instance]) - entry["input_min"]))
                else:
                    if int(slow["outside_blocks"]) or int(fast["outside_blocks"]):
                        misses.append(f"{mode} {instance}/{port} drives another partition directly")
                    if number(slow["required_rise"]) is not None or number(slow["required_fall"]) is not None:
                        required = min(value for value in (number(slow["required_rise"]), number(slow["required_fall"]))
                                       if value is not None)
                        allowed = setting["period"] + means[(mode, "slow")][instance] - setting["uncertainty_setup"] \
                            - entry["output_max"]
                        delays.append((("output", "max"), required - allowed))
                    if number(fast["required_rise"]) is not None or number(fast["required_fall"]) is not None:
                        required = max(value for value in (number(fast["required_rise"]), number(fast["required_fall"]))
                                       if value is not None)
                        allowed = means[(mode, "fast")][instance] + setting["uncertainty_hold"] - entry["output_min"]
                        delays.append((("output", "min"), allowed - required))
                if delays:
                    checked[mode] = checked.get(mode, 0) + 1
                else:
                    unchecked.setdefault((mode, re.sub(r"\[\d+\]", "[*]", port)), []).append(instance)
                margins.extend(delays)

            for budget, margin in margins:
                details.append((mode, instance, port, *budget, margin))
                key = (mode, budget, instance)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, port)

    # Write the table of worst margins
    lines = [f"Partition port budgets against the routed top at speed grade {args.grade}, functional clock "
             f"{period:.1f} ps (scripts/port_budgets.py)", ""]
    entry = record["inputs"]
    lines.append(f"Top {entry['top_netlist']['path']} of {entry['top_netlist']['modified']} UTC, partition "
                 f"{entry['pipe_netlist']['path']} of {entry['pipe_netlist']['modified']} UTC")
    lines.append(f"Input and output delays: flat sessions in {build}, at the cells behind each partition pin, "
                 "from each copy's own mean register clock arrival, SS for max and FF for min")
    lines.append(f"Transition and load: sessions of the top in {folder} on the partition's timing views, "
                 "at the partition pins, with the top's SPEF")
    for key in ("top_netlist", "top_spef") + tuple(f"view_{corner}" for corner in CORNERS):
        lines.append(f"  {key:12} {files[key]['path']} of {files[key]['modified']} UTC, sha256 {files[key]['sha256'][:12]}"
                     + ("" if files[key].get("same", True) else ", not the flat sessions' copy"))
    for (corner, value), slews in sorted(reference.items(), key=lambda item: CORNERS.index(item[0][0])):
        lines.append(f"Reference driver {driver} into {value:g} fF at the {corner} corner: {slews['slew_rise']:.1f} ps "
                     f"rising, {slews['slew_fall']:.1f} ps falling")
    lines.append("Worst margin in ps (load in fF) and its port; negative misses the budget")
    for mode in MODES:
        lines.append("")
        columns = [budget for budget in BUDGETS if any(key[0] == mode and key[1] == budget for key in worst)]
        titles = [f"{kind} {side}".strip() for kind, side in columns]
        lines.append(f"{mode:8}" + "".join(f"{title:>25}" for title in titles))
        for instance in instances:
            cells_text = []
            for budget in columns:
                margin, port = worst.get((mode, budget, instance), (None, ""))
                cells_text.append(f"{margin:7.1f} {port[:16]:>16}" if margin is not None else f"{'-':>24}")
            lines.append(f"{instance:8}" + "".join(f" {cell:>24}" for cell in cells_text))
    lines.append("")
    for mode in MODES:
        lines.append(f"{mode}: {checked.get(mode, 0)} ports checked against the delay budgets, {held.get(mode, 0)} "
                     "pins against the transition or load budget")
    for mode in MODES:
        if gates[(mode, "slow")]:
            lines.append(f"{mode}: the test enable of {len(gates[(mode, 'slow')])} clock gates of the top is held at 0 "
                         "in the top's sessions, as in the flat sessions")
    for (mode, group), found in sorted(unchecked.items()):
        lines.append(f"{mode}: {len(found)} ports {group} on {len(set(found))} instances have no timed path in the flat "
                     "session and are not checked against a delay budget")
    for (mode, budget, instance), (margin, port) in sorted(worst.items()):
        if margin < 0:
            misses.append(f"{mode} {instance} {' '.join(budget).strip()} budget missed by {-margin:.1f} at {port}")
    lines.extend(f"MISS {miss}" for miss in misses)
    lines.append(f"port budgets {args.grade}: {'FAIL' if misses else 'PASS'}")
    with open(os.path.join(folder, "port_budgets.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "port_budgets.tsv"), "w") as handle:
        handle.write("mode\tinstance\tport\tbudget\tside\tmargin\n")
        for row in details:
            handle.write("\t".join(str(value) for value in row[:-1]) + f"\t{row[-1]:.2f}\n")

    # Print the worst margin of each budget over all instances
    for mode in MODES:
        for budget in BUDGETS:
            found = [(margin, instance, port) for (each, kind, instance), (margin, port) in worst.items()
                     if each == mode and kind == budget]
            if found:
                margin, instance, port = min(found)
                say(f"{mode} {' '.join(budget).strip():18} worst {margin:8.1f} at {instance}/{port}")
    for miss in misses[:40]:
        say(f"FAIL {miss}")
    if len(misses) > 40:
        say(f"FAIL and {len(misses) - 40} more misses in the table")
    say(f"{'FAIL' if misses else 'PASS'} at {args.grade} ({period:.1f} ps), table in "
        f"{os.path.join(folder, 'port_budgets.txt')}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
