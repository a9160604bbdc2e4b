#!/usr/bin/env python3
"""Latency of every instance in RTL and netlist simulation"""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_bench import PHYSICAL, read_masters  # noqa: E402

INSTANCES = 8
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = "sim/cls_latency_monitor.sv"
MODELS = ["sim/fakeram_256x64.sv", "sim/ICGx1_ASAP7_75t_R.sv", "sim/ICGx8DC_ASAP7_75t_SL.sv"]
RESULT_FIELDS = ("valid", "tag", "action", "kind")
INSTANCE_LINE = re.compile(r"^latency: instance (\d+), (\d+) results, lowest (-?\d+), highest (-?\d+), "
                           r"(\d+) unmatched, (\d+) unknown$")


def say(message):
    print(f"netlist latency: {message}", flush=True)


def fail(message):
    say(message)
    sys.exit(1)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def first_line(path):
    with open(path) as handle:
        return handle.readline().strip()


def snapshot(source, target):
    if not os.path.exists(source):
        fail(f"missing netlist {source}")
    written = os.path.getmtime(source)
    shutil.copyfile(source, target)
    with open(target) as handle:
        ending = handle.read().rstrip().rsplit("\n", 1)[-1].strip()
    if os.path.getmtime(source) != written or ending != "endmodule":
        fail(f"{source} changed while it was copied, or is cut short")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(written))
    say(f"{source}: written {stamp}, md5 {digest(target)[:12]}, {first_line(target)}")


def add_extra_stage(path, instance):
    """Register one instance's result port once more, for the check's own test"""
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for field in RESULT_FIELDS:
        name = f"res{instance}_{field}"
        match = re.search(rf"^\s*output\s+(?:\[(\d+):0\]\s+)?{name};", text, re.M)
        if not match:
            fail(f"port {name} not found in {path}")
        widths[name] = int(match.group(1)) + 1 if match.group(1) else 1
    names = "|".join(widths)
    text, count = re.subn(rf"(\.\w+\()({names})\b", r"\1\2_early", text)
    if count == 0:
        fail(f"no cell drives the result port of instance {instance} in {path}")
    early = ", ".join(f"{name}_early" for name in widths)
    late = ", ".join(widths)
    width = sum(widths.values())
    declarations = "".join(f" wire {f'[{w - 1}:0] ' if w > 1 else ''}{name}_early;\n"
                           for name, w in widths.items())
    stage = (f" latency_extra_stage #(.WIDTH({width})) extra_stage (.clk(clk), .d({{{early}}}), "
             f".q({{{late}}}));\n")
    position = text.index("endmodule")
    text = text[:position] + declarations + stage + text[position:]
    text += ("\nmodule latency_extra_stage #(parameter WIDTH = 1) (input clk, input [WIDTH-1:0] d,\n"
             "  output reg [WIDTH-1:0] q);\n  always @(posedge clk) q <= d;\nendmodule\n")
    with open(path, "w") as handle:
        handle.write(text)
    say(f"extra register stage on the {count} result pins of instance {instance}, a bad input on purpose")


def write_list(path, files, defines=()):
    with open(path, "w") as handle:
        handle.write("".join(defines) + "".join(os.path.abspath(name) + "\n" for name in files))


def bound_monitor(bench_top, out):
    """The latency monitor, bound into the design file's testbench"""
    with open(MONITOR) as handle:
        text = handle.read()
    binds = re.findall(r"^bind (\w+) ", text, re.M)
    if len(binds) != 1:
        fail(f"{MONITOR} holds {len(binds)} bind statements, not one")
    if binds[0] == bench_top:
        return MONITOR
    path = os.path.join(out, "latency_monitor.sv")
    with open(path, "w") as handle:
        handle.write(re.sub(r"^bind \w+ ", f"bind {bench_top} ", text, flags=re.M))
    say(f"latency monitor bound into {bench_top}, in {path}")
    return path


def select_runs(design, tests):
    runs = []
    for arguments in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\w+)", arguments)
        seed = re.search(r"\+seed=(\d+)", arguments)
        if match and match.group(1) in tests:
            runs.append((f"{match.group(1)} {seed.group(1) if seed else ''}".strip(), arguments.split()))
    missing = set(tests) - {name.split()[0] for name, _ in runs}
    if missing:
        fail(f"no bench run of test {', '.join(sorted(missing))} in the design description")
    return runs


def simulate(simulator, sources, arguments, folder, data, label, timeout):
    """Run one bench and return its exit code, its log lines and its wall time"""
    os.makedirs(folder, exist_ok=True)
    for name in data:
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copyfile(os.path.join(REPOSITORY, name), os.path.join(folder, name))
    command = shlex.split(simulator) + [sources] + arguments
    with open(os.path.join(folder, "command.txt"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    lines = []
    start = time.monotonic()
    process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, errors="replace", start_new_session=True)
    expired = threading.Event()

    # Stop the run's own process group once its time is up
    def expire():
        expired.set()
        try:
            os.killpg(process.pid, 9)
        except ProcessLookupError:
            pass

    timer = threading.Timer(timeout, expire)
    timer.start()
    with open(os.path.join(folder, "run.log"), "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if ": warning:" not in line:
                print(f"  {label}: {line.rstrip()}", flush=True)
    code = process.wait()
    timer.cancel()
    seconds = time.monotonic() - start
    if expired.is_set():
        code = 124
    return code, lines, seconds


def judge_run(label, code, lines, seconds):
    """Return the per-instance figures of one run and its faults"""
    faults = []
    figures = {}
    if code == 124:
        faults.append(f"{label}: timed out after {seconds:.0f} s")
    elif code != 0:
        faults.append(f"{label}: exit {code}")
    closing = [line for line in lines if line.startswith("BENCH ")]
    if not closing or closing[-1] != "BENCH PASS":
        faults.append(f"{label}: the testbench did not pass ({closing[-1] if closing else 'no verdict'})")
    for line in lines:
        match = INSTANCE_LINE.match(line)
        if match:
            figures[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for instance in range(INSTANCES):
        if instance not in figures:
            faults.append(f"{label}: no latency line for instance {instance}")
            continue
        results, lowest, highest, unmatched, unknown = figures[instance]
        if results == 0:
            faults.append(f"{label}: instance {instance} gave no result")
        if unmatched or unknown:
            faults.append(f"{label}: instance {instance} gave {unmatched} results with no key and "
                          f"{unknown} unknown valid bits")
    return figures, faults


def combine(figures):
    """Per instance: results, lowest and highest latency over the runs of one level"""
    combined = {}
    for instance in range(INSTANCES):
        rows = [run[instance] for run in figures if instance in run and run[instance][0] > 0]
        if rows:
            combined[instance] = (sum(row[0] for row in rows), min(row[1] for row in rows),
                                  max(row[2] for row in rows))
    return combined


def span(entry):
    if entry is None:
        return "none"
    _, lowest, highest = entry
    return str(lowest) if lowest == highest else f"{lowest} to {highest}"


def judge_level(level, combined, bound, expect=None):
    faults = []
    if len(combined) != INSTANCES:
        return [f"{level}: only {len(combined)} of {INSTANCES} instances measured"]
    values = set()
    for instance, (_, lowest, highest) in combined.items():
        if lowest != highest:
            faults.append(f"{level}: instance {instance} spreads from {lowest} to {highest} cycles")
        values.update((lowest, highest))
    if len(values) > 1:
        faults.append(f"{level}: the instances differ, latencies {sorted(values)}")
    if max(values) > bound:
        faults.append(f"{level}: latency {max(values)} is over the bound of {bound} cycles")
    if expect is not None and values != {expect}:
        faults.append(f"{level}: latencies {sorted(values)}, where every instance must have {expect}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Measure the latency of every instance in RTL and in "
                                     "simulation of both levels' netlists.")
    parser.add_argument("--top-netlist", required=True, help="netlist of the top")
    parser.add_argument("--pipe-netlist", required=True, help="netlist of the partition")
    parser.add_argument("--partition", default="cls_pipe", help="module of the partition")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list and then the plusargs, run in the run folder")
    parser.add_argument("--design", required=True, help="design file of the speed grade, for the bench and its period")
    parser.add_argument("--tests", nargs="+", default=["lookup", "vectors"])
    parser.add_argument("--bound", type=int, default=30, help="highest latency allowed, in cycles")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for one run")
    parser.add_argument("--extra-stage", type=int, help="register this instance's result once more")
    parser.add_argument("--model", action="append", help="simulation model of a macro or a cell, "
                        f"in place of {', '.join(MODELS)}")
    parser.add_argument("--expect", type=int, help="latency that every instance must have, in cycles")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    os.chdir(REPOSITORY)
    if not os.path.isfile(args.design):
        fail(f"missing design file {args.design}")
    with open(args.design) as handle:
        design = json.load(handle)
    period = design.get("clocks", [{}])[0].get("period_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        fail(f"{args.design} gives no clock period")
    say(f"bench of {args.design}, clock period {period} ns")
    bench = design["bench"]
    runs = select_runs(design, args.tests)
    if not os.path.exists(args.cells):
        fail(f"missing cell models {args.cells}")

    # Snapshot both netlists, since the layout runs rewrite them
    out = os.path.abspath(args.out)
    netlists = os.path.join(out, "snapshot")
    os.makedirs(netlists, exist_ok=True)
    top_copy = os.path.join(netlists, f"{design['top']}.v")
    pipe_copy = os.path.join(netlists, f"{args.partition}.v")
    snapshot(args.top_netlist, top_copy)
    snapshot(args.pipe_netlist, pipe_copy)
    with open(pipe_copy) as handle:
        if not re.search(rf"^module {args.partition}\b", handle.read(), re.M):
            fail(f"{args.pipe_netlist} has no module {args.partition}")
    if args.extra_stage is not None:
        add_extra_stage(top_copy, args.extra_stage)

    # Give the physical-only cells empty models
    physical = os.path.join(netlists, "physical_cells.v")
    masters = read_masters(top_copy) | read_masters(pipe_copy)
    with open(physical, "w") as handle:
        for master in sorted(m for m in masters if PHYSICAL.match(m)):
            handle.write(f"module {master};\nendmodule\n")

    # List the sources of each level
    models = args.model or MODELS
    for name in models:
        if not os.path.isfile(name):
            fail(f"missing model {name}")
    defines = [f"+define+{name}={value}\n" for name, value in design.get("defines", {}).items()]
    bench_files = bench["files"] + [bound_monitor(bench["top"], out)]
    write_list(os.path.join(out, "rtl.f"), design["files"] + models + bench_files, defines)
    write_list(os.path.join(out, "netlist.f"),
               [args.cells] + models + [physical, pipe_copy, top_copy] + bench_files, defines)
    levels = ["rtl", "netlist"]

    # Run every selected test on each level
    start = time.monotonic()
    faults = []
    timings = []
    combined = {}
    for level in levels:
        figures = []
        for name, arguments in runs:
            label = f"{level} {name}"
            folder = os.path.join(out, level, name.replace(" ", "_"))
            say(f"{label}: {' '.join(arguments)}")
            code, lines, seconds = simulate(args.simulator, os.path.join(out, f"{level}.f"),
                                            arguments + [f"+period_ns={period}"], folder, bench["data"],
                                            label, args.timeout)
            run_figures, run_faults = judge_run(label, code, lines, seconds)
            figures.append(run_figures)
            faults += run_faults
            timings.append((label, seconds, "FAIL" if run_faults else "PASS"))
            say(f"{label}: {'FAIL' if run_faults else 'PASS'} in {seconds:.1f} s ({folder}/run.log)")
        combined[level] = combine(figures)
        faults += judge_level(level, combined[level], args.bound, args.expect)

    # Compare every instance with its RTL latency
    for instance in range(INSTANCES):
        rtl = combined["rtl"].get(instance)
        netlist = combined["netlist"].get(instance)
        if rtl and netlist and rtl[1:] != netlist[1:]:
            faults.append(f"instance {instance}: netlist {span(netlist)} cycles, RTL {span(rtl)}")

    # Report every instance
    tests = ", ".join(name for name, _ in runs)
    say(f"latency in cycles per instance, runs {tests} at {period} ns, bound {args.bound}")
    header = f"{'instance':>8}  " + "  ".join(f"{level + ' results':>16}  {level + ' latency':>16}"
                                              for level in levels)
    print(header)
    for instance in range(INSTANCES):
        cells = []
        for level in levels:
            entry = combined[level].get(instance)
            cells.append(f"{entry[0] if entry else 0:>16}  {span(entry):>16}")
        print(f"{instance:>8}  " + "  ".join(cells))
    for label, seconds, verdict in timings:
        say(f"{verdict} {seconds:6.1f} s  {label}")
    say(f"took {time.monotonic() - start:.0f} s for {len(timings)} runs")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL, {len(faults)} faults")
        return 1
    value = span(combined["netlist"][0])
    say(f"PASS, every instance {value} cycles in RTL and netlist at {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
