#!/usr/bin/env python3
"""Partition port budgets against the routed top"""

import argparse
import json
import math
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Margins, in ps and fF, are positive where the top keeps within the budget. For an
# instance with mean register clock arrival M (midway between early and late, at
# the corner of the check), period T and uncertainty U:
#
#   input max   budget - (A - M)          A: latest arrival at the pin, SS
#   input min   (A - M) - budget          A: earliest arrival at the pin, FF
#   output max  R - (T + M - U - budget)  R: earliest setup required time at the pin, SS
#   output min  (M + U - budget) - R      R: latest hold required time at the pin, FF
#   load        budget - (wire + pins)    the top's wire and cell pins on the output net
#   transition  reference - S             S: slew behind an input pin, against the
#                                         budget driver into the budget load, at each corner
#
# The output budgets are output delays, so the top may take up to the budget after
# the pin for setup, and must hold data for no more than -budget after M for hold.
# The driving cell of an input adds its own delay in the partition's timing, which
# is not credited here.
BUDGETS = (("input", "max"), ("input", "min"), ("output", "max"), ("output", "min"),
           ("load", ""), ("transition", "slow"), ("transition", "fast"))


def say(text):
    print(f"budgets: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_table(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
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


def run_sta(args, environment, log):
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.abspath("scripts/port_budgets.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, timeout=600).returncode
    with open(log) as handle:
        text = handle.read()
    problems = [line for line in text.splitlines()
                if line.startswith(("Error", "Warning")) and not line.startswith("Warning 1212:")]
    if status or problems:
        fail(f"session {log}: exit {status}; " + "; ".join(problems[:3]))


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


def outside_wires(path, instances):
    """Wire capacitance in fF of the top's net at every partition pin, from the top's SPEF."""
    names = {}
    wires = {}
    with open(path) as handle:
        section = None
        total = None
        for line in handle:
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
                total = float(line.split()[2]) * 1000
            elif line.startswith("*I ") and total is not None:
                found = re.match(r"\*I \*(\d+):(\S+) ", line)
                if found and names.get(found.group(1)) in instances:
                    wires[(names[found.group(1)], found.group(2).replace("\\", ""))] = total
            elif line.startswith("*END"):
                total = None
    if not wires:
        fail(f"{path} has no net at a partition pin")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--libs-slow", required=True)
    parser.add_argument("--libs-fast", required=True)
    parser.add_argument("--sdc-func", default="constraints/cls_pipe_func.sdc")
    parser.add_argument("--sdc-shift", default="constraints/cls_pipe_shift.sdc")
    args = parser.parse_args()
    build = os.path.abspath(args.build)

    # Check that the flat sessions are complete
    record_file = os.path.join(build, "inputs.json")
    if not os.path.exists(record_file):
        fail("the flat sessions have not completed")
    with open(record_file) as handle:
        record = json.load(handle)
    if not record.get("complete"):
        fail("the flat sessions have not completed")
    folder = os.path.join(build, "budgets")
    os.makedirs(folder, exist_ok=True)

    # Read the partition's budgets in each mode
    # The kit's fast RVT SIMPLE library is linked under two names; read it once.
    libraries = {corner: list(dict.fromkeys(os.path.realpath(path) for path in getattr(args, f"libs_{corner}").split()))
                 for corner in CORNERS}
    budgets = {}
    for mode in MODES:
        written = os.path.join(folder, f"cls_pipe_{mode}.sdc")
        run_sta(args, {"BUDGET_JOB": "budgets", "BUDGET_OUT": written, "BUDGET_LIBS": " ".join(libraries["slow"]),
                       "BUDGET_PIPE_NETLIST": os.path.join(build, "inputs", "pipe_netlist.v"),
                       "BUDGET_SDC": os.path.abspath(getattr(args, f"sdc_{mode}"))},
                os.path.join(folder, f"budgets_{mode}.log"))
        budgets[mode] = parse_budgets(written)
        say(f"{mode}: {len(budgets[mode]['ports'])} ports, period {budgets[mode]['period']:g} ps")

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
                           "BUDGET_LIBS": " ".join(libraries[corner]), "BUDGET_DRIVER": driver,
                           "BUDGET_DRIVER_PIN": driver_pin, "BUDGET_LOAD": str(value)},
                    os.path.join(folder, f"reference_{corner}_{value:g}.log"))
            with open(written) as handle:
                reference[(corner, value)] = {key: float(text) for key, text in (line.split("\t") for line in handle)}
            say(f"{corner}: {driver} into {value:g} fF gives {reference[(corner, value)]['slew_rise']:.1f} ps rising, "
                f"{reference[(corner, value)]['slew_fall']:.1f} ps falling")

    # Read the measurements of the flat sessions
    instances = None
    measured = {}
    means = {}
    for mode in MODES:
        for corner in CORNERS:
            session = os.path.join(build, f"{mode}_{corner}")
            measured[(mode, corner)] = {(row["instance"], row["port"]): row
                                        for row in read_table(os.path.join(session, "ports.tsv"))}
            means[(mode, corner)] = {row["owner"]: float(row["mean_ps"])
                                     for row in read_table(os.path.join(session, "means.tsv"))}
            found = sorted({instance for instance, _ in measured[(mode, corner)]})
            if instances is None:
                instances = found
            elif found != instances:
                fail(f"{mode} {corner} measured the instances {found}, not {instances}")
    wires = outside_wires(os.path.join(build, "inputs", "top_spef.spef"), set(instances))
    say(f"read {len(wires)} top nets at partition pins")

    # Work out every margin
    worst = {}
    details = []
    unchecked = {}
    checked = {}
    misses = []
    for mode in MODES:
        setting = budgets[mode]
        for (instance, port), slow in sorted(measured[(mode, "slow")].items()):
            fast = measured[(mode, "fast")][(instance, port)]
            if port == "clk" or port in setting["constant"]:
                continue
            entry = setting["ports"].get(port, {})
            wanted = ("input_max", "input_min") if slow["direction"] == "input" else ("output_max", "output_min", "load")
            if any(key not in entry for key in wanted):
                misses.append(f"{mode} {instance}/{port}: the partition's constraints give no "
                              + ", ".join(key for key in wanted if key not in entry))
                continue
            margins = []
            if slow["direction"] == "input":
                timed_slow = any(number(slow[f"slack_{rf}"]) is not None for rf in ("rise", "fall"))
                timed_fast = any(number(fast[f"slack_{rf}"]) is not None for rf in ("rise", "fall"))
                if timed_slow:
                    late = max(number(slow["arrival_rise"]), number(slow["arrival_fall"]))
                    margins.append((("input", "max"), entry["input_max"] - (late - means[(mode, "slow")][instance])))
                if timed_fast:
                    early = min(number(fast["arrival_rise"]), number(fast["arrival_fall"]))
                    margins.append((("input", "min"), (early - means[(mode, "fast")][instance]) - entry["input_min"]))
                if timed_slow or timed_fast:
                    for corner, row in (("slow", slow), ("fast", fast)):
                        slews = reference[(corner, load[mode])]
                        margins.append((("transition", corner),
                                        min(slews[f"slew_{rf}"] - number(row[f"slew_{rf}"]) for rf in ("rise", "fall"))))
            else:
                if int(slow["outside_blocks"]) or int(fast["outside_blocks"]):
                    misses.append(f"{mode} {instance}/{port} drives another partition directly")
                if number(slow["required_rise"]) is not None or number(slow["required_fall"]) is not None:
                    required = min(value for value in (number(slow["required_rise"]), number(slow["required_fall"]))
                                   if value is not None)
                    allowed = setting["period"] + means[(mode, "slow")][instance] - setting["uncertainty_setup"] \
                        - entry["output_max"]
                    margins.append((("output", "max"), required - allowed))
                if number(fast["required_rise"]) is not None or number(fast["required_fall"]) is not None:
                    required = max(value for value in (number(fast["required_rise"]), number(fast["required_fall"]))
                                   if value is not None)
                    allowed = means[(mode, "fast")][instance] + setting["uncertainty_hold"] - entry["output_min"]
                    margins.append((("output", "min"), allowed - required))
                if margins:
                    if (instance, port) not in wires:
                        misses.append(f"{instance}/{port} has no net in the top's SPEF")
                    else:
                        outside = wires[(instance, port)] + max(float(slow["outside_pin_cap"]),
                                                                float(fast["outside_pin_cap"]))
                        margins.append((("load", ""), entry["load"] - outside))
            if not margins:
                unchecked.setdefault((mode, re.sub(r"\[\d+\]", "[*]", port)), []).append(instance)
                continue
            checked[mode] = checked.get(mode, 0) + 1
            for budget, margin in margins:
                details.append((mode, instance, port, *budget, margin))
                key = (mode, budget, instance)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, port)

    # Write the table of worst margins
    lines = ["Partition port budgets against the routed top (scripts/port_budgets.py)", ""]
    entry = record["inputs"]
    lines.append(f"Top {entry['top_netlist']['path']} of {entry['top_netlist']['modified']} UTC, partition "
                 f"{entry['pipe_netlist']['path']} of {entry['pipe_netlist']['modified']} UTC")
    for (corner, value), slews in sorted(reference.items()):
        lines.append(f"Reference driver {driver} into {value:g} fF at the {corner} corner: {slews['slew_rise']:.1f} ps "
                     f"rising, {slews['slew_fall']:.1f} ps falling")
    lines.append("Worst margin in ps (load in fF) and its port; negative misses the budget")
    for mode in MODES:
        lines.append("")
        columns = [budget for budget in BUDGETS if any(key[0] == mode and key[1] == budget for key in worst)]
        titles = [f"{kind} {side}".strip() for kind, side in columns]
        lines.append(f"{mode:8}" + "".join(f"{title:>25}" for title in titles))
        for instance in instances:
            cells = []
            for budget in columns:
                margin, port = worst.get((mode, budget, instance), (None, ""))
                cells.append(f"{margin:7.1f} {port[:16]:>16}" if margin is not None else f"{'-':>24}")
            lines.append(f"{instance:8}" + "".join(f" {cell:>24}" for cell in cells))
    lines.append("")
    for mode in MODES:
        lines.append(f"{mode}: {checked.get(mode, 0)} ports checked")
    for (mode, group), found in sorted(unchecked.items()):
        lines.append(f"{mode}: {len(found)} ports {group} on {len(set(found))} instances have no timed path in the flat "
                     "session and are not checked")
    for (mode, budget, instance), (margin, port) in sorted(worst.items()):
        if margin < 0:
            misses.append(f"{mode} {instance} {' '.join(budget).strip()} budget missed by {-margin:.1f} at {port}")
    lines.extend(f"MISS {miss}" for miss in misses)
    lines.append(f"port budgets: {'FAIL' if misses else 'PASS'}")
    with open(os.path.join(build, "port_budgets.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(build, "port_budgets.tsv"), "w") as handle:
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
                say(f"{mode} {' '.join(budget).strip():16} worst {margin:8.1f} at {instance}/{port}")
    for miss in misses:
        say(f"FAIL {miss}")
    say(f"{'FAIL' if misses else 'PASS'}, table in {os.path.join(build, 'port_budgets.txt')}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
