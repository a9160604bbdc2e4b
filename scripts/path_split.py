#!/usr/bin/env python3
"""Split timing paths into their clocks and data delays"""

import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(.*?)\s*$")
PIN = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")

# Lines of a path that carry no pin
MARKS = {
    "clock source latency": "source",
    "clock network delay (propagated)": "network",
    "clock network delay (ideal)": "network",
    "input external delay": "input_external",
    "output external delay": "output_external",
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "library",
    "library hold time": "library",
    "clock gating setup time": "library",
    "clock gating hold time": "library",
    "max_delay": "limit",
    "min_delay": "limit",
    "data arrival time": "arrival",
    "data required time": "required",
}
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")

CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "setup.rpt"), ("hold", "hold.rpt"))


class Unparsed(Exception):
    pass


def say(text):
    print(f"paths: {text}", flush=True)


def hold_buffer(instance, cell):
    return instance.startswith("hold") or cell.startswith("HB")


def owner(pin):
    """The instance or port of a pin."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def blocks(text):
    """Each path of a report, as its lines from Startpoint to slack."""
    found = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise Unparsed(f"line {number}: a path starts before the last one ended")
            current = [(number, line)]
        elif current is not None:
            current.append((number, line))
            if SLACK.match(line.strip().split(None, 1)[-1] if line.strip() else ""):
                found.append(current)
                current = None
    if current is not None:
        raise Unparsed("the last path has no slack line")
    return found


def parse_path(lines, scale):
    """Clocks, data delays and slack of one path, in ps."""
    header = {}
    rows = []
    state = "header"
    ideal = None
    for number, line in lines:
        text = line.strip()
        if state == "header":
            for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
                if text.startswith(key + ":"):
                    header[key] = text.split(":", 1)[1].split("(")[0].strip()
            if text.startswith("Fanout") or text.startswith("Delay"):
                state = "table"
            continue
        if not text or set(text) == {"-"}:
            continue
        match = ROW.match(line)
        if not match:
            raise Unparsed(f"line {number}: {text[:100]}")
        numbers = [float(value) * scale for value in match.group(1).split()]
        description = match.group(2)
        pin = PIN.match(description)
        if not pin and description[:2] in ("^ ", "v "):
            description = description[2:]
        if pin and len(numbers) == 1 and ideal is not None:
            # An ideal clock's capture pin shows only its time, with the uncertainty
            # and pessimism in it, so it takes the time of the clock's edge
            rows.append({"kind": "pin", "pin": pin.group(2), "cell": pin.group(3), "driver": False,
                         "delay": 0.0, "time": ideal, "line": number})
        elif pin:
            if len(numbers) < 3:
                raise Unparsed(f"line {number}: a pin line without slew, delay and time")
            driver = len(numbers) >= 5
            rows.append({"kind": "pin", "pin": pin.group(2), "cell": pin.group(3), "driver": driver,
                         "delay": numbers[-2], "time": numbers[-1], "line": number})
        elif EDGE.match(description):
            rows.append({"kind": "edge", "delay": numbers[-2] if len(numbers) > 1 else 0.0,
                         "time": numbers[-1], "line": number})
        elif SLACK.match(description):
            rows.append({"kind": "slack", "time": numbers[-1], "line": number})
        elif description in MARKS:
            kind = MARKS[description]
            if description == "clock network delay (ideal)" and "arrival" in (row["kind"] for row in rows):
                ideal = numbers[-1]
            rows.append({"kind": kind, "delay": numbers[-2] if len(numbers) > 1 else 0.0,
                         "time": numbers[-1], "line": number})
        else:
            raise Unparsed(f"line {number}: unknown line '{description[:80]}'")
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            raise Unparsed(f"line {lines[0][0]}: the path has no {key} line")
    kinds = [row["kind"] for row in rows]
    for kind in ("arrival", "slack"):
        if kind not in kinds:
            raise Unparsed(f"line {lines[0][0]}: the path has no {kind.replace('arrival', 'data arrival')} line")

    arrival_end = kinds.index("arrival")
    arrival = rows[:arrival_end]
    required = rows[arrival_end + 1:]
    start = header["Startpoint"]
    end = header["Endpoint"]
    path = {"start": start, "end": end, "group": header.get("Path Group", ""), "type": header["Path Type"],
            "slack": rows[kinds.index("slack")]["time"]}

    # Find where the launch clock ends
    begin = None
    for index, row in enumerate(arrival):
        if row["kind"] == "input_external":
            begin = index
            path["launch"] = arrival[index - 1]["time"] if index else 0.0
            path["external"] = row["delay"]
            break
        if row["kind"] == "pin" and owner(row["pin"]) == start and not row["driver"]:
            begin = index + 1
            path["launch"] = row["time"]
            break
    if begin is None:
        raise Unparsed(f"line {lines[0][0]}: no clock pin or input delay of the startpoint {start}")
    path["launch"] -= next((row["time"] for row in arrival if row["kind"] == "edge"), 0.0)

    # Add up the data path
    cells = wires = buffers = 0.0
    pins = [row for row in arrival[begin:] if row["kind"] == "pin"]
    for row in pins:
        if row["driver"] and row["cell"] != "out":
            cells += row["delay"]
            if hold_buffer(owner(row["pin"]), row["cell"]):
                buffers += row["delay"]
        else:
            wires += row["delay"]

    # Reports without input pins fold each wire into the cell after it
    inputs = sum(1 for row in arrival if row["kind"] == "pin" and not row["driver"]) > 2
    path["cells"] = cells
    path["wires"] = wires
    path["hold_buffers"] = buffers
    path["split"] = inputs
    path["data"] = sum(row["delay"] for row in pins)

    # Find the capture clock
    edge = next((row for row in required if row["kind"] == "edge"), None)
    path["capture"] = None
    if edge is not None:
        capture = None
        for index, row in enumerate(required):
            if row["kind"] == "pin" and owner(row["pin"]) == end and not row["driver"]:
                capture = row["time"]
            if row["kind"] == "output_external":
                capture = required[index - 1]["time"]
                path["external"] = row["delay"]
                break
        if capture is None:
            raise Unparsed(f"line {lines[0][0]}: no capture clock pin of the endpoint {end}")
        path["capture"] = capture - edge["time"]
        path["edge"] = edge["time"]
    for kind in ("uncertainty", "crpr", "library", "limit"):
        path[kind] = sum(row["delay"] for row in required if row["kind"] == kind)
    return path


def parse(text, scale):
    return [parse_path(lines, scale) for lines in blocks(text)]


def worst(paths):
    if not paths:
        raise Unparsed("the report holds no path")
    return min(paths, key=lambda path: path["slack"])


def describe(path):
    """One line of the parts of a path."""
    parts = []
    if path["capture"] is not None:
        parts.append(f"launch clock {path['launch']:.1f}, capture clock {path['capture']:.1f}, "
                     f"skew {path['capture'] - path['launch']:+.1f}")
    else:
        parts.append(f"launch clock {path['launch']:.1f}, no capture clock (limit {path['limit']:.1f})")
    if path["crpr"]:
        parts.append(f"pessimism removed {path['crpr']:+.1f}")
    if path.get("external") is not None:
        parts.append(f"external delay {path['external']:.1f}")
    if path["split"]:
        parts.append(f"cells {path['cells']:.1f} (hold buffers {path['hold_buffers']:.1f}), wires {path['wires']:.1f}")
    else:
        parts.append(f"cells and wires {path['data']:.1f} (hold buffers {path['hold_buffers']:.1f} with their "
                     f"input wires)")
    parts.append(f"library {path['library']:+.1f}, uncertainty {path['uncertainty']:+.1f}")
    return "; ".join(parts)


def signoff_rows(folder):
    """Worst setup and hold path of every mode and corner of a sign-off run."""
    timing = os.path.join(folder, "timing")
    if not os.path.isdir(timing):
        raise Unparsed(f"no timing folder in {folder}")
    modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
    if not modes:
        raise Unparsed(f"no mode in {timing}")
    rows = []
    for mode in modes:
        for corner in CORNERS:
            for check, name in CHECKS:
                report = os.path.join(timing, mode, corner, name)
                if not os.path.isfile(report):
                    raise Unparsed(f"missing {report}")
                with open(report) as handle:
                    try:
                        path = worst(parse(handle.read(), 1000.0))
                    except Unparsed as error:
                        raise Unparsed(f"{report}: {error}")
                rows.append((mode, corner, check, path))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="append", default=[], metavar="FOLDER",
                        help="a sign-off run's folder, whose timing reports are in ns")
    parser.add_argument("--report", action="append", default=[], metavar="FILE",
                        help="a report in ps, such as a flat session's worst_path.rpt")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()
    if not args.signoff and not args.report:
        parser.error("name a sign-off folder or a report")

    lines = []
    failed = False
    for folder in args.signoff:
        name = os.path.basename(os.path.normpath(folder))
        say(f"reading {folder}")
        try:
            rows = signoff_rows(folder)
        except Unparsed as error:
            say(f"FAIL {name}: {error}")
            failed = True
            continue
        lines.append(f"{name}, worst path of each mode, corner and check (ps)")
        for mode, corner, check, path in rows:
            lines.append(f"  {mode:5} {corner} {check:5} {path['slack']:+7.1f}  {path['start']} -> {path['end']}")
            lines.append(f"  {'':14}{describe(path)}")
        lines.append("")
    for report in args.report:
        say(f"reading {report}")
        try:
            with open(report) as handle:
                path = worst(parse(handle.read(), 1.0))
        except (OSError, Unparsed) as error:
            say(f"FAIL {report}: {error}")
            failed = True
            continue
        lines.append(f"{report}: {path['type']} {path['slack']:+.1f} ps  {path['start']} -> {path['end']}")
        lines.append(f"  {describe(path)}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        say(f"wrote {args.out}")
    print(text, end="")
    if failed:
        say("FAIL some reports were not read")
        return 1
    say("PASS every report read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
