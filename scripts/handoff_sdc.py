#!/usr/bin/env python3
"""Constraints of one speed grade for the hand-off"""

import argparse
import os
import re
import sys

GRADES = re.compile(r"^set grade_periods \{([^}]*)\}\s*$")
PICK = re.compile(r"^set (\w+) \[dict get \$grade_periods \$::env\(CLS_GRADE\)\]\s*$")
HELPER = "/opt/signoff/sdc.tcl"
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
OUTSIDE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
HELPER_PROCS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b")


def fail(message):
    print(f"handoff sdc: FAIL, {message}", flush=True)
    sys.exit(1)


def resolve(lines, grade, source):
    """The lines with the grade's period filled in, and that period."""
    starts = [index for index, line in enumerate(lines) if GRADES.match(line)]
    if len(starts) != 1:
        fail(f"{source} sets grade_periods {len(starts)} times, not once")
    start = starts[0]
    words = GRADES.match(lines[start]).group(1).split()
    if len(words) % 2:
        fail(f"{source}: grade_periods is not a list of grades and periods")
    periods = dict(zip(words[0::2], words[1::2]))
    if grade not in periods:
        fail(f"{source} has no speed grade {grade}, only {' '.join(periods)}")

    # Drop the comment on choosing a grade, from its first line that names
    # CLS_GRADE, because the written file no longer reads it
    block = start
    while block > 0 and lines[block - 1].startswith("#"):
        block -= 1
    naming = [index for index in range(block, start) if "CLS_GRADE" in lines[index]]
    kept = lines[:naming[0] if naming else start]

    picked = 0
    for line in lines[start + 1:]:
        found = PICK.match(line)
        if found:
            kept.append(f"set {found.group(1)} {periods[grade]}\n")
            picked += 1
        else:
            kept.append(line)
    if not picked:
        fail(f"{source} picks no period from grade_periods")
    left = [line.strip() for line in kept if "CLS_GRADE" in line or "grade_periods" in line]
    if left:
        fail(f"{source} still reads the grade after it was filled in: {left[0]}")
    return kept, periods[grade]


def read_reference(path):
    """The reference pin, its clock and the gap to the mean at each corner, from the session's table."""
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fields = {row[0]: row[1:] for row in rows}
    if len(fields.get("pin", [])) != 1 or len(fields.get("clock", [])) != 1:
        fail(f"{path} names no single pin and clock")
    pin = fields["pin"][0]
    if not pin or re.search(r"[\s{}\\]", pin):
        fail(f"{path}: the pin '{pin}' can't be named between braces")
    if fields.get("corner") != ["mean_ps", "pin_ps", "gap_ps"]:
        fail(f"{path} has no table of corners")
    gaps = {}
    for name in ("slow", "typical", "fast"):
        try:
            gaps[name] = float(fields[name][2])
        except (KeyError, IndexError, ValueError):
            fail(f"{path} gives no gap at the {name} corner")
    return pin, fields["clock"][0], gaps


def name_reference(lines, reference, source):
    """The lines with the helper's source dropped and the reference pin named in its place."""
    pin, clock, gaps = reference
    kept = []
    named = 0
    for line in lines:
        found = SOURCE.match(line)
        if found and found.group(1) == HELPER:
            continue
        if found:
            fail(f"{source} sources {found.group(1)}, which the hand-off view can't")
        found = OUTSIDE.match(line)
        if found:
            if found.group(2) != clock:
                fail(f"{source} counts the port delays from {found.group(2)}, the reference pin from {clock}")
            kept.append("# The reference is the register clock pin that lies nearest the mean clock\n")
            kept.append(f"# arrival at SS, TT and FF together in the routed layout, {gaps['slow']:.1f}, "
                        f"{gaps['typical']:.1f} and {gaps['fast']:.1f} ps\n")
            kept.append("# from it.\n")
            kept.append(f"set {found.group(1)} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]\n")
            named += 1
        else:
            kept.append(line)
    if named != 1:
        fail(f"{source} takes the port delays' reference {named} times, not once")
    left = [line.strip() for line in kept if HELPER_PROCS.search(line) or HELPER in line]
    if left:
        fail(f"{source} still needs the sign-off command's helper: {left[0]}")
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the committed constraints, which read CLS_GRADE")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--reference", required=True,
                        help="the reference pin of the port delays, from scripts/handoff_reference.tcl")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {args.sdc}: {error.strerror}")
    reference = read_reference(args.reference)
    if any(GRADES.match(line) for line in lines):
        lines, period = resolve(lines, args.grade, args.sdc)
        header = (f"# Generated by make handoff from {args.sdc} for speed grade {args.grade}, with\n"
                  f"# the grade's functional period of {period} ps and the port delays' reference pin\n"
                  f"# filled in, so it needs no CLS_GRADE and sources no file. Do not edit.\n")
    else:
        period = None
        header = (f"# Generated by make handoff from {args.sdc}, which is the same at every\n"
                  f"# speed grade, with the port delays' reference pin filled in, so it sources\n"
                  f"# no file. Do not edit.\n")
    lines = name_reference(lines, reference, args.sdc)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".tmp", "w") as handle:
        handle.write(header)
        handle.writelines(lines)
    os.replace(args.output + ".tmp", args.output)
    print(f"handoff sdc: wrote {args.output}" + (f", period {period} ps" if period else "") +
          f", port delays against {reference[0]}", flush=True)


if __name__ == "__main__":
    main()
