#!/usr/bin/env python3
"""Cell count by threshold"""

import argparse
import glob
import os
import re
import sys

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(folder):
    sizes = {}
    names = glob.glob(os.path.join(folder, "*.lef"))
    if not names:
        sys.exit(f"cell count: no LEF files in {folder}")
    for name in names:
        master = None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def masters_of_verilog(path):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield match.group(1)


def design_of_def(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "DESIGN":
                return words[1]
            if words and words[0] == "COMPONENTS":
                break
    return os.path.basename(path)


def spares_of(path, is_def):
    """Count the spare cells, named spare_CLUSTER_KIND_N, also below a hierarchy"""
    spare = re.compile(r"(?:^|\.)spare_\w+$")
    instance = re.compile(r"^\s*-\s+(\S+)\s+\w+" if is_def else r"^\s*\w+\s+(\\\S+|[\w$]+)\s*\(")
    count = 0
    inside = not is_def
    with open(path) as handle:
        for line in handle:
            if is_def and line.startswith(("COMPONENTS", "END COMPONENTS")):
                inside = line.startswith("COMPONENTS")
                continue
            match = instance.match(line) if inside else None
            if match and spare.search(match.group(1).replace("\\", "")):
                count += 1
    return count


def masters_of_def(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("-"):
                yield line.split()[2]


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold in a netlist or DEF.")
    parser.add_argument("design", help="gate netlist (.v) or placed or final DEF (.def)")
    parser.add_argument("--lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--max-slvt", type=float, help="fail when SLVT cells exceed this share, in percent")
    parser.add_argument("--stage", choices=("synthesized", "placed", "final"),
                        help="stage of the layout counted, named in the summary and verdict lines; needed with --max-slvt")
    args = parser.parse_args()

    # Refuse a limit without a stage, because an unnamed share was once read against
    # another stage's figure
    if args.max_slvt is not None and args.stage is None:
        parser.error("--max-slvt needs --stage")
    if not os.path.isfile(args.design):
        sys.exit(f"cell count: missing design file {args.design}")

    sizes = lef_sizes(args.lef)
    is_def = args.design.endswith(".def")
    reader = masters_of_def if is_def else masters_of_verilog
    design = design_of_def(args.design) if is_def else os.path.basename(args.design)
    stage = f"{args.stage} " if args.stage else ""
    counts = {name: 0 for name in THRESHOLDS.values()}
    area = {name: 0.0 for name in THRESHOLDS.values()}
    macros = physical = flops = 0
    macro_area = 0.0
    unknown = set()
    for master in reader(args.design):
        if master not in sizes:
            unknown.add(master)
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            macros += 1
            macro_area += sizes[master]
            continue
        threshold = THRESHOLDS[match.group(1)]
        counts[threshold] += 1
        area[threshold] += sizes[master]
        if re.match(r"^(DFF|SDF)", master):
            flops += 1
    if unknown:
        sys.exit(f"cell count: no LEF size for {', '.join(sorted(unknown))}")

    cells = sum(counts.values())
    print(f"{stage}{design}: cells {cells}, flip-flops {flops}, cell area {sum(area.values()):.1f} um2, "
          f"{macros} macros of {macro_area:.1f} um2, {physical} tap and filler cells")
    for threshold in THRESHOLDS.values():
        share = 100.0 * counts[threshold] / cells if cells else 0.0
        print(f"  {threshold:5} {counts[threshold]:7} cells {share:5.1f}%  {area[threshold]:9.1f} um2")
    spares = spares_of(args.design, is_def)
    if spares:
        print(f"  spare cells {spares}, counted above, {100.0 * spares / cells:.1f}% of cells")

    # Hold the SLVT share to its limit
    if args.max_slvt is not None:
        if not cells:
            sys.exit(f"cell count: no standard cells in {args.design}, so the SLVT share can't be judged")
        share = 100.0 * counts["SLVT"] / cells
        verdict = "ok" if share <= args.max_slvt else "FAIL"
        print(f"cell count: {verdict} SLVT {share:.1f}% of {design}'s {args.stage} cells, at most {args.max_slvt:g}%")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
