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
    for name in glob.glob(os.path.join(folder, "*.lef")):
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
    parser.add_argument("design", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--max-slvt", type=float, help="fail when SLVT cells exceed this share, in percent")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    reader = masters_of_def if args.design.endswith(".def") else masters_of_verilog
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
    print(f"cells {cells}, flip-flops {flops}, cell area {sum(area.values()):.1f} um2, "
          f"{macros} macros of {macro_area:.1f} um2, {physical} tap and filler cells")
    for threshold in THRESHOLDS.values():
        share = 100.0 * counts[threshold] / cells if cells else 0.0
        print(f"  {threshold:5} {counts[threshold]:7} cells {share:5.1f}%  {area[threshold]:9.1f} um2")

    # Hold the SLVT share to its limit
    if args.max_slvt is not None:
        if not cells:
            sys.exit("cell count: no standard cells found, so the SLVT share can't be judged")
        share = 100.0 * counts["SLVT"] / cells
        verdict = "ok" if share <= args.max_slvt else "FAIL"
        print(f"cell count: {verdict} SLVT {share:.1f}% of cells, at most {args.max_slvt:g}%")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
