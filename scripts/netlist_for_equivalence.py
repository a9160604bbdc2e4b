#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some ports and physical cells.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-port", action="append", default=[], help="output port that becomes a wire")
    parser.add_argument("--drop-cells", action="append", default=[], help="pattern of cells to leave out")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    statements = text.split(";")
    kept = []
    dropped_cells = 0
    dropped_ports = set()
    for statement in statements:
        words = statement.split()
        if words and any(fnmatch.fnmatch(words[0], pattern) for pattern in args.drop_cells):
            dropped_cells += 1
            continue
        if len(words) >= 2 and words[0] == "output" and words[-1] in args.drop_port:
            statement = statement.replace("output", "wire", 1)
            dropped_ports.add(words[-1])
        elif words and words[0] == "module":
            for port in args.drop_port:
                statement = re.sub(r",\s*" + re.escape(port) + r"(?=[\s,)])", "", statement)
        kept.append(statement)
    missing = set(args.drop_port) - dropped_ports
    if missing:
        sys.exit(f"netlist for equivalence: no output port {', '.join(sorted(missing))}")
    with open(args.target, "w") as handle:
        handle.write(";".join(kept))
    print(f"netlist for equivalence: {args.target}, {dropped_cells} cells and "
          f"{len(dropped_ports)} ports left out")


if __name__ == "__main__":
    main()
