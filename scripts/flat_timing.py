#!/usr/bin/env python3
"""Flat timing sessions of both levels"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import path_split

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
INPUTS = ("top_netlist", "top_spef", "pipe_netlist", "pipe_spef")

# Eight copies of 22 SRAMs, each behind its own clock gate
SRAM_GATES = 176
SCRIPTS = ("scripts/flat_timing.tcl", "scripts/flat_timing.py", "scripts/path_split.py")

# Warnings that the kit's own libraries raise on every read
KNOWN_WARNINGS = ("Warning 1212:",)

# The shift sessions hold each clock gate's test enable at 0 against the 1 it
# receives, and the timer warns of that once at each gate.
GATE_WARNING = re.compile(r"Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)\.$")

REQUIRED = ("grade", "mode", "corner", "check", "period", "pipes", "reference_pin", "reference_latency",
            "unannotated_loaded", "unannotated_dangling", "partially_annotated", "unconstrained", "worst_slack", "tns",
            "failing_endpoints", "worst_start", "worst_end", "endpoints", "clock_gates", "top_mean", "seconds",
            "complete")


def say(text):
    print(f"flat: {text}", flush=True)


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def session_dir(build, mode, corner):
    return os.path.join(build, f"{mode}_{corner}")


def design_period(path):
    """The clock period in ps of a design file."""
    try:
        with open(path) as handle:
            period = json.load(handle)["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"flat: FAIL no clock period in the design file {path} ({error})")
    return round(period * 1000, 1)


def describe_inputs(args):
    """Path, time, size and digest of every input, and the settings that change a session."""
    found = {}
    for name in INPUTS:
        path = getattr(args, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"flat: FAIL missing input {path}")
        status = os.stat(path)
        found[name] = {"path": path, "modified": time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(status.st_mtime)),
                       "bytes": status.st_size, "sha256": digest(path)}
    settings = {"libs_slow": args.libs_slow.split(), "libs_fast": args.libs_fast.split(),
                "sdc": {mode: digest(getattr(args, f"sdc_{mode}")) for mode in MODES},
                "scripts": {name: digest(name) for name in SCRIPTS}, "threads": args.threads,
                "grade": args.grade, "design": args.design, "period_ps": design_period(args.design),
                "top": args.top, "partition": args.partition, "srams": args.srams.split()}
    return found, settings


def snapshot(args, build, found):
    """Copy the inputs, so that a layout run that rewrites them cannot change a session midway."""
    folder = os.path.join(build, "inputs")
    os.makedirs(folder, exist_ok=True)
    copies = {}
    for name, entry in found.items():
        copy = os.path.join(folder, f"{name}{os.path.splitext(entry['path'])[1]}")
        shutil.copy2(entry["path"], copy)
        if digest(copy) != entry["sha256"]:
            sys.exit(f"flat: FAIL {entry['path']} changed while it was copied")
        copies[name] = copy
    return copies


def stream(process, log):
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            if line.startswith("flat: "):
                print(line.rstrip(), flush=True)


def run_sessions(args):
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    found, settings = describe_inputs(args)
    record_file = os.path.join(build, "inputs.json")
    wanted = {"inputs": found, "settings": settings}
    if os.path.exists(record_file) and not args.force:
        with open(record_file) as handle:
            done = json.load(handle)
        same = {name: {key: entry[key] for key in ("path", "bytes", "sha256")} for name, entry in found.items()}
        kept = {name: {key: entry.get(key) for key in ("path", "bytes", "sha256")}
                for name, entry in done.get("inputs", {}).items()}
        if kept == same and done.get("settings") == settings and done.get("complete"):
            say(f"sessions of {found['top_netlist']['modified']} and {found['pipe_netlist']['modified']} are current")
            return 0
    if os.path.exists(record_file):
        os.remove(record_file)

    copies = snapshot(args, build, found)
    # The kit's fast RVT SIMPLE library is linked under two names; read it once.
    libraries = {corner: list(dict.fromkeys(os.path.realpath(path) for path in getattr(args, f"libs_{corner}").split()))
                 for corner in CORNERS}
    for name in INPUTS:
        say(f"{name} {found[name]['path']} of {found[name]['modified']} UTC, sha256 {found[name]['sha256'][:12]}")
    say(f"speed grade {args.grade}, {settings['period_ps']:.1f} ps in {args.design}")

    # Start the four sessions side by side
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            folder = session_dir(build, mode, corner)
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            environment = dict(os.environ, CLS_GRADE=args.grade, FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_OUT=folder, FLAT_LIBS=" ".join(libraries[corner]), FLAT_TOP=args.top,
                               FLAT_PARTITION=args.partition, FLAT_SRAMS=args.srams,
                               FLAT_SDC=os.path.abspath(getattr(args, f"sdc_{mode}")),
                               FLAT_TOP_NETLIST=copies["top_netlist"], FLAT_TOP_SPEF=copies["top_spef"],
                               FLAT_PIPE_NETLIST=copies["pipe_netlist"], FLAT_PIPE_SPEF=copies["pipe_spef"])
            command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                       os.path.abspath("scripts/flat_timing.tcl")]
            process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, text=True)
            reader = threading.Thread(target=stream, args=(process, os.path.join(folder, "session.log")))
            reader.start()
            sessions.append((mode, corner, folder, process, reader, time.time()))
            say(f"{mode} {corner} started, {args.threads} thread")

    # Wait for every session and check its log
    failed = 0
    deadline = time.time() + args.timeout
    for mode, corner, folder, process, reader, start in sessions:
        try:
            status = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        reader.join()
        problems = session_problems(folder)
        if status != 0 or problems:
            failed += 1
            say(f"FAIL {mode} {corner} session: exit {status}; " + "; ".join(problems[:5]))
        else:
            say(f"{mode} {corner} session done in {time.time() - start:.0f} s")
    if failed:
        return 1
    wanted["complete"] = True
    with open(record_file, "w") as handle:
        json.dump(wanted, handle, indent=1)
    return 0


def session_problems(folder):
    """Errors, unexpected warnings and missing results of one session."""
    problems = []
    log = os.path.join(folder, "session.log")
    if not os.path.exists(log):
        return ["no session log"]
    gate_file = os.path.join(folder, "clock_gates.txt")
    gates = set()
    if os.path.exists(gate_file):
        with open(gate_file) as handle:
            gates = {line.strip() for line in handle if line.strip()}
    with open(log) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(KNOWN_WARNINGS):
                continue
            match = GATE_WARNING.match(text)
            if match and match.group(1) in gates:
                continue
            if text.startswith(("Error", "Warning", "[ERROR", "[WARNING")) or "error" in text.lower().split(":")[0]:
                problems.append(text[:200])
    results, problem = read_results(folder)
    if problem:
        problems.append(problem)
    return problems


def read_results(folder):
    path = os.path.join(folder, "results.tsv")
    if not os.path.exists(path):
        return None, "no results.tsv"
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not fields[0]:
                return None, f"results.tsv line {number} unparsed"
            results[fields[0]] = fields[1:]
    missing = [key for key in REQUIRED if key not in results]
    if missing:
        return None, "results.tsv lacks " + ", ".join(missing)
    return results, None


def summarize(args):
    build = os.path.abspath(args.build)
    record_file = os.path.join(build, "inputs.json")
    if not os.path.exists(record_file):
        say("FAIL no complete set of sessions")
        return 1
    with open(record_file) as handle:
        record = json.load(handle)
    inputs = record["inputs"]
    grade = record["settings"].get("grade")
    wanted_period = record["settings"].get("period_ps")
    if not grade or wanted_period is None:
        say(f"FAIL the sessions in {build} name no speed grade")
        return 1

    rows = []
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            results, problem = read_results(session_dir(build, mode, corner))
            if problem:
                misses.append(f"{mode} {corner}: {problem}")
                continue
            try:
                slack = float(results["worst_slack"][0])
                tns = float(results["tns"][0])
                failing = int(results["failing_endpoints"][0])
                unannotated = int(results["unannotated_loaded"][0])
                dangling = int(results["unannotated_dangling"][0])
                partial = int(results["partially_annotated"][0])
                unconstrained = int(results["unconstrained"][0])
                seconds = int(results["seconds"][0])
                period = float(results["period"][0])
                endpoints = int(results["endpoints"][0])
                timed = int(results["endpoints"][1])
                gates = int(results["clock_gates"][0])
                reference_latency = float(results["reference_latency"][0])
                top_mean = float(results["top_mean"][0])
                sram = {"gates": int(results["sram_gates"][0]),
                        "enable": float(results["sram_gate_slack"][0]), "gate": results["sram_gate_slack"][1],
                        "inputs": float(results["sram_input_slack"][0]), "sram": results["sram_input_slack"][1],
                        "early": float(results["sram_clock_offset"][0]), "late": float(results["sram_clock_offset"][1])}
                parts = {owner: float(results[f"worst_in_{owner}"][0])
                         for owner in ["top"] + [f"u_pipe{index}" for index in range(8)]}
            except (ValueError, IndexError, KeyError) as error:
                misses.append(f"{mode} {corner}: unparsed result ({error})")
                continue
            check = results["check"][0]
            if results["grade"][0] != grade:
                misses.append(f"{mode} {corner}: the session ran at the grade {results['grade'][0]}, not {grade}")
            if mode == "func" and abs(period - wanted_period) > 0.05:
                misses.append(f"{mode} {corner}: the constraints give clk {period:.1f} ps, the design file "
                              f"{record['settings']['design']} {wanted_period:.1f} ps")
            enable = None
            if mode == "shift":
                try:
                    enable = {"pins": int(results["scan_en_pins"][0]), "timed": int(results["scan_en_pins"][1]),
                              "slack": float(results["scan_en_slack"][0]), "pin": results["scan_en_slack"][1]}
                except (ValueError, IndexError, KeyError) as error:
                    misses.append(f"{mode} {corner}: no timing of scan_en ({error})")
            row = {"mode": mode, "corner": corner, "enable": enable, "period": period, "check": check, "slack": slack, "tns": tns,
                   "failing": failing, "start": results["worst_start"][0], "end": results["worst_end"][0],
                   "unannotated": unannotated, "dangling": dangling, "unconstrained": unconstrained, "seconds": seconds,
                   "endpoints": endpoints, "timed": timed, "gates": gates,
                   "reference": results["reference_pin"][0], "reference_latency": reference_latency, "top_mean": top_mean,
                   "sram": sram,
                   "parts": parts}
            try:
                with open(os.path.join(session_dir(build, mode, corner), "worst_path.rpt")) as handle:
                    row["path"] = path_split.worst(path_split.parse(handle.read(), 1.0))
            except (OSError, path_split.Unparsed) as error:
                misses.append(f"{mode} {corner}: worst path not read ({error})")
                row["path"] = None
            if row["path"] and abs(row["path"]["slack"] - slack) > 0.05:
                misses.append(f"{mode} {corner}: the worst path's slack {row['path']['slack']:.1f} ps differs "
                              f"from the session's {slack:.1f} ps")
            rows.append(row)
            if slack < 0 or failing:
                misses.append(f"{mode} {corner}: {check} slack {slack:.1f} ps, {failing} failing endpoints")
            if enable and enable["slack"] < 0:
                misses.append(f"{mode} {corner}: scan_en {check} slack {enable['slack']:.1f} ps at {enable['pin']}")
            if enable and enable["timed"] != enable["pins"]:
                misses.append(f"{mode} {corner}: scan_en reaches {enable['timed']} of {enable['pins']} scan enable "
                              "pins as a timed path")
            if sram["gates"] != SRAM_GATES:
                misses.append(f"{mode} {corner}: {sram['gates']} SRAM clock gates timed, not {SRAM_GATES}")
            if sram["enable"] < 0:
                misses.append(f"{mode} {corner}: SRAM clock gate enable {check} slack {sram['enable']:.1f} ps at {sram['gate']}")
            if sram["inputs"] < 0:
                misses.append(f"{mode} {corner}: SRAM input {check} slack {sram['inputs']:.1f} ps at {sram['sram']}")
            if unannotated or partial:
                misses.append(f"{mode} {corner}: {unannotated} unannotated nets with loads and {partial} partly "
                              "annotated nets, at " + " ".join(results["unannotated_loaded"][1:]
                                                               + results["partially_annotated"][1:]))
            if unconstrained:
                misses.append(f"{mode} {corner}: {unconstrained} unconstrained endpoints: "
                              + " ".join(results["unconstrained"][1:]))

    # Write the summary table
    lines = [f"Flat timing of {args.top} with eight copies of {args.partition} at speed grade {grade}, functional clock "
             f"{wanted_period:.1f} ps (scripts/flat_timing.py)", ""]
    for name in INPUTS:
        entry = inputs[name]
        lines.append(f"{name:13} {entry['path']}  {entry['modified']} UTC  sha256 {entry['sha256'][:12]}")
    lines.append("")
    header = (f"{'mode':6} {'corner':6} {'period':>7} {'check':5} {'WNS ps':>8} {'TNS ps':>9} {'failing':>7} "
              f"{'unannotated':>11} {'unconstrained':>13} {'endpoints':>9} {'timed':>6} {'seconds':>7}  worst path")
    lines.append(header)
    lines.append("-" * len(header))
    for row in rows:
        lines.append(f"{row['mode']:6} {row['corner']:6} {row['period']:7.1f} {row['check']:5} {row['slack']:8.1f} "
                     f"{row['tns']:9.1f} {row['failing']:7d} {row['unannotated']:11d} {row['unconstrained']:13d} "
                     f"{row['endpoints']:9d} {row['timed']:6d} {row['seconds']:7d}  {row['start']} -> {row['end']}")
    lines.append("")
    owners = ["top"] + [f"u_pipe{index}" for index in range(8)]
    lines.append("Worst slack in ps at an endpoint of each part")
    lines.append(f"{'mode':6} {'corner':6} " + " ".join(f"{owner:>7}" for owner in owners))
    for row in rows:
        lines.append(f"{row['mode']:6} {row['corner']:6} " + " ".join(f"{row['parts'][owner]:7.1f}" for owner in owners))
    lines.append("")
    lines.append("Parts of each worst path in ps (scripts/path_split.py)")
    for row in rows:
        if row["path"]:
            lines.append(f"{row['mode']} {row['corner']} {row['check']}: {path_split.describe(row['path'])}")
    lines.append("")
    for row in rows:
        lines.append(f"{row['mode']} {row['corner']}: the top's budgets count from {row['reference']} at "
                     f"{row['reference_latency']:.1f} ps, the mean of the top's registers is {row['top_mean']:.1f} ps")
    for row in rows:
        if row["enable"]:
            enable = row["enable"]
            lines.append(f"{row['mode']} {row['corner']}: scan_en freed, {row['check']} slack {enable['slack']:.1f} ps "
                         f"at {enable['pin']}, {enable['timed']} of {enable['pins']} scan enable pins timed")
    for row in rows:
        sram = row["sram"]
        lines.append(f"{row['mode']} {row['corner']}: {sram['gates']} SRAM clock gates, enable {row['check']} slack "
                     f"{sram['enable']:.1f} ps at {sram['gate']}, SRAM inputs {sram['inputs']:.1f} ps at {sram['sram']}, "
                     f"SRAM clocks {sram['early']:.1f} to {sram['late']:.1f} ps from their copy's register mean")
    for row in rows:
        if row["gates"]:
            lines.append(f"{row['mode']} {row['corner']}: the test enable of {row['gates']} clock gates is held at 0")
    dangling = sorted({row["dangling"] for row in rows})
    lines.append(f"Drivers with no load and no parasitics, not counted: {', '.join(map(str, dangling))}")
    lines.append("")
    lines.extend(f"MISS {miss}" for miss in misses)
    lines.append(f"flat timing {grade}: {'FAIL' if misses else 'PASS'}")
    with open(os.path.join(build, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for row in rows:
        say(f"{grade} {row['mode']} {row['corner']} {row['check']} WNS {row['slack']:.1f} ps TNS {row['tns']:.1f} ps "
            f"failing {row['failing']} unannotated {row['unannotated']} unconstrained {row['unconstrained']} "
            f"({row['start']} -> {row['end']})")
    for miss in misses:
        say(f"FAIL {grade} {miss}")
    say(f"{'FAIL' if misses else 'PASS'} at {grade} ({wanted_period:.1f} ps), summary in "
        f"{os.path.join(build, 'summary.txt')}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("run", "summary"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--pipe-netlist")
    parser.add_argument("--pipe-spef")
    parser.add_argument("--libs-slow", default="")
    parser.add_argument("--libs-fast", default="")
    parser.add_argument("--sdc-func", default="constraints/ermera_cls_func.sdc")
    parser.add_argument("--sdc-shift", default="constraints/ermera_cls_shift.sdc")
    parser.add_argument("--top", default="ermera_cls", help="module of the top")
    parser.add_argument("--partition", default="cls_pipe", help="module of the partition, placed as u_pipe0 to u_pipe7")
    parser.add_argument("--srams", default="fakeram_256x64", help="SRAM cells, each behind its own clock gate")
    parser.add_argument("--grade", help="speed grade, for CLS_GRADE in every session")
    parser.add_argument("--design", help="design file of the grade, whose period the functional clock must have")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--force", action="store_true")
    args = parser.parse_args()
    if args.action == "run":
        for name in INPUTS + ("grade", "design"):
            if not getattr(args, name):
                parser.error(f"run needs --{name.replace('_', '-')}")
        if not args.libs_slow.split() or not args.libs_fast.split():
            parser.error("run needs the Liberty files of both corners")
        sys.exit(run_sessions(args))
    sys.exit(summarize(args))


if __name__ == "__main__":
    main()
