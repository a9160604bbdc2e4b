#!/usr/bin/env python3
"""Bad copies of the hand-off views for the read-back checks"""

import argparse
import glob
import os
import re
import sys


def say(message):
    print(f"bad views: {message}", flush=True)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(folder, name, text, what):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)
    say(f"{name}: {what}")


def changed(old, new, what):
    if old == new:
        sys.exit(f"bad views: FAIL, could not plant {what}")
    return new


def lef_pin(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"bad views: FAIL, no pin {name} to change")
    return match


def without_arcs(text, pin, timing_type):
    """A Liberty text without any timing group of one type at one pin."""
    start, end = liberty_group(text, pin, timing_type)
    while start is not None:
        text = text[:start] + text[end:]
        start, end = liberty_group(text, pin, timing_type)
    return text


def liberty_group(text, pin, timing_type):
    """The span of the first timing group of a type at a pin, or None."""
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"bad views: FAIL, no Liberty pin {pin}")
    depth = 0
    group = None
    index = text.index("{", start)
    while True:
        if text.startswith("timing()", index) and depth == 1:
            group = index
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 1 and group is not None:
                if f"timing_type : {timing_type};" in text[group:index]:
                    return group, index + 1
                group = None
            if depth == 0:
                return None, None
        index += 1


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of the hand-off views.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--grade", required=True, help="speed grade whose timing views and constraints are copied")
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc", default="doc/bus_plan.rst")
    args = parser.parse_args()
    pipe = os.path.join(args.handoff, "cls_pipe")
    top = os.path.join(args.handoff, "ermera_cls")
    os.makedirs(args.out, exist_ok=True)

    # Abstracts
    lef = read(os.path.join(pipe, "cls_pipe.lef"))
    pin = lef_pin(lef, "key_valid")
    write(args.out, "cls_pipe_pin_removed.lef", lef[:pin.start()] + lef[pin.end():], "pin key_valid removed")

    swapped = lef.replace("PIN key_tag[0]\n", "PIN key_tag[@]\n").replace("END key_tag[0]\n", "END key_tag[@]\n")
    swapped = swapped.replace("PIN key_tag[1]\n", "PIN key_tag[0]\n").replace("END key_tag[1]\n", "END key_tag[0]\n")
    swapped = swapped.replace("[@]", "[1]")
    write(args.out, "cls_pipe_swapped.lef", changed(lef, swapped, "the swap"), "key_tag[0] and key_tag[1] swapped")

    pin = lef_pin(lef, "key_valid")
    block = pin.group(0)
    moved = re.sub(r"LAYER M6 ;\n(\s+)RECT\s+(\S+) \S+ (\S+) \S+ ;",
                   lambda match: f"LAYER M6 ;\n{match.group(1)}RECT {match.group(2)} 20.000 {match.group(3)} 20.032 ;",
                   block, count=1)
    write(args.out, "cls_pipe_band_pin.lef", lef[:pin.start()] + changed(block, moved, "the pin move") + lef[pin.end():],
          "key_valid moved onto M6 at y = 20 um, inside a band")

    top_lef = read(os.path.join(top, "ermera_cls.lef"))
    pin = lef_pin(top_lef, "cfg_in_ready")
    block = changed(pin.group(0), pin.group(0).replace("DIRECTION OUTPUT ;", "DIRECTION INPUT ;"), "the direction")
    write(args.out, "ermera_cls_direction.lef", top_lef[:pin.start()] + block + top_lef[pin.end():],
          "cfg_in_ready turned into an input")
    blocked = top_lef.replace("    LAYER M6 ;\n", "    LAYER M6 ;\n      RECT 100.000 20.000 110.000 21.000 ;\n", 1)
    write(args.out, "ermera_cls_band_obstruction.lef", changed(top_lef, blocked, "the obstruction"),
          "M6 obstruction at 100 to 110 um, y 20 to 21 um, over a band")

    # Timing views
    slow = read(os.path.join(pipe, f"cls_pipe_{args.grade}_slow.lib"))
    bad = changed(slow, without_arcs(slow, "key_valid", "setup_rising"), "the setup arc removal")
    write(args.out, "cls_pipe_slow_arc_removed.lib", bad, "setup arcs of key_valid removed")
    fast = read(os.path.join(top, f"ermera_cls_{args.grade}_fast.lib"))
    bad = changed(fast, without_arcs(fast, "res0_valid", "rising_edge"), "the output arc removal")
    write(args.out, "ermera_cls_fast_arc_removed.lib", bad, "clock to output arcs of res0_valid removed")
    typical = read(os.path.join(pipe, f"cls_pipe_{args.grade}_typical.lib"))
    write(args.out, "cls_pipe_typical_truncated.lib", typical[:len(typical) // 2], "cut off halfway")

    # Constraints
    handed = read(os.path.join(pipe, f"cls_pipe_{args.grade}_func.sdc"))
    header = "".join(line for line in handed.splitlines(keepends=True) if line.startswith("# Generated by"))
    committed = read("constraints/cls_pipe_func.sdc")
    if "CLS_GRADE" not in committed:
        sys.exit("bad views: FAIL, constraints/cls_pipe_func.sdc does not read CLS_GRADE")
    write(args.out, "cls_pipe_func_unresolved.sdc", header + committed,
          "the committed constraints, which read CLS_GRADE, under the built one's header")
    others = sorted(path for path in glob.glob(os.path.join(top, "ermera_cls_*_func.sdc"))
                    if os.path.basename(path) != f"ermera_cls_{args.grade}_func.sdc")
    if not others:
        sys.exit(f"bad views: FAIL, no functional constraints of another grade than {args.grade} in {top}")
    write(args.out, "ermera_cls_func_other_grade.sdc", read(others[0]), f"{os.path.basename(others[0])} in its place")

    # Constraints that need the sign-off command's helper, or name a pin that the netlist lacks
    reference = re.compile(r"^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{([^}]*)\}\]\]$", re.M)
    found = reference.search(handed)
    if not found:
        sys.exit(f"bad views: FAIL, cls_pipe_{args.grade}_func.sdc names no reference pin")
    helper = f"source /opt/signoff/sdc.tcl\nset {found.group(1)} [at_mean_arrival {found.group(2)}]"
    write(args.out, "cls_pipe_func_sources_helper.sdc", handed[:found.start()] + helper + handed[found.end():],
          "the reference pin taken from the sign-off command's helper again")
    top_handed = read(os.path.join(top, f"ermera_cls_{args.grade}_func.sdc"))
    found = reference.search(top_handed)
    if not found:
        sys.exit(f"bad views: FAIL, ermera_cls_{args.grade}_func.sdc names no reference pin")
    missing = found.group(3).replace("/", "_missing/", 1)
    if missing == found.group(3):
        sys.exit(f"bad views: FAIL, the reference pin {found.group(3)} names no instance")
    write(args.out, "ermera_cls_func_unknown_pin.sdc",
          top_handed[:found.start(3)] + missing + top_handed[found.end(3):], f"reference pin {missing}, not in the netlist")
    write(args.out, "ermera_cls_reference_unknown_pin.tsv", f"pin\t{missing}\nclock\t{found.group(2)}\n",
          "the reference table of that pin")

    # Band lists
    lines = read(os.path.join(top, "m6_bands.tsv")).splitlines()
    header, bands = lines[0], [line.split("\t") for line in lines[1:]]
    short = [band[:3] + [f"{float(band[3]) / 2:.3f}"] if index == 0 else band for index, band in enumerate(bands)]
    write(args.out, "m6_bands_short.tsv", "\n".join([header] + ["\t".join(band) for band in short]) + "\n",
          "the first band stops halfway across the die")
    narrow = [[band[0], f"{float(band[0]) + (float(band[1]) - float(band[0])) / 4:.3f}"] + band[2:] for band in bands]
    write(args.out, "m6_bands_narrow.tsv", "\n".join([header] + ["\t".join(band) for band in narrow]) + "\n",
          "every band cut to a quarter of its height")

    # Bus plan
    doc = read(args.doc)
    cut = doc.find("\nPin order of the spine edge\n")
    if cut < 0:
        sys.exit("bad views: FAIL, the bus plan has no pin order section")
    write(args.out, "bus_plan_no_table.rst", doc[:cut + 1], "pin order section removed")


if __name__ == "__main__":
    main()
